# PROJECT CHECKS
# Inputs default to the final layout. Point them elsewhere on make's command line, for example
# CHECK_FINAL=build/flow/real4/run/final CHECK_PLACED_DEF=build/flow/real4/run/detail_place/placed.def
CHECK_DIR        ?= build/checks
CHECK_FINAL      ?= $(BUILD_DIR)/final
CHECK_NETLIST    ?= $(CHECK_FINAL)/$(TOP).v
CHECK_ODB        ?= $(CHECK_FINAL)/$(TOP).odb
CHECK_SPEF       ?= $(CHECK_FINAL)/$(TOP).spef
CHECK_PLACED_DEF ?= $(PLACED_DEF)
CHECK_PLAN       ?= $(dir $(CHECK_PLACED_DEF))../floorplan/plan.json
CHECK_ECO_PLAN   ?=
CHECK_SOURCES    ?= .
CHECK_MODELS     := $(CHECK_DIR)/cells.sv
CHECK_PLAIN_MODELS := $(CHECK_DIR)/cells_plain.sv
CHECK_MACRO_MODELS := $(foreach m,$(MACROS),tb/macros/$(m).sv)
CHECK_SIM        := tools/check_sim.sh

# A metal-only ECO on the final layout: its plan names the spares that it uses and the register
# that it makes, and CHECK_SOURCES the patched copy of the RTL
CHECK_ECO = $(if $(CHECK_ECO_PLAN),--eco-plan $(CHECK_ECO_PLAN))

CHECK_TARGETS := check-scan-shift check-reset-x check-clock-tree check-utilization check-slvt-share \
  check-idle-power check-turnaround

CHECK_ECO_BAD := check-floorplan-eco-bad check-scan-shift-eco-bad check-reset-x-eco-bad check-clock-tree-eco-bad

.PHONY: checks checks-bad-inputs checks-eco-bad-inputs $(CHECK_TARGETS) $(CHECK_TARGETS:=-bad) $(CHECK_ECO_BAD)

# Every check runs, and the target fails when any of them failed
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Checks that time or place run with at most four threads
$(CHECK_TARGETS) $(CHECK_TARGETS:=-bad) $(CHECK_ECO_BAD): THREADS := 4

# CELL MODELS
# Zero-delay models of every kit cell, written from the typical Liberty of each flavour
CHECK_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz)))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

$(CHECK_MODELS): checks/cell_models.py checks/common.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --liberty $(CHECK_LIBERTY) --empty TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R --out $@

# The power runs take flops that load on any rising edge: they start from a reset, and the
# models that follow an unknown clock edge run the throughput workload about 2.5 times slower
$(CHECK_PLAIN_MODELS): checks/cell_models.py checks/common.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --liberty $(CHECK_LIBERTY) --empty TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R --plain-flops --out $@

# DAMAGED COPIES
# Each helper of checks/common.py finds its instance by a pattern and prints the instance's name
CHECK_DAMAGE = python3 -c "import sys; sys.path.insert(0, 'checks'); import common; \
  getattr(common, sys.argv[1])(*sys.argv[2:])"

# SCAN SHIFT
CHECK_SCAN = python3 checks/scan_shift.py --cells $(CHECK_MODELS) --macros $(CHECK_MACRO_MODELS) \
  --simulator $(CHECK_SIM) --spare-prefix $(SPARE_PREFIX) $(CHECK_ECO)

check-scan-shift: $(CHECK_MODELS)
	$(CHECK_SCAN) --netlist $(CHECK_NETLIST) --build $(CHECK_DIR)/scan_shift

