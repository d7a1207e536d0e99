Verification
============

The top-level testbench ``qrd_tb`` drives ``qrd_engine`` through its ports
alone and checks it against the reference model. It was written from the
"Interface specification" and "Arithmetic and algorithm", not from the RTL.
The bench keeps the default ``LANES`` and uses no DPI, writes no files and
looks at no internal signal, so sign-off runs it unchanged on the RTL and on
netlists.

The bench (everything under ``tb/``) is locked as of release 1.6, and
sign-off's lock check compares it with the locked copies. It is unchanged
since. For eight lanes its generator wrote the runs in ``tests/cases``
again, which changed only the lane count in the expected result headers and
the cycle model's predictions. The eight-lane RTL passes all twelve runs as
they stand, with 13,787 cycles a problem in the throughput run, and
13,807 after the pivot turnaround changes of release 2.0.

Stimulus and expected results
-----------------------------

``tb/gen_cases.py`` builds every run from the reference model and writes
three files per run into ``tests/cases``:

* ``NAME.in.hex`` is the ingress script. Each word is one beat (data,
  ``tlast``, the gap before it, whether it must raise ``sb_error``, its
  place in a row), a reset, a block of the egress, the start of the
  interval check against the cycle model, or the watchdog limit.
* ``NAME.out.hex`` holds every result beat in order, each labelled with its
  packet section, the number of cycles that the egress stalls once the beat
  is offered, whether a reset must or may cut its packet, and, on header
  beats, the cycle model's prediction for the problem.
* ``NAME.txt`` lists each packet with its shape, rank and permutation, to
  find a failing problem by the packet number that the bench prints.

The generator also checks that each directed case does what it is meant to
do: the expected rank, a tie at a given step, a recompute at step 0 or
later, the overflow flag, or the flushed product. It fails rather than
write a case that has lost its point. The files are committed and are
rebuilt with ``python3 tb/gen_cases.py``.

Checks
------

The bench samples every port 1 ps before each rising edge and drives its
inputs on the falling edge. Each output is judged in every cycle against
the interface specification, section "Outputs outside a transfer", and the
sections that it refers to:

* While ``m_axis_tvalid`` is high, the beat offered, data and
  ``m_axis_tlast``, equals the model's next beat bit for bit, whether the
  beat is taken in that cycle or not. The lane count in the header must be
  4 or 8 and the same in every packet. The sequence number must count the
  results since the last reset, from 0.
* ``m_axis_tvalid`` is low whenever no problem is held, and
  ``m_axis_tlast`` is low whenever ``m_axis_tvalid`` is low.
  ``m_axis_tdata`` is all zeros whenever ``m_axis_tvalid`` is low (section
  Egress data outside a transfer).
* ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold while
  ``m_axis_tvalid`` is high and ``m_axis_tready`` low.
* ``sb_done`` is high in exactly the cycle after each result's last beat,
  and low in every other cycle.
* ``sb_error`` rises once per error case, no earlier than the edge that
  takes the beat which shows the error and no later than 8 edges after it,
  and is low in every other cycle. The beat that shows an error is the
  first beat that breaks the rule: the stray beat, the configuration beat,
  the early ``tlast``, the last data beat without ``tlast``, or the beat
  holding the first non-finite word. The number of pulses must equal the
  number of cases.
* Bit 9 of every result header, the dropped flag, must match both the case
  and the ``sb_error`` pulses seen at the ports, and ``sb_error`` must not
  pulse between a problem's error window and the end of its result (section
  Dropped flag).
* ``s_axis_tready`` is low from the edge that takes a problem's last data
  beat until the second edge after the one that takes its result's last
  beat, and high from then on. With no problem held it is never low for
  more than three cycles in a row.
* For ``n`` of 12 or less, beat ``b`` of a row is taken at least 4 cycles
  after beat ``b`` of the row before.
* ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``sb_done`` and
  ``sb_error`` are never unknown once the reset has reached them.
* While ``rst_n`` is low, from the fourth edge after it falls, the bench
  offers a configuration beat and holds ``m_axis_tready`` high. No beat may
  be taken, and those five outputs must be low until the fourth edge after
  ``rst_n`` rises. ``s_axis_tready`` must then be high, and stay high until
  the first beat is taken. The bench offers that beat in the first cycle
  after the rise, or holds it back for a few cycles.
* A watchdog limit, twice the predicted cycles of the run plus 20,000,
  ends a run that stalls.

``scan_out`` is not judged. The specification gives it no function in
functional mode, and a netlist with stitched chains drives it from the last
flop of each chain, so any check of its value would fail there.

