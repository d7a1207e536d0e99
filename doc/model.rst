Reference model
===============

The reference model gives, for one problem, exactly the bits that
``qrd_engine`` sends back. It follows "Arithmetic and algorithm" step by
step and takes every floating-point operation from ``model/fp32.py``, which
works in exact integer arithmetic and rounds once. The packet functions
follow the "Interface specification", so a testbench can build the ingress
stream and check the egress stream beat for beat. The model is plain Python
with numpy used only by the tests and the cycle model. A 64 by 32 problem
takes about 0.2 s and a full 128 by 64 problem about 2 s.

Model
-----

``model/qrd_model.py`` holds the problem, the factorization and the
packets.

==========================================  ==================================================
name                                        returns
==========================================  ==================================================
``Problem(m, n, nrhs, rho, a)``             a problem. ``rho`` is a word, ``a`` is ``m`` rows
                                            of ``n`` raw input words (the model flushes
                                            subnormal inputs itself)
``check_problem(problem)``                  ``'config'`` for dimensions or ``rho`` out of
                                            range, ``'nonfinite'`` for an infinity or NaN in
                                            the data, else ``None``
``factorize(problem)``                      a ``Result``, or ``ValueError`` for a rejected
                                            problem
``config_beat(m, n, nrhs, rho)``            the configuration beat as an integer
``problem_beats(problem, padding=0)``       header and data beats as ``(data, last)``. Unused
                                            words of a row's last beat carry ``padding``
``result_beats(result, problem, ...)``      the result packet as ``(data, last)``, given also
                                            ``lanes``, the sequence number and the dropped
                                            flag (0 unless given)
``result_beat_count(rank, m, n, nrhs)``     the length of the result packet in beats
``decode_result(beats)``                    a dictionary of the header fields, the dropped
                                            flag among them, and the sections, or
                                            ``ValueError`` for a packet that breaks the
                                            format (signature, reserved bits, padding,
                                            length, ``tlast``, permutation)
``DroppedFlag()``                           the dropped flag through a run, with ``error()``,
                                            ``reset()`` and ``header()``, which returns the
                                            flag and clears it
``sum4(x, y, first, last)``                 the fixed-order dot product
``SIGNATURE``, ``TYPE_CONFIG``,             0xA73D51, 0x01, 0x02, 0x81
``TYPE_PROBLEM``, ``TYPE_RESULT``
==========================================  ==================================================

``Result`` has these fields. Every value is a 32-bit word.

=================  ===============================================================
field              contents
=================  ===============================================================
``rank``           numerical rank
``overflow``       the header flag
``tau``            one word a step, ``rank`` in all
``beta``           R(k, k) of each step
``perm``           ``p`` physical column indices, pivots first, then the rest in
                   increasing order
``r_columns``      ``p`` lists of ``rank`` words, exactly as sent (zero below the
                   diagonal, ``beta`` on it)
``qtb_columns``    ``nrhs`` lists of ``m`` words
``n0``             the largest initial squared norm
``threshold``      ``mul(mul(rho, rho), n0)``
``initial_norms``  the squared norm of each pivoted column after loading
``steps``          one record a step: pivot, its squared norm, tau, beta, v for rows
                   ``k`` to ``m - 1``, the columns recomputed in that step, and every
                   remaining norm after the downdate
=================  ===============================================================

The step records are there to find the first step at which the RTL leaves
the model.

Readings of the notes
~~~~~~~~~~~~~~~~~~~~~

Two points of "Arithmetic and algorithm" and the "Interface
specification" could be read two ways. The model takes the reading below
for each, and the RTL must do the same.

* Only pivoted columns have an initial norm that counts for the overflow
  flag, because the norm store holds only those. A right-hand side whose
  squared norm overflows does not set the flag by itself
  (``m = 1, n = 2, nrhs = 1``, data 1.0 and 2^64 gives no overflow).
* The squared norm ``s`` of the pivot column is formed in both branches of
  the reflector, so it can set the overflow flag when ``tau`` is zero.

The sequence number is an argument of ``result_beats``, because it counts
the results since reset (0 for the first) and so depends on the run.

The dropped flag in header bit 9 depends on the run rather than on one
problem, so it is an argument of ``result_beats`` too. ``DroppedFlag``
follows it with the events in the order in which they reach the engine: an
error sets it, a reset clears it, and each result header takes it and
clears it. That order is exact because the engine takes no ingress beat
while a problem is held and reports an error before the header of any later
problem forms (interface specification, Dropped flag).

Tests
-----

