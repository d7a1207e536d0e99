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

HANDOFF_VIEWS := $(HANDOFF_OUT).gds $(HANDOFF_OUT).lef $(HANDOFF_OUT)_ss.lib $(HANDOFF_OUT)_ff.lib $(HANDOFF_OUT).v \
  $(HANDOFF_OUT)_ss.spef $(HANDOFF_OUT)_ff.spef $(HANDOFF_OUT).func.sdc $(HANDOFF_OUT).shift.sdc
VIEWS_TIMING := $(HANDOFF_DIR)/timing_ss.rpt $(HANDOFF_DIR)/timing_ff.rpt

HANDOFF_ENV = env HANDOFF_FINAL=$(HANDOFF_INPUT) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff-check handoff-check-bad

handoff: handoff-check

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
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

define timing_view
$(HANDOFF_OUT)_$(1).lib: $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_$(1).spef $(VIEWS_SDC) flow/handoff.tcl
	$$(call run_logged,$$(HANDOFF_ENV) PNR_CORNER=$(2) HANDOFF_VIEW=$(1) HANDOFF_SDC=$(VIEWS_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)_$(1).spef $$(PNR_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/$(1).log)

$(HANDOFF_DIR)/timing_$(1).rpt: $(HANDOFF_INPUT).odb $(HANDOFF_OUT)_$(1).spef $(VIEWS_SDC) $(HANDOFF_OUT).func.sdc flow/views_timing.tcl
	$$(call run_logged,$$(HANDOFF_ENV) PNR_CORNER=$(2) VIEWS_SDC=$(VIEWS_SDC) VIEWS_LOAD=$(VIEWS_LOAD) VIEWS_REFERENCE_SDC=$(HANDOFF_OUT).func.sdc \
	  HANDOFF_SPEF=$(HANDOFF_OUT)_$(1).spef VIEWS_REPORT=$$@ $$(PNR_RUN) flow/views_timing.tcl,$(HANDOFF_DIR)/timing_$(1).log)
endef

$(eval $(call timing_view,ss,$(PNR_CORNER)))
$(eval $(call timing_view,ff,$(HOLD_CORNER)))

$(HANDOFF_OUT).lef: $(HANDOFF_OUT)_ss.lib ;

# CONSTRAINTS
# Each mode's constraints, as sign-off reads them, written out at SS against this layout
$(HANDOFF_OUT).func.sdc $(HANDOFF_OUT).shift.sdc: $(HANDOFF_OUT).%.sdc: constraints/$(TOP).%.sdc $(HANDOFF_INPUT).odb \
  $(HANDOFF_OUT)_ss.spef flow/handoff.tcl
	$(call run_logged,$(HANDOFF_ENV) PNR_CORNER=$(PNR_CORNER) HANDOFF_VIEW=$* HANDOFF_SDC=$< \
	  HANDOFF_SPEF=$(HANDOFF_OUT)_ss.spef $(PNR_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/$*.log)

# CHECK OF THE VIEWS
# The views are read back and held to the ports, the pin order, the layers in use, the
# reference pin of the port budgets and the routed layout's own timing at each corner. Two
# ports have no arc of their own for a reason.
VIEWS_EXEMPT := "scan_en:setup,hold:the functional mode holds scan_en at 0" \
  "rst_n:hold:the reset is asynchronous and its path has no hold check"

# The kit's sequential cells name the clock pin of each register in the netlist
REGISTER_LIBS := $(foreach vt,$(sort $(SYNTH_VT) $(PNR_VT)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(PNR_CORNER)_nldm_220123.lib)
MODES_SDC := func=$(HANDOFF_OUT).func.sdc shift=$(HANDOFF_OUT).shift.sdc

CHECK_VIEWS = python3 flow/check_views.py --top $(TOP) --pin-order flow/pin_order.txt --def $(HANDOFF_INPUT).def \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) $(MACRO_LEFS) --cell-liberty $(REGISTER_LIBS) --views-sdc $(VIEWS_SDC) \
  --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE) --exempt $(VIEWS_EXEMPT) \
  --gds $(HANDOFF_OUT).gds --netlist $(HANDOFF_OUT).v --spef $(HANDOFF_OUT)_ss.spef $(HANDOFF_OUT)_ff.spef \
  --timing ss=$(HANDOFF_DIR)/timing_ss.rpt ff=$(HANDOFF_DIR)/timing_ff.rpt

handoff-check: $(HANDOFF_VIEWS) $(VIEWS_TIMING)
	$(CHECK_VIEWS) --lef $(HANDOFF_OUT).lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib --sdc $(MODES_SDC) \
	  --report $(HANDOFF_DIR)/check.rpt

# Each damaged copy must fail: a pin taken out of the abstract, a pin moved to the north
# edge, two pins swapped, one input's setup arc at SS moved by 10 ps, and the functional
# port budgets referenced to a panel memory's clock pin. The timing of the views must also
# refuse budgets referenced to a spare flop's clock pin.
BAD_DIR := $(HANDOFF_DIR)/bad

handoff-check-bad: $(HANDOFF_VIEWS) $(VIEWS_TIMING)
	python3 flow/damage_views.py --lef $(HANDOFF_OUT).lef --liberty $(HANDOFF_OUT)_ss.lib --sdc $(HANDOFF_OUT).func.sdc \
	  --out $(BAD_DIR)
	! $(CHECK_VIEWS) --lef $(BAD_DIR)/missing_pin.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib --sdc $(MODES_SDC)
	! $(CHECK_VIEWS) --lef $(BAD_DIR)/moved_pin.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib --sdc $(MODES_SDC)
	! $(CHECK_VIEWS) --lef $(BAD_DIR)/swapped_pins.lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib --sdc $(MODES_SDC)
	! $(CHECK_VIEWS) --lef $(HANDOFF_OUT).lef --liberty ss=$(BAD_DIR)/shifted_arc.lib ff=$(HANDOFF_OUT)_ff.lib --sdc $(MODES_SDC)
	! $(CHECK_VIEWS) --lef $(HANDOFF_OUT).lef --liberty ss=$(HANDOFF_OUT)_ss.lib ff=$(HANDOFF_OUT)_ff.lib \
	  --sdc func=$(BAD_DIR)/memory_reference.sdc shift=$(HANDOFF_OUT).shift.sdc
	flop=$$(grep -o -m 1 '\b$(SPARE_PREFIX)[a-z0-9_]*_flop_[0-9]*\b' $(HANDOFF_OUT).v) || exit 1; \
	sed "s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$$flop/CLK}]|" $(HANDOFF_OUT).func.sdc \
	  > $(BAD_DIR)/spare_reference.sdc; \
	grep -qF "{$$flop/CLK}" $(BAD_DIR)/spare_reference.sdc || exit 1; \
	$(HANDOFF_ENV) PNR_CORNER=$(PNR_CORNER) VIEWS_SDC=$(VIEWS_SDC) VIEWS_LOAD=$(VIEWS_LOAD) \
	  VIEWS_REFERENCE_SDC=$(BAD_DIR)/spare_reference.sdc HANDOFF_SPEF=$(HANDOFF_OUT)_ss.spef \
	  VIEWS_REPORT=$(BAD_DIR)/spare_reference.rpt $(PNR_RUN) flow/views_timing.tcl > $(BAD_DIR)/spare_reference.log 2>&1; \
	status=$$?; grep 'reference pin' $(BAD_DIR)/spare_reference.log; \
	test $$status -ne 0 && grep -qF "the reference pin $$flop/CLK is a spare flop's" $(BAD_DIR)/spare_reference.log
