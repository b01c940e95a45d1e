# METAL-ONLY FIX
# Revision 2 of each revision, made on its routed database by eco/mfix.tcl: spare cells are
# reconnected to the patch and only the nets that the patch touches are routed again. Each fixed
# layout is then extracted and timed at each corner as the base's finish does.
MFIX_NAME := $(TOP)_mfix
MFIX_BUILD := $(BUILD)/mfix
ECO_MFIX_NAME := $(ECO_NAME)_mfix
ECO_MFIX_BUILD := $(BUILD)/eco_mfix
MFIX_THREADS := 4
MFIX_HOLD_MARGIN := 0.020
MFIX_EXTRACT := openroad -no_splash -no_init -threads $(MFIX_THREADS) -exit
MFIX_SCRIPTS := eco/mfix.tcl eco/mfix_timing.tcl flow/extract.tcl $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS)
MFIX_SUFFIXES := .odb .def .v _supplies.v .spef _fast.spef
MFIX_OUTPUTS := $(foreach suffix,$(MFIX_SUFFIXES),$(MFIX_BUILD)/$(MFIX_NAME)$(suffix))
ECO_MFIX_OUTPUTS := $(foreach suffix,$(MFIX_SUFFIXES),$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME)$(suffix))

# $(call run_mfix,BASE_DB,SDC,NAME,FOLDER)
define run_mfix
rm -rf $(4)
mkdir -p $(4)/reports
env MFIX_BASE=$(1) MFIX_NAME=$(3) MFIX_RESULTS=$(4) MFIX_REPORTS=$(4)/reports MFIX_THREADS=$(MFIX_THREADS) \
    PNR_SRAM_LIBS="$(FLOW_SRAM_LIBS)" PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) eco/mfix.tcl > $(4)/mfix.log 2>&1 \
    || { tail -n 30 $(4)/mfix.log; exit 1; }
for corner in slow fast; do \
    env PNR_RESULTS=$(4) PNR_SRAM_LEFS="$(FLOW_SRAM_LEFS)" EXTRACT_DEF=$(4)/$(3).def FINAL_CORNER=$$corner \
        FINAL_SPEFS="slow $(4)/$(3).spef fast $(4)/$(3)_fast.spef" \
        $(MFIX_EXTRACT) flow/extract.tcl > $(4)/extract_$$corner.log 2>&1 \
        || { tail -n 30 $(4)/extract_$$corner.log; exit 1; }; \
done
for corner in slow fast; do \
    spef=$(4)/$(3).spef; test $$corner = fast && spef=$(4)/$(3)_fast.spef; \
    env MFIX_DB=$(4)/$(3).odb MFIX_SDC=$(2) MFIX_SPEF=$$spef MFIX_CORNER=$$corner MFIX_REPORTS=$(4)/reports \
        MFIX_THREADS=$(MFIX_THREADS) MFIX_HOLD_MARGIN=$(MFIX_HOLD_MARGIN) PNR_SRAM_LIBS="$(SRAM_LIBS)" \
        PNR_FUNC_SDC=$(2) $(PNR_RUN) eco/mfix_timing.tcl > $(4)/timing_$$corner.log 2>&1 \
        || { tail -n 30 $(4)/timing_$$corner.log; exit 1; }; \
done
cat $(4)/reports/mfix.txt $(4)/reports/mfix_patch.txt
endef

STAMP_SETTINGS_mfix = --setting "$(PNR_VERSION)" --setting "$(EXTRACT_VERSION)" --setting "MFIX_THREADS=$(MFIX_THREADS)" \
    --setting "MFIX_HOLD_MARGIN=$(MFIX_HOLD_MARGIN)"
MFIX_LIBRARIES = $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIBS) $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

# BASE REVISION
STAMP_FILES_mfix_base = $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(SDC_FUNC) $(MFIX_LIBRARIES) \
    $(MFIX_SCRIPTS) tools/tools.mk
STAMP_SETTINGS_mfix_base = $(STAMP_SETTINGS_mfix)
$(BUILD)/mfix_base.inputs: $(FINAL_OUTPUTS) $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

$(MFIX_OUTPUTS) &: $(BUILD)/mfix_base.inputs
	$(call run_mfix,$(PNR_DIR)/5_final.odb,$(SDC_FUNC),$(MFIX_NAME),$(MFIX_BUILD))

# ECO REVISION
STAMP_FILES_mfix_eco = $(ECO_BUILD)/$(ECO_NAME).odb $(ECO_BUILD)/$(ECO_NAME).def $(ECO_SDC_FUNC) $(MFIX_LIBRARIES) \
    $(MFIX_SCRIPTS) tools/tools.mk
STAMP_SETTINGS_mfix_eco = $(STAMP_SETTINGS_mfix)
$(BUILD)/mfix_eco.inputs: $(ECO_OUTPUTS) $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

$(ECO_MFIX_OUTPUTS) &: $(BUILD)/mfix_eco.inputs
	$(call run_mfix,$(ECO_BUILD)/$(ECO_NAME).odb,$(ECO_SDC_FUNC),$(ECO_MFIX_NAME),$(ECO_MFIX_BUILD))

