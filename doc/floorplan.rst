Floorplan
=========

The engine is one flat block, ``qrd_engine``, with a 1.5 to 1 outline whose wide side
faces south toward the NoC. The layout follows the data flow. The lanes stand in four
mirrored pairs, two on each side of a central spine, with their panel memories at the north
end and each lane's logic beneath its own pair. The shared units take the spine and a band
along the south edge: the stream unit over the pin field, the sequencer and the clock gates
near the clock pin, the reflector with the v store at the top of the spine, and the norm and
pivot unit with the norm store between the lanes and the sequencer. The floorplan takes
either lane count that the RTL allows (``LANES`` of 8 or 4).

Outline
-------

The outline is sized from the measured area of a synthesis by ``flow/floorplan.py``, at a
starting utilization of 63% (standard cells, taps and macros over the core):

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{0.63}, \qquad
   W = \sqrt{1.5\,A_{core}}, \qquad H = W / 1.5

The macros add up to 11,878 um² (16 panel memories of 16.72 x 42 um, the v store of
16.72 x 21.6 um and the norm store of 8.36 x 33.6 um). Taps are estimated at one tap cell
every 25 um of each row. The core is snapped down to the site (0.054 um) and the row
(0.27 um), and the die adds a margin of 1.35 um (five rows) on every side.

The first outline was frozen at RTL freeze from the netlist of that time (84,391 cells) at
240.948 x 161.460 um. Clock gating then took the netlist to 67,690 cells, which filled only
60% of that core. Release 1.3 derives the outline again by the same rule from the
synthesized netlist of release 1.2 and freezes it (``OUTLINE`` in ``flow/config.mk``):

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze
     - Release 1.3
   * - standard cells (synthesis)
     - 84,391 cells
     - 67,690 cells, 10,707.6 um²
   * - taps (estimate)
     - 
     - 100.4 um²
   * - cells, taps and macros
     - 
     - 22,685.9 um²
   * - core at 63%, before snapping
     - 
     - 36,009 um², 232.41 x 154.94 um
   * - core, snapped
     - 238.248 x 158.760 um
     - 232.362 x 154.710 um (4,303 sites, 573 rows)
   * - utilization of the core at synthesis
     - 60.0% (release 1.2 netlist)
     - 63.1%
   * - die
     - 240.948 x 161.460 um, 38,903 um²
     - 235.062 x 157.410 um, 37,001 um² (4.9% less)
   * - spine
     - 38.232 um
     - 32.346 um

Snapping the core down leaves it 63.1% full rather than 63.0%. The floorplan step stops when
a netlist fills the frozen core past 63.5%. The locked die-area goal stays at the RTL-freeze
outline until this outline has been released.

The pin field (298 gaps of 0.096 um, 28.608 um) must fit under the spine with 1 um to spare
on each side, 30.608 um in all. The derived spine of 32.346 um leaves 1.87 um on each side
(pins from x = 103.212 to 131.820 um, spine from 101.358 to 133.704 um). When the area alone
would leave a narrower spine, the core is widened to 200 um plus that least spine width, at
the same aspect, and the utilization falls below 63%.

The flow stops before the floorplan when synthesis gives more than 110,000 cells,
because sign-off cannot fit a larger netlist on one machine. It also stops when the lane
and bank numbers of the panel memories in the netlist do not match ``LANES`` in
``flow/config.mk``.

Pairs and memories
------------------

A pair is 50 um wide: two macro columns of 16.72 um and a channel of about 16.5 um between
them. Four pairs take 200 um, and the spine takes the rest of the core width. The west pairs
are laid from the core's west edge and the east pairs from its east edge, so that snapping
to the site grid never pushes a macro out of the core.

With four lanes, each lane fills a whole pair: its four panel memories stand two in each
column from the core's top edge, banks 0 and 1 at the top, banks 2 and 3 below them, down
to y = 71.58 um. With eight lanes, each lane would be one macro column of a pair.
``flow/floorplan.py`` gives every panel memory its pair, column and level, and
``flow/macros.tcl`` places it there.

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

Bands plan
----------

The flow uses the bands plan (``FLOORPLAN := bands``). Each lane owns a zone, which is its
pair's channel beside the memories and the full width of its pair below them, down to a
floor. The shared units take a band along the south edge, below the floor, and the spine
between the pairs.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - lane zone
     - pair width, y 28.62 to 70.50, and its channel up to the core's top
     - the lane's registers, its FMA, its read mux and memory interface
   * - south band
     - full core width, y 1.35 to 28.62
     - ``u_stream`` over the pin field, ``u_sequencer`` and the clock gates near the clock
       pin, the norm unit's argmax and wings
   * - spine, above the floor
     - x 101.36 to 133.70, y 28.62 to 156.06
     - ``u_reflector`` with the v store at the top, the norm store at the west edge level
       with the lowest panel memories
   * - stream zone, during global placement
     - x 71.7 to 163.3 (netlist with the dropped flag), y 1.35 to 28.62
     - ``u_stream``, centred on the pin field

