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

The block is one flat hard macro on ASAP7, signed off at two speed grades,
1.1 GHz (909 ps) and 1.2 GHz (833 ps), with one clock, ``clk_core``, and two
modes, ``func`` and ``scan shift`` (``shift``).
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

``clk_core`` is the only clock. In ``func`` it runs at the grade's period
(909 or 833 ps, see Speed grades) with ``scan_en`` at 0, and in ``shift`` at
5 ns with ``scan_en`` at 1 and ``rst_n`` held high. Scan is
full, with 16 balanced chains. The scan ports stand in the RTL with their
outputs tied low until the chains are stitched after placement.

From release 1.2 the clock is gated at two levels:

==========  ==========================  ==============================  ==============================
level       cell                        gates                           enable
==========  ==========================  ==============================  ==============================
unit        ``ICGx1``, in the RTL       6: each lane, the reflector,    ``busy`` or the internal reset
                                        the norm and pivot unit
register    ``ICGx2_ASAP7_75t_L``,      1,243 on 9,550 bits (release    the group's load enable
            made by synthesis           1.6), 4 to 8 bits a gate
==========  ==========================  ==============================  ==============================

* The unit gates stand in one row 12 um north of the clock pin, in the
  south band. With no problem held, all six are off, and they set the idle
  power. Over the throughput run they pass 99.98% of the edges.
* A register gate replaces the recirculating multiplexer of a register
  group and stands among its flops. Over the throughput run the gated bits
  are clocked in 2.2% of the cycles.
* A group whose enable is high in 75% or more of the throughput run's
  cycles keeps its multiplexer, because a gate of eight bits costs about
  as much clock energy as two flops. These are 2,846 bits: the lanes' FMA
  pipeline, operand, tag and update registers, the egress data and
  per-packet registers, the reflector's ``v_out`` and the sequencer's
  ``cycle`` and ``remaining``. Groups of fewer than 4 bits keep theirs too
  (about 184 bits).
* Every gate takes ``scan_en`` on its test enable, so scan shift clocks
  every flop. The register gates get it at the scan swap.
* The memories' clock pins have no gate. The macros gate their own clock
  with their chip enable.

``rst_n`` passes the two-stage synchronizer and a registered, replicated
reset tree. Every flop that has a reset takes it synchronously, because
ASAP7's scan flops have no reset pin. The six unit gates are therefore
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
and placed halfway between that leaf and the pin. On the release 1.2 layout
the clock reads as follows (SS, extracted, the project's clock tree check
unless marked):

=========================  ======  ===============================================
item                       limit   release 1.2
=========================  ======  ===============================================
register skew              60 ps   46.6 ps (34.5 ps by sign-off)
insertion delay            380 ps  286.2 ps
clock-path slew            80 ps   68.2 ps, at a memory clock buffer's input
slew at register clocks    80 ps   55.0 ps
slew at memory clocks      80 ps   48.6 ps (estimate)
=========================  ======  ===============================================

The load never stalls the lanes. An empty ingress cycle is a bubble in the
lane pipelines, so the row spacing of the initial norm chains counts cycles
in which the lanes advance. During the unload the stream unit issues a read
only when its egress buffer has room for the answer, so egress backpressure
never reaches the lanes.

Speed grades
------------

One layout is signed off at two grades. Each grade is a sign-off level with
its own locked limits, configuration and design file:

========================  ========  =========  ===============  ==========
level                     func      frequency  each SRAM        power goal
========================  ========  =========  ===============  ==========
``qrd_engine``            909 ps    1.1 GHz    3 mW             150.0 mW
``qrd_engine_1200mhz``    833 ps    1.2 GHz    3.273 mW         163.6 mW
========================  ========  =========  ===============  ==========

Both levels sign the same final database and share the RTL, the testbench,
the ports and the modes.
The functional constraints take their period from the variable ``PERIOD``,
which each level sets in its ``func`` mode. The design file of the 1.2 GHz
level (``designs/qrd_engine_1200mhz.json``) gives ``clk_core`` at 0.833 ns,
because the testbench and sign-off's power run take their period from the
design file's first clock.

