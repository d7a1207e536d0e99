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
  place in a row), a reset, a block of the egress, or the watchdog limit.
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
     - Four 64 x 32 problems with one right-hand side (31 pivoted),
       Gaussian data, sent back to back with the egress always ready.
       Prints ``FIGURE problem_cycles`` (the longest interval between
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
       problem, and the two directed tie cases below.
     - DR-2, R2-3
   * - ``+test=special``
     - Subnormal data and tolerance, an all-subnormal matrix, overflow in
       the norms and from one huge element (flag set), tiny data, the
       flushed product, and negative zeros through a ``tau = 0`` update.
     - Number format, Overflow flag, R2-4
   * - ``+test=errors``
     - Every row of the error table, with 33 cases each raising one
       ``sb_error`` (three of them on consecutive beats), and a problem
       after each group to show that the configuration held.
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
* ``FIGURE problem_cycles`` is the longest of the measured intervals, since
  the performance section says "at most". The mean is printed beside it.

Results
-------

The last runs used the RTL as it stood when this note was written, with
the default eight lanes. Every run passed in Verilator, in 7.0 s for the
twelve together (process start included).

=========================================  ======  =======
run                                        result  seconds
=========================================  ======  =======
``test=workload``                          pass    0.9
``test=full``                              pass    1.4
``test=shapes``                            pass    0.6
``test=shapes,seed=3,ready=40,gaps=30``    pass    0.7
``test=narrow``                            pass    0.6
``test=narrow,seed=5,gaps=40``             pass    0.4
``test=rank``                              pass    0.2
``test=recompute``                         pass    0.3
``test=special``                           pass    0.1
``test=errors``                            pass    0.2
``test=reset``                             pass    0.6
``test=reset,seed=9,ready=50,gaps=20``     pass    0.7
=========================================  ======  =======

The workload run printed ``FIGURE problem_cycles 14272`` and
``FIGURE lanes 8``, against the goal of 15,000 at eight lanes. Each
interval is 5 to 7% above the cycle model:

=======  ========  ======  ==========
problem  measured  model   difference
=======  ========  ======  ==========
1        13,225    12,391  +6.7%
2        13,876    13,094  +6.0%
3        14,272    13,577  +5.1%
=======  ========  ======  ==========

The mean interval is 13,791 cycles.

In the project simulator every run passed from two random start states of
the engine. In four states the bench passed every run as well, but the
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

Not run so far:

* sign-off's own bench, gate-level, coverage and mutant checks;
* four lanes, which the bench cannot select because it keeps the
  parameter's default;
* a wrap of the 16-bit sequence number, which needs 65,536 results;
* any check of ``scan_out``, which a stitched netlist drives in functional
  mode.
