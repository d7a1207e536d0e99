Release 2.0
===========

Release 2.0 builds the engine at its planned eight lanes, on a new outline at 1.1 GHz
(909 ps), and retires the four-lane configuration with its 1.2 GHz grade. Results, ports, pin
order, packets and cycle rules are those of release 1.7; the result header reports 8 lanes,
and a problem takes fewer cycles. The release run was ``make signoff SIGNOFF_ARGS="--record -j 6"`` from
a clean checkout of commit a501b6c with an empty build folder, 124 minutes, with sign-off on six cores. Its final DEF
equals that of the working build of the same sources (MD5 ``736d7fcb6ad0205e2a411bef7a64703d``).

First synthesis
---------------

The release 1.7 RTL with only ``LANES`` set to 8, synthesized at 909 ps (``SYNTH_PERIOD``),
against release 1.7's synthesis at 833 ps. Registers are counted by name, and cell area by
unit with the floorplan step's rule (registers at the size of their scan flops, a gate with
the unit that owns every register and memory in its cones).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, 1.7
     - Registers, 2.0
     - Cell area (um²), 1.7
     - Cell area (um²), 2.0
   * - lanes (all)
     - 10,022 (4 lanes)
     - 15,634 (8 lanes)
     - 6,877.4
     - 11,312.5 (1,404.5 to 1,422.5 a lane)
   * - reflector
     - 2,140
     - 2,140
     - 1,790.1
     - 1,779.5
   * - norm and pivot unit
     - 1,833
     - 1,837
     - 1,201.5
     - 1,202.1
   * - stream unit
     - 2,623
     - 2,623
     - 1,286.1
     - 1,291.7
   * - sequencer and reset
     - 232
     - 256
     - 131.7
     - 158.4
   * - top level and unowned logic
     - 155
     - 159
     - 390.6
     - 505.3
   * - all
     - 17,005 registers, 68,625 cells, 10,785.0 um² of cells
     - 22,649 registers, 96,826 cells, 14,968.5 um² of cells
     - 22,411.7 um² with the macros
     - 26,595.2 um² with the macros

Each lane holds 8 columns in place of 16, so its registers for ``w_j``, ``s_j``, the scales and
the norms halve, and the FMA and control stay: a lane went from 1,720 to 1,412 um², and eight
of them from 6,877 to 11,313 um². The shared units barely move. The register clock gates went
from 1,243 to 1,515 (9,550 to 11,674 bits). The two turnaround changes below added 599 cells
(97,314 after the first and 97,425 after the second, 15,024.9 um²).

Outline
-------

The floorplan step's own rule at 63% on that netlist (14,968.5 um² of cells, 118.6 um² of taps,
11,877.9 um² of macros) gives a core of 253.368 x 168.750 um and a die of 256.068 x 171.450 um,
43,902.9 um² at 1.494:1, frozen as ``OUTLINE`` (floorplan note, Outline).

Floorplan trials
----------------

On 50 um pairs the bands rule put the lanes' floor at y = 5.4 um and filled the stream zone to
126.6% (design review, EL-3); the floorplan step now stops there::

   zones over 65% at a lane floor of 5.4 um: stream_zone 126.6%

Two pair widths took the extra 53.4 um into the lanes, each placed and routed globally on the
first eight-lane netlist at 8 threads:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Spine
     - Floor
     - Zones at the floorplan
     - Global route
     - Worst slack at global route (``make failing-paths``)
   * - 52 um
     - 45.36 um
     - 11.61 um
     - 54.3 to 54.8%; stream zone x 12.5 to 243.5 um
     - 71 tracks over on 68 gcell edges, tightest 108%, 0.3% of the die over 100%
     - +17.3 ps
   * - 55 um
     - 33.26 um
     - 20.52 um
     - 54.3 to 54.8%; stream zone x 66.0 to 190.1 um
     - 14 tracks over on 13 gcell edges, tightest 105%, 0.1% of the die over 100%
     - +10.6 ps

The pictures are in the floorplan note (Bands plan). On 52 um pairs the stream unit spread over
the whole 10 um band and the inner pairs' rows crowded at the mouths of their channels. The
flow takes 55 um pairs.

