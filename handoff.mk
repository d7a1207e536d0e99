# HAND-OFF VIEWS
# The views are written from the final database of the build that sign-off judged, or from
# the final folder that HANDOFF_FINAL names. That folder is spelled as an absolute path, which
# no rule of the flow matches, so a hand-off never reruns a layout stage.
HANDOFF_DIR     ?= build/handoff
HANDOFF_FINAL   ?= $(BUILD_DIR)/final
HANDOFF_INPUT   := $(abspath $(HANDOFF_FINAL))/$(TOP)
HANDOFF_OUT     := $(HANDOFF_DIR)/$(TOP)
VIEWS_SDC       := $(HANDOFF_DIR)/views.sdc
VIEWS_LOAD      := 4
VIEWS_TOLERANCE := 5

# LEVELS
# The layout is handed over at each level that sign-off signs, with the functional period that the
# func mode's PERIOD in the level's sign-off configuration gives. Every view but the functional
# SDC is written once.
GRADES := $(TOP)

SHARED_VIEWS := $(HANDOFF_OUT).gds $(HANDOFF_OUT).lef $(HANDOFF_OUT)_ss.lib $(HANDOFF_OUT)_ff.lib $(HANDOFF_OUT).v \
  $(HANDOFF_OUT)_ss.spef $(HANDOFF_OUT)_ff.spef $(HANDOFF_OUT).shift.sdc
GRADE_SDC     := $(GRADES:%=$(HANDOFF_DIR)/%.func.sdc)
HANDOFF_VIEWS := $(SHARED_VIEWS) $(GRADE_SDC)
VIEWS_CHECKS  := $(GRADES:%=$(HANDOFF_DIR)/%.check.rpt)

HANDOFF_ENV = env HANDOFF_FINAL=$(HANDOFF_INPUT)

.PHONY: handoff-check handoff-check-bad

handoff: handoff-check

# A level's period is rewritten only when it changes, so that its views follow the sign-off
# configuration's content rather than its date
HANDOFF_PERIODS := $(GRADES:%=$(HANDOFF_DIR)/%.period)

$(HANDOFF_PERIODS): $(HANDOFF_DIR)/%.period: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import sys, tomllib; print(*[mode["vars"]["PERIOD"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] \
	  if mode["name"] == "func" and "PERIOD" in mode.get("vars", {})])' signoff/$*.toml > $@.new
	@grep -qx '[0-9.]*[0-9]' $@.new || { echo "signoff/$*.toml: no single PERIOD in the func mode"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The final stage writes the netlist and the parasitics beside its database
$(BUILD_DIR)/final/$(TOP).v $(BUILD_DIR)/final/$(TOP).spef: $(BUILD_DIR)/final/$(TOP).odb ;

# COPIES
# The kit has one set of extraction rules, for every corner, so the one extraction of the
# final stage is handed over under both corners' names.
$(HANDOFF_OUT).gds $(HANDOFF_OUT).v: $(HANDOFF_OUT)%: $(HANDOFF_INPUT)%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)_ss.spef $(HANDOFF_OUT)_ff.spef: $(HANDOFF_INPUT).spef
	@mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS AND ABSTRACT
# Each Liberty corner is written in a session with only that corner's libraries, from the
# functional constraints without the driving cells, which would otherwise be counted into
# every arc of the model. The SS session also writes the abstract.
#
# Its sessions run at the flow's PERIOD, which the Makefile exports. The writer gives the clock
# pin's minimum_period as the period less the worst register setup slack, and the views check
# holds that figure to the layout's own timing.
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

define timing_view
$(HANDOFF_OUT)_$(1).lib: $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_$(1).spef $(VIEWS_SDC) flow/handoff.tcl
	$$(call run_logged,$$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_OUT) PNR_CORNER=$(2) HANDOFF_VIEW=$(1) HANDOFF_SDC=$(VIEWS_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)_$(1).spef $$(PNR_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/$(1).log)
endef

$(eval $(call timing_view,ss,$(PNR_CORNER)))
$(eval $(call timing_view,ff,$(HOLD_CORNER)))

