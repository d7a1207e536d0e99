Flow
====

The engine is built from RTL to GDS by ``make``, one stage at a time. Each stage reads the
database of the stage before it and writes its own ``.odb`` and ``.def`` under
``build/flow/<stage>/``. A stage keeps a stamp of the checksums of its inputs and settings,
so it reruns when their content changes rather than their dates. The tools that run each
stage are listed in the tools note in ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - What it does
   * - ``synth``
     - ``make synth``
     - Maps the RTL at the slow corner and at 909 ps to LVT and RVT cells, keeps every
       register by name and turns register enables into clock gates.
   * - ``floorplan``
     - ``make floorplan``
     - Takes the frozen outline, checks the lane count against the netlist, sets the lanes'
       floor and reports every zone's fill, and stops when synthesis gave more than 110,000
       cells, fills the core past the starting utilization or fills a zone past 65%.
   * - ``macros``, ``pins``, ``tapcell``, ``pdn``
     - ``make floorplan``
     - Places the memories in their pair slots, the pins on the south edge, the taps and the
       power grid (see the floorplan note).
   * - ``scan_swap`` to ``detail_place``
     - ``make place``
     - Swaps flops for scan flops, places with each lane fenced to its zone, the stream unit
       fenced over the pin field and every port register over its pin, adds the spare clusters (stage ``spares``), stitches 16 chains
       by location, buffers every port and the scan enable, and repairs at the slow corner
       with ideal clocks, threshold swaps first.
   * - ``cts``
     - ``make cts``
     - Builds the clock tree, then swaps thresholds and repairs setup at SS and hold at FF
       with propagated clocks.
   * - ``global_route``
     - ``make route``
     - Routes globally on M2 to M7, repairs again on the routes and checks antennas.
   * - ``detail_route``
     - ``make route``
     - Routes in detail and reports the router's violations.
   * - ``eco``
     - ``make eco``
     - Repairs hold at FF once more on the extracted routes and routes the changed nets
       again (see Hold ECO below).
   * - ``final``
     - ``make final``
     - Fills every row, writes the final DEF, database and netlist, extracts parasitics and
       reports timing at both corners.
   * - GDS
     - ``make gds``
     - Merges the final DEF with the cells' layouts in KLayout, with the platform's layer
       map.
   * - hand-off views
     - ``make handoff``
     - Writes GDS, LEF, Liberty and SPEF at SS and FF, netlist and the SDC of each mode to
       ``build/handoff/``, then checks them against the layout.
   * - pictures
     - ``make images``
     - Draws the placed and the routed layout to ``build/flow/placed.png`` and
       ``routed.png`` in KLayout, 900 px wide, with registers coloured by unit.
   * - equivalence
     - ``make equivalence``
     - Proves the final netlist equal to the RTL in functional mode
       (``make equivalence-synth`` proves the synthesized netlist).

At eight lanes (97,335 cells in synthesis, about 120,000 in the final netlist with taps,
fill apart) the flow takes about five and a half minutes from RTL to GDS at 8 threads, the
clock tree being the longest stage at about 70 s. Each stage writes
its time to ``<stage>.time`` beside its log, and the run records give them.

Clock tree
----------

The clock enters at the ``clk_core`` pin in the middle of the south edge. After the scan
stitch, ahead of the first repair, the clock gates of the lanes, the reflector and the norm
unit are moved into one row 12 um north of the pin, in the south band, so that every gated branch
starts near the root. Their enables and the scan enable tree are repaired to reach them
there. When they moved only at the tree, the scan enable branch that reached them was left
from placement and its slew at their test enables rose to 332 ps at SS.

