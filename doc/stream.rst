Stream unit
===========

``qrd_stream`` terminates both AXI4-Stream ports of the engine. The ingress
half parses packets, holds the configuration and hands checked data beats to
the lanes. The egress half reads the result out of the core and packs it into
one result packet. Both halves run on the ungated ``clk_core`` and take the
unit's own copy of the reset tree. The packet formats, the error table and the
reset rules are those of the interface specification, and the internal signals
are those of the stream-to-core interface.

Port registers
--------------

Every port is a flop. The ingress inputs are captured every cycle without an
enable, so the register next to the pin has no logic in front of it. From
release 1.1 on, the data registers of the egress reach their pins through an
AND gate with the valid register, at the top level.

==================================  =======================================
register                            contents
==================================  =======================================
``in_data``, ``in_last``            ``s_axis_tdata``, ``s_axis_tlast``
``in_valid``                        ``s_axis_tvalid``
``ready_seen``                      ``s_axis_tready`` as the source saw it
``s_axis_tready``                   predicted ready (see the throttle)
``m_axis_tdata/tvalid/tlast``       head of the beat queue (the data gated
                                    with valid from release 1.1 on)
``sb_done``                         last beat of a result transferred
``sb_error``                        high one cycle for each error
==================================  =======================================

A beat was transferred when ``in_valid`` and ``ready_seen`` are both set.
That test uses two flops and nothing else.

``m_axis_tready`` is the one input that reaches logic before a register. It
drives the load enable of the egress port registers, the queue pop and the
``sb_done`` register. A registered copy would tell the egress one cycle late
whether the beat on the pins was taken, and a master can then only send every
other cycle without repeating or losing a beat. To keep the path short
behind the 410 ps input budget, the queue's next read pointer and both next
values of its count are formed without the pop, which only selects among
them (see Unload scheduling and the beat queue).

Ingress
-------

The ingress is a fixed three-stage pipeline that never stalls:

1. Port registers.
2. Check registers. The header compare (type, signature, reserved bits), the
   configuration range check, ``m * ceil(n/4)`` of a configuration beat, and
   the per-word non-finite and subnormal flags are registered here.
3. The packet state machine and the load outputs. The used-word mask, the
   non-finite test on used words, the subnormal flush and the zeroing of
   words past ``n`` are applied on the way into ``load_data``.

A data beat reaches ``load_valid`` at the second rising edge after the edge
that transfers it, and an error reaches ``sb_error`` at the same edge.
``load_valid``, ``load_row``, ``load_beat`` and ``load_data`` go to all
eight lanes, and four of them take each beat, lanes 0 to 3 on the even beats of a row and lanes 4 to 7 on the
odd ones (microarchitecture note, Memories).

========  ===============================================================
state     beats taken
========  ===============================================================
``HUNT``  after reset; non-header beats are dropped, the first raises
          ``sb_error`` once, and any beat of header format is handled as in
          ``IDLE``, so a bad one raises its own error
``IDLE``  a header is due; a configuration is applied or a problem opened
``DATA``  data beats of the open problem, counted by row and beat
``DROP``  beats are dropped without error up to the next ``s_axis_tlast``
``HOLD``  the problem is loaded; ready stays low until ``result_taken``
========  ===============================================================

Errors are detected in stage 3, one per packet:

* ``IDLE``: a beat that is not a header, a configuration with
  ``s_axis_tlast`` low or out of range, a problem header with
  ``s_axis_tlast`` high.
* ``DATA``: a non-finite used word, ``s_axis_tlast`` on a beat that is not
  the last, or no ``s_axis_tlast`` on the last. The beat that shows the error
  gives ``load_abort`` in place of ``load_valid``.

After an error the state is ``IDLE`` if the erroneous beat had
``s_axis_tlast`` and ``DROP`` otherwise. A good last beat gives ``load_valid``
and one cycle later ``load_done``.

Ready prediction and the row throttle
-------------------------------------

Because ``s_axis_tready`` is a flop and the inputs are registered, a ready
decision made now reaches the pins next cycle, while one beat may sit in the
port register and another may be taken at the pins this cycle, neither yet
seen by the state machine. No skid storage is used. Instead, ready is raised
only when the beat it would admit is allowed whatever happened to those two
beats. The decision starts from the next state of the state machine, steps
over the beat in the port register, and checks both the beat that follows it
and, if ready is high now, the one after that:

* In ``DATA`` a beat past the last data beat is never admitted, so the pins
  take exactly ``m * ceil(n/4)`` beats and ready falls with the last one.
* For ``n`` of 12 or less, the first beat of a row is admitted no earlier
  than ``5 - ceil(n/4)`` cycles after the last beat of the row before. With
  consecutive beats inside a row this gives beat ``b`` of a row at least four
  cycles after beat ``b`` of the row before, one row every four cycles when
  the source is never idle. A counter ``row_age`` keeps the age of the last
  row end once the state machine has seen it.
* In ``IDLE`` and ``HUNT`` the unparsed beat in the port register may be a
  problem header. With ``ceil(n/4) = 1`` ready is dropped for a cycle after a
  beat in flight, because the beat after the header's first data beat would
  already start row 1.
* ``DROP`` is always ready and ``HOLD`` never is.