Starting table
--------------

The first placement and global route on 55 um pairs, timed at 909 ps as sign-off times it (SS,
5% OCV, 27 ps of uncertainty, ideal clocks at placement and propagated after the tree), with
``make failing-paths PERIOD=909`` on the stage's database, which routes it globally again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Failing endpoints
     - Worst slack
     - Overflow
     - Placed utilization
   * - detailed placement (ideal clocks)
     - 0
     - +26.5 ps
     - 
     - 69.0%
   * - global route (propagated clocks)
     - 0
     - +10.6 ps
     - 14 tracks on 13 edges (``GRT-9010``)
     - 70.5% after the hold buffers

No endpoint failed, so every class's count, TNS and area cost are zero. The worst slack of each
class at global route, within 100 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Worst path
   * - lane FMA stages
     - +13.6
     - ``g_lane[1].u_lane.operand_b[9]`` to ``u_fma.s1_sum[27]``
   * - norm unit FMA
     - +11.2
     - ``u_normpivot.u_fma.s2_magnitude[12]`` to ``s3_sticky``
   * - reflector FMAs
     - +22.1
     - ``u_reflector.u_update_fma.s2_magnitude[16]`` to ``s3_sticky``
   * - norm unit other
     - +28.8
     - ``u_normpivot.scan_pending[5]`` to ``entry_valid``
   * - sequencer broadcast and stall
     - +40.1
     - ``u_sequencer.remaining[4]`` to ``remaining[3]``
   * - register gate enables
     - +57.3
     - ``u_stream.u_ingress.cfg_n[1]`` to ``clockgate$_250/ENA``
   * - stream unit
     - +63.6
     - ``u_stream.u_ingress.cfg_k1[3]`` to ``s_axis_tready``
   * - argmax compare
     - +67.7
     - ``u_normpivot.best_value[1]`` to ``u_sequencer.cmd_row_valid``
   * - panel memory enables
     - +90.6
     - ``g_lane[4].u_lane.stage0_recompute`` to ``g_bank[0].u_panel.u_macro/ce_in``
   * - pivot gather (eight-way)
     - +93.1
     - ``g_lane[5].u_lane.stage1_bank`` to ``gather_data[4]``
   * - lane operand and SRAM read
     - +93.3
     - ``g_lane[1].u_lane.stage0_first_slot`` to ``g_bank[0].u_panel.u_macro/addr_in[6]``
   * - gate enables near the root, input and output ports, divide and square root, other
     - none within 100 ps
     - 

The threshold swaps of the repair closed every class, as at 833 ps in release 1.7: 20,771
swaps at placement, 23,109 after the tree and 16,152 at global route, no cell resized there.
The closing plan (flow note, Closing at eight lanes) therefore aims at what the starting table
does not show: the clock tree, the pivot turnaround, hold and area.

Trials
------

**Clock skew.** The project's clock check failed on the first routed layout::

   func   SS     registers   22845     69.8     247.4     317.1
   CHECK clock_tree FAIL 69.8/317.1 60/380

The tree builder, aiming at the constraints' 80 ps of clock slew, reported 50.5 ps of its own
skew, and routing spread the registers further. The earliest pins were the stream unit's, on
short branches beside the clock pin (247 ps), and the latest were register-gated lane registers
at the top of the inner west channels (317 ps). About 14 ps of the spread is the gap between
the early and the late arrival of the same pin, which grows with the clock's slew. Four trials
from the same placement, each to the final layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Builder's skew
     - Spread at SS (own check)
     - Insertion
     - Notes
   * - ``-max_skew`` 65 ps, as ``CTS-0911`` proposed
     - 50.5 ps
     - 
     - 
     - the same tree as at 40 ps
   * - clusters of 24 sinks, 30 um
     - 46.6 ps
     - 65.7 ps
     - 327.6 ps
     - 
   * - a buffer ahead of each early leaf, on the routed tree
     - 
     - 63.2 ps
     - 328.6 ps
     - setup fell from +11 to -11.5 ps and 1,080 hold buffers followed; dropped
   * - slew aim 40 ps (``-max_slew``)
     - 38.4 ps
     - 54.7 ps
     - 306.4 ps
     - 130 more clock buffers (1,704)
   * - slew aim 30 ps
     - 34.0 ps
     - 54.0 ps
     - 327.6 ps
     - 2,929 clock buffers; not worth the power
   * - slew aim 40 ps and double spacing on every clock net
     - 38.4 ps
     - 56.3 ps
     - 307.3 ps
     - 42 edges over at global route

