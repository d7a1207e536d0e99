Register clock gating
=====================

Release 1.2 recovers power by gating the clock of register groups that share an enable. The
goal added to the limits is ``power_mw`` at most 150.0 at TT on the throughput run, and every
other target stays. This record covers the baseline and the gating runs that decided the
settings, up to the layout that went to the release run. Each run is at 8 threads unless
it says otherwise, and the figures are sign-off's where a sign-off check ran, else the
project's own checks and reports.

Baseline
--------

The folded RTL (release 1.1's egress gating in ``rtl/qrd_engine.sv``) went through the flow
of release 1.1 unchanged, with ``make signoff`` on commit 08130d8.

* Synthesis gave 84,463 cells (sign-off's count, without the memories), 65 fewer than 1.0's
  84,391 and the ECO's 137 together, since synthesis leaves the valid signal's fanout to the
  layout's repair.
* The floorplan still sized the die from the cell area, and the larger netlist made it
  241.002 um wide. Sign-off failed the die-area goal (38,912 um², at most 38,904). From
  here the die is the frozen outline, 240.948 x 161.460 um, whatever the netlist.
* Sign-off: SIGNOFF FAIL, 26 checks passed, failed goals (die area, power 157.72 mW against
  150) and record (the wire length of a new layout against the recorded one), open mutants.
  Setup +29.7 ps at SS, hold +11.3 ps at FF, sign-off's clock skew 26.3 ps.
* The project's checks all passed: register skew 38.8 ps and insertion 260.9 ps at SS,
  worst clock slew 72.1 ps at ``clkbuf_memory_17/A``, idle power 12.1% of full load.

``flow/power_classes.py`` splits sign-off's instance table by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - memories (Liberty only, without the 54 mW that the limits add)
     - 18
     - 58.61
   * - registers
     - 17,004
     - 24.23
   * - unit clock gates
     - 6
     - 0.01
   * - clock tree buffers
     - 799
     - 10.14
   * - other logic
     - 74,509
     - 10.73
   * - standard cells together
     -
     - 45.11

The 7.7 mW to save is 17% of the standard cells' power. Registers are 3.4 to 3.7 mW in each
lane, 3.4 mW in the reflector, 2.4 mW in the norm unit and 3.4 mW in the stream unit.

The clock slew reading on the release 1.1 layout
------------------------------------------------

With the new 80 ps limit in both modes' constraints, ``make check-clock-tree`` on the final
layout of the release 1.1 build (commit ec01792) failed in both modes at SS, at the input of
a memory clock buffer::

   func SS: clock slew 94.0 ps at clkbuf_memory_13/A
   shift SS: clock slew 94.0 ps at clkbuf_memory_13/A
   CHECK clock_tree FAIL 47.2/276.8 60/380

The buffer stood at the memory's clock pin, at the far end of the net above it. FF read
70.3 ps and TT 77.2 ps.

Gating runs
-----------

A trial synthesis with every enable gated by ``ICGx1`` gave 1,901 gates on 12,424 bits and
65,810 cells. Its first layout showed two faults of the flow rather than of the gating, and
both were fixed before the runs below: the clock-gate row of the resize stage took every
``ICG`` cell, so the 1,901 register gates went to the row north of the clock pin, far from
their flops; and the floorplan shrank the die to 233.982 x 156.870 um for the smaller
netlist. The buffer counts of that layout are not a fair measure of ``ICGx1``, and the gate
size was then chosen from Liberty (``ICGx2``, 37 ps of output slew at 5.8 fF against 70 ps
for ``ICGx1`` at SS).

``make enable-duty`` on the trial netlist measured the duty that the flow note gives: 9,097
bits load in under 10% of the cycles and 2,814 in over 90%.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Register gates (bits)
     - Power (mW)
     - Register skew, insertion at SS (ps)
     - Worst clock slew (ps)
     - Decided
   * - A
     - ``ICGx2``, 4 to 8 bits, all enables; memory buffers beside their register leaf
     - 1,605 (12,416)
     - not run
     - 54.1, 285.6
     - 103.8 at a panel memory's clock pin (fail)
     - the memory buffer goes halfway between leaf and pin
   * - B
     - as A, memory buffers halfway
     - 1,605 (12,416)
     - 146.15
     - 61.2, 293.6 (fail)
     - 71.5
     - groups that load in 75% of the cycles or more keep their multiplexer
   * - C
     - as B, 2,846 bits left ungated (``CLOCK_GATE_EXCEPT``)
     - 1,246 (9,569)
     - 144.80
     - 58.3, 295.6
     - 68.7
     - the skew margin of 1.7 ps is too thin to release
   * - D
     - as C, ``CTS_MAX_SKEW`` 20 ps
     - 1,246 (9,569)
     - not run
     - 54.2, 309.8
     - 62.4
     - dropped: 1,177 tree buffers against 740
   * - E
     - as C, leaves of at most 16 sinks within 20 um
     - 1,246 (9,569)
     - see the release run
     - 46.6, 286.2
     - 68.2
     - released

In run A sign-off's slack, electrical and clocks checks passed (setup +36.7 ps at SS, hold
+10.2 ps at FF), and the project's clock tree check failed on the slew at the memory pin:
placed beside its register leaf, the memory buffer drove the whole wire up to the pin. In
run C sign-off's slack, electrical and corners checks passed, and the project's checks all
passed (idle power 9.1% of full load, against 12.1% in the baseline).

The power of run B and C, split by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline (mW)
     - B (mW)
     - C (mW)
   * - registers
     - 24.23
     - 13.59
     - 13.33
   * - register clock gates
     - 0
     - 2.11
     - 0.72
   * - clock tree buffers
     - 10.14
     - 7.56
     - 7.75
   * - other logic
     - 10.73
     - 10.27
     - 10.39
   * - standard cells
     - 45.11
     - 33.54
     - 32.20

Leaving the always-enabled groups ungated took 1.39 mW off the gates for 0.26 mW more in
their multiplexers and 0.19 mW in the tree, 1.35 mW in all.

Clock skew
----------

With gating, the tree builder's own skew rose from 11 ps to 31 to 36 ps, and the project's
check read 54 to 61 ps at SS, against 38.8 ps in the baseline. The arrivals at the
registers of run C showed no single cause: the latest flops were free ones on a lane
gate's leaf (295.6 ps), and the earliest were flops behind one of the few register gates
with a buffer behind it (237.4 ps early arrival). A gate's ``GCLK`` leads its flops by 22 to
33 ps.

The tree was then built five more ways on the placement of run C, and judged by the spread of
register arrivals at SS on estimated wires right after the tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Builder's skew (ps)
     - Arrival spread, all registers (ps)
     - Spread, 0.5% to 99.5% (ps)
   * - 24 sinks a leaf, skew bound 40 ps (run C)
     - 740
     - 30.9
     - 49.7
     - 33.8
   * - as above, bound 30 ps
     - 740
     - 30.9
     - same tree
     - same tree
   * - ``ICGx3`` in place of ``ICGx2``
     - 669
     - 41.9
     - not read
     - not read
   * - 16 sinks a leaf
     - 841
     - 29.8
     - 44.1
     - 25.0
   * - leaves within 20 um
     - 807
     - 27.9
     - 39.7
     - 30.9
   * - 16 sinks within 20 um
     - 839
     - 21.2
     - 33.8
     - 23.7

The last went to layout as run E, where the routed skew at SS was 46.6 ps. Its tree has 99
buffers more than run C's.

What was not run
----------------

Sign-off's power was not run on runs A, D and E (E's figure is the release run's), and
whole sign-off ran on none of them. The layout of run E was later rebuilt at 4 threads by
mistake (a make call with ``THREADS=4``), and its final DEF had the same content as the one
at 8 threads.
