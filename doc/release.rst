Releases
========

Release 2.1
-----------

Release 2.1 of ``qrd_engine`` mends two faults of the release 2.0 RTL and lays the engine out
again with the flow, outline, floorplan and settings of release 2.0. Every result at eight
lanes, every cycle count and every packet is that of release 2.0. One edge at the ports
moves: ``s_axis_tready`` is low from the third rising edge after ``rst_n`` falls, one edge
before the other outputs (interface specification, Reset). It was signed off from commit
1eaa118. The block is **not signed off**: the control-logic mutants stay open, at 11 of 20
against a bar of 14, with the same draw and survivors as release 2.0. Every timing, power,
IR and layout target is met (sign-off OPEN with 27 checks passed and only the mutants open).

What changed
~~~~~~~~~~~~

* The reflector's v broadcast compares the command's row with the step in which the command
  was issued. The sequencer can move to the next step in the cycle after the last U command,
  and the broadcast then gave +1.0 in place of v(m - 1), so row m - 1 of some R and Q^T b
  columns was wrong. Only four-lane builds reach that case, with 15 or 16 columns in a lane,
  so the released eight-lane engine was not affected.
* ``s_axis_tready`` is cleared by the reset synchronizer's output as well as by the reset
  tree, so that it is low at every edge at which the ingress takes its reset. Before, a beat
  offered through the fall of ``rst_n`` was transferred at the fourth edge, the one at which
  the port registers reset, and lost.
* Two unit benches, ``lanes4`` and ``reset_entry``, cover the two faults. Each fails on a copy
  of the RTL with the fix undone, at every CI run (verification plan, Unit benches).
* The interface specification, stream and model notes, plan and integration notes state the
  rules that were missing or false in release 2.0: the throughput figure as a mean, the
  header rules after a reset of the engine alone, the error window and consecutive errors,
  the lane count field, the unload length, the 1 by 1 latency and the v store's read port.

What was run
~~~~~~~~~~~~

On commit 1eaa118 we ran ``make signoff`` once from a clean checkout with an empty build
folder, in 102 minutes, with sign-off on six cores. Its final DEF equals the working build's
(run record Release 2.1).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sign-off
     - SIGNOFF OPEN, 27 checks passed, open: mutants
   * - hand-off views' check
     - VIEWS PASS, no listed arc
   * - project checks
     - all seven passed
   * - clock gates' enables
     - 1,525 timed, +72.0 ps at the worst
   * - input ports' slack
     - 6 of 6 timed, +97.0 ps at the worst (``m_axis_tready``)
   * - floorplan check, ports and gate enables, the dropped flag's mutants
     - passed: 71,094 floorplan rules, no input port on an enable, 4 of 4 flag mutants killed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup slack at SS, hold slack at FF
     - +36.2 ps, +11.0 ps
     - +22.8 ps, +9.4 ps
   * - skew and latest insertion at SS (own checks)
     - 55.8 ps, 311.6 ps
     - 54.8 ps, 304.3 ps
   * - power at full load (goal), idle power against it
     - 158.75 mW (170.0), 7.17%
     - 158.32 mW (170.0), 7.06%
   * - static IR drop, VDD and VSS
     - 1.63%, 2.02%
     - 1.63%, 2.02%
   * - cycles a problem in the throughput run (goal)
     - 13,807 (15,000)
     - 13,807 (15,000)
   * - placed utilization, SLVT cells in the final netlist
     - 69.1%, 13,657 (11.93%)
     - 69.0%, 9,376 (8.24%)
   * - scan chains
     - 9 of 1,416 and 7 of 1,415, flag register on chain 8
     - 16 of 1,416, flag register on chain 8
   * - masks changed against the release before
     - every mask
     - every mask

The open item is the control-logic mutants, 11 of 20 caught against 14, as in release 2.0
(verification plan, Mutants). ``signoff run --release`` was not run, since it fails on that
item.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the release 2.1 views from the new database: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, and the functional and shift SDC files. The outline, the pins, the supply
straps and the spare clusters are those of release 2.0, and every mask is new. The SDC files
reference every port budget to ``g_lane[7].u_lane.norm_sum[6][8]$_DFFE_PP_/CLK``. The
integration notes say what the top must change.

Release 2.0 rebuilds from commit a501b6c (How each release rebuilds, below).

Release 2.0
-----------

Release 2.0 of ``qrd_engine`` builds the engine at its planned eight lanes, at 1.1 GHz
(909 ps) alone, on a new outline of 256.068 x 171.450 um. The four-lane configuration leaves the
tree, and with it the 1.2 GHz grade of release 1.7 (level ``qrd_engine_1200mhz``). The ports,
the pin order, every packet and every cycle rule at the ports are those of release 1.7, and the
results are the same bit for bit. The result header reports 8 lanes, and a problem of the
throughput run takes 13,807 cycles against the goal of 15,000. It was signed off from commit
a501b6c. The block is **not signed off**: the control-logic mutants stay open, at 11 of 20
against a bar of 14. The views check passes with no listed arc, and every timing, power, IR
and layout target is met (sign-off OPEN with 27 checks passed and only the mutants open).

What changed
~~~~~~~~~~~~

* ``LANES`` is 8 in the RTL. Lane l holds the columns j with j mod 8 = l in two panel memories,
  and the result header's lane count reads 8. The bench is the locked one, and its generator
  wrote the runs in ``tests/cases`` again for eight lanes, which changed only the lane count in
  the expected headers and the cycle model's predictions.
* The 1.2 GHz level, its design file, its limits, its CI and sign-off entries and its pending
  row left the tree, and the lock holds one limits file, with a die of at most 43,903.0 um² and
  at most 170 mW (design review, EL-1 and EL-2). ``make signoff`` and ``make ci`` run at the one
  level, ``qrd_engine``.
* The flow synthesizes and closes at 909 ps. The outline is derived again at 63% from the
  first eight-lane synthesis and frozen. The lane pairs are 55 um wide so that the core's extra
  width goes to the lanes, and the floorplan stage stops when a zone would be filled past 65%
  (design review, EL-3). The spares are planned again on the new outline, 98 clusters
  (floorplan note).