The memories' clock pins are taken off their nets before the tree is built. Left on, the
tree builder would give them a tree of their own, and a shared leaf would have to drive the
memory's 25 fF clock pin from up to 40 um away, because the pin sits at the top corner of the
memory. Either way the memory ends up clocked tens of picoseconds apart from its registers.
After the tree is built, each memory clock pin gets a ``BUFx16f`` of its own, fed from the
net above the nearest register leaf. The buffer stands in for a leaf buffer, so the memory
sees about the insertion delay of the registers around it. It stands halfway between that
leaf's buffer and the pin. Beside the pin, the net above it reached 94 ps of slew at SS in
release 1.1, and beside the leaf buffer the pin itself reached 104 ps. The memories still
see the clock about 10 ps after the latest register, since each drives a longer net and a
25 fF pin. With the ``BUFx8`` of release 1.2 the spread over registers and memories read
59.7 ps at SS on the first layout at the derived outline, and with ``BUFx12`` 55.7 ps. With
the spares in, ``BUFx12`` read 60.4 ps and ``BUFx16f`` 50.5 ps (run record Spare cell
trials).

Clock wires are estimated with M5's resistance and capacitance, which is where the tree is
routed, rather than the platform's average for clock wires. The tree uses LVT buffers only
and no inverters, its skew is bounded at 40 ps, and it is built to 40 ps of slew at its pins
(``CTS_MAX_SLEW``), half the constraints' limit. At eight lanes a tree built to the 80 ps limit
spread the register clock pins over 69.8 ps at SS against the 60 ps skew limit: the stream
unit's short branches beside the clock pin came out early, the register-gated lane registers
at the top of the inner channels late, and about 14 ps of the spread was the gap between the
early and the late arrival of the same pin, which grows with the slew. Built to 40 ps, with
130 more buffers, the spread fell to 54.7 ps in a trial (run record Release 2.0, Trials) and
is 54.8 ps on the release 2.1 layout. The constraints are read again once the
tree is built (``set ::clock_tree_built 1``), because the port budgets count from the mean
clock arrival at the registers.

Corners and repair
------------------

Placement repairs setup at SS alone. From the clock tree on, every stage loads SS and FF
together, with the memories' typical views in both, and repairs setup and hold at once. Hold
is repaired to a margin of 5 ps. The memories need 50 ps of hold on every input at every
corner, which takes most of the hold buffers.