The floor is the one free size of the plan. ``flow/floorplan.py`` measures the area of each
unit's cells in the synthesized netlist (registers at the size of their scan flops, and a gate
with the unit that owns every register and memory in its cones) and sets the floor so that
the lane zones and the shared rows are filled alike:

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um²)
     - Rows (um²)
     - Fill
   * - each lane
     - 1,704 to 1,712
     - 3,321
     - 0.51 to 0.52
   * - shared units (stream, sequencer, reflector, norm, unowned logic)
     - 4,769
     - 9,290
     - 0.51

The lanes are alike, so without a fence the placer is free to put any lane's logic under any
pair. Each lane is therefore fenced to its zone during global placement only, together with
the cells on its memories' signal nets and its read mux, and the fences are dropped after it.
Every port register stands over its own pin from global placement on, in the free slot
nearest it, every other row in columns one register wide. The norm store stands at the spine's
west edge level with the lowest panel memories, so that the argmax stays between the lanes and
the sequencer.

From release 1.6 the stream unit is fenced in the same way. Without a fence, global placement
of the netlist with the dropped flag put the unit's median register at x = 163 um, 31 um east
of the pin field (103.2 to 131.8 um), with the sequencer over the pins in its place, and the
floorplan check failed on its median rule. The stream zone takes the band's full height and is
centred on the pin field. It is as wide as the unit's cells need at the shared rows'
utilization, so that it is filled like every other zone:

.. math::

   W_{stream} = \frac{A_{stream}}{u_{shared}\,(y_{floor} - y_{core})}

``flow/floorplan.py`` measures the stream unit's area with the rule that it applies to the
lanes, clips the zone to the core, and writes the zone and the unit's cells to the floorplan's
record (``stream_zone``), so the zone follows the netlist. For the netlist with the dropped
flag the band is 27.27 um high, the shared rows are filled to about 0.51, and the zone runs
from x = 71.7 to 163.3 um. Like the lane fences, it keeps every other cell out while it
stands, and it is dropped after global placement together with them. In a trial of the flow on that netlist the median register came to x = 120.5 um, and
setup at SS at the final stage rose from +18.0 to +28.9 ps, with hold at FF unchanged at
+12.0 ps.

The v store stands at the top of the spine against its east edge, pins facing west, with the
reflector below it. The spine is 32.346 um wide, so beside the v store only 13.47 um of rows
remain between its halo and the halo of the panel column across the spine, less than the
14 um that a row needs for a tap. That row piece is removed by the tap step
(``-row_min_width``), and the floor's sums count it as a keep-out.

The placement keeps to the plan. Every lane holds 99.4% or more of its registers and all the
cells on its memory nets in its zone, with its read mux in its channel. The reflector fills
the spine below the v store down to the band, and the norm unit takes the spine's lower west
part around its store and both wings of the band. Before the stream fence, the stream unit
spread along the band from about x = 20 to 210 um, with its median register over the pin field,
and the sequencer stood in the band west of the pin field, about 45 um from the clock pin (run
record Floorplan at the derived outline). With the fence, in release 1.6, the stream unit's
registers lie between x = 82.6 and 156.5 um (5th to 95th percentile), and the sequencer stands
just north of the band over the pin field, its median register at (123.0, 35.9) um.

The earlier spine plan (``FLOORPLAN := spine``) put every shared unit in the spine and no
fence on the lanes. The shared units need about 4,800 um² of cells against about 2,700 um²
of spine rows beside the memories, so they spilled into the pairs, and one lane climbed the
spine while another took its rows. The flow keeps that plan behind its setting for the run
records (run record Floorplan at the derived outline).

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

The pin field is 28.608 um wide and stands 1.87 um inside each edge of the spine.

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

Spare cells
-----------

The layout carries spare cells, so that a late fix can be wired with the metal layers alone.
They are placed as clusters of one fixed mix, spread over every placement region, with their
inputs tied low and their outputs open.

