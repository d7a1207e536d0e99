Floorplan
=========

The engine is one flat block, ``qrd_engine``, with a 1.5 to 1 outline whose wide side
faces south toward the NoC. The layout follows the data flow: a central spine holds the
shared units from the stream unit at the pin field up to the norm and pivot unit, and
the lanes stand in four mirrored pairs, two on each side of the spine, with their panel
memories at the north end. The floorplan takes either lane count that the RTL allows
(``LANES`` of 8 or 4).

Outline
-------

The outline is sized from the measured area of each synthesis by ``flow/floorplan.py``,
at a starting utilization of 63% (standard cells, taps and macros over the core):

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{0.63}, \qquad
   W = \sqrt{1.5\,A_{core}}, \qquad H = W / 1.5

The macros add up to 11,878 um² (16 panel memories of 16.72 x 42 um, the v store of
16.72 x 21.6 um and the norm store of 8.36 x 33.6 um). Taps are estimated at one
tap cell every 25 um of each row. At the plan's estimate of about 12,000 um² of
standard cells this gives a core of about 238 x 158 um. The core is snapped to the
site (0.054 um) and the row (0.27 um), and the die adds a margin of 1.35 um (five rows)
on every side. The outline is frozen at RTL freeze from the figures of that synthesis.

The pin field (298 gaps of 0.096 um, about 28.6 um) must fit under the spine with 1 um to
spare on each side. When the area alone would leave a narrower spine, the core is widened
to 200 um plus that least spine width, at the same aspect, and the utilization falls below
63%. Only a netlist far below the plan's size (under about 9,500 um² of cells) does so.

The flow stops before the floorplan when synthesis gives more than 110,000 cells,
because sign-off cannot fit a larger netlist on one machine. It also stops when the lane
and bank numbers of the panel memories in the netlist do not match ``LANES`` in
``flow/config.mk``.

Spine and pairs
---------------

A pair is 50 um wide: two macro columns of 16.72 um and a channel of about 16.5 um between
them. Four pairs take 200 um, and the spine takes the rest of the core width (about
38 um at the estimate). The west pairs are laid from the core's west edge and the east
pairs from its east edge, so that snapping to the site grid never pushes a macro out of
the core.

The pairs do not depend on the lane count. With eight lanes, each lane is one macro column
of a pair, with its two panel memories stacked from the core's top edge. With four lanes,
each lane fills a whole pair: its four panel memories stand two in each column, banks 0
and 1 at the top, banks 2 and 3 below them. ``flow/floorplan.py`` gives every panel memory
its pair, column and level, and ``flow/macros.tcl`` places it there.

.. list-table::
   :header-rows: 1

   * - Region
     - Eight lanes
     - Four lanes
   * - Pair 0, pair 1 (west)
     - lanes 0 to 3, one column each
     - lanes 0 and 1, one pair each
   * - Pair 2, pair 3 (east)
     - lanes 4 to 7, one column each
     - lanes 2 and 3, one pair each
   * - Panel memory of lane L, bank B
     - pair L / 2, column L mod 2, level B
     - pair L, column B mod 2, level B / 2

The spine is the same for both lane counts:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Placement
   * - Spine, south
     - ``u_stream``
     - over the pin field
   * - Spine, above it
     - ``u_sequencer``, the clock gates, ``u_reset_sync``
     - near the clock pin; the clock gates in one row 12 um north of it
   * - Spine, mid-height
     - ``u_reflector`` and its v store
     - v store against the spine's east edge, pins facing west
   * - Spine, north
     - ``u_normpivot`` and its norm store
     - norm store at the top of the spine's west edge, pins facing east

The placer does not keep to this table. The shared units need about 5,300 um² of cells
against about 5,400 um² of spine rows, so they spill about 3,500 um² into the pairs, more
to the west than the east, and one lane then takes the free rows in the spine north. In the
flow's placement that is lane 0: its registers stand about 80 um from its memories in pair
0, whose interface cells stay in the pair's channel, and lane 1's logic fills the rows below
pair 0. The stream unit spreads from the pin field over the south-west, the norm unit stands
west of the spine's middle and the reflector east of it. The memories' lane and bank binding
matches the slot table, and reversing the table moved the same overflow east. The README's
picture shows this placement.

A second plan, ``FLOORPLAN := bands``, puts the shared units in a band along the south edge
and in the spine, moves the v store to the top of the spine and the norm store level with the
lower panel memories, and fences each lane below its own pair during global placement. It
was reviewed before it ran and then judged at global route, where it placed every unit where
it belongs but had 4.7 ps less worst slack and 2.3% more wire than this plan, so the flow
keeps the spine plan (run record Bands floorplan).

Each panel memory has all its pins on one 42 um side (M4). Column 0 of a pair is
mirrored (MY) and column 1 is unturned (R0), so both columns face the shared channel. The
channel holds the memory interface, the hold buffers and taps, and the pair's datapaths
lie below the memories. Macro origins are placed on the site grid across and on the M4
track pitch (0.048 um) upward, so that every macro pin meets a track.

