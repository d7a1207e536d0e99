Interface specification
=======================

``qrd_engine`` takes least-squares problems on a 128-bit AXI4-Stream ingress
and returns one result packet per problem on a 128-bit AXI4-Stream egress.
Everything runs on one clock, ``clk_core``, and the rules below count its
cycles. This note gives what is seen at the ports, enough to verify the
block from. The arithmetic is fixed in "Arithmetic and algorithm".

Ports
-----

=================  ===  =====  ===========================================
port               dir  width  function
=================  ===  =====  ===========================================
``clk_core``       in   1      core clock, 909 ps (5 ns in scan shift)
``rst_n``          in   1      reset, asynchronous, active low
``s_axis_tdata``   in   128    ingress data
``s_axis_tvalid``  in   1      ingress valid
``s_axis_tlast``   in   1      last beat of an ingress packet
``s_axis_tready``  out  1      ingress ready
``m_axis_tdata``   out  128    egress data
``m_axis_tvalid``  out  1      egress valid
``m_axis_tlast``   out  1      last beat of a result packet
``m_axis_tready``  in   1      egress ready
``sb_done``        out  1      one-cycle pulse, a result packet was taken
``sb_error``       out  1      high one cycle for each error (see Errors)
``scan_en``        in   1      scan shift enable, 0 in functional mode
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
=================  ===  =====  ===========================================

Every input and output is registered at the boundary. From release 1.1 on,
``m_axis_tdata`` passes one AND gate with the ``m_axis_tvalid`` register
after its own register, and it is zero when ``m_axis_tvalid`` is low. A
beat is transferred
in a cycle in which both ``tvalid`` and ``tready`` are high at the rising
edge of ``clk_core``. ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tlast`` never change while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. Either stream may be idle or stalled for any number
of cycles.

Packets
-------

Every ingress packet starts with a header beat. A header has its type in
bits [127:120], the signature 0xA73D51 in bits [119:96], and zeros in every
bit that its format marks reserved. On the ingress only types 0x01 and 0x02
are headers. A beat with the signature and zero reserved bits but another
type (0x81 included) is a beat that is not a header, as is a beat with any
other contents.

The ingress parses a beat as a header only where one is due, that is after
a reset and after the last beat of a packet. A data beat inside a packet is
never taken for a header. A data beat can still hold exactly the bits of a
header (words +0, +0, +0 and 0x02A73D51, a normal FP32 value, form a problem
header), so a data beat that arrives where a header is due is taken for one
if its bits match (see Reset).

====  ==============  ==============================================
type  packet          length
====  ==============  ==============================================
0x01  configuration   one beat, ``s_axis_tlast`` high
0x02  problem         the header and ``m * ceil(n / 4)`` data beats
0x81  result          egress only, see below
====  ==============  ==============================================

Configuration
~~~~~~~~~~~~~

==========  ====================================================
bits        field
==========  ====================================================
[31:0]      ``rho``, the rank tolerance (FP32, finite, sign bit 0)
[39:32]     ``m``, rows, 1 to 128
[47:40]     ``n``, columns including right-hand sides, 1 to 64
[55:48]     ``nrhs``, right-hand-side columns, 0 to ``n - 1``
[95:56]     reserved
==========  ====================================================

A configuration holds until the next valid one or a reset. After reset the
configuration is ``m = 64``, ``n = 32``, ``nrhs = 1`` and ``rho = +0``.
A configuration that arrives after a problem applies to the problems that
follow it, never to the one before it.

Problem
~~~~~~~

The header has bits [95:0] reserved. The data beats follow in row-major
order with ``ceil(n / 4)`` beats for each row. Beat ``b`` of row ``i``
carries columns ``4b`` to ``4b + 3``, column ``4b + e`` in bits
[32e + 31 : 32e]. In the last beat of a row the words for columns at or past
``n`` are ignored. The last data beat, and only that one, has
``s_axis_tlast`` high. Physical column ``j`` is input column ``j``. The first
``p = n - nrhs`` columns are pivoted and the rest are right-hand sides.

Result
~~~~~~

Each accepted problem gives one result packet: a header beat, then four
sections. Each section is a list of 32-bit words packed four to a beat, word
``w`` in bits [32(w mod 4) + 31 : 32(w mod 4)] of the section's beat
``floor(w / 4)``, and the last beat of a list is padded with zero words.

==========  ==================================================================================
bits        header field
==========  ==================================================================================
[7:0]       ``rank``
[8]         overflow flag ("Arithmetic and algorithm")
[9]         dropped flag (see below)
[15:10]     zero
[23:16]     lane count, the build's ``LANES``, 8 in release 2.0 (a four-lane build reports 4)
[31:24]     zero
[39:32]     ``m``
[47:40]     ``n``
[55:48]     ``nrhs``
[71:56]     sequence number: results sent before this one since reset, modulo 2^16 (0 for the first)
[95:72]     zero
[119:96]    signature 0xA73D51
[127:120]   type 0x81
==========  ==================================================================================

