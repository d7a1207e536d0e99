# DESIGN
TOP          := qrd_engine
LANES        := 8
THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS       := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# SYNTHESIS
# Vt flavours in the order of the kit's tags (L = LVT, R = RVT, SL = SLVT)
SYNTH_VT     := L R
SYNTH_CORNER := SS
MAX_CELLS    := 110000

# LAYOUT
# Placement and repair see the same flavours as synthesis, at the slow corner
PNR_VT       := L R
PNR_CORNER   := SS
CELL_LEFS    := $(foreach vt,$(sort $(SYNTH_VT) $(PNR_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# FLOORPLAN
UTILIZATION  := 0.63
ASPECT       := 1.5
CORE_MARGIN  := 1.35
PAIR_WIDTH   := 50.0
MACRO_HALO   := 1.08
TAP_DISTANCE := 25
PIN_LAYER    := M5
PIN_PITCH    := 0.096

# PLACEMENT
PLACE_DENSITY := 0.70
SCAN_CHAINS   := 16
SCAN_EN_FANOUT := 32
