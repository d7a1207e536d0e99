Release 1.4
===========

Release 1.4 adds spare cells for metal-only ECOs to the release 1.3 layout, at the same
clock, outline, pins, pin order and function (floorplan note, Spare cells, and run record
Spare cell trials). The run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit c75f37b with an empty build folder, 59 minutes for the layout, its GDS, pictures and
views, the whole sign-off, the project's checks and the floorplan check. Its final DEF has the
same content as that of spare trial B (MD5 ``b134d91d07e34cfd5b1509a71e2db448`` for both).

Verdicts
--------

From the run's log::

   VIEWS PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 487 s
   OPEN  mutants      1 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  gatesim      24 of 24 items passed, 1878 s
   PASS  power        3 of 3 items passed, 1900 s
   PASS  ir           2 of 2 items passed, 2091 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 50.5/293.9 60/380
   CHECK utilization PASS 0.6834 0.63
   CHECK slvt_share PASS 0.0000 0.25
   CHECK idle_power PASS 0.0915 0.15
   CHECK turnaround PASS 6 8
   spare clusters 69, 1242 cells: lane0 10, lane1 10, lane2 10, lane3 10, spine 9, band 20
   spare pins: 2484 inputs on tie nets, 138 flop clocks, 1104 outputs, 0 floating
   spares as inserted: 1242 of 1242 in place, 0 moved or changed, 0 removed, 0 added
   farthest standard cell from a spare cluster: 19.79 um (_104571_), limit 20 um
   scan chains 16, lengths 1062 to 1063, 17004 of 17004 scan flops, 138 spare flops left out
   floorplan check: 53856 passed, 0 failed

The goals check now holds the die to the release 1.3 outline (37,001.2 um²), which the
locked limits took over for this release, and the die is 37,001.1 um². The one open item is
the control mutants, 13 of 20 caught against a bar of 14, the same draw and survivors as
before.

On the same build ``make checks-bad-inputs`` passed: every project check failed on each of
its damaged copies, the floorplan check on a copy without the spares of ``lane1``, on a
floating spare input and on a spare flop behind a register clock gate, the scan check on a
flop left out of chain 3, and the clock-tree check on a spare flop's clock tied low.

Spares
------

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Area (um²)
     - Spare flops by clock domain
   * - ``lane0`` to ``lane3``, each
     - 10
     - 180
     - 23.2
     - 20 on the lane's own gate
   * - ``spine``
     - 9
     - 162
     - 20.9
     - 16 on the reflector's gate, 2 on the norm unit's
   * - ``band``
     - 20
     - 360
     - 46.4
     - 24 on the free clock, 12 on the norm unit's gate, 4 on the reflector's
   * - all
     - 69
     - 1,242
     - 160.0 (1.3% of the cells after global placement)
     - 138

