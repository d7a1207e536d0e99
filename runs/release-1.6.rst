Release 1.6
===========

Release 1.6 is a new base-layer layout of the engine with the dropped flag in the sources.
The RTL, model, bench and cases took release 1.5's patches in one commit (6e31433), the
release 1.5 ECO level left the tree, and the block was laid out again on the outline,
floorplan, pin order, power grid, clock structure and spare plan of release 1.4. Two
findings of the release 1.5 review went into the same respin: two spare flops hung 33 um
from their leaf's nearest register, and ``m_axis_tready`` reached a register clock gate's
enable. The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 1c569f1 with an empty build folder, 56.6 minutes for the one level. Its final DEF
equals that of the working build of the same sources (MD5 ``d6d1c10189f9cd58d1b598ab404e9ec7``).

Trials
------

The first layout of the folded sources (working build, commit 6e31433) met timing, +18.0 ps
at SS and +12.0 ps at FF in the flow's timer, but failed the floorplan check::

   stream unit: median register x 163.7 um, pin field 103.2 to 131.8 um
   FAIL the stream unit's median register x 163.7 um lies outside the pin field

Synthesis gave the same netlist as release 1.5's synthesis of its patched RTL (68,250 cells in
the flow's count, against 67,708 for release 1.4), and global placement, which holds the lanes
to their zones and nothing else in the band, put the stream unit east of the pins with the
sequencer in its place. Release 1.4's own median, 104.5 um, had been only 1.3 um inside the
field. We fenced the stream unit over the pin field during global placement, as the lanes are
fenced, with a zone sized from its area (floorplan note, Bands plan). A trial of
the fence alone on that netlist gave a median of 120.5 um, +28.9 ps at SS and +12.0 ps at FF.

On the same first layout the clock tree stage with the new leaf rule stopped on eight spare
flops (``lane1_9``, ``lane2_9``, ``lane3_9``, ``band_9``) whose registers within 20 um were all
behind register clock gates. With the stream fence, every flop had a qualifying leaf, the
farthest at 11.34 um. A spares stage that moves clusters near permitted registers was tried
as well. It needed 76 clusters, four of them without flops, so it was not adopted, and the
design review keeps the dependence on placement as RR-1.

The port rule failed on the first layout's synthesized and final netlists, and on those of
releases 1.4 and 1.5, with one path::

   FAIL port m_axis_tready reaches the enable of clock gate clockgate$_218 (u_stream.u_egress.u_queue.read_pointer)
     path: m_axis_tready -> input5608 (BUFx4 A->Y) -> _083534_ (INVx2) -> _083596_ (AND2x4) -> _090342_ (AO21x2) -> _090343_ (INVx2) -> _090344_ (OR2x2) -> clockgate$_218/ENA

The read pointer now keeps its multiplexer. On the unfenced trial the gate's clock arrived
about 40 ps ahead of the pointer's flops with a 50 ps enable setup, so the enable path had
+161.4 ps and the data-pin path now has +99.7 ps, timed against the flops' own clock. The
read-pointer change alone gave +15.1 ps at SS.

Verdicts
--------

From the run's log::

   VIEWS PASS
   OPEN  mutants      1 of 2 items passed, 779 s
   PASS  gatesim      24 of 24 items passed, 2134 s
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 46.6/295.0 60/380
   CHECK utilization PASS 0.6829 0.63
   CHECK slvt_share PASS 0.0000 0.25
   CHECK idle_power PASS 0.0904 0.15
   CHECK turnaround PASS 6 8
   stream unit: median register x 118.5 um, pin field 103.2 to 131.8 um
   spare flop leaves: 138 flops on a leaf with a functional register, nearest register up to 11.34 um (spare_lane3_9_fastflop_0 on clknet_leaf_79__018159_), reach 20 um
   floorplan check: 53863 passed, 0 failed
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   PORT SLACK ports 6 timed 6
   4 killed, 0 survived

The one open item is the control mutants, 13 of 20 against a bar of 14, the same draw and
survivors as every release. The flag's four mutants were killed by the runs of release 1.5.

Before and after
----------------

