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
CHECK_MODELS     := $(CHECK_DIR)/cells.sv
CHECK_PLAIN_MODELS := $(CHECK_DIR)/cells_plain.sv
CHECK_MACRO_MODELS := $(foreach m,$(MACROS),tb/macros/$(m).sv)
CHECK_SIM        := tools/check_sim.sh

CHECK_TARGETS := check-scan-shift check-reset-x check-clock-tree check-utilization check-slvt-share \
  check-idle-power check-turnaround

.PHONY: checks checks-bad-inputs $(CHECK_TARGETS) $(CHECK_TARGETS:=-bad)

# Every check runs, and the target fails when any of them failed
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Checks that time or place run with at most four threads
$(CHECK_TARGETS) $(CHECK_TARGETS:=-bad): THREADS := 4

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
  --simulator $(CHECK_SIM) --spare-prefix $(SPARE_PREFIX)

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

# UNKNOWN OUTPUTS AFTER RESET
CHECK_RESET = python3 checks/reset_x.py --cells $(CHECK_MODELS) --simulator $(CHECK_SIM) --period $(PERIOD)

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

# CLOCK TREE
CHECK_CLOCK = python3 checks/clock_tree.py --spef $(CHECK_SPEF) --pnr "$(PNR_RUN)" --spare-prefix $(SPARE_PREFIX)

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
	python3 checks/slvt_share.py --netlist $(CHECK_NETLIST) --macros $(MACROS) --by-unit

# Every LVT and RVT cell of a copy is renamed to its SLVT twin. LVT alone fell under the
# limit once the final netlist held fewer LVT cells.
check-slvt-share-bad:
	@mkdir -p $(CHECK_DIR)/slvt_share_bad
	sed 's/^\( *[A-Z][A-Za-z0-9]*\)_ASAP7_75t_[LR] /\1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_DIR)/slvt_share_bad/$(TOP).v
	! python3 checks/slvt_share.py --netlist $(CHECK_DIR)/slvt_share_bad/$(TOP).v --macros $(MACROS)

# IDLE POWER
CHECK_POWER = python3 checks/idle_power.py --netlist $(CHECK_NETLIST) --cells $(CHECK_PLAIN_MODELS) \
  --macros $(CHECK_MACRO_MODELS) --odb $(CHECK_ODB) --spef $(CHECK_SPEF) --sdc $(SDC_FUNC) \
  --simulator $(CHECK_SIM) --pnr "$(PNR_RUN)" --period $(PERIOD)

check-idle-power: $(CHECK_PLAIN_MODELS)
	$(CHECK_POWER) --build $(CHECK_DIR)/idle_power

# The activity of the last run is judged against a limit of 1%
check-idle-power-bad:
	! $(CHECK_POWER) --build $(CHECK_DIR)/idle_power --reuse --limit 0.01

# PIVOT TURNAROUND
check-turnaround:
	python3 checks/turnaround.py --simulator $(CHECK_SIM) --build $(CHECK_DIR)/turnaround

check-turnaround-bad:
	! python3 checks/turnaround.py --simulator $(CHECK_SIM) --build $(CHECK_DIR)/turnaround_bad --limit 5

# Each check once on its bad input, which it must fail
checks-bad-inputs:
	@failed=""; for target in $(CHECK_TARGETS:=-bad) check-floorplan-bad; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "passed a bad input:$$failed"; exit 1; fi
