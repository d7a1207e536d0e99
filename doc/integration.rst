Integration notes
=================

``qrd_engine`` is one of the eight identical engines of the least-squares
accelerator. It is a flat hard macro of 256.068 by 171.450 um on ASAP7, with
one clock, ``clk_core``, at 909 ps (1.1 GHz), and it sits next to its NoC
router, which feeds it problems on the ingress stream and takes its results
from the egress stream. Release 2.0 built the engine at its planned eight
lanes on a new outline and signed it off at one level, ``qrd_engine``.
Release 2.1 mends two faults of that RTL and lays the block out again on the
same outline. These notes are written for the owner of the accelerator top,
who places eight copies and times them flat. They describe release 2.1 and
the releases before it.

Every figure below names the run it comes from:

* *sign-off*: the release 2.1 run, ``make signoff`` from a clean checkout of
  commit 1eaa118. Its record is in ``runs/`` (Release 2.1).
* *hand-off*: the check of the views in that run, which writes its figures
  to ``qrd_engine.check.rpt`` in the hand-off folder, and the views
  themselves.
* *own checks*: the project's checks that the same run made on the layout.

The figures in the sections of earlier releases come from those releases'
runs. Figures that involve an SRAM rest on the macros' typical-only models,
with a 10% derate in place of 5%, and are estimates.

Release 2.1
-----------

Release 2.1 mends two faults of the release 2.0 RTL and lays the engine out
again with the flow, outline, floorplan, settings and constraints of release
2.0. The v broadcast now compares its row with the step in which its
command was issued. A four-lane build gave a wrong element in row m - 1 of
some columns, and eight lanes never did, so every result at eight lanes is
that of release 2.0. ``s_axis_tready`` now falls one edge earlier when
``rst_n`` falls, so that no beat is taken at the edge at which the ingress
resets. The packets, the port budgets and every other cycle rule at the
ports are those of release 2.0, and the throughput run still takes 13,807
cycles a problem (own checks).

The top sees these changes:

* ``s_axis_tready`` falls at the third rising edge after ``rst_n`` falls,
  one edge before the reset reaches the ingress, where release 2.0 dropped
  it at the fourth. A beat can still be transferred at the first, second and
  third edges after the fall, and the engine discards it with the rest of
  its state (interface specification, Reset). ``m_axis_tvalid``,
  ``sb_done`` and ``sb_error`` still fall at the fourth edge, and
  ``s_axis_tready`` still rises at the fourth edge after ``rst_n`` rises.
* Every mask of the block is new, because the flow ran again from synthesis.
  Release 2.0's mask set cannot be mixed with release 2.1's.
* The outline, the 299 signal pins with their layer, shape, pitch, places
  and order, the M9 supply straps, the placement regions and the 98 spare
  clusters, with their names and places, are those of release 2.0 (hand-off
  LEF, own checks).
* Scan: all 16 chains now hold 1,416 flops, 22,656 in all, and every chain
  keeps the polarity (own checks). The dropped flag's register is still on
  chain 8, now the 120th flop from ``scan_in[8]``. The chains were stitched
  again, so the top's test patterns must be written again. See Scan.
* The reference pin of the port budgets is
  ``g_lane[7].u_lane.norm_sum[6][8]$_DFFE_PP_/CLK`` in both SDC files, at
  the registers' mean arrival of 259.7 ps at SS, 1.7 ps earlier than in
  release 2.0 (hand-off). See Port budgets.
* The Liberty minimum period at SS is 893.4 ps, against 882.7 ps, and stays
  below the 909 ps period (hand-off).
* The netlist holds 22,656 functional flops (22,649 in release 2.0), the same
  10 unit and 1,515 register clock gates, and 9,376 SLVT cells, 8.24% of the
  cells (own checks), against 13,657 and 11.93%.

The figures of the new layout, against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - setup slack at SS, hold slack at FF (sign-off)
     - +22.8 ps, +9.4 ps
     - +36.2 ps, +11.0 ps
   * - skew and latest insertion at SS, registers (own checks)
     - 54.8 ps, 304.3 ps
     - 55.8 ps, 311.6 ps
   * - registers' mean arrival at SS, reference pin against it (hand-off)
     - 259.7 ps, 0.0 ps
     - 261.4 ps, 0.0 ps
   * - Liberty minimum period at SS (hand-off)
     - 893.4 ps
     - 882.7 ps
   * - worst input port slack at SS, ``m_axis_tready`` (own checks)
     - +97.0 ps
     - +87.1 ps
   * - worst clock-gate enable slack at SS (own checks)
     - +72.0 ps
     - +71.4 ps
   * - power at full load (sign-off), goal 170.0 mW
     - 158.32 mW
     - 158.75 mW
   * - idle power, standard cells (own checks)
     - 3.27 mW, 7.06% of full load
     - 3.32 mW, 7.17% of full load
   * - static IR drop, VDD and VSS (sign-off)
     - 1.63% and 2.02%
     - the same
   * - SLVT cells (own checks)
     - 9,376, 8.24%
     - 13,657, 11.93%
   * - scan flops, chains (own checks)
     - 22,656, 16 chains of 1,416, flag register on chain 8
     - 22,649, chains 0 to 8 of 1,416 and 9 to 15 of 1,415, flag register
       on chain 8

The worst hold path now starts at an input port (see Hold margin for flat
timing). The worst enable is at a register gate of the norm unit, fed from
the result register of its FMA, and the unit gates keep +218.1 ps.

To take this release, the top must:

* read the release 2.1 views (GDS, LEF, netlist, Liberty, SPEF and both SDC
  files) in place of release 2.0's, and take every mask anew,
* write the test patterns of every chain again,
* take the spare neighbourhoods of a planned fix from the release 2.1
  layout,
* expect ``s_axis_tready`` low from the third rising edge after ``rst_n``
  falls, in its own simulation and in any check of the reset,
* balance its own clock tree against the block's insertion delay, whose mean
  at the registers is 1.7 ps shorter at SS (see Port budgets and Clock).

The LEF holds the pins and supply straps of release 2.0, so the placement
of the eight copies, the routing to them and the router's constraints hold.

Release 2.0
-----------

Release 2.0 builds the engine at eight lanes, at 1.1 GHz alone, on a new and
larger outline. Each lane holds two of the sixteen panel memories, so every
step spreads its columns over twice as many FMAs. The throughput run takes
13,807 cycles a problem against the goal of 15,000 (own checks), where
release 1.7 took 21,159 at four lanes. The four-lane configuration leaves the
tree, and with it the 1.2 GHz grade of release 1.7 (level
``qrd_engine_1200mhz``). The ports, the pin order, every packet format and
every cycle rule at the ports are those of release 1.7. The results are the
same bit for bit, because no sum order depends on the lane count. Only the
lane count in bits [23:16] of every result header changes, to 8 (interface
specification, Result).

The top sees these changes:

* The outline is 256.068 by 171.450 um (43,902.9 um²), against 235.062 by
  157.410 um, with the wide side south as before. The eight copies must be
  placed again.
