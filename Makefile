TOP := dme_pim
NUM_LANES ?= 4
BUILD := build

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc

include tools/tools.mk
include tools/views.mk
include tools/hooks.mk

.DEFAULT_GOAL := all
.PHONY: all synth equivalence sram_views signoff clean FORCE
all: synth sram_views

# INPUT STAMPS
# A stage depends on build/STAGE.inputs, which holds a digest of each of its
# input files and settings and is rewritten only when one of them changes, so
# stages rerun on a change of content and never on a date alone. A stage adds
# its files to STAMP_FILES_STAGE and its settings to STAMP_SETTINGS_STAGE, and
# lists as prerequisites of its stamp the inputs that another stage builds.
STAMP := python3 scripts/stamp.py

$(BUILD)/%.inputs: FORCE
	@$(STAMP) $@ $(STAMP_FILES_$*) $(STAMP_SETTINGS_$*)

FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_OUTPUTS := $(SYNTH_NETLIST) $(SYNTH_SDC) $(SYNTH_DIR)/reference.v

# REGISTER NAMES
# Yosys's reading of the RTL names each register; synthesis keeps those names.
REGISTER_LIST := $(BUILD)/registers/registers.txt
STAMP_FILES_registers = design.json $(RTL_FILES) scripts/register_names.py $(SLOW_LIB) $(SRAM_LIBS)
STAMP_SETTINGS_registers = --setting "NUM_LANES=$(NUM_LANES)" --setting "$(shell yosys -V 2>/dev/null)"

$(REGISTER_LIST): $(BUILD)/registers.inputs
	python3 scripts/register_names.py --out $@ --work $(BUILD)/registers --lanes $(NUM_LANES) $(SLOW_LIB) $(SRAM_LIBS)

STAMP_FILES_synth = design.json $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(REGISTER_LIST) \
    $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF)
STAMP_SETTINGS_synth = --setting "NUM_LANES=$(NUM_LANES)" --setting "$(SYNTH_VERSION)"
$(BUILD)/synth.inputs: $(REGISTER_LIST)

$(SYNTH_OUTPUTS) &: $(BUILD)/synth.inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(REGISTER_LIST),)

synth: $(SYNTH_OUTPUTS)

# REVISION 2
# The metal-fixed revisions carry the function of the same RTL files read with
# the defines of design_mfix.json. This netlist is never laid out. It stands
# beside the base netlist to show where the two functions differ, and its
# stages guide the equivalence jobs of revision 2.
MFIX_DESIGN := design_mfix.json
MFIX_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MFIX_DESIGN)")).get("defines", [])))')
MFIX_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MFIX_DESIGN)"))["files"]))')
ifneq ($(MFIX_FILES),$(RTL_FILES))
$(error $(MFIX_DESIGN) must list the RTL files of design.json)
endif
SYNTH_MFIX_DIR := $(BUILD)/synth_mfix
SYNTH_MFIX_NETLIST := $(SYNTH_MFIX_DIR)/$(TOP).v
SYNTH_MFIX_OUTPUTS := $(SYNTH_MFIX_NETLIST) $(SYNTH_MFIX_DIR)/$(TOP).sdc $(SYNTH_MFIX_DIR)/reference.v
REGISTER_LIST_MFIX := $(BUILD)/registers_mfix/registers.txt

STAMP_FILES_registers_mfix = $(MFIX_DESIGN) $(RTL_FILES) scripts/register_names.py $(SLOW_LIB) $(SRAM_LIBS)
STAMP_SETTINGS_registers_mfix = $(STAMP_SETTINGS_registers)

$(REGISTER_LIST_MFIX): $(BUILD)/registers_mfix.inputs
	python3 scripts/register_names.py --design $(MFIX_DESIGN) --out $@ --work $(BUILD)/registers_mfix \
	    --lanes $(NUM_LANES) $(SLOW_LIB) $(SRAM_LIBS)

STAMP_FILES_synth_mfix = $(MFIX_DESIGN) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(REGISTER_LIST_MFIX) \
    $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF)
