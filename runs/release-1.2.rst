Release 1.2
===========

Release 1.2 gates the clock of register groups to bring the block under its new power goal
of 150 mW. The run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
59aeba7 with an empty build folder. It built the layout, its GDS, pictures and hand-off
views, ran the whole sign-off and then the project's checks. The layout is the one of gating
run E (run record Register clock gating): its final DEF has the same content as that run's
(MD5 ``726f8d84e45f87eb405afbe67b03add9`` for both).

Verdicts
--------

From the run's log::

   VIEWS PASS
   PASS  slack        36 of 36 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 2141 s
   PASS  power        3 of 3 items passed, 2151 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 46.6/286.2 60/380

Sign-off's equivalence, rtl and gate simulation checks followed the gates without help: the
rtl check passed 7 of 7 items and gatesim ran the bench on the synthesized and the final
netlist from three random starts and from all ones. The project's own proof
(``make equivalence``) of the final netlist against the RTL, with the synthesis hints on
the gated registers, passed on the same layout in the build of run E. The one open item is
the control mutants, 13 of 20 caught against a bar of 14, the same draw and survivors as
in releases 1.0 and 1.1.

Before and after
----------------

"Before" is the baseline of the run record Register clock gating: the same RTL through the
flow of release 1.1, without register gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.2
   * - power, full load at TT (sign-off)
     - 157.72 mW
     - 145.07 mW
   * - standard cells' power (sign-off's instance table)
     - 45.11 mW
     - 32.46 mW
   * - registers / register gates / tree buffers / other logic
     - 24.23 / 0 / 10.14 / 10.73 mW
     - 13.29 / 0.73 / 7.91 / 10.53 mW
   * - idle over full load (own check)
     - 12.1% (5.48 of 45.40 mW)
     - 9.05% (2.97 of 32.80 mW)
   * - cells after synthesis (sign-off)
     - 84,463
     - 67,690
   * - register gates, bits behind them
     - 0
     - 1,246, 9,569
   * - design area, standard cells and macros
     - 25,932 um²
     - 24,794 um²
   * - die
     - 241.002 x 161.460 um (die-area goal failed)
     - 240.948 x 161.460 um
   * - setup slack at SS, both modes
     - +29.7 ps
     - +22.3 ps
   * - hold slack at FF, both modes
     - +11.3 ps
     - +10.2 ps
   * - worst clock gate enable at SS (``make gate-enables``)
     - --
     - +38.3 ps, +92.4 ps from the sequencer, +160.6 ps from a port
   * - register skew, insertion at SS (own check)
     - 38.8 ps, 260.9 ps
     - 46.6 ps, 286.2 ps
   * - clock skew (sign-off)
     - 26.3 ps
     - 34.5 ps
   * - worst clock-tree slew at SS (own check)
     - 72.1 ps (no limit then)
     - 68.2 ps, limit 80 ps
   * - static IR drop, worst rail (sign-off)
     - 2.21%
     - 2.21%
   * - wire length (sign-off)
     - 595,070 um
     - 535,820 um

By unit, the registers' power fell from 3.6 to 1.9 mW in each lane, from 3.41 to 2.58 mW in
the reflector, from 2.38 to 1.61 mW in the norm unit and from 3.36 to 1.08 mW in the stream
unit. The lanes keep most of theirs because their FMA pipeline, operand, tag and update
registers load in every cycle of a problem and stay ungated.

Sign-off's worst setup path at SS runs from the norm unit's argmax register
(``u_normpivot.best_value[13]``) to the sequencer's ``cmd_row_valid`` (+22.3 ps), the
pivot turnaround's one-cycle compare, and the next are inside the lanes' FMAs (+30.7 ps).
The worst hold path at FF ends at a panel memory's input (+10.2 ps), as in release 1.1.
The worst enable path at a register gate starts at an ingress configuration register and
ends at a gate in the sequencer (+38.3 ps).

Hand-off views
--------------

``make handoff`` wrote the views from the final database and the check passed at both
corners, with a worst difference of 0.9 ps between a view and the layout. The SDC files
reference every port budget to ``g_lane[1].u_lane.scale[1][16]$_DFFE_PP_/CLK``, a register
clock pin at the registers' mean arrival (240.3 ps at SS, 141.8 ps at FF).

What was not run
----------------

``signoff run --release`` was not run on this build: the control mutants are open, so it
would fail on them as it did for release 1.1. The gate enables' report and the enable duty
were read on the build of run E, whose layout and synthesized netlist are the same.
