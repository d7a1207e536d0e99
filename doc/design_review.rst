Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second review of the plan by reading
added the cases R2-1 to R2-4. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - n = 8, m = 128 at one beat a cycle: a column gets an element every
       2 cycles while its norm chain needs 4, so N0, the first pivot and the
       rank threshold are wrong. Every n of 12 or less fails alike.
     - major
     - For n of 12 or less the ingress spaces beat b of each row at least
       four cycles after beat b of the row before, using ``s_axis_tready``.
     - bench run ``narrow`` (n = 1 to 16 at full ingress rate)
   * - DR-2
     - 64 x 32 with a near-duplicate column: waiting for U, the recompute
       and a second argmax gives about 370 cycles against the 8-cycle
       turnaround.
     - major
     - The running argmax keeps the unflagged columns, and each recomputed
       norm is folded in as it is written, so both paths take 5 cycles.
     - bench run ``recompute``, the RTL turnaround assertion, and the
       turnaround script (plain and recompute steps apart)
   * - DR-3
     - Reset from a random state: every gate was held off during reset, so
       85% of the flops saw no edge.
     - major
     - Every clock gate is forced on while the internal reset is active,
       and the minimum reset length is 64 cycles.
     - bench run ``reset``, sign-off gate simulation from random starts
   * - DR-4
     - The first lock bounded the cycles at 15,000 for any lane count,
       which four lanes can never meet.
     - major
     - The goal is a formula of ``bench_problem_cycles`` and
       ``bench_lanes`` (15,000 at eight lanes, 22,000 at four).
     - bench run ``workload`` and the sign-off goal check
   * - DR-5
     - Reset during an unload cuts the result packet, and the rest of an
       interrupted problem is parsed as headers.
     - major
     - Headers carry a signature, the ingress drops beats until a valid
       header and raises ``sb_error`` once, and a cut result is never
       resumed. The integration notes ask for a shared reset.
     - bench runs ``reset`` and ``errors``
   * - DR-6
     - Lane slices of 23.75 um cannot hold the panel macros with room for
       taps and hold buffers.
     - critical
     - Lanes go in mirrored pairs 50 um wide with a shared 16.5 um channel,
       and a 40 um spine.
     - floorplan check in CI, sign-off placement and tap rule
   * - DR-7
     - 64 x 32, step 1: a 63-row U slot writes on odd cycles while the next
       column reads the same macro.
     - minor
     - A U slot is padded to an even length, and a word is always written
       with both rows.
     - bench runs with odd and even m, and the collision assertion in the
       single-port SRAM wrappers
   * - DR-8
     - The cycle model undercounted phase S, the exposed reflector and the
       full-size problem.
     - minor
     - Downdates are issued during D, the tau divide runs during D, and
       the figures are restated.
     - the cycle model against ``FIGURE problem_cycles``
   * - DR-9
     - A netlist of up to 255,000 cells passes the size check while
       sign-off fits about 110,000 on this machine.
     - minor
     - The flow stops before placement above 110,000 synthesized cells.
     - the flow's cell-count step, seen to fail on a lowered bound

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - n = 8 with ``s_axis_tvalid`` gaps inside a row: if an empty ingress
       froze the lane FMAs, a row spacing of four clock cycles would be
       fewer than four FMA stages, and a norm would accumulate onto a stale
       sum.
     - major
     - The load never stalls the lanes. An empty ingress cycle is a bubble
       in the lane pipelines, so the spacing counts cycles in which they
       advance.
     - bench run ``narrow`` (n = 1 to 12 with random gaps inside rows)
   * - R2-2
     - p = 4 with rank 2: two entries of the permutation were never
       written, and could repeat a column from an earlier problem.
     - major
     - The columns never chosen fill the remaining entries in increasing
       physical order, and ``R`` is sent in that order.
     - bench run ``rank`` (whole table on rank-deficient and m < p cases)
   * - R2-3
     - A recomputed norm over rows k+1 to m-1 could number its partial
       sums from k or from k+1. With remaining rows 1, 2^-12, 2^-12, 0 the
       two readings give 1 and 1 + 2^-23, which can flip a pivot tie.
     - major
     - Every sum numbers its partial sums from the first row summed.
     - bench run ``recompute`` (directed tie case)
   * - R2-4
     - The product of (1 + 2^-13) 2^-63 and (1 - 2^-13) 2^-63 is subnormal
       before rounding and 2^-126 after it, so units written from "flush to
       zero" alone can differ.
     - minor
     - A result is flushed when its exact magnitude before rounding is
       below 2^-126, keeping its sign.
     - FMA unit bench and model tests (directed case), bench run
       ``special``

Review of the first full pass
-----------------------------

