Project checks
==============

Sign-off judges function, logic, timing, layout and the decks. The targets
of the specification that it does not measure are held by short scripts of
our own in ``checks/``, one a target, each run by a make target of
``checks.mk``. Every script prints one line ``CHECK name PASS|FAIL figure
limit`` and exits non-zero on a miss. A script that cannot run (a missing
file, an unread report, a simulation that did not finish, a time-out) also
fails. ``make checks`` runs them all. The scripts share ``checks/common.py``,
which reads netlists, Liberty, LEF, DEF and the tools' reports, runs the
simulator and the layout tool, and prints the verdict line.

The scripts read the final layout (``build/flow/final``) and the placed DEF
by default. Other copies are named on make's command line with
``CHECK_FINAL``, ``CHECK_PLACED_DEF`` and, where the floorplan's record is
not beside the placed DEF, ``CHECK_PLAN``. The work folders are under
``build/checks`` unless ``CHECK_DIR`` names another.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 26 22

   * - check
     - limit
     - what it reads and does
     - seen to fail (``make check-NAME-bad``)
     - last result
   * - ``scan_shift``
     - all 16 chains shift exactly
     - Traces each chain in the final netlist from ``scan_out`` back to
       ``scan_in`` for its length and polarity, then shifts a pattern
       through all chains at 5 ns with ``scan_en`` high in the simulator,
       from an unknown state.
     - The first scan flop's enable tied low in a copy of the netlist:
       chain 4 never gave a known bit (15 of 16).
     - PASS, 16 of 16. Chains 0 to 8 hold 1,110 flops and keep polarity,
       chains 9 to 15 hold 1,109 and invert.
   * - ``reset_x``
     - no unknown control output
     - Four-state runs of the RTL and of the final netlist from an unknown
       start: 64 cycles of reset, then 500 idle cycles in which
       ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``sb_done``
       and ``sb_error`` are sampled.
     - A reset of one cycle: 2 unknown cycles in both runs.
     - PASS, 0 unknown cycles in either run.
   * - ``clock_tree``
     - skew 60 ps, insertion 380 ps
     - The routed database with its extracted SPEF, at SS, FF and TT, in
       ``func`` and ``shift``. Skew is the spread of the arrivals at the
       register clock pins, and insertion the latest arrival after the
       clock port. The clock gates and the macros' clock pins are reported
       apart.
     - Skew limit lowered to 30 ps.
     - PASS, worst skew 40.8 ps and insertion 267.3 ps (SS).
   * - ``utilization``
     - started at 63%
     - Cells, taps and macros of the placed DEF over its core, the core
       against the floorplan's record and ``UTILIZATION``, and the die's
       aspect (1.5 within 0.01, wide side south).
     - A copy of the floorplan's record with its core 5 um narrower, and a
       copy of the placed DEF with a die 1,161 um tall.
     - PASS, 68.7% placed on the core sized at 63.1%.
   * - ``slvt_share``
     - 25% of cells
     - Standard-cell instances of the final netlist by flavour, taps and
       macros left out.
     - A copy of the netlist with every LVT and RVT cell renamed to SLVT:
       100%. LVT alone gave 21.0% on the final netlist, under the limit.
     - PASS, 0% (37.2% LVT, 62.8% RVT).
   * - ``idle_power``
     - 15% of full load
     - Activity of the final netlist in the simulator, over the throughput
       run and over 2,000 idle cycles after reset, then standard-cell power
       at TT with the extracted SPEF.
     - The activity of the last run judged against 1%: 11.5%.
     - PASS, 11.5% (estimate): 5.46 mW idle against 47.4 mW at full load.
   * - ``turnaround``
     - 8 cycles
     - A monitor bound into the RTL of ``qrd_engine`` times each step from
       the last norm written to the first pivot element at the reflector,
       over the ``workload`` and ``recompute`` runs of the testbench.
     - Limit lowered to 5 cycles.
     - PASS, 6 cycles on both paths (284 plain steps, 5 recompute steps).

Notes on the checks
-------------------

Cell models
   The netlist runs use zero-delay models written from the kit's Liberty
   functions by ``checks/cell_models.py``, with registers written as
   non-blocking assignments, so that a clock tree of buffers cannot race
   the data. The clock gate is a latch that is open while the clock is
   low. The memories use the project's behavioural models.

Scan shift
   Every flop starts unknown, so a chain's output must stay unknown until
   exactly its length of edges and then repeat the pattern. The check also
   fails when the chains do not hold every scan flop of the netlist.

Clock tree
   The 5% derates of the timing checks are taken off, so the figures are
   the tree's own. The memories have typical views alone, so their
   clock-pin figures are estimates. The constraints set no
   ``set_max_transition -clock_path``, so the worst slew over every pin of
   the tree is reported without a limit (91.6 ps at SS, 82.5 ps at TT,
   79.7 ps at FF, at the input of a memory clock buffer). Both modes give
   the same figures, because the tree does not depend on the case analysis.

Idle power
   Both figures are standard-cell power at TT. The memories have
   typical-only models with no real power figures, so they are left out of
   both, and the ratio is an estimate because the cells that the memories
   drive see the typical view's output slews. The full-load window is the
   whole throughput run on the netlist after its reset (eight problems,
   about 168,000 cycles), and the netlist run must pass the testbench. The
   idle window opens 100 cycles after the release of a 64-cycle reset and
   lasts 2,000 cycles, with the clock running, no problem loaded and the
   inputs idle. The netlist run of the throughput case takes about 16
   minutes, most of it spent recording activity.

   Most of the idle power is the clock of the 2,945 registers on the
   ungated root of the tree (2,622 of them in the stream unit): 3.5 mW in
   the registers and 1.9 mW in the clock tree.

Turnaround
   The count starts at the last norm that a step writes, which is the
   recomputed norm on the recompute path. Step 0 follows the initial norms
   and is not counted. The start is taken from the norm unit's store write,
   not from the engine's own end-of-step flag that its assertion uses. Both
   paths took 6 cycles in every step, as the table under "Pivot
   turnaround" in "Microarchitecture of the compute core" gives.

Last run
--------

At commit ec01792, ``make signoff`` ran the checks on the release 1.1 ECO
layout (84,391 synthesized cells at four lanes and the ECO's 137), and all
seven passed in about 20 minutes. The utilization check read the placed DEF
of the 1.0 layout, which the ECO did not change, and the turnaround check
simulated the 1.0 RTL, whose core the patch did not touch.
The "last result" column above still gives the figures of the first run,
on a development copy of the routed design with 90,345 cells. The final
figures are:

==============  ===========================================  ======
check           result                                       limit
==============  ===========================================  ======
scan_shift      16 of 16 chains shift                        16
reset_x         no unknown control output after reset        0
clock_tree      47.2 ps skew, 276.8 ps insertion (worst)     60/380
utilization     67.7% placed, sized at 63%, aspect 1.49      63%
slvt_share      0%                                           25%
idle_power      12.05% (5.47 of 45.4 mW, estimate)           15%
turnaround      6 cycles, 284 plain and 5 recompute steps    8
==============  ===========================================  ======

Idle power is an estimate, because the memories' power comes from their
typical-only views, and the full-load figure rests on the netlist's own
simulation of the throughput run.
