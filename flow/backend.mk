# BACK-END SETTINGS
BACKEND_SCRIPTS := flow/backend_settings.tcl flow/backend_report.tcl
PLATFORM_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)

backend_environment = PNR_FUNC_SDC=$(SDC_FUNC) PNR_SHIFT_SDC=$(SDC_SHIFT) PNR_SRAM_LEFS="$(FLOW_SRAM_LEFS)" \
    PNR_HOOKS=$(PNR_HOOKS)

# SRAM LEFS FOR ROUTING
# The kit's SRAM LEFs state no antenna values. The router reads these copies, whose input pins
# carry a gate area, and sign-off should name them too.
SRAM_ANTENNA_GATE_AREA := 0.06
FLOW_SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lef/$(macro).lef)

$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef scripts/sram_lef.py
	python3 scripts/sram_lef.py $< $@ --gate-area $(SRAM_ANTENNA_GATE_AREA)

# CLOCK TREE
STAMP_FILES_pnr_cts = $(PNR_DIR)/2_place.odb $(SDC_FUNC) $(SLOW_LIB) $(FAST_LIB) $(FLOW_SRAM_LIBS) \
    flow/cts.tcl flow/clock_trunk.tcl $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) tools/tools.mk
STAMP_SETTINGS_pnr_cts = $(STAMP_SETTINGS_pnr)
$(BUILD)/pnr_cts.inputs: $(PNR_DIR)/2_place.odb $(FLOW_SRAM_LIBS)

$(PNR_DIR)/3_cts.odb: private pnr_environment += $(backend_environment)
$(PNR_DIR)/3_cts.odb: $(BUILD)/pnr_cts.inputs
	$(call run_pnr_stage,cts,3_cts)

# ROUTING
# The route stage extracts the routed layout as the final step does, to repair hold on it.
STAMP_FILES_pnr_route = $(PNR_DIR)/3_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIB) $(FAST_LIB) $(FLOW_SRAM_LIBS) \
    $(FLOW_SRAM_LEFS) flow/route.tcl flow/extract.tcl $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) tools/tools.mk
STAMP_SETTINGS_pnr_route = $(STAMP_SETTINGS_pnr) --setting "$(EXTRACT_VERSION)"
$(BUILD)/pnr_route.inputs: $(PNR_DIR)/3_cts.odb $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

$(PNR_DIR)/4_route.odb: private pnr_environment += $(backend_environment) PNR_EXTRACT="$(EXTRACT)"
$(PNR_DIR)/4_route.odb: $(BUILD)/pnr_route.inputs
	$(call run_pnr_stage,route,4_route)

# MENDING
# The last misses of the routed layout, read on sign-off's extraction, are mended on the routed
# database: slew behind kept port buffers, setup and hold, and antennas on cells added late.
STAMP_FILES_pnr_mend = $(PNR_DIR)/4_route.odb $(PNR_DIR)/2_place_spares.txt $(SDC_FUNC) $(SLOW_LIB) $(FAST_LIB) \
    $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS) flow/mend.tcl flow/extract.tcl $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) \
    tools/tools.mk
STAMP_SETTINGS_pnr_mend = $(STAMP_SETTINGS_pnr) --setting "$(EXTRACT_VERSION)"
$(BUILD)/pnr_mend.inputs: $(PNR_DIR)/4_route.odb $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

# Its last extraction, of the database that it writes, is the next stage's start.
MEND_OUTPUTS := $(PNR_DIR)/4_mend.odb $(PNR_DIR)/4_mend_end_slow.spef $(PNR_DIR)/4_mend_end_fast.spef
$(MEND_OUTPUTS): private pnr_environment += $(backend_environment) PNR_EXTRACT="$(EXTRACT)"
$(MEND_OUTPUTS) &: $(BUILD)/pnr_mend.inputs
	$(call run_pnr_stage,mend,4_mend)

# USEFUL SKEW AND SHIFT HOLD
# Ends still short of setup on sign-off's extraction get a later clock where their own paths allow,
# and shift-mode hold is brought to its margin, on the mended database.
STAMP_FILES_pnr_skew = $(MEND_OUTPUTS) $(PNR_DIR)/2_place_spares.txt $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIB) \
    $(FAST_LIB) $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS) flow/skew.tcl flow/signoff_extraction.tcl flow/extract.tcl \
    $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) tools/tools.mk
STAMP_SETTINGS_pnr_skew = $(STAMP_SETTINGS_pnr) --setting "$(EXTRACT_VERSION)"
$(BUILD)/pnr_skew.inputs: $(MEND_OUTPUTS) $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

