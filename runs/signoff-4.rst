Closing sign-off
================

This is the run of ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
c4191e7 with an empty build folder: the flow from RTL to GDS with the hold ECO stage, the
pictures and the hand-off views with their own check, the whole sign-off, and then the
project's checks on the same layout. The flow took about 5 minutes at 8 threads, the
sign-off 31 minutes. It ended in SIGNOFF OPEN: 27 checks passed, and the one open item is
the control-logic mutants, which ``signoff/pending`` lists::

   PASS  slack        36 of 36 items passed, 661 s
   PASS  clocks       10 of 10 items passed, 1683 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 1587 s
   OPEN  mutants      1 of 2 items passed, 424 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The hand-off check passed (``VIEWS PASS``, worst difference 0.9 ps at SS), and so did all
seven project checks.

Worst setup paths at SS
-----------------------

Slack in ps, from sign-off's ``timing/func/SS/setup.rpt``. The five are the first stage of
the multiply-add units, where the alignment shifter and its sticky OR tree, or the
subtract decision and the wide adder behind it, set the depth. No path between units or to
a port comes near them.

=====  ================================================  ===================================================
slack  startpoint                                        endpoint
=====  ================================================  ===================================================
28.1   ``u_normpivot.operand_a[23]``                     ``u_normpivot.u_fma.s1_addend_sticky``
30.0   ``g_lane[3].u_lane.operand_b[24]``                ``g_lane[3].u_lane.u_fma.s1_addend_sticky``
32.8   ``g_lane[2].u_lane.u_fma.s1_subtract``            ``g_lane[2].u_lane.u_fma.s2_magnitude[27]``
32.8   ``g_lane[0].u_lane.operand_b[9]``                 ``g_lane[0].u_lane.u_fma.s1_sum[19]``
33.6   ``g_lane[1].u_lane.u_fma.s1_product_zero``        ``g_lane[1].u_lane.u_fma.s2_magnitude[41]``
=====  ================================================  ===================================================

Worst hold paths at FF
----------------------

Slack in ps, from ``timing/func/FF/hold.rpt``; the shift mode reads the same five. Each
is a scan input driven straight from the previous flop of its chain (``QN`` to ``SI``,
33 to 38 ps of clock-to-output), and each capture flop is clocked 20 to 25 ps after its
launch flop, so the skew between two leaf buffers and the 8 ps of uncertainty set the
slack. The ECO stage had left every endpoint at 12 ps or more in the flow's own timing.

=====  ================================================  ===================================================
slack  startpoint                                        endpoint
=====  ================================================  ===================================================
10.9   ``u_normpivot.u_fma.s1_sum[15]``                  ``u_normpivot.u_fma.s1_carry[16]/SI``
11.4   ``g_lane[0].u_lane.operand_b[22]``                ``g_lane[0].u_lane.operand_a[20]/SI``
11.4   ``u_normpivot.u_fma.result[28]``                  ``u_normpivot.operand_c[21]/SI``
11.4   ``u_reflector.tau[3]``                            ``u_reflector.step_beta[3]/SI``
11.5   ``g_lane[3].u_lane.u_fma.s1_addend[2]``           ``g_lane[3].u_lane.u_fma.s1_addend[25]/SI``
=====  ================================================  ===================================================

Clock slew
----------

The constraints set no clock-path slew limit. Sign-off's clock-pin slew at TT is 26.3 ps
against its 60 ps bar, at ``u_normpivot.step_pending_data[55]/CLK``. The project's clock-tree
check reads, on the same layout:

======  ==========================  ===========================  ==========================
corner  register clock pins (ps)    memory clock pins (ps)       whole tree (ps)
======  ==========================  ===========================  ==========================
SS      37.8                        37.4                         94.0, at a memory buffer's input
FF      22.4                        19.8                         70.3
TT      27.1                        25.8                         77.2
======  ==========================  ===========================  ==========================

The 94 ps lies on the input of ``clkbuf_memory_13``, the leaf net above one memory's own
clock buffer. The memory's clock pin behind that buffer reads 37.4 ps.

Static drop
-----------

The hot spot is the norm store, ``u_normpivot.u_normstore.u_macro``, at (105.5, 143.4) um,
with 3 mW per SRAM::

   drop/VDD  1.9469 % (at most 3), 13.6 mV at u_normpivot.u_normstore.u_macro (105.538, 143.424)
   drop/VSS  2.2121 % (at most 3), 15.5 mV at u_normpivot.u_normstore.u_macro (105.538, 143.04)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - Closing sign-off
   * - verdict
     - OPEN, mutants
     - OPEN, mutants
   * - setup at SS (ps)
     - +28.1
     - +28.1
   * - hold at FF, both modes (ps)
     - +3.8
     - +10.9
   * - clock skew / insertion (ps)
     - 36.3 / 250.1
     - 36.3 / 250.1
   * - port register skew (ps)
     - 9.5
     - 9.5
   * - static drop VDD / VSS
     - 1.95% / 2.21%
     - 1.95% / 2.21%
   * - power at TT, throughput run (mW)
     - 157.86
     - 157.86
   * - cell area (um²)
     - 13,964
     - 13,968
   * - wire length (um)
     - 607,785
     - 607,821
   * - control mutants caught
     - 13 of 20
     - 13 of 20
   * - problem cycles, four lanes
     - 21,159
     - 21,159

The only change to the layout is the hold ECO's 48 buffers. The RTL changes since the third
run touch assertions alone, and synthesis gives the same netlist.

What was not run
----------------

The antenna check has nothing to judge (the kit has no antenna rules), and ``frozen``,
``rebuilt``, ``levels`` and ``faults`` do not apply to a flat block without an ECO
configuration. The DRC deck ran on 85 of the die's 425 windows, as sign-off draws them.

Release run
-----------

``signoff run --release`` ran once on the same build (in a folder of its own), with the
release bars, under which a listed item does not pass::

   FAIL  mutants      1 of 2 items passed, 621 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL qrd_engine (not signed off): 28 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults
