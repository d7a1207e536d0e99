Plan of qrd_engine
==================

``qrd_engine`` factors one least-squares problem at a time by Householder QR
with column pivoting. A problem of ``m`` rows and ``n`` columns (``m`` up to
128, ``n`` up to 64) arrives on the ingress stream. The last ``nrhs``
columns are right-hand sides, and the first ``p = n - nrhs`` are pivoted.
The panel is held in sixteen single-port SRAMs spread over eight lanes,
each lane with one FP32 fused multiply-add. A reflector unit forms each
Householder vector, a norm and pivot unit keeps the column norms and picks
the next pivot, and a sequencer runs the steps. The result leaves on the
egress stream as one packet.

The block is one flat hard macro on ASAP7, signed off at 1.1 GHz (909 ps),
with one clock, ``clk_core``, and two modes, ``func`` and ``scan shift``
(``shift``).
The ports, packets and errors are specified in the "Interface
specification". The arithmetic and the order of every sum are fixed in
"Arithmetic and algorithm", and the reference model follows it bit for bit.

Units
-----

================  ===================  ====================================================
unit              module               contents
================  ===================  ====================================================
stream unit       ``qrd_stream``       header parse, configuration, load, egress packing
sequencer         ``qrd_sequencer``    steps and phases, enables, clock-gate enables
lane (x 8)        ``qrd_lane``         two panel SRAMs, one FMA, w and s registers
reflector         ``qrd_reflector``    v SRAM, update and square FMAs, divide and square root
norm and pivot    ``qrd_normpivot``    norm SRAM, downdate FMA, argmax, permutation, tau
================  ===================  ====================================================

The shared leaf modules are ``fp32_fma`` (four pipeline stages),
``fp32_divsqrt`` (digit recurrence, about 30 cycles an operation), the SRAM
wrappers ``sram_sp_256x64``, ``sram_sp_128x64`` and ``sram_1r1w_128x64``,
``clock_gate`` and ``sync_2ff``.

``LANES`` can be 8 or 4, because only those divide the sixteen panel SRAMs
evenly, and the sizing rule keeps whichever comes nearer the 85,000-cell
estimate. With register clock gating and area recovery in the flow,
synthesis at 909 ps gives 96,826 cells at eight lanes (22,649 registers,
26,595.2 um² with the macros), and it gave 68,625 cells at four lanes in
release 1.7 (17,005 registers). Eight lanes are 11,826 cells over the
estimate and four are 16,375 under, and 96,826 is below the 110,000 cells
that sign-off fits on one machine, so ``LANES`` is 8. The result header
reports the lane count.

Memories
--------

==============  ======================  =====  =============================================
instance        macro                   count  layout
==============  ======================  =====  =============================================
panel           ``fakeram_256x64``      16     lane l holds the columns j with j mod 8 = l
                                               in two macros, banks 0 and 1, with column j
                                               in bank j / 32; a word holds rows 2r and
                                               2r+1 of one column, so a macro holds four
                                               columns of 64 words
v store         ``fakeram7_128x64``     1      words 0 to 63 hold v, two elements a word;
                                               words 64 to 127 stage the next pivot column
norm store      ``fakeregfile_128x64``  1      word j holds r_j and n_j of column j; words
                                               64 to 127 hold beta and tau of each step
==============  ======================  =====  =============================================

The kit ships no usable model for these macros, so the project has its own
behavioural models with the LEF pin names. Their Liberty views are typical
only (218 ps clock to output, 50 ps setup and hold). Every timing figure
that involves a macro carries a 10% derate and is an estimate.

The panel macro has no write mask. A word is always written with both of
its rows, and during the load a lane holds the even row of each of its
columns until the odd row arrives.

The reflector reads the v store once for each row pair and takes the odd
row from the upper half of that word one or more cycles later, with staging
writes in between. The v store's read data must therefore hold from one read
to the next, through write cycles and cycles without an access. The macro
is a placeholder whose behaviour only the project's model states, and that
model holds its read data in this way. A memory whose output changes on a
write (to the old or to the written word), or is undefined while it is not
read, gives a wrong v for odd rows, and with it wrong R, Q^T b and tau or a
false overflow flag.

Step schedule
-------------

Lanes run in lockstep. In each phase a lane works through its remaining
columns one at a time, so a phase lasts ``c_k`` times its per-column length,
where ``c_k`` is the largest number of remaining columns that any one lane
holds at step ``k``. With ``r`` remaining columns spread evenly, ``c_k`` is
``ceil(r / 8)``, and it is larger where pivoting has taken more columns from
some lanes than from others. At step 0 of a 64 x 32 problem the 31 columns
other than the pivot give ``c_0 = 4``, so D takes 4 x 69 = 276 cycles and U
4 x 64 + 6 = 262.