* The clock tree is built to 40 ps of slew (``CTS_MAX_SLEW``), half the constraints' limit,
  because a tree built to the limit spread the register clock pins past the 60 ps skew limit
  at eight lanes (flow note, Clock tree).
* Pivot turnaround: the end of D's norm events goes out with the last slot's R(k, j) event, the
  norm unit reads only the lanes whose column is still pivoted, and D takes each lane's highest
  column first, so that a pivoted column fills the last slot even with more right-hand sides
  than lanes (design review, TR-1 to TR-3). The RTL assertion counts from the last norm
  written, and the turnaround check adds the run ``turnaround_rhs``
  (``checks/turnaround_cases.py``). The changes cost 20 cycles a problem (13,787 to 13,807).
* The hand-off writes one functional SDC. The Liberty arc of ``m_axis_tready`` that release
  1.7 listed agrees with the layout on the eight-lane layout, and its row left
  ``signoff/pending``.

What was run
~~~~~~~~~~~~

On commit a501b6c we ran ``make signoff`` once from a clean checkout with an empty build
folder, in 124 minutes, with sign-off on six cores. The run record Release 2.0 gives the first synthesis, the
outline, the floorplan trials, the starting table, the trials and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sign-off
     - SIGNOFF OPEN, 27 checks passed, open: mutants
   * - hand-off views' check
     - VIEWS PASS, no listed arc
   * - project checks
     - all seven passed
   * - clock gates' enables
     - 1,525 timed, +71.4 ps at the worst
   * - input ports' slack
     - 6 of 6 timed, +87.1 ps at the worst (``m_axis_tready``)
   * - floorplan check, ports and gate enables, the dropped flag's mutants
     - passed: 71,074 floorplan rules, no input port on an enable, 4 of 4 flag mutants killed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 at 909 ps
     - Release 2.0
   * - setup slack at SS, hold slack at FF
     - +102.9 ps, +10.7 ps
     - +36.2 ps, +11.0 ps
   * - skew and latest insertion at SS (own checks)
     - 51.3 ps, 306.1 ps
     - 55.8 ps, 311.6 ps
   * - power at full load (goal), idle power against it
     - 145.97 mW (150.0), 9.20%
     - 158.75 mW (170.0), 7.17%
   * - static IR drop, VDD and VSS
     - 1.925%, 2.219%
     - 1.63%, 2.02%
   * - cycles a problem in the throughput run (goal)
     - 21,159 (22,000 at four lanes)
     - 13,807 (15,000 at eight lanes)
   * - die, placed utilization
     - 235.062 x 157.410 um, 68.4%
     - 256.068 x 171.450 um, 69.1%
   * - cells in synthesis, clock gates, SLVT cells in the final netlist
     - 68,607, 1,249, 4,411 (5.59%)
     - 97,425, 1,525, 13,657 (11.93%)
   * - scan chains
     - 13 of 1,063 and 3 of 1,062, flag register on chain 6
     - 9 of 1,416 and 7 of 1,415, flag register on chain 8
   * - spares, spare flops' farthest leaf register
     - 1,242 in 69 clusters, 10.69 um
     - 1,764 in 98 clusters, 15.82 um
   * - masks changed against the release before
     - every mask
     - every mask

The open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants
     - 11 of 20 caught, bar 14
     - The eight-lane draw has nine survivors, seven of them the four-lane survivors under new
       numbers. None changed an output in any cycle when run port by port against the
       unmutated design on the twelve runs and twenty more for each, and sign-off proved none
       equivalent (verification plan, Mutants).

``signoff run --release`` was not run on this build, since it fails on the open item. The
run record Release 2.0 gives the CI time on a clean clone at the one level.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the release 2.0 views from the new database: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, and the functional (909 ps) and shift SDC files. Every mask is new, the outline
and the supply straps are new, and every pin moved 10.512 um east with the spine. The SDC files
reference every port budget to ``g_lane[3].u_lane.stage1_read$_DFF_P_/CLK``. No view serves
1.2 GHz. The integration notes say what the top must change, and what a top that used the
1.2 GHz grade can do.

Release 1.7 and its 1.2 GHz grade rebuild from commit 2e852cc: ``make signoff`` on a clean
checkout of that commit, with an empty build folder, builds the four-lane layout, its views at
both grades, the sign-off of ``qrd_engine`` and ``qrd_engine_1200mhz`` and the project's checks
at both grades (How each release rebuilds, below).

Release 1.7
-----------

Release 1.7 of ``qrd_engine`` is a speed grade: one layout, closed at 833 ps, signed at 909 ps
(1.1 GHz, level ``qrd_engine``) and at 833 ps (1.2 GHz, level ``qrd_engine_1200mhz``). Every bit
of every packet, every port and its cycle rules, the cycle counts, the port budgets, the
outline, the pins and their order are those of release 1.6. It was signed off from commit
2e852cc. The block is **not signed off** at either grade: the control-logic mutants stay open,
as in every release, and one arc of the hand-off Liberty stands listed. Every timing, power,
IR and layout target is met at both grades.

What changed
~~~~~~~~~~~~

* A second sign-off level, ``qrd_engine_1200mhz``, with its locked limits (``clk_core`` at
  0.833 ns, 3.273 mW for each SRAM, a power goal of 163.6 mW), its configuration and its own
  design file (``designs/qrd_engine_1200mhz.json``), since the bench and the power run take
  their period from the design file. The functional constraints take the period from
  ``PERIOD``, which each level sets (plan, Speed grades).
* The flow closes at 833 ps: synthesis at 833 ps, SLVT among the repair's flavours, and a pass
  of threshold swaps ahead of every repair (flow note, Closing at 1.2 GHz). The swaps closed
  every class of path with no cell resized. 4,411 cells (5.59%) are SLVT.
* The egress queue forms both next counts from the push and lets the pop select one, which
  shortens ``m_axis_tready``'s path to the count (microarchitecture note). No cycle changed,
  and the locked bench passes unchanged.
* ``make signoff`` signs both levels and runs the project's checks, the clock gates' enables
  and the input ports' slack at each grade. ``make ci`` runs lock, design, bench and early
  sign-off at both levels, coverage and mutants once. The idle power and reset checks take the
  level's period.
