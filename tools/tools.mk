# Synthesis: gatesyn, driven by its own Tcl script
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan to the final layout and the hand-off views: laypnr, which runs the flow's OpenROAD Tcl
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# The tree builder's call, whose bound on skew is laypnr's own option
CLOCK_TREE_TCL := tools/clock_tree.tcl
export CLOCK_TREE_TCL

# Equivalence: gatesyn writes the reference from the RTL, eqcheck proves the final netlist against it
EQUIVALENCE_RUN = tools/eqcheck.sh
EQCHECK_BUDGET := 900
export EQCHECK_BUDGET
