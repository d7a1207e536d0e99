Release 1.3
===========

Release 1.3 recovers area at the same clock, pins, pin order and function. The outline is
derived again from the release 1.2 netlist at 63% (235.062 x 157.410 um, 4.9% less die), and
the bands plan places each lane beneath its own memory pair (run record Floorplan at the
derived outline). The run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 263180f with an empty build folder, 68 minutes for the layout, its GDS, pictures and
views, the whole sign-off and the project's checks. Its final DEF has the same content as
that of the trial build of plan C with ``BUFx12`` memory clock buffers (MD5
``a6b5dc3cc338bd5d539ff13df8f42ebd`` for both).

Verdicts
--------

From the run's log::

   VIEWS PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 716 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  gatesim      24 of 24 items passed, 2182 s
   PASS  power        3 of 3 items passed, 2307 s
   PASS  ir           2 of 2 items passed, 2527 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 55.7/305.9 60/380
   CHECK utilization PASS 0.6794 0.63
   CHECK slvt_share PASS 0.0000 0.25
   CHECK idle_power PASS 0.0888 0.15
   CHECK turnaround PASS 6 8

``make check-floorplan`` on the same build then passed (``floorplan check: 53834 passed, 0
failed``): every lane keeps all the cells on its memory nets in its zone, the farthest port
register stands 10.0 um from its pin, and the stream unit's median register is at x =
104.5 um, inside the pin field from 103.2 to 131.8 um. The one open item is the control
mutants, 13 of 20 caught against a bar of 14, the same draw and survivors as before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - die (sign-off)
     - 240.948 x 161.460 um, 38,903.5 um²
     - 235.062 x 157.410 um, 37,001.1 um²
   * - core (sign-off)
     - 238.248 x 158.760 um, 37,824.3 um²
     - 232.362 x 154.710 um, 35,948.7 um²
   * - utilization at the floorplan / placed (own checks)
     - 0.594 / 0.644
     - 0.631 / 0.679
   * - wire length (sign-off)
     - 535,820 um
     - 597,932 um
   * - setup slack at SS, both modes (sign-off)
     - +22.3 ps, argmax ``best_value[13]`` to the sequencer's ``cmd_row_valid``
     - +28.6 ps, lane 3 ``operand_a[23]`` to its FMA's ``s1_addend_sticky``
   * - hold slack at FF, both modes (sign-off)
     - +10.2 ps, a panel memory's input
     - +7.9 ps, ``s_axis_tdata[111]`` to its port register
   * - worst clock gate enable at SS (``make gate-enables``)
     - +38.3 ps, from the sequencer +92.4 ps, from a port +160.6 ps
     - +56.4 ps, from the sequencer +107.0 ps, from a port +135.3 ps
   * - skew, insertion at SS (own check)
     - 46.6 ps, 286.2 ps (registers alone)
     - 55.7 ps, 305.9 ps (registers and memories); registers alone 48.5 ps, 298.7 ps
   * - clock skew, port register skew, latency (sign-off)
     - 34.5 ps, 7.5 ps, 263 ps
     - 33.7 ps, 14.7 ps, 280.5 ps
   * - worst clock-tree slew at SS (own check)
     - 68.2 ps at a memory clock buffer's input
     - 59.7 ps at a register gate's clock pin
   * - power, full load at TT (sign-off)
     - 145.07 mW
     - 145.30 mW
   * - registers / register gates / tree buffers / other logic
     - 13.29 / 0.73 / 7.91 / 10.53 mW
     - 13.33 / 0.71 / 8.04 / 10.56 mW
   * - standard cells' power (sign-off's instance table)
     - 32.46 mW
     - 32.66 mW
   * - idle over full load (own check)
     - 9.05% (2.97 of 32.80 mW)
     - 8.88% (2.93 of 33.00 mW)
   * - pivot turnaround (own check)
     - 6 cycles, 284 plain and 5 recompute steps
     - 6 cycles, 284 plain and 5 recompute steps
   * - static IR drop, VDD (sign-off, place by ``make ir-location``)
     - 1.95%, 13.62 mV at the norm store, (105.5, 143.4) um, top of the spine
     - 1.92%, 13.47 mV at the norm store, (105.5, 88.5) um, spine west edge
   * - static IR drop, VSS
     - 2.21%, 15.46 mV at the norm store, (105.5, 143.0) um
     - 2.22%, 15.53 mV at the norm store, (105.5, 88.1) um
   * - cells / buffers in the final layout, taps apart
     - 76,467 / 7,593
     - 76,987 / 8,015
   * - design area, standard cells and macros (flow)
     - 24,794 um²
     - 24,856 um²
   * - DRC (sign-off's deck), router violations
     - 0, 0
     - 0, 0

The worst drop of both rails lies at the norm store's own supply pins, in both releases. The
norm store is the smallest memory (8.36 x 33.6 um) and draws its assumed 3 mW through its M4
supply pins and the M5 straps over it, so the drop there is set by the memory grid over it
rather than by the cells around it. It moved
with the store from the top of the spine to the spine's west edge.

The skew over registers and memories is a new reading (design review, AR-1). On the release
1.2 layout the memories were clocked 23.9 ps after the latest register at SS, and the same
reading there gives 70.5 ps, over the 60 ps limit, which the check of that release did not
see. Release 1.3 reads 55.7 ps.

The wire length rose by 11.6%. The fences keep every lane's logic below its pair, so the
nets between the shared units in the south band and the spine and the four lanes are longer
than in the spine plan, whose lanes and shared units mixed (run record Floorplan at the
derived outline, 7.2% at global route). Power moved by 0.23 mW. Setup improved by 6.3 ps, and
the argmax path, which limited release 1.2, is no longer among the worst. Hold fell by
2.3 ps: the port registers now stand within 10 um of their pins, so the input paths at FF
carry less wire, and the worst of them has 7.9 ps against the 6 ps kept for flat timing.

Hand-off views
--------------

``make handoff`` wrote the views from the final database and the check passed at both
corners, with a worst difference of 0.9 ps between a view and the layout. The LEF is 235.062
by 157.410 um with the 299 signal pins in the NoC order, 2.976 um further west than in
release 1.2. The SDC files reference every port budget to
``g_lane[3].u_lane.pair_high_sum[22]$_DFFE_PP_/CLK``, at the registers' mean arrival (256.5 ps
at SS, 2.0 ps after the mean of 149.5 ps at FF).

Seen and left as it is
----------------------

* ``s_axis_tready`` leaves the block up to 583.8 ps after the clock pin at SS, against
  469.8 ps in release 1.2 (hand-off check). Its register now stays over the pin, as the
  smallest scan flop, and drives the port buffer and the ingress logic farther away. Every
  output still meets its budget: sign-off's worst output path has +132.2 ps at SS.
* The sequencer stands in the south band west of the pin field, about 45 um from the clock
  pin, and the norm unit spreads from the spine into both wings of the band. No rule holds
  either to a place, and their hops keep 46.8 ps (argmax) and more at global route.
* The worst hold slack fell from +10.2 to +7.9 ps, on an input port path, and leaves 1.9 ps
  above the 6 ps kept for flat timing.

What was not run
----------------

``signoff run --release`` was not run on this build: the control mutants are open, so it
would fail on them. Eight lanes and a second seed were not built. The hops between units
were read on the build of plan C, whose placement is the same up to the clock tree.
