Release 2.1
===========

Release 2.1 mends two faults of the release 2.0 RTL and lays the engine out again with the
flow, outline, floorplan and settings of release 2.0. Results, cycle counts and ports are
those of release 2.0 at eight lanes; ``s_axis_tready`` now falls one edge earlier when
``rst_n`` falls. The release run was ``make signoff SIGNOFF_ARGS="--record -j 6"`` from a
clean checkout of commit 1eaa118 with an empty build folder, 102 minutes, with sign-off on six
cores. Its final DEF equals that of the working build and of the CI dry run of the same
sources (MD5 ``1d58dd4f1cd644e5d3236b8fac98129d``).

The v broadcast at four lanes
-----------------------------

With ``LANES = 4``, a configuration of 6 x 64 with four right-hand sides and Gaussian data,
one beat a cycle, row 5 of every R and Q^T b column in the last slot of a lane's U phase at
step 4 came out as ``fma(neg(s_j), +1.0, a(5, j))``: the update of step m - 2 with +1.0 in
place of v(m - 1).

In the cycle after the last U command, ``UPDATE_DRAIN`` in the sequencer advances ``step`` at
once when the reflector's ``v_ready`` is already high, and goes straight to ``VECTOR_LEAD``.
The reflector picks each broadcast v one cycle after it sees the command and compared the
command's row with the live step (``late_row == step``). For the last U command, row m - 1,
that compare already saw the new step m - 1 and broadcast +1.0. ``v_ready`` is high that early
only when U outlasts the one-element reflector of step m - 1, which needs 15 or 16 columns in
one lane, so at eight lanes (at most 8 columns a lane) the released engine never showed it.

The fix registers the step with the command's row (``late_step``), so the broadcast compares
with the step in which its command was issued (commit 2440051). We read every other reader of
``step`` for commands still in flight:

* The lanes register the step once (``problem_step``) and use it only for D and recompute
  commands, whose last command leaves many cycles before any step change.
* The v compute starts with ``cmd_vector_start``, which leaves with the step change, so it
  works in the new step by design.
* ``broadcast_zero`` takes the next step's value one cycle after the step changes, after the
  last U broadcast has been chosen.
* The sequencer's own slot lengths are registered a cycle after each step change, and no
  phase starts in that cycle.

The unit bench ``lanes4`` (39 problems from ``tests/unit/lanes4_cases.py``) gets 19 wrong
beats in 10 of the 39 results on the release 2.0 RTL (16 words of Q^T b and 3 of R, at m of
2, 4, 6, 8, 10 and 14, none with odd m) and passes all 6,095 checks with the fix.

A beat taken as the ingress resets
----------------------------------

``s_axis_tready`` took its reset from the reset-tree register of the stream unit, as the
ingress port registers (``in_valid``, ``ready_seen``) and the packet state do, so it fell at
the fourth rising edge after ``rst_n`` falls, the edge at which their reset acts. A beat
offered through the fall was transferred at that edge and lost without an error, and a beat
taken at the edge after a short release of ``rst_n`` was lost the same way.

The ready flop is now also cleared by the synchronizer's output, which the reset tree
registers one edge later (``reset_entry``, commit 76f105d). ``s_axis_tready`` falls at the
third rising edge after ``rst_n`` falls, one edge before the ingress resets, and still rises
at the fourth edge after ``rst_n`` rises. The other outputs keep their edges. The interface
specification (Reset) states the new edge and calls the cycle between the third and fourth
edges reset entry, which the rule of at most three cycles of ``s_axis_tready`` low excludes.

The unit bench ``reset_entry`` offers a beat in every cycle while ``rst_n`` falls in the load
of a 40 x 64 problem, at five phases of ``rst_n`` against the clock, each fall followed by a
release of one to three edges and a new fall. It fails 15 checks on the release 2.0 RTL and
passes all 5,433 with the fix. Both benches run in CI on one build of the four-lane engine, and
again on a copy of the RTL with both fixes undone, on which each must fail.

The egress side has no such edge: ``m_axis_tvalid`` is the engine's own output, and a result
beat transferred at the fourth edge was offered whole before the reset acted.

The locked testbench passes its twelve runs on the mended RTL, and the throughput run still
measures 13,807 cycles a problem.

A patch that no longer applied
------------------------------