$(HANDOFF_OUT).lef: $(HANDOFF_OUT)_ss.lib ;

# CONSTRAINTS
# Each mode's constraints, as sign-off reads them, written out at SS against this layout. The
# functional SDC is written at the level's period.
$(HANDOFF_OUT).shift.sdc: $(SDC_SHIFT) $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_ss.spef flow/handoff.tcl
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_OUT) PNR_CORNER=$(PNR_CORNER) HANDOFF_VIEW=shift HANDOFF_SDC=$< \
	  HANDOFF_SPEF=$(HANDOFF_OUT)_ss.spef $(PNR_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/shift.log)

$(GRADE_SDC): $(HANDOFF_DIR)/%.func.sdc: $(SDC_FUNC) $(HANDOFF_DIR)/%.period $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_ss.spef \
  flow/handoff.tcl
	$(call run_logged,$(HANDOFF_ENV) PERIOD=$(file <$(HANDOFF_DIR)/$*.period) HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	  PNR_CORNER=$(PNR_CORNER) HANDOFF_VIEW=func HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_OUT)_ss.spef \
	  $(PNR_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/$*.func.log)

# TIMING OF THE LAYOUT
# The routed layout is timed at each corner, with the level's period and port budgets
define grade_timing
$(HANDOFF_DIR)/$(1).timing_$(2).rpt: $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_$(2).spef $(VIEWS_SDC) $(HANDOFF_DIR)/$(1).func.sdc \
  $(HANDOFF_DIR)/$(1).period flow/views_timing.tcl
	$$(call run_logged,$$(HANDOFF_ENV) PERIOD=$$(file <$(HANDOFF_DIR)/$(1).period) PNR_CORNER=$(3) VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_LOAD=$(VIEWS_LOAD) VIEWS_REFERENCE_SDC=$(HANDOFF_DIR)/$(1).func.sdc HANDOFF_SPEF=$(HANDOFF_OUT)_$(2).spef \
	  VIEWS_REPORT=$$@ $$(PNR_RUN) flow/views_timing.tcl,$(HANDOFF_DIR)/$(1).timing_$(2).log)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_timing,$(grade),ss,$(PNR_CORNER)))$(eval $(call grade_timing,$(grade),ff,$(HOLD_CORNER))))

# CHECK OF THE VIEWS
# The views are read back and held to the ports, the pin order, the layers in use, the
# reference pin of the port budgets and the routed layout's own timing at each corner, once
# for each grade, with its period and functional SDC. Two ports have no arc of their own for
# a reason.
VIEWS_EXEMPT := "scan_en:setup,hold:the functional mode holds scan_en at 0" \
  "rst_n:hold:the reset is asynchronous and its path has no hold check"

# The kit's sequential cells name the clock pin of each register in the netlist
REGISTER_LIBS := $(foreach vt,$(sort $(SYNTH_VT) $(PNR_VT)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(PNR_CORNER)_nldm_220123.lib)

# The check of a grade, without the views that a damaged copy may replace
CHECK_VIEWS = python3 flow/check_views.py --top $(TOP) --pin-order flow/pin_order.txt --def $(HANDOFF_INPUT).def \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) $(MACRO_LEFS) --cell-liberty $(REGISTER_LIBS) --views-sdc $(VIEWS_SDC) \
  --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE) --exempt $(VIEWS_EXEMPT) --pending signoff/pending \
  --gds $(HANDOFF_OUT).gds --netlist $(HANDOFF_OUT).v --spef $(HANDOFF_OUT)_ss.spef $(HANDOFF_OUT)_ff.spef \
  --grade $(1) --period $(file <$(HANDOFF_DIR)/$(1).period) \
  --timing ss=$(HANDOFF_DIR)/$(1).timing_ss.rpt ff=$(HANDOFF_DIR)/$(1).timing_ff.rpt

handoff-check: $(VIEWS_CHECKS)

# A failed check leaves its report beside the target, under .failed, so that the next run checks again
# The check's own settings are kept in a file that is rewritten only when they change, so that
# the check reruns when they or the pending list change
VIEWS_SETTINGS := $(HANDOFF_DIR)/views.settings

