# LAYOUT SETTINGS
PNR_DIR := $(BUILD)/pnr
PNR_RUN ?= $(PNR) -exit
PNR_THREADS := 8
PNR_SCRIPTS := flow/settings.tcl flow/scan.tcl flow/units.tcl flow/fanout.tcl flow/spares.tcl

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

# PLACEMENT
STAMP_FILES_pnr_place = $(PNR_DIR)/1_floorplan.odb $(SYNTH_SDC) $(FLOW_SRAM_LIBS) flow/place.tcl $(PNR_SCRIPTS) \
    tools/tools.mk
STAMP_SETTINGS_pnr_place = $(STAMP_SETTINGS_pnr)
$(BUILD)/pnr_place.inputs: $(PNR_DIR)/1_floorplan.odb $(SYNTH_SDC)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place_spares.txt &: $(BUILD)/pnr_place.inputs
	$(call run_pnr_stage,place,2_place)

.PHONY: floorplan place floorplan-check floorplan-check-bad layout-picture signoff-early
floorplan: $(PNR_DIR)/1_floorplan.def
place: $(PNR_DIR)/2_place.def
LAST_NETLIST := $(PNR_DIR)/2_place.v

# CHECKS AND PICTURE
PNR_LAST_DEF := $(PNR_DIR)/2_place.def

floorplan-check: $(PNR_DIR)/1_floorplan.def $(PNR_LAST_DEF)
	python3 scripts/check_floorplan.py $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl --stage floorplan
	python3 scripts/check_floorplan.py $(PNR_LAST_DEF) --settings flow/settings.tcl --stage placed

signoff-early: $(PNR_LAST_DEF)
	signoff run signoff/$(TOP).toml --early $(PNR_LAST_DEF)

# The check must fail on a copy with one macro turned and one sample pin moved to the south edge,
# and on another with the capture register of u_sym_ram0's dout0[5] moved about 300 um from its pin.
floorplan-check-bad: $(PNR_DIR)/1_floorplan.def
	sed -e '/u_dly_ram.u_macro sky130_sram/s/ FS ;/ N ;/' \
	    -e '/^    - smp_valid /,/;/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 0 )/' $< > $(PNR_DIR)/bad.def
	! python3 scripts/check_floorplan.py $(PNR_DIR)/bad.def --settings flow/settings.tcl --stage floorplan
	sed -e '/^    - sym_rdata..5..\$$_DFFE_PP_ /s/( \([0-9]*\) [0-9]* )/( \1 1300000 )/' $< > $(PNR_DIR)/bad_capture.def
	! python3 scripts/check_floorplan.py $(PNR_DIR)/bad_capture.def --settings flow/settings.tcl --stage floorplan \
	    > $(PNR_DIR)/bad_capture.txt
	grep '^FAIL .*(1 not: sym_rdata' $(PNR_DIR)/bad_capture.txt

$(PNR_DIR)/layout.png: $(PNR_LAST_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@

layout-picture: $(PNR_DIR)/layout.png

all: place
CLEAN_DIRS += $(PNR_DIR)
