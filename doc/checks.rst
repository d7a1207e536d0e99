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

Two rules on the input ports are targets of the Makefile, with their
scripts in ``flow/``. ``make check-gate-inputs`` holds the synthesized and
the final netlist to the rule that no input port reaches a clock gate's
enable, and prints a verdict line like the checks. ``make port-slack``
reports the worst setup slack of each input port on a built layout. Two
more reports time a built layout, ``make gate-enables`` at every clock
gate's enable and ``make failing-paths`` at every endpoint that fails.
``make checks-bad-inputs`` runs the bad inputs of the seven checks and of
the floorplan check, and ``check-gate-inputs-bad``, ``port-slack-bad`` and
``gate-enables-bad`` run on their own.

Period
------

The functional constraints take the period from ``PERIOD``, which make passes to every script
that reads them (909 ps, the one level since release 2.0). ``reset_x`` and ``idle_power`` clock
their runs at ``--period``, and ``make gate-enables``, ``make port-slack`` and ``make
failing-paths`` write to a folder of their period beside the layout (``gates_909``,
``ports_909``, ``paths_909``), so a report at another period stands beside them. The 1.2 GHz
grade of release 1.7 ran the same checks at 833 ps.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 26 22

   * - check
     - limit
     - what it reads and does
     - seen to fail (``make check-NAME-bad``)
     - result on the release 2.1 layout
   * - ``scan_shift``
     - all 16 chains shift exactly, every clock gate's test pin on
       ``scan_en``
     - Traces each chain in the final netlist from ``scan_out`` back to
       ``scan_in`` for its length and polarity, and the test pin of every
       clock gate back to ``scan_en``. Then shifts a pattern through all
       chains at 5 ns with ``scan_en`` high in the simulator, from an
       unknown state.
     - Three copies of the netlist. In one the first functional scan
       flop's enable is tied low (chain 5 gave 28 of 64 bits wrong, 15 of
       16). In another the test pin of the register clock gate in front of
       the egress queue's write pointer is tied low (the trace named the
       gate, and chain 8 gave 63 of 64 bits wrong). In the third a flop is
       left out of chain 3 (the trace named it).
     - PASS, 16 of 16. Every chain holds 1,416 flops and keeps polarity,
       22,656 in all, 0 of 64 bits wrong on each. 196 spare flops left
       out.
   * - ``reset_x``
     - no unknown control output or clock gate enable
     - Four-state runs of the RTL and of the final netlist from an unknown
       start, clocked at the level's period: 64 cycles of reset, then 500
       idle cycles in which
       ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``sb_done``
       and ``sb_error`` are sampled. The netlist run also samples the
       enable of every clock gate (``ENA`` or ``SE``).
     - A reset of one cycle: 2 unknown cycles in both runs. A copy of the
       netlist with the enable of the register clock gate in front of the
       sequencer state unknown: that gate's enable unknown in 499 cycles,
       and those of the three gates whose enables the state drives in 497.
     - PASS, 0 unknown cycles in either run.
   * - ``clock_tree``
     - skew 60 ps, insertion 380 ps, clock-path slew at the constraints'
       limit (80 ps)
     - The routed database with its extracted SPEF, at SS, FF and TT, in
       ``func`` and ``shift``. Skew is the spread of the arrivals at the
       clock pins of the registers and memories, and insertion the latest
       arrival there after the clock port. The registers alone, the clock
       gates and the memories are also reported apart. The slew is read at
       every pin of the tree.
     - Skew limit lowered to 30 ps, a copy of the constraints with a
       40 ps clock-path limit, and a copy of the database with a spare
       flop's clock pin tied low (the check named the flop). The real
       constraints failed on the release 1.1 layout (94.0 ps at SS).
     - PASS, worst skew 54.8 ps and insertion 304.3 ps over registers and
       memories (SS), worst tree slew 61.1 ps.
   * - ``utilization``
     - started at 63%
     - Cells, taps and macros of the placed DEF over its core, the core
       against the floorplan's record and ``UTILIZATION``, the die against
       the outline frozen at RTL freeze (``OUTLINE``), and the die's aspect
       (1.5 within 0.01, wide side south).
     - A copy of the floorplan's record with its core 5 um narrower, and a
       copy of the placed DEF with a die 1,161 um tall.
     - PASS, 69.00% placed on the core sized at 63.2%.
   * - ``slvt_share``
     - 25% of cells
     - Standard-cell instances of the final netlist by flavour, taps and
       macros left out, and each unit's SLVT cells (see SLVT by unit).
     - A copy of the netlist with every LVT and RVT cell renamed to SLVT:
       100%. LVT alone gave 21.0% on the final netlist, under the limit.
     - PASS, 8.24% (20.94% LVT, 70.81% RVT), 9,376 cells.
   * - ``idle_power``
     - 15% of full load
     - Activity of the final netlist in the simulator, over the throughput
       run and over 2,000 idle cycles after reset, both clocked at the
       level's period, then standard-cell power at TT with the extracted
       SPEF and the functional constraints at that period.
     - The activity of the last run judged against 1%: 9.15%.
     - PASS, 7.06% (estimate): 3.27 mW idle against 46.30 mW at full load.
   * - ``turnaround``
     - 8 cycles
     - A monitor bound into the RTL of ``qrd_engine`` times each step from
       the last norm written to the first pivot element at the reflector,
       over the ``workload`` and ``recompute`` runs of the testbench and
       the run ``turnaround_rhs`` (four problems with 9 to 24 right-hand
       sides, more than the lanes, written by
       ``checks/turnaround_cases.py``).
     - Limit lowered to 5 cycles. The ``turnaround_rhs`` run on the RTL
       before D took the highest column first: 26 cycles.
     - PASS, 6 cycles on both paths (338 plain steps, 5 recompute steps).
   * - ``gate_inputs``
     - no input port reaches a clock gate's enable
     - The synthesized netlist, then the final one, read flat with the
       kit's Liberty. From every bit of every input port the check follows
       the logic forward through combinational cells and stops at
       registers, memories and clock gates. A path that ends on the enable
       pin of a gate (``ENA``, a unit gate or a register gate) fails. The
       gates' test pins (``SE``) are not enables. Each fault names the
       port, the gate, the registers behind it and the path
       (``flow/check_gate_inputs.py``).
     - A copy of the final netlist in which the enable of the first gate
       that synthesis inferred, by name, is driven from ``s_axis_tvalid``
       through a buffer. The check must name that port and gate. On the
       working build of release 1.6 it named ``clockgate$_1``, the gate of
       ``u_stream.u_egress.u_queue.storage``.
     - PASS, 0 of 8 input ports reach an enable, on the synthesized and
       the final netlist. On the release 1.4 and 1.5 netlists it fails on
       one port, ``m_axis_tready``, which reaches the enable of the gate of
       ``u_stream.u_egress.u_queue.read_pointer``.
   * - port slack (report, ``make port-slack``)
     - every input port timed
     - The final database and its extracted SPEF in the layout tool, at SS
       alone as sign-off reads them, with the ``func`` constraints. For
       each input port, with the bits of a bus together, the worst setup
       path to its first register is printed (``PORT SLACK``) and written
       to ``port_slack.tsv`` (``flow/port_slack.tcl``), at ``PERIOD``.
       ``scan_en``, which ``func`` holds at 0, and ``clk_core`` are left
       out. A port without a
       timed path fails the report, and so does a missing layout. The
       slack itself is judged by sign-off's port budgets.
     - ``make port-slack-bad`` times ``scan_en`` as well, and the report
       must fail with ``no timed path from scan_en``.
     - 6 of 6 ports timed, +97.0 ps at the worst (``m_axis_tready``).