# TIMING AIMS
# Setup at ss and hold with its margin at ff, from each fixed layout's own timing step.
.PHONY: mfix-timing
mfix-timing: $(MFIX_OUTPUTS) $(ECO_MFIX_OUTPUTS)
	grep -h 'aim at the' $(MFIX_BUILD)/reports/mfix.txt $(ECO_MFIX_BUILD)/reports/mfix.txt
	! grep -q 'MISSED' $(MFIX_BUILD)/reports/mfix.txt $(ECO_MFIX_BUILD)/reports/mfix.txt

# GDS
# $(call mfix_gds,DEF,GDS)
define mfix_gds
python3 scripts/gds_merge.py $(1) $(2) --tech $(PLATFORM_LYT) \
    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--cells $(gds))
endef
MFIX_GDS_INPUTS := scripts/gds_merge.py $(PLATFORM_LYT) $(GDS_LEFS) $(CELL_GDS) $(SRAM_GDS)
STAMP_FILES_mfix_base_gds = $(MFIX_BUILD)/$(MFIX_NAME).def $(MFIX_GDS_INPUTS)
STAMP_FILES_mfix_eco_gds = $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).def $(MFIX_GDS_INPUTS)
$(BUILD)/mfix_base_gds.inputs: $(MFIX_BUILD)/$(MFIX_NAME).def
$(BUILD)/mfix_eco_gds.inputs: $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).def

$(MFIX_BUILD)/$(MFIX_NAME).gds: $(BUILD)/mfix_base_gds.inputs
	$(call mfix_gds,$(MFIX_BUILD)/$(MFIX_NAME).def,$@)

$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).gds: $(BUILD)/mfix_eco_gds.inputs
	$(call mfix_gds,$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).def,$@)

.PHONY: mfix mfix-base mfix-eco
mfix-base: $(MFIX_OUTPUTS) $(MFIX_BUILD)/$(MFIX_NAME).gds
mfix-eco: $(ECO_MFIX_OUTPUTS) $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).gds
mfix: mfix-base mfix-eco
CLEAN_DIRS += $(MFIX_BUILD) $(ECO_MFIX_BUILD)

# MASK LAYERS
# The layers on which each fixed GDS differs from its start. New pin access changes mcon, and the
# patch wires met1 to met4 with their vias; li1 and everything below it, via4 and met5 must not
# change.
MFIX_LAYERS := mcon met1 via met2 via2 met3 via3 met4
# $(call mask_layers,START,FIXED)
mask_layers = $(PYTHON_EXE) scripts/mask_layers.py $(1) $(2) --tech $(PLATFORM_LYT) --allow $(MFIX_LAYERS)

.PHONY: mfix-masks mfix-masks-bad
mfix-masks: $(PNR_DIR)/5_final.gds $(MFIX_BUILD)/$(MFIX_NAME).gds $(ECO_BUILD)/$(ECO_NAME).gds \
    $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).gds
	$(call mask_layers,$(PNR_DIR)/5_final.gds,$(MFIX_BUILD)/$(MFIX_NAME).gds) \
	    > $(MFIX_BUILD)/mask_layers.txt; status=$$?; cat $(MFIX_BUILD)/mask_layers.txt; exit $$status
	$(call mask_layers,$(ECO_BUILD)/$(ECO_NAME).gds,$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).gds) \
	    > $(ECO_MFIX_BUILD)/mask_layers.txt; status=$$?; \
	    cat $(ECO_MFIX_BUILD)/mask_layers.txt; exit $$status

# The check must fail on a copy of the fixed GDS with one li1 rectangle added in the top cell.
mfix-masks-bad: $(PNR_DIR)/5_final.gds $(MFIX_BUILD)/$(MFIX_NAME).gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(67, 20)).insert(db.Box(500, 500, 1500, 670)); \
	    layout.write(sys.argv[2])' $(MFIX_BUILD)/$(MFIX_NAME).gds $(MFIX_BUILD)/bad_li1.gds
	! $(call mask_layers,$(PNR_DIR)/5_final.gds,$(MFIX_BUILD)/bad_li1.gds) > $(MFIX_BUILD)/bad_li1.txt
	grep '^li1.drawing .* NO$$' $(MFIX_BUILD)/bad_li1.txt

# ECO PORT BUDGETS
# The ECO revision's own port budgets, held on the fixed ECO layout.
ECO_MFIX_BUDGETS := python3 scripts/eco_budgets.py --config signoff/$(ECO_MFIX_NAME).toml --mode func

# $(call read_eco_mfix_sdc,SDC,WRITTEN)
define read_eco_mfix_sdc
env BUDGET_DB=$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).odb BUDGET_SDC=$(1) BUDGET_WRITTEN=$(2) \
    $(PNR_RUN) scripts/eco_budgets.tcl > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }
endef

.PHONY: eco-budgets-mfix eco-budgets-mfix-bad
eco-budgets-mfix: $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).odb
	$(call read_eco_mfix_sdc,$(ECO_SDC_FUNC),$(ECO_MFIX_BUILD)/budgets.sdc)
	$(ECO_MFIX_BUDGETS) $(ECO_MFIX_BUILD)/budgets.sdc