The first CI dry run of the mended sources (commit 97eef69) failed after 405 s in
``make flag-mutants``: the context of the flag mutant ``error_in_hold`` held the old
``s_axis_tready`` line, so ``patch`` refused it. A release run started on the same commit was
stopped after 21 minutes, because ``make signoff`` runs the same target last. The patch was
written again with the same mutation (commit 1eaa118), all four flag mutants were killed,
and the release run started again on that commit.

Layout
------

The flow, its settings, the constraints, the outline and the floorplan are those of release
2.0, so the layout was run again from synthesis with no change of setting. The 7 registers of
``late_step`` are the only new cells in the RTL. Synthesis gives 97,317 cells (97,407 in
release 2.0), the floorplan stage's zones fill to 54 to 55% as before, and the regions, the
98 spare clusters (the same names and places, ``clusters.tcl`` identical to release 2.0's)
and the DEF's pin section are those of release 2.0. Everything else was placed and routed
again, so every mask is new.

Before the release run we read the working build at placement and after routing. The flow's
own results passed with setup +15.6 ps at SS and hold +11.8 ps at FF, global route ended
with 73 tracks over the adjusted capacity on 66 edges (all with free tracks) and detailed
routing with no violation. ``signoff run --only slack,electrical`` on the working build gave
setup +22.8 ps and hold +9.4 ps, and the project's checks all passed (clock tree 54.8 ps of
skew against 60), so no closing step was added.

Verdicts
--------

``make signoff`` gave (sign-off's own lines)::

   LEVEL qrd_engine at 909 ps
   OPEN  mutants      1 of 2 items passed, 4873 s
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   figures: bench_problem_cycles=13807 bench_lanes=8 synth_cells=97317 die_area_um2=43903
     core_area_um2=42756 cell_area_um2=18128 wire_length_um=9.1493e+05 power_mw=158.32
     period_ns=0.909 setup_slack_ns=0.022754 hold_slack_ns=0.009423 timed_endpoints=96477
     exceptions=5 excepted_endpoints=2 max_delays_ns=0.4545 problem_cycles_over_target=-1193
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Then the views check and the project's checks (``make signoff``'s own lines)::

   VIEWS PASS
   CHECK scan_shift PASS 16 16
   CHECK reset_x PASS 0 0
   CHECK clock_tree PASS 54.8/304.3 60/380
   CHECK utilization PASS 0.6900 0.63
   CHECK slvt_share PASS 0.0824 0.25
   CHECK idle_power PASS 0.0706 0.15
   CHECK turnaround PASS 6 8
   GATE ENABLES gates 1525 timed 1525
   PORT SLACK ports 6 timed 6
   floorplan check: 71094 passed, 0 failed
   CHECK gate_inputs PASS 0 of 8 ports reach an enable none may
   4 killed, 0 survived

The mutant draw is the same as release 2.0's, with the same nine control survivors, so the
row in ``signoff/pending`` stands as it was. ``runs/signoff.csv`` took the run's figures for
``qrd_engine``; its rows of the retired level ``qrd_engine_1200mhz`` stay as release 1.7
wrote them.

Before and after
----------------