The flow closes at 909 ps, the one grade since release 2.0. The constraints take the period
from ``PERIOD`` (``flow/config.mk`` for the flow, the mode's variables for sign-off). Synthesis maps to LVT and RVT, and the repairs
may also choose SLVT. Every repair first runs a pass that only swaps thresholds
(``repair_timing -sequence vt_swap``), because the kit's LVT, RVT and SLVT cells share their
footprints and the fixed outline has little area left for sizing. The full repair then sizes
and buffers what the swaps did not close.

Closing at eight lanes
----------------------

At the first placement and global route on the eight-lane outline we timed the design at
909 ps as sign-off does (``make failing-paths PERIOD=909`` on each stage's database: SS with 5%
OCV, 27 ps uncertainty, ideal clocks at placement and propagated after the tree). No endpoint
failed, at +26.5 ps after detailed placement and +10.6 ps at global route. The threshold swaps
of every repair closed the classes that release 1.7 had to close at 833 ps, with no cell
resized. The run record of release 2.0 gives each class's worst path. The plan therefore aims
at the targets that the starting table does not show, in this order (the last column gives the
release 2.1 layout):

.. list-table::
   :header-rows: 1

   * - Item
     - First layout
     - Cause
     - Fix
     - Margin after
   * - clock skew (own check)
     - 69.8 ps
     - short branches beside the clock pin early, register-gated lane registers at the top
       of the inner channels late, and the early-late gap of slow clock edges
     - the tree built to 40 ps of slew
     - 54.8 ps, 5.2 ps inside 60
   * - pivot turnaround (own check)
     - 10 cycles
     - on short late steps the end of D's norm events trailed the last slot's event; with
       more right-hand sides than lanes the last slots held no pivoted column
     - RTL: the end marker with the last R(k, j) event, the scan of pivoted lanes only, and
       the highest column first in D
     - 6 cycles, 2 inside 8
   * - lane FMA, norm FMA, reflector FMAs
     - +13.6, +11.2, +22.1 ps at global route
     - the FMA's first stage, one cycle of logic
     - threshold swaps in every repair
     - see the release table
   * - hold at FF
     - 2,980 and 2,141 hold buffers at the tree and at global route
     - the memories' 50 ps of hold on every input and a third more sinks
     - repair to 5 ps on estimates, the ECO to 12 ps on the routes
     - +11.8 ps in the flow, after 526 ECO buffers
   * - area
     - 69.0% placed, 71% final
     - scan flops and hold buffers on an outline sized at 63%
     - swaps before sizing; no retiming was needed
     - 69.0% placed against the floorplan check's 70%

The broadcast to eight lanes did not become a failing class: the eight-way pivot gather (+93.1 ps), the sixteen panel enables (+90.6 ps), the argmax (+67.7 ps)
and the register gate enables (+57.3 ps) were never near failing, and ``m_axis_tready`` keeps
+97.0 ps to its first register on the release 2.1 layout.

Port buffers
------------

Every port meets the logic through one ``BUFx4`` beside its pin, placed after the scan
stitch so that the scan outputs get theirs too. ``buffer_ports`` passes over inputs held by
case analysis, so ``scan_en`` gets its root buffer (``BUFx16f``) from ``insert_buffer``.
The buffers and the nets from their pins are marked don't-touch, so the later repairs
neither remove nor resize them nor buffer in front of them. The stage stops when a port
net holds anything but its pin and one buffer.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the power grid.
Global routing reserves 30% of M2 and M3 for pin access and the rails and 15% of M4 to M7.
Global routing must end without overflow, and detailed routing starts only then. The
technology LEF has no antenna rules, so the antenna check runs and reports zero.

Hold ECO
--------

The accelerator top times eight copies of the block flat, and hold inside a block reads 4
to 6 ps worse there than in the block alone. We therefore leave at least 6 ps of hold at FF
in both modes. The tree and global-route stages repair hold to 5 ps on estimated wires, and
the ECO stage finishes the job on the routed database. It extracts the routes, reads the
extraction once for each corner, and puts one ``BUFx2_ASAP7_75t_R`` at the pin of every
endpoint that is under 12 ps at FF, a round at a time. Only the new buffers are legalised,
and only the nets that meet them are routed again. The endpoints that it meets are nearly
all scan inputs, which are driven straight from the previous flop of their chain and see the
whole skew between two leaf buffers. The resizer's own hold repair is not used here, since
with extracted and estimated nets side by side it buffered far more endpoints than needed.
``make hold-report`` lists the worst endpoints of each mode by class.

Spare cells
-----------

The ``spares`` stage runs right after global placement. It writes the rows and the fixed
cells of the database to a file, and ``flow/spares.py`` works out the cluster sites from
them and from the plan's regions (floorplan note, Spare cells). The stage then creates each
cluster's cells and ties, connects every input to its row's tie net, sets the cells FIRM and
don't-touch, and legalises the rest of the placement around them. Its DEF is the record of
the insertion, and ``spares.json`` beside it lists the clusters. The stitch leaves spare
flops out of the chains. After the clock tree is built, ``flow/cts.tcl`` moves each spare
flop's clock pin from its tie to a leaf of the tree, clearing and setting don't-touch around
the move, and writes ``cts/spare_clocks.txt`` with each flop's distance to its leaf's nearest
functional register, largest first. A leaf qualifies only when it clocks a functional register
within ``SPARE_DISTANCE`` (20 um) of the flop, and never behind a register clock gate. The
flop takes the nearest qualifying leaf of the domain (the free clock or one unit gate) that
clocks most registers within reach, or else of another domain, and the stage stops when a
flop has none. Release 1.4 took the domain first and then its nearest leaf, and left two band
flops 33 um from their leaf's nearest register, because the norm unit's registers around them
were behind register gates. The memory clock buffers
are ``BUFx16f``: with the spares in, the memories were the latest sinks of the tree, and the
stronger buffer brought them about 7 ps earlier at SS. Every later stage leaves the spares
alone: legalisation keeps FIRM cells in place, the repairs skip don't-touch cells and nets,
and the hold ECO finds no path through a tied input.

A metal-only ECO on the routed database is a script like the release 1.1 ECO, with spares
in place of new cells:

#. Synthesize the fixed RTL and find the gates and registers that change (the release 1.1
   ECO copied the changed registers' fan-in cones).
#. For each new gate, take the nearest free spare of its kind in the unit's region
   (``get_cells spare_<region>_*_<kind>_*`` whose output has no net), nearer still on a path
   with little slack (floorplan note, Spare cells). A gate that no kind matches is built from
   the kinds at hand (an AO21 from an AOI22 and an inverter).
#. Clear don't-touch on the spare and its tie net, disconnect the spare's inputs from the
   tie, connect them and its output to the fix's nets, and set don't-touch again.
#. For a spare flop, check its domain in ``cts/spare_clocks.txt``. If the registers that it
   joins are clocked by another unit gate, move its clock pin to the nearest leaf of that
   gate, which is also a metal change. Connect ``SE`` to the nearest ``scan_en`` buffer, and
   stitch the flop into the shortest chain near it, so that the chain lengths stay within
   one (thirteen chains of 1,063 and three of 1,062 flops at release 1.6).
#. Route the touched nets alone with every other wire held, and mend the joints the same
   way, as release 1.5 did (Release 1.5 ECO, below). The router's incremental mode on the
   whole database moved neighbouring wires and took new wire up to M7 (run record ECO
   trials).
#. Check the base layers: the final DEF's cells, their masters and places must be those of
   the released layout.

No cell is added, moved or resized, so the base layers stay as released.

Release 1.1 ECO
---------------

Release 1.1 gated the egress data with the valid register,
``m_axis_tdata = egress_data & {128{m_axis_tvalid}}``, as an ECO on the routed 1.0 database,
so that the 1.0 sources and scripts stayed as they were. The ECO script added 137 cells (an
AND gate at each data port buffer, an inverter at the valid register and eight group
buffers) and routed 266 nets again. The worst ``m_axis_tdata`` slack at SS read +97.9 ps in
the ECO stage's timer and +131.8 ps in sign-off. The script, the RTL and bench patches and
the ECO's sign-off configuration stand at commit ec01792, where ``make signoff`` builds the
1.0 layout and the ECO on it (run record Release 1.1). The current RTL holds the same gate,
so synthesis and the layout stages now build it with the rest of the block.

Release 1.5 ECO
---------------

Release 1.5 put the dropped flag into bit 9 of the result header (interface specification,
Dropped flag) with eight spares of release 1.4 and metal alone. Its RTL, model and bench
changes were patches applied to a copy of the sources, and the stage planned the change by
query, rewired the spares, routed the 18 touched nets on M2 to M4 with every other wire held,
mended the joints the same way and checked the whole layout with the router's rules (run
records ECO trials and Release 1.5).

