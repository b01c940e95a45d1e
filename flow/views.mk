# HAND-OFF VIEWS
# Each revision's views are written from its final database into build/views/NAME and checked
# there. release-views copies the small ones into views/NAME for the repository.
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_SCRIPTS := flow/views_layout.tcl flow/views_corner.tcl flow/views_mode.tcl flow/views_common.tcl flow/settings.tcl \
    flow/backend_settings.tcl tools/views.mk
VIEWS_CLOCKS := clk cfg_clk

# The models are written in functional mode, which holds scan off. scan_mode and scan_en are
# constants there and every scan output is held at 0, so these pins have no arcs.
VIEWS_UNTIMED := scan_mode scan_en scan_out*
# The SDC removes the hold check from both raw resets, whose release is resynchronized.
VIEWS_NO_HOLD := rst_n cfg_rst_n

check_views = python3 scripts/check_views.py $(foreach clock,$(VIEWS_CLOCKS),--clock $(clock)) \
    $(foreach pattern,$(VIEWS_UNTIMED),--untimed '$(pattern)') $(foreach port,$(VIEWS_NO_HOLD),--no-hold $(port))

# $(call revision_views,KEY,NAME,DATABASE,FUNCTIONAL_SDC,SHIFT_SDC) makes views-KEY. A revision
# whose database is missing stops make with an error that names it. The base's SDC files are
# inputs of every revision, since a revision's own SDC may source them.
define revision_views
VIEWS_REVISIONS += $(1)
VIEWS_FOLDER_$(1) := $(VIEWS_DIR)/$(2)
VIEWS_LAYOUT_$(1) := $(addprefix $(VIEWS_DIR)/$(2)/$(2),.lef .def .v _pg.v)
VIEWS_LIBERTY_$(1) := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(2)/$(2)_$(corner).lib)
VIEWS_FILES_$(1) := $$(VIEWS_LAYOUT_$(1)) $(VIEWS_DIR)/$(2)/$(2).gds $$(VIEWS_LIBERTY_$(1)) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(2)/$(2)_$(corner).spef) \
    $(VIEWS_DIR)/$(2)/$(2)_func.sdc $(VIEWS_DIR)/$(2)/$(2)_shift.sdc
views_settings_$(1) := VIEWS_NAME=$(2) VIEWS_DB=$(3) VIEWS_OUT=$(VIEWS_DIR)/$(2)

STAMP_FILES_views_$(1) = $(3) $(sort $(4) $(5) $(SDC_FUNC) $(SDC_SHIFT)) $(VIEWS_SCRIPTS)
STAMP_SETTINGS_views_$(1) = --setting "$$(PNR_VERSION)"
$(BUILD)/views_$(1).inputs: $(3)

$$(VIEWS_LAYOUT_$(1)) &: $(BUILD)/views_$(1).inputs
	$$(call run_views_session,flow/views_layout.tcl,$(VIEWS_DIR)/$(2)/logs/layout.log,$$(views_settings_$(1)))

$(VIEWS_DIR)/$(2)/$(2)_%.lib $(VIEWS_DIR)/$(2)/$(2)_%.spef: $(BUILD)/views_$(1).inputs
	$$(call run_views_session,flow/views_corner.tcl,$(VIEWS_DIR)/$(2)/logs/$$*.log,$$(views_settings_$(1)) VIEWS_CORNER=$$* VIEWS_SDC=$(4))

$(VIEWS_DIR)/$(2)/$(2)_func.sdc: $(BUILD)/views_$(1).inputs
	$$(call run_views_session,flow/views_mode.tcl,$(VIEWS_DIR)/$(2)/logs/func.log,$$(views_settings_$(1)) VIEWS_MODE=func VIEWS_SDC=$(4))

$(VIEWS_DIR)/$(2)/$(2)_shift.sdc: $(BUILD)/views_$(1).inputs
	$$(call run_views_session,flow/views_mode.tcl,$(VIEWS_DIR)/$(2)/logs/shift.log,$$(views_settings_$(1)) VIEWS_MODE=shift VIEWS_SDC=$(5))