* The 299 signal pins keep the NoC order, their layer, shape and pitch, and
  stay centred under the spine. The spine is further east on the wider die,
  so every pin stands 10.512 um east of its place in release 1.7 (hand-off
  LEF). See Instantiation.
* The M9 supply straps keep their width and their 5.4 um alternation, and
  now run from y = 1.341 to 170.109 um. VDD has 23 straps and VSS 24,
  against 21 and 22.
* Every mask of the block is new. Release 1.7's mask set cannot be mixed
  with release 2.0's.
* There is one grade, and so one functional SDC, ``qrd_engine.func.sdc`` at
  909 ps. The views of release 2.0 do not serve 1.2 GHz: the Liberty
  minimum period at SS is 882.7 ps (hand-off), above 833 ps, and no level
  signs the layout at that period. See below for a top that used the
  1.2 GHz grade.
* The netlist holds 22,649 functional flops (17,005 in release 1.7), 10 unit
  clock gates (6) and 1,515 register clock gates (1,243), and 13,657 SLVT
  cells, 11.93% of the cells (own checks), against 4,411 and 5.59%. The top
  must still load the kit's SLVT libraries wherever it reads the netlist.
* Scan: the 16 chains are longer. Chains 0 to 8 hold 1,416 flops and keep
  the polarity, and chains 9 to 15 hold 1,415 and shift out the complement
  (own checks). The dropped flag's register is on chain 8. The top's test
  patterns must be written again. See Scan.
* Spares: 98 clusters of the same 18-cell mix, in the regions ``lane0`` to
  ``lane7``, ``spine`` and ``band``, 1,764 spares in all, 196 of them flops.
  None is used (hand-off netlist). Their names and places are new.
* The reference pin of the port budgets is
  ``g_lane[3].u_lane.stage1_read$_DFF_P_/CLK`` in both SDC files, at the
  registers' mean arrival of 261.4 ps at SS, 4.4 ps later than in release
  1.7 (hand-off).
* ``m_axis_tready`` still has the worst input path, to the egress queue's
  count. It keeps +87.1 ps at SS within the port's 410 ps input delay (own
  checks), against +96.7 ps at 909 ps in release 1.7.
* The Liberty arc that release 1.7 listed in ``signoff/pending``
  (``views-ss-hold-m_axis_tready-rise``) has left the list. On the release
  2.0 layout the view and the layout's timing both give that arc 155.3 ps,
  every port arc agrees within 1.0 ps, and the check of the views passes
  (hand-off). See Check of the views.

The figures of the new layout, against release 1.7 at 909 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.7 at 909 ps
   * - setup slack at SS, hold slack at FF (sign-off)
     - +36.2 ps, +11.0 ps
     - +102.9 ps, +10.7 ps
   * - skew and latest insertion at SS, registers (own checks)
     - 55.8 ps, 311.6 ps
     - 51.3 ps, 306.1 ps
   * - registers' mean arrival at SS, reference pin against it (hand-off)
     - 261.4 ps, 0.0 ps
     - 257.0 ps, 0.0 ps
   * - worst input port slack at SS, ``m_axis_tready`` (own checks)
     - +87.1 ps
     - +96.7 ps
   * - worst clock-gate enable slack at SS (own checks)
     - +71.4 ps
     - +113.5 ps
   * - power at full load (sign-off), against the goal
     - 158.75 mW, goal 170.0 mW
     - 145.97 mW, goal 150.0 mW
   * - idle power, standard cells (own checks)
     - 3.32 mW, 7.17% of full load
     - 3.10 mW, 9.20% of full load
   * - static IR drop, VDD and VSS (sign-off)
     - 1.63% and 2.02%
     - 1.925% and 2.219%
   * - SLVT cells (own checks)
     - 13,657, 11.93%
     - 4,411, 5.59%
   * - utilization, placed (own checks)
     - 69.1%
     - 68.4%
   * - scan flops, chains (own checks)
     - 22,649, chains 0 to 8 of 1,416 and 9 to 15 of 1,415, flag register
       on chain 8
     - 17,005, chains 0 to 12 of 1,063 and 13 to 15 of 1,062, flag
       register on chain 6
   * - clock gates, unit and register
     - 10 and 1,515
     - 6 and 1,243
   * - spares left
     - 1,764, 196 of them flops
     - 1,242, 138 of them flops
   * - cycles a problem in the throughput run (own checks), goal
     - 13,807, goal 15,000 at eight lanes
     - 21,159, goal 22,000 at four lanes

The power goal rises from 150 to 170 mW, the four-lane budget's energy per
problem over the same memories (plan, Power). The worst enable slack of
release 2.0 is at a register gate of the norm unit, from the argmax's
``best_value`` register, and the unit gates keep +253.6 ps.

A top that ran the engines at 1.2 GHz on release 1.7 has two choices:

* Run them at 1.1 GHz on release 2.0. At its 909 ps a problem of the
  throughput run takes 13,807 cycles, about 12.6 us, against 21,159 cycles
  at 833 ps, about 17.6 us, on release 1.7. The top's clock, its timing of
  the router and its power and IR budgets change with the period.
* Stay on release 1.7, four lanes at both grades, which rebuilds from
  commit 2e852cc (release note, How each release rebuilds). Its views and
  masks are not those of release 2.0 and cannot be mixed with them.

To take this release, the top must:

* place the eight copies again for the larger outline, and route again to
  the moved signal pins and to the new supply straps,
* read the release 2.0 views (GDS, LEF, netlist, Liberty, SPEF and both
  SDC files) in place of release 1.7's, and take every mask anew,
* clock the block at 909 ps, with ``qrd_engine.func.sdc`` as its
  functional constraints,
* accept a lane count of 8 in the result header, wherever it checks that
  field,
* write the test patterns of every chain again,
* take the spare neighbourhoods of a planned fix from the release 2.0
  layout,
* balance its own clock tree against the block's insertion delay, which is
  4.4 ps longer at SS at the registers' mean (see Port budgets and Clock),
* hold its own grid's drop to what the block leaves of the 3% per rail
  (see Power).

The router needs no change: the port budgets, the pin order and the cycle
rules are those of release 1.7, and results only arrive sooner.

Release 1.7
-----------

Release 1.7 signed one four-lane layout at two grades, 909 ps (level
``qrd_engine``) and 833 ps (level ``qrd_engine_1200mhz``), on the outline,
pins and straps of release 1.6. The layout was closed at 833 ps with SLVT
cells for the first time, and one set of views served both grades with a
functional SDC for each. One Liberty arc, ``m_axis_tready``'s rising hold at
SS, stood listed 6.0 ps on the safe side of the layout. Release 1.7, with
both grades, rebuilds from commit 2e852cc, and its figures are in the run
record Release 1.7 and in the table above.

Release 1.6
-----------