The mix follows the logic of the block. In the release 1.3 netlist, inverters and buffers
make up a third of the 60,000 logic cells. Select logic (AO32, AO22, AO21 and OA332) is
next at about a quarter, then two-input AND, OR, NAND and NOR gates (8,400), XOR and XNOR
gates (3,200) and full adders (2,900). Of the 17,004 flops, 15,009 are ``SDFHx1`` in RVT.
The worst paths start at LVT ``SDFHx4`` flops of the FMA control, which launch about 58 ps
earlier than an RVT ``SDFHx1`` into the same load at SS. A fix in one unit is expected to
need a few such gates, a register or two, a buffer for a long net and perhaps a hold delay.
Each cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 2 each
     - two-input gates, inverting
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2`` (LVT)
     - 1 each
     - two-input gates, non-inverting
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - complex gates of both polarities
   * - ``xor2``
     - ``XOR2x1`` (LVT)
     - 1
     - compare and sign logic (XNOR with an inverter)
   * - ``mux``
     - ``AO22x1`` (LVT)
     - 1
     - a 2:1 multiplexer with one of the inverters, since the kit has no mux cell
   * - ``inv``
     - ``INVx2`` (LVT)
     - 2
     - inversion, select polarity
   * - ``buf``
     - ``BUFx4`` (LVT)
     - 1
     - a long or heavily loaded net
   * - ``delay``
     - ``BUFx2`` (RVT)
     - 1
     - hold delay, the cell of the hold ECO
   * - ``flop``
     - ``SDFHx1`` (RVT)
     - 1
     - a register of the block's own type
   * - ``fastflop``
     - ``SDFHx4`` (LVT)
     - 1
     - a register on a critical path, the cell of the FMA control flops
   * - ``tie``
     - ``TIELOx1`` (RVT)
     - 2
     - one per row, drives every spare input of its row

A change of flavour alters implant layers and is not metal-only, so the flavours are fixed
here, LVT wherever a fix may sit on a critical path. A cluster is two rows high and 4.32 um
wide, 18 cells and 2.318 um² in all. The full adder is left out: a fix inside an adder is
not expected to fit a metal-only change.

The clusters are spread so that no point of any row lies farther than 20 um (Manhattan)
from the centre of a cluster. The distance is derived from the area budget. About 1% of
the 12,300 um² of standard cells after global placement is 123 um², or 53 clusters. Over
the 22,551 um² of rows outside the macros, that is one cluster per 425 um², a square pitch
of 20.6 um, and the farthest point of such a square lies half a pitch across and half a
pitch up from its centre, one pitch away. We round that down to 20 um. Each piece of rows
in a region then gets the smallest grid of n by m clusters whose cells reach all of it,
that is w/2n + h/2m of 20 um or less for a piece w wide and h high. The narrow lane
channels (14.3 um) and the 27 um south band round the count up, to 67 clusters. A cluster
goes to the free spot nearest its grid point that clears the taps, the port registers over
the pin field and the clock gates' row. ``flow/spares.py`` then finds the farthest point of
every row exactly (the row's ends and the points where two clusters are equally far) and
adds a cluster wherever a point is still beyond 20 um. Two clusters were added on the
bottom rows over the pin field, where the port registers had pushed the grid cluster above
them 1.6 um north. The total is 69 clusters, 160.0 um² and 1.3% of the cell area, and the farthest
row point lies 19.95 um from a cluster.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Rows (um²)
     - Clusters
     - Spare area (um²)
   * - ``lane0`` to ``lane3``, each
     - the lane, in its zone and channel
     - 3,317
     - 10
     - 23.2
   * - ``spine``
     - reflector and norm unit, around the v store and norm store
     - 2,945
     - 9
     - 20.9
   * - ``band``
     - stream unit, sequencer, clock gates, the norm unit's wings and a quarter of the
       reflector's registers
     - 6,337
     - 20
     - 46.4

.. image:: placed.png
   :width: 600

The placement of release 1.4 after detailed placement, from its sign-off run (commit
c75f37b), drawn by ``make images``. The spare clusters are the black boxes, each drawn
1.2 um larger than its cells so that it shows at this scale. Registers are coloured by unit
as in the README's picture.

The spares of one lane take a fix of up to 20 flops (10 of each kind) and about 120 gates,
with at most 10 of the XOR2, mux, AOI22 or OAI22 kind, and 10 of each buffer. The band
takes about twice that. A fix as wide as release 1.1's (128 AND gates on ``m_axis_tdata``
and nine buffers) does not fit in the band, whose clusters give at most 60 AND functions,
so such a change still needs a new base layout.

