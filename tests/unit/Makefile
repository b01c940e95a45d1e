ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/verif.mk
.DEFAULT_GOAL := all

ifndef run_simulation
$(error tools/ defines no run_simulation recipe, so the unit tests cannot run)
endif

# SOURCES
EST_SOURCES := $(ROOT)/rtl/est_in.sv $(ROOT)/tests/unit/est_in_tb.sv
REGS_SOURCES := $(addprefix $(ROOT)/rtl/,pim_sync2.sv pim_rst_sync.sv pim_regs.sv) $(ROOT)/tests/unit/pim_regs_tb.sv

# REVISION
# REVISION=2 builds the metal-fixed revisions' function (PIM_REVISION_2) into
# the register bank and its testbench.
REVISION ?= 1
REVISION_DEFINES := $(if $(filter 2,$(REVISION)),PIM_REVISION_2)

# RUNS
# Each testbench runs once for every seed. The register port also runs with a
# cfg_clk of 41.4 ns, so that its edges drift against clk.
UNIT_BUILD ?= $(ROOT)/build/unit
SEEDS ?= 1

RUNS := $(foreach seed,$(SEEDS),est_in.$(seed) pim_regs.$(seed) pim_regs_slow.$(seed))

.PHONY: all bad-est-in bad-status $(RUNS)
all: $(RUNS) bad-est-in bad-status
	@echo "unit tests: $(words $(RUNS)) runs passed at seeds $(SEEDS) on revision $(REVISION), both broken copies rejected"

$(UNIT_BUILD) $(UNIT_BUILD)/bad:
	mkdir -p $@

# $(call unit_run,TOP,FILES,SEED,PLUSARGS)
define unit_run
$(call run_simulation,$(1),$(2),$(REVISION_DEFINES),,$(3),$(4),$(UNIT_BUILD)/$@.log) || { grep -h 'ERROR\|FAIL' $(UNIT_BUILD)/$@.log | head -n 20; exit 1; }
grep -h '^PASS' $(UNIT_BUILD)/$@.log
endef

$(foreach seed,$(SEEDS),est_in.$(seed)): est_in.%: | $(UNIT_BUILD)
	$(call unit_run,est_in_tb,$(EST_SOURCES),$*,)

$(foreach seed,$(SEEDS),pim_regs.$(seed)): pim_regs.%: | $(UNIT_BUILD)
	$(call unit_run,pim_regs_tb,$(REGS_SOURCES),$*,)

$(foreach seed,$(SEEDS),pim_regs_slow.$(seed)): pim_regs_slow.%: | $(UNIT_BUILD)
	$(call unit_run,pim_regs_tb,$(REGS_SOURCES),$*,+slowcfg)

# BROKEN COPIES
# The estimate test must reject a copy of est_in that keeps est_ready high
# after est_last, and the register test a copy of pim_regs in which a write of
# 1 to a STATUS bit beats a flag raised in the same cycle.
FIRST_SEED := $(firstword $(SEEDS))
BAD_EST := $(UNIT_BUILD)/bad/est_in.sv
BAD_REGS := $(UNIT_BUILD)/bad/pim_regs.sv

bad-est-in: | $(UNIT_BUILD)/bad
	sed 's/(hold | (accept & est_last)) & ~swap/hold \& ~swap/' $(ROOT)/rtl/est_in.sv > $(BAD_EST)
	! cmp -s $(ROOT)/rtl/est_in.sv $(BAD_EST)
	! $(call run_simulation,est_in_tb,$(subst $(ROOT)/rtl/est_in.sv,$(BAD_EST),$(EST_SOURCES)),$(REVISION_DEFINES),,$(FIRST_SEED),,$(UNIT_BUILD)/$@.log)
	grep -h -m 1 'ready high before the swap' $(UNIT_BUILD)/$@.log
	@echo "bad-est-in: the estimate test failed on the broken copy, as it must"

bad-status: | $(UNIT_BUILD)/bad
	sed 's/(status & ~status_clear) | status_set/(status | status_set) \& ~status_clear/' $(ROOT)/rtl/pim_regs.sv > $(BAD_REGS)
	! cmp -s $(ROOT)/rtl/pim_regs.sv $(BAD_REGS)
	! $(call run_simulation,pim_regs_tb,$(subst $(ROOT)/rtl/pim_regs.sv,$(BAD_REGS),$(REGS_SOURCES)),$(REVISION_DEFINES),,$(FIRST_SEED),,$(UNIT_BUILD)/$@.log)
	grep -h -m 1 'read 002 gave' $(UNIT_BUILD)/$@.log
	@echo "bad-status: the register test failed on the broken copy, as it must"