Each cluster holds two each of ``nand2``, ``nor2`` and ``inv``, one each of ``and2``,
``or2``, ``aoi22``, ``oai22``, ``xor2``, ``mux``, ``buf``, ``delay``, ``flop`` and
``fastflop``, and two ties. By kind the layout holds 138 NAND2, NOR2 and inverters each, 69
of every other kind and 138 ties. The spare cells draw 0.23 mW at full load in sign-off's
instance table, all but 1.4 uW of it in the 138 spare flops' clock pins, and their leakage
is 1.0 uW in the gates and 0.4 uW in the flops at TT.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - die (sign-off)
     - 235.062 x 157.410 um, 37,001.1 um²
     - the same
   * - utilization at the floorplan / placed (own checks)
     - 0.631 / 0.679
     - 0.631 / 0.683
   * - wire length (sign-off)
     - 597,932 um
     - 599,140 um
   * - setup slack at SS, both modes (sign-off)
     - +28.6 ps, lane 3 ``operand_a[23]`` to its FMA's ``s1_addend_sticky``
     - +25.9 ps, lane 2's FMA ``s1_subtract`` to ``s2_magnitude[27]``
   * - hold slack at FF, both modes (sign-off)
     - +7.9 ps, ``s_axis_tdata[111]`` to its port register
     - +10.7 ps, lane 1 ``partial[3][0]`` to ``operand_c[14]``
   * - hold buffers of the ECO stage
     - 128
     - 170
   * - worst clock gate enable at SS (``make gate-enables``)
     - +56.4 ps, from the sequencer +107.0 ps, from a port +135.3 ps
     - +50.1 ps, from the sequencer +99.1 ps, from a port +134.9 ps
   * - skew, insertion at SS over registers and memories (own check)
     - 55.7 ps, 305.9 ps
     - 50.5 ps, 293.9 ps (the spare flops among the registers, 257.3 to 293.9 ps)
   * - clock skew, port register skew, latency (sign-off)
     - 33.7 ps, 14.7 ps, 280.5 ps
     - 33.8 ps, 12.9 ps, 269.3 ps
   * - worst clock-tree slew at SS (own check)
     - 59.7 ps at a register gate's clock pin
     - 66.2 ps at a register gate's clock pin
   * - power, full load at TT (sign-off)
     - 145.30 mW
     - 145.26 mW
   * - spares / registers / register gates / tree buffers / other logic
     - -- / 13.33 / 0.71 / 8.04 / 10.56 mW
     - 0.23 / 13.33 / 0.72 / 7.79 / 10.53 mW
   * - standard cells' power (sign-off's instance table)
     - 32.66 mW
     - 32.62 mW
   * - idle over full load (own check)
     - 8.88% (2.93 of 33.00 mW)
     - 9.15% (3.01 of 32.90 mW)
   * - pivot turnaround (own check)
     - 6 cycles, 284 plain and 5 recompute steps
     - the same
   * - static IR drop, VDD (sign-off, place by ``make ir-location``)
     - 1.92%, 13.47 mV at the norm store, (105.5, 88.5) um
     - 1.92%, 13.47 mV at the norm store, (105.5, 88.5) um
   * - static IR drop, VSS
     - 2.22%, 15.53 mV at the norm store, (105.5, 88.1) um
     - 2.22%, 15.54 mV at the norm store, (105.5, 88.1) um
   * - cells / buffers in the final layout, taps apart
     - 76,987 / 8,015
     - 78,215 / 8,228 (1,242 and 138 of them spares)
   * - design area, standard cells and macros (flow)
     - 24,856 um²
     - 25,023 um²
   * - DRC (sign-off's deck), router violations
     - 0, 0
     - 0, 0

The spares take 160 um², and the design area rose by 167 um², with 42 more hold buffers. The
memory clock buffers are now ``BUFx16f``, which clocks the memories earlier, and the skew
over registers and memories fell from 55.7 to 50.5 ps. The worst setup path moved within the
lane FMAs and lost 2.7 ps. The worst hold path is no longer at an input port, and hold rose
by 2.8 ps. Idle power rose by 0.08 mW: the 24 spare flops on the free clock and the spare
clock pins on the unit gates' leaves, which run whenever a unit is on. The IR drop is that of
release 1.3, at the norm store's supply pins.

Hand-off views
--------------

``make handoff`` wrote the views from the final database and the check passed at both
corners, with a worst difference of 0.9 ps between a view and the layout. The LEF and its
pins are those of release 1.3. The SDC files reference every port budget to
``g_lane[2].u_lane.data_word[38]$_DFFE_PP_/CLK``, at the registers' mean arrival (246.4 ps at
SS, 0.7 ps after the mean of 144.5 ps at FF). ``s_axis_tready`` leaves up to 573.9 ps after
the clock pin at SS (583.8 ps in release 1.3), and the egress data up to 600.1 ps.

Seen and left as it is
----------------------

* Two spare flops in the band's south-west corner hang on a leaf of the norm unit's gate
  whose nearest register is 33 um away, beyond the 20 um reach. Their clock arrives inside
  the spares' spread.
* The worst clock-tree slew rose to 66.2 ps at SS, at a register gate's clock pin, within
  the 80 ps limit.
* No metal-only ECO was tried on this layout, so the spares' use rests on the steps of the
  flow note.

What was not run
----------------

``signoff run --release`` was not run on this build: the control mutants are open, so it
would fail on them. Eight lanes and a second seed were not built.