STAMP_SETTINGS_synth_mfix = $(STAMP_SETTINGS_synth) --setting "defines $(MFIX_DEFINES)"
$(BUILD)/synth_mfix.inputs: $(REGISTER_LIST_MFIX)

$(SYNTH_MFIX_OUTPUTS) &: $(BUILD)/synth_mfix.inputs
	rm -rf $(SYNTH_MFIX_DIR)
	mkdir -p $(SYNTH_MFIX_DIR)
	$(call run_synthesis,$(SYNTH_MFIX_DIR),$(REGISTER_LIST_MFIX),$(MFIX_DEFINES))

.PHONY: synth-mfix
synth-mfix: $(SYNTH_MFIX_OUTPUTS)

# SRAM VIEWS FOR THE LAYOUT
# Sign-off reads the kit's own views. The layout flow reads these copies,
# whose address pins carry no 40 ps slew limit.
FLOW_SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lib/$(macro).lib)

$(BUILD)/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib scripts/sram_liberty.py
	python3 scripts/sram_liberty.py $< $@

sram_views: $(FLOW_SRAM_LIBS)

# LAYOUT
# flow/pnr.mk adds the layout stages to all, and sets LAST_NETLIST to the
# netlist of its last stage.
LAST_NETLIST := $(SYNTH_NETLIST)
CLEAN_DIRS := $(SYNTH_DIR) $(BUILD)/lib $(BUILD)/registers $(SYNTH_MFIX_DIR) $(BUILD)/registers_mfix
include $(wildcard flow/pnr.mk)
include $(wildcard flow/backend.mk)
include $(wildcard eco/eco.mk)
include $(wildcard flow/views.mk)
include $(wildcard tests/tests.mk)

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL, and the same job must
# refute a copy of it with one deliberate fault. equivalence-synth runs the job
# on the synthesized netlist alone, before any layout.
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_SYNTH_DIR := $(BUILD)/equivalence_synth
EQUIV_INPUTS = $(SYNTH_NETLIST) design.json $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk scripts/drop_ports.py \
    $(SLOW_LIB) $(SRAM_LIBS)
STAMP_FILES_equivalence = $(LAST_NETLIST) $(EQUIV_INPUTS)
STAMP_FILES_equivalence_synth = $(EQUIV_INPUTS)
STAMP_SETTINGS_equivalence = --setting "NUM_LANES=$(NUM_LANES)" --setting "$(EQUIV_VERSION)" \
    --setting "$(SYNTH_VERSION)"
STAMP_SETTINGS_equivalence_synth = $(STAMP_SETTINGS_equivalence)

$(BUILD)/equivalence.inputs: $(LAST_NETLIST) $(SYNTH_OUTPUTS)
$(BUILD)/equivalence_synth.inputs: $(SYNTH_OUTPUTS)

$(EQUIV_DIR)/equivalent.txt: $(BUILD)/equivalence.inputs
	$(call run_equivalence,$(LAST_NETLIST),$(EQUIV_DIR))

$(EQUIV_SYNTH_DIR)/equivalent.txt: $(BUILD)/equivalence_synth.inputs
	$(call run_equivalence,$(SYNTH_NETLIST),$(EQUIV_SYNTH_DIR))

.PHONY: equivalence-synth
equivalence: $(EQUIV_DIR)/equivalent.txt
equivalence-synth: $(EQUIV_SYNTH_DIR)/equivalent.txt
all: equivalence
CLEAN_DIRS += $(EQUIV_DIR) $(EQUIV_SYNTH_DIR)

# The revision 2 netlist is proved against the RTL with the defines, and the
# revision 1 netlist must be found different by the same job.
EQUIV_SYNTH_MFIX_DIR := $(BUILD)/equivalence_synth_mfix
EQUIV_REV1_MFIX_DIR := $(BUILD)/equivalence_rev1_mfix
EQUIV_MFIX_INPUTS = $(SYNTH_MFIX_NETLIST) $(MFIX_DESIGN) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk scripts/drop_ports.py \
    $(SLOW_LIB) $(SRAM_LIBS)
