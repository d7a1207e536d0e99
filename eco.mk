# RELEASE 1.5 ECO
# Release 1.5 is the routed, filled release 1.4 database with the dropped flag in bit 9 of the
# result header, made of spare cells and metal alone. The RTL, model and bench changes are
# patches in eco/, applied to a copy under the build folder, so that the release 1.4 sources
# and scripts rebuild the release 1.4 database unchanged.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START   := $(BUILD_DIR)/final
ECO_FINAL   := $(ECO_DIR)/final/$(TOP).odb
ECO_SOURCES := $(RTL_FILES) $(sort $(shell find tb model tests/cases -type f -not -name '*.pyc'))

.PHONY: eco-src eco-synth eco-plan eco-route eco-gds eco-images eco-results eco-equivalence eco-handoff \
  eco-checks eco-early eco-ci eco-signoff eco-layers eco-layers-bad

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/synth/$(TOP).v
eco-route: $(ECO_FINAL)
eco-gds: $(ECO_DIR)/final/$(TOP).gds

# PATCHED SOURCES
# The copy holds the RTL, the bench, the model and the test cases. The expected results of
# the cases are written again by the patched generator from the patched model.
$(ECO_SRC)/inputs.md5: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tb/gen_cases.py > $(ECO_SRC)/gen_cases.log
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO's netlist with this one
$(ECO_DIR)/synth/inputs.md5: $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_CORNER) $(MACROS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(CLOCK_GATE_EXCEPT) $(THREADS))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.md5
	$(call run_logged,env SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN),$(ECO_DIR)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_DIR)/synth/synth.log

-include eco/bench.mk

# ECO PLAN
# The plan finds, by query on the release 1.4 netlist and placement, the spare cluster on the
# ungated clock nearest bit 9 of the merged beat, the nets that the flag taps, and the shortest
# scan chain's link nearest the flag register.
ECO_PLAN := $(ECO_DIR)/plan
ECO_LAYERS := M2-M4

$(ECO_PLAN)/inputs.md5: flow/eco_plan.py $(ECO_START)/$(TOP).v $(ECO_START)/$(TOP).def $(BUILD_DIR)/cts/spare_clocks.txt FORCE
	$(call stamp,$(SPARE_PREFIX) $(SCAN_CHAINS) $(ECO_LAYERS))

$(ECO_PLAN)/plan.json: $(ECO_PLAN)/inputs.md5
	python3 flow/eco_plan.py --netlist $(ECO_START)/$(TOP).v --def $(ECO_START)/$(TOP).def --liberty $(CHECK_LIBERTY) \
	  --spare-clocks $(BUILD_DIR)/cts/spare_clocks.txt --spare-prefix $(SPARE_PREFIX) --chains $(SCAN_CHAINS) \
	  --top-layer $(subst M,,$(lastword $(subst -, ,$(ECO_LAYERS)))) --out $(ECO_PLAN) > $(ECO_PLAN)/plan.txt \
	  || { cat $(ECO_PLAN)/plan.txt; exit 1; }
	@cat $(ECO_PLAN)/plan.txt

$(ECO_PLAN)/connections.tcl: $(ECO_PLAN)/plan.json ;

eco-plan: $(ECO_PLAN)/plan.json

$(ECO_START)/$(TOP).def: $(ECO_START)/$(TOP).odb ;

$(BUILD_DIR)/cts/spare_clocks.txt: $(BUILD_DIR)/cts/$(TOP).odb ;

# ECO ON THE ROUTED DATABASE
# The rewiring moves the plan's pins on the release 1.4 database. The touched nets are then
# routed alone on ECO_LAYERS, every other wire held fixed, and their wiring is spliced into
# the rewired DEF. The router mends the joints, again with every other wire held, and the
# mended wiring is spliced in once more. The final step checks the routing and writes the
# database, netlist and parasitics.
export ECO_LAYERS ECO_NET_LAYERS_TCL

$(ECO_DIR)/rewire/inputs.md5: flow/eco_dropped.tcl flow/load.tcl $(ECO_START)/$(TOP).odb $(ECO_PLAN)/connections.tcl FORCE
	$(call stamp,$(PNR_VT) $(PNR_CORNER) $(THREADS))