Release 1.6 lays the block out again from sources that hold the dropped flag.
Every bit of every packet, every port, the cycle rules, the clock, the port
budgets, the minimum reset, the outline and the pins and their order are those
of release 1.5, and header bit 9 is the dropped flag as in release 1.5
(interface specification, Dropped flag). Every cell was placed again, so every
mask is new, the base layers among them.

The top sees these changes:

* Every mask of the block is new. Release 1.5's mask set cannot be mixed with
  release 1.6's.
* The flag register is the synthesized flop ``u_stream.u_egress.dropped``, no
  longer the spare ``spare_band_10_flop_0``, so the top's equivalence check
  pairs it by name like every other register.
* Spares: the 69 clusters keep release 1.4's names and places, and all 1,242
  spares are unused again, the eight that release 1.5 took among them. Every
  standard cell around them was placed again, so the neighbours that a fix
  would join, and each spare flop's clock leaf, are new. Each spare flop now
  hangs on a leaf with a functional register within 11.34 um (own checks).
* Scan: 16 chains, 0 to 12 of 1,063 flops, each of which shifts out the
  complement of what it shifted in, and 13 to 15 of 1,062, which keep the
  polarity, 17,005 flops in all. The chains were stitched again by location,
  so their contents are new, and the flag register is on chain 9, 140th from
  ``scan_in[9]``. The top's test patterns must be written again.
* No input port reaches a clock gate's enable. ``m_axis_tready`` reached the
  gate of the egress queue's read pointer up to release 1.5; the pointer now
  loads through its multiplexer, and the port's worst path ends at the queue's
  count with +32.2 ps at SS (own checks).
* The reference pin of the port budgets is
  ``u_reflector.v_out[9]$_DFFE_PP_/CLK`` (hand-off), at the registers' mean
  arrival of 248.7 ps at SS.

The figures of the new layout, against release 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.5
   * - setup slack at SS, hold slack at FF (sign-off)
     - +21.0 ps, +10.9 ps
     - +25.9 ps, +10.7 ps
   * - skew and insertion at SS (sign-off)
     - 31.3 ps, 273.8 ps
     - 33.8 ps, 269.3 ps
   * - skew and latest insertion at SS, functional registers (own checks)
     - 46.6 ps, 295.0 ps
     - 50.4 ps, 293.8 ps
   * - registers' mean arrival at SS, reference pin against it (hand-off)
     - 248.7 ps, 0.0 ps
     - 246.3 ps, 0.0 ps
   * - power at full load (sign-off)
     - 145.40 mW
     - 145.27 mW
   * - static IR drop, VDD and VSS (sign-off)
     - 1.925% and 2.219%
     - 1.925% and 2.219%
   * - scan flops, chains
     - 17,005, chains 0 to 12 of 1,063 and 13 to 15 of 1,062
     - the same lengths, flag register on chain 12
   * - spares left
     - 1,242, 138 of them flops
     - 1,234, 137 of them flops

To take this release, the top must:

* read the release 1.6 views (GDS, LEF, netlist, Liberty, SPEF and SDC) in
  place of release 1.5's, and take every mask anew,
* write the test patterns of every chain again,
* take the spare neighbourhoods of a planned fix from the release 1.6 layout,
  not from release 1.4's or 1.5's.

The LEF holds the same pins, shapes and obstructions as release 1.5's, so the
placement of the eight copies and the routing to them hold.

Release 1.5
-----------

Release 1.5 is the routed release 1.4 layout with one function added at the
ports: bit 9 of every result header is the dropped flag, 1 when ``sb_error``
pulsed since the previous result (interface specification, Dropped flag).
Every other bit of every packet, every port, the clock, the port budgets,
the minimum reset, the outline and the pins are those of release 1.4. The
flag is built from eight spare cells of release 1.4 and metal alone (flow
note, Release 1.5 ECO), so every cell, fill and tap stands as in release 1.4
with the same master, and the base layers are those of release 1.4.

The masks that change are M1 to M5 and V1 to V4. The ECO's new wire lies on
M2 to M4, with its vias and their enclosures on M1, and M5 and V4 change only
where 1.6 um of an old M5 segment and its two vias were taken off a rebuilt
net. V5 and every layer above it, M6 to M9 and the supply straps among them,
are those of release 1.4, which sign-off's ``frozen`` check holds (sign-off).
18 nets are rerouted, all of them in the ECO's plan, with 245 um of wire added
and 40 um removed (own checks).

The top sees these changes:

* Header bit 9 (interface specification). A result read after the engine was
  parked tells whether ingress beats were dropped since the result before it.
* Eight spares are used and keep their names: ``spare_band_10_flop_0`` is the
  flag register, and ``spare_band_10_nor2_0``, ``_nor2_1``, ``_or2_0``,
  ``_mux_0``, ``_nand2_0``, ``_and2_0`` and ``spare_band_4_buf_0`` its logic.
  Their inputs are off the tie nets. 1,234 spares remain for later fixes, 137
  of them flops, with every input tied and every output open as before.
* The flag register is a functional flop on the ungated clock, on the leaf
  that release 1.4 gave it, and resets with the stream unit. The top's own
  equivalence check of the netlist against the RTL must pair it with
  ``u_stream.u_egress.dropped``, by function or by that name, since the
  netlist keeps the spare's name.
* Scan: the flag register is on chain 12 between
  ``u_stream.u_egress.u_queue.storage[1][95]`` and
  ``u_stream.u_egress.u_queue.storage[8][100]``. Chains 0 to 12 now hold
  1,063 flops and chains 13 to 15 hold 1,062, 17,005 in all. Every flop shifts
  through its ``QN``, so chain 12, now of odd length, shifts out the
  complement of what it shifted in, where it kept the polarity in release
  1.4. The top's test patterns for chain 12 must be written again.
* ``sb_error``: the flag taps the ``sb_error`` register's output ahead of
  the port buffer, so the port's latest clock to output grows from 411.6 to
  437.2 ps at SS and from 225.6 to 237.5 ps at FF (hand-off), and its output
  setup slack at SS falls from +293.9 to +266.0 ps against the 450 ps budget
  (sign-off).
* The reference pin of the port budgets is chosen among the functional
  registers only, never a spare flop: ``g_lane[1].u_lane.norm_sum[14][12]$_DFFE_PP_/CLK``
  in release 1.5 (hand-off). Release 1.4's views as rebuilt by this run name
  ``g_lane[0].u_lane.scale[2][2]$_DFFE_PP_/CLK``, where the release 1.4 run
  had taken ``g_lane[2].u_lane.data_word[38]$_DFFE_PP_/CLK`` among all
  register clock pins, spares included. The mean arrival moves by less than
  0.1 ps.