STAMP_FILES_equivalence_synth_mfix = $(EQUIV_MFIX_INPUTS)
STAMP_FILES_equivalence_rev1_mfix = $(SYNTH_NETLIST) $(EQUIV_MFIX_INPUTS)
STAMP_SETTINGS_equivalence_synth_mfix = $(STAMP_SETTINGS_equivalence) --setting "defines $(MFIX_DEFINES)"
STAMP_SETTINGS_equivalence_rev1_mfix = $(STAMP_SETTINGS_equivalence_synth_mfix)

$(BUILD)/equivalence_synth_mfix.inputs: $(SYNTH_MFIX_OUTPUTS)
$(BUILD)/equivalence_rev1_mfix.inputs: $(SYNTH_MFIX_OUTPUTS) $(SYNTH_OUTPUTS)

$(EQUIV_SYNTH_MFIX_DIR)/equivalent.txt: $(BUILD)/equivalence_synth_mfix.inputs
	$(call run_equivalence_rev2,$(SYNTH_MFIX_NETLIST),$(EQUIV_SYNTH_MFIX_DIR))

$(EQUIV_REV1_MFIX_DIR)/different.txt: $(BUILD)/equivalence_rev1_mfix.inputs
	$(call refute_equivalence_rev2,$(SYNTH_NETLIST),$(EQUIV_REV1_MFIX_DIR))

.PHONY: equivalence-synth-mfix equivalence-rev1-mfix
equivalence-synth-mfix: $(EQUIV_SYNTH_MFIX_DIR)/equivalent.txt
equivalence-rev1-mfix: $(EQUIV_REV1_MFIX_DIR)/different.txt
CLEAN_DIRS += $(EQUIV_SYNTH_MFIX_DIR) $(EQUIV_REV1_MFIX_DIR)

# SIGN-OFF
# The whole sign-off of each revision, one after the other, then the project's
# own checks of what the command does not measure.
# SIGNOFF_FLAGS=--record writes the revisions' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Cores of each revision's sign-off run
# The rtl check's RTL reader alone takes 24 to 31 GiB. With every check started
# at once, the kernel stopped it for memory on a 48 GiB machine. On 4 cores run
# 99's whole sign-off peaked at 41.2 GiB in 47 minutes (run record 31), so each
# run needs the machine to itself. Each run's wall time and peak resident
# memory go to build/signoff_memory/NAME.json.
SIGNOFF_JOBS_base ?= 4
SIGNOFF_JOBS_eco ?= 4
SIGNOFF_MEMORY_DIR := $(BUILD)/signoff_memory

# $(call signoff_run,CONFIGURATION,REVISION)
signoff_run = python3 scripts/peak_memory.py --out $(SIGNOFF_MEMORY_DIR)/$(1).json -- \
    signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(2)) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed

# make -n runs every recipe line that holds $(MAKE), so the sign-off runs stand
# on lines of their own and leave their verdict in a file. The views are built
# first, because sign-off compares the committed ones in views/ with them.
signoff: all eco views
	rm -f $(BUILD)/signoff.failed
	mkdir -p $(SIGNOFF_MEMORY_DIR)
	$(call signoff_run,$(TOP),base)
	$(call signoff_run,$(ECO_NAME),eco)
	$(MAKE) -k checks eco-checks
	test ! -e $(BUILD)/signoff.failed

# The flow gate, the ECO pin check and the floorplan check join the project's
# own checks of the layout.
checks: flow-gate flow-gate-bad flow-gate-bad-shift eco-pins eco-pins-bad floorplan-check floorplan-check-bad \
    spare-reach spare-reach-bad

# LANDING CHECKS
.PHONY: ci flow-gate flow-gate-bad flow-gate-bad-shift
ci:
	bash scripts/ci.sh

flow-gate: $(PNR_DIR)/5_final.odb
	python3 scripts/flow_gate.py

