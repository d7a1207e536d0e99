Integration notes
=================

``qrd_engine`` is one of the eight identical engines of the least-squares
accelerator. It is a flat hard macro of 240.948 by 161.460 um on ASAP7, with
one clock, ``clk_core``, at 909 ps, and it sits next to its NoC router, which
feeds it problems on the ingress stream and takes its results from the egress
stream. These notes are written for the owner of the accelerator top, who
places eight copies and times them flat. They describe release 1.2, which
adds register clock gates to release 1.1.

Every figure below names the run it comes from:

* *sign-off*: the release 1.2 run, ``make signoff`` from a clean checkout of
  commit 59aeba7. Its record is in ``runs/`` (Release 1.2).
* *hand-off*: the check of the release 1.2 views in that run. The check
  writes its figures to ``check.rpt`` in the hand-off folder.
* *own checks*: the project's checks that the same run made on the release
  1.2 layout, and the report of the clock-gate enables on the same layout.

Figures of release 1.1 (commit ec01792, run record Release 1.1) are given
beside them where they changed.
Figures that involve an SRAM rest on the macros' typical-only models, with a
10% derate in place of 5%, and are estimates.

Release 1.2
-----------

Release 1.2 gates the clock of register groups, so that the block meets its
power goal of 150 mW. The function at the ports, the outline, the pins and
their order, the port budgets, the minimum reset and the scan chains' ports
are those of release 1.1. The layout is built again from the RTL, which now
holds the release 1.1 gate on the egress data, so every cell inside the
block is placed anew. The top sees these changes:

* The netlist holds 1,246 register clock gates (``ICGx2_ASAP7_75t_L``)
  beside the six unit gates (``ICGx1``) of the lanes, the reflector and the
  norm unit. A register gate clocks four to eight flops, and its test
  enable is on ``scan_en``, so scan shift clocks every flop. Flat timing at
  the top checks the gates' enables like any clock-gating cell. The worst
  reads +38.3 ps at SS (own checks).
* The gate of the egress queue's read pointer takes its enable from
  ``m_axis_tready``. That enable has +160.6 ps of slack at SS within the
  port's 410 ps input delay (own checks).
* Both SDC files hold every pin of the block's clock tree to 80 ps of slew
  (``set_max_transition 80 -clock_path``). See Clock.
* The insertion delay and skew of the block's tree changed. See Clock.
* The block draws 145.07 mW at full load against 157.9 mW in release 1.1,
  and less when idle. See Power.
* The views are the same set, under the same names.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change at the ports, made as an ECO on
the routed 1.0 database. ``m_axis_tdata`` is all zeros in every cycle in
which ``m_axis_tvalid`` is low, from the edge at which a reset reaches the
outputs on (interface specification, section Outputs outside a transfer).
Every other output, and every cycle of every transfer, is as in 1.0. The
128 data bits now reach their port buffers through an AND gate with the
valid register, so the data wires of the NoC no longer toggle between beats
and no unknown reaches the top's simulation once the block has been reset.

* Every cell of 1.0 stands where it stood, and the pins, the outline and the
  clock tree are unchanged, so a floorplan made for 1.0 holds. 137 cells
  were added near the pin field.
* The data outputs are now a function of two registers. At an edge where
  ``m_axis_tvalid`` falls, a data pin can show the old value for a few
  hundred picoseconds before it reads zero. The router must sample the data
  only at the clock edge, as AXI4-Stream assumes.
* The hand-off SDC now references every port budget to a register clock
  pin, as sign-off does (see Port budgets). The 1.0 SDC named a memory's
  clock pin.

Instantiation
-------------

The block is instantiated as module ``qrd_engine`` with the ports of the
interface specification, section Ports. The netlist view is the final
netlist of the layout, flat, with fillers removed. Each port meets exactly
one ``BUFx4_ASAP7_75t_L`` beside its pin inside the block. Each bit of
``m_axis_tdata`` is gated with the valid register just before that buffer.