=====  ===============  ==================================================  ======================
phase  unit             work                                                cycles
=====  ===============  ==================================================  ======================
D      lanes            w_j, s_j and R(k, j) of every remaining column      c_k (m - k + 5)
S      lanes, norm      downdates of the last slot, argmax, next pivot      about 31
U      lanes            update of rows k+1 to m-1, slots of even length     c_k (m - k) + 6
R      reflector        next pivot column, norm, square root, 1/(a - b)     overlaps U
=====  ===============  ==================================================  ======================

The downdate of each column is issued as soon as its dot product ends, and
the norm unit takes the eight lanes' downdates at the end of every slot, so
only the last slot's are left for S. The owner of the next pivot
streams that column first in U, unchanged from its SRAM, and the reflector
applies the step's update to it on the fly with the lanes' FMA operation, so
the bits are the same. After the last pivot element the reflector needs
about 76 cycles (norm drain and combine, square root, alpha - beta and the
divide for 1/(alpha - beta)) before the first v element. The tau divide runs
during D, which needs tau only at the end of its first column. U hides the
reflector only while ``c_k (m - k)`` exceeds about ``m - k + 76``, so it is
exposed in the last steps, where ``c_k`` is 2 or less.

The cycle model (see the model note) gives 12,835 cycles on average for the
throughput case (64 x 32, one right-hand side, Gaussian data, 200 seeds),
with a 99th percentile of 14,112 and a worst case of 14,372. The throughput
run of the testbench measures 13,807 cycles a problem, the mean of seven
back-to-back intervals (worst 14,439), against the goal of 15,000, a margin
of 8%. The RTL runs 6.3 to 8.5% above the model, because each step spends
about 60 cycles on fixed overhead where the model counts 37 (the three
drain slots of D alone take 27), and the unload takes two panel reads a
beat. A full 128 x 64 problem takes about 79,600 cycles in the model. The
work is set by the FMA count, the sum over k of 2 c_k (m - k). Pivoting
leaves the lanes unevenly loaded, and the widest lane costs about 1,600
cycles a problem in the model against an even share of ``ceil(r / 8)``
columns a lane.

Pivot turnaround
----------------

The turnaround runs from the last downdated norm leaving the norm FMA to
the first pivot-column element at the reflector input register. It must be
at most 8 cycles, because every step waits on it. The RTL takes 6:

=====  ==================================================================
cycle  event
=====  ==================================================================
0      the last downdated (or recomputed) norm at the norm FMA output
1      the argmax and the pivot register settle
2      the sequencer's command register selects the pivot column
3      the owner lane's input register, SRAM read enabled
4      SRAM read data through the eight-way gather AND-OR
5      the gather register at the spine edge
6      the reflector input register
=====  ==================================================================

When a downdate crosses the recompute threshold, the step takes the serial
path. The running argmax keeps the unflagged columns, U updates every
remaining column, the owners recompute the flagged norms, and each
recomputed norm is folded into the argmax as it is written. A recomputed
norm is the last norm that such a step writes, so the count starts there and
is 6 cycles on both paths.

Two rules of the step schedule keep the last downdate at the end of D. The
end of D's norm events goes out with the last slot's R(k, j) event, and the
norm unit reads only the lanes whose column is still pivoted, so nothing
trails the last norm. And each lane takes its highest column first in D, so
right-hand sides lead and a pivoted column fills the phase's last slot even
with more right-hand sides than lanes. Without the second rule, 128 x 64
with 62 right-hand sides waited 558 cycles at eight lanes (design review,
TR-1). An assertion in the RTL holds the bound from the last norm written,
and the project's turnaround check measures it over the throughput and
recompute runs and a run of problems with 9 to 24 right-hand sides.

Clocks, reset and modes
-----------------------

``clk_core`` is the only clock. In ``func`` it runs at 909 ps with
``scan_en`` at 0, and in ``shift`` at 5 ns with ``scan_en`` at 1 and
``rst_n`` held high. Scan is full, with 16 balanced chains. The scan ports
stand in the RTL with their outputs tied low until the chains are stitched
after placement.

The clock is gated at two levels:

==========  ==========================  ==============================  ==============================
level       cell                        gates                           enable
==========  ==========================  ==============================  ==============================
unit        ``ICGx1``, in the RTL       10: each of the eight lanes,    ``busy`` or the internal reset
                                        the reflector, the norm and
                                        pivot unit
register    ``ICGx2_ASAP7_75t_L``,      one for each register group     the group's load enable
            made by synthesis           with a load enable, 4 to 8
                                        bits a gate