$(VIEWS_DIR)/$(2)/$(2).gds: $(VIEWS_DIR)/$(2)/$(2).def scripts/gds_merge.py
	python3 scripts/gds_merge.py $$< $$@ --tech $(PLATFORM_LYT) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--cells $(gds))

.PHONY: views-$(1)
views-$(1): $$(VIEWS_FILES_$(1)) scripts/check_views.py
	$$(check_views) --def $(VIEWS_DIR)/$(2)/$(2).def --lef $(VIEWS_DIR)/$(2)/$(2).lef \
	    $$(foreach lib,$$(VIEWS_LIBERTY_$(1)),--liberty $$(lib))
	ls -l $$(VIEWS_FILES_$(1))
endef

# REVISIONS
$(eval $(call revision_views,base,$(TOP),$(PNR_DIR)/5_final.odb,$(SDC_FUNC),$(SDC_SHIFT)))
$(eval $(call revision_views,eco,$(TOP)_eco,$(BUILD)/eco/$(TOP)_eco.odb,eco/$(TOP)_eco_func.sdc,eco/$(TOP)_eco_shift.sdc))

.PHONY: views views-check-bad
views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

# The check must fail on a copy of the base's abstract with the smp_valid pin moved from the west
# to the south edge, on a copy of its typical model with the arcs of est_valid removed, and on a
# fast model that holds the slow corner's delays.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad

views-check-bad: $(VIEWS_FILES_base)
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	sed '/^  PIN smp_valid$$/,/^  END smp_valid$$/s/RECT .*/RECT  1000 0 1000.3 0.8 ;/' \
	    $(VIEWS_FOLDER_base)/$(TOP).lef > $(VIEWS_BAD_DIR)/$(TOP).lef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index("pin(\"est_valid\")"); end = re.compile(r"\n    (pin|bus)\(").search(text, start + 1).start(); \
	    body = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S); \
	    open(sys.argv[2], "w").write(text[:start] + body + text[end:])' \
	    $(VIEWS_FOLDER_base)/$(TOP)_typical.lib $(VIEWS_BAD_DIR)/$(TOP)_typical.lib
	cp $(VIEWS_FOLDER_base)/$(TOP)_slow.lib $(VIEWS_BAD_DIR)/$(TOP)_fast.lib
	! $(check_views) --def $(VIEWS_FOLDER_base)/$(TOP).def --lef $(VIEWS_BAD_DIR)/$(TOP).lef \
	    --liberty $(VIEWS_FOLDER_base)/$(TOP)_slow.lib --liberty $(VIEWS_BAD_DIR)/$(TOP)_typical.lib \
	    --liberty $(VIEWS_BAD_DIR)/$(TOP)_fast.lib > $(VIEWS_BAD_DIR)/check.txt
	cat $(VIEWS_BAD_DIR)/check.txt
	grep -q 'smp_valid: edge south, DEF west' $(VIEWS_BAD_DIR)/check.txt
	grep -q 'est_valid: no setup check' $(VIEWS_BAD_DIR)/check.txt
	grep -q 'est_valid: no hold check' $(VIEWS_BAD_DIR)/check.txt
	grep -q '$(TOP)_fast.lib: bin_valid: clock-to-output up to' $(VIEWS_BAD_DIR)/check.txt

CLEAN_DIRS += $(VIEWS_DIR)

# RELEASED VIEWS
# make release-views RELEASE=1.0 RELEASE_RUN_base=67 RELEASE_RUN_eco=68 copies each revision's
# abstract, timing models and SDC into views/NAME and names the release and runs in
# views/README.rst. Sign-off's rebuilt check compares the copies with the views just built.
# RELEASE_UNSIGNED names the revisions whose layouts are not signed off, which the README marks.
RELEASE_VIEWS_DIR := views

.PHONY: release-views
release-views: views scripts/release_views.py
	python3 scripts/release_views.py --release "$(RELEASE)" --built $(VIEWS_DIR) --out $(RELEASE_VIEWS_DIR) \
	    $(foreach name,$(RELEASE_UNSIGNED),--unsigned $(name)) \
	    $(foreach revision,$(VIEWS_REVISIONS),$(notdir $(VIEWS_FOLDER_$(revision)))=$(RELEASE_RUN_$(revision)))