Every signal pin is on the south edge, on M5, 0.024 by 0.48 um, at a pitch
of 0.096 um. The pins stand in the NoC pin order from west to east. The table
gives the west edge of the first pin of each run:

.. list-table::
   :header-rows: 1

   * - Position
     - Ports
     - x (um)
   * - 0 to 15
     - ``scan_in[15]`` to ``scan_in[0]``
     - 106.176
   * - 16
     - ``scan_en``
     - 107.712
   * - 17 to 144
     - ``s_axis_tdata[127]`` to ``s_axis_tdata[0]``
     - 107.808
   * - 145 to 147
     - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 120.096
   * - 148
     - ``rst_n``
     - 120.384
   * - 149
     - ``clk_core``
     - 120.480
   * - 150, 151
     - ``sb_error``, ``sb_done``
     - 120.576
   * - 152 to 154
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 120.768
   * - 155 to 282
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``
     - 121.056
   * - 283 to 298
     - ``scan_out[0]`` to ``scan_out[15]``
     - 133.344

The order holds for the block in R0, with the pins facing the router. A copy
mirrored about its vertical axis (MY) presents the pins in reverse order, so
the router's pins must be reversed for it.

The supply pins are the block's M9 straps, VDD and VSS alternating every
5.4 um, 1.6 um wide, from y = 1.341 to 160.119 um. The top feeds them from
above.

The abstract obstructs every layer that the block uses, M1 to M9 and the cuts
V1 to V8, over the whole outline, so nothing of the top can be routed across
the block. Each pin is left open in a window that reaches one minimum spacing
beyond it on its own layer, where only the pin's own net lies.

Views
-----

The release 1.2 views are the set of release 1.1, under the same names,
written by ``make handoff`` from the final database of the layout that
sign-off judged in the release 1.2 run. Two of them differ in kind from
release 1.1's: both SDC files carry the clock-path slew limit, and the
netlist holds the register clock gates. ``make handoff`` writes the same set
from the final database of any build (``HANDOFF_FINAL`` names another final
folder, ``HANDOFF_DIR`` another output folder).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``qrd_engine.gds``
     - The routed block merged with the standard cells' layouts. The kit's
       memories have no layout, so the 16 ``fakeram_256x64``, the
       ``fakeram7_128x64`` and the ``fakeregfile_128x64`` are placed as
       empty cells (black boxes) under their own names. The top's merge
       must allow them empty, and its DRC and LVS see nothing inside them.
   * - LEF
     - ``qrd_engine.lef``
     - The abstract described above: 299 signal pins, the two supply pins on
       M9 and the obstructions.
   * - Liberty
     - ``qrd_engine_ss.lib``, ``qrd_engine_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each
       written in a session with only its own corner's libraries loaded,
       from the functional constraints without driving cells.
   * - Netlist
     - ``qrd_engine.v``
     - The final netlist of the layout that sign-off judged, with the unit
       and register clock gates.
   * - SPEF
     - ``qrd_engine_ss.spef``, ``qrd_engine_ff.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules for every corner, so the one extraction serves both corners
       and the two files are the same.
   * - SDC
     - ``qrd_engine.func.sdc``, ``qrd_engine.shift.sdc``
     - The constraints of each mode as sign-off reads them, written out
       with the port budgets resolved against this layout's clock
       arrival. Both hold the clock path to 80 ps of slew.
   * - Check
     - ``check.rpt``
     - The check of the views, described below.

Port budgets
------------

The ports are budgeted for the router next door on the same clock. Input and
output delays count from the mean clock arrival at the block's registers, so
the top can hold them whatever insertion delay its own tree adds in front of
the block.

Both SDC files name one register clock pin as the reference of every port
delay. It is chosen as sign-off chooses it at SS: of the register clock
pins (17,004), the memories left out, the one whose arrival, midway between
early and late, lies nearest the mean. The check of the views fails on a
budget whose reference is a macro pin or any pin other than a register's
clock pin. On the release 1.2 layout the pin is
``g_lane[1].u_lane.scale[1][16]$_DFFE_PP_/CLK``, a flop behind a register
clock gate (hand-off of the release 1.2 run):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean arrival
     - Reference pin against the mean
   * - SS
     - 240.3 ps
     - +0.0 ps
   * - FF
     - 141.7 ps
     - +0.1 ps