==========  ==========================  ==============================  ==============================

* The unit gates stand in one row near the clock pin, in the south band.
  With no problem held, all ten are off, and they set the idle power.
* A register gate replaces the recirculating multiplexer of a register
  group and stands among its flops.
* A group whose enable is high in 75% or more of the throughput run's
  cycles keeps its multiplexer, because a gate of eight bits costs about
  as much clock energy as two flops. These are the lanes' FMA pipeline,
  operand, tag and update registers, the egress data and per-packet
  registers, the reflector's ``v_out`` and the sequencer's ``cycle`` and
  ``remaining``. Groups of fewer than 4 bits keep theirs too.
* Every gate takes ``scan_en`` on its test enable, so scan shift clocks
  every flop. The register gates get it at the scan swap.
* The memories' clock pins have no gate. The macros gate their own clock
  with their chip enable.

``rst_n`` passes the two-stage synchronizer and a registered, replicated
reset tree. Every flop that has a reset takes it synchronously, because
ASAP7's scan flops have no reset pin. The ten unit gates are therefore
forced on while the internal reset is active, and so is the gate of every
register group with a reset, whose enable includes the reset. The gate of a
group without a reset follows its load condition during reset. For example,
a lane's ``history_local`` follows ``stage0_slot_start``, which is held at 0
in reset, so it keeps its start value until it is first written. Every such
register is written before it is read, as it was with the multiplexer. The
minimum reset length of 64 cycles covers the synchronizer (2 cycles), the
reset tree (2), the gate enables (1), and the longest iteration, the divide
and square root (about 30), with margin.

Both modes' constraints hold the slew at every pin of the clock tree to
80 ps (``set_max_transition -clock_path``), and the tree is built to meet it
at SS. A leaf drives at most 16 sinks within 20 um. Each memory clock pin
has a buffer of its own, fed from the net above the nearest register leaf
and placed halfway between that leaf and the pin. The eight-lane netlist has
22,649 registers against 17,005 at four lanes, a third more to clock on a
die 21 um wider, and the limits stay: register skew 60 ps, insertion delay
380 ps and 80 ps of slew at every pin of the tree, read at SS on the
extracted layout by the project's clock tree check. The tree is built to
40 ps of slew, and on the release 2.1 layout the register and memory clock
pins spread over 54.8 ps at SS, the latest insertion is 304.3 ps and the
worst slew at a pin of the tree 61.1 ps.

The load never stalls the lanes. An empty ingress cycle is a bubble in the
lane pipelines, so the row spacing of the initial norm chains counts cycles
in which the lanes advance. During the unload the stream unit issues a read
only when its egress buffer has room for the answer, so egress backpressure
never reaches the lanes.

Speed grades
------------

Since release 2.0 the engine has one speed grade, 1.1 GHz (909 ps), at the
sign-off level ``qrd_engine``. The 1.2 GHz grade of release 1.7 (level
``qrd_engine_1200mhz``, 833 ps) is retired with the four-lane configuration,
because the eight-lane outline and memories do not fit its locked die and
power. Release 1.7 at four lanes, with both grades, rebuilds from commit
2e852cc.

