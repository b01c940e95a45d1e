# LAYOUT SETTINGS
PNR_DIR := $(BUILD)/pnr
PNR_RUN ?= $(PNR) -exit
PNR_THREADS := 8
PNR_SCRIPTS := flow/settings.tcl flow/scan.tcl

pnr_environment = PNR_TOP=$(TOP) PNR_THREADS=$(PNR_THREADS) \
    PNR_RESULTS=$(PNR_DIR) PNR_REPORTS=$(PNR_DIR)/reports \
    PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$(SYNTH_SDC) PNR_SRAM_LIBS="$(FLOW_SRAM_LIBS)"

# A stage's log stays beside its database, and its tail is shown when it fails.
define run_pnr_stage
mkdir -p $(PNR_DIR)/reports
env $(pnr_environment) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
    || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

STAMP_SETTINGS_pnr = --setting "$(PNR_VERSION)" --setting "PNR_THREADS=$(PNR_THREADS)"

# FLOORPLAN
STAMP_FILES_pnr_floorplan = $(SYNTH_NETLIST) $(FLOW_SRAM_LIBS) flow/floorplan.tcl $(PNR_SCRIPTS) tools/tools.mk
STAMP_SETTINGS_pnr_floorplan = $(STAMP_SETTINGS_pnr)
$(BUILD)/pnr_floorplan.inputs: $(SYNTH_OUTPUTS) $(FLOW_SRAM_LIBS)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(BUILD)/pnr_floorplan.inputs
	$(call run_pnr_stage,floorplan,1_floorplan)

.PHONY: floorplan floorplan-check floorplan-check-bad layout-picture
floorplan: $(PNR_DIR)/1_floorplan.def

# CHECKS AND PICTURE
PNR_LAST_DEF := $(PNR_DIR)/1_floorplan.def

floorplan-check: $(PNR_LAST_DEF)
	python3 scripts/check_floorplan.py $(PNR_LAST_DEF) --settings flow/settings.tcl

# The check must fail on a copy with one macro turned and one sample pin moved to the south edge.
floorplan-check-bad: $(PNR_LAST_DEF)
	sed -e '/u_dly_ram.u_macro sky130_sram/s/ FS ;/ N ;/' \
	    -e '/^    - smp_valid /,/;/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 0 )/' $< > $(PNR_DIR)/bad.def
	! python3 scripts/check_floorplan.py $(PNR_DIR)/bad.def --settings flow/settings.tcl --stage floorplan

$(PNR_DIR)/layout.png: $(PNR_LAST_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@

layout-picture: $(PNR_DIR)/layout.png

all: floorplan
CLEAN_DIRS += $(PNR_DIR)