The figures of the new layout, against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - setup slack at SS, hold slack at FF (sign-off)
     - +25.9 ps, +10.7 ps
     - the same
   * - ``sb_error``, latest clock to output at SS (hand-off)
     - 437.2 ps
     - 411.6 ps
   * - registers' mean arrival at SS, reference pin against it (hand-off)
     - 246.3 ps, 0.0 ps
     - 246.4 ps, 0.0 ps
   * - skew and insertion at SS (sign-off)
     - 33.8 ps, 269.3 ps
     - the same
   * - skew and latest insertion at SS, functional registers (own checks)
     - 50.4 ps, 293.8 ps
     - 50.5 ps, 293.9 ps over every register, spare flops included
   * - power at full load (sign-off)
     - 145.27 mW
     - 145.26 mW
   * - static IR drop, VDD and VSS (sign-off)
     - 1.92% and 2.22%
     - the same
   * - scan flops, chains
     - 17,005, chains 0 to 12 of 1,063 and 13 to 15 of 1,062
     - 17,004, chains 0 to 11 of 1,063 and 12 to 15 of 1,062
   * - spares left
     - 1,234, 137 of them flops
     - 1,242, 138 of them flops

To take this release, the top must:

* read the release 1.5 views (netlist, Liberty, SPEF, SDC and GDS) in place
  of release 1.4's, since the flag's logic, the ``sb_error`` arc, the
  reference pin and the parasitics changed,
* take new masks for M1 to M5 and V1 to V4 only; every other layer of the
  block, the base layers among them, is that of release 1.4,
* write chain 12's test patterns again (above).

The LEF holds the same pins, shapes and obstructions as release 1.4's (its
supply pins now come first in the file), so the placement of the eight copies
and the routing to them hold.

Release 1.4
-----------

Release 1.4 adds spare cells to the release 1.3 layout, so that a later fix
can be wired with the metal layers alone. The clock, the outline, the pins
and their order, the function at the ports, the RTL, the port budgets, the
minimum reset and the scan chains' ports are those of release 1.3. The
layout is built again with the spares in it, so the cells around them are
placed anew, and the memory clock buffers are now ``BUFx16f`` in place of
``BUFx12``.

The netlist holds 1,242 spare cells in 69 clusters of 18 cells, spread over
every placement region so that no standard cell lies farther than 20 um from
a cluster (19.79 um at the farthest, own checks). Each cluster holds the
kinds below in two rows:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In the block
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L``
     - 2 each
     - 138 each
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - 69 each
   * - ``aoi22``, ``oai22``, ``xor2``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 1 each
     - 69 each
   * - ``mux``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 69
   * - ``buf``, ``delay``
     - ``BUFx4_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_R``
     - 1 each
     - 69 each
   * - ``flop``, ``fastflop``
     - ``SDFHx1_ASAP7_75t_R``, ``SDFHx4_ASAP7_75t_L``
     - 1 each
     - 69 each
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 138
   * - all
     - --
     - 18
     - 1,242

The clusters stand in six regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Clusters
     - Clocks of the spare flops
   * - ``lane0`` to ``lane3``, each
     - the lane
     - 10
     - 20 on the lane's own gate
   * - ``spine``
     - reflector and norm unit
     - 9
     - 16 on the reflector's gate, 2 on the norm unit's
   * - ``band``
     - stream unit, sequencer, clock gates, the norm unit's wings and a
       quarter of the reflector's registers
     - 20
     - 24 on the free clock, 12 on the norm unit's gate, 4 on the
       reflector's
   * - all
     - --
     - 69
     - 138

The top sees these changes:

* Every spare cell is named ``spare_<region>_<k>_<kind>_<n>``, where ``k``
  counts the region's clusters from the south-west (for example
  ``spare_lane2_4_xor2_0``). The ties are ``spare_<region>_<k>_tie_<row>``
  and drive the nets ``spare_<region>_<k>_low_<row>``.
* Every spare input is tied low through the ``TIELOx1`` of its own cluster
  row, the flops' ``D``, ``SI`` and ``SE`` included. Every spare output is
  open (1,104 outputs, own checks).
* The 138 spare flops are clock sinks. Each hangs on a leaf of the clock
  domain of the registers around it (the free clock or a unit gate), never
  behind a register clock gate. They hold a constant after the first edge
  and drive nothing, and they are on none of the 16 scan chains.
* The spares are placed FIRM and marked don't-touch in the block's
  database, with their tie nets. No stage after their insertion moved,
  resized or removed one.

A flow at the top must:

* keep every spare in its copy of the netlist, in its flat timing and in its
  simulation, and remove no cell for having no fanout,
* expect its own equivalence check of the block's netlist against the RTL to
  find 138 registers with no fanout that the RTL does not hold, which are the
  spare flops,
* take a later metal-only ECO of the block as a change of metal and of the
  block's views only. The cells, their places, the outline and the pins stay
  as released, and the netlist, Liberty, SPEF, SDC and GDS change.

The figures of the new layout, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
     - See
   * - setup slack at SS (sign-off)
     - +25.9 ps
     - +28.6 ps
     - Clock
   * - hold slack at FF (sign-off)
     - +10.7 ps
     - +7.9 ps
     - Hold margin for flat timing
   * - reference pin of the port budgets (hand-off)
     - ``g_lane[2].u_lane.data_word[38]$_DFFE_PP_/CLK``
     - ``g_lane[3].u_lane.pair_high_sum[22]$_DFFE_PP_/CLK``
     - Port budgets
   * - registers' mean arrival at SS (hand-off)
     - 246.4 ps
     - 256.5 ps
     - Port budgets
   * - ``s_axis_tready``, latest clock to output at SS (hand-off)
     - 573.9 ps
     - 583.8 ps
     - Timing at the ports
   * - egress, latest clock to output at SS (hand-off)
     - 600.1 ps
     - 621.6 ps
     - Timing at the ports
   * - skew and latest insertion at SS, registers and memories (own checks)
     - 50.5 ps, 293.9 ps
     - 55.7 ps, 305.9 ps
     - Clock
   * - skew between the port registers (sign-off)
     - 12.9 ps
     - 14.7 ps
     - Port budgets
   * - clock-gate enable slack at SS, worst and from ``m_axis_tready``
       (own checks)
     - +50.1 ps, +134.9 ps
     - +56.4 ps, +135.3 ps
     - --
   * - power at full load (sign-off)
     - 145.26 mW
     - 145.30 mW
     - Power
   * - idle power, standard cells (own checks)
     - 3.01 mW, 9.15% of full load
     - 2.93 mW, 8.88% of full load
     - Power
   * - static IR drop, VDD and VSS (sign-off)
     - 1.92% and 2.22%
     - the same
     - Power
   * - cells and buffers in the final layout, taps apart (run record
       Release 1.4)
     - 78,215 and 8,228, of which 1,242 and 138 are spares
     - 76,987 and 8,015
     - --

To take this release, the top must:

* read the release 1.4 views (netlist, Liberty, SPEF, SDC and GDS) in place
  of release 1.3's, since the spares, the arcs, the insertion delay, the
  reference pin and the parasitics all changed,
* check its own clock tree against the block's insertion delay, which is
  10 to 12 ps shorter at SS (see Clock).

The LEF, the pins and the supply straps are those of release 1.3, so the
placement of the eight copies and the routing to them hold. Nothing changes
at the ports' function or in their timing budgets.