The first full pass was read against the requirements once it had landed.
Each finding below has its case, the fix or the reason for none, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FP-1
     - The control mutant draw catches 13 of 20 against a bar of 14.
       Sign-off counts an output in every cycle, valid or not, and the
       bench checked outputs only on transfers.
     - major
     - The interface specification now gives every output's value in every
       cycle (section Outputs outside a transfer), and the bench checks every
       port in every cycle, with a reset in each cycle of a problem's life,
       egress stalls at every beat position and error packets behind stalled
       results. The seven survivors still change no output in any cycle, so
       the item stays pending. Neither the design nor the draw was changed.
     - bench runs ``reset``, ``shapes`` and ``errors``; verification plan,
       section Mutants; ``signoff/pending``
   * - FP-2
     - Hold at FF was +3.8 ps. The top times eight copies flat and reads
       hold inside a block 4 to 6 ps worse, so the block must leave at
       least +6 ps. Of the 310 endpoints under 15 ps, 308 were scan inputs
       driven straight from the previous flop of their chain.
     - major
     - A hold ECO stage on the routed database buffers every endpoint under
       12 ps at FF at its pin (48 buffers). Sign-off hold rose to +10.9 ps in
       both modes with setup unchanged at +28.1 ps.
     - ``make eco``, ``make hold-report``, run record Hold ECO
   * - FP-3
     - The placement did not follow the floorplan: lane 0's registers sat in
       the north of the spine, 80 um from the memories that they feed, and the
       stream unit spread over the south-west.
     - major
     - The memories' binding matches the slot table, and the pins pull no
       lane more than another. The shared units overflow the 40 um spine by
       about 3,500 um², and one lane always takes the free rows in the spine
       north. A re-plan with a south band and each lane fenced below its pair
       was reviewed (rows RR below) and run to global route. It was not
       adopted, because its worst slack was 4.7 ps lower and its wire length
       2.3% higher. The floorplan note describes the placement as it is.
     - run record Bands floorplan
   * - FP-4
     - The nine-entry egress queue has 4-bit pointers, and its head reads
       past the storage for the pointer values 9 to 15, which equivalence
       took as a don't-care.
     - minor
     - No design change. The pointers reset to 0 and wrap at 8, and the
       assertion ``pointers_in_range`` holds them to 0 to 8 in every bench run
       (stream note, section on the egress queue). The unknown never reaches a
       port, so the don't-care stays.
     - the assertion in every bench run; the queue's unit bench fails on a
       copy that wraps at 9
   * - FP-5
     - From a random start, the SRAM collision assertions fired in the first
       cycles, before the internal reset reached the memory enables.
     - minor
     - Each wrapper takes its unit's reset for the check alone, and the
       assertion is armed from the edge after the first one that sees it.
       The norm store's wrapper gained the same assertion. The netlist is
       unchanged.
     - bench from random starts 1 to 40; the SRAM unit bench must see each
       assertion fire on a real collision
   * - FP-6
     - The scripts in ``checks/`` repeated their report, netlist and Liberty
       parsing (23 similar pairs).
     - minor
     - One shared module holds the parsing, and each script reads as its
       own check (3 similar pairs left).
     - every check re-run on its good and its bad input

Review of the floorplan re-plan
-------------------------------

The bands plan changes the architecture's floorplan, so it was read against the
requirements, by a reviewer who had no part in it, before the flow ran on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - Each lane's 128 read-mux cells feed both the lane's ``data_word`` and
       the top-level ``gather_data``, so the membership rule made them shared
       logic and the fences kept them out of the lane's channel. In the
       fenced trial, 0 of 128 stood in the channel for lanes 1 and 2, and the
       read-data wire per lane doubled.
     - major
     - Every cell on a panel memory's signal nets, and every gate fed by one
       lane alone, belongs to that lane. The floorplan check holds 98% of the
       cells on each memory's nets in the lane's zone.
     - check fails on the fenced trial (44.8%), passes on the bands placement
       (100%); run record Bands floorplan
   * - RR-2
     - The plan's hop slacks came from a trial with the spine plan's memory
       positions and another lane floor, while the bands plan moves the v
       store 68.6 um north and the norm store 50.9 um south. The two
       norm-unit hops of the turnaround swung by 21 to 42 ps between
       placements.
     - minor
     - Every figure is taken from a placement of the bands plan itself, with
       propagated clocks after the tree.
     - run record Bands floorplan (norm unit to sequencer 12.2 ps at global
       route)
   * - RR-3
     - The check asked only that the stream unit's register centroid lie in
       the south band, which spans the core. The fenced trial passed with
       the centroid 43 um east of the pin field and port registers up to
       98.4 um from their pins.
     - minor
     - The check holds every port register within 25 um of its pin and the
       stream unit's median inside the pin field. The port registers are
       placed over their pins during global placement.
     - check fails on the fenced trial; on the bands placement every port
       register is within 17.3 um, and the median rule still fails (162.4 um)


Review of the release 1.1 ECO
-----------------------------

Release 1.1 breaks the plan's rule that every port is registered at the
boundary, since ``m_axis_tdata`` now passes an AND gate after its register.
The ECO's plan, patches, script and sign-off configuration were read against
the requirements by a reviewer who had no part in them, with a development
run of the ECO and sign-off runs of single checks on its layout. No
functional or timing fault was found. The rows are the faults that were
shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The pending list named only ``qrd_engine`` for the control mutants,
       so the ECO configuration's 13 of 20 failed its run instead of
       leaving it open.
     - major
     - A pending row of its own for ``qrd_engine_eco`` at commit ec01792,
       retired with the ECO build after release 1.1.
     - sign-off of the release 1.1 ``qrd_engine_eco`` (SIGNOFF OPEN), run at
       commit ec01792
   * - EC-2
     - The interface specification, the stream note and the plan's sizes
       still said that every port is registered, and the plan's output
       budget counted from the port register alone.
     - minor
     - Each states the gate after the data registers from release 1.1 on.
     - documents
   * - EC-3
     - The patch's comment and the verification plan said that the data
       registers keep their last beat. They load the queue's stale head in
       every cycle while ``m_axis_tvalid`` is low, for example a result
       header, which is never a last beat (1.0 bench, run ``errors``,
       cycle 795).
     - minor
     - Both reworded.
     - the patched bench on the 1.0 RTL (``make eco-bench-bad`` of the
       release 1.1 ECO build), run at commit ec01792
   * - EC-4
     - The frozen table's reason said that only the touched nets' wires
       differ, while the detailed router also moved two untouched wires
       (268 nets against 266).
     - minor
     - The reason names them, and the bound on rerouted nets allows 5%.
     - sign-off's frozen check and goals of the release 1.1
       ``qrd_engine_eco``, run at commit ec01792
   * - EC-5
     - The ECO script read the constraints before the extraction, so the
       budgets' reference pin was chosen on unrouted wires, and its
       ``m_axis_tdata`` slack (93.5 ps) lay 33 ps below sign-off's
       (126.5 ps).
     - minor
     - The constraints are read again after each extraction, and the flow
       note gives both figures.
     - run record Release 1.1
   * - EC-6
     - At an edge where ``m_axis_tvalid`` falls, a data pin can show the
       stale head for a few hundred picoseconds before the gate closes.
       The bench, the equivalence proof and sign-off do not judge glitches.
     - minor
     - None needed inside the cycle. The integration notes tell the
       router's owner to sample the data only at the clock edge.
     - static timing of the egress budget


Review of the register clock gating
-----------------------------------

Release 1.2 adds clock gates that synthesis makes from the register enables. The gating
plan in the flow note, with the scripts and constraints that carry it, was read against
the requirements and the plan by a reviewer who had no part in it, before the release run.
The reviewer recomputed the break-even duty, the gate's delay and setup, the power and the
idle ratio from the Liberty files, and found the power target, the idle limit, hold at the
enables, reset from a random start, scan shift and the equivalence job sound by reading.
The rows are the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - The four-state cell models loaded a flop on any rising edge, and a gate
       whose latch holds x turns each clock edge into 0 to x, which counts as
       one. An unknown enable therefore never reached a flop, and the reset
       check could not fail on it. A register gate left with its test pin tied
       low would still shift, and the test-pin check ran on the scan swap
       stage's database, not on the final netlist.
     - major
     - A flop on an edge to or from x keeps its value only where the data
       agrees, else it goes to x. The scan check traces every gate's test pin
       to ``scan_en`` on the final netlist.
     - ``make check-reset-x check-scan-shift`` and their ``-bad`` targets: a
       copy with one gate's enable at x, and one with a test pin tied low
   * - GR-2
     - The plan gave the gate 29 ps of lead on its flops and left out its
       52 to 60 ps of enable setup, so an enable path loses 45 to 65 ps
       against the multiplexer it replaces. Two enables are not decoded from
       registers alone: the norm unit's ``best_*`` registers load on the
       one-cycle argmax compare, and the egress queue's read pointer on
       ``m_axis_tready``.
     - major
     - The flow note gives the figures. Both groups kept their gates up to
       release 1.5, since their enables had slack at SS on the released
       layout (see the release record). From release 1.6 the read pointer
       keeps its multiplexer, because no input port may reach a gate's
       enable (``make check-gate-inputs``). ``make gate-enables`` reports
       the paths from ports and fails on a late enable.
     - ``make gate-enables`` and ``gate-enables-bad``, sign-off's gating
       slack
   * - GR-3
     - The plan's break-even took SS capacitances and one threshold for every
       group size. At TT an eight-bit gate pays below 78 to 83% duty, a
       four-bit one below 61 to 67%, and a two-bit one below 34%, so some
       small groups are on the wrong side of the 75% rule.
     - minor
     - None. Only about 513 bits lie between 10% and 90% duty, so a threshold
       by size moves little. Leaving out the groups at 75% or more saved
       1.35 mW against gating every enable.
     - ``make enable-duty``, sign-off's power (run record Register clock
       gating, runs B and C)
   * - GR-4
     - The clock tree check read the new 80 ps slew limit from the
       constraints but had never been seen to fail on it, and the plan gave
       no figure for the moved memory clock buffers.
     - minor
     - The check failed on the release 1.1 layout (94.0 ps at SS at a memory
       buffer's input), and ``check-clock-tree-bad`` also runs it against
       constraints with a 40 ps limit. The moved buffers read 68.2 ps.
     - ``make check-clock-tree`` and ``check-clock-tree-bad``
   * - GR-5
     - The plan and the microarchitecture note said that every clock gate is
       forced on during reset. That holds for the six unit gates and for the
       gates of registers with a synchronous reset, not for gates of
       registers without one (the lane's ``history_local`` follows
       ``stage0_slot_start``, held at 0 in reset).
     - minor
     - Both notes reworded. The register is written before it is read, as
       with the multiplexer before.
     - ``make check-reset-x`` with the x-aware flop models

Review of the derived outline
-----------------------------

Release 1.3 derives the outline again from the release 1.2 netlist and adopts the bands plan.
One reader who had no part in it read the specification, the plan, the floorplan note and the
scripts, and the first layout at the new outline through its final database, before the full
run. The reader found one fault. The other topics held: the pin field stands 1.85 to 1.88 um
inside each spine edge with 368 port register slots for 263 registers, every pair channel keeps
14.33 um of rows and the only narrower piece (beside the v store) is removed, the strap pitches
and the memory grid are unchanged, the farthest lane register is about 207 um from the
reflector and the farthest memory enable about 225 um from the sequencer (412 and 368 ps of
slack in the earlier trial of the plan at the larger outline), and the argmax hop is not among
the worst paths. The reader also noted that the clock pin now meets the edge of an M5 VSS
strap, so the clock leaves M5 in the die margin. The routes are clean, so no row was needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-1
     - The clock tree check measured skew at the register clock pins alone,
       so the 19 memory clock pins, which the memory buffers clock after the
       latest register, were never held to 60 ps. On the first layout at the
       new outline the latency report at SS with its derates gave 246.4 ps at
       the earliest register and 335.9 ps at a memory of pair 2, about
       60.5 ps apart with the derates taken off.
     - major
     - The check now takes the skew and the insertion delay over the registers
       and memories together, and reports the registers alone apart. On that
       layout it read 59.7 ps at SS. The memory clock buffers are now
       ``BUFx12`` rather than ``BUFx8``, which drive the longer memory net
       faster: 55.7 ps at SS on the same floorplan. The release 1.2 layout
       reads 70.5 ps by the new rule, which went unseen in that release.
     - ``make check-clock-tree`` and ``check-clock-tree-bad``, the release
       1.3 run


Review of the spare cells
-------------------------

Release 1.4 adds spare cells to the release 1.3 layout. One reader who had no part in the
spare plan read the specification, the plan, the floorplan and flow notes, the scripts, and
the first trial layout with spares through its final database and its placement picture,
before the full run. The reader found three major and five minor faults, all fixed before the
second trial. The other topics held on the first trial: every spare kept its master, place
and orientation from insertion to the final database, every tie net held one tie and 18 spare
inputs of its own row, no spare output had a net, the count and the 20 um reach recomputed as
stated, utilization rose from 67.9% to 68.2% at placement, no spare stood on the worst path,
the spare flops' clock arrivals fell inside the spread of the functional sinks, their
leakage was 0.6 uW at TT, the chains held the 17,004 functional flops, the final netlist
proved equal to the RTL, and routing left no violation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Each spare flop was hung on the tree leaf nearest to it, whatever gate
       clocked that leaf. In the band, 24 of 36 spare flops sat behind the
       norm unit's, the reflector's or lane 0's gate, and 16 of 18 in the
       spine. A fix that adds a register to the ingress header parse took the
       nearest spare flop, 11 um away, behind the norm unit's gate, which is
       off while no problem is loaded, when a header arrives.
     - major
     - Each spare flop now takes the clock domain that clocks most functional
       registers within 20 um of it (the free clock or one unit gate), and
       the clock-tree stage lists each flop's domain and leaf in
       ``cts/spare_clocks.txt``. The ECO steps in the flow note check the
       domain and move a clock pin to another gate's leaf where needed.
     - the clock-tree stage's list and the floorplan check's domain counts in
       the release 1.4 run. The release 1.5 ECO's plan took the nearest cluster
       whose flop hangs on the ungated clock (``band_10``) in release 1.5's
       run (commit 41f6f3e), and the plan left the tree with the ECO level.
   * - SR-2
     - The note said that leaves behind a register clock gate were passed
       over, but the walk went through every clock gate, and 14 spare flops
       hung behind register gates, for example two behind the gate of two
       lane 3 norm-sum bits, which clock only when those bits load.
     - minor
     - The walk passes only the six unit gates.
     - the floorplan check fails a spare flop behind a register gate
       (``check-floorplan-bad``, third copy), the release run
   * - SR-3
     - Every spare flop was an RVT ``SDFHx1``, while the worst paths start at
       LVT ``SDFHx4`` flops of the FMA control. Moving such a register onto a
       spare would launch about 58 ps later and miss setup by about 36 ps,
       and a flavour cannot be changed by metal.
     - major
     - One flop of each cluster is now an LVT ``SDFHx4`` (``fastflop``), the
       FMA control flops' own cell.
     - the floorplan check holds every cluster to the mix, the release run;
       the timing of a real fix, not run here
   * - SR-4
     - The note said that a spare drives a 20 um route in a few picoseconds.
       The kit's tables give about 35 ps for an LVT ``NAND2x1`` into the 7 fF
       of a 20 um round trip at SS, more than the FMA paths' slack.
     - minor
     - The floorplan note now states about 1.8 ps for each um of distance,
       and that a fix on a path with less than about 40 ps of slack uses a
       cluster within a few um.
     - none needed
   * - SR-5
     - The coverage step sampled each row every 1 um and reported 19.96 um,
       while the farthest row point, on the bottom row over the pin field,
       was 20.49 um from a cluster, and five cells stood more than 20 um
       from one.
     - minor
     - ``flow/spares.py`` finds each row's farthest point exactly and adds a
       cluster wherever a point is beyond 20 um, two in the band.
     - the floorplan check's reach rule, the release run
   * - SR-6
     - The scan shift check counted every scan flop, so the 134 spare flops
       off the chains failed it, and nothing held the final layout to the
       spare insertion.
     - major
     - The scan, clock-tree and floorplan checks treat spares by their
       prefix, and the floorplan check holds the final DEF to the insertion.
     - ``make checks``, ``check-floorplan`` and their bad inputs, the release
       run
   * - SR-7
     - The ECO steps stitched a used spare flop beside its neighbours, which
       makes that chain 1,064 long against 1,062, and left out ``SE`` and
       the don't-touch flags.
     - minor
     - The steps now put the flop on the shortest chain near it, connect
       ``SE`` to the nearest ``scan_en`` buffer, and clear and set
       don't-touch around the change.
     - the floorplan check's chain rule on the ECO's layout (the flag
       register on chain 12, lengths within one, its scan enable on the
       ``scan_en`` tree), which ran in release 1.5's run (commit 41f6f3e)
       and left the tree with the ECO level
   * - SR-8
     - The note gave 0.1 fF for a spare clock pin (0.45 fF), nine cells for a
       tie (eight) and left out the reflector registers in the band.
     - minor
     - Corrected.
     - none needed

Review of the release 1.5 ECO
-----------------------------

Release 1.5 makes the dropped flag with spares and metal alone on the release 1.4 layout.
One reader who had no part in it read the change request, the patched interface
specification, the RTL patch, the ECO plan and scripts, and the first ECO layout with held
routing (then 17 nets, with an ``OAI22`` in the flag's next state), before
the full run. The reader worked the flag's cycle rules by hand and in a simulation harness of
its own on the patched stream unit (12 seeds, 2,019 headers, 904 of them flagged, 2,739
``sb_error`` pulses, random resets in the ingress and the unload, and a reset at every
offset from 0 to 30 cycles after a last data beat, the header push among them) and found no
mismatch, and the RTL assertion never fired. An error reaches ``sb_error`` 3 cycles after its
beat and a header is pushed 12 cycles after its problem's last data beat at the earliest, so
the specification's port rule holds. The spare gates' connections matched the patched RTL's
next state and bit 9 over all 256 input values, every tap had the polarity stated, the new
paths had at least 341 ps of setup at SS, hold at FF was 35.1 ps on the flag's data input and
53.2 and 70.5 ps on the chain links, the flag register sat on an ungated leaf with the stream
unit's reset through its ``D`` gate, and every DEF section but the nets equalled release 1.4.
The three faults were minor, and none changed the layout's cells.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The flow note said that all 16 chains hold 1,063 flops after the ECO.
       Chains 0 to 12 hold 1,063 and chains 13 to 15 hold 1,062. Chain 12
       now has an odd number of inverting stages, so it shifts out the
       complement of what it shifted in, where it kept the polarity in
       release 1.4, and a tester set up from release 1.4 would miscompare
       the whole chain. No note said so.
     - minor
     - The flow note gives the lengths and chain 12's polarity, and the
       integration notes tell the top's test owner.
     - the scan shift check on the ECO netlist (chain 12 inverts, lengths
       within one), which ran in release 1.5's run (commit 41f6f3e) and left
       the tree with the ECO level
   * - ER-2
     - The detailed route that mended the branch joints moved four
       neighbouring wires, a 36 nm jog of the clock net
       ``clknet_leaf_3_clk_core`` among them, while the flow note said that
       the clock tree was unchanged.
     - minor
     - The mend now runs with every other net held as fixed metal, and its
       wiring is spliced in like the route's. The flag's next state was
       mapped again onto two-input gates and a mux with paired pins, because
       two nets on neighbouring pins of the mux left a spacing fault that the
       held mend could not clear. 18 nets are rerouted, all of them in the
       plan, and no clock wire moves.
     - ``make eco-layers`` (0 neighbours), and sign-off's ``frozen`` check
       of ``qrd_engine_eco`` with ``clock_tree`` kept and the
       ``nets_rerouted`` goal of 18. These ran in release 1.5's run (commit
       41f6f3e) and left the tree with the ECO level.
   * - ER-3
     - No note described the flag register, and there was no integration or
       release entry for release 1.5. The one port whose timing moved is
       ``sb_error``: the ECO taps the ``sb_error`` register's path to its
       port buffer, and the output arrived 20.0 ps later at SS and 7.6 ps
       later at FF, within its 450 ps budget.
     - minor
     - The stream note describes the register, and the integration notes
       and the release note give release 1.5, with the port's timing from the
       release 1.5 views.
     - the views check on the ECO's hand-off views and sign-off's ``sdc``
       and ``slack`` checks of ``qrd_engine_eco``. These ran in release
       1.5's run (commit 41f6f3e) and left the tree with the ECO level.

Review of the release 1.6 respin
--------------------------------

Release 1.6 folds the dropped flag into the sources and lays the block out again. One reader
who had no part in it read the change, the fold against release 1.5's patched sources, the
read pointer's multiplexer, the rule on ports and gate enables, the stream fence, the spare
flops' leaf rule and the working layout of the release code. The reader found the fold
equal to release 1.5's patched copy apart from the bench's case path, no port-to-enable path
left (an independent timing search from every input to all 1,249 enables found none, and
found ``m_axis_tready`` to ``clockgate$_218`` on release 1.5), the pop unchanged cycle by
cycle, the spare-flop distance measured alike in the clock tree stage and the floorplan check
(no flop's distance moved by more than 1.18 um between them), and every target met on that
layout. No fault was found in the design. The faults were in the flow's robustness and in
the notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The leaf rule holds for this placement only. The clock tree stage of
       release 1.6, run on the placement without the stream fence, stops on
       the flops of ``lane1_9``, ``lane2_9``, ``lane3_9`` and ``band_9``,
       whose registers within 20 um are all behind register clock gates.
       The spares stage places clusters by rows and regions and does not
       look at the registers' clocks.
     - major
     - None in this release. The respin keeps release 1.4's spare plan (69
       clusters at the same names and places), and the stage stops with the
       flops' names rather than taking a far leaf. A spares stage that moves
       clusters within 15 um of a register on a permitted leaf was tried: it
       needed 76 clusters, four of them without flops at the tops of the
       lane channels, so it changes the plan and was not adopted. Listed in
       the release note's weaknesses.
     - the clock tree stage and the floorplan check's leaf rule in every
       ``make final`` and ``make signoff``
   * - RR-2
     - The plan, the flow and microarchitecture notes, GR-2 and the
       integration notes still said that the read pointer is gated from
       ``m_axis_tready``, and no note described the new check or the port
       slack report.
     - major
     - The notes now say that the read pointer keeps its multiplexer and
       describe ``make check-gate-inputs`` and ``make port-slack``.
     - the release 1.6 run record
   * - RR-3
     - The checks note, the flow note's settings table and the README still
       described the ECO level's targets, and the checks note counted three
       bad copies of the floorplan check where there are four.
     - minor
     - Rewritten with the release 1.6 record.
     - the release 1.6 run record
   * - RR-4
     - A comment in ``flow/global_place.tcl`` said that the stream unit is
       not fenced, and the floorplan note placed the sequencer in the band
       west of the pin field, where it now stands north of the band over the
       pins.
     - minor
     - The comment and the note are corrected.
     - the floorplan check's figures in the run record
   * - RR-5
     - The port-to-enable check stops at every sequential cell, so a path
       through an asynchronous set or reset pin to an enable would pass. No
       such cell can occur: synthesis and the layout bar the flops with
       asynchronous pins and the latches.
     - minor
     - None. The checks note states the limit.
     - the cell bars in the synthesis script and the layout's cell choice

Review of the 1.2 GHz speed-grade plan
--------------------------------------

The plan of the 1.2 GHz grade was read once before the work, against the requirements, the
plan of the grade, its limits and the release 1.6 records, by one reader who had no part in
it. The grade signs the release 1.6 outline's layout at 833 ps as a second level beside the
909 ps one. Each finding's fix is in the plan and the release, and each row names the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The bench and the power run take their period from the first clock of
       the design file (0.909 ns), so at the 833 ps level the power run is 9%
       off the constraints' period, and power, IR and the power goal are
       misjudged. Moving the file to 0.833 ns moves the fault to the 909 ps
       level.
     - major
     - The 1.2 GHz level has its own design file,
       ``designs/qrd_engine_1200mhz.json``, with ``clk_core`` at 0.833 ns and
       the same sources and bench. The idle power and reset checks take the
       level's period (``--period``), and the gate-enable report's bad copy
       cuts the level's period rather than a written 909 ps.
     - power and IR of both levels in the release 1.7 run
   * - SG-2
     - The fixed outline leaves little area for sizing: the floorplan stage
       allows 0.5% over the 63% start (about 141 um² after release 1.6's
       synthesis) and the floorplan check about 611 um² before its placed
       limit, while a synthesis at 833 ps and upsizing ahead of threshold
       swaps could spend more.
     - major
     - Threshold swaps come first in every repair (a pass with only swaps,
       since the kit's LVT, RVT and SLVT cells share footprints), then sizing
       and buffering. The synthesis constraint was judged by its fill: at
       833 ps it fills the core to 63.0% against 62.8% at 909 ps, and on the
       same flow it gave 4,411 SLVT cells and 2 overflowed tracks at global
       route against 15,969 and 53 (run record Release 1.7, Trials).
     - the floorplan stage's guard and the floorplan check in the release
       1.7 run
   * - SG-3
     - The 3 mW a memory that sign-off adds (54 mW of the 150 mW goal) does
       not scale with the period, so a 163.6 mW goal at 1.2 GHz could not fail
       on a layout that passes 150 mW at 1.1 GHz, and IR at 1.2 GHz would miss
       about 4.9 mW of memory power.
     - minor
     - Each SRAM counts 3.273 mW at 1.2 GHz (3 mW scaled with its access
       rate), and the goal stays 163.6 mW, the 1.1 GHz budget's energy per
       cycle. Both stand in the grade's locked limits.
     - sign-off's power and IR at the 1.2 GHz level
   * - SG-4
     - Mutants take about 13 minutes. Run at both levels on top of the 18
       minutes of CI, they would take CI past its 30-minute aim.
     - minor
     - ``make ci`` runs coverage and mutants once, at ``qrd_engine``, since
       both levels run the same RTL and bench, and lock, design, bench and
       early sign-off at both levels.
     - the CI dry run's time on a clean clone in the run record
   * - SG-5
     - The plan said that the gate enables lose the most as the period
       shrinks. Every one-cycle path loses the same 76 ps. The enables fail
       first only because they start lowest, and on register gates rather
       than on the unit gates near the root (release 1.6 layout at 833 ps:
       -37.9 ps at a norm unit register gate, +211.3 ps at the unit gates).
     - minor
     - The class is aimed at the register gates. The threshold swaps of the
       placement repair took the worst register gate enable from -37.9 ps to
       +37.5 ps at 833 ps, and no gate needed to move or grow.
     - ``make gate-enables`` at both grades in the release 1.7 run

Review of the release 1.7 work
------------------------------

One reader who had no part in the work read the changes since release 1.6 (the second level,
the period variable, the flow at 833 ps, the egress queue's count, the checks and hand-off at
both grades) and the working build of the release code. The reader proved the new queue equal
to release 1.6's, cycle by cycle, at depths 1, 4, 9 and 16 (93 equivalence points), found the
scan budget and the reset bound following the level's period, and confirmed the diagnosis of
the listed views arc by timing the path again. No fault was found in the design. The faults
were in the checks and in make's rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SV-1
     - The views check did not rerun when ``signoff/pending`` or its own
       settings changed: with the listed row removed from a copy of the
       pending list, ``make handoff-check`` did nothing and kept
       ``VIEWS OPEN``, where the check by hand gives ``VIEWS FAIL (2)``.
     - major
     - The report depends on ``signoff/pending`` and on a settings file
       that is rewritten only when the tolerance, load or exemptions change.
     - ``make handoff`` in the release 1.7 run
   * - SV-2
     - A listed arc was accepted however far it moved to the safe side: the
       listed hold arc raised by 60 ps still gave ``VIEWS OPEN``.
     - minor
     - A listed arc may stand only 5 to 10 ps out.
     - ``make handoff-check-bad`` (the listed arc moved 60 ps)
   * - SV-3
     - A pending row that named no arc (a port that does not exist, an
       exempt arc) was ignored.
     - minor
     - A row that names no compared arc fails the check.
     - ``make handoff-check-bad`` (a row for ``no_such_port``)
   * - SV-4
     - The SLVT listing by unit did not walk back from the memories' bus
       pins, so 2,863 cells fell under no unit.
     - minor
     - Bus pins are split into their bits. 280 cells (2 SLVT) are left
       without a unit, and each lane gains 25 to 65 SLVT cells.
     - ``make check-slvt-share`` in the release 1.7 run
   * - SV-5
     - ``PERIOD=909`` on make's command line rewrote the synthesis and
       layout stamps for any target with a layout prerequisite
       (``enable-duty``, ``early``, ``check-floorplan``, ``results``), so a
       report at the other grade would rebuild the layout at 909 ps.
       ``make signoff`` and ``make ci`` passed it only to targets without
       such prerequisites.
     - minor
     - Synthesis and the layout stages run and stamp at ``FLOW_PERIOD``
       whatever ``PERIOD`` make is given.
     - the stamps unchanged by ``make build/flow/cts/inputs.md5 PERIOD=909``
   * - SV-6
     - The idle and reset runs' clock toggled every half period rounded to
       1 ps, so a cycle took 834 ps at 833 and 910 ps at 909, about 0.1% on
       the idle figure.
     - minor
     - The high and low times are split on the 1 ps grid, as the testbench
       does, and the run prints its period.
     - ``make check-idle-power`` at both grades in the release 1.7 run

Review of the eight-lane plan
-----------------------------

The plan of release 2.0 (the plan, section Eight lanes) was read once before the work, against
the requirements, the plan with its eight-lane section, the draft limits and the release 1.7
records, by one reader who had no part in it. One more case came from running the flow's own
outline rule and floorplan script on the eight-lane netlist before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EL-1
     - The 1.2 GHz level's limits (833 ps, a die of at most 37,001.2 um², 163.6 mW) cannot pass at
       eight lanes: the eight-lane die is 43,902.9 um², its cells, taps and macros would fill the
       1.2 GHz core to 75%, the memories alone draw 122.7 mW at 833 ps, and the flow still
       synthesized and closed at 833 ps, not at the 909 ps from which the outline was sized.
     - major
     - The 1.2 GHz grade retires with the four-lane configuration: its level, design file, limits
       and pending row leave the tree, and release 1.7 rebuilds it from its own commit. Synthesis
       and layout run at 909 ps (``FLOW_PERIOD``, ``SYNTH_PERIOD``).
     - ``signoff lock`` with one limits file; ``make signoff`` at the one level in the release 2.0
       run; the synthesis stamp at 909 ps
   * - EL-2
     - The power estimate scaled the memories' power with the cycle count, but their Liberty
       charges 1.345 pJ on every clock edge with no condition, so 58.6 mW of their 112.6 mW does
       not scale. The estimate came to about 190 mW and a goal of 220 mW, where the memories stay
       at 112.6 mW and the block draws about 164 mW.
     - minor
     - The estimate is restated at about 164 mW, and the goal is 170 mW: the four-lane budget's
       37.4 mW of standard cells at the same energy per problem, over the same memories. IR is
       argued at the norm store, where both rails' worst drop lies.
     - sign-off's power by component and IR with its place in the release 2.0 run
   * - EL-3
     - The bands plan's floor rule, run on the eight-lane netlist on 50 um pairs, put the lanes'
       floor at y = 5.4 um and left the south band 4.05 um high for the stream unit's 1,298.6 um²
       of cells, 127% full, while the core is 53.4 um wider than four pairs.
     - major
     - The pairs take 5 um each of the extra width (55 um pairs, a 33.3 um spine). The same rule
       then sets the floor at 20.52 um and every zone at 54.3 to 54.8%. The floorplan stage
       reports each zone's utilization, the spine's and the band wings' among them, and stops when
       one is over 65%, as the 50 um pairs' stream zone is (126.6%).
     - the floorplan stage's zone report and the floorplan check in the release 2.0 run; the trial
       on 52 um pairs in the run record

Review of the pivot turnaround at eight lanes
---------------------------------------------

The first eight-lane layout's turnaround check measured 10 cycles on short late steps, so the end
of D's norm events was moved to the last slot's R(k, j) event and the norm unit reads only lanes
whose column is still pivoted (8 cycles at most on the locked bench). One reader who had no part
in that change read it against the RTL, the plan and the microarchitecture note, and tried to
break it with problem shapes beyond the bench's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - With more right-hand sides than lanes, a widest lane ends D on a right-hand side, the last
       slots carry no pivoted column, and the pivot waits through them: 11 to 17 cycles on every
       step of 64 x 32 with 16 right-hand sides, 558 on 128 x 64 with 62 (four lanes: 9 cycles
       with 5 to 8, 1,614 with 62). Results stay bit exact. The fault predates the change.
     - major
     - D takes each lane's highest column first, so right-hand sides lead and a pivoted column
       fills every widest lane's last slot. 26 cycles more a problem (13,807).
     - ``make check-turnaround`` with the run ``turnaround_rhs`` (9 to 24 right-hand sides), which
       fails at 26 cycles without the fix and gives 6 on every step with it
   * - TR-2
     - The RTL assertion on the turnaround needed a norm at the FMA's output in the cycle the
       phase ended, which never happens on a step longer than 6 cycles, so it passed the 11 to 17
       cycle steps above.
     - minor
     - The assertion counts from the last norm written: four cycles after a step's commit the
       first pivot element must find a norm write within the 8 cycles before it.
     - the same run, in which the assertion fires 38 times without the TR-1 fix
   * - TR-3
     - The plan, the microarchitecture note and the checks note still gave 6 cycles on every step
       while the locked bench measured 8.
     - minor
     - With TR-1 every step takes 6 cycles again, and the notes give the check's figures.
     - the turnaround check in the release 2.0 run