Notes on the checks
-------------------

Cell models
   The netlist runs use zero-delay models written from the kit's Liberty
   functions by ``checks/cell_models.py``, with registers written as
   non-blocking assignments, so that a clock tree of buffers cannot race
   the data. The clock gate is a latch that is open while the clock is
   low, and its output is the AND of the clock and the latch. The memories
   use the project's behavioural models.

   A gate whose latch holds X turns its output from 0 to X at every rising
   clock, and the simulator counts that as a rising edge. Each flop model
   therefore keeps the last clock level that it saw. A clean edge from 0
   to 1 loads the next state. An edge from or to an unknown level (0 to X,
   X to 1, or X seen twice) may or may not have happened, so the flop keeps
   its value where the next state equals it and becomes unknown otherwise.
   An unknown gate enable then reaches the flops behind the gate instead of
   loading them.

   The flop models cost simulation time. The simulator's fast evaluation
   takes flops that only wait for a clock edge, and these read the clock's
   level, so the netlist runs are slower. We timed the routed netlist with
   register clock gates (81,238 cells, 17,004 flops) before and after the
   change:

   ==================================================  ========  =======
   run                                                 before    after
   ==================================================  ========  =======
   ``scan_shift`` check, four cores                    4.2 s     9.9 s
   ``reset_x`` check, four cores                       0.9 s     2.1 s
   throughput run of the testbench, four cores         38 s      462 s
   the same with activity recording, two cores         543 s     1,330 s
   ==================================================  ========  =======

   The idle power check and the enable duty run therefore take plain flop
   models, which load on any rising edge (``cell_models.py --plain-flops``).
   Both start from a reset and judge activity, not unknown values.

   The last row is the run of the idle power check, whose time-out is one
   hour. Both throughput runs passed with the same 21,159 cycles a problem.