Release 1.6 folds the flag into the sources and lays the block out again, so the flag
register is a synthesized flop of the stream unit. The ECO's scripts left the tree with it:
the plan by query, the rewiring, the held route and mend, the splice, the final check, the
layer report, the patched synthesis and the ECO's sign-off configuration. Each of them served
that one change on the release 1.4 database, and no make target could run them on the current
one. Release 1.5 and its ECO build from their own commit, 41f6f3e (release note, How each
release rebuilds). The steps above stay as the method for the next metal-only ECO, which
gets its own script and sign-off configuration on the database of the release that it mends.

Register clock gates
--------------------

From release 1.2 the block has two levels of clock gating.

* The six unit gates of the RTL (``clock_gate`` in ``qrd_engine``, one for each lane, the
  reflector and the norm unit) stay as they were: ``ICGx1`` cells in the row north of the
  clock pin, enabled by ``busy`` or the internal reset. They stop their units between
  problems and so set the idle power.
* Synthesis turns the load enable of every register group into an integrated clock gate
  (``ICGx2_ASAP7_75t_L``) in place of the group's recirculating multiplexer. A register
  gate clocks four to eight flops of one enable, sits among them wherever the placer puts
  them, and is clocked from the free tree or from a unit gate's tree. Its test enable is on
  ``scan_en``. Synthesis ties that pin low, and the scan swap stage moves it to
  ``scan_en`` together with the flops' own scan enables, so that shift clocks every flop.

The memories' clock pins get no gate. Their Liberty models charge clock power whatever
the enable, while the macros gate their own clock with their chip enable, so a gate in front
of them would show a saving that the silicon would not give.