``python3 -m pytest model/tests/test_qrd_model.py
model/tests/test_cycle_model.py`` runs 79 tests in about 2 s, and all of
them pass. The factorization is checked against float64 numpy. We rebuild
Q from the step records and require A P = Q R, Q^T Q = I and the returned
Q^T b to within a relative error of 1e-5. Exact words are checked in small
hand-worked cases:

* pivot ties going to the lowest physical index, at the first and at later
  steps
* rank found at step 0 (zero matrix, tolerance above 1), in the middle, and
  at the last step, and the permutation tail in increasing order
* norm recompute for near-duplicate columns at step 0 and later, a
  recompute set off by the reference norm rather than by a single
  downdate, and the summation order of a recomputed norm. Rows 1, 2^-12,
  2^-12, 0 from the first summed row give exactly 1.0, while partial sums
  aligned on the step row would give 1 + 2^-23.
* ``m < p``, ``n = 1``, ``m = 1``, ``nrhs`` of 0 and several
* the overflow flag from an initial norm, from the threshold alone and
  from an update
* non-finite and out-of-range problems rejected, subnormal inputs read as
  signed zeros, and the update applied when ``tau`` is zero
* problem and result packets field by field, the result length formula,
  and ``decode_result`` rejecting ten kinds of damaged packet, a set
  reserved bit next to the dropped flag among them
* the dropped flag alone in bit 9 of an otherwise unchanged packet, and
  ``DroppedFlag`` through several errors, resets and headers

Each check was seen to fail once. A corrupt R word fails the float64
check, and we ran the tests against copies of the model with single
faults, each of which failed at least one test:

* factorization: sum order, tie rule, reference norm, reference update,
  input flush, rank check on a zero norm, sign of a zero tau, update
  skipped when tau is zero, permutation tail, overflow tracking of the
  threshold, right-hand sides left out of the update
* cycle model: U without padding, the narrow-load limit at 11 columns,
  no wait for the tau divide
* dropped flag: a header that leaves the flag set, a reset that leaves it
  set, the flag written to bit 10, the decoder reading bit 8, and bit 10
  left out of the reserved bits

The tests do not cover the arithmetic primitives, which are tested with
``model/fp32.py``. The testbench compares the RTL with the model's
results in every run (verification plan).

Cycle model
-----------

``model/cycle_model.py`` counts the cycles of one problem from the step
schedule of the plan, with the pivot order and recompute steps that the
model gives. Here ``c_k`` is the largest number of remaining columns,
right-hand sides included, that one lane holds after the pivot of step
``k`` is taken out.

==================  ==========================================================
part                cycles
==================  ==========================================================
load                ``1 + m ceil(n/4)``, or ``1 + 4 (m - 1) + ceil(n/4)`` for
                    ``n`` of 12 or less
prologue            ``4 + p``, then ``5 + m + 76`` for the first reflector
                    when the rank is not 0
D                   ``c_k (m - k + 5)``, plus ``28 - (m - k + 5)`` when the
                    tau divide is longer than the first slot
S                   31
U                   ``c_k (m - k + ((m - k) mod 2)) + 6``
reflector           ``m - k + 76`` from the start of U, any excess over U is
                    exposed
serial path         after U, the recompute ``f_k (m - k + 5)`` and then
                    ``5 + (m - k) + 76`` for the pivot, with ``f_k`` the most
                    recomputed columns in one lane
unload              the result beats, plus 1 before the next header
==================  ==========================================================

The step after the last one has no reflector, and a step with no other
column has no D or U. Running ``python3 model/cycle_model.py --lanes 8``
gives the throughput case (64 by 32, one right-hand side, Gaussian data,
``rho = 0``, seeds 0 to 199):

=====  ======  ======  ===============  ======  ===========
lanes  mean    median  99th percentile  max     goal
=====  ======  ======  ===============  ======  ===========
8      12,835  12,742  14,112           14,372  15,000
=====  ======  ======  ===============  ======  ===========

The mean is 14% under the goal and no seed exceeds it. D and U take 5,410
and 5,165 cycles of the mean, S 961, and the exposed reflector and tau
waits 329. The spread comes from lane imbalance, since pivoting can leave
one lane with several more columns than the others. Against an even share
of ``ceil(r / 8)`` columns a lane for ``r`` remaining columns, the widest
lane costs about 1,600 cycles a problem on average and up to 3,100. None of
the 200 problems took the serial path. The full 128 by 64 problem gives
about 79,600 cycles (10 seeds).

All lengths in the table other than the load and unload beats are the
plan's estimates. The testbench's throughput run measures 13,807 cycles a
problem on the RTL, 6.3 to 8.5% above the model problem by problem, and it
checks every interval against the model within 10%.