=====  ===================================  ============================
order  section                              beats
=====  ===================================  ============================
1      ``tau`` for steps 0 to rank-1        ``ceil(rank / 4)``
2      permutation, ``p`` entries           ``ceil(p / 16)``
3      ``R``, ``p`` columns                 ``p * ceil(rank / 4)``
4      ``Q^T b``, ``nrhs`` columns          ``nrhs * ceil(m / 4)``
=====  ===================================  ============================

* The permutation entry for logical column ``j`` is the physical column
  index in bits [8(j mod 16) + 7 : 8(j mod 16)] of beat ``floor(j / 16)``.
  Entries 0 to rank-1 are the pivots in step order, and the rest are the
  columns never chosen, in increasing physical order.
* ``R`` is sent by logical column ``j = 0 .. p-1``, each column as its own
  list of ``rank`` words, rows 0 to rank-1. Word ``i`` of column ``j`` is
  ``R(i, j)`` of physical column ``perm[j]``: 0 for ``i > j``, ``beta`` of
  step ``j`` for ``i = j``, and the stored element for ``i < j``.
* ``Q^T b`` is sent by right-hand side, each as its own list of ``m`` words,
  rows 0 to ``m - 1`` of the transformed column. Rows ``rank`` and above
  hold the residual.
* With rank 0 the ``tau`` and ``R`` sections are empty.

``m_axis_tlast`` is high on the last beat of the packet. ``sb_done`` pulses
once for each result packet, in the cycle after its last beat is transferred.

Dropped flag
~~~~~~~~~~~~

Header bit [9] tells a reader of the result whether ingress beats were
dropped since the result before it, because ``sb_error`` may reach an
interrupt controller that is masked while the engine is parked.
The bit is 1 when ``sb_error`` has been high in at least one cycle since the
previous result header was formed, or, for the first result after a reset,
since the internal reset ended. Otherwise it is 0. A reset clears the flag,
so the error that reports beats dropped after a reset sets it for the next
result.

A header is formed in the cycle in which its beat enters the egress queue,
which comes before the beat reaches ``m_axis_tdata``. In
that cycle the header takes the flag and the flag clears. If ``sb_error`` is
high in that same cycle, the flag is set again, so the error is reported with
the next result and never lost.

That case cannot occur. No ingress beat is taken while a problem is held (see
Flow control), ``sb_error`` rises no later than the eighth rising edge after
the edge that transfers the beat that shows an error (see Errors), and a
header is formed more than eight cycles after its problem's last data beat is
transferred. The RTL asserts that ``sb_error`` is never high in the cycle of a
header beat, and the testbench asserts at the ports that ``sb_error`` stays
low from the ninth cycle after a problem's last data beat until its result's
last beat is transferred.

At the ports the rule therefore reads: bit [9] of a result header is 1 exactly
when ``sb_error`` was high in a cycle after the transfer of the previous
result's last beat (or after the internal reset ended, for the first result
after a reset) and before this result's header beat is transferred.

=========================================================================  ============================
case                                                                       bit [9]
=========================================================================  ============================
an error of any kind before a problem                                      1
problems back to back with no error between them                           0
several errors before one problem                                          1, then 0 on the next result
a reset of the engine alone in mid-packet, the rest of the packet dropped  1 on the next result
a reset with nothing dropped after it                                      0
=========================================================================  ============================

Engines of releases before 1.5 send 0 in bit [9].

Flow control
------------

The engine holds one problem at a time. ``s_axis_tready`` is low while a
problem is factorized and its result sent, that is from the transfer of a
problem's last data beat to the transfer of its result's last beat.
Configuration packets are taken only while no problem is held, so a
configuration that follows a problem waits for that problem's result.

During a load the ingress takes up to one beat a cycle. For ``n`` of 12 or
less a row has at most three beats, and beat ``b`` of a row is taken no
earlier than four cycles after beat ``b`` of the row before. The engine
enforces this spacing with ``s_axis_tready``, because the initial norm of a
column is one FMA chain of four cycles.

Errors
------

Each error holds ``sb_error`` high for one cycle. It rises at one of the
eight rising edges after the edge that transfers the beat that shows the
error, and before the result of any later problem. The engine raises it at
the second of those edges. Every cycle in which ``sb_error`` is high is one
error, so errors in consecutive cycles (bad one-beat packets at full rate,
for example) keep it high for as many cycles. No error changes the
configuration or gives a result.

==============================================  ===============================
case                                            outcome
==============================================  ===============================
a beat that is not a header where one is due    dropped with every beat up to
                                                and including the next with
                                                ``s_axis_tlast``
