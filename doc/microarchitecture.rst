Microarchitecture of the compute core
=====================================

The core is the sequencer, the lanes, the reflector unit and the norm and
pivot unit inside ``qrd_engine``. The sequencer is the only unit with a step
schedule. Every cycle it registers one command (which row or which gap
operation, which slot, which phase), and every other unit acts on that
command at a fixed delay. The lanes see the command one cycle after the
sequencer, through their own input registers. The reflector and the norm
unit sit in the spine and take the sequencer's register directly, one cycle
earlier, so they can start SRAM reads and the v stream ahead of the lanes.

Every FMA takes its operands straight from flops, because the first stage of
``fp32_fma`` is deep. Only the feedback of a running sum reaches the addend
input through one AND-OR gate, with one select flop per bit. The lane
pipeline is therefore: command (stage 0, SRAM read), read data (stage 1),
operand formation (stage 2), operand registers (stage 3), four FMA stages.

Step schedule
-------------

In the cycle counts below, ``N`` is the number of rows summed in the phase,
``W`` the number of panel words from row ``k`` to row ``m - 1``, ``c`` the
largest number of columns that one lane works on in the phase, and ``L`` the
lane count, 8.

=========  ==========================================  =======================================
phase      work                                         cycles
=========  ==========================================  =======================================
load       beats into the panel, initial norm chains    one a beat, never stalled
norms      initial norms to the norm store, argmax      9 per group of 8 columns, then the
                                                        threshold (12)
pivot      pivot column to the reflector, no update     ``2W`` (step 0 and after a recompute)
lead       reflector starts the first slot's v          8, overlapping the tail of U
D          dot products, ``s_j``, ``R(k, j)``           ``c (max(N, 4) + 5) + 27``
S          last downdates, argmax                       about 16, no commands issued
U          rank-one update, next pivot to reflector     ``c 2W``, then 9 or more before D
recompute  flagged norms from the updated columns       ``c (max(N, 4) + 5) + 9``
=========  ==========================================  =======================================

A D slot issues its column's rows ``k`` to ``m - 1``, one FMA a cycle, into
four partial sums. Because the FMA has four stages and the rows go out on
consecutive cycles, the FMA output in the cycle before row ``i`` is issued is
exactly the partial sum of row ``i - 4``. The partial sums need no registers
until the last four rows come out. The five gap cycles at the end of slot
``s`` issue, in order:

======  =========================================  ==========================
gap     operation                                  column
======  =========================================  ==========================
1       ``w_j = add(add(P0, P1), add(P2, P3))``    slot ``s - 1``
2       ``s_j = mul(tau, w_j)``                    slot ``s - 2``
3       ``R(k, j) = fma(neg(s_j), 1, a(k, j))``    slot ``s - 3``
4       the pair sum whose partial sums settled    slot ``s``
5       the other pair sum                         slot ``s``
======  =========================================  ==========================

The pair sums are ordered so that the partial sum of the last row is read in
gap 5, in the cycle it leaves the FMA (a bypass). Three drain slots of 9
cycles after the last column finish the chain. The first needs 9 cycles for
the final add. The other two are ``L + 1`` cycles long, the shortest slot in
which the norm unit, reading one lane a cycle, takes every lane's
``R(k, j)`` before the next slot replaces it. A column slot is never shorter
than 9 cycles, which covers both needs at eight lanes, so the final add of
slot ``s - 1`` finds both pair sums and the norm unit has read all eight
lanes' ``R(k, j)`` in time. ``a(k, j)`` is kept from the first row of each
slot for three slots.
The first ``s_j`` of a step waits for ``tau`` (the sequencer holds its
counters at gap 2), which happens only in the short steps at the end.

A U slot reads ``W`` words of the column, one every second cycle, and updates
both rows of every word. Rows outside ``k`` to ``m - 1`` take
``fma(-0, +0, a)``, which returns ``a`` unchanged, so every word is written
whole. Reads fall on odd edges of the slot and writes on even edges (the
updated word leaves a write register nine cycles after its odd row was
commanded), and a slot is always even. The last write of U lands nine cycles
after a lane sees the last U command, and the first read of D one cycle
after that.