Scan shift
   Every flop starts unknown, so a chain's output must stay unknown until
   exactly its length of edges and then repeat the pattern.

   The trace of the gate test pins follows buffers and inverters and fails
   where a pin ends anywhere but at ``scan_en``, or reaches it inverted.
   A gate with its test pin tied low can still pass the shift when its
   enable happens to be high, and the scan swap stage checks the test pins
   on an earlier database, so the trace runs on the final netlist. It
   reached ``scan_en`` from all 1,252 gates of the routed netlist with
   register clock gates and from the 6 unit gates of the netlist without
   them.

   Spare flops are told apart by their name prefix (``SPARE_PREFIX``,
   ``spare_``). A spare must be on no chain and every other scan flop on
   one, and the check names each flop that breaks the rule. The
   lengths must lie within one of each other. The check prints how many
   spares it left out, 138 on the second trial layout with spares, whose 16
   chains hold the 17,004 functional flops.

   The third bad copy leaves the middle flop of chain 3 out of the chain,
   and the next flop's scan input takes the net on the left-out flop's own.
   All 16 chains still shifted exactly, because the harness takes the
   traced lengths, so only the trace caught it::

      scan flop g_lane[1].u_lane.stage0_row[0]$_DFF_P_ is on no chain
      CHECK scan_shift FAIL 16 16

Unknown outputs after reset
   In the idle window no register behind a clock gate reaches a control
   output, because the egress starts a result only after a problem has
   been loaded. A copy of the routed netlist with all 1,252 gate enables
   tied to X kept every control output known for 500 cycles. The gate
   monitor is therefore what catches an enable that the reset leaves
   unknown. After a reset of 64 cycles every enable was known on both
   netlists that we ran.