The arrivals count from an ideal edge at the ``clk_core`` pin, without the
SDC's driving cell, which moves them all alike. Sign-off extracts the layout
itself and picks its own pin in each corner's session, within a picosecond
or two of this one. The 1.0 SDC named a panel memory's clock pin, which on
the 1.0 layout arrives 17.4 ps after the registers' mean at SS and 7.3 ps
after it at FF. The release 1.2 SDC names a pin of its own layout, chosen
in the same way. Sign-off reads the skew between the port registers as
7.5 ps on the release 1.2 layout (sign-off), against 9.3 ps in release
1.1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - 410 / 0 ps
     - --
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - --
     - 410 / 0 ps
   * - ``sb_done``, ``sb_error``
     - --
     - 450 / 0 ps
   * - ``scan_in``
     - 363.6 / 0 ps (40% of the period)
     - --
   * - ``scan_out``
     - --
     - 363.6 / 0 ps
   * - every port in scan shift
     - 2,000 / 0 ps (40% of 5 ns)
     - 2,000 / 0 ps
   * - ``rst_n``
     - at most 454.5 ps to the first synchronizer stage, no hold check
     - --

The views assume the following about drivers and loads (capacitances from the
hand-off's Liberty views):

.. list-table::
   :header-rows: 1

   * - View
     - Drivers
     - Loads
   * - SDC
     - ``BUFx4_ASAP7_75t_L`` on every input, ``clk_core`` included
     - 4 fF on every output
   * - Liberty
     - None. The tables start at an ideal transition and reach 311 ps on
       the inputs. Input pins present 0.73 to 1.34 fF (``scan_en`` 2.52 fF,
       ``clk_core`` 8.06 fF at SS and 8.29 fF at FF).
     - The load axis counts the output pin's own capacitance (0.19 to
       2.90 fF), as a timer adds it to the net, and reaches 184 fF.
   * - Netlist and SPEF
     - The top's own cells
     - The top's own nets

The Liberty arcs carry no clock uncertainty, so the top applies its own. The
setup and hold arcs already hold the block's derates (5%, 10% on the
memories), because a timer does not derate a check. The clock-to-output arcs
carry none, so the top's 5% cell derate applies to them as to any cell and
then gives the block's own timing.

Timing at the ports
-------------------

The table gives the worst of each port group on the routed release 1.2
layout with its parasitics, at an ideal driver and a 4 fF load, counted from
the clock edge at the ``clk_core`` pin (hand-off of the release 1.2 run).
Setup is the latest arrival before the edge (a negative figure lies after
it), and hold the earliest arrival after the edge, that the block accepts.
The clock-to-output figures include the 5% derate. Both Liberty views of
release 1.2 match these figures within 0.9 ps at every port.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Clock to output, max SS / FF (ps)
     - Clock to output, min SS / FF (ps)
   * - ingress (``s_axis_*``)
     - -26.2 / -35.3
     - 163.6 / 104.5
     - 469.8 / 248.3
     - 397.4 / 214.0
   * - egress (``m_axis_*``)
     - 131.8 / 55.5
     - 142.4 / 90.1
     - 581.9 / 325.1
     - 367.8 / 201.4
   * - sideband (``sb_*``)
     - --
     - --
     - 456.1 / 242.6
     - 380.8 / 205.7
   * - scan (``scan_in``, ``scan_out``)
     - -25.4 / -36.2
     - 160.6 / 104.5
     - 509.7 / 278.3
     - 325.5 / 188.6

The egress setup figure is that of ``m_axis_tready``, which passes the egress
queue's logic before its first register, and in release 1.2 also reaches the
enable of the queue's read pointer gate. The latest egress output is
``m_axis_tvalid``, whose register also drives the AND gates of the data bits.
The figures count from the clock pin, so they carry the block's insertion
delay, which grew by about 25 ps with the register gates (see Clock).