For ``n`` above 12 the prediction leaves no gap, so a 64 by 32 problem is
taken at one beat a cycle.

Egress packing order
--------------------

The unload starts when a loaded problem's ``result_valid`` is seen. A
scheduler walks the packet in order and issues one operation a cycle. Each
operation is a read of the core or an empty slot, and is tagged with where
its data goes in the beat and whether it ends the beat or the packet.

=========  ===========================  ===================================
section    operation                    per beat
=========  ===========================  ===================================
header     built from registers         1
tau        read tau of step ``s``       4 (fewer in the last beat)
perm       read entry ``j``             16 (fewer in the last beat)
R          panel row pair, or beta      1 or 2 per row pair with data,
                                        1 for a beat below the diagonal
Q^T b      panel row pair               2
=========  ===========================  ===================================

For column ``j`` of R, a row pair ``(2r, 2r+1)`` above the diagonal is one
panel read of physical column ``perm[j]``. The pair that holds the diagonal
is a panel read for its lower row followed by a beta read, or a beta read
alone when the diagonal is the lower row. Once the lower row of a pair is
below the diagonal, the rest of the beat is zero and one empty operation
closes it. Words past ``rank`` (R) or ``m`` (Q^T b) are never written. The
panel column for R comes from a 64-entry copy of the permutation that is
filled as the permutation section is read, and a panel read for column ``j``
waits until entry ``j`` has arrived.

The core returns 64 bits a cycle, so the packet rate is set by the reads.
With the sink always ready, a 64 by 32 result of rank 31 (275 beats) takes
494 cycles and one of rank 0 (19 beats) 64 cycles, counting both the edge
that takes the header and the edge that takes the last beat.

Unload scheduling and the beat queue
------------------------------------

Requests leave through a register. Each operation travels a delay line of
``UNLOAD_LATENCY + 2`` stages, so that it meets its response after the
response register. The assembler ORs each contribution into a cleared beat
and pushes the beat into the queue on the operation that ends it.

The queue never refuses a push, because an operation that ends a beat is
issued only while ``reserved`` is below the queue depth. ``reserved`` counts
beats from issue until one cycle after they leave the queue. A beat is
counted for ``UNLOAD_LATENCY + 4`` cycles when the sink is always ready, so
the depth is ``UNLOAD_LATENCY + 5`` (9 at the default latency). One entry
less stalls the scheduler on long runs of single-operation beats.

The queue keeps a count of its entries, and ``empty`` is that count at 0.
Both next values of the count, ``count_kept`` (the count plus the push) and
``count_popped`` (one less), are formed from the push alone, and the pop
selects one of them, because the pop comes from ``m_axis_tready`` late in
the cycle. The count moves in the same cycles as with a single adder, so no
cycle of the egress changes.

The queue's read and write pointers are 4 bits wide for its 9 entries. Both
reset to 0 and wrap from 8 back to 0, so the values 9 to 15 are never
reached. The assertion ``pointers_in_range`` in ``qrd_egress_fifo`` holds
both pointers to 0 to 8 and the count to 0 to 9 from the edge after the
first one that sees reset. It held in every testbench run, in Verilator, in
four states and from random start states, and it fails at once on a copy of
the queue that wraps at 9, which the queue's unit testbench runs as a
must-fail case. The head multiplexer reads ``storage`` past its end only for
pointer values 9 to 15, where simulation gives an unknown. No reachable
state selects those inputs, so the unknown never reaches ``m_axis_tdata``
and synthesis may fill them with any value. Equivalence takes that read as
a don't-care for the same reason.

``sb_done`` is set in the cycle after the last beat is transferred, and
``result_taken`` follows one cycle later. The sequence number counts
``result_taken`` since reset.

Dropped flag
------------

The egress holds the flag of header bit 9 in the register ``dropped``, which
the ingress's ``sb_error`` register sets and the header beat's push into the
queue clears (interface specification, Dropped flag). The header beat takes
the register's value in bit 9 as it is assembled, in the same cycle as the
clear, so a pulse in that cycle would be kept for the next result, since a set
wins over the clear. The two never meet: the ingress raises ``sb_error`` at the
second rising edge after the edge that transfers the beat that shows an error
and takes no beat while a problem is held, and the load, the factorization and
the egress pipeline put at least 12 cycles between a problem's last data beat
and the push of its header. In the testbench's 1 by 1 problem ``m_axis_tvalid``
rises at the 139th rising edge after the edge that transfers the last data
beat. The assertion
``error_apart_from_header`` in ``qrd_stream_egress`` holds it in every
testbench run.

The register is an ordinary synthesized flop of the stream unit
(``u_stream.u_egress.dropped``) and sits on a scan chain like any other flop.

Reset
-----

Every control flop resets synchronously, ``dropped`` among them.
``m_axis_tvalid``, ``sb_done`` and ``sb_error`` are low from the first edge
that sees reset. ``s_axis_tready`` falls one edge earlier, because it takes
the synchronizer's output (``reset_entry``) directly rather than through the
reset tree, so that no beat is transferred at the edge at which the port
registers and the packet state take the reset. The configuration returns to ``m = 64``, ``n = 32``,
``nrhs = 1``, ``rho = +0``, the ingress starts in ``HUNT`` and a partly sent
result is abandoned.