Sign-off's figures unless marked. Release 1.5's are those of its ECO level, whose cells are
release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - cells in synthesis (sign-off), register clock gates
     - 68,232 (the patched RTL; 67,690 for release 1.4), 1,246
     - 67,204, 1,243
   * - cells in the final layout, fill and taps apart (sign-off)
     - 78,197
     - 77,149
   * - worst setup at SS, func
     - +25.9 ps, ``g_lane[2].u_lane.u_fma.s1_subtract`` to ``s2_magnitude[27]``
     - +21.0 ps, ``g_lane[3].u_lane.operand_a[23]`` to ``u_fma.s1_addend_sticky``
   * - worst setup at SS, shift
     - +2,547.5 ps
     - +2,538.8 ps
   * - worst hold at FF, both modes
     - +10.7 ps, ``g_lane[1].u_lane.partial[3][0]`` to ``operand_c[14]``
     - +10.9 ps, ``g_lane[2].u_lane.norm_sum[10][3]`` to ``stage0_part[0]``
   * - skew and insertion at SS (sign-off)
     - 33.8 ps, 269.3 ps
     - 31.3 ps, 273.8 ps
   * - skew and latest insertion at SS, all sinks and functional registers (own check)
     - 50.5 ps, 293.9 ps; 50.4 ps, 293.8 ps
     - 46.6 ps, 295.0 ps; 46.6 ps, 295.0 ps
   * - worst clock-tree slew at SS (own check)
     - 66.2 ps
     - 53.8 ps, at ``g_lane[0].u_lane.scale[1][4]``
   * - utilization, placed (own check) and final (sign-off)
     - 68.3%, 69.6%
     - 68.3%, 69.3%
   * - hold buffers, by the clock tree, global route and hold ECO stages
     - 1,793, 1,706, 170
     - 1,377, 1,531, 87
   * - power at TT, full load: all, standard cells, memories, spares
     - 145.27 mW, 32.62, 112.65, 0.23
     - 145.40 mW, 32.78, 112.63, 0.23
   * - idle power against full load (own check)
     - 9.15%
     - 9.04%
   * - static IR drop, VDD and VSS, both at the norm store's pins (105.5, 88.1 to 88.5) um
     - 1.925%, 2.219%
     - 1.925%, 2.219%
   * - spare flops' distance to their leaf's nearest register, largest
     - 33.48 um (two beyond 20 um)
     - 11.34 um (125 within 5 um, 136 within 10 um, all within 15 um)
   * - input ports reaching a gate enable
     - ``m_axis_tready``, +134.9 ps at the enable
     - none
   * - scan chains
     - 13 of 1,063 and 3 of 1,062, 17,005 flops, flag register (a spare) on chain 12
     - 13 of 1,063 and 3 of 1,062, 17,005 flops, flag register on chain 9 (140th from
       ``scan_in[9]``)
   * - wire, vias
     - 599,345 um, 846,146
     - 611,763 um, 837,468
   * - router DRC, antenna, sign-off DRC and LVS
     - 0, 0, clean
     - 0, 0, clean

Setup is 4.9 ps lower and sits in a lane FMA again. The power grid, the memories and the
port registers' places are those of release 1.4, so IR and power hardly moved. The new tree
has 119 more buffers (1,127 against 1,008), and its worst slew is 12.4 ps lower.

Input ports at SS, worst setup slack to the first register (``make port-slack``; release 1.5
measured on its final database with the same report):

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.5
     - Release 1.6
     - Endpoint in release 1.6
   * - ``m_axis_tready``
     - +42.4 ps (to ``u_queue.count[3]``), +134.9 ps to the read pointer gate's enable
     - +32.2 ps
     - ``u_stream.u_egress.u_queue.count[3]``
   * - ``rst_n``
     - +391.3 ps
     - +395.9 ps
     - ``u_reset_sync.stage1``
   * - ``s_axis_tdata``
     - +235.5 ps
     - +216.6 ps
     - ``u_stream.u_ingress.in_data[27]``
   * - ``s_axis_tlast``
     - +257.8 ps
     - +233.2 ps
     - ``u_stream.u_ingress.in_last``
   * - ``s_axis_tvalid``
     - +254.9 ps
     - +238.1 ps
     - ``u_stream.u_ingress.in_valid``
   * - ``scan_in``
     - +290.3 ps
     - +269.0 ps
     - ``u_stream.u_egress.m_axis_tdata[26]`` (scan input)