After the last downdate the argmax holds the next pivot. The owner lane takes
that column first in U, and the reflector applies the step's update to it
with its own FMA while it accumulates the new squared norm. The update scale
of the pivot travels with its ``R(k, j)`` to the norm unit, which keeps it
next to the running argmax. When any downdate falls below the recompute
threshold, U runs without the pivot, the flagged norms are recomputed from
rows ``k + 1`` on, and the pivot column is then streamed without an update.

The reflector needs 85 cycles from the last pivot element to ``v`` being
ready: the last square (5), the combine (11), the square root (28), both
differences (6), the reciprocal (28) and the hand-offs. The divide for
``tau`` runs during D. With one column left per lane the reflector is exposed
for about 85 cycles a step.

Measured cycles
~~~~~~~~~~~~~~~

These figures come from the testbench's throughput run (``test=workload``)
on the RTL in Verilator, with the project's macro models: eight 64 by 32
problems with one right-hand side and Gaussian data, sent back to back with
the egress always ready. The mean of the seven intervals between results is
13,807 cycles (``FIGURE problem_cycles``) and the longest is 14,439, against
the goal of 15,000. Each interval lies 6.3 to 8.5% above the cycle model's
prediction for its problem. Most of the excess is fixed cost a step, the
three drain slots of D among it (27 cycles), and the unload of a 64 by 32
result of rank 31 takes 494 cycles (stream unit note, Egress packing order),
because two 64-bit panel words make one 128-bit beat. The cycle model gives
about 79,600 cycles for a 128 by 64 problem with one right-hand side.

Memories
--------

====================  =============  ================================================
store                 macro          word and address
====================  =============  ================================================
panel, lane ``l``     2 ×            local column ``lc = j / 8`` of column ``j``
                      256x64         (``j mod 8 = l``) sits in bank ``lc / 4`` (0 or
                                     1) at addresses ``64 (lc mod 4) + r``. Word ``r``
                                     holds row ``2r`` in bits [31:0] and ``2r + 1`` in
                                     [63:32]. Rows past ``m - 1`` hold +0.
v store               128x64         words 0 to 63: ``v`` by row pair, same packing.
                                     Words 64 to 127: the next pivot column, updated.
norm store            128x64 1R1W    word ``j``: {``r_j``, ``n_j``}. Word ``64 + k``:
                                     {``beta_k``, ``tau_k``}.
====================  =============  ================================================

Beat ``b`` of a row carries the columns ``4b`` to ``4b + 3``. They belong to
lanes 0 to 3 when ``b`` is even and to lanes 4 to 7 when ``b`` is odd, so
four lanes take one word each from a beat and the other four let it pass.
Lanes ``e`` and ``e + 4`` share word ``e`` of the load bus, and ``load_mine``
in ``qrd_engine`` chooses between them by bit 0 of the beat number and drops
columns at or past ``n``. A lane thus takes at most one word a beat, one
operation of its initial norm chains.

During the load a lane keeps the even row of each column in its scale
register of that column and writes the word when the odd row arrives (or at
once for the last row of an odd ``m``). The load never reads a panel macro.

The v store is single-ported. In U it serves one broadcast read every second
cycle and, in the first slot, one staging write of the pivot column on the
other parity. In the first D slot it serves the pivot-column reads for the
``v`` multiplies and the ``v`` writes, again on opposite parities, and the
first slot's ``v`` goes to the lanes straight from the FMA. Later slots read
``v`` back. The norm store takes one downdate or norm write a cycle, and the
per-step {``beta``, ``tau``} word waits for a free write cycle.

Pivot turnaround
----------------

The path from the last norm of a step to the reflector is six cycles, two
inside the limit of 8:

=====  ================================================================
cycle  event
=====  ================================================================
0      the last downdated (or recomputed) norm at the norm FMA output
1      argmax and ``pivot_valid`` registered
2      the first U (or pivot stream) command, with the pivot column,
       in the sequencer's command register
3      the owner lane's input register, SRAM read enabled
4      SRAM read data through the eight-way gather AND-OR
5      the gather register at the spine edge
6      the reflector's input register
=====  ================================================================