Every reset, the power-on one included, holds ``rst_n`` low for exactly
64 cycles, the specification's minimum. The bench judges no output before
the fourth edge after ``rst_n`` falls, so that a netlist from a random start
state is judged only after the reset has reached its outputs. When a reset
cuts a held problem's result, the bench skips the rest of that packet. It
fails if the packet was expected whole, or if a packet marked to be cut
arrives complete. A packet marked that a reset may cut it can end either
way.

Runs
----

Each run is selected by ``+test=NAME``. ``+ready=P`` sets the percentage of
cycles with ``m_axis_tready`` high outside the stalls that the case gives,
``+gaps=P`` the chance of an idle ingress cycle before each beat, and
``+seed=N`` the bench's own random sequence. ``+cases=DIR`` reads the case
files from another folder than ``tests/cases/``. Sign-off adds
``+period_ns`` from the first clock of ``design.json``, 0.909 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 44 16

   * - plusargs
     - what it checks
     - covers
   * - ``+test=workload``
     - Eight 64 x 32 problems with one right-hand side (31 pivoted),
       Gaussian data, sent back to back with the egress always ready.
       Prints ``FIGURE problem_cycles`` (the mean interval between
       consecutive ``sb_done`` pulses) and ``FIGURE lanes``, and checks each
       interval against the cycle model within 10%.
     - Performance, DR-4, DR-8, DR-7 (odd ``m - k``)
   * - ``+test=full``
     - One 128 x 64 problem with one right-hand side.
     - Performance, full size
   * - ``+test=shapes``
     - 23 problems: ``m = 1``, ``m < p``, ``n = 1``, ``nrhs = 0``,
       ``p = 1`` with 63 right-hand sides, ``n = 64`` with ``m = 2`` and 4,
       ``m = 127`` and 128, tolerances that cut the rank, two problems under
       one configuration, and a configuration queued behind a problem. The
       egress stalls on result beats for 0 to 13 cycles in a pattern that
       moves one place on with each packet, so that every beat position,
       the header and the last beat included, meets short stalls and stalls
       that fill the beat queue.
     - Packets, Result, Flow control, Outputs outside a transfer, DR-7
   * - ``+test=shapes +seed=3 +ready=40 +gaps=30``
     - The same problems and stalls with random backpressure on both
       streams.
     - Flow control, AXI stability
   * - ``+test=narrow``
     - ``n`` from 1 to 16 at the full ingress rate, odd and even ``m``,
       ``n = 8`` at ``m = 128``.
     - DR-1, Flow control
   * - ``+test=narrow +seed=5 +gaps=40``
     - The same problems with random ``s_axis_tvalid`` gaps inside rows.
     - R2-1
   * - ``+test=rank``
     - Zero and all ``-0`` matrices (rank 0), a tolerance above 1 (rank 0 on
       full-rank data), a zero column (rank at the last step), low-rank
       products cut by the tolerance, ``m < p`` with zero columns, and equal
       norms: unit columns, rotated copies in one lane and across lanes,
       Hadamard columns. The whole permutation table is compared.
     - Algorithm steps 1 to 3, R2-2
   * - ``+test=recompute``
     - Near-duplicate columns recomputed at step 0 (64 x 32, columns 3 and
       5) and at a later step, a recompute at the last step of an ``m < p``
       problem, and the two directed tie cases below. Each interval between
       results must lie within 20% of the cycle model, which bounds the
       cost of the serial path.
     - DR-2, R2-3
   * - ``+test=special``
     - Subnormal data and tolerance, an all-subnormal matrix, overflow in
       the norms and from one huge element (flag set), tiny data, the
       flushed product, negative zeros through a ``tau = 0`` update, and
       the largest finite squared norm at the square root.
     - Number format, Overflow flag, R2-4
   * - ``+test=errors``
     - Every row of the error table, with 33 cases each raising one
       ``sb_error`` (three of them on consecutive beats, and header types
       0x03 and 0x81 among them), and a problem after each group to show
       that the configuration held. NaN or
       infinity in the unused words of a row's last beat raises no error
       for ``n`` of 5, 6 and 7. Then seven bad packets, one of each kind
       (stray data beat, configuration out of range, configuration without
       ``tlast``, lone problem header, early ``tlast``, missing ``tlast``,
       NaN), each waiting at the pin behind a problem's stalled result, so
       that it is taken as soon as the ingress is ready again, with the next
       problem right behind it. Last, the cases of the dropped flag.
     - Errors, DR-5, Outputs outside a transfer, Dropped flag
   * - ``+test=reset``
     - Resets from idle, in the ingress packet (sender drops it, and sender
       resumes it), mid-problem, mid-result and with the egress blocked,
       each followed by a beat in the first cycle after the reset, and one
       after which the sender waits 9 cycles. Two problems use the default
       configuration after a reset. A reset at each of the 11 beats of an
       8 x 6 result while the egress stalls on that beat. Five cases of the
       dropped flag across resets. Then a reset in every cycle of a 4 x 3
       problem's life, 642 in all from its last data beat to past its
       result, which covers the load, every phase of the three steps, the
       recompute after step 0, the threshold, the permutation fill and the
       unload with the egress stalled on one beat.
       The next configuration follows each of these resets in the first
       cycle, and every fourth time a bad packet comes first.
     - Reset, DR-3, DR-5, Outputs outside a transfer, Dropped flag
   * - ``+test=reset +seed=9 +ready=50 +gaps=20``
     - The same with ``m_axis_tready`` toggling, so a result is cut while
       the egress stalls now and then.
     - Reset, DR-5