# The check must fail on a copy of the SDC whose ECO budget is 4.0 ns, which meets the locked 3.70.
eco-budgets-mfix-bad: $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).odb
	sed 's/^set eco_port_delay .*/set eco_port_delay 4.0/' $(ECO_SDC_FUNC) > $(ECO_MFIX_BUILD)/bad_func.sdc
	$(call read_eco_mfix_sdc,$(ECO_MFIX_BUILD)/bad_func.sdc,$(ECO_MFIX_BUILD)/bad_budgets.sdc)
	! $(ECO_MFIX_BUDGETS) $(ECO_MFIX_BUILD)/bad_budgets.sdc

# EQUIVALENCE
# Each fixed netlist is proved against the RTL with the defines of revision 2, by the same job
# that proves the revision 2 synthesis, and its broken copy must be refuted.
MFIX_EQUIV_DIR := $(BUILD)/mfix_equivalence
ECO_MFIX_EQUIV_DIR := $(BUILD)/eco_mfix_equivalence
STAMP_FILES_mfix_equivalence = $(MFIX_BUILD)/$(MFIX_NAME).v $(EQUIV_MFIX_INPUTS)
STAMP_FILES_eco_mfix_equivalence = $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).v $(EQUIV_MFIX_INPUTS)
STAMP_SETTINGS_mfix_equivalence = $(STAMP_SETTINGS_equivalence_synth_mfix)
STAMP_SETTINGS_eco_mfix_equivalence = $(STAMP_SETTINGS_equivalence_synth_mfix)
$(BUILD)/mfix_equivalence.inputs: $(MFIX_OUTPUTS) $(SYNTH_MFIX_OUTPUTS)
$(BUILD)/eco_mfix_equivalence.inputs: $(ECO_MFIX_OUTPUTS) $(SYNTH_MFIX_OUTPUTS)

$(MFIX_EQUIV_DIR)/equivalent.txt: $(BUILD)/mfix_equivalence.inputs
	$(call run_equivalence_rev2,$(MFIX_BUILD)/$(MFIX_NAME).v,$(MFIX_EQUIV_DIR))

$(ECO_MFIX_EQUIV_DIR)/equivalent.txt: $(BUILD)/eco_mfix_equivalence.inputs
	$(call run_equivalence_rev2,$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).v,$(ECO_MFIX_EQUIV_DIR))

.PHONY: mfix-equivalence
mfix-equivalence: $(MFIX_EQUIV_DIR)/equivalent.txt $(ECO_MFIX_EQUIV_DIR)/equivalent.txt
CLEAN_DIRS += $(MFIX_EQUIV_DIR) $(ECO_MFIX_EQUIV_DIR)

# SCAN SHIFT
# The fix puts spare gates into the chain ahead of read_data[9:8], so every chain is traced and
# shifted on each fixed netlist as on the base's.
MFIX_SCAN_DIR := $(BUILD)/mfix_scan

# $(call mfix_scan,NETLIST,NAME)
define mfix_scan
mkdir -p $(MFIX_SCAN_DIR)
python3 tests/scan/scan_chains.py $(1) --top $(TOP) $(addprefix --liberty ,$(SLOW_LIB) $(SRAM_LIBS)) \
    --chains $(SCAN_CHAINS) --plusargs $(MFIX_SCAN_DIR)/$(2).args > $(MFIX_SCAN_DIR)/$(2)_chains.txt \
    || { cat $(MFIX_SCAN_DIR)/$(2)_chains.txt; exit 1; }
cat $(MFIX_SCAN_DIR)/$(2)_chains.txt
$(call run_check_simulation,scan_shift_tb,$(SCAN_FILES) $(1),$(MODEL_DEFINES),,$$(cat $(MFIX_SCAN_DIR)/$(2).args),$(MFIX_SCAN_DIR)/$(2).log,gate) \
    || { grep -h '^chain\|SCAN' $(MFIX_SCAN_DIR)/$(2).log; exit 1; }
grep -h '^chain\|^SCAN' $(MFIX_SCAN_DIR)/$(2).log
grep -q '^SCAN PASS' $(MFIX_SCAN_DIR)/$(2).log
endef

.PHONY: mfix-scan-shift
mfix-scan-shift: $(MFIX_BUILD)/$(MFIX_NAME).v $(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).v tests/scan/scan_chains.py
	$(call mfix_scan,$(MFIX_BUILD)/$(MFIX_NAME).v,$(MFIX_NAME))
	$(call mfix_scan,$(ECO_MFIX_BUILD)/$(ECO_MFIX_NAME).v,$(ECO_MFIX_NAME))
CLEAN_DIRS += $(MFIX_SCAN_DIR)

# OWN CHECKS
# The fixed revisions' own checks, each with the bad input it must fail on where it has one.
.PHONY: mfix-checks
mfix-checks: mfix-equivalence mfix-timing mfix-masks mfix-masks-bad eco-budgets-mfix eco-budgets-mfix-bad \
    mfix-scan-shift