Release 1.3
-----------

Release 1.3 recovers area. The outline is derived again from the release 1.2
netlist at 63% utilization, which makes the die 4.9% smaller, and the
floorplan places each lane beneath its own pair of memory columns, with the
shared units in the spine and in a band along the south edge. The clock, the
pins and their order, the function at the ports, the RTL, the port budgets,
the minimum reset and the scan chains' ports are those of release 1.2. The
layout is built again, so every cell inside the block is placed anew. The top
sees these changes:

* The LEF is 235.062 by 157.410 um, against 240.948 by 161.460 um.
* The 299 signal pins keep the NoC order and the 0.096 um pitch, and every
  pin stands 2.976 um further west than in release 1.2 (see Instantiation).
* The supply straps keep their width, pitch and x positions. They end at
  y = 156.069 um rather than 160.119 um, and the narrower die drops the
  easternmost VDD strap, so VDD has 21 straps and VSS 22.
* Every port register stands over its own pin, at most 10.0 um from it
  (own checks). Sign-off reads the skew between the port registers as
  14.7 ps, against 7.5 ps in release 1.2.
* The memory clock buffers are ``BUFx12`` (``BUFx8`` in release 1.2). The
  block's clock tree check now takes skew and insertion delay over the
  register and memory clock pins together (design review, AR-1). It reads
  55.7 ps of skew at SS, where release 1.2 reads 70.5 ps by the same rule.
  See Clock.
* The port budgets reference a new register clock pin,
  ``g_lane[3].u_lane.pair_high_sum[22]$_DFFE_PP_/CLK``, at the registers'
  mean arrival of 256.5 ps at SS (240.3 ps in release 1.2). See Port
  budgets.
* The port arcs of the Liberty views changed with the placement. The
  ingress stream's ready output, ``s_axis_tready``, now leaves up to
  583.8 ps after the clock pin at SS (469.8 ps in release 1.2). See Timing
  at the ports.
* The worst clock-gate enable has +56.4 ps of slack at SS, against +38.3 ps
  in release 1.2, and the enable from ``m_axis_tready`` +135.3 ps, against
  +160.6 ps (own checks).
* The worst hold slack at FF is +7.9 ps, on an ingress path (+10.2 ps in
  release 1.2). See Hold margin for flat timing.
* The block draws 145.30 mW at full load, against 145.07 mW.
* The views are the same set, under the same names.

To take this release, the top must:

* place the eight copies again for the smaller outline,
* route again to the moved signal pins and to the shorter supply straps,
* read the release 1.3 views in place of release 1.2's, since the arcs, the
  insertion delay, the reference pin and the parasitics all changed,
* balance its own clock tree against the block's new insertion delay, which
  is about 16 ps longer at SS (see Clock).

Nothing changes at the ports' function or in their timing budgets, so the
router and its constraints stay as they are.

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
netlist of the layout, flat, with fillers removed. Every port but two meets
exactly one ``BUFx4_ASAP7_75t_L`` beside its pin inside the block. The two
are ``clk_core``, which meets the root buffer of the clock tree
(``BUFx12_ASAP7_75t_L``), and ``scan_en``, which meets the
``BUFx16f_ASAP7_75t_L`` at the head of its buffer tree. Each bit of
``m_axis_tdata`` is gated with the valid register just before its buffer.

Every signal pin is on the south edge, on M5, 0.024 by 0.48 um, at a pitch
of 0.096 um. The pins stand in the NoC pin order from west to east, centred
under the spine. The table gives the west edge of the first pin of each run
in the release 2.1 LEF (hand-off), where every pin stands as in release 2.0
and 10.512 um east of its place in releases 1.3 to 1.7.

.. list-table::
   :header-rows: 1

   * - Position
     - Ports
     - x (um)
   * - 0 to 15
     - ``scan_in[15]`` to ``scan_in[0]``
     - 113.712
   * - 16
     - ``scan_en``
     - 115.248
   * - 17 to 144
     - ``s_axis_tdata[127]`` to ``s_axis_tdata[0]``
     - 115.344
   * - 145 to 147
     - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 127.632
   * - 148
     - ``rst_n``
     - 127.920
   * - 149
     - ``clk_core``
     - 128.016
   * - 150, 151
     - ``sb_error``, ``sb_done``
     - 128.112
   * - 152 to 154
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 128.304
   * - 155 to 282
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``
     - 128.592
   * - 283 to 298
     - ``scan_out[0]`` to ``scan_out[15]``
     - 140.880

The order holds for the block in R0, with the pins facing the router. A copy
mirrored about its vertical axis (MY) presents the pins in reverse order, so
the router's pins must be reversed for it.

The supply pins are the block's M9 straps, VDD and VSS alternating every
5.4 um, 1.6 um wide, from y = 1.341 to 170.109 um. There are 23 VDD straps
and 24 VSS straps (hand-off LEF). The top feeds them from above.

The abstract obstructs every layer that the block uses, M1 to M9, the cuts
V1 to V8 and the threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP,
SLVTN and SLVTP) over the whole outline, so nothing of the top can be routed
across the block. Each pin is left open in a window that reaches one minimum
spacing beyond it on its own layer, where only the pin's own net lies.

Views
-----

The release 2.1 views are written by ``make handoff`` from the final
database of the layout that sign-off judged in the release 2.1 run. The
layout is new from the base layers up, so every view changed, while the LEF
keeps the pins and supply straps of release 2.0. ``make handoff`` writes the
same set from the final database of any build (``HANDOFF_FINAL`` names
another final folder, ``HANDOFF_DIR`` another output folder).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``qrd_engine.gds``
     - The routed block merged with the standard cells' layouts, the SLVT
       cells among them. The kit's memories have no layout, so the 16
       ``fakeram_256x64``, the ``fakeram7_128x64`` and the
       ``fakeregfile_128x64`` are placed as empty cells (black boxes) under
       their own names. The top's merge must allow them empty, and its DRC
       and LVS see nothing inside them.
   * - LEF
     - ``qrd_engine.lef``
     - The abstract described above: 299 signal pins, the two supply pins on
       M9 and the obstructions.
   * - Liberty
     - ``qrd_engine_ss.lib``, ``qrd_engine_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each
       written in a session with only its own corner's libraries loaded,
       from the functional constraints without driving cells. No arc
       depends on the period. The clock pin's minimum period is the
       layout's own, 893.4 ps at SS and 520.2 ps at FF (hand-off), below
       the 909 ps period.
   * - Netlist
     - ``qrd_engine.v``
     - The final netlist of the layout that sign-off judged, with the 10 unit
       and 1,515 register clock gates, the 1,764 spare cells, none of which
       is used, and 9,376 SLVT cells.
   * - SPEF
     - ``qrd_engine_ss.spef``, ``qrd_engine_ff.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules for every corner, so the one extraction serves both corners
       and the two files are the same.
   * - SDC, functional
     - ``qrd_engine.func.sdc``
     - The functional constraints at 909 ps, with the port budgets resolved
       against this layout's clock arrival.
   * - SDC, scan shift
     - ``qrd_engine.shift.sdc``
     - The shift mode's constraints at 5 ns, written in the same way.
   * - Check
     - ``qrd_engine.check.rpt``
     - The check of the views, described below.