* The hand-off gives one set of views and a functional SDC for each grade, and the views check
  runs at both grades. A port arc that the Liberty writer misprices may stand listed in
  ``signoff/pending`` while it stays 5 to 10 ps out on the safe side.
* The SLVT check lists each unit's SLVT cells, and ``make failing-paths`` lists and sorts the
  failing endpoints of a layout at a period.

What was run
~~~~~~~~~~~~

On commit 2e852cc we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout with
an empty build folder, in 109 minutes. The run record Release 1.7 gives the starting
table, the trials, the reports' excerpts and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - sign-off
     - SIGNOFF OPEN: 27 checks passed, open: mutants
     - SIGNOFF OPEN, 27 checks passed, open: mutants
   * - hand-off views' check
     - VIEWS OPEN, one listed arc
     - VIEWS OPEN, one listed arc
   * - project checks
     - all seven passed
     - all seven passed
   * - clock gates' enables
     - 1,249 timed, +113.5 ps at the worst
     - +37.5 ps
   * - input ports' slack
     - 6 of 6 timed, +96.7 ps at the worst (``m_axis_tready``)
     - 6 of 6 timed, +20.7 ps at the worst (``m_axis_tready``)
   * - floorplan check, ports and gate enables, the dropped flag's mutants (once)
     - floorplan check passed (53,860 rules), no input port reaches an enable, 4 of 4 flag mutants killed
     - --

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 at 909 ps
     - Release 1.7 at 909 ps
     - Release 1.7 at 833 ps
   * - setup slack at SS, hold slack at FF
     - +21.0 ps, +10.9 ps
     - +102.9 ps, +10.7 ps
     - +26.9 ps, +10.7 ps
   * - skew and insertion at SS (sign-off)
     - 31.3 ps, 273.8 ps
     - 33.8 ps, 282.5 ps
     - 33.8 ps, 282.5 ps
   * - power at full load (goal), idle power against it
     - 145.40 mW (150.0), 9.04%
     - 145.97 mW (150.0), 9.20%
     - 159.05 mW (163.6), 9.09%
   * - static IR drop, VDD and VSS
     - 1.925%, 2.219%
     - 1.925%, 2.219%
     - 2.098%, 2.419%
   * - cells in synthesis, clock gates, SLVT cells in the final netlist
     - 67,204, 1,243, none
     - 68,607, 1,249, 4,411 (5.59%)
     - the same
   * - spare flops' farthest leaf register
     - 11.34 um
     - 10.69 um
     - the same
   * - scan chains
     - 13 of 1,063 and 3 of 1,062, flag register on chain 9
     - 13 of 1,063 and 3 of 1,062, flag register on chain 6
     - the same
   * - masks changed against the release before
     - every mask
     - every mask
     - the same

The open items:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants, at both levels
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of earlier releases, and both levels run the
       same RTL and bench.
   * - ``views-ss-hold-m_axis_tready-rise``
     - 172.8 ps in the Liberty view against 166.8 ps in the layout's timing at SS (2.7 ps at FF)
     - tool: the router's Liberty writer prices one ``AO32x1`` arc on that path apart from its
       own timer (flow note, Hand-off views). The view is on the safe side.

``signoff run --release`` was not run on this build, since it fails on the open items.
``.ci/run`` on a clean clone with an empty ``HOME`` passed in 1,482 s (24.7 minutes) on commit
1089321, against the 30-minute aim, and on commit 2e852cc, the release commit, in 1,362 s (22.7 minutes). The second level adds its design and bench checks
and its early sign-off, about six minutes, and coverage and mutants run once.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the release 1.7 views from the new database: GDS, LEF, Liberty at SS and FF,
netlist and SPEF for both grades, the shift SDC, and a functional SDC for each grade,
``qrd_engine.func.sdc`` at 909 ps and ``qrd_engine_1200mhz.func.sdc`` at 833 ps. The netlist
now holds SLVT cells, so the top must read the kit's SLVT libraries. The SDC files reference
every port budget to ``g_lane[2].u_lane.norm_sum[5][27]$_DFFE_PP_/CLK``. The integration notes
say what the top must change.

Release 1.6
-----------

Release 1.6 of ``qrd_engine`` is a new base-layer layout with the dropped flag of release 1.5
in the sources. Every bit of every packet, every port, the cycle rules, the clock, the port
budgets, the outline, the pins and their order are those of release 1.5. It was signed off from
commit 1c569f1. The block is **not signed off**: the control-logic mutants stay open, as in
every release.

What changed
~~~~~~~~~~~~

* The RTL, model, bench and cases hold the dropped flag (commit 6e31433), so the flag register
  ``u_stream.u_egress.dropped`` is a synthesized flop of the stream unit on a scan chain like
  any other. The bench equals release 1.5's patched bench apart from its default case folder.
  The flag's four mutants are patches in ``tests/cases/mutants/`` that ``make flag-mutants``
  applies to copies of ``rtl/``.
* The release 1.5 ECO level left the tree: its patches, its stage's scripts, its synthesis of
  the patched RTL and its sign-off configuration (flow note, Release 1.5 ECO). ``make ci`` and
  ``make signoff`` run one level again.
* The egress queue's read pointer keeps its D-side multiplexer instead of a register clock
  gate, because its enable came from ``m_axis_tready`` (flow note, Enables and the broadcast).
  ``make check-gate-inputs`` fails on any input port that reaches a gate's enable, and
  ``make port-slack`` reports each input port's worst slack to its first register.
* The stream unit is fenced over the pin field during global placement, as the lanes are
  (floorplan note, Bands plan). The floorplan, memories, pins, power grid, clock structure and
  spare plan are those of release 1.4: the 69 clusters keep their names and places.
* Each spare flop hangs on a clock-tree leaf with a functional register within 20 um, and the
  floorplan check fails on one beyond that reach (flow note, Spare cells). Release 1.4 had left
  two band flops 33.5 um away.
* ``tools/check_sim.sh`` runs the simulator on four threads instead of every core.

What was run
~~~~~~~~~~~~

