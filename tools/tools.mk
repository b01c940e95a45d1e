# PROGRAMS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# SYNTHESIS
# The netlist is the same at any thread count.
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl

define run_synthesis
env TOP=$(TOP) SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) \
    NUM_LANES=$(NUM_LANES) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) \
    SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -h 'FLOW-04[06]' $(SYNTH_DIR)/synth.log
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# The scan outputs leave both designs because the layout rewires them.
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_JOB := tools/eqcheck.yaml
empty :=
comma := ,
EQUIV_LIBERTY = $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(lib)')))

define run_equivalence
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) -G NUM_LANES=$(NUM_LANES) \
    --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
    -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
    || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
python3 scripts/drop_ports.py $(LAST_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(TOP) scan_out
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
(cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
    grep -h 'Verdict' $(EQUIV_DIR)/run.log; \
    test $$status -eq 0 && echo "$(LAST_NETLIST) equals the RTL" > $(EQUIV_DIR)/equivalent.txt
endef

.PHONY: eqcheck
eqcheck: equivalence
