include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/verilog/$(macro).v)
# Flops get 1 ns from clock to output, so that a zero-delay clock path can never race their data.
MODEL_DEFINES := FUNCTIONAL UNIT_DELAY=\#1

# REVISION
# REVISION=2 builds the metal-fixed revisions' function (PIM_REVISION_2) into
# the RTL and the testbenches of the RTL checks below. Netlists carry their own.
REVISION ?= 1
ifeq ($(filter 1 2,$(REVISION)),)
$(error REVISION is 1 or 2)
endif
REVISION_DEFINES := $(if $(filter 2,$(REVISION)),PIM_REVISION_2)

.PHONY: checks xcheck xcheck-netlist xcheck-bad
checks: xcheck xcheck-netlist xcheck-bad

# FOUR-STATE RESET CHECK
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_TB := tests/xcheck/reset_xcheck_tb.sv
XCHECK_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# $(call xcheck_run,NAME,FILES,DEFINES,PARAMETERS,GATE_LEVEL)
define xcheck_run
mkdir -p $(XCHECK_DIR)
$(call run_check_simulation,reset_xcheck_tb,$(XCHECK_MODELS) $(2) $(XCHECK_TB),$(MODEL_DEFINES) $(3),$(4),,$(XCHECK_DIR)/$(1).log,$(5)) \
    || { grep -h -m 30 'is \|XCHECK\|rror' $(XCHECK_DIR)/$(1).log; exit 1; }
grep -h '^before reset\|^checked\|^XCHECK' $(XCHECK_DIR)/$(1).log
grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1).log
endef

xcheck:
	$(call xcheck_run,rtl,$(RTL_FILES),$(REVISION_DEFINES),NUM_LANES=$(NUM_LANES),)

# Revision 2's netlist is synthesized with its own defines.
XCHECK_NETLIST := $(if $(filter 2,$(REVISION)),$(SYNTH_MFIX_NETLIST),$(SYNTH_NETLIST))

xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_run,netlist,$(XCHECK_NETLIST),GATE_LEVEL,,gate)

# The check must fail on a copy of the RTL whose output queue count has no reset.
XCHECK_BAD_RTL := $(XCHECK_DIR)/bad/out_stage.sv

xcheck-bad:
	mkdir -p $(dir $(XCHECK_BAD_RTL))
	sed '/^ *ahead_count *<= *.0;$$/d' rtl/out_stage.sv > $(XCHECK_BAD_RTL)
	! cmp -s rtl/out_stage.sv $(XCHECK_BAD_RTL)
	! $(call run_check_simulation,reset_xcheck_tb,$(XCHECK_MODELS) $(filter-out rtl/out_stage.sv,$(RTL_FILES)) \
	    $(XCHECK_BAD_RTL) $(XCHECK_TB),$(MODEL_DEFINES) $(REVISION_DEFINES),NUM_LANES=$(NUM_LANES),,$(XCHECK_DIR)/bad.log,)
	grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad.log
	grep -h -m 1 'bin_valid is' $(XCHECK_DIR)/bad.log
	@echo "xcheck-bad: the check failed on the RTL without the reset, as it must"

# SCAN SHIFT
# The chains are traced in the last netlist of the layout, which carries them
# once the scan stage has run.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(LAST_NETLIST)
SCAN_CHAINS := 8
SCAN_FILES := $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-bad
checks: scan-shift scan-shift-bad

$(SCAN_DIR)/chains.args: $(SCAN_NETLIST) tests/scan/scan_chains.py $(SLOW_LIB)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $< --top $(TOP) $(addprefix --liberty ,$(SLOW_LIB) $(SRAM_LIBS)) \
	    --chains $(SCAN_CHAINS) --plusargs $@.new > $(SCAN_DIR)/chains.txt \
	    || { cat $(SCAN_DIR)/chains.txt; exit 1; }
	cat $(SCAN_DIR)/chains.txt
	mv $@.new $@

# $(call scan_run,NAME,NETLIST)
define scan_run
$(call run_check_simulation,scan_shift_tb,$(SCAN_FILES) $(2),$(MODEL_DEFINES),,$$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)/$(1).log,gate)
endef

scan-shift: $(SCAN_DIR)/chains.args
	$(call scan_run,shift,$(SCAN_NETLIST)) || { grep -h '^chain\|SCAN' $(SCAN_DIR)/shift.log; exit 1; }
	grep -h '^chain\|^SCAN' $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# The shift must fail on a copy of the netlist with the first scan input cut open.
scan-shift-bad: $(SCAN_DIR)/chains.args
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD()/' $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut.v
	! $(call scan_run,cut,$(SCAN_DIR)/cut.v)
	grep -h 'SCAN FAIL' $(SCAN_DIR)/cut.log
	grep -q 'SCAN FAIL: 1 of $(SCAN_CHAINS) chains' $(SCAN_DIR)/cut.log
	@echo "scan-shift-bad: the shift failed on the cut chain, as it must"