On commit 1c569f1 we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder, in 57 minutes. The run record Release 1.6 gives the reports'
excerpts and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine``
     - SIGNOFF OPEN: 27 checks passed, open: mutants
   * - hand-off views' check
     - VIEWS PASS
   * - project checks
     - all seven passed
   * - floorplan check
     - passed, 53,863 rules, 0 failed
   * - ports and gate enables, synthesized and final netlists
     - passed, no input port reaches an enable
   * - input ports' slack
     - 6 of 6 ports timed, +32.2 ps at the worst (``m_axis_tready``)
   * - the dropped flag's mutants
     - 4 of 4 killed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup slack at SS, hold slack at FF
     - +25.9 ps, +10.7 ps
     - +21.0 ps, +10.9 ps
   * - skew and insertion at SS (sign-off)
     - 33.8 ps, 269.3 ps
     - 31.3 ps, 273.8 ps
   * - power at full load, idle power against it
     - 145.27 mW, 9.15%
     - 145.40 mW, 9.04%
   * - static IR drop, VDD and VSS
     - 1.925%, 2.219%
     - 1.925%, 2.219%
   * - cells in synthesis, register clock gates
     - 68,232, 1,246
     - 67,204, 1,243
   * - spare flops' farthest leaf register
     - 33.48 um
     - 11.34 um
   * - scan chains
     - 13 of 1,063 and 3 of 1,062, flag register on chain 12
     - 13 of 1,063 and 3 of 1,062, flag register on chain 9
   * - masks changed against the release before
     - M1 to M5, V1 to V4
     - every mask

The one open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of earlier releases, and none is in the
       flag's logic, whose own mutants the bench kills.

``signoff run --release`` was not run on this build, since it fails on the open item.
``.ci/run`` on a clean clone with an empty ``HOME`` passed in 1,087 s (18.1 minutes) on
commit a82f482 and in 1,038 s (17.3 minutes) on 3256bd4, against the 30-minute aim, with one level again (it was 25.4 minutes with the
ECO level in release 1.5).

Views delivered
~~~~~~~~~~~~~~~

The run wrote the release 1.6 views from the new database, under the names of earlier
releases: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC. The LEF holds the same pins,
shapes and obstructions. The SDC files reference every port budget to
``u_reflector.v_out[9]$_DFFE_PP_/CLK``. The integration notes say what the top must change.

Release 1.5
-----------

Release 1.5 of ``qrd_engine`` adds one function at the ports: bit 9 of every result header
is the dropped flag, 1 when ``sb_error`` pulsed since the previous result (interface
specification, Dropped flag). It is a metal-only ECO on the routed release 1.4 database,
made of eight of its spare cells, so every cell, fill and tap, the outline and the pins are
those of release 1.4. It was signed off from commit 41f6f3e, at both levels. The block is
**not signed off**: the control-logic mutants stay open, as in every release.

What changed
~~~~~~~~~~~~

* The RTL, model, testbench and case changes are patches in ``eco/``, and ``make eco-src``
  applies them to a copy. The release 1.4 sources, bench and flow scripts are unchanged.
* ``make eco-route`` plans the ECO by query (flow note, Release 1.5 ECO), rewires the eight
  spares on the release 1.4 database, and routes the 18 touched nets on M2 to M4 with every
  other wire held, then checks the whole layout with the router's rules.
* ``signoff/qrd_engine_eco.toml`` signs off the ECO against the resynthesized patched RTL,
  with a ``[frozen]`` table that keeps the base layers, ports, pins, pin order, outline,
  clock tree and the layers from V5 up, and goals of no cell added, removed or moved and at
  most 18 nets rerouted. ``make signoff`` and ``make ci`` run both levels.
* The project's checks take the ECO plan: the floorplan check accepts exactly the spares that
  the plan uses, the scan and reset checks count the flag register as functional, and each
  changed rule fails on its own damaged copy.
* From the release 1.4 review: the port-budget reference pin is chosen among functional
  registers only, and the clock-tree check reports the functional registers apart from the
  spare flops at each corner. Neither changes the release 1.4 final DEF.

What was run
~~~~~~~~~~~~

On commit 41f6f3e we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder, 1 hour 44 minutes for both levels. The run record Release 1.5
gives the reports' excerpts and the figures before and after, and the run record ECO trials
the routing that led to the stage. The damaged copies, the patched bench, its mutants and the
equivalence proof of the ECO netlist ran on the working build, whose ECO layout equals the
run's (the same final DEF).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine`` (release 1.4, rebuilt with its final DEF)
     - SIGNOFF OPEN: 27 checks passed, open: mutants
   * - sign-off of ``qrd_engine_eco`` (release 1.5)
     - SIGNOFF OPEN: 28 checks passed (``frozen`` and the ECO goals among them), open:
       mutants
   * - hand-off views' check, each level
     - VIEWS PASS
   * - project checks, each level
     - all seven passed
   * - floorplan check, each level
     - passed, 53,856 and 104,946 rules, 0 failed
   * - equivalence of the ECO netlist and the patched RTL
     - proved
   * - the checks on their damaged copies
     - every one failed, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup slack at SS
     - +25.9 ps
     - +25.9 ps
   * - hold slack at FF, both modes
     - +10.7 ps
     - +10.7 ps
   * - ``sb_error`` output setup slack at SS
     - +293.9 ps
     - +266.0 ps
   * - power, full load at TT
     - 145.26 mW
     - 145.27 mW
   * - static IR drop, worst rail
     - 2.22%
     - 2.22%
   * - scan chains
     - 17,004 flops
     - 17,005 flops, chain 12 of 1,063 now inverts
   * - nets rerouted, masks changed
     - --
     - 18, M1 to M5 and V1 to V4

The one open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants, at both levels
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of earlier releases, and none is in the
       flag's logic, whose own mutants the patched bench kills.

``signoff run --release`` was not run on this build, since it fails on the open item.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the release 1.5 views from the ECO's database, under the names of release 1.4:
GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC. The LEF holds release 1.4's pins,
shapes and obstructions. The SDC files reference every port budget to
``g_lane[1].u_lane.norm_sum[14][12]$_DFFE_PP_/CLK``. The integration notes say what the top
must change.

