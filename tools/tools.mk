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

# $(call run_synthesis,FOLDER,REGISTER_LIST,DEFINES)
define run_synthesis
env TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
    NUM_LANES=$(NUM_LANES) RTL_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(3)" SDC=$(SDC_FUNC) REGISTER_LIST=$(2) \
    SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
    || { tail -n 30 $(1)/synth.log; exit 1; }
grep -h 'FLOW-04[06]' $(1)/synth.log
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working
# folder, so each job runs in the real folder with its inputs one folder below.
# The scan outputs leave both designs because the layout rewires them.
EQUIV_THREADS := 4
EQUIV_WALL_S := 360
EQUIV_JOB := tools/eqcheck.yaml
empty :=
comma := ,
EQUIV_LIBERTY = $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(lib)')))

# The reference asks for dont_care wherever its findings name an x.
EQUIV_X_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

# The same job must find a difference in a copy with two address bits of the
# delay-line RAM exchanged, which the second sample after framing reaches.
EQUIV_BROKEN := A u_dly_ram.g_addr_drv[0].u_addr_drv u_dly_ram.g_addr_drv[5].u_addr_drv

# $(call run_equivalence,NETLIST,FOLDER) proves NETLIST equal to the RTL without
# defines. $(call run_equivalence_rev2,NETLIST,FOLDER) proves it equal to the RTL
# with the defines of revision 2, and needs the stages of its synthesis.
# $(call refute_equivalence_rev2,NETLIST,FOLDER) passes only where the same job
# finds NETLIST different, as it must for a revision 1 netlist.
run_equivalence = $(call run_equivalence_job,$(1),$(2),,$(SYNTH_DIR)/stages,0)
run_equivalence_rev2 = $(call run_equivalence_job,$(1),$(2),$(MFIX_DEFINES),$(SYNTH_MFIX_DIR)/stages,0)
refute_equivalence_rev2 = $(call run_equivalence_job,$(1),$(2),$(MFIX_DEFINES),$(SYNTH_MFIX_DIR)/stages,1)

# $(call run_equivalence_job,NETLIST,FOLDER,DEFINES,STAGES,EXIT) passes when the
# job on NETLIST ends with EXIT and on its broken copy with 1.
define run_equivalence_job
rm -rf $(2)
mkdir -p $(2)/in $(2)/broken/in
$(SYNTH) ref --top $(TOP) --names slang $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) -G NUM_LANES=$(NUM_LANES) \
    $(foreach define,$(3),-D $(define)) --remove-port scan_out --findings $(2)/in/reference.findings \
    -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
    || { tail -n 30 $(2)/reference.log; exit 1; }
python3 scripts/drop_ports.py $(1) $(2)/in/netlist.v --top $(TOP) scan_out
cp -r $(4) $(2)/in/stages
golden_x=free; grep -Eq '$(EQUIV_X_FINDINGS)' $(2)/in/reference.findings && golden_x=dont_care; \
    sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@GOLDEN_X@|$$golden_x|" $(EQUIV_JOB) > $(2)/job.yaml
cp $(2)/job.yaml $(2)/broken/
cp -r $(2)/in/reference.v $(2)/in/reference.v.boxes $(2)/in/stages $(2)/broken/in/
python3 scripts/drop_ports.py $(1) $(2)/broken/in/netlist.v --top $(TOP) --swap $(foreach word,$(EQUIV_BROKEN),'$(word)') scan_out
cd $$(readlink -f $(2)) || exit 1; start=$$(date +%s); \
    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s on $(1), where $(5) is due"; \
    grep -h 'Verdict' run.log; \
    cd broken || exit 1; start=$$(date +%s); \
    $(EQUIV) --config job.yaml > run.log 2>&1; broken=$$?; \
    echo "equivalence: exit $$broken after $$(( $$(date +%s) - start )) s on the broken copy, where 1 is due"; \
    grep -h 'Verdict' run.log; \
    test $$status -eq $(5) && test $$broken -eq 1 \
    && echo "$(1) $(if $(filter 1,$(5)),differs from,equals) the RTL$(if $(3), with $(3))" \
    > ../$(if $(filter 1,$(5)),different,equivalent).txt
endef

.PHONY: eqcheck
eqcheck: equivalence