$(ECO_DIR)/rewire/$(TOP).def: $(ECO_DIR)/rewire/inputs.md5
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN) $(PNR_RUN) flow/eco_dropped.tcl,$(ECO_DIR)/rewire/rewire.log)

ECO_SPLICE = python3 flow/eco_splice.py --plan $(ECO_PLAN)/plan.json

$(ECO_DIR)/route/inputs.md5: flow/eco_route.tcl flow/eco_mend.tcl flow/eco_hold.tcl flow/eco_splice.py $(ECO_NET_LAYERS_TCL) \
  $(ECO_DIR)/rewire/$(TOP).def FORCE
	$(call stamp,$(ECO_LAYERS) $(THREADS))

$(ECO_DIR)/route/$(TOP).def: $(ECO_DIR)/route/inputs.md5
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) $(PNR_RUN) flow/eco_route.tcl,$(ECO_DIR)/route/route.log)
	$(ECO_SPLICE) --rewired $(ECO_DIR)/rewire/$(TOP).def --routed $(ECO_DIR)/route/routed.def --out $(ECO_DIR)/route/spliced.def
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) $(PNR_RUN) flow/eco_mend.tcl,$(ECO_DIR)/route/mend.log)
	$(ECO_SPLICE) --replace --rewired $(ECO_DIR)/route/spliced.def --routed $(ECO_DIR)/route/mended.def --out $@

$(ECO_DIR)/final/inputs.md5: flow/eco_final.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(ECO_DIR)/route/$(TOP).def FORCE
	$(call stamp,$(PNR_VT) $(PNR_CORNER) $(HOLD_CORNER) $(THREADS))

$(ECO_FINAL): $(ECO_DIR)/final/inputs.md5
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) $(PNR_RUN) flow/eco_final.tcl,$(ECO_DIR)/final/final.log)
	@grep -E '^(routing violations|antenna violations|slack)' $(ECO_DIR)/final/final.log

$(ECO_DIR)/final/$(TOP).v $(ECO_DIR)/final/$(TOP).spef $(ECO_DIR)/final/$(TOP).def: $(ECO_FINAL) ;

$(ECO_DIR)/final/$(TOP).gds: $(ECO_FINAL) flow/klayout_tech.py
	python3 flow/klayout_tech.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(ECO_DIR)/final/klayout.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DIR)/final/$(TOP).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO_DIR)/final/gds.log)

# LAYERS THAT THE ECO CHANGES
# Each net's wiring in the final DEF against release 1.4, segment by segment
eco-layers: $(ECO_FINAL) flow/eco_layers.py
	python3 flow/eco_layers.py --start $(ECO_START)/$(TOP).def --eco $(ECO_DIR)/final/$(TOP).def \
	  --plan $(ECO_PLAN)/plan.json > $(ECO_DIR)/final/layers.txt || { cat $(ECO_DIR)/final/layers.txt; exit 1; }
	@cat $(ECO_DIR)/final/layers.txt

# A copy of the plan without the merged bit must fail, since that net's pins changed
eco-layers-bad: $(ECO_FINAL) flow/eco_layers.py
	@mkdir -p $(ECO_DIR)/layers_bad
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); net = plan["taps"]["merged_bit9"]; \
	  plan["nets"].remove(net); json.dump(plan, open(sys.argv[2], "w")); print(net, "left out of the plan")' \
	  $(ECO_PLAN)/plan.json $(ECO_DIR)/layers_bad/plan.json
	! python3 flow/eco_layers.py --start $(ECO_START)/$(TOP).def --eco $(ECO_DIR)/final/$(TOP).def \
	  --plan $(ECO_DIR)/layers_bad/plan.json > $(ECO_DIR)/layers_bad/layers.txt 2>&1
	grep -F "connections changed on nets outside the plan" $(ECO_DIR)/layers_bad/layers.txt

eco-images: $(ECO_DIR)/routed.png