The count holds only if nothing trails the last norm. The sequencer sends
the end of D's norm events (``cmd_norms_end``) with the last slot's R(k, j)
event, in the slot's gap 3 rather than at its end, and the norm unit scans
only the lanes whose column is pivoted and not yet chosen. Each lane picks
its highest column first in D and its lowest first in U and recompute, so
right-hand sides lead in D and a pivoted column fills every widest lane's
last slot. The assertion ``pivot_turnaround`` in ``qrd_engine`` checks, four
cycles after each commit of a step after step 0, that the first pivot
element finds a norm written within the 8 cycles before it. Step 0 has no
downdate and is not counted.

Broadcast and gather
--------------------

=====================  =========================================  ============
signal                 path                                       registers
=====================  =========================================  ============
command, step, masks   sequencer register, lane input register    2
``busy``               sequencer register, lane input register    2
``v``                  reflector ``v_out``, lane input register   2
``tau``                reflector register, lane input register    2
load word              stream output, lane input register         2
gather                 lane SRAM data, AND-OR, spine register     1
norm results           lane register, 8:1 scan, norm unit entry   2
unload response        spine register, response register          2
=====================  =========================================  ============

Every broadcast reaches the input registers of eight lanes. Each lane keeps
its own registered copy of ``busy``, which enables its FMA and its two panel
macros, so eight copies drive the sixteen panel enables. A lane drives its
gather word only as owner, so the eight lanes are combined with an AND-OR.
The norm unit reads the lanes' results in the cycles after each result
slot, lowest lane first, skipping lanes without a result. The unload latency
is 4 cycles (``UNLOAD_LATENCY``).

Enables and clock gates
-----------------------

The clock is gated at two levels. The unit gates of the RTL stop whole
units between problems, and from release 1.2 synthesis adds register gates
below them in place of the register groups' load multiplexers.

Unit gates
~~~~~~~~~~

Each lane, the reflector and the norm unit have a clock gate
(``clock_gate``, an ``ICGx1``) in ``qrd_engine``, ten in all. The enable is ``busy`` from the sequencer, ORed with the
internal reset, and the test enable is ``scan_en``. ``busy`` rises in the
cycle after ``load_start`` and falls in the cycle after ``result_taken``, so
every gate is off while no problem is held. Both terms are flop outputs, so
the enable settles early in the cycle and reaches the gate's latch before the
low phase. A load beat offered in the first cycle after ``load_start`` is
caught at the next gated edge. Inside a lane, the registered copy of ``busy``
enables the FMA and the SRAMs. The load and the unload are never stalled,
because the stream unit paces both.

Register gates
~~~~~~~~~~~~~~

Synthesis turns the load enable of a register group into an
``ICGx2_ASAP7_75t_L`` in place of the group's recirculating multiplexer. The
gate's enable is the group's load condition, the signal that selected the
multiplexer before, so the registers load in the same cycles. A gate clocks
four to eight flops of one enable and stands among them. It is clocked from
the free tree or from the tree behind a unit gate, and it is a sink of the
clock tree like a flop.

Groups whose enable is high in 75% or more of the throughput run's cycles,
and groups of fewer than 4 bits, keep their multiplexer
(``CLOCK_GATE_EXCEPT`` in the flow's settings):

=======================================  ===========
registers                                unit
=======================================  ===========
``u_fma`` pipeline, ``operand_*``,       each lane
``tag_*``, ``update_*``
egress data, per-packet registers        stream unit
``v_out``                                reflector
``cycle``, ``remaining``                 sequencer
every group of fewer than 4 bits         every unit
=======================================  ===========

The lanes' groups load whenever the lane's copy of ``busy`` is high.

Every other group with a load enable is gated.

Most enables are decoded from registered control in the gate's own unit.
The sequencer's commands reach a lane registered in the spine and again in
the lane, and the lane decodes its enables from those copies. Two enables
are not decoded from registers alone:

* the norm unit's ``best_*`` registers load on the one-cycle argmax compare,
* the egress queue's read pointer loads on ``m_axis_tready``, an input with
  410 ps of input delay.

The norm unit's registers keep their gate, because its enable meets the
gate's setup at SS with margin. The read pointer keeps its multiplexer from
release 1.6, since no input port may reach a gate's enable (flow note,
Enables and the broadcast). The queue's count takes the same pop. Both of
its next values are formed from the push, and the pop only selects one,
because it comes from ``m_axis_tready`` late in the cycle. The count moves
in the same cycles either way (stream unit note, Unload scheduling and the
beat queue). The enable budget and the slack of each kind of enable are
given in the plan, section Sizes and margins.