Enable duty
~~~~~~~~~~~

``make enable-duty`` runs the throughput run of the testbench on the synthesized netlist
and counts, for every gate, the share of clock edges that it passes (``flow/enable_duty.py``).
With every enable gated (1,901 gates of ``ICGx1`` on 12,424 bits), the duty by unit was:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated bits
     - Ungated bits
     - Mean duty
   * - stream unit
     - 303
     - 1,983
     - 639
     - 9.2%
   * - sequencer
     - 16
     - 89
     - 141
     - 16.6%
   * - each lane
     - 340
     - 2,238
     - 265 to 269
     - 31.4% to 31.7%
   * - reflector
     - 125
     - 795
     - 1,345
     - 5.7%
   * - norm and pivot unit
     - 97
     - 605
     - 1,228
     - 0.1%

The duty is split in two. 9,097 bits load in under 10% of the cycles, and 2,814 bits in
over 90%: the lanes' FMA pipeline, operand, tag and update registers (99.98%, enabled by the
lane's copy of ``busy``), the egress data and the per-packet registers of the egress
(97.6% to 100%). The unit gates pass 99.98% of the edges in this run, because it keeps
the engine busy back to back.

Which groups get gates
~~~~~~~~~~~~~~~~~~~~~~

A gate is clocked in every cycle. Its clock pin (2.13 fF) and latch cost about as much
clock energy as two scan flops (``SDFHx1``, 0.46 fF), so a gate of eight bits pays only
where its enable is low in more than about a quarter of the cycles. Groups whose enable is
high in 75% of the throughput run's cycles or more therefore keep their multiplexers
(``CLOCK_GATE_EXCEPT``): the lanes' ``u_fma``, ``operand_*``, ``tag_*`` and ``update_*``
registers, the egress data and per-packet registers, the reflector's ``v_out`` (82%) and
the sequencer's ``cycle`` and ``remaining`` counts (90%). That leaves 1,246 gates on
9,569 bits, whose duty is 2.2%. A gate holds at most eight bits, because an ``ICGx2``
drives eight flop clock pins and their wire (about 6 fF) within 40 ps at SS without a
buffer behind it, so the gate's own delay is all that the enable loses. ``ICGx1`` gives
70 ps at the same load by Liberty, above the 64 ps that the tree builder aims at for an
80 ps limit. On the gated layout 12 of the 1,246 register gates have a buffer behind them.
A group of fewer than four bits keeps its multiplexer, since its gate would cost more than
its flops save.

Enables and the broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~

The enable of a register gate is the group's load condition, decoded in the same unit from
registered control: the sequencer's step commands reach each lane registered in the spine
and again in the lane, and the lane decodes its enables from those copies. Two enables are
not decoded from registers alone. The norm unit's ``best_*`` registers load on the one-cycle
argmax compare, and the egress queue's read pointer loads on ``m_axis_tready``, an input
with 410 ps of input delay. A gate's ``GCLK`` leads its flops by 22 to 33 ps at SS on the
routed layout (35 to 39 ps by Liberty at 6 fF), and its enable setup is 52 to 60 ps against
20 to 25 ps at a flop's data pin, while the multiplexer that the gate replaces took about
20 ps. An enable path therefore loses 45 to 65 ps against the path that it replaces.
``make gate-enables`` reports the setup slack at every gate enable at SS on the final
layout at the period that ``PERIOD`` gives, with the unit and the path's start, the worst of
the paths that start at a sequencer register and at a port, and fails when one misses.
``make gate-enables-bad`` runs it with the period cut by 300 ps, and must fail.

From release 1.6 no input port reaches a gate's enable. The read pointer's gate had its enable
from ``m_axis_tready`` through six cells, timed against the gate's clock pin, which the tree
reaches about 40 ps ahead of the pointer's flops on this layout and up to 250 ps ahead for a
gate near the root. Its port budget would therefore move with the tree. The read pointer now
keeps its multiplexer (``CLOCK_GATE_EXCEPT``), so the port's path ends at the pointer's data
pins and is timed against their own clock. A register on the port would take the pop a cycle
late and change the interface, so that was not done. ``make check-gate-inputs`` follows every
input port's logic on the synthesized and final netlists and fails on any that reaches a
gate's enable pin (a test enable on ``scan_en`` is allowed), and ``make check-gate-inputs-bad``
drives one gate's enable from ``s_axis_tvalid`` in a copy and must fail naming both.