$(ECO_DIR)/routed.png: $(ECO_FINAL) flow/image.py
	python3 flow/image.py --def $(ECO_DIR)/final/$(TOP).def --lef $(CELL_LEFS) $(MACRO_LEFS) --width $(IMAGE_WIDTH) \
	  --spare-prefix $(SPARE_PREFIX) --out $@

# RESULTS AND EQUIVALENCE
# The ECO's layout is held to the same results as release 1.4, with the ECO's routing report,
# and proved equal to the patched RTL
eco-results: $(ECO_DIR)/results/results.rpt
	python3 flow/check_results.py --results $< --check-setup $(ECO_DIR)/results/check_setup.rpt \
	  --log $(ECO_DIR)/results/results.log --drc $(ECO_DIR)/final/drc.rpt --pending signoff/pending

$(ECO_DIR)/results/results.rpt: $(ECO_FINAL) flow/results.tcl
	@mkdir -p $(@D)
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) $(PNR_RUN) flow/results.tcl,$(ECO_DIR)/results/results.log)

# The flag register keeps its spare's name in the layout. In the compared copy of the netlist it
# takes the name that synthesis of the patched RTL gave it, so that the proof pairs it as it
# pairs every other register.
eco-equivalence: $(ECO_DIR)/final/$(TOP).v $(ECO_DIR)/synth/$(TOP).v $(ECO_SRC)/patched flow/eco_register_name.py
	rename=$$(python3 flow/eco_register_name.py --plan $(ECO_PLAN)/plan.json --synth $(ECO_DIR)/synth/$(TOP).v) || exit 1; \
	echo "renamed in the compared copy: $$rename"; \
	env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" EQUIVALENCE_RENAME="$$rename" $(EQUIVALENCE_RUN) $<

eco-early: $(ECO_FINAL)
	signoff run signoff/$(TOP)_eco.toml --early $(ECO_DIR)/final/$(TOP).def

# HAND-OFF VIEWS OF RELEASE 1.5
eco-handoff: $(ECO_FINAL) $(ECO_DIR)/final/$(TOP).gds
	$(MAKE) handoff HANDOFF_FINAL=$(ECO_DIR)/final HANDOFF_DIR=build/handoff_eco

# CONTINUOUS INTEGRATION OF THE ECO
# The patched bench, its check seen to fail on the release 1.4 RTL and its mutants, sign-off's
# function checks of the patched design, the ECO through its routing, its results and layers,
# the floorplan check with the ECO plan, its netlist proved equal to the patched RTL, and its
# early sign-off.
eco-ci:
	$(MAKE) eco-src eco-bench eco-bench-bad eco-mutants
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench
	$(MAKE) eco-synth eco-route eco-gds eco-layers eco-layers-bad eco-results
	$(MAKE) check-floorplan $(ECO_CHECK_VARS)
	$(MAKE) eco-equivalence
	signoff run signoff/$(TOP)_eco.toml --early $(ECO_DIR)/final/$(TOP).def

# SIGN-OFF OF RELEASE 1.5
# The ECO's layout, its hand-off views and sign-off, and the project's checks on it
eco-signoff:
	$(MAKE) eco-src eco-synth eco-route eco-gds eco-images eco-layers eco-handoff
	@status=0; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# PROJECT CHECKS ON THE ECO LAYOUT
# The checks read the ECO's final folder and plan, and the patched sources. The placed DEF, the
# floorplan and the spares' insertion stay those of release 1.4.
ECO_CHECK_VARS = CHECK_FINAL=$(ECO_DIR)/final CHECK_DIR=$(ECO_DIR)/checks CHECK_ECO_PLAN=$(ECO_PLAN)/plan.json \
  CHECK_SOURCES=$(ECO_SRC)

.PHONY: eco-checks-bad-inputs

eco-checks: $(ECO_FINAL) $(ECO_SRC)/patched
	@failed=""; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-floorplan $(ECO_CHECK_VARS) || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

eco-checks-bad-inputs: $(ECO_FINAL) $(ECO_SRC)/patched
	$(MAKE) checks-eco-bad-inputs $(ECO_CHECK_VARS)