Both SDC files hold the clock path to 80 ps of slew and name the same
reference pin. Release 1.7's functional SDC and check report of the 1.2 GHz
grade (``qrd_engine_1200mhz.*``) are no longer written.

Port budgets
------------

The ports are budgeted for the router next door on the same clock. Input and
output delays count from the mean clock arrival at the block's registers, so
the top can hold them whatever insertion delay its own tree adds in front of
the block. The stream and sideband budgets are absolute, because the
router's delay does not scale with the clock.

Every SDC file names one register clock pin as the reference of every port
delay. It is chosen at SS among the clock pins of the 22,656 functional
registers, with the 196 spare flops and the memories left out: the one whose
arrival, midway between early and late, lies nearest the mean of those pins.
The hand-off reads the database alone and knows a spare flop by its name.
The check of the views fails on a budget whose reference is a macro pin, a
spare flop's pin or any pin other than a register's clock pin. On the
release 2.1 layout the pin is ``g_lane[7].u_lane.norm_sum[6][8]$_DFFE_PP_/CLK``
in the functional and the shift SDC, a flop of lane 7 behind a register gate
on the lane's unit gate (hand-off). Release 2.0 named
``g_lane[3].u_lane.stage1_read$_DFF_P_/CLK``. The table gives the arrivals
on the release 2.1 layout (hand-off):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean arrival
     - Reference pin against the mean
     - Release 2.0, mean and reference pin
   * - SS
     - 259.7 ps
     - 0.0 ps
     - 261.4 ps, 0.0 ps
   * - FF
     - 152.4 ps
     - +2.4 ps
     - 154.0 ps, -0.2 ps

The arrivals count from an ideal edge at the ``clk_core`` pin, without the
SDC's driving cell, which moves them all alike. Sign-off extracts the layout
itself and picks its own pin in each corner's session. The 1.0 SDC
named a panel memory's clock pin, which on the 1.0 layout arrives 17.4 ps
after the registers' mean at SS and 7.3 ps after it at FF. Every later
release names a register clock pin of its own layout, and every release
since 1.5 chooses it among the functional registers alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Max / min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - input
     - 410 / 0 ps
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - output
     - 410 / 0 ps
   * - ``sb_done``, ``sb_error``
     - output
     - 450 / 0 ps
   * - ``scan_in``
     - input, 40% of the period
     - 363.6 / 0 ps
   * - ``scan_out``
     - output, 40% of the period
     - 363.6 / 0 ps
   * - every port in scan shift
     - input and output, 40% of 5 ns
     - 2,000 / 0 ps
   * - ``rst_n``
     - to the first synchronizer stage, half the period, no hold check
     - at most 454.5 ps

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
     - None. The tables start at an ideal transition and reach about 314 ps
       on the inputs. Input pins present 0.74 to 2.20 fF at SS and 0.82 to
       2.28 fF at FF (``scan_en`` 2.98 and 3.44 fF, ``clk_core`` 7.08 and
       7.31 fF). Release 2.0 gave 0.71 to 2.68 fF and 0.78 to 2.75 fF
       (``scan_en`` 3.14 and 3.59 fF, ``clk_core`` 9.35 and 9.58 fF).
     - The load axis counts the output pin's own capacitance (0.27 to
       3.08 fF, 0.17 to 1.22 fF in release 2.0), as a timer adds it to the
       net, and reaches 184 fF.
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

The table gives the worst of each port group in the release 2.1 Liberty
views, at an ideal driver and a 4 fF load, counted from the clock edge at
the ``clk_core`` pin (hand-off). Setup is the latest arrival before the edge
(a negative figure lies after it), and hold the earliest arrival after the
edge, that the block accepts. The clock-to-output figures include the 5%
derate. The check times the routed layout with its parasitics in the same
way, and the views match it within 0.7 ps at every port and edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Release 2.1, SS / FF (ps)
     - Release 2.0, SS / FF (ps)
   * - ingress (``s_axis_*``)
     - setup
     - -96.5 / -62.0
     - -85.1 / -62.8
   * -
     - hold
     - 200.4 / 124.1
     - 190.0 / 122.5
   * -
     - clock to output, max
     - 482.3 / 259.5
     - 519.8 / 280.4
   * -
     - clock to output, min
     - 416.3 / 225.1
     - 444.0 / 242.6
   * - egress (``m_axis_*``)
     - setup
     - 83.1 / 37.4
     - 93.3 / 31.3
   * -
     - hold
     - 190.9 / 117.9
     - 178.2 / 116.2
   * -
     - clock to output, max
     - 624.1 / 336.1
     - 623.6 / 351.3
   * -
     - clock to output, min
     - 372.9 / 205.2
     - 364.0 / 204.4
   * - sideband (``sb_*``)
     - clock to output, max
     - 473.4 / 254.2
     - 442.7 / 242.8
   * -
     - clock to output, min
     - 384.9 / 210.1
     - 370.2 / 206.1
   * - scan (``scan_in``, ``scan_out``)
     - setup
     - -103.8 / -68.5
     - -83.1 / -57.5
   * -
     - hold
     - 216.1 / 124.4
     - 200.4 / 124.1
   * -
     - clock to output, max
     - 525.6 / 290.3
     - 530.4 / 293.8
   * -
     - clock to output, min
     - 366.7 / 203.3
     - 376.3 / 210.3

The egress setup and hold figures are those of ``m_axis_tready``, which
passes the egress queue's logic before its first register. Its worst setup
at SS is on the falling edge. Its worst hold at SS is on the rising edge,
the arc that release 1.7 listed as 6.0 ps above its layout, and reads
190.9 ps in the view and in the layout's timing (hand-off).

The queue forms both of its next counts from the push alone, and
``m_axis_tready`` only selects one. The port's worst path ends at the
egress data register ``u_stream.u_egress.m_axis_tdata[105]`` and keeps
+97.0 ps at SS within the port's 410 ps input delay (own checks). No input
port is designed to reach the enable of a clock gate (flow note, Enables
and the broadcast), and in the gate enable report of the release 2.1 layout
the worst enable path of every one of the 1,525 gates starts at a register
(own checks).