$(VIEWS_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(VIEWS_LOAD) $(VIEWS_TOLERANCE) $(VIEWS_EXEMPT)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEWS_CHECKS): $(HANDOFF_DIR)/%.check.rpt: $(SHARED_VIEWS) $(HANDOFF_DIR)/%.func.sdc $(HANDOFF_DIR)/%.period \
  signoff/pending $(VIEWS_SETTINGS) \
  $(HANDOFF_DIR)/%.timing_ss.rpt $(HANDOFF_DIR)/%.timing_ff.rpt $(HANDOFF_INPUT).def flow/check_views.py flow/floorplan.py \
  flow/pin_order.txt
	@rm -f $@ $@.failed
	$(call CHECK_VIEWS,$*) --lef $(HANDOFF_OUT).lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib \
	  --sdc func=$(HANDOFF_DIR)/$*.func.sdc shift=$(HANDOFF_OUT).shift.sdc --report $@.new || { mv -f $@.new $@.failed; exit 1; }
	@mv -f $@.new $@

# Each damaged copy must fail: a pin taken out of the abstract, a pin moved to the north edge,
# two pins swapped, one input's setup arc at SS moved by 10 ps, the minimum period at SS moved by
# 10 ps, and the functional port budgets referenced to a panel memory's clock pin. A functional
# SDC and a layout timing run at another period must fail too. A pending list that names an arc
# which the views give right must fail, and so must one that names no arc, and a listed arc moved
# 60 ps further. The timing of the views must also refuse budgets referenced to a spare flop's
# clock pin.
BAD_DIR := $(HANDOFF_DIR)/bad
VIEW_ARGS := --lef $(HANDOFF_OUT).lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib
MODES_SDC := --sdc func=$(HANDOFF_OUT).func.sdc shift=$(HANDOFF_OUT).shift.sdc

