include flow/config.mk
include tools/tools.mk

BUILD_DIR  := build/flow
FLOW_DIR   := flow
RTL_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC   := constraints/$(TOP).func.sdc
SDC_SHIFT  := constraints/$(TOP).shift.sdc
SYNTH_DIR  := $(BUILD_DIR)/synth
NETLIST    := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(BUILD_DIR)/detail_place/placed.def

export TOP THREADS PERIOD FLOW_PERIOD PLATFORM_DIR TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS
export CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS CLOCK_GATE_EXCEPT
export SYNTH_VT SYNTH_CORNER PNR_VT PNR_CORNER RTL_FILES SDC_FUNC SYNTH_DIR NETLIST
export BUILD_DIR FLOW_DIR TAP_DISTANCE PLACE_DENSITY SCAN_CHAINS SCAN_EN_FANOUT LANES
export HOLD_CORNER CLOCK_GATE_RISE CTS_BUFFER_SIZES CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MEMORY_BUFFER CTS_MAX_SLEW HOLD_MARGIN
export SPARE_PREFIX SPARE_DISTANCE SPARE_TIE SPARE_MIX
export ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_HOLD_ROUNDS ROUTE_ADJUST_LOW ROUTE_ADJUST_HIGH PORT_BUFFER SCAN_EN_BUFFER SCAN_EN_SLEW_MARGIN

.PHONY: synth floorplan place cts route final gds handoff images congestion ir-location equivalence equivalence-synth check-floorplan check-floorplan-bad early clean results ci signoff hold-report gate-enables gate-enables-bad eco FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/pdn/$(TOP).odb
place: $(PLACED_DEF)
cts: $(BUILD_DIR)/cts/$(TOP).odb
route: $(BUILD_DIR)/detail_route/$(TOP).odb
eco: $(BUILD_DIR)/eco/$(TOP).odb
final: $(BUILD_DIR)/final/$(TOP).odb

# RERUN ON CONTENT
# A stage's stamp holds the checksums of its inputs and its settings, and is rewritten only when
# they change, so a stage reruns when its inputs' content changes rather than their dates.
define stamp
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_logged
@echo "$(1) > $(2)"
@start=$$(date +%s); $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(basename $(2)).time
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.md5: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_PERIOD) $(SYNTH_VT) $(SYNTH_CORNER) $(MACROS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(CLOCK_GATE_EXCEPT) $(THREADS))

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call run_logged,env PERIOD=$(SYNTH_PERIOD) $(SYNTH_RUN),$(SYNTH_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# FLOORPLAN
# floorplan.py stops the flow when synthesis gave more than MAX_CELLS cells
FLOORPLAN_SETTINGS := $(FLOORPLAN) $(LANES) $(UTILIZATION) $(OUTLINE) $(ASPECT) $(CORE_MARGIN) $(PAIR_WIDTH) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_LAYER) $(PIN_PITCH) $(MAX_CELLS)

$(BUILD_DIR)/floorplan/inputs.md5: $(NETLIST) flow/floorplan.py flow/pin_order.txt flow/floorplan.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS) $(FLOW_PERIOD) $(PNR_VT) $(PNR_CORNER))

