Release 1.5
===========

Release 1.5 adds the dropped flag to bit 9 of the result header as a metal-only ECO on the
routed, filled release 1.4 database, with eight of its spare cells (flow note, Release 1.5
ECO, and run record ECO trials). The run was ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit 41f6f3e with an empty build folder. It rebuilt release 1.4, its
views and its sign-off, then the ECO, its views and its sign-off, and the project's checks
and the floorplan check at both levels, in 1 hour 44 minutes. The release 1.4 final DEF came
out with the MD5 of its release record (``b134d91d07e34cfd5b1509a71e2db448``), and the ECO's
final DEF equals the one that the held route gave on the working build (MD5
``878c3812968d91c77393b9a865dc7475`` for both).

Verdicts
--------

From the run's log, release 1.4 level::

   VIEWS PASS
   OPEN  mutants      1 of 2 items passed, 604 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK clock_tree PASS 50.5/293.9 60/380
   CHECK idle_power PASS 0.0915 0.15
   floorplan check: 53856 passed, 0 failed

and the ECO level::

   eco splice: 13 nets routed again, 5 branches joined
   eco splice: 18 nets take the mended wiring
   routing violations: 0
   antenna violations: 0
   nets rerouted: 18 (18 planned, 0 neighbours moved by the router)
   wire added 245.3 um, removed 40.2 um
   VIEWS PASS
   PASS  frozen       14 of 14 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 1764 s
   PASS  gatesim      24 of 24 items passed, 2292 s
   OPEN  mutants      1 of 2 items passed, 504 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN qrd_engine_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   chain 12: 1063 flops, inverts
   17005 flops on the chains, 17005 functional scan flops in the netlist, 137 spare flops left out
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 50.5/293.9 60/380
   CHECK idle_power PASS 0.0915 0.15
   CHECK turnaround PASS 6 8
   ECO plan: register spare_band_10_flop_0 (u_stream.u_egress.dropped), 8 used spares, 18 touched nets
   spare pins: 2466 inputs on tie nets, 138 flop clocks, 1096 outputs, 0 floating
   floorplan check: 104946 passed, 0 failed

The frozen check held the base layers, ports, pins, pin order, outline and clock tree, and
V5 to M9, with 0 cells added, removed, resized or moved. The ECO's goals held all four
ECO targets (``nets_rerouted`` 18 against 18) and the release 1.4 goals (die, power and
throughput). The one open item at both levels is the control mutants, 13 of 20 against a bar
of 14, with the same draw and survivors at both.

On the working build, which equals this one, ``make eco-checks-bad-inputs`` passed: the
floorplan check failed on a used spare with an input back on its tie, on an unlisted spare
wired and on the flag register off its chain, the scan check on the register off its chain,
the reset check on the register's data input unknown, and the clock-tree check on a 30 ps
limit and on the register's clock tied low. ``make eco-layers-bad`` failed on a plan without
the merged bit. ``make eco-bench``, ``eco-bench-bad`` and ``eco-mutants`` passed (verification
plan, Dropped flag), and ``make eco-equivalence`` proved the ECO's netlist equal
to the patched RTL in 49 s.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Region
     - Kind
     - Distance to the logic it joins
   * - ``spare_band_10_flop_0``
     - band
     - flop (RVT ``SDFHx1``), the flag register
     - 1.9 um from bit 9 of the merged beat
   * - ``spare_band_10_nor2_0``, ``_nor2_1``
     - band
     - nor2
     - 2.1 and 1.6 um from the header decode
   * - ``spare_band_10_or2_0``
     - band
     - or2
     - 5.5 um from bit 9 of the merged beat
   * - ``spare_band_10_mux_0``
     - band
     - mux (``AO22``)
     - 2.5 um from the flag register
   * - ``spare_band_10_nand2_0``
     - band
     - nand2
     - 6.0 um from the ``sb_error`` register's net
   * - ``spare_band_10_and2_0``
     - band
     - and2
     - 6.4 um from the stream reset tree
   * - ``spare_band_4_buf_0``
     - band
     - buf (``BUFx4``)
     - 11.8 um from the valid flop of the egress pipeline

Before and after
----------------

Setup, hold, skew and insertion from sign-off unless marked; the own checks' figures at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - spares used, by region and kind
     - none
     - band: flop, two nor2, or2, mux, nand2, and2, buf
   * - new paths, worst setup at SS and hold at FF (ECO stage's timer)
     - --
     - +187.6 ps (bit 9 into the beat assembly), +26.5 ps (``sb_error`` into the flag)
   * - setup slack at SS, func and shift
     - +25.9 ps, +2,544.5 ps
     - +25.9 ps, +2,547.5 ps
   * - hold slack at FF, both modes
     - +10.7 ps
     - +10.7 ps
   * - ``sb_error`` output setup slack at SS
     - +293.9 ps
     - +266.0 ps
   * - skew and insertion at SS (sign-off)
     - 33.8 ps, 269.3 ps
     - 33.8 ps, 269.3 ps
   * - skew and insertion at SS, all sinks and functional registers (own check)
     - 50.5 ps, 293.9 ps
     - 50.5 ps, 293.9 ps; functional 50.4 ps, 293.8 ps
   * - worst clock-tree slew at SS (own check)
     - 66.2 ps
     - 66.2 ps
   * - scan chains
     - 12 of 1,063, 4 of 1,062, 17,004 flops
     - 13 of 1,063, 3 of 1,062, 17,005 flops, chain 12 inverts
   * - power at TT, full load, and the spares' share (``flow/power_classes.py``)
     - 145.265 mW, spares 0.23 mW
     - 145.266 mW, spares 0.23 mW (the eight used ones among them)
   * - static IR drop, VDD and VSS, at the norm store
     - 1.925%, 2.219%
     - 1.925%, 2.219%
   * - nets rerouted, wire added and removed
     - --
     - 18, 245 um and 40 um
   * - layers changed
     - --
     - M1 to M5, V1 to V4 (M5 and V4 by removal only)
   * - router DRC, antenna, sign-off DRC and LVS
     - 0, 0, clean
     - 0, 0, clean
   * - vias
     - 845,893
     - 846,146

Power and IR read the same to three decimals, since the flag toggles only with errors,
which the throughput workload has none of. The new paths have far more slack than the
block's worst, so setup and hold did not move.

Not run
-------

``signoff run --release``, which fails on the open mutants. Gate-level simulation of the ECO
netlist ran as sign-off runs it (``gatesim``, 24 of 24).

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty ``HOME`` passed in 1,548 s (25.8 minutes) on
commit a891834 and in 1,525 s (25.4 minutes) on commit ddef2c0, against the 30-minute aim. The release 1.4 part is as before (746 to 806 s
in earlier dry runs). The ECO adds the patched bench, its check on the release 1.4 RTL and
its mutants, sign-off's function checks of the patched design, the patched synthesis, the
ECO stage, its GDS, layers and results, the floorplan check with the ECO plan, the proof of
the ECO netlist against the patched RTL and the early sign-off of the ECO's DEF. Between
the release commit and ddef2c0 the commits change documents, the tools note, the error
handling of two ECO make rules and the name of the equivalence step's rename variable, and
after ddef2c0 documents only.
