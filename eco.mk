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
  eco-checks eco-early eco-ci eco-signoff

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