$(PNR_DIR)/4_skew.odb: private pnr_environment += $(backend_environment) PNR_EXTRACT="$(EXTRACT)"
$(PNR_DIR)/4_skew.odb: $(BUILD)/pnr_skew.inputs
	$(call run_pnr_stage,skew,4_skew)

# FILL, CHECKS AND OUTPUTS
FINAL_SPEFS := slow $(PNR_DIR)/5_final.spef fast $(PNR_DIR)/5_final_fast.spef
FINAL_OUTPUTS := $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(PNR_DIR)/5_final.v $(filter %.spef,$(FINAL_SPEFS))

# FINAL TIMING
# The final SPEF of each corner comes from OpenROAD's extraction, which sign-off runs. With the
# same rules the router's own extraction read 24% more capacitance on the median net, and the
# setup of run 25 0.30 ns worse on one lane path. Each mode is then timed at each corner alone with
# the kit's SRAM views, and the limits are counted with the run-time copies.
EXTRACT := openroad -no_splash -no_init -threads $(PNR_THREADS) -exit
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
FINAL_SCRIPTS := flow/finish.tcl flow/extract.tcl flow/final_timing.tcl flow/final_limits.tcl

# $(call run_final_step,PROGRAM,SCRIPT,LOG,SETTINGS)
define run_final_step
env $(pnr_environment) FINAL_SPEFS="$(FINAL_SPEFS)" $(4) $(1) flow/$(2).tcl > $(PNR_DIR)/$(3).log 2>&1 \
    || { tail -n 30 $(PNR_DIR)/$(3).log; exit 1; }
endef

# $(call run_final_timing,MODE,CORNER)
run_final_timing = $(call run_final_step,$(PNR_RUN),final_timing,5_final_timing_$(1)_$(2),FINAL_MODE=$(1) \
    FINAL_CORNER=$(2) PNR_SRAM_LIBS="$(SRAM_LIBS)")

STAMP_FILES_pnr_finish = $(PNR_DIR)/4_skew.odb $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIBS) \
    $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS) $(FINAL_SCRIPTS) $(BACKEND_SCRIPTS) $(PNR_SCRIPTS) $(PNR_HOOKS) tools/tools.mk
STAMP_SETTINGS_pnr_finish = $(STAMP_SETTINGS_pnr) --setting "$(EXTRACT_VERSION)"
$(BUILD)/pnr_finish.inputs: $(PNR_DIR)/4_skew.odb $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

$(FINAL_OUTPUTS): private pnr_environment += $(backend_environment)
$(FINAL_OUTPUTS) &: $(BUILD)/pnr_finish.inputs
	$(call run_pnr_stage,finish,5_final)
	$(call run_final_step,$(EXTRACT),extract,5_final_extract_slow,FINAL_CORNER=slow)
	$(call run_final_step,$(EXTRACT),extract,5_final_extract_fast,FINAL_CORNER=fast)
	$(call run_final_timing,func,slow)
	$(call run_final_timing,func,fast)
	$(call run_final_timing,shift,slow)
	$(call run_final_timing,shift,fast)
	$(call run_final_step,$(PNR_RUN),final_limits,5_final_limits)
	cat $(PNR_DIR)/reports/5_final.txt

# GDS
# The kit's SRAM LEFs serve here: the copies differ only in antenna values.
GDS_LEFS := $(PLATFORM_LEFS) $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)
STAMP_FILES_gds = $(PNR_DIR)/5_final.def scripts/gds_merge.py $(PLATFORM_LYT) $(GDS_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(BUILD)/gds.inputs: $(PNR_DIR)/5_final.def

$(PNR_DIR)/5_final.gds: $(BUILD)/gds.inputs
	python3 scripts/gds_merge.py $(PNR_DIR)/5_final.def $@ --tech $(PLATFORM_LYT) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--cells $(gds))

# ROUTED PICTURE
$(PNR_DIR)/layout_routed.png: $(PNR_DIR)/5_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@

.PHONY: cts route mend skew finish gds layout-picture-routed
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
mend: $(PNR_DIR)/4_mend.odb
skew: $(PNR_DIR)/4_skew.odb
finish: $(FINAL_OUTPUTS)
gds: $(PNR_DIR)/5_final.gds
layout-picture-routed: $(PNR_DIR)/layout_routed.png

LAST_NETLIST := $(PNR_DIR)/5_final.v
all: gds
CLEAN_DIRS += $(BUILD)/lef
