# CHECK SIMULATIONS
# $(call run_check_simulation,TOP,FILES,DEFINES,PARAMETERS,PLUSARGS,LOG,GATE_LEVEL)
# A non-empty GATE_LEVEL turns off the cell models' specify blocks, so a
# netlist runs with its flops' unit delay and no timing checks.
CHECK_SIM_THREADS := 4

define run_check_simulation
$(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) \
    $(if $(7),-nospecify) $(addprefix -D,$(3)) $(addprefix -G,$(4)) $(5) $(2) > $(6) 2>&1
endef

# CLOCK REPORT
# The report's Tcl uses OpenROAD commands only, which the layout program runs.
CLOCK_REPORT_PROGRAM := $(PNR) -exit

# ASSERTION FAILURES
# $(call assertion_failures,LOG,NAME) prints one line for each instance whose
# assertion NAME the simulator reported as failed in LOG.
assertion_failures = grep -h -A 1 'concurrent assertion failed' $(1) | grep -o 'Scope: .*\.$(2)$$'