The flow synthesizes and closes the layout at 909 ps (``SYNTH_PERIOD`` and
``FLOW_PERIOD`` in the flow's settings), because the outline was sized from
the 909 ps netlist. The functional constraints take their period from the
variable ``PERIOD``, which the level sets in its ``func`` mode. Placement
and repair may use SLVT beside LVT and RVT, and each repair swaps threshold
flavours before it sizes or buffers, because the kit's flavours share their
footprints and the outline is fixed.

Power
-----

The block must draw at most 170 mW at TT with the throughput run's
activity, and its idle standard-cell power must stay under 15% of the
full-load figure. Sign-off adds 3 mW for each of the 18 memories to their
Liberty power. Every figure is an estimate, because the memories have
typical-only models.

The goal keeps the four-lane budget's energy per problem:

* The memories take 112.6 mW at either lane count. Their Liberty power
  (58.6 mW) is drawn on every clock edge, whether or not a macro is
  accessed, and the other 54 mW is the fixed 3 mW a macro.
* The four-lane budget of 150 mW left 37.4 mW for the standard cells. At the
  same energy per problem their power scales with the throughput, by
  21,159 / 13,787 = 1.535, to 57.4 mW, so the goal is 112.6 + 57.4 = 170 mW.
* The same scaling takes the standard cells of release 1.7 (33.3 mW at
  909 ps) to about 51 mW, so we expect the block to draw about 164 mW. The
  average power density falls by about 5%, because the die grows faster
  than the power.

Sign-off gives the release 2.1 layout 158.32 mW at TT on the throughput
run, against the goal of 170 mW and the estimate of about 164 mW: 112.72 mW
in the memories and 45.6 mW in the standard cells (11.77 mW in the clock
network, 19.45 mW sequential and 14.38 mW combinational). Idle, with the
clock running and no problem loaded, the standard cells draw 7.06% of their
full-load power (the project's idle check, an estimate).

Floorplan
---------

The floorplan note gives the outline, the spine and lane-pair widths, the
lanes' zones, the pin order and the power grid, derived from the measured
cell area.

The outline is derived at the starting utilization of 63% from the
eight-lane netlist synthesized at 909 ps, and frozen with it, since the lane
count is the whole RTL change of release 2.0. The die is 256.068 x
171.450 um (43,903 um², 1.49 to 1, wide side south), against 235.062 x
157.410 um at four lanes, and the locked die-area goal is 43,903.0 um².

* The lanes stand in four pairs, two pairs on each side of a central
  spine, lanes 0 to 3 to the west and 4 to 7 to the east. Each lane owns
  one macro column of its pair, with its two panel macros (banks 0 and 1)
  stacked at the north end, and the rows below that column with its half of
  the pair's channel. The two lanes of a pair are mirrored so that both
  lanes' SRAM pins face the shared channel, which holds the SRAM interface,
  the hold buffers and the taps.
* Each lane's logic is fenced in its zone during global placement, and the
  stream unit is fenced over the pin field in the same way.
* The shared units take a band along the south edge and the spine. The
  stream unit sits over the pin field, the sequencer and the clock gates
  near the clock pin, the reflector below the v store at the top of the
  spine, and the norm and pivot unit around the norm store, which stands at
  the spine's west edge level with the lowest panel memories.
* Every pin is on the south edge, centred under the spine, and every port
  register stands over its pin.
* Signals route on M1 to M7. M8 and M9 carry the power grid.
* Clusters of spare cells stand in every region, so that no standard cell is
  more than 20 um from one, for metal-only ECOs (floorplan note, Spare
  cells).

The floorplan takes the outline as frozen (``OUTLINE`` in the flow's
settings), and the floorplan and utilization checks hold the die to it. The
floorplan step stops when a netlist fills the frozen core past 63.5%, or
when a lane's zone or a shared zone would be more than 65% full.

Sizes and margins
-----------------

* Input ports: the period less the 410 ps input delay and 27 ps of setup
  uncertainty leaves 472 ps, less the 5% derate, for the pin to its port
  register.
* Output ports: the same 472 ps from the port register's clock to the pin.
  The sideband's 450 ps leaves 432 ps. The egress data spend part of it on
  the valid signal's fanout and an AND gate.
* Broadcast: v, the update scale, the command and the pivot select are
  registered in the spine and again in each lane, so every broadcast net
  drives eight lane input registers, twice as many as at four lanes. The
  die is 21 um wider than at four lanes, so the farthest lane lies about
  10 um farther from the spine.
* Lane enables: each lane registers its own copy of ``busy``, which
  enables its FMA and the chip enables of its two panel macros, so eight
  copies drive the sixteen panel enables. ``busy`` ORed with the internal
  reset enables the ten unit gates, eight of them the lanes'.
* Unit gate enables: a gate near the root sees the clock about 250 ps
  before the leaf registers, so an enable launched at a leaf has about
  909 - 250 - 27 - 45 (derate) = 587 ps, of which the gate's own setup
  takes some 30 ps.
* Register gate enables: a register gate's ``GCLK`` leads its flops by 22
  to 33 ps at SS, and its enable setup is 52 to 60 ps against 20 to 25 ps at
  a flop's data pin. An enable path therefore has 45 to 65 ps less than the
  multiplexer path that it replaces.
* Register gate size: an ``ICGx2`` drives eight flop clock pins and their
  wire (about 6 fF) within 40 ps at SS, so a gate holds at most eight bits
  and seldom needs a buffer behind it. An ``ICGx1`` gives 70 ps at that
  load, above the 64 ps that the tree builder aims at for the 80 ps limit.
* Clock-path slew: 80 ps is 8.8% of the period.

The project's gate enable report gives the setup slack of each kind of
enable at SS. On the release 2.1 layout the worst register gate's enable
has +72.0 ps (a norm unit gate, from the result register of the norm unit's
FMA) and the worst unit gate's +218.1 ps (lane 0, from the sequencer's
``busy``).

No enable comes from a port. The egress queue's read pointer keeps its
multiplexer, because an enable is timed against the gate's own clock pin, which the tree
reaches ahead of the gate's registers, so a port's budget there would move with the tree
(flow note, Enables and the broadcast).
