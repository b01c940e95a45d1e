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

# PORT BUDGETS
# Sign-off's first matching port entry is the locked one, so it holds the ECO's
# sample and bin ports to 3.70 ns. This check holds them to the ECO
# configuration's own entries in the SDC as the timer reads it.
# $(call read_eco_sdc,SDC,WRITTEN)
define read_eco_sdc
env BUDGET_DB=$(ECO_BUILD)/$(ECO_NAME).odb BUDGET_SDC=$(1) BUDGET_WRITTEN=$(2) \
    $(PNR_RUN) scripts/eco_budgets.tcl > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }
endef
ECO_BUDGETS := python3 scripts/eco_budgets.py --config signoff/$(ECO_NAME).toml --mode func

.PHONY: eco-budgets eco-budgets-bad
eco-budgets: $(ECO_BUILD)/$(ECO_NAME).odb
	$(call read_eco_sdc,$(ECO_SDC_FUNC),$(ECO_BUILD)/budgets.sdc)
	$(ECO_BUDGETS) $(ECO_BUILD)/budgets.sdc

# The check must fail on a copy of the SDC whose ECO budget is 4.0 ns, which meets the locked 3.70.
eco-budgets-bad: $(ECO_BUILD)/$(ECO_NAME).odb
	sed 's/^set eco_port_delay .*/set eco_port_delay 4.0/' $(ECO_SDC_FUNC) > $(ECO_BUILD)/bad_func.sdc
	$(call read_eco_sdc,$(ECO_BUILD)/bad_func.sdc,$(ECO_BUILD)/bad_budgets.sdc)
	! $(ECO_BUDGETS) $(ECO_BUILD)/bad_budgets.sdc

# OWN CHECKS
# The ECO's own checks, each with the bad input it must fail on.
.PHONY: eco-checks
eco-checks: eco-equivalence eco-budgets eco-budgets-bad eco-floorplan-check eco-floorplan-check-bad
