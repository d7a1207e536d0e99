Release 1.7
===========

Release 1.7 signs one layout at two speed grades: the existing level ``qrd_engine`` at
909 ps (1.1 GHz) and a new level ``qrd_engine_1200mhz`` at 833 ps (1.2 GHz), on the
release 1.6 outline, pins, pin order, memories, floorplan, power grid and spare plan. The flow
closes at 833 ps. The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 2e852cc with an empty build folder, 109 minutes for both levels and
the checks at both grades. Its final DEF equals that of the working build of the same sources
(MD5 ``a418347157f62bb959ad45f1d85e4d7e``).

Starting point
--------------

Before any change we timed the release 1.6 database (build of commit 1c569f1) at 833 ps:
the functional constraints with only the period changed, SS with 5% OCV and 27 ps of setup
uncertainty, propagated clocks and its extracted parasitics (``make failing-paths PERIOD=833
PATHS_MARGIN=200`` on its final folder)::

   FAILING PATHS period 833 endpoints 1148 tns -23441.7
   worst slack max -63.24

At 909 ps the same report finds no failing endpoint (+21.0 ps in sign-off). ``flow/path_classes.py``
sorts every endpoint within 200 ps of failing into classes by the start and end of its worst
path. The failing count and TNS are those of the failing endpoints; the worst slack is that of
the class, failing or not.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - TNS (ps)
     - Worst (ps)
     - Worst path
   * - lane FMA stages
     - 661
     - -14,683.2
     - -63.2
     - ``g_lane[3].u_lane.operand_b[16]`` to ``u_fma.s1_sum[19]``
   * - reflector FMAs (update and square)
     - 254
     - -4,463.5
     - -61.6
     - ``u_reflector.update_operand_a[23]`` to ``u_update_fma.s1_addend_sticky``
   * - norm unit FMA
     - 150
     - -3,323.2
     - -61.8
     - ``u_normpivot.operand_b[17]`` to ``u_fma.s1_sum[17]``
   * - lane operand and SRAM read
     - 55
     - -493.8
     - -26.4
     - ``g_lane[2].u_lane.problem_step[0]`` to ``operand_a[24]``
   * - stream unit
     - 8
     - -161.7
     - -46.8
     - ``u_stream.u_ingress.beat[2]`` to ``s_axis_tready``
   * - register gate enables
     - 7
     - -115.6
     - -37.9
     - ``u_normpivot.u_fma.result[2]`` to ``clockgate$_266/ENA``
   * - reflector divide and square root
     - 4
     - -70.4
     - -31.8
     - ``u_reflector.divide_a[23]`` to ``u_divsqrt.result_exp[8]``
   * - input ports
     - 2
     - -52.1
     - -43.8
     - ``m_axis_tready`` to ``u_stream.u_egress.u_queue.count[3]``
   * - argmax compare
     - 2
     - -40.1
     - -39.9
     - ``u_normpivot.best_value[9]`` to ``u_sequencer.cmd_row_valid``
   * - sequencer broadcast and stall
     - 1
     - -35.6
     - -35.6
     - ``u_sequencer.slot[2]`` to ``u_sequencer.remaining[3]``
   * - pivot gather
     - 0
     - 0
     - +35.3
     - ``g_lane[1].u_lane.stage1_bank[0]`` to ``gather_data[62]``
   * - output ports
     - 0
     - 0
     - +33.3
     - ``u_stream.u_egress.m_axis_tvalid`` to ``m_axis_tdata[60]``
   * - gate enables near the root
     - 0
     - 0
     - +211.3
     - ``u_sequencer.busy`` to ``g_lane[0].u_lane_clock_gate.u_icg`` (gate-enable report)
   * - others (norm unit control, sequencer counts)
     - 0
     - 0
     - +30.6
     - ``u_normpivot.scan_pending[1]`` to ``entry_valid``

The gate-enable report (``make gate-enables PERIOD=833``) gives -37.9 ps at the norm unit's
register gates and -24.0 ps at a sequencer register gate fed from the ingress configuration,
+24.8 ps from the sequencer, and +211.3 ps at the unit gates near the root. The worst enable
at 909 ps was +38.1 ps, not the +50.1 ps of releases 1.4 and 1.5, and it is a register gate as
the review (SG-5) says. The input ports at 833 ps (``make port-slack PERIOD=833``):
``m_axis_tready`` -43.8 ps, ``s_axis_tdata`` +140.6 ps, ``s_axis_tlast`` +157.2 ps,
``s_axis_tvalid`` +162.1 ps, ``scan_in`` +223.4 ps and ``rst_n`` +357.9 ps (its bound is half
the period).