These stay the same at both grades:

* The port budgets are absolute, 410 ps on both streams and 450 ps on the
  sideband, because the NoC router's delay does not scale with the block's clock.
  The part of a port path inside the block is therefore 76 ps shorter at
  1.2 GHz (Sizes and margins).
* Every cycle rule of the interface specification, every latency and every
  cycle count. The throughput run takes 21,159 cycles a problem at either
  grade.
* Scan shift at 5 ns, the clock uncertainty, skew and insertion limits, the
  IR limit, the SLVT share and the idle limit.

The memories' power and the power goal scale. A memory's power follows its
access rate, so each active SRAM counts 3 mW x 1.2 / 1.1 = 3.273 mW at
1.2 GHz, in sign-off's power and IR alike. The 1.2 GHz goal,
150 mW x 1.2 / 1.1 = 163.6 mW, keeps the energy per cycle of the 1.1 GHz
budget.

The flow closes the layout at 833 ps, so the 1.1 GHz level signs the same
database with 76 ps more on every one-cycle path. Placement and repair may
use SLVT beside LVT and RVT. Each repair swaps threshold flavours before it
sizes or buffers, because the kit's flavours share their footprints and the
outline is fixed and nearly full. The hand-off carries one set of views for
both grades, with a functional SDC for each.

Power
-----

The block must draw at most its grade's power goal at TT with the
throughput run's activity, and its idle standard-cell power must stay under
15% of the full-load figure. The limits add the grade's figure for each of
the 18 memories to their Liberty power (table under Speed grades). Release
1.2 meets both at 1.1 GHz with the register gates. The table gives
sign-off's power on the release 1.2 layout against the layout built from
the same RTL without register gates (run record Register clock gating,
Baseline). Every figure is an estimate, because the memories have
typical-only models.

=================================  ==============  ===========
class                              before gating   release 1.2
=================================  ==============  ===========
registers                          24.23 mW        13.29 mW
register clock gates               0               0.73 mW
clock tree buffers                 10.14 mW        7.91 mW
other logic                        10.73 mW        10.53 mW
standard cells                     45.11 mW        32.46 mW
memories, Liberty                  58.61 mW        58.61 mW
memories, 3 mW each                54.00 mW        54.00 mW
block                              157.72 mW       145.07 mW
=================================  ==============  ===========

The tree held 799 buffers before gating and 858 in release 1.2. The
standard cells include the six unit gates (0.01 mW before gating).
The project's idle power check reads the standard cells alone, at TT with
the extracted parasitics:

=====================  ==============  ===========
figure                 before gating   release 1.2
=====================  ==============  ===========
idle                   5.48 mW         2.97 mW
full load              45.40 mW        32.8 mW
idle over full load    12.1%           9.05%
=====================  ==============  ===========

Floorplan
---------

The floorplan note gives the outline, the spine and lane-pair widths, the
pin order and the power grid, derived from the measured cell area.

The outline was first fixed at RTL freeze from the synthesis of that RTL at
four lanes (84,391 cells, 11,865 um² of standard cells and 11,878 um² of
macros), at the starting utilization of 63%. Clock gating took the netlist to
67,690 cells (10,708 um²), which filled only 60% of that core, so release 1.3
derives the outline again by the same rule from the release 1.2 netlist and
freezes it:

=============  ==========================  ==========================
item           RTL freeze                  release 1.3
=============  ==========================  ==========================
die            240.948 x 161.460 um        235.062 x 157.410 um
core           238.248 x 158.760 um        232.362 x 154.710 um
spine          38.2 um                     32.3 um
aspect         1.49 to 1, wide side south  1.49 to 1, wide side south
die area       38,903 um²                  37,001 um²
=============  ==========================  ==========================

* Two lane pairs stand on each side of a central spine. A pair is 50 um
  wide. Its two macro columns are mirrored so that their pin edges face a
  shared channel of about 16.5 um, which holds the SRAM interface, the hold
  buffers and the taps. At four lanes each lane fills one pair.
* Each lane's logic stands beneath its own pair and in its channel. The
  lanes are fenced there during global placement, and from release 1.6 on
  the stream unit is fenced over the pin field in the same way.