# In one copy the first functional scan flop's enable is tied low, so that flop takes its data
# input. In another the test pin of the register clock gate in front of the egress queue's write
# pointer is tied low, and the check must name that gate. In a third the middle flop of chain 3
# is left out of its chain, and the check must name that flop.
check-scan-shift-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_shift_bad $(CHECK_DIR)/scan_shift_bad_gate $(CHECK_DIR)/scan_shift_bad_chain
	$(CHECK_DAMAGE) tie_first_cell_pin $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift_bad/$(TOP).v SDFH SE "1'b0" $(SPARE_PREFIX)
	! $(CHECK_SCAN) --netlist $(CHECK_DIR)/scan_shift_bad/$(TOP).v --build $(CHECK_DIR)/scan_shift_bad
	gate=$$($(CHECK_DAMAGE) tie_gate_pin $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift_bad_gate/$(TOP).v \
	  'u_stream\.u_egress\.u_queue\.write_pointer\[' SE "1'b0") || exit 1; echo "test pin of $$gate tied low"; \
	$(CHECK_SCAN) --netlist $(CHECK_DIR)/scan_shift_bad_gate/$(TOP).v --build $(CHECK_DIR)/scan_shift_bad_gate \
	  > $(CHECK_DIR)/scan_shift_bad_gate/check.log; status=$$?; cat $(CHECK_DIR)/scan_shift_bad_gate/check.log; \
	test $$status -ne 0 && grep -qF "clock gate $$gate: test pin" $(CHECK_DIR)/scan_shift_bad_gate/check.log
	flop=$$($(CHECK_DAMAGE) skip_chain_flop $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift_bad_chain/$(TOP).v 3) || exit 1; \
	echo "$$flop left out of chain 3"; \
	$(CHECK_SCAN) --netlist $(CHECK_DIR)/scan_shift_bad_chain/$(TOP).v --build $(CHECK_DIR)/scan_shift_bad_chain \
	  > $(CHECK_DIR)/scan_shift_bad_chain/check.log; status=$$?; cat $(CHECK_DIR)/scan_shift_bad_chain/check.log; \
	test $$status -ne 0 && grep -qF "scan flop $$flop is on no chain" $(CHECK_DIR)/scan_shift_bad_chain/check.log

