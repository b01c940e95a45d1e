# UNIT-LEVEL SIMULATION
# $(call run_simulation,TOP,FILES,DEFINES,PARAMETERS,SEED,PLUSARGS,LOG)
# The testbench's own $error must fail the run, so errors set the exit code.
UNIT_SIM_THREADS ?= 2

define run_simulation
$(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(UNIT_SIM_THREADS) --seed $(5) --error-exit 1 \
    $(addprefix -D,$(3)) $(addprefix -G,$(4)) $(6) $(2) > $(7) 2>&1
endef