* The shared units take a band along the south edge and the spine. The
  stream unit sits over the pin field, the sequencer and the clock gates
  near the clock pin, the reflector below the v store at the top of the
  spine, and the norm and pivot unit around the norm store, which stands at
  the spine's west edge level with the lowest panel memories.
* Every pin is on the south edge, centred under the spine, and every port
  register stands over its pin.
* Signals route on M1 to M7. M8 and M9 carry the power grid.
* From release 1.4 on, 69 clusters of spare cells stand in every region, so
  that no standard cell is more than 20 um from one, for metal-only ECOs
  (floorplan note, Spare cells).
* Release 1.5 was such an ECO on the release 1.4 layout. It made the
  dropped flag in bit 9 of the result header (interface specification,
  Dropped flag) of eight spares and metal alone (run record Release 1.5),
  and it builds from its own commit, 41f6f3e.
* Release 1.6 has the dropped flag in the sources and a new layout. The
  spares stay in it, for the next metal-only ECO on release 1.6.

The floorplan takes the outline as frozen (``OUTLINE`` in the flow's
settings), and the floorplan and utilization checks hold the die to it. The
floorplan step stops when a netlist fills the frozen core past 63.5%. The
release 1.2 layout filled the RTL-freeze core to 0.594 and placement took it
to 0.644. At the derived outline the same netlist fills the core to 0.631,
and placement takes it to 0.679 with its buffers and taps.

Sizes and margins
-----------------

* Input ports: the period less the 410 ps input delay and 27 ps of setup
  uncertainty leaves 472 ps at 909 ps and 396 ps at 833 ps, less the 5%
  derate, for the pin to its port register.
* Output ports: the same 472 or 396 ps from the port register's clock to
  the pin. The sideband's 450 ps leaves 432 or 356 ps. From release 1.1 on,
  the egress data spend part of it on the valid signal's fanout and an AND
  gate.
* Broadcast: the farthest lane register is about 207 um from the reflector, so
  v, the update scale, the pivot select and the stall are registered in the
  spine and again in each lane.
* Unit gate enables: a gate near the root sees the clock about 250 ps
  before the leaf registers, so an enable launched at a leaf has about
  909 - 250 - 27 - 45 (derate) = 587 ps at 1.1 GHz and
  833 - 250 - 27 - 42 = 514 ps at 1.2 GHz, of which the gate's own setup
  takes some 30 ps.
* Register gate enables: a register gate's ``GCLK`` leads its flops by 22
  to 33 ps at SS, and its enable setup is 52 to 60 ps against 20 to 25 ps at
  a flop's data pin. An enable path therefore has 45 to 65 ps less than the
  multiplexer path that it replaces.
* Register gate size: an ``ICGx2`` drives eight flop clock pins and their
  wire (about 6 fF) within 40 ps at SS, so a gate holds at most eight bits
  and seldom needs a buffer behind it (12 of the 1,246 have one). An
  ``ICGx1`` gives 70 ps at that load, above the 64 ps that the tree builder
  aims at for the 80 ps limit.
* Clock-path slew: 80 ps is 8.8% of 909 ps and 9.6% of 833 ps.
* Every one-cycle path has 76 ps less at 833 ps than at 909 ps. The
  register gate enables start with the least slack, so they are the first
  class to fail as the period shrinks, while the unit gates near the root
  keep a wide margin.

The enables' setup slack at SS on the release 1.2 layout (project's gate
enable report):

=================================================================  =========
enables                                                            slack
=================================================================  =========
worst, at a sequencer gate from an ingress configuration register  +38.3 ps
from a sequencer register                                          +92.4 ps
from a port (``m_axis_tready``)                                    +160.6 ps
the norm unit's ``best_*`` registers                               +50.0 ps
=================================================================  =========

From release 1.6 no enable comes from a port. The egress queue's read pointer keeps its
multiplexer, because an enable is timed against the gate's own clock pin, which the tree
reaches ahead of the gate's registers, so a port's budget there would move with the tree
(flow note, Enables and the broadcast).