The latest egress output is a data bit, which passes its AND gate with the
valid register before the port buffer (``m_axis_tdata[69]`` at SS and
``m_axis_tdata[103]`` at FF in the hand-off's timing of the layout). The
ingress clock-to-output figures are those of ``s_axis_tready``, and the
latest sideband output is ``sb_done``. The worst ingress setup figure is
that of ``s_axis_tvalid`` at both corners in the same timing. The figures
count from the clock pin, so they carry the block's insertion delay, whose
mean over the registers lies 1.7 ps earlier at SS than in release 2.0 (see
Port budgets).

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
gives the block's tree on the release 2.1 layout, from the ``clk_core`` pin
to the register and memory clock pins, with the extracted parasitics,
without derates and with the SDC's ``BUFx4_ASAP7_75t_L`` driving the pin
(own checks). Release 2.0 figures are in parentheses. The register columns
count the 196 spare flops with the 22,656 functional flops, and the last
column gives the spare flops alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest, registers and memories (ps)
     - Insertion delay, latest, registers (ps)
     - Skew, registers and memories (ps)
     - Skew, registers (ps)
     - Spare flops, earliest to latest (ps)
   * - SS
     - 304.3 (311.6)
     - 304.3 (311.6)
     - 54.8 (55.8)
     - 54.8 (55.8)
     - 258.0 to 304.0
   * - TT
     - 223.5 (227.2)
     - 223.5 (227.2)
     - 41.0 (42.7)
     - 41.0 (42.7)
     - 188.7 to 223.4
   * - FF
     - 177.9 (181.1)
     - 177.9 (181.1)
     - 35.5 (37.7)
     - 35.5 (37.7)
     - 148.1 to 177.9

The check holds the skew over the registers and memories together to 60 ps
(design review, AR-1), because the memory clock buffers can clock the
memories after the latest register. The 19 memory clock pins are driven by
``BUFx16f`` buffers, as since release 1.4. On the release 2.1 layout the
latest memory is clocked at 291.5 ps at SS, 12.8 ps before the latest
register, 8.3 ps before it at TT and 5.7 ps before it at FF, so the
registers set every figure of the table. The memory figures rest on the
typical-only models and are estimates.

The skew at SS is 5.2 ps inside the 60 ps limit. The tree has a third more
sinks than at four lanes on a wider die, and it is built to 40 ps of slew,
half the constraints' limit, because a tree built to the limit spread the
registers past 60 ps at eight lanes (flow note, Clock tree). The spare flops
lie inside the functional registers' spread at every corner, so the
functional registers alone give the figures of the register columns.

The Liberty views carry the insertion delay from the pin to the registers in
their arcs, at an ideal transition on the pin. The register gates sit among
their flops and add their own delay to the branches behind them, which the
tree builder balances against the free branches.

Both SDC files hold every pin of the block's clock tree (buffers, clock
gates, register and memory clock pins) to 80 ps of slew, with
``set_max_transition 80 -clock_path`` on ``clk_core``. That is 8.8% of the
period, and a top that reads the SDC applies it inside the block. The tree
is built to meet it at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Worst slew, SS / TT / FF (ps)
     - Release 2.0 (ps)
   * - every pin of the tree
     - 61.1 / 50.4 / 47.7, the worst at a buffer's input in lane 2's gated
       tree (``clkbuf_2_0__f__023815_``) at SS and at lane 7's unit gate's
       clock pin at TT and FF
     - 68.1 / 50.8 / 47.0
   * - register clock pins, spare flops included
     - 49.2 / 34.1 / 26.7, the worst at a spare flop of ``band``
       (``spare_band_3_fastflop_0``)
     - 45.4 / 31.3 / 25.0
   * - memory clock pins
     - 25.4 / 19.2 / 16.1 (estimate)
     - 25.3 / 19.0 / 15.9 (estimate)

These figures are from the project's clock tree check (own checks) with
the SDC's driving cell on ``clk_core``. A slower edge from the top's tree
raises the slew at the block's first buffer, so the top's net to the pin
should be held to the same limit.

Sign-off reads +22.8 ps of setup at SS on the release 2.1 layout, in lane 1
from the FMA's ``s2_magnitude[49]`` to ``s3_sticky``, and the hand-off's
timing of the register paths reads +15.6 ps at SS. Release 2.0 read
+36.2 ps, in lane 0 from ``s2_magnitude[11]`` to ``s3_sticky``.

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
     - +9.4 ps in both modes, from the input port ``scan_in[15]`` to the
       scan input of ``u_reflector.u_square_fma.s1_carry[6]``, the first
       flop of chain 15, against +11.0 ps in release 2.0
     - sign-off's slack check (sign-off)
   * - register to register
     - +11.8 ps, against +12.0 ps in release 2.0
     - the hand-off timing run at 909 ps (FF, extracted parasitics, 5%
       derates, 8 ps uncertainty, ideal edge at the pin)

The block's hold ECO stage repairs every endpoint under 12 ps at FF on the
routed database, so that at least 6 ps are left for the 4 to 6 ps that flat
timing reads worse. The endpoints that it meets are nearly all scan inputs,
which are driven straight from the previous flop of their chain (flow note,
Hold ECO).

The two worst paths of release 2.1 start at input ports, whose hold counts
from the budgets' reference pin with a minimum delay of 0 ps (see Port
budgets): ``scan_in[15]`` above, and ``s_axis_tdata[121]`` into its ingress
register at +9.9 ps (sign-off).

Power
-----

The static drop was measured by sign-off with the block fed over its M9
straps, at the throughput run's activity at TT, with 3 mW for each of the
18 SRAM macros. The drop of the top's grid adds to the block's, so the top
must keep its own drop below what remains of the specification's 3% per
rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop (sign-off, estimate)
     - Left for the top's grid
   * - VDD
     - 1.63% (11.42 mV)
     - 1.37% (9.6 mV at 0.7 V)
   * - VSS
     - 2.02% (14.13 mV)
     - 0.98% (6.9 mV at 0.7 V)

Release 2.0 read the same drop on both rails, so the top's grid keeps the
share that it had. On both rails the worst drop lies at the norm store's own supply pins, in the
spine, at (115.58, 102.53) um on VDD and (115.58, 102.14) um on VSS
(sign-off), as it did on the four-lane outline. The store draws its assumed
power through its M4 supply pins and the M5 straps over it, so the drop
there is set by the grid over the memory rather than by the cells around
it.

Power, at TT with the throughput run's activity at 909 ps, is an estimate
because the memories have typical-only models. The goal is 170.0 mW, the
four-lane budget's energy per problem over the same memories (plan, Power):

.. list-table::
   :header-rows: 1

   * - State
     - Release 2.1
     - Release 2.0
     - Run
   * - full load, whole block
     - 158.32 mW
     - 158.75 mW
     - sign-off
   * - full load, standard cells
     - 46.30 mW
     - 46.30 mW
     - own checks (idle power)
   * - idle (clock running, no problem loaded), standard cells
     - 3.27 mW, 7.06% of full load
     - 3.32 mW, 7.17% of full load
     - own checks (idle power)

The idle check leaves the memories out of both of its figures. By their
Liberty models they draw 58.70 mW at full load and 2.32 mW in an idle
engine (own checks), and sign-off adds 3 mW for each of the 18 memories.
The standard cells draw more than at four lanes because the same work is
done in fewer cycles. In an idle engine the unit clock gates of the eight
lanes, the reflector and the norm unit are off.

The accelerator parks most engines between solves. The saving that the
register gates bring was measured only in release 1.2, against the same RTL
built without register gates, because no later run repeats that build.
There the gates took 10.9 mW off the registers and 2.2 mW off the clock
tree, for 0.73 mW in the gates themselves.