Sign-off accepts at most twelve bench runs, so the pivot turnaround has a
run of its own outside them. ``turnaround_rhs`` holds four Gaussian problems
with more right-hand sides than lanes (40 x 12 with 9, 64 x 32 with 16,
32 x 24 with 9 and 48 x 48 with 24). There a widest lane can hold two
right-hand sides, and unless D takes each lane's highest column first, the
last slots of D carry no pivoted column and the pivot waits through them
(design review, TR-1). ``checks/turnaround_cases.py`` writes the run into
``tests/cases`` with the generator's writer. The project's turnaround check
runs it on the bench with the workload and recompute runs, and a monitor
counts the turnaround of every step. Each of the three runs must also pass
the bench.

Directed cases
~~~~~~~~~~~~~~

The recompute tie uses single-row columns as the earlier pivots, so that
``tau`` is 0 and the recomputed column keeps its input values. After the
step its rows are 1, 2^-12, 2^-12 and 0. Numbered from the first row summed,
the squared norm is exactly 1 and ties with a unit column of lower index,
which wins. Numbered from row ``k`` or from row 0 it is 1 + 2^-23, and the
other column would win. The case is run at step 0 and at step 2, where the
three numberings give three different pairings.

The flushed product comes from a 2 x 2 problem with pivot column
(1, 2 (1 + 2^-13) 2^-63) and right-hand side ((1 - 2^-13) 2^-64, 0). Then
``tau = 2``, ``v_1 = (1 + 2^-13) 2^-63`` and ``s = (1 - 2^-13) 2^-63``, so
row 1 of ``Q^T b`` is the product, flushed to -0 rather than rounded to
-2^-126.

The largest squared norm comes from a 4 x 3 problem whose pivot column is
(1.5 2^63, 2^63, 2^62, 0). Its squared norm is exactly 1.75 2^127, which
has the largest finite exponent, so the square root sees an operand one
step below infinity while the rest of the problem stays finite and the
overflow flag stays clear.

Running
-------

``tb/run.sh`` builds the bench with Verilator (``--binary --timing``, as
sign-off does) into ``build/tb/verilator`` and runs every entry of the
bench's plusargs in ``design.json``. ``tb/run.sh --sim`` runs the same
entries in the project simulator through ``tools/bench_sim.sh``, in four
states, and ``--random-start N`` starts the engine from a random state.
``--build DIR`` puts the build and the logs under ``DIR`` instead of
``build/tb``. Arguments after the options select runs by part of their
plusargs.

Unit benches
------------