Clock tree
   The 5% derates of the timing checks are taken off, so the figures are
   the tree's own. The memories have typical views alone, so their
   clock-pin figures are estimates. Both modes give the same figures,
   because the tree does not depend on the case analysis.

   The check walks the clock net from ``clk_core`` through every buffer,
   inverter and clock gate, and reads the slew at each pin that it meets:
   the inputs and outputs of the buffers and gates, and the register and
   memory clock pins. It does so at each corner in each mode, and fails
   where a pin is over the clock-path limit of the constraints
   (``set_max_transition -clock_path``, the lower of the two modes'). A
   limit line that it cannot read fails the check, and so do constraints
   without one. Both modes set 80 ps.

   On the final layout of release 1.1, which was built before the limit,
   the check failed in both modes at SS::

      func SS: clock slew 94.0 ps at clkbuf_memory_13/A
      shift SS: clock slew 94.0 ps at clkbuf_memory_13/A
      CHECK clock_tree FAIL 47.2/276.8 60/380

   ``make check-clock-tree-bad`` runs the check with the skew limit lowered
   to 30 ps, and again against a copy of the constraints with a 40 ps
   clock-path limit, and the check must fail both times. On the release 1.3
   layout it read (skew and insertion over the registers and memories, with
   the registers alone in parentheses):

   ======  ===================  ===================  ===============
   corner  skew                 insertion            worst tree slew
   ======  ===================  ===================  ===============
   SS      55.7 ps (48.5 ps)    305.9 ps (298.7 ps)  59.7 ps
   TT      40.8 ps (34.4 ps)    222.4 ps (216.1 ps)  43.2 ps
   FF      32.9 ps (28.7 ps)    175.3 ps (171.0 ps)  35.6 ps
   ======  ===================  ===================  ===============

   The worst slew at every corner lies at the clock pin of a register clock
   gate. The memories see the clock 7.2 ps after the latest register at SS,
   because each memory buffer drives a longer net and a 25 fF pin. Until
   release 1.2 the check held the registers alone to the skew limit, and the
   memories were only reported. On the release 1.2 layout they were 23.9 ps
   later than the latest register at SS, with ``BUFx8`` buffers, so the
   skew over registers and memories was 70.5 ps, over the limit, and went
   unseen.

   Spare flops are clock sinks like any register. Their clock pins count
   among the registers for skew and insertion, and a ``spares`` row reports
   them apart. A ``functional`` row gives the skew and insertion of the
   registers without the spare flops, at each corner beside the row over
   every sink, and both rows are held to the limits. On the release 1.4
   layout it read 50.4 ps and 293.8 ps at SS, against 50.5 ps and 293.9 ps
   over the registers, whose latest clock pin is a spare flop's. The walk
   from ``clk_core`` must reach the clock pin of every flop of the design,
   spare or functional, and the check names each flop that it does not
   reach. The third bad input is a copy of the database in
   which the first spare flop by name has its clock pin tied low again,
   written by a short script in the layout tool. On the second trial layout
   with spares, the check named that flop::

      flop spare_band_0_fastflop_0 is not reached from clk_core through the tree

Floorplan and spares
   ``make check-floorplan`` holds the placed DEF to the floorplan, as the
   section "Checks" of "Floorplan" describes, and the final DEF to the
   spare plan. The clusters are read from the final DEF by their names.
   The spares stage's plan (``spares.json``) gives the mix, and its own DEF
   the spares as they were inserted. The rules are:

   * Every region (``lane0`` to ``lane7``, ``spine`` and ``band``) holds a
     cluster, and every cluster holds exactly the mix and one tie for each
     of its two rows. A cluster belongs to the region that holds the centre
     of the box round its cells.
   * Every spare input is on a tie net of its own cluster, driven by one
     tie of that cluster and reaching only spare inputs of that cluster.
     The clock pin of a spare flop must instead be on a clock net
     (``USE CLOCK``) driven by a buffer that leads back to ``clk_core``. A
     spare pin without a net fails as a floating input, and every spare
     output must be open.
   * The walk from a spare flop's clock pin back to ``clk_core`` may pass a
     unit gate (``*_clock_gate.u_icg``) but no register clock gate, which
     runs only while its own registers load. The check prints the spare
     flops of each domain (the free clock and each unit gate), in all and
     by region.
   * Every spare flop hangs on a leaf that clocks a functional register
     within ``SPARE_DISTANCE`` (20 um) of it, the rule by which the clock
     tree stage picks the leaf (floorplan note, Ties, clock and scan). The
     distance is Manhattan between the cells' placement points, as that
     stage measures it. A flop beyond the reach fails with ``spare flop
     NAME hangs on NET whose nearest register is D um away (reach 20 um)``,
     and a flop whose leaf clocks no functional register fails as well.
     The check prints the farthest flops and how many lie within 5, 10, 15
     and 20 um, and writes every flop with its leaf, domain, nearest
     register and distance, largest first, to
     ``build/checks/floorplan/spare_leaves.txt``.
   * Every spare of the insertion is in the final DEF with its master,
     location and orientation, and the final DEF holds no other spare.
   * No standard cell of the final DEF lies farther than ``SPARE_DISTANCE``
     (20 um, Manhattan, from its centre) from the nearest cluster centre.
     Taps, fillers, decaps, memories and the spares themselves are left
     out. The check prints the farthest cell and the worst of each region.
   * The chains hold every functional scan flop and no spare flop, with
     lengths within one.

   ``make check-floorplan-bad`` runs the check on four copies of the
   final DEF, and each must fail with its own message. One has the 180
   spares of ``lane1`` removed with their pins on nets, and the check failed
   with ``region lane1 holds no spare cluster``, the missing insertions and
   a lane 1 register 64.5 um from a cluster. In the second the input
   ``spare_band_0_aoi22_0/A1`` is taken off its tie net, and the check
   failed with ``spare input spare_band_0_aoi22_0/A1 is floating``. In the
   third the clock pin of the first spare flop by name moves onto the
   output of the nearest register clock gate, and the check failed with
   ``spare flop spare_band_0_fastflop_0 is clocked through the register
   clock gate clockgate$_40`` (and on the missing clock buffer). In the
   fourth the first spare flop by name moves to the nearest leaf, driven
   by a buffer and outside the register clock gates, whose functional
   registers all stand beyond the reach. On the working build of release
   1.6 the check failed with::

      FAIL spare flop spare_band_0_fastflop_0 hangs on clknet_leaf_58_clk_core whose nearest register is 20.79 um away (reach 20 um)

   The leaf rule also fails on the final DEF of release 1.4, whose clock
   tree stage took the domain first and then its nearest leaf. It names
   ``spare_band_2_flop_0`` and ``spare_band_2_fastflop_0``, 33.5 um from
   their leaf's nearest register.

Utilization
   The die must be the frozen outline, 256.068 by 171.450 um from release
   2.0 (``OUTLINE`` in the flow's settings), within 0.3 um. The floorplan
   does not size the die from the cell area, so a netlist smaller than the
   one the outline was derived from leaves the core emptier, and the check
   reports that utilization as it stands. It fails when the floorplan's record fills the
   core past the starting 63%, when the placed core is not the record's,
   or when the settings, the record and the specification disagree on the
   start. On the release 1.3 layout the floorplan filled the core to 0.631,
   and placement, with its buffers and taps, to 0.679 (0.594 and 0.644 in
   the larger outline of release 1.2).

Idle power
   Both figures are standard-cell power at TT. The memories have
   typical-only models with no real power figures, so they are left out of
   both, and the ratio is an estimate because the cells that the memories
   drive see the typical view's output slews. The full-load window is the
   whole throughput run on the netlist after its reset (eight problems,
   about 110,000 cycles at eight lanes), and the netlist run must pass the testbench. The
   idle window opens 100 cycles after the release of a 64-cycle reset and
   lasts 2,000 cycles, with the clock running, no problem loaded and the
   inputs idle. The netlist run of the throughput case is the longest part
   of the check, most of it spent recording activity.

   Most of the idle power is the clock of the registers on the ungated
   root of the tree, most of them in the stream unit. On the release 2.1
   layout the idle window draws 3.27 mW: 1.59 mW in the registers, 1.57 mW
   in the clock tree and 0.10 mW in the other cells.

Turnaround
   The count starts at the last norm that a step writes, which is the
   recomputed norm on the recompute path. Step 0 follows the initial norms
   and is not counted. The start is taken from the norm unit's store write,
   not from the engine's own end-of-step flag that its assertion uses. Both
   paths took 6 cycles in every step, as the table under "Pivot
   turnaround" in "Microarchitecture of the compute core" gives.

Ports and gate enables
   A clock gate's enable is timed against the gate's own clock, which
   arrives ahead of the registers, and its enable setup is longer than a
   flop's data setup (flow note, Enables and the broadcast). An input port that reaches an
   enable through logic alone would therefore lose part of its 410 ps
   budget to the clock tree, by an amount that changes with every tree.
   The rule holds that no input port does. It reads the netlist and not
   the timer, so it fails on such a path whatever its slack.

   Until release 1.6 one port did. ``m_axis_tready`` reached the enable of
   the gate in front of the egress queue's read pointer, which loads on a
   pop. That enable had +134.9 ps of slack at SS in release 1.5, so no
   timing check had flagged it. The group now keeps its multiplexer
   (``CLOCK_GATE_EXCEPT`` in the flow's settings). A register in the
   enable path would take the pop a cycle late and change the interface.

   The check reads flat netlists alone. A statement that it cannot read, a
   cell without Liberty or a netlist without clock gates fails it with
   ``CHECK gate_inputs FAIL unread``.

   The trace stops at every sequential cell, so a path through an
   asynchronous set or reset pin would pass unseen. No such cell can occur,
   because synthesis and the layout bar the flops with asynchronous pins
   and the latches (design review, RR-5).

Port slack
   The report loads the slow corner alone, as sign-off does. It holds no
   limit of its own, because sign-off's port budget check judges the
   figures. It gives the margin of each input port by name with its worst
   path, so that a change at the boundary can be weighed before a full
   sign-off run. A port with no timed path fails it, because that port's
   budget would go unchecked. ``PORTS_FINAL`` names another layout and
   ``PORTS_DIR`` the folder for the report (``ports_PERIOD`` beside the
   layout by default), so that a layout of another build is only read.

SLVT by unit
   Placement and repair may use SLVT, so the check also lists the SLVT
   cells of each unit (``--by-unit``), one line a unit, for example
   ``unit lane2: N SLVT of M cells (P%)``. The list holds no limit. The 25%
   applies to the whole netlist, and the verdict line gives that share
   alone.

   Synthesis names only the registers, the clock gates and the macros after
   their unit, not the logic between them. A cell therefore takes the unit
   of the nearest named cell that it feeds. The walk starts at every named
   instance (``g_lane[N]`` for lane N, ``u_stream``, ``u_sequencer``,
   ``u_reflector`` and ``u_normpivot`` for those units, ``spare_`` for the
   spares, and ``u_reset_sync``, ``gather_`` and ``unload_`` for the top
   level) and goes back breadth first through the drivers of their inputs.
   A cell that feeds two units takes the one that the walk reaches first,
   the nearer in logic levels. Cells that feed no named cell are counted
   under ``none reached``. Macros, taps, fillers and decaps are left out,
   as in the share.

Gate enables
   ``make gate-enables PERIOD=909`` reads the final layout at
   SS alone with its SPEF and the functional constraints at that period,
   and writes the setup slack of every clock gate's enable, with the unit
   behind the gate and the path's start, to ``gates_PERIOD`` beside the
   layout. It prints the worst enable of each unit and of the paths from
   the sequencer, from a port and from elsewhere, and fails when an enable
   misses its setup check or has no timed path.
   ``make gate-enables-bad`` runs the same report with the period cut by
   300 ps from the level's (609 ps), and must fail with ``clock gate
   enables miss their setup check``.

Failing endpoints
   ``make failing-paths PERIOD=909`` times a built layout
   (``PATHS_FINAL``, the final folder by default) at SS alone with the
   functional constraints at that period, as sign-off reads them. A routed
   layout is read with its SPEF. A stage before detailed routing is routed
   globally again with the flow's layer adjustments and read with those
   routes, with ideal clocks before the tree.
   It writes every endpoint that misses its setup check, or comes within
   ``PATHS_MARGIN`` (100 ps) of it, with the start of its worst path, to
   ``failing.tsv`` in ``paths_PERIOD`` beside the layout, and prints the
   count of failing endpoints and their total negative slack
   (``flow/failing_paths.tcl``). ``python3 flow/path_classes.py --paths
   FILE`` then sorts the endpoints into classes by cause and prints each
   class's count of failing endpoints, its total negative slack and its
   worst path. The first class whose rule matches an endpoint's worst path
   takes it:

   ==================================  ===============================================
   class                               worst path
   ==================================  ===============================================
   input ports                         starts at a port
   output ports                        ends at a port
   gate enables near the root          ends at a unit gate's enable
   register gate enables               ends at any other gate's enable
   panel memory enables                ends at a panel memory's ``ce_in`` or ``we_in``
   sequencer broadcast and stall       starts in the sequencer
   argmax compare                      starts or ends at the norm unit's ``best_*``
   pivot gather                        ends at a ``gather_`` register, or runs from
                                       a lane to the reflector
   lane FMA stages                     ends in a lane's FMA
   lane operand and SRAM read          any other path that starts or ends in a lane
   reflector FMAs                      ends in the update or square FMA
   reflector divide and square root    starts or ends in the divider
   norm unit FMA                       ends in the norm unit's FMA
   norm unit other                     ends elsewhere in the norm unit
   stream unit                         starts or ends in the stream unit
   other                               every other path
   ==================================  ===============================================

   Neither script holds a limit, since sign-off's slack check judges the
   timing. They weigh a layout, or a period, before a full sign-off run.
   A missing layout fails the listing, and a file that is not such a list,
   a line that cannot be read or a list without a path fails the sort.

Views
   ``make handoff`` writes the views from the final database: the GDS, the
   LEF, Liberty at SS and FF, the netlist, the SPEF under both corners'
   names and the SDC of each mode. The functional SDC takes the period that
   the ``func`` mode's ``PERIOD`` gives in the level's sign-off
   configuration (``build/handoff/qrd_engine.func.sdc`` at 909 ps). The
   routed layout is timed at each corner, and ``flow/check_views.py``
   holds the views to it and writes ``build/handoff/qrd_engine.check.rpt``.

   The check holds the ports, pins, layers, the budgets' reference pins and
   the arcs as the integration notes (Check of the views) describe. It also
   holds three periods to the level's own:

   * the period of ``clk_core`` in the functional SDC,
   * the period of each corner's timing run,
   * the clock pin's ``minimum_period`` in each Liberty view, which must lie
     within 5 ps of the layout's own figure, the timing run's period less
     its worst register setup slack.

   A port arc that the views writer is known to misprice may stand in
   ``signoff/pending`` under the key ``views-CORNER-KIND-PORT-EDGE``, for
   example ``views-ss-hold-m_axis_tready-rise``. The check then leaves that
   arc out of the comparison only while the view stays on the safe side of
   the layout (a larger setup, hold or latest arrival, or a smaller
   earliest arrival) and differs from it by more than the 5 ps tolerance
   and by no more than twice it. The report prints an ``OPEN`` line for the
   arc, and the verdict is ``VIEWS OPEN`` where nothing else fails. A listed
   arc that the views give right, give on the unsafe side or give more than
   10 ps out fails the check, and so does a row that names no arc that the
   check compares, so a row cannot outlive its cause. The check reruns when
   ``signoff/pending`` or its own settings change. Release 1.7 listed that
   arc of ``m_axis_tready``; on the release 2.0 layout the view gave it
   right (155.3 ps), the check failed on the stale row, and the row left
   the list.

   ``make handoff-check-bad`` damages copies and must see the check fail on
   each: a pin left out of the abstract, a pin moved to the north edge, two
   pins swapped, one input's setup arc at SS moved by 10 ps, the minimum
   period at SS moved by 10 ps (``FAIL minimum period ss``), the functional
   budgets referenced to a panel memory's clock pin, a functional SDC at
   833 ps (``FAIL SDC func: clk_core``), a timing run at 833 ps (``FAIL
   timing ss: period``), a pending list that names an arc which the views
   give right (``views-ss-setup-s_axis_tvalid-rise``, which fails as listed
   in pending), a pending list that names no such arc
   (``views-ss-setup-no_such_port-rise``), and the listed arc moved 60 ps
   further to the safe side. The timing of the views must also refuse
   budgets referenced to a spare flop's clock pin.

make signoff and make ci
------------------------

``make signoff`` rebuilds the layout from the committed sources, writes the
images and the hand-off views (with the views check), and then runs:

1. the whole sign-off, ``signoff run signoff/qrd_engine.toml``,
2. ``make checks`` at the level's period, into ``build/checks/qrd_engine``,
3. ``make gate-enables`` and ``make port-slack`` at that period,
4. the floorplan check, the rule on ports and gate enables and the dropped flag's mutants.

Every step runs even after one has failed, and the target fails when any of them failed.

``make ci`` runs, in order:

1. sign-off's lock, design, bench, coverage and mutant checks,
2. the model's tests and the unit benches,
3. the dropped flag's mutants,
4. the flow at 909 ps to the final database and GDS, with the floorplan check, the rule on
   ports and gate enables, the flow's results and the equivalence proof of the routed netlist,
5. early sign-off on the final DEF.

Last run
--------

At commit 263180f, ``make signoff`` ran the checks on the release 1.3 layout at the derived
outline, and all seven passed. At commit 59aeba7 they had passed on the release 1.2 layout,
with the clock tree check's skew then taken over the registers alone. The last column of the
table of checks gives the release 2.1 run. The figures of releases 1.2 and 1.3 are:

==============  ==========================================  ==========================================  ======
check           release 1.2                                 release 1.3                                 limit
==============  ==========================================  ==========================================  ======
scan_shift      16 of 16 chains shift, 1,252 gates traced   the same                                    16
reset_x         no unknown control output or gate enable    the same                                    0
clock_tree      46.6 ps skew (registers), 286.2 ps          55.7 ps skew (registers and memories),      60/380
                insertion, 68.2 ps worst clock slew         305.9 ps insertion, 59.7 ps worst slew
utilization     64.4% placed in the RTL-freeze outline      67.9% placed in the derived outline         63%
slvt_share      0%                                          0%                                          25%
idle_power      9.05% (2.97 of 32.8 mW, estimate)           8.88% (2.93 of 33.0 mW, estimate)           15%
turnaround      6 cycles, 284 plain and 5 recompute steps   6 cycles, 284 plain and 5 recompute steps   8
==============  ==========================================  ==========================================  ======

At commit 41f6f3e, ``make signoff`` ran every check on the release 1.4 layout and on the
release 1.5 ECO layout, and all passed at both (run record Release 1.5). The ECO level and its
checks have since left the tree, and release 1.5 rebuilds from that commit.

Release 1.6 has the dropped flag in the sources and a new layout. Its ``make signoff`` ran the
checks on its one level, with the floorplan check, the rule on ports and gate enables and the
port slack report.

The release run on commit 1c569f1 gave (run record Release 1.6):

==============  ===================================================  ================
check           release 1.6                                          limit
==============  ===================================================  ================
scan_shift      16 of 16 chains, 1,062 or 1,063 flops, 0 mismatches  16
reset_x         0 unknown control outputs, RTL and netlist           0
clock_tree      46.6 ps skew, 295.0 ps insertion, 53.8 ps slew (SS)  60/380, 80
utilization     68.3% placed                                         63%
slvt_share      0%                                                   25%
idle_power      9.04% (3.00 of 33.2 mW, estimate)                    15%
turnaround      6 cycles, 284 plain and 5 recompute steps            8
floorplan       53,863 rules passed, spare flops within 11.34 um     --
gate_inputs     no port, synthesized and final netlists              no port
port slack      6 of 6 ports timed, +32.2 ps at the worst            every port timed
==============  ===================================================  ================

Idle power is an estimate, because the memories' power comes from their
typical-only views, and the full-load figure rests on the netlist's own
simulation of the throughput run.

Release 1.7 signs the layout at both grades, and ``make signoff`` runs the
checks at each. The release run on commit 2e852cc gave (run record Release 1.7):

==============  ================================  ================================  ================
check           909 ps                            833 ps                            limit
==============  ================================  ================================  ================
scan_shift      16 of 16 chains                   16 of 16 chains                   16
reset_x         0 unknown                         0 unknown                         0
clock_tree      51.3/306.1 ps, slew 60.6 ps       51.3/306.1 ps, slew 60.6 ps       60/380, 80
utilization     68.39%                            68.39%                            63%
slvt_share      5.59%                             5.59%                             25%
idle_power      9.20%                             9.09%                             15%
turnaround      6 cycles                          6 cycles                          8
gate enables    +113.5 ps                         +37.5 ps                          no enable late
port slack      6 of 6, +96.7 ps at the worst     6 of 6, +20.7 ps at the worst     every port timed
views           OPEN, one listed arc              OPEN, one listed arc              PASS or OPEN
floorplan       53,860 rules passed (once)                                          --
gate_inputs     no port, both netlists (once)                                       no port
==============  ================================  ================================  ================

The SLVT listing gave the reflector 917 SLVT cells (6.92% of its cells), lane 0 892
(7.80%), lane 2 629, lane 1 621, the norm unit 569, lane 3 547, the sequencer 143 (7.77%), the
stream unit 78 (1.06%) and the top level 13. Two of the 280 cells that feed no named register,
gate or memory are SLVT, and no spare is.

Release 2.0 builds the engine at eight lanes and signs it at one level. The release run on
commit a501b6c gave (run record Release 2.0):

==============  ===================================================  ================
check           release 2.0                                          limit
==============  ===================================================  ================
scan_shift      16 of 16 chains, 1,415 or 1,416 flops, 0 mismatches  16
reset_x         0 unknown control outputs, RTL and netlist           0
clock_tree      55.8 ps skew, 311.6 ps insertion, 68.1 ps slew (SS)  60/380, 80
utilization     69.06% placed                                        63%
slvt_share      11.93% (13,657 cells)                                25%
idle_power      7.17% (3.32 of 46.30 mW, estimate)                   15%
turnaround      6 cycles, 338 plain and 5 recompute steps            8
gate enables    +71.4 ps (norm unit register gate)                   no enable late
port slack      6 of 6 ports, +87.1 ps at the worst (m_axis_tready)  every port timed
views           PASS                                                 PASS
floorplan       71,074 rules passed, spare flops within 15.82 um     --
gate_inputs     no port, synthesized and final netlists              no port
==============  ===================================================  ================

The SLVT listing gave lane 2 1,478 SLVT cells (15.28% of its cells), lane 6 1,459, the norm
unit 1,406, lane 0 1,384, lane 1 1,263, lane 4 1,218, lane 5 1,190, lane 3 1,103, lane 7 978,
the reflector 1,637 (12.22%), the sequencer 218, the stream unit 164 (2.11%) and the top level
157. Two of the 281 cells that feed no named register, gate or memory are SLVT, and no spare is.

Release 2.1 mends two faults of the RTL and lays the engine out again with the flow and
settings of release 2.0. The release run on commit 1eaa118 gave (run record Release 2.1):

==============  ===================================================  ================
check           release 2.1                                          limit
==============  ===================================================  ================
scan_shift      16 of 16 chains, 1,416 flops each, 0 mismatches      16
reset_x         0 unknown control outputs, RTL and netlist           0
clock_tree      54.8 ps skew, 304.3 ps insertion, 61.1 ps slew (SS)  60/380, 80
utilization     69.00% placed                                        63%
slvt_share      8.24% (9,376 cells)                                  25%
idle_power      7.06% (3.27 of 46.30 mW, estimate)                   15%
turnaround      6 cycles, 338 plain and 5 recompute steps            8
gate enables    +72.0 ps (norm unit register gate)                   no enable late
port slack      6 of 6 ports, +97.0 ps at the worst (m_axis_tready)  every port timed
views           PASS                                                 PASS
floorplan       71,094 rules passed, spare flops within 19.28 um     --
gate_inputs     no port, synthesized and final netlists              no port
==============  ===================================================  ================

The SLVT listing gave lane 2 1,022 SLVT cells (10.61% of its cells), the reflector 1,011
(7.56%), lane 1 962, lane 3 956, the norm unit 901, lane 5 837, lane 4 831, lane 0 814, lane 7
799, lane 6 549 (5.74%), the stream unit 304 (4.06%), the sequencer 211 and the top level 175
(17.11%). Four of the 288 cells that feed no named register, gate or memory are SLVT, and no
spare is.