Reaching a spare costs time. A route of 20 um to a spare and 20 um back adds about 7 fF
and 1.3 kohm by the flow's wire estimate, and an LVT ``NAND2x1`` into that load at SS takes
about 35 ps more than into a gate beside it, about 1.8 ps for each um of distance. A fix on
a path with less than about 40 ps of slack must therefore use a cluster within a few um, or
put the ``buf`` kind on the long leg.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Each row of a cluster has its own tie cell, so a tie drives eight cells, 18 pins (19 until
the clock tree is built), over about 4 um. Tied low, the spare gates and buffers hold their
outputs at fixed values and draw only leakage. The flops' ``D``, ``SI`` and ``SE`` stay
tied. Their clock pins are tied until the clock tree is built. Left tied, the timer would
count every spare flop as an unclocked register. After the tree, each spare flop takes the
clock of the registers around it. Only a leaf that clocks a functional register within 20 um
of the flop qualifies (``SPARE_DISTANCE``, Manhattan between the cells' placement points), and
leaves behind a register clock gate are passed over, because those clock only while their own
registers load. Of the qualifying leaves the flop takes the nearest one of the clock domain
(the free clock or one of the six unit gates) that clocks most functional registers within
20 um, or else the nearest one of another domain. The clock-tree stage stops when a flop has
no qualifying leaf. A spare clock pin adds 0.45 fF to its leaf.

Release 1.4 chose the domain first and then its leaf nearest the flop. The registers behind a
register clock gate count toward their domain but have no leaf that a spare may take, so the
chosen domain could have no leaf nearby. Two band flops, ``spare_band_2_flop_0`` and
``spare_band_2_fastflop_0``, hung 33.5 um from their leaf's nearest register, because the norm
unit's registers around them were behind register gates. With the leaf rule a fix finds a flop
of the right domain in the nearest cluster, on a leaf that already serves registers beside it.
The clock-tree stage lists every flop with its domain, leaf and the distance to the leaf's
nearest functional register, largest first (``cts/spare_clocks.txt``), and the floorplan check
holds the final layout to the same 20 um. In a trial on the netlist with the dropped flag and
the stream fence, all 138 spare flops hung within 11.34 um of a register of their leaf, and
on the release 1.7 layout, placed again from the synthesis at 833 ps, within 10.69 um.

The scan flops have no reset pin, and the block resets synchronously, so a spare flop that
must reset takes the unit's reset through a gate of its cluster on ``D``, as the functional
flops do. Spare flops stay off the 16 chains, which stay balanced over the functional flops.

Names and status
~~~~~~~~~~~~~~~~

Every spare cell is named ``spare_<region>_<k>_<kind>_<n>``, for example
``spare_lane2_4_xor2_0`` (``k`` counts the region's clusters from the south-west). Ties are
``spare_<region>_<k>_tie_<row>`` and drive the nets ``spare_<region>_<k>_low_<row>``. An ECO
script finds the spares with ``get_cells spare_*`` or by kind, and a spare is free while its
output pin has no net. Spares are created right after global placement, placed FIRM and
marked don't-touch, as are their tie nets. No later stage moves, resizes or removes them,
and the floorplan check holds the final layout to the insertion.

Checks
------

``flow/check_floorplan.py`` holds the placed DEF and the flow's settings to this plan:

* utilization between 60% and 70% (the outline is sized at 63%; scan flops and repair
  add area afterwards),
* the 18 macros inside the core, each panel memory in the orientation of its slot in the
  plan, every pair with both columns, channels of at least 16 um, no row or cell
  inside a halo, and no row beside a macro narrower than a tap needs,
* every port on the south edge, on M5, in the written order, under the spine, with
  ``clk_core`` in the middle, and the supply pins on M9,
* signal and clock routing layers up to M7,
* 16 chains traced from ``scan_in`` to ``scan_out`` through every functional scan flop,
  with lengths within one, no spare flop on a chain and no chain ending on the
  synchronizer's first stage.

* the die to the frozen outline,
* each lane's registers and the cells on its memory nets to the lane's zone (98% or
  more), the shared units' registers outside the lane zones, every port register within
  25 um of its pin (Manhattan), and the stream unit's median register x inside the pin
  field.

* the spares, on the final layout: every region with its clusters and every cluster with
  the whole mix, every spare input on its own cluster's tie net (a spare flop's clock on a
  leaf of the tree that clocks a functional register within 20 um of the flop, never behind a
  register clock gate), every spare output open, every spare where and as it was inserted,
  and every standard cell within 20 um of a cluster.

The zone and port rules need the bands plan's zones, so the spine plan, which the flow keeps
for the run records, is held to the others only. The check exits non-zero on any miss or on a
missing input.