Clock tree
~~~~~~~~~~

Both modes' constraints hold the slew at every pin of the clock tree to 80 ps
(``set_max_transition -clock_path``), and the tree builder aims at that limit at SS. The
register gates are sinks of the tree, and the builder balances the branches behind them
against the free ones. With the leaves of 1.1 (24 sinks, any span) the gated layout read
58.3 ps of register skew at SS against 38.8 ps without register gates, because the branches
behind a gate and the free leaves came out of the builder unevenly. Leaves of at most 16
sinks within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) took it to 46.6 ps for
99 more tree buffers. A tighter bound on the whole tree (``CTS_MAX_SKEW`` of 20 ps) gave
54.2 ps for 437 more.

Settings by stage
-----------------

All settings are in ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
   * - every stage
     - ``PERIOD``
     - 909 ps
   * - synthesis
     - ``SYNTH_VT``, ``SYNTH_CORNER``, ``SYNTH_PERIOD``, ``MAX_CELLS``
     - L R, SS, 909 ps, 110000
   * - placement and repair
     - ``PNR_VT``, ``PNR_CORNER``
     - L R SL, SS
   * - clock gating
     - ``CLOCK_GATE_CELL``, ``CLOCK_GATE_MIN_BITS``, ``CLOCK_GATE_MAX_BITS``,
       ``CLOCK_GATE_EXCEPT``
     - ``ICGx2_ASAP7_75t_L``, 4, 8, the groups at 75% duty or more
   * - floorplan
     - ``FLOORPLAN``, ``LANES``, ``UTILIZATION``, ``OUTLINE``, ``ASPECT``, ``PAIR_WIDTH``,
       ``MACRO_HALO``
     - bands, 8, 0.63, 256.068 x 171.450 um, 1.5, 55 um, 1.08 um
   * - placement
     - ``PLACE_DENSITY``, ``SCAN_CHAINS``, ``SCAN_EN_FANOUT``
     - 0.70, 16, 32
   * - spares
     - ``SPARE_PREFIX``, ``SPARE_DISTANCE``, ``SPARE_TIE``, ``SPARE_MIX``
     - ``spare_``, 20 um, ``TIELOx1_ASAP7_75t_R``, the cluster of the floorplan note
   * - repair after the stitch
     - ``CLOCK_GATE_RISE``, ``PORT_BUFFER``, ``SCAN_EN_BUFFER``, ``SCAN_EN_SLEW_MARGIN``
     - 12 um, ``BUFx4_ASAP7_75t_L``, ``BUFx16f_ASAP7_75t_L``, 20%
   * - clock tree
     - ``CTS_BUFFER_SIZES``, ``CTS_MAX_SKEW``, ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``,
       ``CTS_MEMORY_BUFFER``
     - 4 8 12, 40 ps, 16, 20 um, 16f
   * - clock tree, routing
     - ``HOLD_CORNER``, ``HOLD_MARGIN``
     - FF, 5 ps
   * - global route
     - ``ROUTE_ADJUST_LOW`` (M2, M3), ``ROUTE_ADJUST_HIGH`` (M4 to M7)
     - 0.30, 0.15
   * - hold ECO
     - ``ECO_HOLD_MARGIN``, ``ECO_HOLD_BUFFER``, ``ECO_HOLD_ROUNDS``
     - 12 ps, ``BUFx2_ASAP7_75t_R``, 6

``LANES`` must equal the RTL's ``LANES`` parameter. The floorplan stage reads the lane and
bank of every panel memory in the netlist and stops when they do not match the setting.

Hand-off views
--------------

The hand-off rules are in ``handoff.mk``. They read the final database of the build that
sign-off judged (``HANDOFF_FINAL``, by default ``build/flow/final``) and write to
``HANDOFF_DIR``. The final folder is named by its absolute path, which no rule of the flow
matches, so ``make handoff`` never reruns a layout stage, even when the thread count differs
from the one that built it. ``make final gds`` must have run first.

