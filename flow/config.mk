# DESIGN
TOP          := qrd_engine
LANES        := 8
# clk_core's period in ps for synthesis and layout. The layout stages always run at FLOW_PERIOD.
# PERIOD is the period of the reports, which make's command line may set to read a layout at
# another period.
FLOW_PERIOD  := 909
PERIOD       := $(FLOW_PERIOD)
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
SYNTH_PERIOD := $(FLOW_PERIOD)
MAX_CELLS    := 110000

# Register groups that share an enable are clocked through a gate of their own. A gate drives at
# most eight flops, without a buffer behind it, and a group under four bits keeps its multiplexer.
CLOCK_GATE_CELL     := ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN_BITS := 4
CLOCK_GATE_MAX_BITS := 8

# Groups whose enable is high in 75% or more of the throughput run's cycles keep their
# multiplexer, since a gate there costs about as much clock power as it saves (flow note)
CLOCK_GATE_EXCEPT := g_lane*.u_lane.u_fma.* g_lane*.u_lane.operand_* g_lane*.u_lane.tag_* \
  g_lane*.u_lane.update_* u_reflector.v_out u_sequencer.cycle u_sequencer.remaining \
  u_stream.u_egress.m_axis_tdata u_stream.u_egress.nrhs_last u_stream.u_egress.nrhs_zero \
  u_stream.u_egress.overflow u_stream.u_egress.p_last u_stream.u_egress.perm_captured \
  u_stream.u_egress.q_pair_last u_stream.u_egress.r_pair_last u_stream.u_egress.rank \
  u_stream.u_egress.rank_last u_stream.u_egress.rank_zero

# The egress queue's read pointer keeps its multiplexer, because its enable comes from
# m_axis_tready through logic alone. A gate's enable is timed against the gate's own clock, which
# arrives ahead of the registers, so the port's budget would shrink with the clock tree.
CLOCK_GATE_EXCEPT += u_stream.u_egress.u_queue.read_pointer

# LAYOUT
# Placement and repair add SLVT to the flavours of synthesis, at the slow corner. The flavours
# share their footprints, so a swap to SLVT costs no area, and the check of the SLVT share holds
# the count to the specification's limit.
PNR_VT       := L R SL
PNR_CORNER   := SS
CELL_LEFS    := $(foreach vt,$(sort $(SYNTH_VT) $(PNR_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# FLOORPLAN
# spine: the shared units in the spine between the pairs. bands: the shared units in a band along
# the south edge and the spine, each lane held to the rows below its own memory column and its
# half of the pair's channel.
FLOORPLAN    := bands
UTILIZATION  := 0.63
# The die, frozen at RTL freeze; a smaller netlist lowers the utilization inside it
OUTLINE      := 256.068 171.450
ASPECT       := 1.5
CORE_MARGIN  := 1.35
# Each pair is 5 um wider than the 50 um that its two memory columns and channel need, so that the
# core's width beyond four such pairs (53.4 um at eight lanes) goes to the lanes' rows and channels
# and leaves the spine about as wide as the pin field and the spine's units need (floorplan note)
PAIR_WIDTH   := 55.0
MACRO_HALO   := 1.08
TAP_DISTANCE := 25
PIN_LAYER    := M5
PIN_PITCH    := 0.096

# PLACEMENT
PLACE_DENSITY := 0.70
SCAN_CHAINS   := 16
SCAN_EN_FANOUT := 32

# SPARE CELLS
# Clusters of one mix, each two rows high, spread so that no row point lies farther than
# SPARE_DISTANCE um (Manhattan) from a cluster's centre. The mix and the distance are derived in
# the floorplan note.
SPARE_PREFIX   := spare_
SPARE_DISTANCE := 20
SPARE_TIE      := TIELOx1_ASAP7_75t_R
SPARE_MIX      := nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 and2:AND2x2_ASAP7_75t_L:1 \
  or2:OR2x2_ASAP7_75t_L:1 aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 xor2:XOR2x1_ASAP7_75t_L:1 \
  mux:AO22x1_ASAP7_75t_L:1 inv:INVx2_ASAP7_75t_L:2 buf:BUFx4_ASAP7_75t_L:1 delay:BUFx2_ASAP7_75t_R:1 \
  flop:SDFHx1_ASAP7_75t_R:1 fastflop:SDFHx4_ASAP7_75t_L:1

# REPAIR AFTER THE STITCH
# The clock gates move to a row this far north of the core's bottom edge. Every port meets the
# logic through one buffer. scan_en gets a stronger one at the root of its tree, and that tree
# is repaired to 20% under the slew limit to leave room for routing.
CLOCK_GATE_RISE     := 12.0
PORT_BUFFER         := BUFx4_ASAP7_75t_L
SCAN_EN_BUFFER      := BUFx16f_ASAP7_75t_L
SCAN_EN_SLEW_MARGIN := 20

# CLOCK TREE
# From the tree on, hold is repaired at FF beside setup at SS
HOLD_CORNER      := FF
CTS_BUFFER_SIZES := 4 8 12
CTS_MAX_SKEW     := 40
CTS_CLUSTER_SIZE := 16
CTS_CLUSTER_DIAMETER := 20
CTS_MEMORY_BUFFER := 16f
# The tree is built to 40 ps of slew at its pins, half the limit. At eight lanes a tree built to the
# limit spread its register clock pins over 69.8 ps at SS, 14 ps of it the gap between the early
# and late slews, and the register gates at its leaves were slow (flow note, Clock tree).
CTS_MAX_SLEW     := 40
HOLD_MARGIN      := 5

# ECO ON THE ROUTED DATABASE
# Hold at the fast corner is repaired once more on the extracted routes, to this margin in ps
ECO_HOLD_MARGIN := 12
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_HOLD_ROUNDS := 6

# ROUTING
ROUTE_ADJUST_LOW  := 0.30
ROUTE_ADJUST_HIGH := 0.15