# CLOCK REPORT
# The report reads the layout's final DEF, with the flow's SPEF beside it
# where there is one, else parasitics estimated from placement.
CLOCK_DIR := $(CHECK_DIR)/clock
FINAL_DEF ?= $(or $(filter %.def,$(FINAL_OUTPUTS)),$(BUILD)/pnr/final.def)
FINAL_SPEF ?= $(FINAL_DEF:.def=.spef)
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# The aims of the specification's clock tree section, in ns at the slow and
# fast corners: the spread of the core registers, the arrival of the registers
# that the skew stage clocks later after the latest other core register, the
# window of each port group, each SRAM clock pin's lead on its registers, and
# the register-port clock's mean against the core registers'.
CLOCK_AIMS := core_skew=ss:0:0.45 core_skew=ff:0:0.25 \
    skewed=ss:-0.45:0.30 skewed=ff:-0.25:0.15 \
    west=ss:1.5:2.9 west=ff:0.5:1.5 \
    east=ss:1.8:2.9 east=ff:0.6:1.5 \
    sram_lead=ss:-0.15:0.6 sram_lead=ff:-0.1:0.35 \
    cfg_offset=ss:-0.3:0.3 cfg_offset=ff:-0.3:0.3
# Clocked with the port registers, although no port path reaches it.
CLOCK_PORT_EXTRA := u_core_rst_sync.release_q*

clock_report = python3 scripts/clock_report.py --program "$(CLOCK_REPORT_PROGRAM)" \
    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(addprefix --lef ,$(SRAM_LEFS)) $(addprefix --macro-lib ,$(SRAM_LIBS)) \
    $(addprefix --aim ,$(CLOCK_AIMS)) --port-extra '$(CLOCK_PORT_EXTRA)' --skewed-net $(CLOCK_SKEWED_NET)
# The skew stage's pads drive nets of this name.
CLOCK_SKEWED_NET := clknet_skew

.PHONY: clock-report clock-report-bad
checks: clock-report clock-report-bad

clock-report: $(FINAL_DEF)
	$(clock_report) --def $(FINAL_DEF) \
	    $(if $(wildcard $(FINAL_SPEF)),--spef $(FINAL_SPEF),--rc $(PLATFORM_DIR)/setRC.tcl) \
	    --corner ss=$(SLOW_LIB) --corner tt=$(TYPICAL_LIB) --corner ff=$(FAST_LIB) \
	    --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --out $(CLOCK_DIR)

# The report must fail on a copy of the layout in which the bin_valid register
# is clocked from a leaf of the core tree instead of its port tap.
clock-report-bad: $(FINAL_DEF)
	mkdir -p $(CLOCK_DIR)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pin = re.search(r" \( (\S*bin_valid\S*) CLK \)", text); \
	    leaf = re.search(r"\n *- (clknet_leaf_\S+_clknet_tap_core_\S+)", text); \
	    text = text.replace(pin.group(0), "", 1); \
	    text = text.replace(leaf.group(0), leaf.group(0) + pin.group(0), 1); \
	    open(sys.argv[2], "w").write(text)' $(FINAL_DEF) $(CLOCK_DIR)/bad/bad.def
	! $(clock_report) --def $(CLOCK_DIR)/bad/bad.def --rc $(PLATFORM_DIR)/setRC.tcl --corner ss=$(SLOW_LIB) \
	    --mode func=$(SDC_FUNC) --out $(CLOCK_DIR)/bad > $(CLOCK_DIR)/bad.txt
	grep -h 'east: .* outside its aim' $(CLOCK_DIR)/bad.txt
	@echo "clock-report-bad: the report failed on the misclocked port register, as it must"
	$(MAKE) --no-print-directory clock-report-bad-skew

