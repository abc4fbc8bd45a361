HANDOFF = $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS = rcw_part rcw_top
# the top that is handed over, and its sign-off run: the changed top of revision 0x02 (eco.mk); HANDOFF_TOP=$(TOP)
# with HANDOFF_TOP_SIGNOFF=$(HANDOFF_SIGNOFF)/rcw_top hands over the base top of release 1.4
HANDOFF_TOP ?= $(BUILD)/rcw_top_eco
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/eco/rcw_top
level_dir = $(if $(filter rcw_top,$(1)),$(HANDOFF_TOP),$(BUILD)/$(1))
level_signoff = $(if $(filter rcw_top,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_SIGNOFF)/$(1))
HANDOFF_MODES = func shift mbist
HANDOFF_CORNERS = slow typical fast

CORNER_LIBS_slow = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
CORNER_LIBS_typical = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_fast = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: handoff handoff-views liberty-check handoff-bad

# parasitics per corner
# The sign-off run's extraction is taken where that run read the same DEF. Otherwise the flow's nominal SPEF is
# scaled, by 1.12 for slow and 0.88 for fast, as the sign-off command derives its corners on IHP.
define corner_spef
$(2)/spef.sum: $(2)/final.odb scripts/handoff_spef.py $(wildcard $(3)/report.json $(3)/parasitics/*.spef) FORCE
	$$(call checksum,$(3))
$(foreach corner,$(HANDOFF_CORNERS),$(2)/final_$(corner).spef): $(2)/final_%.spef: $(2)/spef.sum
	python3 scripts/handoff_spef.py --level $(1) --corner $$* --layout $(2)/final.def \
	  --spef $(2)/final.spef --signoff $(3) --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call corner_spef,$(level),$(call level_dir,$(level)),$(call level_signoff,$(level)))))
CORNER_SPEFS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call level_dir,$(level))/final_$(corner).spef))

# top views: an abstract and a timing model per corner, over the partitions' views
HANDOFF_TOP_STEP = FLOW_LEVEL=rcw_top FLOW_BUILD=$(HANDOFF_TOP) FLOW_PART_BUILD=$(PART)
$(HANDOFF_TOP)/abstract.sum: $(HANDOFF_TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/final_$(corner).spef) \
  $(PART_VIEWS) constraints/rcw_top.sdc flow/rcw_top/abstract.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(HANDOFF_TOP)/rcw_top.lef $(HANDOFF_TOP)/rcw_top_slow.lib &: $(HANDOFF_TOP)/abstract.sum
	$(call layout,flow/rcw_top/abstract.tcl,$(HANDOFF_TOP)/logs/abstract_slow.log,$(HANDOFF_TOP_STEP) FLOW_CORNER=slow)
$(HANDOFF_TOP)/rcw_top_typical.lib $(HANDOFF_TOP)/rcw_top_fast.lib: $(HANDOFF_TOP)/rcw_top_%.lib: $(HANDOFF_TOP)/abstract.sum
	$(call layout,flow/rcw_top/abstract.tcl,$(HANDOFF_TOP)/logs/abstract_$*.log,$(HANDOFF_TOP_STEP) FLOW_CORNER=$*)
TOP_VIEWS := $(HANDOFF_TOP)/rcw_top.lef $(HANDOFF_TOP)/rcw_top_slow.lib $(HANDOFF_TOP)/rcw_top_typical.lib \
  $(HANDOFF_TOP)/rcw_top_fast.lib

# netlists without physical cells
define logic_netlist
$(2)/final_logic.v: $(2)/final.odb scripts/handoff_netlist.tcl
	$$(call layout,scripts/handoff_netlist.tcl,$(2)/logs/handoff_netlist.log,FLOW_BUILD=$(2) HANDOFF_OUT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call logic_netlist,$(level),$(call level_dir,$(level)))))

# plain SDC of each mode and corner
# Each is written on the final database with the corner's parasitics. A plain timer then reads it on the final
# netlist, and must find the same worst slack as with the mode's own SDC through the sign-off helper.
define mode_sdc
$(4)/sdc/$(1)_$(2).sdc: $(4)/final.odb $(4)/final_$(2).spef $(PART_VIEWS) \
  constraints/$(3).sdc constraints/$(3)_$(1).sdc scripts/handoff_sdc.tcl $(KIT_TCL)
	mkdir -p $$(@D)
	$$(call layout,scripts/handoff_sdc.tcl,$(4)/logs/sdc_$(1)_$(2).log,FLOW_LEVEL=$(3) FLOW_BUILD=$(4) \
	  FLOW_PART_BUILD=$(PART) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(4)/final_$(2).spef HANDOFF_OUT=$$@)
$(4)/sdc/$(1)_$(2).check: $(4)/sdc/$(1)_$(2).sdc $(4)/final.v scripts/handoff_sdc_check.tcl
	$$(call plain_timer,$(3),constraints/$(3)_$(1).sdc,$(2),reference,$$(basename $$@).reference,,$$(basename $$@)_reference.log) \
	  || { tail -20 $$(basename $$@)_reference.log; exit 1; }
	$$(call plain_timer,$(3),$$<,$(2),plain,$$(basename $$@).reference,$$@,$$(basename $$@).log) \
	  || { tail -20 $$(basename $$@).log; exit 1; }
	! sed -n '/^sdc: begin/,/^sdc: end/p' $$(basename $$@).log | grep -E '^(Warning|Error)'
	grep -q '^sdc: end' $$(basename $$@).log
	test -s $$@
	cat $$@
endef

# $(1) level, $(2) SDC, $(3) corner, $(4) reference or plain, $(5) worst slacks of the mode's own SDC, $(6) result, $(7) log
plain_timer = CHECK_LEVEL=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) CHECK_ROLE=$(4) CHECK_REFERENCE=$(5) CHECK_OUT=$(6) \
  CHECK_LIBERTY="$(CORNER_LIBS_$(3)) $(if $(filter rcw_top,$(1)),$(PART)/rcw_part_$(3).lib)" \
  CHECK_NETLIST=$(call level_dir,$(1))/final.v CHECK_SPEF=$(call level_dir,$(1))/final_$(3).spef \
  sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $(7) 2>&1

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call mode_sdc,$(mode),$(corner),$(level),$(call level_dir,$(level)))))))
SDC_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call level_dir,$(level))/sdc/$(mode)_$(corner).check)))

# the top's Liberty against the timing of its layout
# Every port's worst setup and hold slack is taken once from the final netlist with the partitions' views and
# once from a shell around the model, in every mode and corner. The bound is the hold uncertainty of the
# constraints: a port that meets hold against the model with the uncertainty meets it against the layout
# without, and setup has six times that margin.
LIBERTY_CHECK = $(BUILD)/liberty_check
LIBERTY_BOUND ?= 0.050
define liberty_session
$(LIBERTY_CHECK)/$(1)_$(2)_%.csv: $(TOP_VIEWS) $(PART_VIEWS) $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final_$(2).spef \
  constraints/rcw_top.sdc constraints/rcw_top_$(1).sdc scripts/handoff_liberty.tcl $(KIT_TCL)
	$$(call layout,scripts/handoff_liberty.tcl,$(LIBERTY_CHECK)/logs/$(1)_$(2)_$$*.log,FLOW_BUILD=$(HANDOFF_TOP) \
	  FLOW_PART_BUILD=$(PART) LIBERTY_SIDE=$$* LIBERTY_MODE=$(1) LIBERTY_CORNER=$(2) LIBERTY_SPEF=$(HANDOFF_TOP)/final_$(2).spef \
	  LIBERTY_OUT=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_session,$(mode),$(corner)))))
LIBERTY_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(LIBERTY_CHECK)/$(mode)_$(corner)_layout.csv $(LIBERTY_CHECK)/$(mode)_$(corner)_model.csv))

$(LIBERTY_CHECK)/verdict: $(LIBERTY_SESSIONS) scripts/handoff_liberty.py
	python3 scripts/handoff_liberty.py --folder $(LIBERTY_CHECK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --bound $(LIBERTY_BOUND) --out $(LIBERTY_CHECK)/table.txt
	tail -1 $(LIBERTY_CHECK)/table.txt > $@
liberty-check: $(LIBERTY_CHECK)/verdict

# the hand-off folder, with a manifest
handoff_level = $(1)/$(1).gds=$(2)/final.gds $(1)/$(1).lef=$(2)/$(1).lef \
  $(1)/$(1).v=$(2)/final.v $(1)/$(1)_logic.v=$(2)/final_logic.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib \
    $(1)/$(1)_$(corner).spef=$(2)/final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(mode)_$(corner).sdc=$(2)/sdc/$(mode)_$(corner).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level),$(call level_dir,$(level)))) \
  rcw_top/rcw_top_liberty_check.txt=$(LIBERTY_CHECK)/table.txt

handoff-views: part $(HANDOFF_TOP)/final.gds $(TOP_VIEWS) $(CORNER_SPEFS) \
  $(foreach level,$(HANDOFF_LEVELS),$(call level_dir,$(level))/final_logic.v) $(SDC_CHECKS)

# The manifest is checked even when the Liberty check fails, so that every other view is judged; it refuses a
# check table without a pass, so no folder is written then, and the target fails.
handoff: handoff-views
	status=0; $(MAKE) liberty-check || status=1; \
	rm -rf $(HANDOFF); \
	python3 scripts/handoff_manifest.py --out $(HANDOFF) --repo . $(HANDOFF_FILES) || status=1; \
	exit $$status

# each check must reject its bad input: an empty view, an SDC that calls the sign-off helper, the shift SDC
# against the slack of the func mode, and the fast model against the slow layout
HANDOFF_BAD = $(BUILD)/handoff_bad
handoff-bad: $(TOP_VIEWS) $(HANDOFF_TOP)/sdc/func_slow.check
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	! python3 scripts/handoff_manifest.py --out $(HANDOFF_BAD)/views --repo . \
	  rcw_top/rcw_top.lef=$(HANDOFF_TOP)/rcw_top.lef rcw_top/rcw_top_fast.lib=tests/cases/handoff_empty.lib > $(HANDOFF_BAD)/views.log
	cat $(HANDOFF_BAD)/views.log
	grep -q 'handoff_empty.lib is empty' $(HANDOFF_BAD)/views.log
	! $(call plain_timer,rcw_top,tests/cases/handoff_helper.sdc,slow,plain,$(HANDOFF_TOP)/sdc/func_slow.reference,$(HANDOFF_BAD)/helper.check,$(HANDOFF_BAD)/helper.log)
	grep 'at_mean_arrival' $(HANDOFF_BAD)/helper.log
	! $(call plain_timer,rcw_top,$(HANDOFF_TOP)/sdc/shift_slow.sdc,slow,plain,$(HANDOFF_TOP)/sdc/func_slow.reference,$(HANDOFF_BAD)/mode.check,$(HANDOFF_BAD)/mode.log)
	grep 'FAIL' $(HANDOFF_BAD)/mode.log
	$(call layout,scripts/handoff_liberty.tcl,$(HANDOFF_BAD)/logs/func_slow_layout.log,FLOW_BUILD=$(HANDOFF_TOP) FLOW_PART_BUILD=$(PART) \
	  LIBERTY_SIDE=layout LIBERTY_MODE=func LIBERTY_CORNER=slow LIBERTY_SPEF=$(HANDOFF_TOP)/final_slow.spef LIBERTY_OUT=$(HANDOFF_BAD)/func_slow_layout.csv)
	$(call layout,scripts/handoff_liberty.tcl,$(HANDOFF_BAD)/logs/func_slow_model.log,FLOW_BUILD=$(HANDOFF_TOP) FLOW_PART_BUILD=$(PART) \
	  LIBERTY_SIDE=model LIBERTY_MODE=func LIBERTY_CORNER=slow LIBERTY_MODEL=$(HANDOFF_TOP)/rcw_top_fast.lib LIBERTY_OUT=$(HANDOFF_BAD)/func_slow_model.csv)
	! python3 scripts/handoff_liberty.py --folder $(HANDOFF_BAD) --modes func --corners slow --bound $(LIBERTY_BOUND) \
	  --out $(HANDOFF_BAD)/liberty.txt > /dev/null
	tail -3 $(HANDOFF_BAD)/liberty.txt
	@echo "handoff: the four bad inputs failed, as they must"
