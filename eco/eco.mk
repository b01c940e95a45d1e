# ECO REVISION
# The ECO starts from the base's routed database and writes its own layout,
# netlists, parasitics and GDS. No RTL or test change comes with it, so eco/
# holds no patch.
ECO_NAME := $(TOP)_eco
ECO_BUILD := $(BUILD)/eco
ECO_SDC_FUNC := eco/$(ECO_NAME)_func.sdc
ECO_SDC_SHIFT := eco/$(ECO_NAME)_shift.sdc
ECO_OUTPUTS := $(foreach suffix,.odb .def .v _supplies.v .spef _fast.spef,$(ECO_BUILD)/$(ECO_NAME)$(suffix))

STAMP_FILES_eco = $(FINAL_OUTPUTS) $(PNR_DIR)/5_final_fast.spef $(ECO_SDC_FUNC) $(SDC_FUNC) \
    $(SLOW_LIB) $(FAST_LIB) $(FLOW_SRAM_LIBS) eco/eco.tcl $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) tools/tools.mk
STAMP_SETTINGS_eco = --setting "$(PNR_VERSION)" --setting "ECO_THREADS=$(ECO_THREADS)"
$(BUILD)/eco.inputs: $(FINAL_OUTPUTS) $(FLOW_SRAM_LIBS)

$(ECO_OUTPUTS) &: $(BUILD)/eco.inputs
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/reports
	env ECO_BASE=$(PNR_DIR)/5_final.odb ECO_BASE_SPEF=$(PNR_DIR)/5_final.spef \
	    ECO_BASE_SPEF_FAST=$(PNR_DIR)/5_final_fast.spef ECO_SDC=$(ECO_SDC_FUNC) ECO_NAME=$(ECO_NAME) \
	    ECO_RESULTS=$(ECO_BUILD) ECO_REPORTS=$(ECO_BUILD)/reports ECO_THREADS=$(ECO_THREADS) \
	    PNR_SRAM_LIBS="$(FLOW_SRAM_LIBS)" PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	    || { tail -n 30 $(ECO_BUILD)/eco.log; exit 1; }

# FINAL TIMING
# As at the base's finish, each corner is extracted as sign-off extracts, and each mode is timed at
# each corner in a session of its own.
ECO_TIMING := $(ECO_BUILD)/reports/eco_final.txt
ECO_FINAL_SPEFS := slow $(ECO_BUILD)/final_slow.spef fast $(ECO_BUILD)/final_fast.spef
ECO_EXTRACT = openroad -no_splash -no_init -threads $(ECO_THREADS) -exit
eco_final_environment = PNR_THREADS=$(ECO_THREADS) PNR_RESULTS=$(ECO_BUILD) PNR_REPORTS=$(ECO_BUILD)/reports \
    PNR_SRAM_LEFS="$(FLOW_SRAM_LEFS)" PNR_FUNC_SDC=$(ECO_SDC_FUNC) PNR_SHIFT_SDC=$(ECO_SDC_SHIFT) \
    FINAL_SPEFS="$(ECO_FINAL_SPEFS)" EXTRACT_DEF=$(ECO_BUILD)/$(ECO_NAME).def FINAL_DB=$(ECO_BUILD)/$(ECO_NAME).odb \
    FINAL_STEM=eco_final

# $(call run_eco_final_step,PROGRAM,SCRIPT,LOG,SETTINGS)
define run_eco_final_step
env $(eco_final_environment) $(4) $(1) flow/$(2).tcl > $(ECO_BUILD)/$(3).log 2>&1 \
    || { tail -n 30 $(ECO_BUILD)/$(3).log; exit 1; }
endef

# $(call run_eco_timing,MODE,CORNER)
run_eco_timing = $(call run_eco_final_step,$(PNR_RUN),final_timing,final_timing_$(1)_$(2),FINAL_MODE=$(1) \
    FINAL_CORNER=$(2) PNR_SRAM_LIBS="$(SRAM_LIBS)")

STAMP_FILES_eco_timing = $(ECO_OUTPUTS) $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIBS) \
    $(FLOW_SRAM_LEFS) flow/extract.tcl flow/final_timing.tcl $(BACKEND_SCRIPTS) flow/settings.tcl tools/tools.mk
STAMP_SETTINGS_eco_timing = --setting "$(PNR_VERSION)" --setting "$(EXTRACT_VERSION)" --setting "ECO_THREADS=$(ECO_THREADS)"
$(BUILD)/eco_timing.inputs: $(ECO_OUTPUTS) $(FLOW_SRAM_LEFS)