# It must also fail on a copy of the layout and its parasitics whose useful-skew
# nets have another name, so that their registers count in the core spread, and
# on the layout itself with the skewed registers' aim at ss lowered to 0.05 ns.
# Both fail only where the layout has registers on useful-skew nets.
.PHONY: clock-report-bad-skew
clock-report-bad-skew: $(FINAL_DEF)
	grep -q -- '- $(CLOCK_SKEWED_NET)' $(FINAL_DEF)
	mkdir -p $(CLOCK_DIR)/bad_skew
	sed 's/$(CLOCK_SKEWED_NET)/clknet_renamed/g' $(FINAL_DEF) > $(CLOCK_DIR)/bad_skew/bad.def
	sed 's/$(CLOCK_SKEWED_NET)/clknet_renamed/g' $(FINAL_SPEF) > $(CLOCK_DIR)/bad_skew/bad.spef
	! $(clock_report) --def $(CLOCK_DIR)/bad_skew/bad.def --spef $(CLOCK_DIR)/bad_skew/bad.spef \
	    --corner ss=$(SLOW_LIB) --mode func=$(SDC_FUNC) --out $(CLOCK_DIR)/bad_skew/renamed > $(CLOCK_DIR)/bad_skew/renamed.txt
	grep -h 'func ss core_skew: .* outside its aim' $(CLOCK_DIR)/bad_skew/renamed.txt
	! $(clock_report) --def $(FINAL_DEF) --spef $(FINAL_SPEF) --corner ss=$(SLOW_LIB) --mode func=$(SDC_FUNC) \
	    --aim skewed=ss:-0.45:0.05 --out $(CLOCK_DIR)/bad_skew/tight > $(CLOCK_DIR)/bad_skew/tight.txt
	grep -h 'func ss skewed: .* outside its aim of -0.45 to 0.05' $(CLOCK_DIR)/bad_skew/tight.txt
	@echo "clock-report-bad-skew: the report failed on both, as it must"

CLEAN_DIRS += $(CHECK_DIR)

# LANE AND UNIT TESTS
# Each seed reruns the whole lane test in its own folder, broken copies
# included, and the unit tests take the seed list in one call.
LANE_SEEDS := 1 2 3
UNIT_SEEDS := 1 2 3 4 5

.PHONY: lane unit
lane:
	mkdir -p $(BUILD)/lane
	for seed in $(LANE_SEEDS); do \
	    $(MAKE) --no-print-directory -f tests/lane/Makefile SEED=$$seed REVISION=$(REVISION) LANE_BUILD=$(abspath $(BUILD))/lane/seed$$seed \
	        > $(BUILD)/lane/seed$$seed.log 2>&1 || { tail -n 20 $(BUILD)/lane/seed$$seed.log; exit 1; }; \
	    grep -h '^LANE /\|^lane test' $(BUILD)/lane/seed$$seed.log | sed "s|$(abspath tests/cases)/||;s|^|seed $$seed: |"; \
	done

unit:
	$(MAKE) --no-print-directory -f tests/unit/Makefile SEEDS="$(UNIT_SEEDS)" REVISION=$(REVISION) UNIT_BUILD=$(abspath $(BUILD))/unit

# LANE HOLDS
# The backpressure run of the testbench, watched at every edge at which the
# output queue holds the lanes. Test plan, section Surviving mutants.
HOLD_DIR := $(CHECK_DIR)/hold
HOLD_FILES := $(CELL_MODELS) $(SRAM_MODELS) tb/dme_pim_tb.sv tests/hold/lane_hold_tb.sv

# $(call hold_run,NAME,RTL)
define hold_run
$(call run_check_simulation,lane_hold_tb,$(2) $(HOLD_FILES),$(MODEL_DEFINES) $(REVISION_DEFINES),,+test=backpressure,$(HOLD_DIR)/$(1).log,)
endef

.PHONY: lane-hold lane-hold-bad
lane-hold:
	mkdir -p $(HOLD_DIR)
	$(call hold_run,hold,$(RTL_FILES)) || { grep -h 'HOLD\|BENCH\|ERROR' $(HOLD_DIR)/hold.log | head -n 20; exit 1; }
	grep -h '^holds\|^[0-9]* holds\|^HOLD\|^BENCH' $(HOLD_DIR)/hold.log
	grep -q '^BENCH PASS' $(HOLD_DIR)/hold.log
	grep -q '^HOLD PASS' $(HOLD_DIR)/hold.log

# The watch must fail on a copy of out_stage whose run also falls with
# bin_ready, which lets a hold begin at any step.
HOLD_BAD_RTL := $(HOLD_DIR)/bad/out_stage.sv

lane-hold-bad:
	mkdir -p $(dir $(HOLD_BAD_RTL))
	sed 's/\(run  <= \)\(.*<= DEPTH\);/\1(\2) \&\& bin_ready;/' rtl/out_stage.sv > $(HOLD_BAD_RTL)
	! cmp -s rtl/out_stage.sv $(HOLD_BAD_RTL)
	! $(call hold_run,bad,$(filter-out rtl/out_stage.sv,$(RTL_FILES)) $(HOLD_BAD_RTL))
	grep -h '^[0-9]* holds\|^HOLD FAIL' $(HOLD_DIR)/bad.log
	grep -q '^HOLD FAIL' $(HOLD_DIR)/bad.log
	grep -h -m 1 'gain .* waits' $(HOLD_DIR)/bad.log
	@echo "lane-hold-bad: the watch failed on the copy whose run follows bin_ready, as it must"

