Release 1.1
===========

Release 1.1 holds ``m_axis_tdata`` at zero outside a transfer. The change was made as an
ECO on the routed 1.0 database, after its hold ECO and before fill, and then signed off
with a configuration of its own (``signoff/qrd_engine_eco.toml``). This record covers the
ECO stage and the release run: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit ec01792 with an empty build folder, which built the 1.0 layout, the ECO on it and
the release 1.1 views, signed off both configurations and ran the project's checks on the
ECO layout.

The 1.0 layout rebuilds unchanged
---------------------------------

The 1.0 sources and scripts were not changed, and the ECO built under ``build/eco/``. The
final DEF of the 1.0 layout in this run has the same content as that of the 1.0 release run
on commit c4191e7 (MD5 ``7c264e4d1520c4af4a7593d73dfac88d`` for both files).

ECO stage
---------

``flow/eco_egress.tcl`` read ``build/flow/eco/qrd_engine.odb`` and made the change as the
flow note of that commit planned it. Before the change the flow's timer read a setup slack
of 20.7 ps and a hold slack of 11.0 ps. The script added 137 cells and routed 266 nets
again, and the detailed router and the antenna check each reported 0 violations. After the
change setup read 20.7 ps and hold 11.3 ps.

The free sites next to the port buffers were taken by the first gates, so 109 of the new
cells were legalised up to 12 rows away, and the farthest move of a new cell was 7.29 um.
The router left no violation after its third pass, and the stage took 18 s at 8 threads.
Besides the 266 nets that the script touched, the detailed router moved the wires of a few
neighbours, so 267 nets of the layout differ from the start (sign-off's figure
``nets_rerouted``).

The new worst egress path runs from the valid register through the root inverter, a group
buffer and a gate. The flow's timer at SS gave these stages, and a slack of +97.86 ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Cell
     - Fanout
     - Delay (ps)
     - Arrival (ps)
   * - ``u_stream.u_egress.m_axis_tvalid$_DFFE_PP_/CLK``
     - ``SDFHx1_ASAP7_75t_R``
     - --
     - 0.7
     - 257.0
   * - the same register's ``QN``, falling
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - 117.9
     - 375.0
   * - ``eco_tvalid_root/Y``
     - ``INVx3_ASAP7_75t_R``
     - 8
     - 60.9
     - 435.9
   * - ``eco_tvalid_leaf_4/Y``
     - ``BUFx4_ASAP7_75t_R``
     - 16
     - 92.0
     - 527.9
   * - ``eco_tdata_gate_115/Y``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 45.3
     - 573.1
   * - ``output6080/Y``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 36.7
     - 609.8
   * - port ``m_axis_tdata[115]``
     - --
     - --
     - 1.2
     - 611.0

The path takes 354 ps from the register's clock pin, against the 360 ps of the plan. A
first version put the root inverter at the centre of the groups, 45 um from the register,
whose weak output then drove the long wire at 167 ps of slew, and the slack was 58 ps. The
root now stands at the register. The flow's timer reads this path 34 ps worse than
sign-off (+131.8 ps), mainly because it sets the valid register's late clock arrival
against the reference pin's early one, 20 ps apart after pessimism removal, where
sign-off has the register 6 ps ahead of its reference.

Sign-off
--------

Both configurations ended open on the control mutants alone::

   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN qrd_engine_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The ECO configuration's frozen check and its goals::

   PASS  frozen       6 of 6 items passed, 707 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: cells_added=137 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=267

Its slack check, at the corners and in the mode that bind::

   setup/func/SS        0.028082 ns  u_normpivot.operand_a[23]$_DFF_P_/QN to u_normpivot.u_fma.s1_addend_sticky$_DFF_P_/D
   output_setup/func/SS 0.13175 ns   u_stream.u_egress.m_axis_tvalid$_DFFE_PP_/QN to m_axis_tdata[115]
   output_setup/func/FF 0.30803 ns   u_stream.u_egress.m_axis_tvalid$_DFFE_PP_/QN to m_axis_tdata[115]
   hold/func/FF         0.010911 ns  u_normpivot.u_fma.s1_sum[15]$_DFF_P_/QN to u_normpivot.u_fma.s1_carry[16]$_DFF_P_/SI
   hold/shift/FF        0.010911 ns  u_normpivot.u_fma.s1_sum[15]$_DFF_P_/QN to u_normpivot.u_fma.s1_carry[16]$_DFF_P_/SI
   output_hold/func/FF  0.048265 ns  u_stream.u_egress.sb_done$_SDFF_PP0_/QN to sb_done

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0 layout
     - ECO layout
   * - setup slack, SS
     - +28.1 ps
     - +28.1 ps
   * - hold slack, FF, both modes
     - +10.9 ps
     - +10.9 ps
   * - worst output slack, SS
     - +162.7 ps (``m_axis_tdata[26]``, data register)
     - +131.8 ps (``m_axis_tdata[115]``, from the valid register)
   * - worst output slack, FF
     - +332.0 ps
     - +308.0 ps
   * - clock skew, port register skew
     - 36.3 ps, 9.5 ps
     - 36.3 ps, 9.3 ps
   * - placed cells, cell area
     - 92,886, 13,968 um²
     - 93,023, 13,980 um²
   * - wire length
     - 607,821 um
     - 608,874 um
   * - power at TT, IR drop (VSS)
     - 157.86 mW, 2.21%
     - 157.86 mW, 2.21%
   * - control mutants
     - 13 of 20
     - 13 of 20

The egress budget is met with 131.8 ps to spare at SS. Every other figure of the ECO layout
is within 0.2% of the 1.0 layout's, and the worst setup and hold paths are the same paths.
Sign-off proved the ECO netlist equal to the synthesis of the patched RTL (equiv), and held
it to the patched RTL (rtl), with the same 17 compare points of the sequencer's
``active_count`` resting on random simulation as in 1.0. The project's own proof
(``make eco-equivalence``) held the ECO netlist equal to the patched RTL.

The patched bench passed all twelve runs in sign-off, on the RTL and on both netlists from
four start states, and the mutant draw gave the same 29 of 30 and 13 of 20 as in 1.0, with
the same seven control survivors.

Project checks
--------------

``make eco-checks`` ran the seven checks on the ECO layout after sign-off, and all
passed. The whole ``make signoff`` took 93.5 minutes::

   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 47.2/276.8 60/380
   CHECK utilization PASS 0.6770 0.63
   CHECK slvt_share PASS 0.0000 0.25
   CHECK idle_power PASS 0.1205 0.15
   CHECK turnaround PASS 6 8

The hand-off views, written from the ECO layout, passed their check (VIEWS PASS, worst
difference 0.8 ps), with every port budget against
``g_lane[2].u_lane.problem_pivoted[4]$_DFF_P_/CLK``, +0.0 ps from the registers' mean at
SS and +1.3 ps at FF.

Release verdict
---------------

``signoff run signoff/qrd_engine_eco.toml --release`` on the same build, with the figures
of the run above recorded::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL qrd_engine_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

* The release verdict of the 1.0 configuration was not run again, since its layout is the
  1.0 release's.
* The utilization check reads the placed DEF of the 1.0 layout, which the ECO does not
  change, and the turnaround check simulates the RTL, which the patch does not touch.
* The glitch on the data pins at an edge where ``m_axis_tvalid`` falls is not judged by
  any check (design review, EC-6).