# The gate must fail on copies of the reports with one router violation. The fault it names is
# checked, so that a layout that fails the gate already cannot pass this check unchanged.
flow-gate-bad: $(PNR_DIR)/5_final.odb
	rm -rf $(BUILD)/flow_gate_bad
	cp -r $(PNR_DIR)/reports $(BUILD)/flow_gate_bad
	sed -i 's/^router violations: [0-9]*$$/router violations: 1/' $(BUILD)/flow_gate_bad/5_final.txt
	! python3 scripts/flow_gate.py --reports $(BUILD)/flow_gate_bad --pending /dev/null > $(BUILD)/flow_gate_bad/gate.txt
	grep '^flow gate: FAIL router violations 1$$' $(BUILD)/flow_gate_bad/gate.txt

# The gate must also fail on copies whose shift mode hold at the fast corner misses by 7 ps.
SHIFT_HOLD_MISS := sed -E 's/^(  fast  shift .*hold wns) +-?[0-9.]+ tns +-?[0-9.]+/\1  -0.007 tns    -0.007/'
SHIFT_HOLD_MISS_LINE := ^  fast  shift .*hold wns  -0.007 tns
SHIFT_HOLD_MISS_FAULT := ^flow gate: FAIL hold/shift/ff_n40C_1v95 slack -0.007 ns, not listed

flow-gate-bad-shift: $(PNR_DIR)/5_final.odb
	rm -rf $(BUILD)/flow_gate_bad_shift
	cp -r $(PNR_DIR)/reports $(BUILD)/flow_gate_bad_shift
	$(SHIFT_HOLD_MISS) $(PNR_DIR)/reports/5_final.txt > $(BUILD)/flow_gate_bad_shift/5_final.txt
	grep -q '$(SHIFT_HOLD_MISS_LINE)' $(BUILD)/flow_gate_bad_shift/5_final.txt
	! python3 scripts/flow_gate.py --reports $(BUILD)/flow_gate_bad_shift --pending /dev/null \
	    > $(BUILD)/flow_gate_bad_shift/gate.txt
	grep '$(SHIFT_HOLD_MISS_FAULT)' $(BUILD)/flow_gate_bad_shift/gate.txt

