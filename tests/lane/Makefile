ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/verif.mk
.DEFAULT_GOAL := all

ifndef run_simulation
$(error tools/ defines no run_simulation recipe, so the lane test cannot run)
endif

# SOURCES
PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LANE_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
    $(addprefix $(ROOT)/rtl/,pim_clkgate.sv lane_partial_product.sv lane_phase_rom.sv bin_lane.sv lane_seq.sv) \
    $(ROOT)/tests/lane/bin_lane_tb.sv
# REVISION=2 builds the metal-fixed revisions' function (PIM_REVISION_2) into
# the lane and its testbench.
REVISION ?= 1
LANE_DEFINES := FUNCTIONAL UNIT_DELAY=\#0 $(if $(filter 2,$(REVISION)),PIM_REVISION_2)

# RUNS
# Every case runs with the testbench's commands, without and with random holds
# of the lane enable, and with the lanes' own sequencer under holds. One case
# also runs at six lanes, where the last round leaves two lanes idle.
LANE_BUILD ?= $(ROOT)/build/lane
CASES := lane_positions lane_mixed lane_saturation lane_shifts
SEED ?= 1
STALL := 30

RUNS := $(foreach case,$(CASES),$(case).run $(case).stall $(case).sequencer) lane_mixed.six

.PHONY: all cases-check bad-input bad-lane late-turn $(RUNS)
all: cases-check $(RUNS) bad-input bad-lane late-turn
	@echo "lane test: $(words $(RUNS)) runs passed, bad input, broken lane and late turns rejected"

$(LANE_BUILD):
	mkdir -p $@

define lane_run
$(call run_simulation,bin_lane_tb,$(LANE_SOURCES),$(LANE_DEFINES),$(2),$(SEED),+case=$(ROOT)/tests/cases/$(1) $(3),$(LANE_BUILD)/$@.log) \
    || { grep -h 'ERROR\|LANE' $(LANE_BUILD)/$@.log | head -n 20; exit 1; }
grep -q '^LANE PASS' $(LANE_BUILD)/$@.log
grep -h '^LANE ' $(LANE_BUILD)/$@.log
endef

$(foreach case,$(CASES),$(case).run): %.run: | $(LANE_BUILD)
	$(call lane_run,$*,NUM_LANES=4,+stall=0)

$(foreach case,$(CASES),$(case).stall): %.stall: | $(LANE_BUILD)
	$(call lane_run,$*,NUM_LANES=4,+stall=$(STALL))

$(foreach case,$(CASES),$(case).sequencer): %.sequencer: | $(LANE_BUILD)
	$(call lane_run,$*,NUM_LANES=4 SEQUENCER=1,+stall=$(STALL))

lane_mixed.six: | $(LANE_BUILD)
	$(call lane_run,lane_mixed,NUM_LANES=6 SEQUENCER=1,+stall=$(STALL))

# The checker must reject a lane fed one wrong bin word.
bad-input: | $(LANE_BUILD)
	! $(call run_simulation,bin_lane_tb,$(LANE_SOURCES),$(LANE_DEFINES),NUM_LANES=4,$(SEED),+case=$(ROOT)/tests/cases/lane_positions +corrupt_job=6,$(LANE_BUILD)/$@.log)
	grep -q 'LANE FAIL' $(LANE_BUILD)/$@.log
	grep -q 'Z\[5\] of pass 1' $(LANE_BUILD)/$@.log

# The fill count must reject passes that each start one cycle late.
late-turn: | $(LANE_BUILD)
	! $(call run_simulation,bin_lane_tb,$(LANE_SOURCES),$(LANE_DEFINES),NUM_LANES=4,$(SEED),+case=$(ROOT)/tests/cases/lane_positions +stall=0 +early=-1,$(LANE_BUILD)/$@.log)
	grep -q 'LANE FAIL' $(LANE_BUILD)/$@.log
	grep -h -m 1 'loop fill' $(LANE_BUILD)/$@.log

# The committed vectors must be what the model gives today.
cases-check: | $(LANE_BUILD)
	rm -rf $(LANE_BUILD)/cases
	python3 $(ROOT)/tests/lane/make_lane_cases.py --out $(LANE_BUILD)/cases
	$(foreach case,$(CASES),diff -r -q $(LANE_BUILD)/cases/$(case) $(ROOT)/tests/cases/$(case) &&) true

# The checker must also reject a copy of the lane, made here, whose amplitude
# update shifts by 13 instead of 14.
BAD_LANE := $(LANE_BUILD)/bad/bin_lane.sv

bad-lane: | $(LANE_BUILD)
	mkdir -p $(dir $(BAD_LANE))
	sed 's/(d_\(re\|im\) >>> 14)/(d_\1 >>> 13)/' $(ROOT)/rtl/bin_lane.sv > $(BAD_LANE)
	! cmp -s $(ROOT)/rtl/bin_lane.sv $(BAD_LANE)
	! $(call run_simulation,bin_lane_tb,$(subst $(ROOT)/rtl/bin_lane.sv,$(BAD_LANE),$(LANE_SOURCES)),$(LANE_DEFINES),NUM_LANES=4,$(SEED),+case=$(ROOT)/tests/cases/lane_positions +stall=0,$(LANE_BUILD)/$@.log)
	grep -q 'LANE FAIL' $(LANE_BUILD)/$@.log
	grep -h -m 1 'a of pair' $(LANE_BUILD)/$@.log
	@echo "bad-lane: the checker failed on the broken lane, as it must"