How release 1.4 rebuilds
~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` from this commit builds the release 1.4 database, whose final DEF has the MD5
of the release 1.4 record (``b134d91d...``), since its sources and layout scripts are those
of release 1.4. Its hand-off SDC now names a functional register as the reference pin
(``g_lane[0].u_lane.scale[2][2]$_DFFE_PP_/CLK``), where release 1.4's named
``g_lane[2].u_lane.data_word[38]$_DFFE_PP_/CLK``. Release 1.4 as released rebuilds
with ``make signoff`` on a clean checkout of commit c75f37b.

Release 1.4
-----------

Release 1.4 of ``qrd_engine`` makes the layout ready for metal-only ECOs, at the same clock,
outline, pins, pin order and function as release 1.3. The layout carries 69 clusters of
spare cells spread over every placement region, with their inputs tied and their outputs
open. RTL and testbench are those of release 1.3, and the locked limits now hold the release
1.3 outline as the die-area goal. It was signed off from commit c75f37b. The block is **not
signed off**: the control-logic mutants stay open, as in every release.

What changed
~~~~~~~~~~~~

* A ``spares`` stage after global placement adds 69 clusters of 18 cells (two NAND2, NOR2
  and inverters each, one AND2, OR2, AOI22, OAI22, XOR2, mux, ``BUFx4``, hold-delay
  ``BUFx2``, RVT ``SDFHx1`` and LVT ``SDFHx4``, and two ties), 1,242 cells and 160 um² in
  all, so that no standard cell stands more than 20 um from a cluster (floorplan note,
  Spare cells). The spares are FIRM and don't-touch from their insertion on.
* Spare flops are off the 16 chains, and the clock-tree stage hangs each on a leaf of the
  clock domain of the registers around it.
* The memory clock buffers are ``BUFx16f``, which took the skew over registers and memories
  from 60.4 to 50.5 ps at SS on the spare trials.
* The floorplan check holds the final layout's spares to their regions, mix, ties, open
  outputs, clock domain, place and reach, and ``make signoff`` now runs it. The scan and
  clock-tree checks count the spare flops apart.
* The flow note gives the steps of a metal-only ECO with the spares.

What was run
~~~~~~~~~~~~

On commit c75f37b we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder, and ``make checks-bad-inputs``, ``make gate-enables``, ``make
ir-location`` and ``make hold-report`` on the same build. The run record Release 1.4 in
``runs/`` gives the reports' excerpts and the figures before and after, and the run record
Spare cell trials the two trials that set the plan.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine``
     - SIGNOFF OPEN: 27 checks passed (goals among them), open: mutants
   * - hand-off views' check
     - VIEWS PASS, worst difference 0.9 ps
   * - project checks
     - all seven passed
   * - floorplan check with the spare rule
     - passed, 53,856 rules, 0 failed
   * - the checks on their damaged copies
     - every one failed, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - spare cells
     - none
     - 69 clusters, 1,242 cells, 160 um², farthest cell 19.79 um
   * - utilization placed
     - 0.679
     - 0.683
   * - setup slack at SS
     - +28.6 ps
     - +25.9 ps
   * - hold slack at FF, both modes
     - +7.9 ps
     - +10.7 ps
   * - skew and insertion at SS, registers and memories (own check)
     - 55.7 ps, 305.9 ps
     - 50.5 ps, 293.9 ps
   * - worst clock-tree slew at SS
     - 59.7 ps
     - 66.2 ps
   * - power, full load at TT
     - 145.30 mW
     - 145.26 mW, 0.23 mW of it in the spares
   * - idle over full load
     - 8.88%
     - 9.15%
   * - static IR drop, worst rail
     - 2.22%
     - 2.22%
   * - wire length
     - 597,932 um
     - 599,140 um

The one open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of earlier releases, since the RTL did not
       change, and none of them changes an output.

``signoff run --release`` was not run on this build, since it fails on the open item. No
metal-only ECO was made with the spares. That is the next job, on this release's routed
database.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the same set of views as 1.3, under the same names. The LEF, its pins and the
supply straps are those of 1.3. The netlist holds the spare cells, and the SDC files
reference every port budget to ``g_lane[2].u_lane.data_word[38]$_DFFE_PP_/CLK``, a register
clock pin at the registers' mean arrival. The integration notes list the spares and say what
the top must change.

Release 1.3
-----------

Release 1.3 of ``qrd_engine`` recovers area at the same clock, pins, pin order and function.
The outline is derived again by the plan's rule from the release 1.2 netlist, at 63% of the
core for cells, taps and macros, and shrinks the die by 4.9% to 235.062 x 157.410 um. The
floorplan now places each lane beneath its own pair of memory columns. RTL, testbench and
sign-off limits are those of release 1.2. It was signed off from commit 263180f. The block is
**not signed off**: the control-logic mutants stay open, as in every release.

What changed
~~~~~~~~~~~~

* The outline is 235.062 x 157.410 um (37,001 um², against 38,903 um²) with a 32.346 um
  spine, derived in the floorplan note (section Outline) and frozen for this release. The
  locked die-area goal stays at the RTL-freeze outline until this release is out.
* The flow uses the bands plan. Each lane is fenced to the rows below its pair and its
  channel during global placement, the shared units take a band along the south edge and the
  spine, and every port register stays over its pin. The v store stays at the top of the
  spine, and the 13.47 um row piece beside it, too narrow for a tap, is removed.
* The memory clock buffers are ``BUFx12``. The clock tree check now takes skew and insertion
  over the registers and memories together (design review, AR-1).
* The floorplan check holds each lane's registers and memory-net cells to its zone, every
  port register to 25 um of its pin and the stream unit's median to the pin field.
* ``make congestion`` draws the global router's congestion map, and ``make ir-location``
  names the place of each rail's worst static drop.

What was run
~~~~~~~~~~~~

On commit 263180f we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder, and ``make check-floorplan`` and ``make gate-enables`` on the same
build. The run record Release 1.3 in ``runs/`` gives the reports' excerpts and the figures
before and after, and the run record Floorplan at the derived outline the runs that chose the
plan.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine``
     - SIGNOFF OPEN: 27 checks passed (goals among them), open: mutants
   * - hand-off views' check
     - VIEWS PASS, worst difference 0.9 ps
   * - project checks
     - all seven passed
   * - floorplan check at the new outline
     - passed, 53,834 rules, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - die
     - 240.948 x 161.460 um
     - 235.062 x 157.410 um
   * - utilization at the floorplan, placed
     - 0.594, 0.644
     - 0.631, 0.679
   * - setup slack at SS
     - +22.3 ps
     - +28.6 ps
   * - hold slack at FF, both modes
     - +10.2 ps
     - +7.9 ps
   * - skew and insertion at SS (own check)
     - 46.6 ps, 286.2 ps (registers)
     - 55.7 ps, 305.9 ps (registers and memories)
   * - worst clock-tree slew at SS
     - 68.2 ps
     - 59.7 ps
   * - power, full load at TT
     - 145.07 mW
     - 145.30 mW
   * - idle over full load
     - 9.05%
     - 8.88%
   * - static IR drop, worst rail
     - 2.21%
     - 2.22%
   * - wire length
     - 535,820 um
     - 597,932 um

The one open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of earlier releases, since the RTL did not
       change, and none of them changes an output.

``signoff run --release`` was not run on this build, since it fails on the open item.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the same set of views as 1.2, under the same names. The LEF is smaller and its
pins stand 2.976 um further west, in the same order, and the SDC files reference every port
budget to ``g_lane[3].u_lane.pair_high_sum[22]$_DFFE_PP_/CLK``, a register clock pin at the
registers' mean arrival. The integration notes say what the top must change.

Release 1.2
-----------

Release 1.2 of ``qrd_engine`` gates the clock of register groups that share an enable, so
that the block draws 145.07 mW at full load against the new goal of 150 mW (157.72 mW
before). The sources carry release 1.1's gate on the egress data in the RTL and its check in
the testbench, and the layout is built anew from them. It was signed off from commit
59aeba7. The block is **not signed off**: the control-logic mutants stay open, as in 1.0
and 1.1.

What changed
~~~~~~~~~~~~

* Synthesis turns the load enables of register groups into ``ICGx2`` clock gates, four to
  eight bits a gate, and leaves the groups that load in 75% or more of the throughput run's
  cycles with their multiplexers: 1,246 gates on 9,569 bits, beside the six unit gates of
  the RTL (flow note, section Register clock gates).
* Every gate's test pin is on ``scan_en``.
* Both modes' constraints hold every pin of the clock tree to 80 ps of slew, and the tree
  is built with leaves of at most 16 sinks within 20 um. The memory clock buffers stand
  halfway between their register leaf and the memory pin.
* The floorplan takes the outline frozen at RTL freeze. The folded RTL had grown the die
  to 241.002 um in width, which broke the die-area goal.
* The project's four-state checks see the gates: the flop models take an edge to or from an
  unknown clock as maybe, the reset check fails on an unknown gate enable, and the scan
  check traces every gate's test pin to ``scan_en``.

What was run
~~~~~~~~~~~~

On commit 59aeba7 we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder. It built the layout, its GDS, pictures and views, ran sign-off
and then the project's checks. The run record Release 1.2 in ``runs/`` gives the reports'
excerpts and the figures before and after, and the run record Register clock gating the
runs that decided the settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine``
     - SIGNOFF OPEN: 27 checks passed (goals among them), open: mutants
   * - hand-off views' check
     - VIEWS PASS, worst difference 0.9 ps
   * - project checks
     - all seven passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power, full load at TT
     - 157.9 mW
     - 145.07 mW
   * - idle over full load
     - 12.05%
     - 9.05%
   * - setup slack at SS
     - +28.1 ps
     - +22.3 ps
   * - hold slack at FF, both modes
     - +10.9 ps
     - +10.2 ps
   * - register skew and insertion at SS (own check)
     - 47.2 ps, 276.8 ps
     - 46.6 ps, 286.2 ps
   * - worst clock-tree slew at SS
     - 94.0 ps (no limit then)
     - 68.2 ps (limit 80 ps)
   * - cells after synthesis
     - 84,391 and 137 by the ECO
     - 67,690
   * - static IR drop, worst rail
     - 2.21%
     - 2.21%

The one open item:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants
     - 13 of 20 caught, bar 14
     - The draw and its seven survivors are those of 1.0 and 1.1, since the RTL's control
       logic did not change, and none of them changes an output.

``signoff run --release`` was not run on this build, since it fails on the open item.

Views delivered
~~~~~~~~~~~~~~~

The run wrote the same set of views as 1.1, under the same names (integration notes,
section Views). Both SDC files now carry the clock-path slew limit, and the netlist holds
the register gates. The SDC files reference every port budget to
``g_lane[1].u_lane.scale[1][16]$_DFFE_PP_/CLK``, a register clock pin at the registers' mean
arrival.

Release 1.1
-----------

Release 1.1 of ``qrd_engine`` is release 1.0 with ``m_axis_tdata`` held at zero outside
a transfer (interface specification, section Outputs outside a transfer), made as an ECO on
the routed 1.0 database, and with the hand-off SDC's port budgets referenced to a register
clock pin as sign-off references them. It was signed off from commit ec01792. The block is
**not signed off**: the control-logic mutants stay open in both configurations, as in 1.0.

What was run
~~~~~~~~~~~~

On commit ec01792 we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder. It built the 1.0 layout, whose final DEF has the same content as
release 1.0's, the ECO on it and the release 1.1 views, ran sign-off on the 1.0 layout
(``qrd_engine``) and on the ECO layout (``qrd_engine_eco``), and then the project's checks
on the ECO layout. Then ``signoff run signoff/qrd_engine_eco.toml --release`` ran once on
the same build. The run record Release 1.1 in ``runs/`` gives the reports' excerpts.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off of ``qrd_engine`` (1.0 layout)
     - SIGNOFF OPEN: 27 checks passed, open: mutants
   * - sign-off of ``qrd_engine_eco`` (ECO layout)
     - SIGNOFF OPEN: 28 checks passed (frozen among them), open: mutants
   * - hand-off views' check
     - VIEWS PASS, worst difference 0.8 ps at SS and 0.6 ps at FF
   * - project checks on the ECO layout
     - all seven passed
   * - ``signoff run --release`` of ``qrd_engine_eco``
     - SIGNOFF FAIL: 29 checks passed (the recorded figures among them), failed: mutants

Signed off and open
~~~~~~~~~~~~~~~~~~~

The ECO held every start cell in place and kept the ports, pins, pin order, outline and
clock tree (sign-off's frozen check). It added 137 cells, moved and removed none, and
changed the wires of 267 nets, against the configuration's bounds of 137, 0, 0 and 280.
Sign-off proved the ECO netlist equal to the patched RTL's synthesis, and the project's
own proof held it equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS
     - +28.1 ps
     - +28.1 ps
   * - hold slack at FF, both modes
     - +10.9 ps
     - +10.9 ps
   * - worst output slack at SS, against the port budgets
     - +162.7 ps (``m_axis_tdata[26]``)
     - +131.8 ps (``m_axis_tdata[115]``)
   * - placed cells, fill aside
     - 92,886
     - 93,023
   * - wire length
     - 607,821 um
     - 608,874 um
   * - power, full load at TT
     - 157.9 mW
     - 157.9 mW
   * - static IR drop, worst rail
     - 2.21%
     - 2.21%

The one open item is the same as in 1.0:

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
   * - control-logic mutants, both configurations
     - 13 of 20 caught, bar 14
     - The patch adds no control logic, so the draw and its seven survivors are those of
       1.0 (see below), and none of them changes an output.

Views delivered
~~~~~~~~~~~~~~~

The run on commit ec01792 wrote the same set of views as 1.0 (below) from the ECO layout.
Their SDC files referenced every port budget to
``g_lane[2].u_lane.problem_pivoted[4]$_DFF_P_/CLK``, a register clock pin at the registers'
mean arrival, where the 1.0 files named a panel memory's clock pin. The integration notes
give that pin's arrival at SS and FF.

Release 1.0
-----------

Release 1.0 of ``qrd_engine`` is commit c4191e7: the RTL at four lanes, its testbench and
reference model, the constraints for the functional and scan shift modes, the flow from
synthesis to GDS with its hold ECO stage, the hand-off views and their check, and the
project's own checks. The block is **not signed off**. One sign-off item stays open, the
control-logic mutants, and ``signoff run --release`` fails on it.

What was run
~~~~~~~~~~~~

On commit c4191e7 we ran ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout
with an empty build folder, and then ``signoff run --release`` once on the same build. The
run record Closing sign-off in ``runs/`` gives the reports' excerpts.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` (sign-off command)
     - SIGNOFF OPEN: 27 checks passed, open: mutants
   * - ``make signoff`` (hand-off views' check)
     - VIEWS PASS, worst difference 0.9 ps at SS and 0.5 ps at FF
   * - ``make signoff`` (project checks)
     - all seven passed
   * - ``signoff run --release``
     - SIGNOFF FAIL: 28 checks passed, failed: mutants

Signed off and open
~~~~~~~~~~~~~~~~~~~

Every target of the specification is met on the closing layout, as the README's table
gives them, except the one below. Setup slack at SS is +28.1 ps, hold at FF +10.9 ps in both
modes, the static drop 2.21% at most, and the throughput run takes 21,159 cycles a problem
against 22,000.

.. list-table::
   :header-rows: 1

   * - Open item
     - Best figure
     - Cause
     - Attempts
   * - control-logic mutants
     - 13 of 20 caught, bar 14
     - The seven survivors (a sequencer hold, a slot bit and the pair-high add, a lane's
       unload read, the egress rank captured in every cycle twice, the norm unit's
       ``pivot_valid``) change no output in any cycle, and sign-off's proof of that does not
       finish within its time.
     - Directed cases, three extra random scripts, a longer patience, and a bench that
       checks every port in every cycle with a reset in each cycle of a problem, egress
       stalls at every beat and error packets behind stalled results (verification plan,
       section Mutants). The design and the mutant draw were not changed.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` wrote these to ``build/handoff/`` from the final database that sign-off
judged, and its check read them back against a timing run on the routed layout:

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``qrd_engine.gds``
     - the block, with the three SRAM macros as empty cells
   * - ``qrd_engine.lef``
     - abstract, signal pins on the south edge in the NoC pin order, VDD and VSS on M9,
       obstructions on every layer used
   * - ``qrd_engine_ss.lib``, ``qrd_engine_ff.lib``
     - timing models at SS and FF, each written alone
   * - ``qrd_engine.v``
     - the signed-off netlist, without fillers
   * - ``qrd_engine_ss.spef``, ``qrd_engine_ff.spef``
     - parasitics of the routed block (one set of rules serves both corners)
   * - ``qrd_engine.func.sdc``, ``qrd_engine.shift.sdc``
     - constraints of the two modes

Figures that involve an SRAM rest on the macros' typical-only models and are estimates.
The integration notes say how to use the views.

Rebuilding
----------

The current sources build release 2.1 as one layout at one level. Every result rebuilds from the checkout and the installed tools:

.. list-table::
   :header-rows: 1

   * - Result
     - Command
   * - GDS and the final database
     - ``make final gds``
   * - hand-off views and their check
     - ``make handoff``
   * - pictures
     - ``make images``
   * - project checks on the final layout
     - ``make checks``
   * - the layout, the views, the whole sign-off and the checks
     - ``make signoff``
   * - the release verdict
     - ``signoff run signoff/qrd_engine.toml --release``
   * - the testbenches, the model and unit tests, the flow, equivalence and early sign-off
     - ``make ci``

The flow runs at 8 threads, and its results repeat exactly at that count. At commit ec01792,
``make signoff`` signed off two configurations in 93.5 minutes and up to 36 GB. At 59aeba7,
with one configuration, it took 61 minutes (memory not measured), at 263180f 68 minutes, at
c75f37b 59 minutes, at 41f6f3e 104 minutes for two levels, at 1c569f1 57 minutes, at 2e852cc
109 minutes for two levels, at a501b6c 124 minutes and at 1eaa118 102 minutes.

How each release rebuilds
~~~~~~~~~~~~~~~~~~~~~~~~~

Each release rebuilds by ``make signoff`` on a clean checkout of its own commit with an
empty build folder. The current sources build release 2.1 alone, at eight lanes and one
level: the four-lane configuration and the 1.2 GHz level left the tree with release 2.0, and the
release 1.5 ECO, its patches and its sign-off configuration with release 1.6. No later release
used an ECO, so no ECO script or patch is kept in the tree.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What ``make signoff`` builds there
   * - 1.0
     - c4191e7
     - the 1.0 layout, its views, sign-off of ``qrd_engine`` and the project's checks
   * - 1.1
     - ec01792
     - the 1.0 layout, the ECO on it, the 1.1 views, sign-off of both configurations and
       the project's checks on the ECO layout
   * - 1.2
     - 59aeba7
     - the gated layout at the RTL-freeze outline, its views, sign-off of ``qrd_engine`` and
       the project's checks
   * - 1.3
     - 263180f
     - the gated layout at the derived outline, its views, sign-off of ``qrd_engine`` and
       the project's checks. A checkout of f04c2e7, which holds 1.3's records, builds the
       same final DEF (MD5 ``a6b5dc3c...``)
   * - 1.4
     - c75f37b
     - the layout with spare cells, its views, sign-off of ``qrd_engine`` and the project's
       checks
   * - 1.5
     - 41f6f3e
     - the release 1.4 layout (final DEF MD5 ``b134d91d...``), the dropped-flag ECO on it
       from the patches in ``eco/``, the views of both, sign-off of ``qrd_engine`` and
       ``qrd_engine_eco`` and the project's checks at both levels (ECO final DEF MD5
       ``878c3812...``)
   * - 1.6
     - 1c569f1
     - the base-layer layout with the dropped flag, closed at 909 ps (final DEF MD5
       ``d6d1c101...``), its views, sign-off of ``qrd_engine`` and the project's checks
   * - 1.7
     - 2e852cc
     - the four-lane layout closed at 833 ps, its views with a functional SDC for each grade,
       sign-off of ``qrd_engine`` (909 ps) and ``qrd_engine_1200mhz`` (833 ps) and the project's
       checks at both grades
   * - 2.0
     - a501b6c
     - the eight-lane layout with the release 2.0 RTL (final DEF MD5 ``736d7fcb...``), its views,
       sign-off of ``qrd_engine`` and the project's checks

Known weaknesses
----------------

* ``m_axis_tready`` keeps +97.0 ps at SS to the egress data registers, the least of the input
  ports, against an absolute 410 ps budget, and the worst register gate enable keeps +72.0 ps,
  in the norm unit behind its FMA's result. The register paths keep +15.6 ps of setup slack at
  SS in the hand-off's timing (+22.8 ps in sign-off), against +102.9 ps at 909 ps on release
  1.7's layout, which was closed at 833 ps.
* The worst hold slack at FF, +9.4 ps, lies at an input port (``scan_in[15]`` into its
  chain's first flop, then ``s_axis_tdata[121]`` at +9.9 ps), 3.4 ps above the 6 ps that the
  block keeps for the top's flat timing. Register to register, hold keeps +11.8 ps.
* The skew at the registers is 54.8 ps against 60 ps, and the farthest spare flop's nearest
  register on its leaf is 19.28 um away against the floorplan rule's 20 um.
* The Liberty writer priced ``m_axis_tready``'s rising hold arc at SS 6.0 ps above the layout
  on the release 1.7 layout, through one cell's conditional arcs. On the release 2.0 and 2.1
  layouts the two agree, and the views check would catch the fault again.
* The power and the IR drop rest on the memories' typical-only models. SLVT cells are 8.24%
  of the cells, against 11.93% in release 2.0 and 5.59% in release 1.7.
* Four lanes are run only by the unit bench ``lanes4``, not by the testbench, whose top keeps
  the default of eight.
* The recompute run's first interval lies 18.7% above the cycle model, against the run's
  bound of 20%.

* The placement follows the bands plan rather than the plan's spine alone: the shared units
  take a band along the south edge as well as the spine (release 1.3).
* The throughput margin at eight lanes is 8% on the mean, and the longest single interval of
  the workload is 14,439 cycles. The goal of 15,000 is a mean, and a single problem can take
  more where its pivot order leaves one lane with more columns than the others (interface
  specification, Performance). The RTL spends about 60 cycles of fixed overhead a step
  against the model's 37 (plan, Step schedule).
* Every timing figure that involves an SRAM rests on the macros' typical-only models.
* Up to release 1.1 the worst clock-tree slew was 94 ps at SS on the input of a memory's
  own clock buffer, and the constraints set no clock-path slew limit. Release 1.2 holds
  every pin of the tree to 80 ps and reads 68.2 ps.
* The skew over registers and memories at SS is 55.8 ps against the 60 ps limit in the
  project's check (51.3 ps in release 1.7). A tree built to the constraints' 80 ps of slew
  spread the eight-lane registers past the limit, so the tree is built to 40 ps (flow note,
  Clock tree). The tree builder balances the branches behind the gates coarsely.
* Release 1.5 used eight spares in an ECO on release 1.4. On releases 1.6 to 2.0 no spare
  is used, so their timing and chain stitching on this layout rest on the steps of the flow
  note.
* The spare flops' leaf rule holds for this placement, not by construction. The spares stage
  places clusters by rows and regions, without looking at the registers' clocks, and on the
  unfenced placement eight flops had no leaf within reach, which stops the clock tree stage
  (design review, RR-1).
* The project's four-state flop models run the throughput workload about 2.5 times slower
  than plain ones, so the power runs keep plain models, which cannot see an unknown
  clock edge.
* Release 1.2's worst setup path (+22.3 ps) runs from the norm unit's argmax register to
  the sequencer, and its gate enables have 38.3 ps at the worst.
* ``m_axis_tready`` reaches the egress registers' enables without a register. In release
  1.0 ``m_axis_tdata`` is undefined while ``m_axis_tvalid`` is low (release 1.1 holds it
  at zero).
* ``m_axis_tdata`` is no longer a register output in release 1.1. It passes an AND gate
  with the valid register, so a data pin can change for a few hundred picoseconds after
  an edge at which ``m_axis_tvalid`` falls.
* The hand-off SDC takes its reference pin at SS. At FF that pin lies 0.1 ps after the
  registers' mean in release 1.2 (1.3 ps in release 1.1).
* The egress queue's head reads past its nine entries for pointer values that are never
  reached. An assertion holds the pointers in range, and equivalence takes that read as
  a don't-care.
* The SS and FF SPEF files hold the same extraction, since the kit has one set of rules.