clean:
	rm -rf $(CLEAN_DIRS) $(BUILD)/*.inputs

# ECO FEASIBILITY
# The bin port's registers, their distance to the base and north-edge pins, and
# the output budget of the ECO revision, on the final layout.
ECO_DIR := $(BUILD)/eco_pins
ECO_ARRIVALS := $(ECO_DIR)/arrivals.txt
ECO_THREADS := 4
eco_pins = python3 scripts/eco_pins.py $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef)) --arrivals $(ECO_ARRIVALS)

$(ECO_ARRIVALS): $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.spef $(FLOW_SRAM_LIBS) $(SDC_FUNC) scripts/eco_arrivals.tcl
	mkdir -p $(ECO_DIR)
	env ECO_THREADS=$(ECO_THREADS) ECO_DB=$(PNR_DIR)/5_final.odb ECO_SPEF=$(PNR_DIR)/5_final.spef \
	    ECO_SDC=$(SDC_FUNC) ECO_ARRIVALS=$@ PNR_SRAM_LIBS="$(FLOW_SRAM_LIBS)" \
	    $(PNR_RUN) scripts/eco_arrivals.tcl > $(ECO_DIR)/arrivals.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/arrivals.log; rm -f $@; exit 1; }

.PHONY: eco-pins eco-pins-bad
eco-pins: $(PNR_DIR)/5_final.def $(ECO_ARRIVALS)
	$(eco_pins) --def $< > $(BUILD)/eco_pins.txt; status=$$?; cat $(BUILD)/eco_pins.txt; exit $$status

# The check must fail on a copy with one row B macro moved into the north-east
# corner and the bin_valid register turned into a cell without a Q pin.
eco-pins-bad: $(PNR_DIR)/5_final.def $(ECO_ARRIVALS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()); \
	    text = re.sub(r"(- u_est_ram2\.u_macro \S+ \+ FIXED \( )\d+ \d+", \
	        lambda match: "%s%d %d" % (match.group(1), width - 700000, height - 430000), text); \
	    text = re.sub(r"(- (?:u_out_stage\.)?bin_valid\$$\S* )sky130_fd_sc_hd__\w+", r"\1sky130_fd_sc_hd__buf_1", text); \
	    open(sys.argv[2], "w").write(text)' $< $(ECO_DIR)/bad.def
	! $(eco_pins) --def $(ECO_DIR)/bad.def > $(ECO_DIR)/bad.txt
	grep 'macro u_est_ram2.u_macro' $(ECO_DIR)/bad.txt
	grep 'bin_valid has no register' $(ECO_DIR)/bad.txt

# SPARE CELLS
# Every register within the reach of a complete cluster of spare cells, on the final layout.
SPARE_DIR := $(BUILD)/spare_reach

.PHONY: spare-reach spare-reach-bad
# The lanes' output words and the register block's read data and address take the first known fix.
spare-reach: $(PNR_DIR)/5_final.def
	python3 scripts/spare_reach.py $< --settings flow/settings.tcl \
	    --near 'u_bin_lane\.out_word\[' --near 'u_pim_regs\.read_data\[' --near 'u_pim_regs\.hold_addr\['

# The check must fail on a copy with one cell taken out of cluster 0.
spare-reach-bad: $(PNR_DIR)/5_final.def
	mkdir -p $(SPARE_DIR)
	grep -v '^    - spare_0_nor4_1_0 ' $< > $(SPARE_DIR)/bad.def
	! python3 scripts/spare_reach.py $(SPARE_DIR)/bad.def --settings flow/settings.tcl > $(SPARE_DIR)/bad.txt
	grep '^FAIL  cluster 0 lacks sky130_fd_sc_hd__nor4_1x1' $(SPARE_DIR)/bad.txt
CLEAN_DIRS += $(SPARE_DIR)

# The cluster map of the integration notes: make spare-map SPARE_RUN=98
SPARE_RUN ?=
.PHONY: spare-map
spare-map: $(PNR_DIR)/5_final.def
	python3 scripts/spare_reach.py $< --settings flow/settings.tcl --map doc/spares_$(TOP).rst --run "$(SPARE_RUN)"

# CLOCK NETWORK MEASUREMENT
# The clock power by part at the typical corner, and the clock paths of the
# latest free and gated taps at the slow corner, on the layout of a sign-off
# folder, with the tree stage's tap report of the same run. For a kept run:
# make clock-parts SIGNOFF_DIR=KEPT/signoff_dme_pim CLOCK_TAPS=KEPT/pnr/reports/3_cts_taps.txt CLOCK_RUN='run 67'
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
CLOCK_TAPS ?= $(PNR_DIR)/reports/3_cts_taps.txt
CLOCK_RUN ?=
MEASURE_DIR := $(BUILD)/clock_parts
MEASURE_CPUS ?=
measure_options = --sdc $(SDC_FUNC) $(addprefix --macro-lib ,$(SRAM_LIBS)) --run "$(CLOCK_RUN)" --out $(MEASURE_DIR) \
    $(if $(MEASURE_CPUS),--cpus $(MEASURE_CPUS))

.PHONY: clock-parts
clock-parts:
	python3 scripts/clock_parts.py --power $(SIGNOFF_DIR)/power/instances.tsv --db $(SIGNOFF_DIR)/layout/final.odb \
	    --spef $(SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef --report $(SIGNOFF_DIR)/report.json \
	    --liberty $(TYPICAL_LIB) $(measure_options)
	python3 scripts/clock_path.py --db $(SIGNOFF_DIR)/layout/final.odb \
	    --spef $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef --liberty $(SLOW_LIB) --taps $(CLOCK_TAPS) $(measure_options)
CLEAN_DIRS += $(MEASURE_DIR)