* The Liberty views are written in one session per corner, each with only that corner's
  libraries loaded, from a copy of the functional constraints without ``set_driving_cell``.
  With several corners loaded, the fast view takes the slow clock-to-output delay, and a
  driving cell on the clock port would be counted into every arc of the model.
* The SS session also writes the abstract. The router's writer covers each layer in use
  with one rectangle, pins included, and leaves out the cut layers. ``flow/handoff.tcl``
  writes the obstructions again from the database: every routing and cut layer that the
  signal routing, the supply wiring or a placed master uses, each less a window one
  minimum spacing around every pin on it. It adds a supply pin on the top supply layer
  where the writer leaves one out.
* The Liberty sessions run at the flow's 909 ps, and the writer gives the clock pin's minimum
  period as the period less the worst register setup slack, the layout's own figure.
* The functional SDC is written at the level's period, ``qrd_engine.func.sdc`` (909 ps).
* The SDC of each mode is written in a session of its own, with the port budgets resolved
  against the layout's clock arrival. Sign-off takes as the reference the register clock pin
  whose arrival, midway between early and late, lies nearest the registers' mean at SS,
  with the memories left out. The sign-off procedure that our constraints source ranks
  the memories' clock pins too in the router's timer, and in release 1.0 it chose a panel
  memory's pin.
  The session therefore reads the constraints with ideal clocks, keeps each port budget,
  finds the register pin as sign-off does on the extracted layout, and sets every budget
  again against it. The writer drops the driving cells, so the mode's own
  ``set_driving_cell`` lines are appended.
* The kit has one set of extraction rules, so the final stage's one SPEF is handed over as
  the SPEF of both corners.

``flow/views_timing.tcl`` then times the routed layout at each corner with the
handed-over SPEF: the block's own register paths with its constraints, and every port with an
ideal driver, no clock uncertainty, zero port delays and the 4 fF load, the setup and hold that
each input needs and the latest and earliest arrival at each output, per edge.
``flow/check_views.py`` reads every view back and holds it to the NoC pin order, the ports
of the netlist, the layers of the final DEF and that timing, with a report
(``build/handoff/qrd_engine.check.rpt``). It evaluates each Liberty table at an ideal
transition and at the load plus the output pin's own capacitance, as a timer does, and applies
the constraints' 5% cell derate to the clock-to-output arcs, which the writer leaves without
derates while it folds them into the setup and hold arcs. A port whose arc lies more than 5 ps
from the layout fails, and so does a view, section or line that cannot be read. The functional
SDC and the timing runs must carry the level's period, and the Liberty minimum period must lie
within 5 ps of the layout's. Each port budget of the SDC must name a register clock pin of
the netlist as its reference, never a macro pin.

A port arc that the writer is known to misprice may stand in ``signoff/pending`` under
``views-CORNER-KIND-PORT-EDGE``. The check then leaves it out of the tolerance, but only while
the view stays on the safe side of the layout, 5 to 10 ps out, and gives ``VIEWS OPEN``. A row
that names no compared arc fails, and so does a row whose arc the views give right. On the
release 1.7 layout the writer gave ``m_axis_tready``'s rising hold arc at SS 6.0 ps above the
layout's timing, through one ``AO32x1`` cell's conditional arcs, and the arc stood there. On the
release 2.0 layout the two agreed on it (155.3 ps), and the row left the list. On the release
2.1 layout they agree on every port arc within 0.7 ps, and the views check passes.

``make handoff-check-bad`` runs the check on damaged copies and fails unless the check fails
on each: a pin left out of the abstract, a pin moved north, two pins swapped, an input's setup
arc moved by 10 ps, the minimum period at SS moved by 10 ps, the budgets referenced to a panel
memory's clock pin, a functional SDC and a timing run at another period, a pending list that names an arc which the views give right, one that
names no arc, and the listed arc moved 60 ps further. The
views timing must also refuse budgets referenced to a spare flop's clock pin. The whole
hand-off takes about three minutes.