``tests/unit/run.sh`` builds each unit bench with Verilator and runs it,
one by name or all of them, as ``make ci`` does. A run passes with exit 0
and ``N passed, 0 failed``. A must-fail run builds the bench on a copy of
the RTL with a known fault, written into the build folder by ``sed`` at
each run, and passes only when the bench stops with its own message. The
script fails when the copy comes out unchanged. The two engine benches
share one build of ``qrd_engine`` at ``LANES = 4`` and one of the faulty
copy, which has both of their fixes undone.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - unit
     - drives
     - checks
   * - ``fma``
     - ``fp32_fma`` with the vectors and chains that
       ``model/gen_fp32_cases.py`` writes, with random stalls
     - every result bit for bit, and the output held while stalled
   * - ``divsqrt``
     - ``fp32_divsqrt`` with the divide and square-root vectors
     - every result bit for bit, and the cycles an operation takes
   * - ``collision``
     - the SRAM wrappers over the macro models
     - a clean run passes, and a read and a write of one macro in one
       cycle stop the run, for each macro and in a later reset
   * - ``fifo``
     - the egress beat queue against a reference queue, 20,000 cycles
     - the head and the empty flag in every cycle. A copy that wraps its
       pointers at ``DEPTH`` must fail.
   * - ``lanes4``
     - ``qrd_engine`` at four lanes with 39 problems from
       ``tests/unit/lanes4_cases.py``: even ``m`` from 2 to 16 with ``n``
       of 57 to 64 and ``p >= m`` (6 x 64 with four right-hand sides among
       them), and odd ``m``. One beat a cycle, the egress always ready.
     - every result beat against the model bit for bit, with lane count
       4 in the header, no ``sb_error`` and one ``sb_done`` a result. It
       fails on the release 2.0 RTL, where the v broadcast compares its
       row with the step that is current and not the step of its command,
       so row ``m - 1`` of some R and ``Q^T b`` columns is wrong when the
       step advances right after the last U command of step ``m - 2``
       (10 of the 39 results, none with odd ``m``).
   * - ``reset_entry``
     - ``qrd_engine`` at four lanes with a beat offered in every cycle
       while ``rst_n`` falls in the load of a 40 x 64 problem, at five
       phases of the clock, each reset followed by a release over one to
       three edges and a new fall, then with a result stalled at the
       egress
     - ``s_axis_tready`` is low before every edge at which the ingress
       reset acts, that is three edges after each edge that samples
       ``rst_n`` low. The last beat is taken at the third edge after the fall, the
       other outputs are low from the fourth, ``s_axis_tready`` is high
       at the fourth edge after ``rst_n`` rises and the beat offered is
       taken, and the first result after reset is whole. It fails on the
       release 2.0 RTL, which takes a beat at the fourth edge after every
       fall, the edge at which the ingress takes its reset.

CI
--

``make ci`` runs sign-off's lock, design, bench, coverage and mutant checks
at the one level, ``qrd_engine``, before the flow. ``make signoff`` runs
the whole sign-off there, the mutants included. The bench counts cycles,
so its results and cycle counts do not depend on the period.

Interpretations
---------------

The bench takes these readings where the specification leaves room. Each
is a place where a correct design could still fail the bench, so a failure
there should be read against the specification before the RTL is changed.