Memories never meet edge to edge. Where site snapping left two of them 0.02 um apart, the
M4 obstructions broke the spacing rule, and the pins next to an abutted corner could not be
reached. Column 1 of each pair, and the v store, therefore stand one site (0.054 um) further
west, and the memories of a stacked column keep 0.48 um (ten M4 tracks) between them.

Halos and channels
------------------

Rows are cut back 1.08 um (four rows) from every macro. A pair channel of about 16.5 um
then keeps rows of 14.3 um, and a row needs 14 um or more to receive a tap. Adjacent pairs
meet back to back at their memories' pinless edges, so no row falls between them. The
taps stand every 25 um of each row, which keeps every cell within 12.5 um of a tap.

Pins
----

All ports are on the south edge, on M5, at a pitch of 0.096 um (two M5 tracks). The pin
field is centred under the spine with ``clk_core`` in the middle, 149 pins on each side.
The order below is the NoC pin order, from west to east, and ``flow/pin_order.txt``
holds it for the flow and its check.

.. list-table::
   :header-rows: 1

   * - Position
     - Ports
   * - 0 to 15
     - ``scan_in[15]`` to ``scan_in[0]``
   * - 16
     - ``scan_en``
   * - 17 to 144
     - ``s_axis_tdata[127]`` to ``s_axis_tdata[0]``
   * - 145 to 147
     - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
   * - 148
     - ``rst_n``
   * - 149
     - ``clk_core``
   * - 150, 151
     - ``sb_error``, ``sb_done``
   * - 152 to 154
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
   * - 155 to 282
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``
   * - 283 to 298
     - ``scan_out[0]`` to ``scan_out[15]``

The pin field is about 29 um wide, so it fits under the spine at its estimated width.

Power grid
----------

Signals route on M2 to M7 (the clock on M4 to M7). The grid uses the layers around
them:

* M1 and M2 rails under every row (0.018 um, following the cell pins).
* M5 straps across the core, a VDD and VSS pair every 5.4 um (0.12 um wide), which
  pick up the rails.
* M5 straps over each memory, a pair every 2.16 um, joined to the memory's horizontal
  M4 supply pins.
* An M8 and M9 mesh, VDD and VSS alternating every 5.4 um, so each net has a strap
  every 10.8 um on both layers. The M8 straps are 0.544 um wide and the M9 straps 1.6 um.
  The M9 straps are the block's VDD and VSS pins.

The drop is set by the path below M8, because the M9 pins are the supply's entry points.
At TT on the throughput run the block draws about 158 mW, 113 mW of it in the memories,
so about 225 mA on each rail, and 3% of 0.7 V is 21 mV. With M5 straps every 10.8 um
and M8 feeds every 21.6 um, the first grid dropped 23.5 mV in the spine's dense logic.
Most of that was along the 0.12 um M5 straps (about 3.9 ohm/um), whose drop grows with
the current each strap collects and the square of the run between feeds. Halving both
pitches cuts that part by about eight.

M8 is no wider than 0.544 um, because the via stack from M5 to M8 lands on an M6 pad as
tall as the M8 strap is wide, and M6 may be at most 0.64 um tall (M6.W.2). The via arrays
between M5 and M8 use a cut pitch of 0.34 by 0.08 um, and those between M8 and M9 a pitch
of 0.114 um, because the default arrays break the kit's cut spacing. The kit's RC tables
give M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 kilohm per um for them,
which the drop analysis needs.

Scan
----

Flops are swapped for scan flops after the floorplan, under their own names. After the
first global placement they are dealt by x into 16 vertical strips of equal count (the
lengths differ by at most one). Each chain climbs the west half of its strip and comes
back down the east half, so that it starts and ends near the pin field. The reset
synchronizer's two stages open chain 0 back to back, so that its first stage never ends
a chain. ``scan_en`` reaches every scan flop and clock gate through a buffer tree from one
``BUFx16f`` beside its pin. The enable is constant in both modes, so timing repair never
sees its slew. The flow lifts its case analysis for the round of ``repair_design`` after
the stitch, which builds the tree to 20% under the slew limit, and again for the round on
the global routes. The clock gates' test enables hang on a buffer of their own beside the
gate row, and every buffer of the tree is kept at its size once it is built.

Checks
------

``flow/check_floorplan.py`` holds the placed DEF and the flow's settings to this plan:

* utilization between 60% and 70% (the outline is sized at 63%; scan flops and repair
  add area afterwards),
* the 18 macros inside the core, each panel memory in the orientation of its slot in the
  plan, every pair with both columns, channels of at least 16 um and no row or cell
  inside a halo,
* every port on the south edge, on M5, in the written order, under the spine, with
  ``clk_core`` in the middle, and the supply pins on M9,
* signal and clock routing layers up to M7,
* 16 chains traced from ``scan_in`` to ``scan_out`` through every scan flop, with
  lengths within one and no chain ending on the synchronizer's first stage.

With ``FLOORPLAN := bands`` it also holds each lane's registers and the cells on its
memory nets to the lane's zone, every port register to within 25 um of its pin, and the
stream unit's median register to the pin field. It exits non-zero on any miss or on a
missing input.