Synthesis ties each register gate's test enable low, and the scan swap moves
it to ``scan_en`` together with the flops' own scan enables. In scan shift
every gate is on and every flop shifts.

During reset a register gate follows its enable:

* A group with a synchronous reset has the reset in its load condition, so
  its gate is on in reset and the reset reaches every flop.
* A group without a reset has a gate that follows its load condition. A
  lane's ``history_local`` follows ``stage0_slot_start``, which is held at
  0 in reset, so ``history_local`` keeps its start value until the first
  slot starts. Such a register is always written before it is read, as with
  the multiplexer.

The memories' clock pins have no gate. The macros gate their own clock with
their chip enable.

Reset
-----

``rst_n`` passes ``u_reset_sync`` and one level of registers, one copy per
unit (the stream unit, the sequencer, each lane, the reflector, the norm
unit, the unit clock gates and the top's own flops). The internal reset is
asserted at the third rising edge after ``rst_n`` falls and released at the
third after it rises.

The reset forces on the ten unit gates and the register gates of every
group with a reset. The gates of other groups follow their load condition
(see Register gates).

The minimum reset length for the core is five cycles: two for the
synchronizer, one for the reset tree, one for the forced enables to pass the
gates' latches, and one gated edge that resets every flop that has a reset.
Work in flight needs no time to drain. Every valid bit, tag and state
register is reset, so the FMA pipelines and the divider's iteration are
discarded rather than waited for. The 64-cycle minimum of the interface
covers this with room to spare. Datapath registers that are always written
before use (operands, partial sums, the per-column arrays, a lane's
``history_local``) have no reset and can hold unknown values until they
are first written.

Registers and state
-------------------

==========================  ===========  ===============================================
register                    unit         use
==========================  ===========  ===============================================
``state``                   sequencer    phase (16 states)
``slot``, ``cycle``         sequencer    slot index and row offset in the phase
``remaining``               sequencer    cycles left in the slot, for the gap positions
``step``                    sequencer    ``k``
``cmd_*``                   sequencer    the command of the cycle
``todo``                    lane         columns still to come in the phase
``history_*``               lane         columns of the last four slots
``scale``                   lane         ``s_j`` per column (even rows during the load)
``norm_sum``                lane         initial norm chain per column
``first_element``           lane         ``a(k, j)`` of the last four slots
``partial``                 lane         the four partial sums of the slot
``tag_*``                   lane         what each FMA result is and where it goes
``state``                   reflector    stream, combine, root, differences, divides
``alpha``, ``beta``         reflector    of the step being prepared
``reciprocal``, ``tau``     reflector    ``rinv`` and ``tau``
``best_*``                  norm unit    running argmax (value, column, update scale)
``flagged``, ``chosen``     norm unit    recompute flags, chosen pivots (64 each)
``permutation``             norm unit    64 physical indices
``threshold``               norm unit    ``t``, computed once per problem
==========================  ===========  ===============================================

What was checked
----------------

The RTL was run in simulation against the reference model, bit for bit: 40
random shapes and kinds of data, shapes from 1 by 1 to 128 by 64, odd and
even ``m``, narrow problems, ``m`` below ``p``, rank deficiency, recomputes at
step 0 and later steps, a zero column, and overflow to infinity and NaN. The
testbench's twelve runs pass at eight lanes, with 13,807 cycles a problem in
the throughput run. Four lanes are run by the unit bench ``lanes4`` alone,
on 39 problems, most of them shapes in which the step can advance in the
cycle after the last U command (verification plan, Unit benches). The SRAM
wrappers' collision assertions and the turnaround assertion were active
in every run. The turnaround assertion was seen to fire on a copy of the
reflector with its input delayed by three cycles, and to hold with a delay
of two. The four-state simulator gives the same results from an unknown
start, and from random start states. The collision assertions start on the
edge after the first one that sees the unit's reset, because before that the
flops that drive the enables hold whatever the start gave them. Each was seen
to fire on a real collision after reset in the SRAM unit bench.

Synthesis at 909 ps gives 96,826 cells at eight lanes, 22,649 of them
registers, below the 110,000 cells that sign-off fits on one machine.