handoff-check-bad: $(HANDOFF_VIEWS) $(HANDOFF_PERIODS) $(foreach grade,$(GRADES),$(HANDOFF_DIR)/$(grade).timing_ss.rpt \
  $(HANDOFF_DIR)/$(grade).timing_ff.rpt)
	python3 flow/damage_views.py --lef $(HANDOFF_OUT).lef --liberty $(HANDOFF_OUT)_ss.lib --sdc $(HANDOFF_OUT).func.sdc \
	  --out $(BAD_DIR)
	echo "views-ss-hold-m_axis_tready-rise  the arc of the far copy" > $(BAD_DIR)/pending_listed
	! $(call CHECK_VIEWS,$(TOP)) --lef $(BAD_DIR)/missing_pin.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib $(MODES_SDC)
	! $(call CHECK_VIEWS,$(TOP)) --lef $(BAD_DIR)/moved_pin.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib $(MODES_SDC)
	! $(call CHECK_VIEWS,$(TOP)) --lef $(BAD_DIR)/swapped_pins.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib $(MODES_SDC)
	! $(call CHECK_VIEWS,$(TOP)) --lef $(HANDOFF_OUT).lef --liberty ss=$(BAD_DIR)/shifted_arc.lib ff=$(HANDOFF_OUT)_ff.lib $(MODES_SDC)
	! $(call CHECK_VIEWS,$(TOP)) --lef $(HANDOFF_OUT).lef --liberty ss=$(BAD_DIR)/shifted_period.lib ff=$(HANDOFF_OUT)_ff.lib \
	  $(MODES_SDC) --report $(BAD_DIR)/shifted_period.rpt
	grep '^FAIL minimum period ss' $(BAD_DIR)/shifted_period.rpt
	! $(call CHECK_VIEWS,$(TOP)) $(VIEW_ARGS) --sdc func=$(BAD_DIR)/memory_reference.sdc shift=$(HANDOFF_OUT).shift.sdc
	sed 's/-period [0-9.]*/-period 833/' $(HANDOFF_OUT).func.sdc > $(BAD_DIR)/other_period.sdc
	! cmp -s $(HANDOFF_OUT).func.sdc $(BAD_DIR)/other_period.sdc
	! $(call CHECK_VIEWS,$(TOP)) $(VIEW_ARGS) --sdc func=$(BAD_DIR)/other_period.sdc shift=$(HANDOFF_OUT).shift.sdc \
	  --report $(BAD_DIR)/other_period_sdc.rpt
	grep '^FAIL SDC func: clk_core' $(BAD_DIR)/other_period_sdc.rpt
	sed 's/^period .*/period 833.000000/' $(HANDOFF_DIR)/$(TOP).timing_ss.rpt > $(BAD_DIR)/other_period_ss.rpt
	! cmp -s $(HANDOFF_DIR)/$(TOP).timing_ss.rpt $(BAD_DIR)/other_period_ss.rpt
	! $(call CHECK_VIEWS,$(TOP)) $(VIEW_ARGS) $(MODES_SDC) --timing ss=$(BAD_DIR)/other_period_ss.rpt \
	  ff=$(HANDOFF_DIR)/$(TOP).timing_ff.rpt --report $(BAD_DIR)/other_period_timing.rpt
	grep '^FAIL timing ss: period' $(BAD_DIR)/other_period_timing.rpt
	echo "views-ss-setup-s_axis_tvalid-rise  an arc that the views give right" > $(BAD_DIR)/pending
	! $(call CHECK_VIEWS,$(TOP)) $(VIEW_ARGS) $(MODES_SDC) --pending $(BAD_DIR)/pending --report $(BAD_DIR)/listed_arc.rpt
	grep '^FAIL timing ss ingress setup: s_axis_tvalid rise is listed in pending' $(BAD_DIR)/listed_arc.rpt
	echo "views-ss-setup-no_such_port-rise  an arc that the views do not have" > $(BAD_DIR)/pending_stale
	! $(call CHECK_VIEWS,$(TOP)) $(VIEW_ARGS) $(MODES_SDC) --pending $(BAD_DIR)/pending_stale --report $(BAD_DIR)/stale_row.rpt
	grep '^FAIL pending lists ss setup no_such_port rise' $(BAD_DIR)/stale_row.rpt
	! $(call CHECK_VIEWS,$(TOP)) --lef $(HANDOFF_OUT).lef --liberty ss=$(BAD_DIR)/far_listed_arc.lib ff=$(HANDOFF_OUT)_ff.lib \
	  $(MODES_SDC) --pending $(BAD_DIR)/pending_listed --report $(BAD_DIR)/far_listed_arc.rpt
	grep '^FAIL timing ss egress hold: m_axis_tready rise is listed in pending' $(BAD_DIR)/far_listed_arc.rpt
	flop=$$(grep -o -m 1 '\b$(SPARE_PREFIX)[a-z0-9_]*_flop_[0-9]*\b' $(HANDOFF_OUT).v) || exit 1; \
	sed "s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$$flop/CLK}]|" $(HANDOFF_OUT).func.sdc \
	  > $(BAD_DIR)/spare_reference.sdc; \
	grep -qF "{$$flop/CLK}" $(BAD_DIR)/spare_reference.sdc || exit 1; \
	$(HANDOFF_ENV) PERIOD=$(file <$(HANDOFF_DIR)/$(TOP).period) PNR_CORNER=$(PNR_CORNER) VIEWS_SDC=$(VIEWS_SDC) VIEWS_LOAD=$(VIEWS_LOAD) \
	  VIEWS_REFERENCE_SDC=$(BAD_DIR)/spare_reference.sdc HANDOFF_SPEF=$(HANDOFF_OUT)_ss.spef \
	  VIEWS_REPORT=$(BAD_DIR)/spare_reference.rpt $(PNR_RUN) flow/views_timing.tcl > $(BAD_DIR)/spare_reference.log 2>&1; \
	status=$$?; grep 'reference pin' $(BAD_DIR)/spare_reference.log; \
	test $$status -ne 0 && grep -qF "the reference pin $$flop/CLK is a spare flop's" $(BAD_DIR)/spare_reference.log