$(BUILD_DIR)/floorplan/$(TOP).odb: $(BUILD_DIR)/floorplan/inputs.md5
	python3 flow/floorplan.py --floorplan $(FLOORPLAN) --cells $(SYNTH_DIR)/cells.rpt --max-cells $(MAX_CELLS) \
	  --macro-lef $(MACRO_LEFS) --cell-lef $(CELL_LEFS) \
	  --netlist $(NETLIST) --lanes $(LANES) \
	  --pin-order flow/pin_order.txt --utilization $(UTILIZATION) --outline $(OUTLINE) --aspect $(ASPECT) --core-margin $(CORE_MARGIN) \
	  --pair-width $(PAIR_WIDTH) --macro-halo $(MACRO_HALO) --tap-distance $(TAP_DISTANCE) \
	  --pin-layer $(PIN_LAYER) --pin-pitch $(PIN_PITCH) --out $(BUILD_DIR)/floorplan
	$(call run_logged,env PERIOD=$(FLOW_PERIOD) $(PNR_RUN) flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(BUILD_DIR)/floorplan/plan.tcl $(BUILD_DIR)/floorplan/plan.json: $(BUILD_DIR)/floorplan/$(TOP).odb ;

# LAYOUT STAGES
# Each stage reads the database of the stage before it and writes its own .odb and .def. The
# third argument holds the stage's settings, the fourth any further input file.
define layout_stage
$(BUILD_DIR)/$(1)/inputs.md5: flow/$(1).tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(BUILD_DIR)/floorplan/plan.tcl $(BUILD_DIR)/$(2)/$(TOP).odb $(4) FORCE
	$$(call stamp,$(3) $(FLOW_PERIOD) $(PNR_VT) $(PNR_CORNER) $(THREADS))

$(BUILD_DIR)/$(1)/$(TOP).odb: $(BUILD_DIR)/$(1)/inputs.md5
	$$(call run_logged,env PERIOD=$(FLOW_PERIOD) $$(PNR_RUN) flow/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log)
endef

$(eval $(call layout_stage,macros,floorplan,))
$(eval $(call layout_stage,pins,macros,))
$(eval $(call layout_stage,tapcell,pins,$(TAP_DISTANCE)))
$(eval $(call layout_stage,pdn,tapcell,))
$(eval $(call layout_stage,scan_swap,pdn,))
$(eval $(call layout_stage,global_place,scan_swap,$(PLACE_DENSITY)))
$(eval $(call layout_stage,spares,global_place,$(SPARE_PREFIX) $(SPARE_DISTANCE) $(SPARE_TIE) $(SPARE_MIX) $(CLOCK_GATE_RISE),flow/spares.py))
$(eval $(call layout_stage,scan_stitch,spares,$(SCAN_CHAINS) $(SCAN_EN_FANOUT) $(SPARE_PREFIX)))
$(eval $(call layout_stage,resize,scan_stitch,$(CLOCK_GATE_RISE) $(PORT_BUFFER) $(SCAN_EN_BUFFER) $(SCAN_EN_SLEW_MARGIN)))
$(eval $(call layout_stage,detail_place,resize,))

$(eval $(call layout_stage,cts,detail_place,$(HOLD_CORNER) $(CTS_BUFFER_SIZES) $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MEMORY_BUFFER) $(CTS_MAX_SLEW) $(HOLD_MARGIN) $(SPARE_PREFIX) $(SPARE_DISTANCE),$(CLOCK_TREE_TCL)))
$(eval $(call layout_stage,global_route,cts,$(HOLD_CORNER) $(ROUTE_ADJUST_LOW) $(ROUTE_ADJUST_HIGH) $(HOLD_MARGIN)))
$(eval $(call layout_stage,detail_route,global_route,$(HOLD_CORNER)))
$(eval $(call layout_stage,eco,detail_route,$(HOLD_CORNER) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_ROUNDS)))
$(eval $(call layout_stage,final,eco,$(HOLD_CORNER)))

$(PLACED_DEF): $(BUILD_DIR)/detail_place/$(TOP).odb
	@grep -E 'worst slack|tns|Design area' $(BUILD_DIR)/detail_place/summary.rpt