The flow takes the 40 ps aim (``CTS_MAX_SLEW``). On the release layout the spread is 55.8 ps.

**Pivot turnaround.** The project's turnaround check failed on the same layout's RTL::

   workload   plain        240 steps, max 10, cycles:steps 6:225 7:3 8:4 9:6 10:2
   CHECK turnaround FAIL 10 8

On short late steps only one or two lanes still have a pivoted column, so the norm unit's scan
ends early, and the end of D's norm events, sent two cycles after the last slot's R(k, j) event,
held the pivot for up to four more cycles. The end now goes out with that event, and the norm
unit reads only lanes whose column is still pivoted (8 cycles at most). An independent review of
that change (design review, TR-1 to TR-3) showed that with more right-hand sides than lanes the
last slots of D carry no pivoted column at all, up to 558 cycles on 128 x 64 with 62 right-hand
sides, at four lanes too. D now takes each lane's highest column first, so right-hand sides lead.
The turnaround check adds a run of four problems with 9 to 24 right-hand sides
(``turnaround_rhs``), which fails at 26 cycles without that change; with it every step of the
three runs takes 6 cycles. The locked bench passes, at 13,807 cycles a problem.

**Views.** The hand-off views of the first eight-lane layout agreed with the layout's timing on
``m_axis_tready``'s rising hold arc at SS (155.3 ps both), which release 1.7 listed as a fault
of the Liberty writer. The views check then failed on the stale row, which has left the list.

Verdicts
--------

``make signoff`` gave (sign-off's own lines)::

   LEVEL qrd_engine at 909 ps
   OPEN  mutants      1 of 2 items passed, 5825 s
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   figures: bench_problem_cycles=13807 bench_lanes=8 synth_cells=97407 die_area_um2=43903
     core_area_um2=42756 cell_area_um2=18194 wire_length_um=9.1511e+05 power_mw=158.75
     period_ns=0.909 setup_slack_ns=0.036202 hold_slack_ns=0.010983 timed_endpoints=96449
     exceptions=5 excepted_endpoints=2 max_delays_ns=0.4545 problem_cycles_over_target=-1193
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Then the views check and the project's checks (``make signoff``'s own lines)::

   VIEWS PASS
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 55.8/311.6 60/380
   CHECK utilization PASS 0.6906 0.63
   CHECK slvt_share PASS 0.1193 0.25
   CHECK idle_power PASS 0.0717 0.15
   CHECK turnaround PASS 6 8
   GATE ENABLES gates 1525 timed 1525
   PORT SLACK ports 6 timed 6
   floorplan check: 71074 passed, 0 failed
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   4 killed, 0 survived

``runs/signoff.csv`` took the run's figures for ``qrd_engine``. Its rows of the retired level
``qrd_engine_1200mhz`` are release 1.7's and stay as that release wrote them.

The one open item is the control mutants, 11 of 20 against 14, listed in ``signoff/pending``.
None of the nine survivors changed any output in any cycle when each was compared port by port
with the unmutated design over the twelve runs and twenty more, and the verification plan
(section Mutants) argues why none can; no proof was made.

Before and after
----------------