``m_axis_tready``'s worst path ends at the queue's count, not at the read pointer, in both
releases, and it lost 10.2 ps with the new placement. The ingress ports lost 17 to 25 ps with
it, and every port keeps more than 30 ps.
``scan_en`` is held at 0 in func and has no path.

Spare flops
-----------

Each spare flop's leaf and the distance from the flop to the nearest functional register on
that leaf, from the floorplan check of the run (``build/checks/floorplan/spare_leaves.txt``,
largest first: distance in um, flop, leaf, domain)::

    11.34  spare_lane3_9_fastflop_0   clknet_leaf_79__018159_    g_lane[3].u_lane_clock_gate.u_icg
    11.07  spare_lane3_9_flop_0       clknet_leaf_79__018159_    g_lane[3].u_lane_clock_gate.u_icg
     7.24  spare_lane0_1_flop_0       clknet_leaf_111__018162_   g_lane[0].u_lane_clock_gate.u_icg
     6.97  spare_lane0_1_fastflop_0   clknet_leaf_111__018162_   g_lane[0].u_lane_clock_gate.u_icg
     6.48  spare_lane2_4_fastflop_0   clknet_leaf_41__018160_    g_lane[2].u_lane_clock_gate.u_icg
     6.37  spare_lane0_9_fastflop_0   clknet_leaf_76__018162_    g_lane[0].u_lane_clock_gate.u_icg
     6.21  spare_lane2_4_flop_0       clknet_leaf_41__018160_    g_lane[2].u_lane_clock_gate.u_icg
     6.10  spare_lane0_9_flop_0       clknet_leaf_76__018162_    g_lane[0].u_lane_clock_gate.u_icg
     5.72  spare_spine_3_flop_0       clknet_leaf_69__018163_    u_reflector_clock_gate.u_icg
     5.45  spare_spine_3_fastflop_0   clknet_leaf_69__018163_    u_reflector_clock_gate.u_icg
     5.40  spare_lane0_8_fastflop_0   clknet_leaf_72__018162_    g_lane[0].u_lane_clock_gate.u_icg
     5.13  spare_lane0_8_flop_0       clknet_leaf_72__018162_    g_lane[0].u_lane_clock_gate.u_icg
     5.08  spare_band_6_fastflop_0    clknet_leaf_121_clk_core   free
     4.97  spare_lane2_9_fastflop_0   clknet_leaf_56__018160_    g_lane[2].u_lane_clock_gate.u_icg
     4.86  spare_lane0_5_fastflop_0   clknet_leaf_108__018162_   g_lane[0].u_lane_clock_gate.u_icg
     4.81  spare_band_6_flop_0        clknet_leaf_121_clk_core   free
     4.70  spare_lane2_9_flop_0       clknet_leaf_56__018160_    g_lane[2].u_lane_clock_gate.u_icg
     4.59  spare_lane0_5_flop_0       clknet_leaf_108__018162_   g_lane[0].u_lane_clock_gate.u_icg
     4.37  spare_lane0_7_fastflop_0   clknet_leaf_48__018162_    g_lane[0].u_lane_clock_gate.u_icg
     4.27  spare_band_4_fastflop_0    clknet_leaf_54__018158_    u_normpivot_clock_gate.u_icg
     4.21  spare_lane1_7_flop_0       clknet_leaf_67__018161_    g_lane[1].u_lane_clock_gate.u_icg
     4.10  spare_lane0_7_flop_0       clknet_leaf_48__018162_    g_lane[0].u_lane_clock_gate.u_icg
     4.10  spare_lane1_7_fastflop_0   clknet_leaf_67__018161_    g_lane[1].u_lane_clock_gate.u_icg
     4.00  spare_band_4_flop_0        clknet_leaf_54__018158_    u_normpivot_clock_gate.u_icg
     3.51  spare_band_11_fastflop_0   clknet_leaf_20__018158_    u_normpivot_clock_gate.u_icg
     3.46  spare_lane3_8_fastflop_0   clknet_leaf_75__018159_    g_lane[3].u_lane_clock_gate.u_icg
     3.24  spare_band_11_flop_0       clknet_leaf_20__018158_    u_normpivot_clock_gate.u_icg
     3.19  spare_lane0_4_fastflop_0   clknet_leaf_86__018162_    g_lane[0].u_lane_clock_gate.u_icg
     3.19  spare_lane3_8_flop_0       clknet_leaf_75__018159_    g_lane[3].u_lane_clock_gate.u_icg
     3.02  spare_lane2_3_flop_0       clknet_leaf_80__018160_    g_lane[2].u_lane_clock_gate.u_icg
     3.02  spare_band_0_fastflop_0    clknet_leaf_68_clk_core    free
     3.02  spare_spine_0_flop_0       clknet_leaf_60__018158_    u_normpivot_clock_gate.u_icg
     3.02  spare_lane1_0_fastflop_0   clknet_leaf_80__018161_    g_lane[1].u_lane_clock_gate.u_icg
     3.02  spare_lane1_0_flop_0       clknet_leaf_82__018161_    g_lane[1].u_lane_clock_gate.u_icg
     3.02  spare_lane1_4_fastflop_0   clknet_leaf_49__018161_    g_lane[1].u_lane_clock_gate.u_icg
     2.97  spare_lane0_3_flop_0       clknet_leaf_56__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.97  spare_lane0_3_fastflop_0   clknet_leaf_54__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.92  spare_lane0_4_flop_0       clknet_leaf_86__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.86  spare_lane3_6_flop_0       clknet_leaf_65__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.86  spare_lane3_7_flop_0       clknet_leaf_66__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.81  spare_lane0_0_fastflop_0   clknet_leaf_69__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.81  spare_band_18_flop_0       clknet_leaf_95__018163_    u_reflector_clock_gate.u_icg
     2.75  spare_lane2_3_fastflop_0   clknet_leaf_80__018160_    g_lane[2].u_lane_clock_gate.u_icg
     2.75  spare_spine_0_fastflop_0   clknet_leaf_60__018158_    u_normpivot_clock_gate.u_icg
     2.75  spare_band_0_flop_0        clknet_leaf_68_clk_core    free
     2.75  spare_lane1_4_flop_0       clknet_leaf_49__018161_    g_lane[1].u_lane_clock_gate.u_icg
     2.59  spare_lane3_6_fastflop_0   clknet_leaf_67__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.59  spare_lane3_7_fastflop_0   clknet_leaf_66__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.59  spare_band_19_flop_0       clknet_leaf_115__018163_   u_reflector_clock_gate.u_icg
     2.54  spare_lane0_0_flop_0       clknet_leaf_69__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.54  spare_band_18_fastflop_0   clknet_leaf_95__018163_    u_reflector_clock_gate.u_icg
     2.54  spare_lane3_4_flop_0       clknet_leaf_41__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.48  spare_band_14_fastflop_0   clknet_leaf_37_clk_core    free
     2.48  spare_band_17_fastflop_0   clknet_leaf_127_clk_core   free
     2.38  spare_lane3_2_flop_0       clknet_leaf_58__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.32  spare_lane1_8_flop_0       clknet_leaf_71__018161_    g_lane[1].u_lane_clock_gate.u_icg
     2.32  spare_band_19_fastflop_0   clknet_leaf_115__018163_   u_reflector_clock_gate.u_icg
     2.27  spare_lane3_4_fastflop_0   clknet_leaf_41__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.21  spare_band_14_flop_0       clknet_leaf_37_clk_core    free
     2.21  spare_band_17_flop_0       clknet_leaf_127_clk_core   free
     2.16  spare_spine_1_fastflop_0   clknet_leaf_84_clk_core    free
     2.16  spare_lane0_2_fastflop_0   clknet_leaf_68__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.16  spare_spine_1_flop_0       clknet_leaf_89_clk_core    free
     2.11  spare_lane3_2_fastflop_0   clknet_leaf_58__018159_    g_lane[3].u_lane_clock_gate.u_icg
     2.05  spare_lane0_6_fastflop_0   clknet_leaf_44__018162_    g_lane[0].u_lane_clock_gate.u_icg
     2.05  spare_lane1_8_fastflop_0   clknet_leaf_71__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.89  spare_lane0_2_flop_0       clknet_leaf_68__018162_    g_lane[0].u_lane_clock_gate.u_icg
     1.89  spare_lane2_6_fastflop_0   clknet_leaf_58__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.84  spare_band_9_flop_0        clknet_leaf_114__018163_   u_reflector_clock_gate.u_icg
     1.78  spare_lane0_6_flop_0       clknet_leaf_44__018162_    g_lane[0].u_lane_clock_gate.u_icg
     1.73  spare_band_1_flop_0        clknet_leaf_50_clk_core    free
     1.67  spare_lane2_8_fastflop_0   clknet_leaf_51__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.67  spare_spine_7_fastflop_0   clknet_leaf_41__018163_    u_reflector_clock_gate.u_icg
     1.62  spare_lane2_6_flop_0       clknet_leaf_58__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.62  spare_spine_7_flop_0       clknet_leaf_42__018163_    u_reflector_clock_gate.u_icg
     1.62  spare_lane1_3_fastflop_0   clknet_leaf_39__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.57  spare_band_15_flop_0       clknet_leaf_102_clk_core   free
     1.57  spare_band_9_fastflop_0    clknet_leaf_114__018163_   u_reflector_clock_gate.u_icg
     1.57  spare_lane3_1_fastflop_0   clknet_leaf_104__018159_   g_lane[3].u_lane_clock_gate.u_icg
     1.51  spare_lane1_6_fastflop_0   clknet_leaf_61__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.51  spare_spine_5_fastflop_0   clknet_leaf_22__018163_    u_reflector_clock_gate.u_icg
     1.51  spare_lane2_1_flop_0       clknet_leaf_75__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.46  spare_band_1_fastflop_0    clknet_leaf_50_clk_core    free
     1.46  spare_lane2_8_flop_0       clknet_leaf_51__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.40  spare_band_16_flop_0       clknet_leaf_117_clk_core   free
     1.35  spare_lane1_3_flop_0       clknet_leaf_39__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.35  spare_lane3_5_fastflop_0   clknet_leaf_117__018159_   g_lane[3].u_lane_clock_gate.u_icg
     1.30  spare_band_15_fastflop_0   clknet_leaf_102_clk_core   free
     1.30  spare_lane3_1_flop_0       clknet_leaf_104__018159_   g_lane[3].u_lane_clock_gate.u_icg
     1.24  spare_lane1_6_flop_0       clknet_leaf_61__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.24  spare_spine_5_flop_0       clknet_leaf_22__018163_    u_reflector_clock_gate.u_icg
     1.24  spare_lane2_1_fastflop_0   clknet_leaf_75__018160_    g_lane[2].u_lane_clock_gate.u_icg
     1.19  spare_band_7_fastflop_0    clknet_leaf_79__018163_    u_reflector_clock_gate.u_icg
     1.19  spare_lane1_5_fastflop_0   clknet_leaf_57__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.19  spare_band_2_fastflop_0    clknet_leaf_14__018158_    u_normpivot_clock_gate.u_icg
     1.13  spare_band_16_fastflop_0   clknet_leaf_117_clk_core   free
     1.08  spare_lane1_2_flop_0       clknet_leaf_100__018161_   g_lane[1].u_lane_clock_gate.u_icg
     1.08  spare_lane3_3_flop_0       clknet_leaf_111__018159_   g_lane[3].u_lane_clock_gate.u_icg
     1.08  spare_lane1_2_fastflop_0   clknet_leaf_97__018161_    g_lane[1].u_lane_clock_gate.u_icg
     1.08  spare_lane3_5_flop_0       clknet_leaf_117__018159_   g_lane[3].u_lane_clock_gate.u_icg
     0.97  spare_spine_2_fastflop_0   clknet_leaf_88__018158_    u_normpivot_clock_gate.u_icg
     0.92  spare_band_5_fastflop_0    clknet_leaf_51_clk_core    free
     0.92  spare_band_7_flop_0        clknet_leaf_79__018163_    u_reflector_clock_gate.u_icg
     0.92  spare_band_2_flop_0        clknet_leaf_14__018158_    u_normpivot_clock_gate.u_icg
     0.92  spare_lane1_5_flop_0       clknet_leaf_57__018161_    g_lane[1].u_lane_clock_gate.u_icg
     0.92  spare_lane2_7_fastflop_0   clknet_leaf_63__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.86  spare_band_13_flop_0       clknet_leaf_56__018158_    u_normpivot_clock_gate.u_icg
     0.86  spare_lane1_1_flop_0       clknet_leaf_40__018161_    g_lane[1].u_lane_clock_gate.u_icg
     0.86  spare_lane3_3_fastflop_0   clknet_leaf_111__018159_   g_lane[3].u_lane_clock_gate.u_icg
     0.86  spare_band_8_flop_0        clknet_leaf_90__018163_    u_reflector_clock_gate.u_icg
     0.86  spare_lane1_9_flop_0       clknet_leaf_78__018161_    g_lane[1].u_lane_clock_gate.u_icg
     0.81  spare_lane2_0_fastflop_0   clknet_leaf_30__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.81  spare_band_12_flop_0       clknet_leaf_47__018158_    u_normpivot_clock_gate.u_icg
     0.81  spare_spine_2_flop_0       clknet_leaf_88__018158_    u_normpivot_clock_gate.u_icg
     0.76  spare_lane3_0_fastflop_0   clknet_leaf_55__018159_    g_lane[3].u_lane_clock_gate.u_icg
     0.76  spare_lane2_2_flop_0       clknet_leaf_36__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.70  spare_lane2_7_flop_0       clknet_leaf_63__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.70  spare_spine_6_flop_0       clknet_leaf_37__018163_    u_reflector_clock_gate.u_icg
     0.65  spare_band_8_fastflop_0    clknet_leaf_90__018163_    u_reflector_clock_gate.u_icg
     0.65  spare_lane2_5_flop_0       clknet_leaf_90__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.65  spare_spine_4_fastflop_0   clknet_leaf_56__018163_    u_reflector_clock_gate.u_icg
     0.65  spare_spine_8_fastflop_0   clknet_leaf_48__018163_    u_reflector_clock_gate.u_icg
     0.65  spare_band_5_flop_0        clknet_leaf_51_clk_core    free
     0.65  spare_band_3_flop_0        clknet_leaf_38__018158_    u_normpivot_clock_gate.u_icg
     0.59  spare_lane1_9_fastflop_0   clknet_leaf_78__018161_    g_lane[1].u_lane_clock_gate.u_icg
     0.59  spare_band_13_fastflop_0   clknet_leaf_56__018158_    u_normpivot_clock_gate.u_icg
     0.59  spare_band_12_fastflop_0   clknet_leaf_47__018158_    u_normpivot_clock_gate.u_icg
     0.59  spare_lane1_1_fastflop_0   clknet_leaf_40__018161_    g_lane[1].u_lane_clock_gate.u_icg
     0.54  spare_lane2_0_flop_0       clknet_leaf_30__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.54  spare_band_10_flop_0       clknet_leaf_61_clk_core    free
     0.54  spare_spine_8_flop_0       clknet_leaf_48__018163_    u_reflector_clock_gate.u_icg
     0.49  spare_lane3_0_flop_0       clknet_leaf_55__018159_    g_lane[3].u_lane_clock_gate.u_icg
     0.49  spare_lane2_2_fastflop_0   clknet_leaf_36__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.43  spare_spine_6_fastflop_0   clknet_leaf_37__018163_    u_reflector_clock_gate.u_icg
     0.38  spare_spine_4_flop_0       clknet_leaf_56__018163_    u_reflector_clock_gate.u_icg
     0.38  spare_lane2_5_fastflop_0   clknet_leaf_90__018160_    g_lane[2].u_lane_clock_gate.u_icg
     0.38  spare_band_3_fastflop_0    clknet_leaf_38__018158_    u_normpivot_clock_gate.u_icg
     0.27  spare_band_10_fastflop_0   clknet_leaf_61_clk_core    free

Not run
-------

``signoff run --release``, which fails on the open mutants. The release 1.5 ECO level, which
left the tree; release 1.5 rebuilds from commit 41f6f3e.

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty ``HOME`` passed in 1,087 s (18.1 minutes) on
commit a82f482 and in 1,038 s (17.3 minutes) on commit 3256bd4, against the 30-minute aim,
with one level again (25.4 minutes with the ECO level in release 1.5). Both reached the same
routed layout as the release run (setup +12.76 ps and hold +12.01 ps in the flow's timer),
proved its netlist equal to the RTL and passed early sign-off. The commits after 1c569f1
change documents and records only.