Sign-off's figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (a501b6c)
     - Release 2.1 (1eaa118)
   * - cells in synthesis, registers, clock gates
     - 97,407, 22,649, 1,525 (10 unit gates)
     - 97,317, 22,656, 1,525 (10 unit gates)
   * - cells placed in the final layout
     - 114,506
     - 113,767
   * - SLVT cells and share (own check)
     - 13,657, 11.93%
     - 9,376, 8.24%: lanes 549 to 1,022 (5.74 to 10.61%), reflector 1,011 (7.56%), norm unit
       901 (8.63%), sequencer 211 (10.41%), stream unit 304 (4.06%), top level 175, spares 0
   * - worst setup at SS, func
     - +36.2 ps, ``g_lane[0].u_lane.u_fma.s2_magnitude[11]`` to ``s3_sticky``
     - +22.8 ps, ``g_lane[1].u_lane.u_fma.s2_magnitude[49]`` to ``s3_sticky``
   * - worst setup at SS, shift
     - +2,591.0 ps
     - +2,620.0 ps
   * - worst hold at FF, both modes
     - +11.0 ps, ``g_lane[4].u_lane.stage0_slot[3]`` to ``stage0_dot``
     - +9.4 ps, ``scan_in[15]`` to ``u_reflector.u_square_fma.s1_carry[6]``; register to
       register +11.8 ps (hand-off)
   * - utilization at the floorplan, placed (own check) and final
     - 63.2%, 69.1%, 70.7%
     - 63.2%, 69.0%, 70.5%
   * - hold buffers, by the clock tree, global route and hold ECO stages
     - 2,980, 2,141, 479
     - 2,401, 2,159, 526
   * - power at TT, full load: all; internal, switching, leakage; clock, sequential,
       combinational; memories
     - 158.75 mW; 84.67, 17.58, 2.50; 11.85, 19.49, 14.68; 112.72
     - 158.32 mW; 84.34, 17.53, 2.46; 11.77, 19.45, 14.38; 112.72
   * - idle power against full load (own check)
     - 7.17% (3.32 of 46.30 mW)
     - 7.06% (3.27 of 46.30 mW)
   * - static IR drop, VDD and VSS, at the norm store's pins
     - 1.63%, 2.02%
     - 1.63%, 2.02% (11.42 and 14.13 mV at x = 115.58 um)
   * - skew and insertion at SS (sign-off); skew and latest insertion, all sinks (own check)
     - 40.9 ps, 285.8 ps; 55.8 ps, 311.6 ps
     - 41.0 ps, 280.4 ps; 54.8 ps, 304.3 ps
   * - worst clock-tree slew at SS (own check)
     - 68.1 ps
     - 61.1 ps, at ``clkbuf_2_0__f__023815_/A``
   * - input ports' worst slack at SS (own check)
     - +87.1 ps (``m_axis_tready``)
     - +97.0 ps (``m_axis_tready``)
   * - clock-gate enables' worst slack at SS (own check)
     - +71.4 ps; unit gates +253.6 ps
     - +72.0 ps (norm unit register gate, from ``u_normpivot.u_fma.result[0]``); unit gates
       +218.1 ps
   * - scan chains
     - 9 of 1,416 and 7 of 1,415, flag register on chain 8
     - 16 of 1,416, all keep polarity, flag register on chain 8
   * - spare flops' farthest leaf register, farthest cell from a cluster
     - 15.82 um, 19.25 um
     - 19.28 um, 19.33 um (limit 20 um)
   * - wire, vias
     - 915,114 um, 1,224,305
     - 914,932 um, 1,218,359
   * - global route overflow (adjusted capacity), router DRC, sign-off DRC and LVS
     - 66 tracks on 63 edges, 0, clean
     - 73 tracks on 66 edges, 0, clean
   * - throughput run, cycles a problem (goal)
     - 13,807 (15,000)
     - 13,807 (15,000)

The hold buffer counts of release 2.1 are the sums of the repair's "Inserted N hold buffers"
lines in each stage's log; we did not find how the release 2.0 record counted its figures,
so the two rows may not compare. The same flow on a netlist with 7 more registers moved
every cell: setup lost 13.4 ps at another lane's FMA, the SLVT share fell by a third, and the
spare flops' farthest leaf register came within 0.72 um of the 20 um rule. Every target
holds.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME`` (``make ci``) passed on commit 1eaa118,
the release commit, in 1,401 s (23.4 minutes) against the 30-minute aim, while the release
run shared the machine, and on 4b12162, which changes only documents after it, in 1,263 s
(21.1 minutes) with the machine to itself. The two engine unit benches add about 30 s.

Not run
-------

``signoff run --release`` was not run, since it fails on the open mutants. The enable duty
(``make enable-duty``) and the hold report by class were not rerun. The unit benches were not
run on the project's simulator (``SIM_CMD``). In ``reset_entry`` only the checks of
``s_axis_tready`` at the reset's edges were seen to fail on the faulty RTL; its checks that the
other outputs are low from the fourth edge, that ready returns at the fourth edge after
``rst_n`` rises and that the first result after reset is whole were never seen to fail. The
bench holds the reset depth (two synchronizer stages and one tree register) as a constant. The
four-lane fault shows in a share of problems that falls as ``m`` grows: in a wider sweep on
the faulty RTL, ``m = 16`` showed it in none of 54 problems, and ``m`` of 12 to 14 in about
one in ten.