# CORE RESET IN A LOOP FILL
# The testbench's fill_reset run, with a watch of lane 0 that asks for the core
# reset six enabled lane edges after the last projection sum of pass 4. The
# simulator judges every assertion of the RTL, a_loop_fill among them, and a
# failed one fails the run.
FILL_DIR := $(CHECK_DIR)/fill
FILL_FILES := $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/dme_pim_tb.sv tests/fill/fill_reset_tb.sv

# $(call fill_run,NAME,EXTRA_FILES)
define fill_run
$(call run_check_simulation,fill_reset_tb,$(FILL_FILES) $(2),$(MODEL_DEFINES) $(REVISION_DEFINES),,+test=fill_reset,$(FILL_DIR)/$(1).log,)
endef

.PHONY: fill-reset fill-reset-bad
fill-reset:
	mkdir -p $(FILL_DIR)
	$(call fill_run,fill,) || { grep -h '^FILL\|^BENCH\|^ERROR at' $(FILL_DIR)/fill.log | head -n 20; \
	    $(call assertion_failures,$(FILL_DIR)/fill.log,[^.]*) | head -n 20; exit 1; }
	grep -h '^FILL\|^BENCH\|^cycle' $(FILL_DIR)/fill.log
	grep -q '^BENCH PASS' $(FILL_DIR)/fill.log
	grep -q '^FILL PASS' $(FILL_DIR)/fill.log

# The run must fail in every lane when the loop-fill property keeps its
# history across the reset, as bound into each lane by fill_history_bind.sv.
fill-reset-bad:
	mkdir -p $(FILL_DIR)
	! $(call fill_run,bad,tests/fill/fill_history_bind.sv)
	grep -q '^FILL PASS' $(FILL_DIR)/bad.log
	$(call assertion_failures,$(FILL_DIR)/bad.log,a_fill_history) > $(FILL_DIR)/bad.failures
	cat $(FILL_DIR)/bad.failures
	test $$(sort -u $(FILL_DIR)/bad.failures | wc -l) -eq $$(sed -n 's/^FILL \([0-9]*\) lanes$$/\1/p' $(FILL_DIR)/bad.log)
	@echo "fill-reset-bad: the history kept across the reset failed in every lane, as it must"

# REVISION RUNS
# The testbench's reliability and identity runs in the simulator, on the RTL
# of REVISION. Each must also fail when the testbench expects the other
# revision. A define set in a file between the RTL and the testbench reaches
# the testbench alone, because the files form one compilation unit.
REVISION_DIR := $(CHECK_DIR)/revision
REVISION_FILES := $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES)
REVISION_TESTS := reliability identity
OTHER_REVISION := $(if $(filter 2,$(REVISION)),1,2)

$(REVISION_DIR)/bench_1.svh $(REVISION_DIR)/bench_2.svh: $(REVISION_DIR)/bench_%.svh:
	mkdir -p $(dir $@)
	echo '$(if $(filter 2,$*),`define,`undef) PIM_REVISION_2' > $@

# $(call revision_run,TEST,BENCH_REVISION)
define revision_run
$(call run_check_simulation,dme_pim_tb,$(REVISION_FILES) $(REVISION_DIR)/bench_$(2).svh tb/dme_pim_tb.sv,$(MODEL_DEFINES) $(REVISION_DEFINES),,+test=$(1),$(REVISION_DIR)/$(1)_rtl$(REVISION)_bench$(2).log,)
endef

.PHONY: revision-runs revision-runs-bad
revision-runs: $(REVISION_DIR)/bench_$(REVISION).svh
	$(foreach test,$(REVISION_TESTS),$(call revision_run,$(test),$(REVISION)) || exit 1; \
	    grep -h '^test=\|revision\|^BENCH' $(REVISION_DIR)/$(test)_rtl$(REVISION)_bench$(REVISION).log; \
	    grep -q '^BENCH PASS' $(REVISION_DIR)/$(test)_rtl$(REVISION)_bench$(REVISION).log;)

# The testbench of the other revision must fail both runs on this RTL.
revision-runs-bad: $(REVISION_DIR)/bench_$(OTHER_REVISION).svh
	$(foreach test,$(REVISION_TESTS),$(call revision_run,$(test),$(OTHER_REVISION)); \
	    grep -h -m 3 '^ERROR' $(REVISION_DIR)/$(test)_rtl$(REVISION)_bench$(OTHER_REVISION).log; \
	    grep -q '^BENCH FAIL' $(REVISION_DIR)/$(test)_rtl$(REVISION)_bench$(OTHER_REVISION).log || exit 1;)
	@echo "revision-runs-bad: the testbench of revision $(OTHER_REVISION) failed both runs on the RTL of revision $(REVISION), as it must"