configuration out of range or with              not applied, dropped up to its
``s_axis_tlast`` low                            last beat
problem header with ``s_axis_tlast`` high       dropped
``s_axis_tlast`` before the last data beat      the problem is dropped, and the
                                                next beat is a header
no ``s_axis_tlast`` on the last data beat       the problem is dropped up to the
                                                next beat with ``s_axis_tlast``
an infinity or NaN in a used data word          the problem is dropped up to its
                                                last beat
==============================================  ===============================

A packet raises at most one error. A subnormal data word is not an error and
is read as a zero of its sign.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and a registered reset tree, and every flop resets synchronously. It must be
held low for at least 64 cycles of a running ``clk_core``. Edges below are
rising edges of ``clk_core``.

* ``s_axis_tready`` is low from the third edge after ``rst_n`` falls, one
  edge before the reset reaches the ingress. The cycle between the third and
  the fourth edge is reset entry.
* Reset runs from the fourth edge after ``rst_n`` falls to the end of the
  internal reset. ``m_axis_tvalid``, ``sb_done`` and ``sb_error`` are low in
  reset, and from release 1.1 on ``m_axis_tdata`` is all zeros.
* The internal reset ends at the fourth edge after ``rst_n`` rises. From then
  on ``s_axis_tready`` can rise and the ingress is ready for a header. A beat
  offered in the first cycle after reset is taken as soon as
  ``s_axis_tready`` rises.
* A beat can still be transferred at the first, second and third edges after
  ``rst_n`` falls, and at none after them until the internal reset ends. The
  engine discards such a beat with the rest of its state, and an error that
  it shows may never raise ``sb_error``.
* A reset discards the held problem, the result being sent and the
  configuration. A result packet that was cut short is never resumed.
* After a reset the ingress drops every beat until a beat of header format,
  and raises ``sb_error`` once if it dropped any. A beat of header format is
  parsed as a header, as wherever one is due, so an out-of-range
  configuration, a configuration without ``s_axis_tlast`` or a problem header
  with ``s_axis_tlast`` raises its own error.
* The NoC's ends of both streams must take the engine's reset with it (see
  the integration notes). After a reset of the engine alone, a leftover data
  beat that holds the bits of a valid header is taken as one, so the engine
  can apply a configuration or load a problem that was never sent.
* SRAM contents are undefined after reset, and no result depends on them.

Scan
----

With ``scan_en`` high the flops form 16 chains from ``scan_in[c]`` to
``scan_out[c]``, shifted at up to 200 MHz with ``rst_n`` held high. Every
clock gate is enabled while ``scan_en`` is high. In functional mode
``scan_en`` must be 0.

Outputs outside a transfer
--------------------------

The table gives the value of each output in every cycle, transfer or not.
Edges are rising edges of ``clk_core``, and reset entry and reset are those
of section Reset.

=================  ==========================================================
output             value
=================  ==========================================================
``s_axis_tready``  Low in reset entry and in reset. High from the end of
                   reset until the first beat is taken. Low while a problem
                   is held, and high again from the second edge after the
                   edge that takes its result's last beat. With no problem
                   held, outside reset entry and reset, it is never low for
                   more than three cycles in a row.
``m_axis_tvalid``  Low during reset and whenever no problem is held, so it is
                   high only between the transfer of a problem's last data
                   beat and the transfer of its result's last beat.
``m_axis_tlast``   Low whenever ``m_axis_tvalid`` is low.
``m_axis_tdata``   All zeros during reset and whenever ``m_axis_tvalid`` is
                   low, from release 1.1 on. Release 1.0 leaves it undefined
                   while ``m_axis_tvalid`` is low, when it can also be unknown
                   in simulation. Before the first reset it is undefined in
                   both releases.
``sb_done``        Low during reset and in every cycle other than the one
                   after the transfer of a result's last beat.
``sb_error``       Low during reset and in every cycle other than the one
                   cycle of each error.
``scan_out``       No function while ``scan_en`` is low. The RTL ties it low,
                   and in a netlist with stitched chains each bit follows the
                   last flop of its chain, so it must be ignored.
=================  ==========================================================

Performance
-----------

The figures are for eight lanes, with problems of Gaussian data and one
right-hand side sent back to back and the egress always ready. A problem's
cycles run from its start to the start of the next.

* 64 by 32 (31 pivoted columns, ``rho = +0``): at most 15,000 cycles on the
  mean of back-to-back problems. A single problem's count varies with the
  lane imbalance that its pivot order leaves, and it can take more.
* 128 by 64: about 80,000 cycles on the mean. Single problems take about
  74,000 to 91,000 cycles, and means of four problems 79,400 to 83,300.
