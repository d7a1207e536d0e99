Plan of qrd_engine
==================

``qrd_engine`` factors one least-squares problem at a time by Householder QR
with column pivoting. A problem of ``m`` rows and ``n`` columns (``m`` up to
128, ``n`` up to 64) arrives on the ingress stream. The last ``nrhs``
columns are right-hand sides, and the first ``p = n - nrhs`` are pivoted.
The panel is held in sixteen single-port SRAMs spread over ``LANES`` lanes,
each lane with one FP32 fused multiply-add. A reflector unit forms each
Householder vector, a norm and pivot unit keeps the column norms and picks
the next pivot, and a sequencer runs the steps. The result leaves on the
egress stream as one packet.

The block is one flat hard macro on ASAP7 at 1.1 GHz (909 ps), with one
clock, ``clk_core``, and two modes, ``func`` and ``scan shift`` (``shift``).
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
lane (x LANES)    ``qrd_lane``         16/LANES panel SRAMs, one FMA, w and s registers
reflector         ``qrd_reflector``    v SRAM, update and square FMAs, divide and square root
norm and pivot    ``qrd_normpivot``    norm SRAM, downdate FMA, argmax, permutation, tau
================  ===================  ====================================================

The shared leaf modules are ``fp32_fma`` (four pipeline stages),
``fp32_divsqrt`` (digit recurrence, about 30 cycles an operation), the SRAM
wrappers ``sram_sp_256x64``, ``sram_sp_128x64`` and ``sram_1r1w_128x64``,
``clock_gate`` and ``sync_2ff``.

``LANES`` is 8 or 4, because only those divide the sixteen panel SRAMs
evenly. The first synthesis at eight lanes decided it, by keeping whichever
of the two comes nearer 85,000 cells. Eight lanes gave 123,833 cells, above
the 110,000 that sign-off fits on one machine, and four gave 90,363, so
``LANES`` is 4 (84,391 cells at RTL freeze). The result header reports the
lane count.

Memories
--------

==============  ======================  =====  =============================================
instance        macro                   count  layout
==============  ======================  =====  =============================================
panel           ``fakeram_256x64``      16     lane l holds columns j with j mod LANES = l;
                                               a word holds rows 2r and 2r+1 of one column,
                                               so a macro holds four columns of 64 words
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

Step schedule
-------------

Lanes run in lockstep. In each phase a lane works through its remaining
columns one at a time, so a phase lasts ``c_k`` times its per-column length,
where ``c_k`` is the largest number of remaining columns that any one lane
holds at step ``k``.

=====  ===============  ==================================================  ======================
phase  unit             work                                                cycles
=====  ===============  ==================================================  ======================
D      lanes            w_j, s_j and R(k, j) of every remaining column      c_k (m - k + 5)
S      lanes, norm      downdates of the last slot, argmax, next pivot      about 31
U      lanes            update of rows k+1 to m-1, slots of even length     c_k (m - k) + 6
R      reflector        next pivot column, norm, square root, 1/(a - b)     overlaps U
=====  ===============  ==================================================  ======================

The downdate of each column is issued as soon as its dot product ends, so
only the last slot's downdates are left for S. The owner of the next pivot
streams that column first in U, unchanged from its SRAM, and the reflector
applies the step's update to it on the fly with the lanes' FMA operation, so
the bits are the same. After the last pivot element the reflector needs
about 76 cycles (norm drain and combine, square root, alpha - beta and the
divide for 1/(alpha - beta)) before the first v element. The tau divide runs
during D, which needs tau only at the end of its first column.

The cycle model (see the model note) gives 12,835 cycles on average for the
throughput case (64 x 32, one right-hand side, Gaussian data) at eight
lanes, with a 99th percentile of 14,112, against the goal of 15,000. At four
lanes it gives 20,142 on average against 22,000. The RTL runs 2 to 3% above
the model at four lanes, because each step spends about 52 cycles on fixed
overhead where the model counts 37, and the unload takes two panel reads a
beat. The throughput run measures 21,159 cycles on average over seven
back-to-back problems (worst single interval 22,410). A full 128 x 64 problem
takes about 79,600 cycles at eight lanes. The work is set by the FMA count,
the sum over k of 2 c_k (m - k), and pivoting leaves the lanes unevenly
loaded by 10 to 20%.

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
4      SRAM read data through the gather AND-OR
5      the gather register at the spine edge
6      the reflector input register
=====  ==================================================================

