Verification
============

The top-level testbench ``qrd_tb`` drives ``qrd_engine`` through its ports
alone and checks it against the reference model. It was written from the
"Interface specification" and "Arithmetic and algorithm", not from the RTL.
The bench keeps the default ``LANES`` and uses no DPI, writes no files and
looks at no internal signal, so sign-off runs it unchanged on the RTL and on
netlists.

Stimulus and expected results
-----------------------------

``tb/gen_cases.py`` builds every run from the reference model and writes
three files per run into ``tests/cases``:

* ``NAME.in.hex`` is the ingress script. Each word is one beat (data,
  ``tlast``, the gap before it, whether it must raise ``sb_error``, its
  place in a row), a reset, a block of the egress, the start of the
  interval check against the cycle model, or the watchdog limit.
* ``NAME.out.hex`` holds every result beat in order, each labelled with its
  packet section and, on header beats, the cycle model's prediction for the
  problem.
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
inputs on the falling edge. These checks run in every cycle of every run:

* Each result beat, data and ``m_axis_tlast``, equals the model's, bit for
  bit. The lane count in the header must be 4 or 8 and the same in every
  packet. The sequence number must count the results since the last reset,
  from 0.
* ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold while
  ``m_axis_tvalid`` is high and ``m_axis_tready`` low.
* ``sb_done`` is high in exactly the cycle after each result's last beat.
* ``sb_error`` rises once per error case, no earlier than the edge that
  takes the beat which shows the error and no later than 8 edges after it.
  The beat that shows an error is the first beat that breaks the rule: the
  stray beat, the configuration beat, the early ``tlast``, the last data
  beat without ``tlast``, or the beat holding the first non-finite word.
  The number of pulses must equal the number of cases.
* ``s_axis_tready`` is low from the edge that takes a problem's last data
  beat until the edge that takes its result's last beat.
* For ``n`` of 12 or less, beat ``b`` of a row is taken at least 4 cycles
  after beat ``b`` of the row before.
* ``s_axis_tready``, ``m_axis_tvalid``, ``sb_done`` and ``sb_error`` are
  never unknown once the reset has reached them.
* While ``rst_n`` is low, from the fourth edge after it falls, the bench
  offers a configuration beat and holds ``m_axis_tready`` high. No beat may
  be taken, and ``m_axis_tvalid``, ``sb_done`` and ``sb_error`` must be low
  until the ingress is ready again. The first beat after a reset is offered
  in the first cycle after ``rst_n`` rises and must be taken by the seventh
  edge, that is, with ``s_axis_tready`` high at most 6 cycles after the
  rise.
* A watchdog limit, twice the predicted cycles of the run plus 20,000,
  ends a run that stalls.

Every reset, the power-on one included, holds ``rst_n`` low for exactly
64 cycles, the specification's minimum. The bench judges no output during
the first four cycles of a reset, so that a netlist from a random start
state is judged only after the reset has reached its outputs. When a reset
cuts a result, the bench skips the rest of that packet, and it fails if the
packet was expected whole or if a packet marked to be cut arrives complete.

Runs
----

Each run is selected by ``+test=NAME``. ``+ready=P`` sets the percentage of
cycles with ``m_axis_tready`` high, ``+gaps=P`` the chance of an idle
ingress cycle before each beat, and ``+seed=N`` the bench's own random
sequence. Sign-off adds ``+period_ns``.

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
       one configuration, and a configuration queued behind a problem.
     - Packets, Result, Flow control, DR-7
   * - ``+test=shapes +seed=3 +ready=40 +gaps=30``
     - The same problems with random backpressure on both streams.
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
       ``sb_error`` (three of them on consecutive beats), and a problem
       after each group to show that the configuration held. NaN or
       infinity in the unused words of a row's last beat raises no error
       for ``n`` of 5, 6 and 7.
     - Errors, DR-5
   * - ``+test=reset``
     - Resets from idle, in the ingress packet (sender drops it, and sender
       resumes it), mid-problem, mid-result and with the egress blocked,
       each followed by a beat in the first cycle after the reset. Two
       problems use the default configuration after a reset.
     - Reset, DR-3, DR-5
   * - ``+test=reset +seed=9 +ready=50 +gaps=20``
     - The same with ``m_axis_tready`` toggling, so a result is cut while
       the egress stalls now and then.
     - Reset, DR-5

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
Arguments after the options select runs by part of their plusargs.