Sign-off's figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 at 909 ps (four lanes)
     - Release 2.0 (eight lanes)
   * - cells in synthesis (sign-off), registers, clock gates
     - 68,607, 17,005, 1,249 (6 unit gates)
     - 97,407, 22,649, 1,525 (10 unit gates)
   * - cells placed in the final layout (sign-off)
     - 78,964
     - 114,506
   * - SLVT cells and share (own check), by unit
     - 4,411, 5.59%
     - 13,657, 11.93%: lanes 978 to 1,478 (10.42 to 15.28%), reflector 1,637 (12.22%), norm
       unit 1,406 (13.21%), sequencer 218 (10.85%), stream unit 164 (2.11%), top level 157,
       no unit 2, spares 0
   * - worst setup at SS, func (WNS, TNS, failing endpoints)
     - +102.9 ps, 0, 0
     - +36.2 ps, 0, 0, ``g_lane[0].u_lane.u_fma.s2_magnitude[11]`` to ``s3_sticky``
   * - worst setup at SS, shift
     - +2,607.2 ps
     - +2,591.0 ps
   * - worst hold at FF, both modes
     - +10.7 ps
     - +11.0 ps, ``g_lane[4].u_lane.stage0_slot[3]`` to ``stage0_dot``
   * - utilization at the floorplan, placed (own check) and final (sign-off)
     - 63.0%, 68.4%, 69.5%
     - 63.2%, 69.1%, 70.7%
   * - hold buffers, by the clock tree, global route and hold ECO stages
     - 1,297, 1,490, 276
     - 2,980, 2,141, 479
   * - power at TT, full load: all; internal, switching, leakage; clock, sequential,
       combinational; memories
     - 145.97 mW; 76.60, 12.96, 2.41; 8.93, 13.62, 10.79; 112.63
     - 158.75 mW; 84.67, 17.58, 2.50; 11.85, 19.49, 14.68; 112.72 (plan's estimate about 164 mW)
   * - idle power against full load (own check)
     - 9.20% (3.10 of 33.70 mW)
     - 7.17% (3.32 of 46.30 mW)
   * - static IR drop, VDD and VSS, and its place
     - 1.925%, 2.219%, at the norm store's pins
     - 1.63%, 2.02%, at the norm store's pins (115.6, 102.1 to 102.5) um
   * - skew and insertion at SS (sign-off); skew and latest insertion, all sinks (own check)
     - 33.8 ps, 282.5 ps; 51.3 ps, 306.1 ps
     - 40.9 ps, 285.8 ps; 55.8 ps, 311.6 ps
   * - worst clock-tree slew at SS (own check)
     - 60.6 ps
     - 68.1 ps, at ``clockgate$_150/CLK``
   * - input ports' worst slack at SS (own check)
     - +96.7 ps (``m_axis_tready``)
     - +87.1 ps (``m_axis_tready``)
   * - clock-gate enables' worst slack at SS (own check)
     - +113.5 ps (sequencer register gate)
     - +71.4 ps (norm unit register gate, from ``best_value``); unit gates +253.6 ps
   * - wire, vias
     - 605,522 um, 849,420
     - 915,114 um, 1,224,305
   * - router DRC, antenna, sign-off DRC and LVS
     - 0, 0, clean
     - 0, 0, clean
   * - throughput run, cycles a problem (goal)
     - 21,159 (22,000)
     - 13,807 (15,000)

Eight lanes cost 42% more cells and 51% more wire, and the hold buffers nearly doubled (we did
not sort them by class for this release). Power rose by 12.8 mW, all in the standard cells
(the memories' 112.7 mW stay), and stays 11.25 mW inside the goal and about 5 mW below the
plan's estimate. The drop per rail fell, as the plan expected, since the die grew more than
the power. Setup at 909 ps is tighter than on
release 1.7's layout, which was closed at 833 ps, and sits in the FMAs' third stage.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME`` (``make ci``) passed on commit a501b6c, the
release commit, in 1,465 s (24.4 minutes) against the 30-minute aim, while a whole sign-off run
of six cores shared the machine, and on 06263c7, which changes only documents after it, in
1,719 s (28.7 minutes) with the machine to itself. We did not find what made the second run
slower; its early sign-off took 93 s for the placement check against 56 s in the first, and it
leaves 1.3 minutes of the aim. Release 1.7 took 22.7 minutes with two levels. The largest
parts were early sign-off on the final DEF (about 6.7 minutes), sign-off's function checks
(about 7.7 minutes, of which the mutants 6.3), and the flow to GDS at full size (about
6 minutes against 4 at four lanes). No check was cut: the second level's design, bench and
early checks left with the level, and the eight-lane flow and its checks took their place.

Not run
-------

``signoff run --release`` was not run, since it fails on the open mutants. The enable duty
(``make enable-duty``) and the hold report by class were not rerun for this release.
