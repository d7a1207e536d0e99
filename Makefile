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

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS
export SYNTH_VT SYNTH_CORNER PNR_VT PNR_CORNER RTL_FILES SDC_FUNC SYNTH_DIR NETLIST
export BUILD_DIR FLOW_DIR TAP_DISTANCE PLACE_DENSITY SCAN_CHAINS SCAN_EN_FANOUT

.PHONY: synth floorplan place check-floorplan early clean FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/pdn/$(TOP).odb
place: $(PLACED_DEF)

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
@$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.md5: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_CORNER) $(MACROS) $(THREADS))

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call run_logged,$(SYNTH_RUN),$(SYNTH_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# FLOORPLAN
# floorplan.py stops the flow when synthesis gave more than MAX_CELLS cells
FLOORPLAN_SETTINGS := $(UTILIZATION) $(ASPECT) $(CORE_MARGIN) $(PAIR_WIDTH) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_LAYER) $(PIN_PITCH) $(MAX_CELLS)

$(BUILD_DIR)/floorplan/inputs.md5: $(NETLIST) flow/floorplan.py flow/pin_order.txt flow/floorplan.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS) $(PNR_VT) $(PNR_CORNER))

$(BUILD_DIR)/floorplan/$(TOP).odb: $(BUILD_DIR)/floorplan/inputs.md5
	python3 flow/floorplan.py --cells $(SYNTH_DIR)/cells.rpt --max-cells $(MAX_CELLS) --macro-lef $(MACRO_LEFS) \
	  --pin-order flow/pin_order.txt --utilization $(UTILIZATION) --aspect $(ASPECT) --core-margin $(CORE_MARGIN) \
	  --pair-width $(PAIR_WIDTH) --macro-halo $(MACRO_HALO) --tap-distance $(TAP_DISTANCE) \
	  --pin-layer $(PIN_LAYER) --pin-pitch $(PIN_PITCH) --out $(BUILD_DIR)/floorplan
	$(call run_logged,$(PNR_RUN) flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(BUILD_DIR)/floorplan/plan.tcl $(BUILD_DIR)/floorplan/plan.json: $(BUILD_DIR)/floorplan/$(TOP).odb ;

# LAYOUT STAGES
# Each stage reads the database of the stage before it and writes its own .odb and .def.
define layout_stage
$(BUILD_DIR)/$(1)/inputs.md5: flow/$(1).tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(BUILD_DIR)/floorplan/plan.tcl $(BUILD_DIR)/$(2)/$(TOP).odb FORCE
	$$(call stamp,$(3) $(PNR_VT) $(PNR_CORNER) $(THREADS))

$(BUILD_DIR)/$(1)/$(TOP).odb: $(BUILD_DIR)/$(1)/inputs.md5
	$$(call run_logged,$$(PNR_RUN) flow/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log)
endef

$(eval $(call layout_stage,macros,floorplan,))
$(eval $(call layout_stage,pins,macros,))
$(eval $(call layout_stage,tapcell,pins,$(TAP_DISTANCE)))
$(eval $(call layout_stage,pdn,tapcell,))
$(eval $(call layout_stage,scan_swap,pdn,))
$(eval $(call layout_stage,global_place,scan_swap,$(PLACE_DENSITY)))
$(eval $(call layout_stage,scan_stitch,global_place,$(SCAN_CHAINS) $(SCAN_EN_FANOUT)))
$(eval $(call layout_stage,resize,scan_stitch,))
$(eval $(call layout_stage,detail_place,resize,))

$(PLACED_DEF): $(BUILD_DIR)/detail_place/$(TOP).odb
	@grep -E 'worst slack|tns|Design area' $(BUILD_DIR)/detail_place/summary.rpt

# CHECKS
check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --plan $(BUILD_DIR)/floorplan/plan.json \
	  --pin-order flow/pin_order.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --utilization $(UTILIZATION) \
	  --chains $(SCAN_CHAINS) --routing-settings flow/rc.tcl --max-layer M7

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(foreach s,macros pins tapcell pdn scan_swap global_place scan_stitch resize detail_place,$(BUILD_DIR)/$(s))