Interpretations
---------------

The bench takes these readings where the specification leaves room. Each
is a place where a correct design could still fail the bench, so a failure
there should be read against the specification before the RTL is changed.

* The beat that shows an error is the first beat that breaks a rule: the
  beat holding the first non-finite word (not the packet's last beat), and
  for a missing ``tlast`` the last data beat itself.
* "Within 8 cycles" counts from the edge that takes that beat: ``sb_error``
  must be high in a cycle that starts at one of the 8 edges after it.
* The internal reset ending "at most 6 cycles after ``rst_n`` rises" means
  that ``s_axis_tready`` is high after the sixth edge, so the beat offered
  in the first cycle is taken at the seventh edge at the latest.
* ``s_axis_tready`` must already be low in the cycle after the edge that
  takes a problem's last data beat, although the ports are registered.
* A header type other than 0x01 and 0x02 (0x03 and 0x81 are tested) is a
  beat that is not a header.
* The first result after a reset carries sequence number 0.
* Trailing beats that close a bad packet are plain data beats, never a
  header, because the specification drops a header that arrives before the
  closing ``tlast``. That case is left untested.
* ``FIGURE problem_cycles`` is the mean of the measured intervals, because
  the goal is a sustained rate. The longest interval is printed beside it.

Results
-------

The last runs used the current RTL with its default four lanes. Every run
passed in Verilator through ``tb/run.sh``, in 7.3 s for the twelve together
(process start included).

=========================================  ======  =======
run                                        result  seconds
=========================================  ======  =======
``test=workload``                          pass    1.7
``test=full``                              pass    1.6
``test=shapes``                            pass    0.6
``test=shapes,seed=3,ready=40,gaps=30``    pass    0.4
``test=narrow``                            pass    0.4
``test=narrow,seed=5,gaps=40``             pass    0.4
``test=rank``                              pass    0.2
``test=recompute``                         pass    0.3
``test=special``                           pass    0.1
``test=errors``                            pass    0.1
``test=reset``                             pass    0.7
``test=reset,seed=9,ready=50,gaps=20``     pass    0.6
=========================================  ======  =======

The workload run printed ``FIGURE problem_cycles 21159`` and
``FIGURE lanes 4``, against the goal of 22,000 at four lanes. The seven
intervals lie 2.2 to 3.3% above the cycle model, and the longest is 22,410
cycles. The recompute run's four intervals lie between 6.1% below and
14.1% above the model:

=======  =============================  ========  =====  ==========
problem  case                           measured  model  difference
=======  =============================  ========  =====  ==========
1        columns 2 and 10 nearly equal  3,221     2,823  +14.1%
2        tie decided at step 0          568       523    +8.6%
3        tie decided at step 2          772       822    -6.1%
4        recompute at the last step     732       676    +8.3%
=======  =============================  ========  =====  ==========

The project simulator was last run on the earlier bench, at eight lanes,
and not again since. There every run passed from two random start states
of the engine. In four states the bench passed every run as well, but the
simulator exits with an error on every run, because the collision
assertions in the single-port SRAM wrappers fire on unknown enables in the
first four cycles of the power-on reset, before the reset has reached the
lanes and the reflector. That stays a listed miss until those assertions
wait for the reset.

Each of the bench's checks was seen to fail once, against a behavioural
stand-in for the engine with a fault injected: a flipped result bit, a
missing ``sb_done``, a missing ``sb_error``, a beat changed while stalled,
``s_axis_tready`` high while a problem is held, the narrow-row spacing
broken, a beat taken during reset, a ready ingress 9 cycles after reset,
and problems twice as slow as the cycle model.

Not run so far on this bench:

* sign-off itself, so its gate-level, coverage and mutant checks (the
  mutants below were rerun by hand on its mutated RTL);
* eight lanes, which the bench cannot select because it keeps the
  parameter's default;
* a wrap of the 16-bit sequence number, which needs 65,536 results;
* any check of ``scan_out``, which a stitched netlist drives in functional
  mode.

Mutants
-------

Sign-off's mutation check drew 30 mutants over all modules and 20 in
control logic. Its last run caught 27 and 12 of them, against bars of 26
and 14. We rebuilt its mutated RTL with the current bench, exactly as its
command files do, and ran each drawn mutant on the twelve runs until the
first run failed. With no mutant selected every run passed.

============  ==========  ===  ===================================
draw          caught      bar  survivors
============  ==========  ===  ===================================
all modules   29 of 30    26   27
control       13 of 20    14   90, 94, 95, 96, 97, 98, 101
============  ==========  ===  ===================================

The control draw stays one short of its bar. None of its seven survivors
changes an output under any input, as argued below, so no test can catch
them, and sign-off could only replace them with a proof that it did not
finish in time. Three earlier survivors are now caught by new cases:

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

The survivors, and why none of them reaches a port:

* 27 (the reflector's ``update_operand_valid`` ignores ``reset`` and
  ``clear``). In the first cycle of a reset the register still loads its
  inputs, but from the second cycle on the reset holds all of them low,
  and the 64-cycle reset clears ``update_valid`` behind it. ``clear`` is
  raised only when a problem starts to load, when the reflector has been
  idle since its last ``tau``, so its inputs are already low.
* 90 (the sequencer issues the scale command during a hold). A hold waits
  for ``tau`` at the first scale of a step. At four lanes it happens only
  when every lane holds at most one remaining column, and it lasts exactly
  one cycle, because the vector lead and the slots before it (8, 9, 9
  and 1 cycles at the least) fall short of the 28-cycle ``tau`` divide by
  one cycle at most. Every hold in the twelve runs lasts one cycle. The
  extra scale operation reads ``tau`` three cycles after the new value was
  written, and the same ``w_j``, so it writes the same ``s_j`` as the
  operation that follows it and raises the same overflow check.
* 94 (bit 1 of the sequencer's ``slot`` is cleared while it waits for the
  pivot after D). In that state the command registers carry no row, send
  or slot start, so nothing reads ``slot``, and the pivot sets it to 0.
* 95 (lane 3 treats every egress operation of kind 0 as a read). When the
  egress stalls on an R or ``Q^T b`` read of a column with ``j`` mod 4 = 3,
  or skips the part of an R beat below the diagonal, lane 3 reads its
  panel without a request. Real and extra reads never fall in the same
  cycle, the egress takes unload data only in the cycles of real reads,
  and the reflector takes gathered words only while it streams a pivot
  column, which it never does during an unload.
* 96 (every otherwise idle lane cycle issues a pair-high add). The extra
  results go only to ``pair_high_sum``, which only the final add of a
  column reads. Extra operations issued in a column's slot land before its
  own pair-high add, and those issued in the next slot (only possible with
  fewer than 4 rows) land after its final add has read the sum, so that
  read always sees the column's own value.
* 97 and 101 (the egress takes ``rank_zero`` and ``r_pair_last`` from the
  rank in every cycle, not only while idle). The sequencer's rank changes
  only while it works on a problem. The egress leaves idle only once the
  sequencer holds its result, and both return to idle on the same
  ``result_taken``, so the rank is constant whenever the unload reads
  these registers.
* 98 (the norm unit's ``pivot_valid`` is forced low during the threshold
  computation). It is already low then. ``cmd_norms_begin`` clears it at
  the start of the initial norm phase, and it is set only at the end of a
  phase without a threshold or at threshold phase 11.

As a further check we ran the seven control survivors on three extra
scripts of 60 small problems each (zero matrices, near-duplicate columns,
overflow, tolerances, non-finite padding) with ``+ready=40 +gaps=20``.
None of them failed, while mutant 109 failed there too. These scripts are
not part of the bench.