Reset
-----

``rst_n`` is asynchronous and active low, and passes a two-stage synchronizer
inside. It must be held low for at least 64 cycles of a running
``clk_core``. ``s_axis_tready`` is low from the third rising edge after
``rst_n`` falls, and ``m_axis_tvalid``, ``sb_done`` and ``sb_error`` are low
and ``m_axis_tdata`` is all zeros from the fourth. The internal reset ends at
the fourth rising edge after ``rst_n`` rises (interface specification,
Reset). After a reset of that
length no control output is unknown in the 500 cycles that follow, on the
RTL and on the final netlist, and none of the 1,525 clock gates has an
unknown enable (own checks, clocked at 909 ps).

The NoC's ends of both streams must be reset together with the engine.
AXI4-Stream lets ``tvalid`` fall before a handshake only when the link is
reset, and a reset of the engine alone cuts a result packet short without
``tlast``. The router would then join the next result to the fragment. On
the ingress side, an engine reset in mid-packet makes the engine drop every
beat until the next beat of header format, and raise ``sb_error`` once. A
leftover data beat can hold exactly the bits of a header, and is then taken
as one, so the engine can apply a configuration or load a problem that was
never sent.

Scan
----

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``, with 22,656
functional scan flops in all, 1,416 on every chain (own checks). They shift
at up to 200 MHz. During shift
the tester holds:

* ``scan_en`` at 1, which makes every scan flop take its scan input and
  forces every clock gate on, the 10 unit gates and the 1,515 register gates
  alike (all 1,525 have their test pin on ``scan_en``, own checks),
* ``rst_n`` at 1, so that no reset reaches a chain.

The scan flops have only an inverted output and every flop shifts through
its ``QN``, so a chain of odd length shifts out the complement of what it
shifted in and one of even length keeps the polarity. Every chain of
release 2.1 keeps it (own checks). The chains are stitched by location on
each layout, so the tester must take the order of the flops along each
chain from the release 2.1 netlist. The
memories are in no chain, and the chains do not test them.

The dropped flag's register, ``u_stream.u_egress.dropped``
(``u_stream.u_egress.dropped$_DFFE_PP_`` in the netlist), is on chain 8, the
120th flop from ``scan_in[8]``, between ``u_stream.u_egress.assembly[55]``
and ``u_stream.u_egress.assembly[54]`` (hand-off netlist).

The 196 spare flops are on no chain, and release 2.1 uses none of them.
Their ``SE`` and ``SI`` are tied low like their ``D``, so ``scan_en`` does
not reach them, and a test tool that reads the netlist sees them as scan
flops outside every chain. A later fix that uses a spare flop connects its
``SE`` to the ``scan_en`` tree and stitches it into the shortest chain near
it, so the chains stay within one flop of each other, and that chain then
shifts out the complement. The tester must then take the chain lengths from
that release's netlist.

What the views leave out
------------------------

* The Liberty views model the functional mode only. Scan shift has no timing
  model, and the top times it flat from the netlist, the SPEF and the shift
  constraints.
* The Liberty views are written and checked at 909 ps alone. Their minimum
  period at SS, 893.4 ps, leaves no room for a faster grade.
* The Liberty views hold timing only, no power and no noise. Any figure of
  theirs whose path passes an SRAM is an estimate.
* The GDS has no layout inside the three memory masters.
* The memories are the kit's placeholders, and only the project's own
  models state their behaviour, so a real memory put in their place must
  behave as those models do. The v store (``fakeram7_128x64``) must hold its
  read data from one read to the next, through write cycles and cycles
  without an access, because the reflector takes the odd row of a row pair
  from the upper half of a word read one or more cycles before, with staging
  writes in between. A memory whose output changes on a write (to the old or
  to the written word), or is undefined while it is not read, gives a wrong v
  for odd rows, and with it wrong R, Q^T b and tau or a false overflow flag
  (plan, Memories).
* The abstract has no antenna figures, because the kit's technology LEF has
  no antenna rules.
* The SPEF has no corner of its own for FF, because the kit has one set of
  extraction rules.
* The SDC's port delays name one reference pin, taken at SS. At FF it lies
  2.4 ps after the registers' mean on the release 2.1 layout (0.2 ps before
  it in release 2.0), so the top's check of the ports at FF is that much off
  one referenced to the mean.

Check of the views
------------------

The check runs against the functional SDC and its own timing of the routed
layout at 909 ps, and writes its report (``qrd_engine.check.rpt``). It
reads every view back and fails on a port missing from the LEF, either
Liberty view, the netlist, either SDC or either SPEF, on a pin off the
south edge or out of the NoC order, on a supply pin that is not on M9, on a
layer in use without an obstruction, on a pin under an obstruction of its
own layer, and on an input without setup and hold arcs or an output without
clock-to-output arcs (except the two ports above). It also times each corner
on the routed layout and compares, port by port and edge by edge, the
Liberty arcs with that timing, and fails where they differ by more than
5 ps, port by port or as the worst of a port group. A setup or hold arc is
paired with the requirement at the same input and edge, and the late and
early clock-to-output arcs with the latest and earliest arrival at the same
output and edge. The tables are read at an ideal transition and at 4 fF plus
the pin's own capacitance, and the delay arcs take the 5% derate. The check
also fails where the SDC or the timing runs carry another period than the
level's, where the Liberty minimum period lies more than 5 ps from the
layout's, and on a port budget whose reference is not a register clock pin
of the netlist. A file, section or line that it cannot read fails the check
too.

A port arc that the views writer is known to misprice may stand in
``signoff/pending`` as ``views-CORNER-KIND-PORT-EDGE``. The check then
leaves it out of the comparison only while the view stays on the safe side
of the layout by more than the 5 ps tolerance and no more than 10 ps, and
gives VIEWS OPEN. A listed arc that the views give right, give on the unsafe
side or give further out fails, and so does a row that names no arc that the
check compares. Release 2.1 lists no arc.

``make handoff-check-bad`` damages copies of the views and passes only when
the check fails on each: a pin removed, a pin moved to the north edge, two
pins swapped, one setup arc moved by 10 ps, the minimum period at SS moved by
10 ps, the functional budgets referenced to a panel memory's clock pin, a
functional SDC and a timing run at another period, a pending list that names
an arc which the views give right, one that names no arc, and the listed arc
moved 60 ps further.

On the release 2.1 views the check gave VIEWS PASS. Every port arc lies
within 0.7 ps of the layout's timing at SS and within 0.5 ps at FF, the
largest differences being clock-to-output arcs at SS (``m_axis_tdata[78]``,
``sb_done`` and ``scan_out[0]``). ``m_axis_tready``'s rising hold at SS, the
arc that release 1.7 listed, reads 190.9 ps in both. The minimum period
reads 893.4 ps in the view and in the layout at SS, and 520.2 against
519.8 ps at FF (hand-off).