When a downdate crosses the recompute threshold, the step takes the serial
path. The running argmax keeps the unflagged columns, U updates every
remaining column, the owners recompute the flagged norms, and each
recomputed norm is folded into the argmax as it is written. A recomputed
norm is the last norm that such a step writes, so the count starts there and
is 6 cycles on both paths. An assertion in the RTL holds the bound, and the
project's turnaround check measures it over the throughput and recompute
runs.

Clocks, reset and modes
-----------------------

``clk_core`` is the only clock: 909 ps in ``func`` with ``scan_en`` at 0,
and 5 ns in ``shift`` with ``scan_en`` at 1 and ``rst_n`` held high. Scan is
full, with 16 balanced chains. The scan ports stand in the RTL with their
outputs tied low until the chains are stitched after placement.

``rst_n`` passes the two-stage synchronizer and a registered, replicated
reset tree. Every flop that has a reset takes it synchronously, because
ASAP7's scan flops have no reset pin, so every clock gate is forced on while
the internal reset is active. The minimum reset length of 64 cycles covers
the synchronizer (2 cycles), the reset tree (2), the gate enables (1), and
the longest iteration, the divide and square root (about 30), with margin.

Each lane, the reflector and the norm and pivot unit have a clock gate near
the clock root in the spine. With no problem held, all of them are off,
which keeps idle power under 15% of full-load standard-cell power. The
gates take ``scan_en`` on their test enable.

The load never stalls the lanes. An empty ingress cycle is a bubble in the
lane pipelines, so the row spacing of the initial norm chains counts cycles
in which the lanes advance. During the unload the stream unit issues a read
only when its egress buffer has room for the answer, so egress backpressure
never reaches the lanes.

Floorplan
---------

The floorplan note gives the outline, the spine and lane-pair widths, the
pin order and the power grid, derived from the measured cell area.

The outline was fixed at RTL freeze from the synthesis of that RTL at four
lanes (84,391 cells, 11,865 um² of standard cells and 11,878 um² of macros),
at the starting utilization of 63%:

=============  =========================
item           size
=============  =========================
die            240.948 x 161.460 um
core           238.248 x 158.760 um
aspect         1.49 to 1, wide side south
die area       38,903 um²
=============  =========================

* A central spine about 40 um wide holds the shared units. The stream unit
  sits at its south end over the pin field, with the sequencer and the clock
  gates above it, the reflector and the v store at mid-height, and the norm
  and pivot unit with the norm store north of that.
* Two lane pairs stand on each side of the spine, lanes 0 to 3 to the west
  and 4 to 7 to the east. A pair is 50 um wide. Its two macro columns are
  mirrored so that their pin edges face a shared channel of about 16.5 um,
  which holds the SRAM interface, the hold buffers and the taps.
* Every pin is on the south edge, centred under the stream unit.
* Signals route on M1 to M7. M8 and M9 carry the power grid.

Sizes and margins
-----------------

* Input ports: 909 ps less the 410 ps input delay and 27 ps of setup
  uncertainty leaves 472 ps, less the 5% derate, for the pin to its port
  register.
* Output ports: the same 472 ps from the port register's clock to the pin.
  The sideband's 450 ps leaves 432 ps. From release 1.1 on, the egress data
  spend part of it on the valid signal's fanout and an AND gate.
* Broadcast: the farthest lane register is about 200 um from the spine, so
  v, the update scale, the pivot select and the stall are registered in the
  spine and again in each lane.
* Clock-gate enables: a gate near the root sees the clock about 250 ps
  before the leaf registers, so an enable launched at a leaf has about
  909 - 250 - 27 - 45 (derate) = 587 ps, of which the gate's own setup takes
  some 30 ps.