* The beat that shows an error is the first beat that breaks a rule: the
  beat holding the first non-finite word (not the packet's last beat), and
  for a missing ``tlast`` the last data beat itself.
* The bench takes the exact edges of "Outputs outside a transfer" (the
  fourth after ``rst_n`` rises, the second after a result's last beat),
  which lie within the looser bounds of the sections on reset and flow
  control. It drives ``rst_n`` on the falling edge, so the synchronizer
  never sees it change close to a rising edge.
* ``s_axis_tready`` must already be low in the cycle after the edge that
  takes a problem's last data beat, although the ports are registered.
* The first result after a reset carries sequence number 0.
* Trailing beats that close a bad packet are plain data beats, never a
  header, because the specification drops a header that arrives before the
  closing ``tlast``. That case is left untested.

Results
-------

The twelve runs pass on the release 2.1 RTL at eight lanes, and sign-off's
bench check passed all 15 items in the release 2.1 run. The table gives the
simulator's wall time of each run in sign-off's bench check of the release
2.0 run (Verilator, process start left out):

=========================================  ======  =======
run                                        result  seconds
=========================================  ======  =======
``test=workload``                          pass    1.9
``test=full``                              pass    1.4
``test=shapes``                            pass    0.7
``test=shapes,seed=3,ready=40,gaps=30``    pass    1.1
``test=narrow``                            pass    0.9
``test=narrow,seed=5,gaps=40``             pass    0.6
``test=rank``                              pass    0.2
``test=recompute``                         pass    0.4
``test=special``                           pass    0.1
``test=errors``                            pass    0.7
``test=reset``                             pass    5.7
``test=reset,seed=9,ready=50,gaps=20``     pass    5.2
=========================================  ======  =======

The workload run printed ``FIGURE problem_cycles 13807`` and
``FIGURE lanes 8``, against the goal of 15,000 at eight lanes, a margin of
8%. The seven intervals lie 6.3 to 8.5% above the cycle model, and the
longest is 14,439 cycles. The goal is a mean (interface specification,
Performance), and in this run every interval also lies under it. The RTL
spends more fixed cycles a step than the model counts (plan, Step schedule). At
four lanes, in release 1.7, the same run measured 21,159 cycles against
22,000, and its longest interval was 22,410. The recompute run's four
intervals lie between 2.0% below and 18.7% above the model, so the first
of them keeps 1.3 points of its 20% bound:

=======  =============================  ========  =====  ==========
problem  case                           measured  model  difference
=======  =============================  ========  =====  ==========
1        columns 2 and 10 nearly equal  3,100     2,611  +18.7%
2        tie decided at step 0          590       523    +12.8%
3        tie decided at step 2          793       809    -2.0%
4        recompute at the last step     732       634    +15.5%
=======  =============================  ========  =====  ==========

The project's turnaround check ran the workload, recompute and
``turnaround_rhs`` runs on the RTL, and each passed the bench. All 338 plain
steps and all 5 recompute steps took 6 cycles from the last norm written to
the first pivot element, against the limit of 8 (own checks), and
``turnaround_rhs`` alone gave 54 plain steps of 6 cycles. Without the
highest-column-first order of D that run fails at 26 cycles (design review,
TR-1).

Sign-off's gate-level check ran the twelve runs on the synthesized and the
final netlists from three random starts and from all ones in the release
2.0 and 2.1 runs, and passed its 24 items.

On the release 1.0 RTL the project simulator passed every run in four
states (14.6 s) and from two random start states of the engine (12.9 s and
12.7 s). The SRAM wrappers' collision assertions, which used to fire on
unknown enables in the first cycles of the power-on reset, now wait for the
reset.

Each of the bench's checks was seen to fail once. The older ones failed
against a behavioural stand-in for the engine with a fault injected: a
flipped result bit, a missing ``sb_done``, a missing ``sb_error``, a beat
changed while stalled, ``s_axis_tready`` high while a problem is held, the
narrow-row spacing broken, a beat taken during reset, a ready ingress 9
cycles after reset, and problems twice as slow as the cycle model. The
checks of every output in every cycle failed against the engine behind a
wrapper that changed one output in one place: ``s_axis_tready`` one cycle
late or early after a reset and after a result, low before the first beat
after a reset, or low for four cycles with no problem held;
``m_axis_tlast`` high during reset or without ``m_axis_tvalid``;
``m_axis_tvalid`` high with no result due; and a beat that is wrong only
while it is stalled.

Not run so far on this bench:

* four lanes on the current RTL, which the bench cannot select because it
  keeps the parameter's default (releases 1.0 to 1.7 ran it at four). The
  unit bench ``lanes4`` compares a four-lane build's results with the
  model, without the bench's other checks;
* a wrap of the 16-bit sequence number, which needs 65,536 results.

Mutants
-------

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic, against bars of 26 and 14. It drew both sets again on the
eight-lane RTL, so the numbers below are those of that draw and do not match
the numbers of the four-lane releases. Its run on the current bench caught
29 of 30 and 11 of 20. One more mutant of the first draw (11, the test
enable of a lane clock gate, which acts only in scan mode) was set aside by
rule and redrawn. We rebuilt its mutated RTL with the bench, as its command
files do, and ran each survivor on the twelve runs. Every run passed, as in
sign-off, and with no mutant selected every run passed too. The release 2.1
RTL gave the same draw, the same counts and the same survivors. The
comparisons below were made on the release 2.0 RTL and were not repeated on
release 2.1, whose two changes touch none of the mutated lines.

============  ==========  ===  ==========================================
draw          caught      bar  survivors
============  ==========  ===  ==========================================
all modules   29 of 30    26   28
control       11 of 20    14   90, 93, 95, 96, 97, 98, 99, 103, 107
============  ==========  ===  ==========================================

The control draw stays three short of its bar. We found no stimulus that
makes any of the nine survivors change an output in any cycle, inside a
transfer or outside one, and the reasons below argue that none exists;
sign-off proved none of them equivalent, so all nine count as survivors. Seven are the survivors of the four-lane
draw under new numbers, and two (98 and 107) are new. We looked for a
difference in two ways:

* The mutated and the unmutated RTL ran side by side, and every output was
  compared in every cycle from the first reset on, ``m_axis_tdata`` while
  ``m_axis_tvalid`` is low and ``scan_out`` included. This was done on the
  twelve runs (1.03 million cycles) and on 20 more runs for each survivor
  (0.87 million cycles): the shapes, rank, errors, recompute, narrow and
  special cases with three other seed, ready and gap settings, the reset
  case at 20% ready and 60% gaps, and the full case at 25% ready. None of
  the nine changed an output, and neither did 28. Caught mutants run in the
  same way (91, 100, 102, 104 and 109) changed outputs in 20 to 16,764
  cycles of a run. The recompute case fails its interval check at 30% and
  10% ready on the unmutated RTL too, because the stalls lengthen the
  intervals, so those runs served only the comparison.
* The unmutated RTL counted, over the twelve runs, the cycles in which each
  mutated expression would take another value:

======  ===============================================================  =========  =========
mutant  change                                                           four-lane  cycles
======  ===============================================================  =========  =========
90      scale command also issued during a hold for ``tau``              90         0
93      bit 1 of ``slot`` cleared in the wait after D                    94         6,964
95      lane 3 reads on every egress operation of kind 0                 95         1,480
96      pair-high add in every otherwise idle lane cycle                 96         927,437
97      ``rank_zero`` loaded in every cycle                              97         0
98      lane 5 loads ``busy`` into its enable in a reset cycle           none       1,222
99      ``pivot_valid`` forced low in threshold phases 0 to 10           98         0
103     ``r_pair_last`` loaded in every cycle                            101        0
107     lane 6 loads its operation kind in a clocked cycle with its      none       85,850
        enable low
======  ===============================================================  =========  =========

Mutants 90, 97, 99 and 103 never act, so their registers hold the
unmutated value in every cycle. The other five act often, and none of their
changes reaches a port. These are the reasons:

* 90. The first scale of a step never waits for ``tau`` at eight lanes, so
  the hold that the mutant ignores never occurs. The ``tau`` divide ends 28
  cycles after the reciprocal, which also releases the vector lead, and the
  shortest way from there to the first scale is 31 cycles (the lead of 8,
  slots of 9 and 9, and 5 cycles of the third slot). The third slot of D
  lasts ``LANES + 1`` cycles, 9 here against 5 at four lanes, where a hold
  of one cycle did occur. At all 3,144 first scales of the twelve runs
  ``tau`` was ready, at least 3 cycles early.
* 93. In the wait for the pivot after D, ``slot`` reaches only
  ``cmd_slot``, and no unit reads ``cmd_slot`` then: the lanes use it only
  with a send command of the norm phase, the reflector only with row
  operations of D. The pivot that ends the wait sets ``slot`` and
  ``cmd_slot`` to 0, and so does a reset.
* 95. Lane 3 reads its panel without a request while the egress stands on
  an R or ``Q^T b`` operation of a column with ``j`` mod 8 = 3 and issues
  no read, because it waits for credit or for the permutation, or skips
  the part of an R beat below the diagonal. There is one request register,
  so real and extra reads never fall in the same cycle, and the word that
  an extra read gathers is combined with no other lane's. The egress takes
  read data only in the cycles of real reads, and the reflector takes a
  gathered word only while it streams a pivot column, never during an
  unload. A read changes no panel word, and every real read refreshes the
  macro's read data before it is used.
* 96. The extra adds come only in cycles with no other lane command and
  write only ``pair_high_sum``, which only a column's final add reads. In D
  and in the recompute phase a column's own pair-high add ends its slot
  and lands after every extra add of that slot. The extra adds of the next
  slot, which exist only when fewer than 4 rows are summed, land after the
  final add has read the sum. In a drain slot the lane holds no column, so
  an extra add there is not valid and writes nothing, and no other phase
  has a final add.
* 97 and 103. The sequencer's rank changes only in the wait states of a
  step. The egress leaves idle only when the sequencer holds its result,
  and both return to idle on the same ``result_taken``, or on a reset,
  which reaches both in the same cycle. The rank is therefore constant
  from the last idle cycle, where the unmutated egress loads it, until the
  egress is idle again.
* 98. Lane 5's enable register ignores the reset, so in a reset that meets
  a busy engine it loads ``busy`` once more before the sequencer clears it,
  and the lane runs one enabled cycle inside the reset. In that cycle the
  reset already holds every valid bit and every macro request of the lane
  low, so no macro is accessed and no result is marked valid. Only
  registers without a reset (operands, FMA stages, result tags, the update
  write data) move on by one stage, and each of them is loaded again before
  a valid bit selects it.
* 99. ``cmd_norms_begin`` clears ``pivot_valid`` at the start of the
  initial norm phase, the threshold is computed only after that phase
  ends, and nothing sets ``pivot_valid`` again before threshold phase 11.
* 107. A lane's enable is low in a clocked cycle only while a reset holds
  the clock gates on, and at the first edge of the first problem after a
  reset, because the gate stops the clock with the enable low. The
  operation kind travels with the operand valid bit into the result tags,
  and every use of a kind (the result registers, the panel write and the
  load chain's feedback and bypass) is qualified by that valid bit. In
  those cycles the valid bit is 0, held by the reset or loaded only with
  the enable, so a changed kind never reaches a result.

The survivor of the first draw does not reach a port either:

* 28 (the reflector's ``update_operand_valid`` ignores ``reset`` and
  ``clear``, 27 in the four-lane draw). In the first cycle of a reset the
  register still loads its inputs, but from the second cycle on the reset
  holds all of them low, and the 64-cycle reset clears ``update_valid``
  behind it. ``clear`` is raised only when a problem starts to load, when
  the reflector has been idle since its last ``tau``, so its inputs are
  already low.

All of this is argued from the RTL and seen in simulation. None of it is a
proof, and no run was added to the bench for it. The control draw therefore
stands in ``signoff/pending`` under ``qrd_engine:mutants:control``.

Three survivors of the four-lane draws are caught by cases that stay in the
bench (numbers of those draws):

.. list-table::
   :header-rows: 1
   :widths: 8 40 30

   * - mutant
     - change
     - caught by
   * - 2
     - One adder of the sequencer's flagged-column count gains 16, so a
       recompute phase runs at least 16 slots, most of them empty.
     - ``test=recompute``: three intervals lie 28 to 42% above the model.
   * - 7
     - The divider reads an operand exponent of 0xFE as 0xFF, so a
       finite radicand becomes infinity or NaN.
     - ``test=special``: the square root of 1.75 2^127.
   * - 109
     - For ``n`` mod 4 = 3 the ingress checks all four words of a row's
       last beat for non-finite values.
     - ``test=errors``: NaN in the unused word with ``n = 7``.

Egress data outside a transfer
------------------------------

From release 1.1 on, ``m_axis_tdata`` is held at zero outside a transfer, and
the bench checks this in every run. In every cycle in which ``m_axis_tvalid``
is low, from the edge at which the first reset reaches the outputs on, the
bench requires ``m_axis_tdata`` to be all zeros, and fails the run otherwise.
The check stands ahead of the bench's reset window, so it also covers the
four edges after a later ``rst_n`` falls and every reset in mid-packet. It
reports the first cycle of each stretch of bad cycles. Before the first
reset the outputs are unknown and the check does not look at them.

In release 1.1 the RTL and the bench were still frozen at release 1.0, so
the check was a patch to a copy of the bench. At commit ec01792 we ran the
patched bench on the patched RTL and on the 1.0 RTL in Verilator. Every run
passed on the first, and every run failed on the second, on the new check
and on nothing else:

==========================  ==========================  ===================
RTL (commit ec01792)        result                      first failure
==========================  ==========================  ===================
patched (release 1.1)       12 of 12 pass, 10.1 s       none
1.0                         12 of 12 fail, idle data    cycle 309 to 133,938
==========================  ==========================  ===================

Every run of the 1.0 RTL failed, because every run sends results. While
``m_axis_tvalid`` is low, 1.0 loads the data register with the egress
queue's stale head in every cycle, which may be any earlier beat, and the
valid bit also falls between beats when the queue runs dry. The twelve runs
also passed in the simulator in four states on the patched RTL.

The patch added no control logic, so sign-off's mutant draw on the patched
design was the one above. It caught 29 of 30 and 13 of 20, with the same
survivors, and the control item stayed open for both configurations.

The bench does not look inside the block, so in release 1.1 it could not
tell a gate of the ECO from the logic that the patched RTL describes. The
equivalence proof of the ECO netlist against the patched RTL covered that.
The current RTL holds the gate itself, so the layout is built from it and
proved equal to it like the rest of the block.

Dropped flag
------------

Bit 9 of a result header is set when ``sb_error`` has pulsed since the
previous header formed, or since the internal reset ended for the first
result after a reset (interface specification, section "Dropped flag").
The model follows the flag through a run in the order in which events reach
the engine: an error beat sets it, a reset clears it, and each result header
takes it and clears it. The generator gives every header of every run its
expected bit from the model, and a directed case fails the generator when
its flag is not the one that the case is meant to show. The bench checks the
flag in three ways:

* Bit 9 of every result header equals the case's bit, in every run. A
  mismatch prints ``dropped flag (bit 9) expected 1, got 0`` (or the
  reverse), and the rest of the header is compared as before.
* The case's bit agrees with the ports. It must be 1 exactly when
  ``sb_error`` pulsed since the last result's last beat was taken, or since
  the reset, so a case set that breaks the port rule fails even where the
  design agrees with it.
* ``sb_error`` stays low from the ninth cycle after a problem's last data beat
  is taken until its result's last beat is taken. A pulse in that window
  prints ``sb_error high N cycles after the last data beat``. Any fault that
  this check finds also breaks the error window or raises a pulse with no
  error due, so it never fails alone, but it names the rule.

Every check looks only at the ports, so the bench runs them on netlists as
on the RTL. Each run also prints how many result headers it took and how
many of them carry the flag.

Sign-off accepts at most twelve bench runs and the bench has twelve, so the
flag cases extend two runs instead of taking plusargs of their own:

* ``test=errors`` ends with the flag cases. Each of the seven bad packets
  that cover the rows of the error table comes before a problem that must
  show 1, and a second problem right behind it must show 0. Three errors in a
  row before one problem give 1, then 0 and 0. A stray beat and a
  configuration with ``m = 0``, each right ahead of a 1 x 1 problem that is
  taken within its error window, give 1, and the next 1 x 1 problem gives 0.
* ``test=reset`` has five flag cases ahead of the reset sweep. An error and
  then a reset from idle with nothing dropped gives 0. So does an error and
  then a reset in an ingress packet that the sender abandons. A reset in an
  ingress packet that the sender resumes, so that the engine drops the rest,
  gives 1 and then 0. An error before a problem that a reset cuts before its
  header forms, and a reset while the egress stalls on a header that carries
  the flag, each give 0 on the first result after the reset.

The earlier cases of both runs also set the flag: the error groups of
``test=errors`` and the bad packets ahead of every fourth reset of the sweep.
The other runs send no error, so every header there must show 0. In
sign-off's bench check of the release 2.0 run the runs took these headers,
and ``make flag-mutants`` counted the same in the release 2.1 run:

=========================================  =============  ========
run                                        headers taken  flag set
=========================================  =============  ========
``test=errors``                            42             27
``test=reset``                             100 of 672     20
``test=reset,seed=9,ready=50,gaps=20``     99 of 672      20
every other run                            1 to 23        0
=========================================  =============  ========

In the 1 x 1 case the RTL raised ``sb_error`` one cycle before the problem's
last data beat was taken, and ``m_axis_tvalid`` rose at the 139th rising
edge after the edge that transferred that beat (stream unit note, Dropped
flag), so the case does not reach the latest pulse that the specification
allows.

No bench can reach an ``sb_error`` pulse in the very cycle in which a header
forms. The specification shows that it cannot occur, and the RTL asserts that
it does not.

Mutants of the flag
~~~~~~~~~~~~~~~~~~~

Sign-off's draw of mutants need not fall in the flag's logic, so the flag
has four mutants of its own, as patches in ``tests/cases/mutants``.
``make flag-mutants``, which ``make ci`` runs, first builds the bench on
``rtl/`` in Verilator and requires all twelve runs to pass, in less than
the bench's limit of 40 s together. It then applies each patch to its own
copy of ``rtl/``, builds the bench on that copy and runs the twelve runs.
Each patch names its fault and the message that a failing run must print, and
the target fails unless every mutant is killed by a run that prints it.
``make flag-mutants-bad`` runs the same rule with a patch that changes
nothing, which must survive and fail the target.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - change
     - message
   * - ``flag_never_sets``
     - ``sb_error`` leaves the flag at 0
     - ``dropped flag (bit 9) expected 1, got 0``
   * - ``flag_never_clears``
     - a header leaves the flag as it is
     - ``dropped flag (bit 9) expected 0, got 1``
   * - ``flag_ignores_reset``
     - a reset leaves the flag as it is
     - ``dropped flag (bit 9) expected 0, got 1``
   * - ``error_in_hold``
     - ``sb_error`` high while a problem is held
     - ``sb_error high N cycles after the last data beat``

Only the flag cases of ``test=reset`` can kill ``flag_ignores_reset``. The
sweep cannot, because a reset early enough to leave the flag set also cuts
the next result before its header. ``error_in_hold`` is the bad input for
the ordering check. The check of the case against the ports fails only on a
case file that breaks the port rule, and no mutant of the RTL gives it one.

Sign-off's bench check runs the twelve runs on the RTL, and its gate-level
check runs them on the synthesized and final netlists from three random
starts and from all ones, so bit 9 of every header is checked there as on
the RTL.

In the release 2.1 run (commit 1eaa118), as in the release 2.0 run, the unmutated bench passed its
twelve runs, with 27 flagged headers in the errors run, 20 in each reset run and none
elsewhere. Sign-off's bench and gate-level checks passed (15 of 15 and 24 of 24 items), and
``make flag-mutants`` killed all four of the flag's mutants.

In the release 1.7 run (commit 2e852cc, four lanes) sign-off's bench and gate-level checks
passed (15 of 15 and 24 of 24 items), and ``make flag-mutants`` killed all four mutants.

In the release 1.6 run (commit 1c569f1) the unmutated bench passed its twelve runs, with 27 flagged headers
in the errors run, 26 in each reset run and none elsewhere, and ``make flag-mutants``
killed all four mutants by the runs in the table above. Sign-off's bench and gate-level checks
passed (15 of 15 and 24 of 24 items), and the control mutants stayed at 13 of 20 (run record
Release 1.6).

In release 1.5 the same bench passed and killed the four mutants, its flag
and port-rule checks failed as they must on the release 1.4 RTL, and
sign-off's gate-level check passed 24 of 24 (run record Release 1.5).
