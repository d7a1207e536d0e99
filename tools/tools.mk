# Synthesis: gatesyn, driven by its own Tcl script
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan to detailed placement: laypnr, which runs the flow's OpenROAD Tcl
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)