Two ports have no arc of their own in the Liberty views:

* ``scan_en`` is held at 0 in the functional mode and at 1 in scan shift, so
  it is never timed. It must settle before a shift starts.
* ``rst_n`` has a setup arc only, from its bound to the synchronizer, and no
  hold arc. The top should treat it as asynchronous.

Clock
-----

``clk_core`` is the only clock, 909 ps in the functional mode and 5 ns in
scan shift. The top's tree must give the router's registers about the same
latency as the block's, or the stream budgets no longer hold. The table
gives the block's tree on the release 1.2 layout, from the ``clk_core`` pin
to the register clock pins, with the extracted parasitics, without derates
and with the SDC's ``BUFx4_ASAP7_75t_L`` driving the pin (own checks):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest (ps)
     - Skew between registers (ps)
   * - SS
     - 286.2
     - 46.6
   * - TT
     - 210.5
     - 37.1
   * - FF
     - 169.7
     - 34.5

Release 1.1 read 276.8 ps and 47.2 ps at SS with the same check. Sign-off
reads the skew as 34.5 ps (36.3 ps in release 1.1). The Liberty views carry
the insertion delay from the pin to the registers in their arcs, at an ideal
transition on the pin. The register gates sit among their flops and add
their own delay to the branches behind them, which the tree builder
balances against the free branches.

Both SDC files hold every pin of the block's clock tree (buffers, clock
gates, register and memory clock pins) to 80 ps of slew, with
``set_max_transition 80 -clock_path`` on ``clk_core``. That is 8.8% of the
period, and a top that reads the SDC applies it inside the block. The tree
is built to meet it at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Worst slew (ps)
   * - every pin of the tree, SS / TT / FF
     - 68.2 / 60.0 / 57.7, the worst at SS at a memory clock buffer's input
   * - register clock pins, SS / TT
     - 55.0 / 37.1
   * - memory clock pins, SS
     - 48.6 (estimate)

These figures are from the project's clock tree check (own checks) with
the SDC's driving cell on ``clk_core``. A slower edge from the top's tree
raises the slew at the block's first buffer, so the top's net to the pin
should be held to the same limit. On the release 1.1 layout, which was built
without the limit, the same check read 94.0 ps at SS.

Sign-off reads +22.3 ps of setup slack at SS on the release 1.2 layout
(+28.1 ps in release 1.1).

Hold margin for flat timing
---------------------------

Flat timing at the top can read hold inside a block a few picoseconds worse
than the block's own run, so the block must leave a margin. The margin is its
worst hold slack at FF:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst hold slack at FF
     - Measured by
   * - every path, functional and scan shift modes
     - +10.2 ps
     - sign-off's slack check (sign-off)
   * - register to register
     - +12.0 ps
     - the hand-off timing run of release 1.2 (FF, extracted parasitics, 5%
       derates, 8 ps uncertainty, ideal edge at the pin)

The block's hold ECO stage repairs every endpoint under 12 ps at FF on the
routed database, so that at least 6 ps are left for the 4 to 6 ps that flat
timing reads worse.

Power
-----

The static drop was measured by sign-off with the block fed over its M9
straps, at the throughput run's activity at TT, with 3 mW for each of the 18
SRAM macros. The drop of the top's grid adds to the block's, so the top must
keep its own drop below what remains of the specification's 3% per rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop (sign-off, estimate)
     - Left for the top's grid
   * - VDD
     - 1.95%
     - 1.05% (7.4 mV at 0.7 V)
   * - VSS
     - 2.21%
     - 0.79% (5.5 mV at 0.7 V)

Release 1.1 read the same figures, with the worst drop at the norm store.
The place of release 1.2's worst drop was not read out.

Power, at TT with the throughput run's activity, is an estimate because the
memories have typical-only models:

.. list-table::
   :header-rows: 1

   * - State
     - Release 1.2
     - Release 1.1
     - Run
   * - full load, whole block
     - 145.07 mW
     - 157.9 mW
     - sign-off
   * - full load, standard cells
     - 32.8 mW
     - 45.4 mW
     - own checks (idle power)
   * - idle (clock running, no problem loaded), standard cells
     - 2.97 mW, 9.05% of full load
     - 5.47 mW, 12.05%
     - own checks (idle power)

Of the 145.07 mW, the standard cells draw 32.46 mW in sign-off's report and
the memories 58.61 mW by their Liberty models, and sign-off adds 3 mW for
each of the 18 memories. Against the same RTL built without register gates,
the gates took 10.9 mW off the registers and 2.2 mW off the clock tree, for
0.73 mW in the gates themselves.

Eight engines at full load draw about 1.16 W (estimate). The accelerator
parks most of them between solves, and in an idle engine the unit clock
gates of the lanes, the reflector and the norm unit are off.

Reset
-----

``rst_n`` is asynchronous and active low, and passes a two-stage synchronizer
inside. It must be held low for at least 64 cycles of a running ``clk_core``.
The internal reset ends at the fourth rising edge after ``rst_n`` rises. While it is
active, ``s_axis_tready``, ``m_axis_tvalid``, ``sb_done`` and ``sb_error``
are low, and ``m_axis_tdata`` is all zeros, from the fourth rising edge after
``rst_n`` falls.

The NoC's ends of both streams must be reset together with the engine.
AXI4-Stream lets ``tvalid`` fall before a handshake only when the link is
reset, and a reset of the engine alone cuts a result packet short without
``tlast``. The router would then join the next result to the fragment. On
the ingress side, an engine reset in mid-packet makes the engine drop every
beat until the next valid header, and raise ``sb_error`` once.

Scan
----

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``, of 1,062 or
1,063 flops each (own checks of the release 1.2 run). They shift at up
to 200 MHz. During shift the tester holds:

* ``scan_en`` at 1, which makes every scan flop take its scan input and
  forces every clock gate on, the unit and the register gates alike,
* ``rst_n`` at 1, so that no reset reaches a chain.

The scan flops have only an inverted output, so a chain may invert its data.
The memories are in no chain, and the chains do not test them.

What the views leave out
------------------------

* The Liberty views model the functional mode only. Scan shift has no timing
  model, and the top times it flat from the netlist, the SPEF and the shift
  constraints.
* The Liberty views hold timing only, no power and no noise. Any figure of
  theirs whose path passes an SRAM is an estimate.
* The GDS has no layout inside the three memory masters.
* The abstract has no antenna figures, because the kit's technology LEF has
  no antenna rules.
* The SPEF has no corner of its own for FF, because the kit has one set of
  extraction rules.
* The SDC's port delays name one reference pin, taken at SS. At FF it lies
  0.1 ps after the registers' mean on the release 1.2 layout (1.3 ps in
  release 1.1), which the top's hold check of the ports sees as that much
  less margin than sign-off's own pin gives.

Check of the views
------------------

The check reads every view back and fails on a port missing from the LEF,
either Liberty view, the netlist, either SDC or either SPEF, on a pin off the
south edge or out of the NoC order, on a supply pin that is not on M9, on a
layer in use without an obstruction, on a pin under an obstruction of its own
layer, and on an input without setup and hold arcs or an output without
clock-to-output arcs (except the two ports above). It also times each corner
on the routed layout and compares, port by port and edge by edge, the
Liberty arcs with that timing, and fails where they differ by more than 5 ps,
port by port or as the worst of a port group. A setup or hold arc is paired
with the requirement at the same input and edge, and the late and early
clock-to-output arcs with the latest and earliest arrival at the same output
and edge. The tables are read at an ideal transition and at 4 fF plus the
pin's own capacitance, and the delay arcs take the 5% derate. A file, section
or line that it cannot read fails the check too. ``make
handoff-check-bad`` damages copies of the views (a pin removed, a pin moved
to the north edge, two pins swapped, one setup arc moved by 10 ps and the
functional budgets referenced to a panel memory's clock pin) and passes only
when the check fails on each. The check also fails on a port budget whose
reference is not a register clock pin of the netlist.