Power of the release 1.6 netlist at 833 ps, sign-off's power check at the 1.2 GHz level on
that layout (``signoff run signoff/qrd_engine_1200mhz.toml --only power -D
layout=...``), on the throughput run at 833 ps:

.. list-table::
   :header-rows: 1

   * - Component
     - Release 1.6 at 909 ps
     - Release 1.6 at 833 ps
   * - total
     - 145.40 mW
     - 158.44 mW
   * - internal, switching, leakage (standard cells and the memories' Liberty power)
     - 76.22, 12.82, 2.36 mW
     - 83.18, 13.99, 2.36 mW
   * - clock, sequential, combinational
     - 8.88, 13.51, 10.39 mW
     - 9.69, 14.74, 11.33 mW
   * - memories, with 3 mW and 3.273 mW each
     - 112.63 mW
     - 122.68 mW

Every one-cycle path loses the same 76 ps, so each class needs its miss plus the 5 to 10 ps by
which extracted routes read worse than placement's estimate. The closure plan, with each
class's cause, fix, order and area, is in the flow note (Closing at 1.2 GHz).

Trials
------

Trial 1 (commit 364ee89 with the queue change of b92472b) applied the plan's first three
steps at once: the egress queue's count with both next values formed ahead, synthesis at
833 ps, and a pass of threshold swaps with SLVT ahead of every repair. The placement repair's
swap pass closed every class::

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -79.866 |    -1039.2 |     42 | g_lane\[1\].u_lane.g_bank\[0\].u_panel.u_macro/ce_in
      8c |       0 |   15152 |        0 |      0 |     0 |    +0.0% |   17.587 |        0.0 |      0 | clockgate$_266/ENA
   [INFO RSZ-0051] Resized 15152 instances: 0 up, 0 up match, 0 down, 15152 VT

and the full repair after it found nothing to do. At global route setup was +14.6 ps at SS
and hold +6.9 ps at FF, with 4,411 SLVT cells, 2 overflowed tracks and 24,964 um² of cells and
memories. The final layout gave +19.1 ps and +12.0 ps in the flow's timer, and sign-off's
timing, power and IR at the 1.2 GHz level on it gave +26.9 ps, +10.7 ps, 159.05 mW and
2.42%. Against release 1.6 at 833 ps, the worst path moved from -63.2 ps (lane 3,
``operand_b[16]`` to ``u_fma.s1_sum[19]``) to +26.9 ps (lane 2, ``operand_b[21]`` to
``u_fma.s1_sum[34]``), the worst register gate enable from -37.9 to +37.5 ps and
``m_axis_tready`` from -43.8 to +20.7 ps. It cost 0.61 mW at 833 ps (158.44 to 159.05 mW,
0.05 mW of it leakage), 0.2 ps of hold (+10.9 to +10.7 ps) and 68 more hold buffers (3,063
against 2,995).

Trial 2 took the same flow with synthesis at 909 ps (``SYNTH_PERIOD=909``) to judge the
synthesis constraint by its fill. Synthesis gave 67,744 cells and 22,337.6 um², against
68,625 cells and 22,411.7 um² at 833 ps, and the floorplan stage 62.8% against 63.0%, both
within its guard of 63.5%. At global route it reached +17.5 ps and +5.5 ps, but its repairs had
swapped and sized far more (13,247 swaps, then 2,704 cells up and 18,895 more swaps), with
15,969 SLVT cells, 53 overflowed tracks and 25,010 um². Synthesis at 833 ps spends 74 um² of
the guard in synthesis and saves more than that in repair, with a quarter of the SLVT cells,
so the flow synthesizes at the period at which it closes.

No further trial was needed: the gate enables, the argmax, the pivot gather and the lane FMA's
first stage all met with the swaps alone, and no RTL retiming was tried.

The hand-off check of trial 1 then failed on one arc, which the release carries as a listed
item (Views below).

Views
-----

The first hand-off of trial 1 failed the views check at both grades on one arc::

   FAIL timing ss egress hold: m_axis_tready rise 172.8 ps in the view, 166.8 ps in the layout

Every other port arc agreed within 1.0 ps at SS (2.7 ps at FF on the same arc). The layout's
worst path from that edge runs ``input6328`` (BUFx4), ``rebuffer4768`` (INVx1), ``_111616_``
(``AO32x1_ASAP7_75t_R`` from ``A3``, 39.6 ps) and the hold buffer ``hold9819`` to
``m_axis_tlast``. The Liberty of that cell gives the ``A3`` to ``Y`` arc under three conditions
and a default, between about 40 and 46 ps. With that one cell arc disabled in the writer's
session, the writer's figure fell to 158.11 ps, the timer's next path (``m_axis_tdata[109]``)
to the 0.01 ps, so the writer prices that one arc apart from the timer. OpenROAD's writer and
OpenSTA's give scalar constraints of another kind and could not stand in. The view asks 6 ps
more hold of the top than the layout needs, which is safe, so the arc is listed in
``signoff/pending`` with a ``tool:`` reason, and the views check lets a listed arc stand only
5 to 10 ps out on the safe side (flow note, Hand-off views).

Verdicts
--------

From the run's log::

   VIEWS OPEN (1 listed in pending)                       (qrd_engine)
   VIEWS OPEN (1 listed in pending)                       (qrd_engine_1200mhz)
   OPEN timing ss egress hold: m_axis_tready rise 172.8 ps in the view, 166.8 ps in the layout, listed in pending and left out
   GRADE qrd_engine at 909 ps
   OPEN  mutants      1 of 2 items passed, 503 s
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 51.3/306.1 60/380
   CHECK utilization PASS 0.6839 0.63
   CHECK slvt_share PASS 0.0559 0.25
   CHECK idle_power PASS 0.0920 0.15
   CHECK turnaround PASS 6 8
   GATE ENABLES gates 1249 timed 1249
   PORT SLACK ports 6 timed 6
   GRADE qrd_engine_1200mhz at 833 ps
   OPEN  mutants      1 of 2 items passed, 539 s
   figures: ... power_mw=159.05 period_ns=0.833 setup_slack_ns=0.026879 hold_slack_ns=0.010724 ...
   SIGNOFF OPEN qrd_engine_1200mhz (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 51.3/306.1 60/380
   CHECK utilization PASS 0.6839 0.63
   CHECK slvt_share PASS 0.0559 0.25
   CHECK idle_power PASS 0.0909 0.15
   CHECK turnaround PASS 6 8
   GATE ENABLES gates 1249 timed 1249
   PORT SLACK ports 6 timed 6
   stream unit: median register x 119.2 um, pin field 103.2 to 131.8 um
   spare flop leaves: 138 flops on a leaf with a functional register, nearest register up to 10.69 um (spare_lane1_8_fastflop_0 on clknet_leaf_107__018161_), reach 20 um
   floorplan check: 53860 passed, 0 failed
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   4 killed, 0 survived
   rc 0 time 6513 s

The two open items at each level are the control mutants (13 of 20 against a bar of 14, the
same draw and survivors at both levels and in every release) and the listed views arc.

Before and after
----------------

Sign-off's figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 at 909 ps
     - Release 1.7 at 909 ps
     - Release 1.7 at 833 ps
   * - cells in synthesis (sign-off), clock gates
     - 67,204, 1,243 register gates
     - 68,607, 1,249 gates (6 unit gates)
     - the same
   * - cells in the final layout, fill and taps apart (sign-off)
     - 77,149
     - 78,964
     - the same
   * - SLVT cells and share (own check), by unit
     - none
     - 4,411, 5.59%: lane 0 892 (7.80%), lane 1 621 (5.55%), lane 2 629 (5.59%), lane 3 547
       (4.89%), reflector 917 (6.92%), norm unit 569 (6.16%), sequencer 143 (7.77%), stream
       unit 78 (1.06%), top level 13, no unit 2, spares 0
     - the same
   * - worst setup at SS, func (WNS, TNS, failing endpoints)
     - +21.0 ps, 0, 0 (-63.2 ps, -23,441.7 ps, 1,148 at 833 ps)
     - +102.9 ps, 0, 0, ``g_lane[2].u_lane.operand_b[21]`` to ``u_fma.s1_sum[34]``
     - +26.9 ps, 0, 0, the same path
   * - worst setup at SS, shift
     - +2,538.8 ps
     - +2,607.2 ps
     - +2,607.2 ps
   * - worst hold at FF, both modes
     - +10.9 ps
     - +10.7 ps, egress queue ``storage[6][124]`` to ``storage[8][27]`` (scan input)
     - +10.7 ps, the same path
   * - utilization, placed (own check) and final (sign-off)
     - 68.3%, 69.3%
     - 68.4%, 69.5%
     - the same
   * - hold buffers, by the clock tree, global route and hold ECO stages
     - 1,377, 1,531, 87
     - 1,297, 1,490, 276
     - the same
   * - power at TT, full load: all; internal, switching, leakage; clock, sequential,
       combinational; memories
     - 145.40 mW; 76.22, 12.82, 2.36; 8.88, 13.51, 10.39; 112.63
     - 145.97 mW; 76.60, 12.96, 2.41; 8.93, 13.62, 10.79; 112.63
     - 159.05 mW; 83.59, 14.14, 2.41; 9.75, 14.86, 11.77; 122.68 (3.273 mW each)
   * - idle power against full load (own check)
     - 9.04%
     - 9.20% (3.10 of 33.70 mW)
     - 9.09% (3.38 of 37.20 mW)
   * - static IR drop, VDD and VSS, at the norm store's pins (105.5, 88.1 to 88.5) um
     - 1.925%, 2.219%
     - 1.925%, 2.219%
     - 2.098%, 2.419%
   * - skew and insertion at SS (sign-off); skew and latest insertion, all sinks (own check)
     - 31.3 ps, 273.8 ps; 46.6 ps, 295.0 ps
     - 33.8 ps, 282.5 ps; 51.3 ps, 306.1 ps
     - the same
   * - worst clock-tree slew at SS (own check)
     - 53.8 ps
     - 60.6 ps, at ``clkbuf_leaf_2_clk_core/A``
     - the same
   * - input ports' worst slack at SS (own check)
     - +32.2 ps (``m_axis_tready``)
     - +96.7 ps (``m_axis_tready``)
     - +20.7 ps (``m_axis_tready``)
   * - clock-gate enables' worst slack at SS (own check)
     - +38.1 ps (norm unit register gate)
     - +113.5 ps (sequencer register gate, from the ingress configuration)
     - +37.5 ps (the same gate); -37.9 ps on release 1.6 at 833 ps
   * - wire, vias
     - 611,763 um, 837,468
     - 605,522 um, 849,420
     - the same
   * - router DRC, antenna, sign-off DRC and LVS
     - 0, 0, clean
     - 0, 0, clean
     - the same

The layout closes at 833 ps with the threshold swaps alone. At 909 ps every one-cycle path
gains the same 76 ps, so the 1.1 GHz level signs with +102.9 ps of setup, where release 1.6 had
+21.0 ps. Power at 1.1 GHz rose 0.57 mW, of which leakage 0.05 mW: the SLVT cells sit on paths
that switch, and synthesis at 833 ps gave 1,403 more cells. Hold, skew and IR hardly moved.

Input ports at SS, worst setup slack to the first register (``make port-slack``):

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.6 at 909 ps
     - Release 1.6 at 833 ps
     - Release 1.7 at 909 ps
     - Release 1.7 at 833 ps
   * - ``m_axis_tready``
     - +32.2 ps
     - -43.8 ps
     - +96.7 ps
     - +20.7 ps
   * - ``rst_n`` (bound of half a period)
     - +395.9 ps
     - +357.9 ps
     - +396.7 ps
     - +358.7 ps
   * - ``s_axis_tdata``
     - +216.6 ps
     - +140.6 ps
     - +243.0 ps
     - +167.0 ps
   * - ``s_axis_tlast``
     - +233.2 ps
     - +157.2 ps
     - +254.4 ps
     - +178.4 ps
   * - ``s_axis_tvalid``
     - +238.1 ps
     - +162.1 ps
     - +263.8 ps
     - +187.8 ps
   * - ``scan_in``
     - +269.0 ps
     - +223.4 ps
     - +274.9 ps
     - +229.3 ps

Every port's worst path ends at the same register as before. ``m_axis_tready`` gained 64.5 ps
at 909 ps against release 1.6, of which the queue's count gives most: its path now ends in the
select of two counts formed a cycle ahead of the pop.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME`` (``make ci``) passed on commit 1089321 in
1,482 s (24.7 minutes) and on the release commit 2e852cc in 1,362 s (22.7 minutes), against the
30-minute aim. Release 1.6 took 17.3 minutes with one level. The second level adds its design
and bench checks (about 40 s) and its early sign-off (about 4 minutes); coverage and mutants
run once, at ``qrd_engine``, since both levels run the same RTL and bench (design review,
SG-4).

Not run
-------

``signoff run --release`` was not run, since it fails on the open items. The enable duty
(``make enable-duty``) and the hold report by class were not rerun for this release.