# The ECO register is left out of its chain as if it had never been stitched, and the check must
# name it
check-scan-shift-eco-bad: $(CHECK_MODELS)
	@test -n "$(CHECK_ECO_PLAN)" || { echo "CHECK_ECO_PLAN names no ECO plan"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan_shift_eco_bad
	flop=$$($(CHECK_DAMAGE) unchain_eco_register $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift_eco_bad/$(TOP).v \
	  $(CHECK_ECO_PLAN) $(SPARE_PREFIX)) || exit 1; echo "$$flop left out of its chain"; \
	$(CHECK_SCAN) --netlist $(CHECK_DIR)/scan_shift_eco_bad/$(TOP).v --build $(CHECK_DIR)/scan_shift_eco_bad \
	  > $(CHECK_DIR)/scan_shift_eco_bad/check.log; status=$$?; cat $(CHECK_DIR)/scan_shift_eco_bad/check.log; \
	test $$status -ne 0 && grep -q "^ECO register $$flop (.*) is on no chain$$" $(CHECK_DIR)/scan_shift_eco_bad/check.log

# UNKNOWN OUTPUTS AFTER RESET
CHECK_RESET = python3 checks/reset_x.py --cells $(CHECK_MODELS) --simulator $(CHECK_SIM) --sources $(CHECK_SOURCES) $(CHECK_ECO)

check-reset-x: $(CHECK_MODELS)
	$(CHECK_RESET) --netlist $(CHECK_NETLIST) --build $(CHECK_DIR)/reset_x

# A reset of one cycle cannot clear the synchronizer and the reset tree. In a copy, the enable of
# the register clock gate in front of the sequencer state is unknown, and the check must name
# that gate.
check-reset-x-bad: $(CHECK_MODELS)
	! $(CHECK_RESET) --netlist $(CHECK_NETLIST) --build $(CHECK_DIR)/reset_x_bad --reset-cycles 1
	@mkdir -p $(CHECK_DIR)/reset_x_bad_gate
	gate=$$($(CHECK_DAMAGE) tie_gate_pin $(CHECK_NETLIST) $(CHECK_DIR)/reset_x_bad_gate/$(TOP).v \
	  'u_sequencer\.state\[' ENA "1'bx") || exit 1; echo "enable of $$gate tied unknown"; \
	$(CHECK_RESET) --netlist $(CHECK_DIR)/reset_x_bad_gate/$(TOP).v --build $(CHECK_DIR)/reset_x_bad_gate \
	  > $(CHECK_DIR)/reset_x_bad_gate/check.log; \
	status=$$?; cat $(CHECK_DIR)/reset_x_bad_gate/check.log; \
	test $$status -ne 0 && grep -qF "clock gate $$gate has an unknown enable" $(CHECK_DIR)/reset_x_bad_gate/check.log

# The data input of the ECO register is unknown in a copy, and the check must name the register
check-reset-x-eco-bad: $(CHECK_MODELS)
	@test -n "$(CHECK_ECO_PLAN)" || { echo "CHECK_ECO_PLAN names no ECO plan"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_x_eco_bad
	flop=$$($(CHECK_DAMAGE) unknown_eco_register_input $(CHECK_NETLIST) $(CHECK_DIR)/reset_x_eco_bad/$(TOP).v \
	  $(CHECK_ECO_PLAN)) || exit 1; echo "data input of $$flop tied unknown"; \
	$(CHECK_RESET) --netlist $(CHECK_DIR)/reset_x_eco_bad/$(TOP).v --build $(CHECK_DIR)/reset_x_eco_bad \
	  > $(CHECK_DIR)/reset_x_eco_bad/check.log; status=$$?; cat $(CHECK_DIR)/reset_x_eco_bad/check.log; \
	test $$status -ne 0 && grep -q "^netlist: register $$flop is unknown in [0-9]* cycles after release$$" \
	  $(CHECK_DIR)/reset_x_eco_bad/check.log

# CLOCK TREE
CHECK_CLOCK = python3 checks/clock_tree.py --spef $(CHECK_SPEF) --pnr "$(PNR_RUN)" --spare-prefix $(SPARE_PREFIX) $(CHECK_ECO)

check-clock-tree:
	$(CHECK_CLOCK) --odb $(CHECK_ODB) --sdc-dir constraints --build $(CHECK_DIR)/clock_tree

# The skew limit is cut to 30 ps, and in a copy of the constraints the clock-path slew limit to
# 40 ps: each run must fail. In a copy of the database the first spare flop's clock pin is tied
# low again, and the check must name that flop.
check-clock-tree-bad:
	! $(CHECK_CLOCK) --odb $(CHECK_ODB) --sdc-dir constraints --build $(CHECK_DIR)/clock_tree_bad --skew-limit 30
	@mkdir -p $(CHECK_DIR)/clock_tree_bad_slew/constraints
	for mode in func shift; do \
	  sed 's/^set_max_transition 80 -clock_path/set_max_transition 40 -clock_path/' constraints/$(TOP).$$mode.sdc \
	    > $(CHECK_DIR)/clock_tree_bad_slew/constraints/$(TOP).$$mode.sdc || exit 1; \
	  grep -q '^set_max_transition 40 -clock_path' $(CHECK_DIR)/clock_tree_bad_slew/constraints/$(TOP).$$mode.sdc || exit 1; \
	done
	! $(CHECK_CLOCK) --odb $(CHECK_ODB) --sdc-dir $(CHECK_DIR)/clock_tree_bad_slew/constraints \
	  --build $(CHECK_DIR)/clock_tree_bad_slew
	@mkdir -p $(CHECK_DIR)/clock_tree_bad_spare
	flop=$$($(CHECK_DAMAGE) tie_spare_clock "$(PNR_RUN)" $(CHECK_ODB) $(CHECK_DIR)/clock_tree_bad_spare/$(TOP).odb \
	  $(SPARE_PREFIX)) || exit 1; echo "clock pin of $$flop tied low"; \
	$(CHECK_CLOCK) --odb $(CHECK_DIR)/clock_tree_bad_spare/$(TOP).odb --sdc-dir constraints \
	  --build $(CHECK_DIR)/clock_tree_bad_spare > $(CHECK_DIR)/clock_tree_bad_spare/check.log; \
	status=$$?; cat $(CHECK_DIR)/clock_tree_bad_spare/check.log; \
	test $$status -ne 0 && grep -qF "flop $$flop is not reached from clk_core" $(CHECK_DIR)/clock_tree_bad_spare/check.log

# With the skew limit cut to 30 ps the functional registers must miss it, and in a copy of the
# database in which the ECO register's clock pin is tied low the check must name that register
check-clock-tree-eco-bad:
	@test -n "$(CHECK_ECO_PLAN)" || { echo "CHECK_ECO_PLAN names no ECO plan"; exit 1; }
	@mkdir -p $(CHECK_DIR)/clock_tree_eco_bad $(CHECK_DIR)/clock_tree_eco_bad_clock
	$(CHECK_CLOCK) --odb $(CHECK_ODB) --sdc-dir constraints --build $(CHECK_DIR)/clock_tree_eco_bad --skew-limit 30 \
	  > $(CHECK_DIR)/clock_tree_eco_bad/check.log; status=$$?; tail -n 20 $(CHECK_DIR)/clock_tree_eco_bad/check.log; \
	test $$status -ne 0 && grep -q "^func SS: functional register skew" $(CHECK_DIR)/clock_tree_eco_bad/check.log
	flop=$$($(CHECK_DAMAGE) eco_register_clock "$(PNR_RUN)" $(CHECK_ODB) $(CHECK_DIR)/clock_tree_eco_bad_clock/$(TOP).odb \
	  $(CHECK_ECO_PLAN) $(SPARE_PREFIX)) || exit 1; echo "clock pin of $$flop tied low"; \
	$(CHECK_CLOCK) --odb $(CHECK_DIR)/clock_tree_eco_bad_clock/$(TOP).odb --sdc-dir constraints \
	  --build $(CHECK_DIR)/clock_tree_eco_bad_clock > $(CHECK_DIR)/clock_tree_eco_bad_clock/check.log; \
	status=$$?; cat $(CHECK_DIR)/clock_tree_eco_bad_clock/check.log; \
	test $$status -ne 0 && grep -qF "flop $$flop is not reached from clk_core" $(CHECK_DIR)/clock_tree_eco_bad_clock/check.log \
	  && grep -qF "the ECO register $$flop is no flop that the tree reaches" $(CHECK_DIR)/clock_tree_eco_bad_clock/check.log

# UTILIZATION
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

check-utilization:
	python3 checks/utilization.py --def $(CHECK_PLACED_DEF) --plan $(CHECK_PLAN) --lef $(CHECK_LEFS) \
	  --utilization $(UTILIZATION) --outline $(OUTLINE)

# The floorplan's record is copied with its core 5 um narrower, and the placed DEF with a 1
# written in front of the die's height (1,161 um instead of 161 um), which breaks the aspect
check-utilization-bad:
	@mkdir -p $(CHECK_DIR)/utilization_bad
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); plan['core'][2] -= 5; \
	  json.dump(plan, open(sys.argv[2], 'w'))" $(CHECK_PLAN) $(CHECK_DIR)/utilization_bad/plan.json
	! python3 checks/utilization.py --def $(CHECK_PLACED_DEF) --plan $(CHECK_DIR)/utilization_bad/plan.json \
	  --lef $(CHECK_LEFS) --utilization $(UTILIZATION) --outline $(OUTLINE)
	sed '/^DIEAREA/s/( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \([0-9]*\) )/( \1 \2 ) ( \3 1\4 )/' $(CHECK_PLACED_DEF) \
	  > $(CHECK_DIR)/utilization_bad/tall.def
	! python3 checks/utilization.py --def $(CHECK_DIR)/utilization_bad/tall.def --plan $(CHECK_PLAN) \
	  --lef $(CHECK_LEFS) --utilization $(UTILIZATION) --outline $(OUTLINE)

# SLVT SHARE
check-slvt-share:
	python3 checks/slvt_share.py --netlist $(CHECK_NETLIST) --macros $(MACROS)

# Every LVT and RVT cell of a copy is renamed to its SLVT twin. LVT alone fell under the
# limit once the final netlist held fewer LVT cells.
check-slvt-share-bad:
	@mkdir -p $(CHECK_DIR)/slvt_share_bad
	sed 's/^\( *[A-Z][A-Za-z0-9]*\)_ASAP7_75t_[LR] /\1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_DIR)/slvt_share_bad/$(TOP).v
	! python3 checks/slvt_share.py --netlist $(CHECK_DIR)/slvt_share_bad/$(TOP).v --macros $(MACROS)

# IDLE POWER
CHECK_POWER = python3 checks/idle_power.py --netlist $(CHECK_NETLIST) --cells $(CHECK_PLAIN_MODELS) \
  --macros $(CHECK_MACRO_MODELS) --odb $(CHECK_ODB) --spef $(CHECK_SPEF) --sdc $(SDC_FUNC) \
  --simulator $(CHECK_SIM) --pnr "$(PNR_RUN)"

check-idle-power: $(CHECK_PLAIN_MODELS)
	$(CHECK_POWER) --build $(CHECK_DIR)/idle_power

# The activity of the last run is judged against a limit of 1%
check-idle-power-bad:
	! $(CHECK_POWER) --build $(CHECK_DIR)/idle_power --reuse --limit 0.01

# PIVOT TURNAROUND
check-turnaround:
	python3 checks/turnaround.py --simulator $(CHECK_SIM) --sources $(CHECK_SOURCES) --build $(CHECK_DIR)/turnaround

check-turnaround-bad:
	! python3 checks/turnaround.py --simulator $(CHECK_SIM) --sources $(CHECK_SOURCES) --build $(CHECK_DIR)/turnaround_bad --limit 5

# FLOORPLAN AT AN ECO
# Three copies of an ECO's final DEF: one in which a data input of the first spare that the plan
# uses is back on its tie, one in which an input of a spare that the plan does not list is wired
# to the first spare's output, and one in which the ECO register is left out of its chain. Each
# must fail with its own message.
FLOORPLAN_ECO_BAD = $(CHECK_DIR)/floorplan_eco_bad

check-floorplan-eco-bad:
	@test -n "$(CHECK_ECO_PLAN)" || { echo "CHECK_ECO_PLAN names no ECO plan"; exit 1; }
	@mkdir -p $(FLOORPLAN_ECO_BAD)
	pin=$$($(CHECK_DAMAGE) tie_used_spare_input $(FINAL_DEF) $(FLOORPLAN_ECO_BAD)/tied.def $(CHECK_ECO_PLAN) \
	  $(SPARE_PREFIX)) || exit 1; echo "$$pin back on its tie net"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_ECO_BAD)/tied.def > $(FLOORPLAN_ECO_BAD)/tied.log; \
	  status=$$?; grep -v '^ports that meet' $(FLOORPLAN_ECO_BAD)/tied.log; \
	  test $$status -ne 0 && grep -q "^FAIL used spare input $$pin is still on the tie net " $(FLOORPLAN_ECO_BAD)/tied.log
	wired=$$($(CHECK_DAMAGE) wire_unlisted_spare $(FINAL_DEF) $(FLOORPLAN_ECO_BAD)/unlisted.def $(CHECK_ECO_PLAN) \
	  $(SPARE_PREFIX)) || exit 1; set -- $$wired; echo "an input of $$1 moved onto $$2"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_ECO_BAD)/unlisted.def > $(FLOORPLAN_ECO_BAD)/unlisted.log; \
	  status=$$?; grep -v '^ports that meet' $(FLOORPLAN_ECO_BAD)/unlisted.log; \
	  test $$status -ne 0 && grep -qF "FAIL spare $$1 is wired, and the ECO plan does not list it" $(FLOORPLAN_ECO_BAD)/unlisted.log
	flop=$$($(CHECK_DAMAGE) unchain_eco_register_def $(FINAL_DEF) $(FLOORPLAN_ECO_BAD)/unchained.def $(CHECK_ECO_PLAN) \
	  $(SPARE_PREFIX)) || exit 1; echo "$$flop left out of its chain"; \
	  $(FLOORPLAN_CHECK) --final-def $(FLOORPLAN_ECO_BAD)/unchained.def > $(FLOORPLAN_ECO_BAD)/unchained.log; \
	  status=$$?; grep -v '^ports that meet' $(FLOORPLAN_ECO_BAD)/unchained.log; \
	  test $$status -ne 0 && grep -qF "FAIL the ECO register $$flop is on no chain" $(FLOORPLAN_ECO_BAD)/unchained.log

# Each check once on its bad input, which it must fail
checks-bad-inputs:
	@failed=""; for target in $(CHECK_TARGETS:=-bad) check-floorplan-bad; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "passed a bad input:$$failed"; exit 1; fi

# The rules of an ECO, each once on its bad inputs
checks-eco-bad-inputs:
	@failed=""; for target in $(CHECK_ECO_BAD); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "passed a bad input:$$failed"; exit 1; fi