$(ECO_TIMING): $(BUILD)/eco_timing.inputs
	rm -f $@
	$(call run_eco_final_step,$(ECO_EXTRACT),extract,final_extract_slow,FINAL_CORNER=slow)
	$(call run_eco_final_step,$(ECO_EXTRACT),extract,final_extract_fast,FINAL_CORNER=fast)
	$(call run_eco_timing,func,slow)
	$(call run_eco_timing,func,fast)
	$(call run_eco_timing,shift,slow)
	$(call run_eco_timing,shift,fast)
	cat $@

.PHONY: eco-timing
eco-timing: $(ECO_TIMING)

# GDS
STAMP_FILES_eco_gds = $(ECO_BUILD)/$(ECO_NAME).def scripts/gds_merge.py $(PLATFORM_LYT) $(GDS_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(BUILD)/eco_gds.inputs: $(ECO_BUILD)/$(ECO_NAME).def

$(ECO_BUILD)/$(ECO_NAME).gds: $(BUILD)/eco_gds.inputs
	python3 scripts/gds_merge.py $(ECO_BUILD)/$(ECO_NAME).def $@ --tech $(PLATFORM_LYT) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--cells $(gds))

.PHONY: eco
eco: $(ECO_OUTPUTS) $(ECO_BUILD)/$(ECO_NAME).gds
CLEAN_DIRS += $(ECO_BUILD)

# EQUIVALENCE
include tools/eco.mk
ECO_EQUIV_DIR := $(BUILD)/eco_equivalence
STAMP_FILES_eco_equivalence = $(PNR_DIR)/5_final.v $(ECO_BUILD)/$(ECO_NAME).v $(ECO_EQUIV_JOB) tools/eco.mk \
    scripts/drop_ports.py $(SLOW_LIB) $(SRAM_LIBS)
STAMP_SETTINGS_eco_equivalence = --setting "$(EQUIV_VERSION)"
$(BUILD)/eco_equivalence.inputs: $(PNR_DIR)/5_final.v $(ECO_OUTPUTS)

$(ECO_EQUIV_DIR)/equivalent.txt: $(BUILD)/eco_equivalence.inputs
	$(call run_eco_equivalence,$(PNR_DIR)/5_final.v,$(ECO_BUILD)/$(ECO_NAME).v,$(ECO_EQUIV_DIR))

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIV_DIR)/equivalent.txt
CLEAN_DIRS += $(ECO_EQUIV_DIR)

# FLOORPLAN CHECK
.PHONY: eco-floorplan-check eco-floorplan-check-bad
eco-floorplan-check: $(ECO_BUILD)/$(ECO_NAME).def
	python3 scripts/check_floorplan.py $< --settings flow/settings.tcl --stage routed --revision eco

# The check must fail on a copy with the pins of bin_data[0] and bin_data[1] exchanged.
eco-floorplan-check-bad: $(ECO_BUILD)/$(ECO_NAME).def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    spots = [re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", text, re.S) \
	        for name in ("bin_data[0]", "bin_data[1]")]; \
	    first, second = sorted(spots, key=lambda match: match.start(1)); \
	    text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) \
	        + text[second.end(1):]; \
	    open(sys.argv[2], "w").write(text)' $< $(ECO_BUILD)/bad.def
	! python3 scripts/check_floorplan.py $(ECO_BUILD)/bad.def --settings flow/settings.tcl --stage routed \
	    --revision eco > $(ECO_BUILD)/bad.txt
	grep 'FAIL  44 bin_ pins in name order' $(ECO_BUILD)/bad.txt

# TIMING GATE
# Setup and hold in both modes at both corners, with the rows of signoff/pending as at the base.
eco_gate = python3 scripts/flow_gate.py --summary eco_final.txt --top $(ECO_NAME) --slack-only

.PHONY: eco-gate eco-gate-bad
eco-gate: $(ECO_TIMING)
	$(eco_gate) --reports $(ECO_BUILD)/reports

# The gate must fail on a copy whose shift mode hold at the fast corner misses by 7 ps.
eco-gate-bad: $(ECO_TIMING)
	mkdir -p $(ECO_BUILD)/gate_bad
	$(SHIFT_HOLD_MISS) $< > $(ECO_BUILD)/gate_bad/eco_final.txt
	grep -q '$(SHIFT_HOLD_MISS_LINE)' $(ECO_BUILD)/gate_bad/eco_final.txt
	! $(eco_gate) --reports $(ECO_BUILD)/gate_bad --pending /dev/null > $(ECO_BUILD)/gate_bad/gate.txt
	grep '$(SHIFT_HOLD_MISS_FAULT)' $(ECO_BUILD)/gate_bad/gate.txt

# OWN CHECKS
# The ECO's own checks, each with the bad input it must fail on.
.PHONY: eco-checks
eco-checks: eco-equivalence eco-floorplan-check eco-floorplan-check-bad eco-gate eco-gate-bad