# GDS
# KLayout merges the routed DEF with the cells' layouts. The memories have no layout and stay
# black boxes, so cells named fake* may be empty.
GDS := $(BUILD_DIR)/final/$(TOP).gds
CELL_GDS := $(foreach vt,$(sort $(SYNTH_VT) $(PNR_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(GDS)

$(GDS): $(BUILD_DIR)/final/$(TOP).odb flow/klayout_tech.py
	python3 flow/klayout_tech.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(BUILD_DIR)/final/klayout.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/final/$(TOP).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(BUILD_DIR)/final/gds.log)

# PICTURES
# KLayout draws each picture from a DEF: registers in the colour of their unit, other cells in
# grey, the memories dark and the pins red. The supply mesh and the wires are left out, because
# they would cover the cells.
IMAGE_WIDTH := 900

images: $(BUILD_DIR)/placed.png $(BUILD_DIR)/routed.png

define picture
python3 flow/image.py --def $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) --width $(IMAGE_WIDTH) --spare-prefix $(SPARE_PREFIX) --out $@
endef

$(BUILD_DIR)/placed.png: $(PLACED_DEF) flow/image.py
	$(call picture,$(PLACED_DEF))

$(BUILD_DIR)/routed.png: $(BUILD_DIR)/final/$(TOP).odb flow/image.py
	$(call picture,$(BUILD_DIR)/final/$(TOP).def)

# CONGESTION MAP
# OpenROAD's global router routes a stage's DEF again with the flow's layers and adjustments, and
# its heat map is drawn over the macros. The router of the flow writes a map only where gcells
# overflow.
CONGESTION_STAGE ?= global_route
CONGESTION_CSV := $(BUILD_DIR)/$(CONGESTION_STAGE)/congestion.csv

congestion: $(BUILD_DIR)/congestion.png

$(CONGESTION_CSV): $(BUILD_DIR)/$(CONGESTION_STAGE)/$(TOP).odb flow/congestion_map.tcl
	env CONGESTION_DEF=$(BUILD_DIR)/$(CONGESTION_STAGE)/$(TOP).def CONGESTION_CSV=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/congestion_map.tcl > $(@D)/congestion_map.log 2>&1 || { tail $(@D)/congestion_map.log; exit 1; }
	@test -s $@

$(BUILD_DIR)/congestion.png: $(CONGESTION_CSV) flow/image.py
	python3 flow/image.py --def $(BUILD_DIR)/$(CONGESTION_STAGE)/$(TOP).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --width $(IMAGE_WIDTH) --congestion $< --out $@

# IR DROP BY PLACE
# Where the worst static drop of each rail lies, read from sign-off's node voltages at 0.7 V
IR_DIR ?= build/signoff/$(TOP)/ir

ir-location: flow/ir_location.py
	python3 flow/ir_location.py --ir $(IR_DIR) --plan $(BUILD_DIR)/floorplan/plan.json --supply 0.7

include handoff.mk

# FLOW RESULTS
# The final database is held to its constraints, placement, supplies, routing and slack, and a
# miss fails unless signoff/pending lists it.
results: $(BUILD_DIR)/results/results.rpt
	python3 flow/check_results.py --results $< --check-setup $(BUILD_DIR)/results/check_setup.rpt \
	  --log $(BUILD_DIR)/results/results.log --drc $(BUILD_DIR)/detail_route/drc.rpt --pending signoff/pending

$(BUILD_DIR)/results/results.rpt: $(BUILD_DIR)/final/$(TOP).odb flow/results.tcl
	@mkdir -p $(@D)
	$(call run_logged,env PERIOD=$(FLOW_PERIOD) $(PNR_RUN) flow/results.tcl,$(BUILD_DIR)/results/results.log)

# HOLD BY CLASS
# The worst hold endpoints of each mode at the fast corner, read as sign-off reads them, one
# corner loaded, with their class (SRAM inputs, scan, port registers, others)
HOLD_FINAL ?= $(BUILD_DIR)/final
HOLD_COUNT ?= 20

# It reads a layout that is already built and never rebuilds one.
hold-report: flow/hold_report.tcl
	@test -f $(HOLD_FINAL)/$(TOP).odb || { echo "no layout in $(HOLD_FINAL)"; exit 1; }
	@mkdir -p $(HOLD_FINAL)/hold
	$(foreach mode,func shift,env PNR_CORNER=$(HOLD_CORNER) HOLD_FINAL=$(HOLD_FINAL) HOLD_COUNT=$(HOLD_COUNT) \
	  HOLD_SDC=constraints/$(TOP).$(mode).sdc HOLD_OUT=$(HOLD_FINAL)/hold/$(mode).tsv \
	  $(PNR_RUN) flow/hold_report.tcl > $(HOLD_FINAL)/hold/$(mode).log 2>&1 || { tail $(HOLD_FINAL)/hold/$(mode).log; exit 1; }; \
	  head -n $$(( $(HOLD_COUNT) + 1 )) $(HOLD_FINAL)/hold/$(mode).tsv;)

# CLOCK GATE ENABLES
# The setup slack of every clock gate's enable at SS on a built layout, with the unit behind the
# gate and the path's start, and the worst of each unit and of the paths from the sequencer
GATES_FINAL ?= $(BUILD_DIR)/final
GATES_DIR ?= $(GATES_FINAL)/gates_$(PERIOD)

gate-enables: flow/gate_enables.tcl
	@test -f $(GATES_FINAL)/$(TOP).odb || { echo "no layout in $(GATES_FINAL)"; exit 1; }
	@mkdir -p $(GATES_DIR)
	env GATES_FINAL=$(GATES_FINAL) GATES_OUT=$(GATES_DIR)/gate_enables.tsv $(PNR_RUN) flow/gate_enables.tcl \
	  > $(GATES_DIR)/gate_enables.log 2>&1 || { tail $(GATES_DIR)/gate_enables.log; exit 1; }
	@grep '^GATE ENABLES' $(GATES_DIR)/gate_enables.log

# The same report with the period cut by 300 ps from the level's must fail
gate-enables-bad: flow/gate_enables.tcl
	@test -f $(GATES_FINAL)/$(TOP).odb || { echo "no layout in $(GATES_FINAL)"; exit 1; }
	@mkdir -p $(GATES_DIR)/bad
	! env PERIOD=$$(( $(PERIOD) - 300 )) GATES_FINAL=$(GATES_FINAL) \
	  GATES_OUT=$(GATES_DIR)/bad/gate_enables.tsv $(PNR_RUN) flow/gate_enables.tcl \
	  > $(GATES_DIR)/bad/gate_enables.log 2>&1
	@grep 'miss their setup check' $(GATES_DIR)/bad/gate_enables.log

# PORTS ON GATE ENABLES
# No input port may reach a clock gate's enable through logic alone, because the enable is timed
# against the gate's early clock. The synthesized netlist is checked first, then the final one.
GATE_INPUTS_NETLISTS ?= $(NETLIST) $(BUILD_DIR)/final/$(TOP).v
GATE_INPUTS_BAD = $(CHECK_DIR)/gate_inputs_bad
GATE_INPUTS = python3 flow/check_gate_inputs.py --liberty $(CHECK_LIBERTY) $(MACRO_LIBS) \
  --physical TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R

.PHONY: check-gate-inputs check-gate-inputs-bad port-slack port-slack-bad

check-gate-inputs:
	@failed=""; for netlist in $(GATE_INPUTS_NETLISTS); do \
	  $(GATE_INPUTS) --netlist $$netlist || failed="$$failed $$netlist"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# In a copy of the last netlist, the enable of the first inferred gate is driven from
# s_axis_tvalid through a buffer, and the check must name that port and gate
check-gate-inputs-bad:
	@mkdir -p $(GATE_INPUTS_BAD)
	@gate=$$($(GATE_INPUTS) --netlist $(lastword $(GATE_INPUTS_NETLISTS)) --damage $(GATE_INPUTS_BAD)/$(TOP).v \
	  --damage-port s_axis_tvalid) || exit 1; echo "enable of $$gate driven from s_axis_tvalid"; \
	$(GATE_INPUTS) --netlist $(GATE_INPUTS_BAD)/$(TOP).v > $(GATE_INPUTS_BAD)/check.log; \
	status=$$?; cat $(GATE_INPUTS_BAD)/check.log; \
	test $$status -ne 0 && grep -qF "FAIL port s_axis_tvalid reaches the enable of clock gate $$gate " $(GATE_INPUTS_BAD)/check.log

# INPUT PORT SLACK
# The worst setup slack of each input port at SS in func, to its first register, on a built layout.
# The report goes to PORTS_DIR, so that a layout of another build is only read. scan_en is held at 0
# in func, so it has no path.
PORTS_FINAL ?= $(BUILD_DIR)/final
PORTS_DIR ?= $(PORTS_FINAL)/ports_$(PERIOD)
PORTS_SKIP := scan_en

port-slack: THREADS := 4
port-slack: flow/port_slack.tcl
	@test -f $(PORTS_FINAL)/$(TOP).odb || { echo "no layout in $(PORTS_FINAL)"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	env PORTS_FINAL=$(PORTS_FINAL) PORTS_OUT=$(PORTS_DIR)/port_slack.tsv PORTS_SKIP="$(PORTS_SKIP)" \
	  $(PNR_RUN) flow/port_slack.tcl > $(PORTS_DIR)/port_slack.log 2>&1 || { tail $(PORTS_DIR)/port_slack.log; exit 1; }
	@grep '^PORT SLACK' $(PORTS_DIR)/port_slack.log
	@grep -q '^PORT SLACK ports \([0-9]*\) timed \1$$' $(PORTS_DIR)/port_slack.log

# With scan_en among the timed ports, the report must fail on its missing path
port-slack-bad: THREADS := 4
port-slack-bad: flow/port_slack.tcl
	@test -f $(PORTS_FINAL)/$(TOP).odb || { echo "no layout in $(PORTS_FINAL)"; exit 1; }
	@mkdir -p $(PORTS_DIR)/port_slack_bad
	! env PORTS_FINAL=$(PORTS_FINAL) PORTS_OUT=$(PORTS_DIR)/port_slack_bad/port_slack.tsv PORTS_SKIP="" \
	  $(PNR_RUN) flow/port_slack.tcl > $(PORTS_DIR)/port_slack_bad/port_slack.log 2>&1
	@grep 'no timed path from scan_en' $(PORTS_DIR)/port_slack_bad/port_slack.log

# EQUIVALENCE
# The synthesized netlist is proved first, since a miss there is far quicker to read than one
# in the final netlist.
equivalence-synth: $(NETLIST)
	$(EQUIVALENCE_RUN) $<

equivalence: $(BUILD_DIR)/final/$(TOP).v
	$(EQUIVALENCE_RUN) $<

# CHECKS
# The placed DEF is held to the floorplan, and the final DEF's spares to their insertion. The
# inputs follow the checks' variables (checks.mk).
FINAL_DEF = $(CHECK_FINAL)/$(TOP).def
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(CHECK_PLACED_DEF) --plan $(CHECK_PLAN) \
  --pin-order flow/pin_order.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --utilization $(UTILIZATION) --outline $(OUTLINE) \
  --chains $(SCAN_CHAINS) --routing-settings flow/rc.tcl --max-layer M7 --floorplan $(FLOORPLAN) \
  --spares $(BUILD_DIR)/spares/spares.json --spares-def $(BUILD_DIR)/spares/$(TOP).def \
  --spare-prefix $(SPARE_PREFIX) --spare-distance $(SPARE_DISTANCE)

check-floorplan: $(PLACED_DEF) $(BUILD_DIR)/final/$(TOP).odb
	$(FLOORPLAN_CHECK) --final-def $(FINAL_DEF) --spare-leaves $(CHECK_DIR)/floorplan/spare_leaves.txt

# Four copies of the final DEF: one without the spares of lane1, one in which a spare input is
# taken off its tie, one in which a spare flop is clocked by a register clock gate, and one in
# which a spare flop hangs on a leaf whose registers all stand beyond SPARE_DISTANCE. Each must
# fail with its own message.
FLOORPLAN_BAD = $(CHECK_DIR)/floorplan_bad

check-floorplan-bad: $(PLACED_DEF) $(BUILD_DIR)/final/$(TOP).odb
	@mkdir -p $(FLOORPLAN_BAD)
	$(CHECK_DAMAGE) remove_region_spares $(FINAL_DEF) $(FLOORPLAN_BAD)/no_lane1.def $(SPARE_PREFIX) lane1
	$(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_BAD)/no_lane1.def > $(FLOORPLAN_BAD)/no_lane1.log; \
	  status=$$?; cat $(FLOORPLAN_BAD)/no_lane1.log; \
	  test $$status -ne 0 && grep -qF "FAIL region lane1 holds no spare cluster" $(FLOORPLAN_BAD)/no_lane1.log
	pin=$$($(CHECK_DAMAGE) float_spare_input $(FINAL_DEF) $(FLOORPLAN_BAD)/floating.def $(SPARE_PREFIX)) || exit 1; \
	  echo "$$pin taken off its tie"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_BAD)/floating.def > $(FLOORPLAN_BAD)/floating.log; \
	  status=$$?; cat $(FLOORPLAN_BAD)/floating.log; \
	  test $$status -ne 0 && grep -qF "FAIL spare input $$pin is floating" $(FLOORPLAN_BAD)/floating.log
	moved=$$($(CHECK_DAMAGE) gate_spare_clock $(FINAL_DEF) $(FLOORPLAN_BAD)/gated.def $(SPARE_PREFIX)) || exit 1; \
	  set -- $$moved; echo "$$1 moved onto the output of $$2"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_BAD)/gated.def > $(FLOORPLAN_BAD)/gated.log; \
	  status=$$?; cat $(FLOORPLAN_BAD)/gated.log; \
	  test $$status -ne 0 && grep -qF "FAIL spare flop $$1 is clocked through the register clock gate $$2" $(FLOORPLAN_BAD)/gated.log
	moved=$$($(CHECK_DAMAGE) far_spare_clock $(FINAL_DEF) $(FLOORPLAN_BAD)/far.def $(SPARE_PREFIX) $(SPARE_DISTANCE)) || exit 1; \
	  set -- $$moved; echo "$$1 moved onto $$2, whose nearest register is $$3 um away"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_BAD)/far.def > $(FLOORPLAN_BAD)/far.log; \
	  status=$$?; cat $(FLOORPLAN_BAD)/far.log; \
	  test $$status -ne 0 && grep -qF "FAIL spare flop $$1 hangs on $$2 whose nearest register is $$3 um away (reach $$4 um)" $(FLOORPLAN_BAD)/far.log

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/equivalence $(HANDOFF_DIR) $(BUILD_DIR)/*.png $(foreach s,macros pins tapcell pdn scan_swap global_place spares scan_stitch resize detail_place cts global_route detail_route eco final,$(BUILD_DIR)/$(s))

# CONTINUOUS INTEGRATION
# Sign-off's function checks with coverage and mutants, the model and unit benches and the dropped
# flag's mutants, then the flow at full size to the routed database, held to the floorplan plan, the
# rule on ports and gate enables and the flow results, the routed netlist proved equal to the RTL,
# and early sign-off.
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants
	python3 -m pytest -q model/tests
	tests/unit/run.sh
	$(MAKE) flag-mutants
	$(MAKE) final gds check-floorplan check-gate-inputs results equivalence
	signoff run signoff/$(TOP).toml --early $(BUILD_DIR)/final/$(TOP).def

# SIGN-OFF
# Rebuilds the layout from the committed sources and writes the hand-off views. Then, at each
# level, the whole sign-off, the project's own checks, the clock gates' enables and the input
# ports' slack, and once the floorplan check, the rule on ports and gate enables and the dropped
# flag's mutants. It fails when any of them fails. The levels and their periods are those that
# the hand-off reads from each level's configuration (GRADES in handoff.mk).
# SIGNOFF_ARGS passes options to the command, for example --record or --release.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) final gds images handoff
	@status=0; \
	for level in $(GRADES); do \
	  period=$$(cat $(HANDOFF_DIR)/$$level.period) && test -n "$$period" || { status=1; continue; }; \
	  echo "LEVEL $$level at $$period ps"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) checks PERIOD=$$period CHECK_DIR=build/checks/$$level || status=1; \
	  $(MAKE) gate-enables PERIOD=$$period || status=1; \
	  $(MAKE) port-slack PERIOD=$$period || status=1; \
	done; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-gate-inputs || status=1; \
	$(MAKE) flag-mutants || status=1; \
	exit $$status

include checks.mk
include mutants.mk

# ENABLE DUTY
# The share of the throughput run's cycles in which each clock gate of the synthesized netlist
# passes the clock, by unit and register group
DUTY_DIR := $(BUILD_DIR)/duty

DUTY_THREADS := 4

# The netlist is a prerequisite, so the thread count is passed apart rather than as a
# target-specific THREADS, which would reach synthesis and restamp it
.PHONY: enable-duty enable-duty-bad

enable-duty: $(NETLIST) $(CHECK_PLAIN_MODELS)
	python3 flow/enable_duty.py --netlist $(NETLIST) --cells $(CHECK_PLAIN_MODELS) --macros $(CHECK_MACRO_MODELS) \
	  --simulator $(CHECK_SIM) --threads $(DUTY_THREADS) --build $(DUTY_DIR)

# A copy of the netlist without the gates that synthesis added, as synthesis without gating leaves it
enable-duty-bad: $(NETLIST) $(CHECK_PLAIN_MODELS)
	@mkdir -p $(DUTY_DIR)/bad
	sed '/^ *ICG\w* clockgate\$$/,/);/d' $(NETLIST) > $(DUTY_DIR)/bad/$(TOP).v
	! python3 flow/enable_duty.py --netlist $(DUTY_DIR)/bad/$(TOP).v --cells $(CHECK_PLAIN_MODELS) \
	  --macros $(CHECK_MACRO_MODELS) --simulator $(CHECK_SIM) --threads $(DUTY_THREADS) --build $(DUTY_DIR)/bad

# FAILING ENDPOINTS
# Every endpoint that misses setup at SS in func on a built layout, at the period PERIOD
PATHS_FINAL ?= $(BUILD_DIR)/final
PATHS_DIR ?= $(PATHS_FINAL)/paths_$(PERIOD)
PATHS_MARGIN ?= 100

.PHONY: failing-paths

failing-paths: THREADS := 4
failing-paths: flow/failing_paths.tcl
	@test -f $(PATHS_FINAL)/$(TOP).odb || { echo "no layout in $(PATHS_FINAL)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	env PATHS_FINAL=$(PATHS_FINAL) PATHS_MARGIN=$(PATHS_MARGIN) PATHS_OUT=$(PATHS_DIR)/failing.tsv $(PNR_RUN) flow/failing_paths.tcl \
	  > $(PATHS_DIR)/failing.log 2>&1 || { tail $(PATHS_DIR)/failing.log; exit 1; }
	@grep -A4 '^FAILING PATHS' $(PATHS_DIR)/failing.log
