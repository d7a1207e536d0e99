# RELEASE 1.1 ECO
# Release 1.1 is the routed 1.0 database with the egress data gated to zero outside a transfer.
# The RTL and bench changes are patches in eco/, applied to a copy under the build folder, so
# the 1.0 sources and scripts rebuild the 1.0 database unchanged. The ECO starts from the 1.0
# database after its hold repair and before fill.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START   := $(BUILD_DIR)/eco/$(TOP).odb
ECO_FINAL   := $(ECO_DIR)/final/$(TOP).odb
ECO_SOURCES := $(RTL_FILES) $(sort $(shell find tb -type f))

# The new cells: one AND gate a data bit, an inverter at the root of the valid signal, and one
# buffer for each group of gates
ECO_GATE          := AND2x2_ASAP7_75t_R
ECO_VALID_ROOT    := INVx3_ASAP7_75t_R
ECO_VALID_BUFFER  := BUFx4_ASAP7_75t_R
ECO_VALID_GROUPS  := 8
export ECO_GATE ECO_VALID_ROOT ECO_VALID_BUFFER ECO_VALID_GROUPS

.PHONY: eco-ci eco-src eco-synth eco-route eco-final eco-gds eco-images eco-results eco-equivalence eco-handoff eco-checks

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/synth/$(TOP).v
eco-route: $(ECO_DIR)/eco/$(TOP).odb
eco-final: $(ECO_FINAL)
eco-gds: $(ECO_DIR)/final/$(TOP).gds

include eco/bench.mk

# PATCHED SOURCES
$(ECO_SRC)/inputs.md5: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO's netlist with this one, and the equivalence proof reads its stages
$(ECO_DIR)/synth/inputs.md5: $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_CORNER) $(MACROS) $(THREADS))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.md5
	$(call run_logged,env SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN),$(ECO_DIR)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_DIR)/synth/synth.log

# ECO ON THE ROUTED DATABASE
$(ECO_DIR)/eco/inputs.md5: flow/eco_egress.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(ECO_START) FORCE
	$(call stamp,$(ECO_GATE) $(ECO_VALID_ROOT) $(ECO_VALID_BUFFER) $(ECO_VALID_GROUPS) $(PNR_VT) $(PNR_CORNER) $(HOLD_CORNER) $(THREADS))

$(ECO_DIR)/eco/$(TOP).odb: $(ECO_DIR)/eco/inputs.md5
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(PNR_RUN) flow/eco_egress.tcl,$(ECO_DIR)/eco/eco.log)

# FILL AND THE FINAL DATABASE
# The final stage of the 1.0 flow, run on the ECO's folder
$(ECO_DIR)/final/inputs.md5: flow/final.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(ECO_DIR)/eco/$(TOP).odb FORCE
	$(call stamp,$(PNR_VT) $(PNR_CORNER) $(HOLD_CORNER) $(THREADS))

$(ECO_FINAL): $(ECO_DIR)/final/inputs.md5
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) $(PNR_RUN) flow/final.tcl,$(ECO_DIR)/final/final.log)

$(ECO_DIR)/final/$(TOP).v $(ECO_DIR)/final/$(TOP).spef $(ECO_DIR)/final/$(TOP).def: $(ECO_FINAL) ;

$(ECO_DIR)/final/$(TOP).gds: $(ECO_FINAL) flow/klayout_tech.py
	python3 flow/klayout_tech.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(ECO_DIR)/final/klayout.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DIR)/final/$(TOP).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO_DIR)/final/gds.log)

eco-images: $(ECO_DIR)/routed.png

$(ECO_DIR)/routed.png: $(ECO_FINAL) flow/image.py
	python3 flow/image.py --def $(ECO_DIR)/final/$(TOP).def --lef $(CELL_LEFS) $(MACRO_LEFS) --width $(IMAGE_WIDTH) --out $@

# RESULTS AND EQUIVALENCE
# The ECO's layout is held to the same results as the 1.0 layout, with the ECO's routing
# report, and proved equal to the patched RTL
eco-results: $(ECO_DIR)/results/results.rpt
	python3 flow/check_results.py --results $< --check-setup $(ECO_DIR)/results/check_setup.rpt \
	  --log $(ECO_DIR)/results/results.log --drc $(ECO_DIR)/eco/drc.rpt --pending signoff/pending

$(ECO_DIR)/results/results.rpt: $(ECO_FINAL) flow/results.tcl
	@mkdir -p $(@D)
	$(call run_logged,env BUILD_DIR=$(ECO_DIR) $(PNR_RUN) flow/results.tcl,$(ECO_DIR)/results/results.log)

eco-equivalence: $(ECO_DIR)/final/$(TOP).v $(ECO_DIR)/synth/$(TOP).v
	env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(EQUIVALENCE_RUN) $<

# HAND-OFF AND CHECKS OF RELEASE 1.1
eco-handoff: $(ECO_FINAL) $(ECO_DIR)/final/$(TOP).gds
	$(MAKE) handoff HANDOFF_FINAL=$(ECO_DIR)/final

eco-checks: $(ECO_FINAL)
	$(MAKE) checks CHECK_FINAL=$(ECO_DIR)/final CHECK_DIR=build/checks_eco

# CONTINUOUS INTEGRATION OF THE ECO
# The patched bench, and its check seen to fail on the 1.0 RTL, sign-off's function checks of the
# patched design, the ECO through its detailed routing and fill, its results, its early sign-off,
# and its netlist proved equal to the patched RTL
eco-ci:
	$(MAKE) eco-src eco-bench eco-bench-bad
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench
	$(MAKE) eco-synth eco-final eco-results eco-equivalence
	signoff run signoff/$(TOP)_eco.toml --early $(ECO_DIR)/final/$(TOP).def
