Floorplan
=========

The engine is one flat block, ``qrd_engine``, with a 1.5 to 1 outline whose wide side
faces south toward the NoC. The layout follows the data flow. The eight lanes stand in four
mirrored pairs, two pairs on each side of a central spine, lanes 0 to 3 west and 4 to 7
east. Each lane owns one macro column of its pair, with its two panel memories at the north
end, and half of the pair below them, and both lanes of a pair turn their memories' pins to
the pair's channel. The shared units take the spine and a band along the south edge: the
stream unit over the pin field, the sequencer and the clock gates near the clock pin, the
reflector with the v store at the top of the spine, and the norm and pivot unit with the
norm store between the lanes and the sequencer.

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

Release 2.0 derives the outline again by the same rule, from the first synthesis at eight lanes
and 909 ps, and freezes it (``OUTLINE`` in ``flow/config.mk``). Release 1.3 had derived the
four-lane outline the same way from the release 1.2 netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (four lanes)
     - Release 2.0 (eight lanes)
   * - standard cells (synthesis)
     - 67,690 cells, 10,707.6 um²
     - 96,808 cells, 14,968.5 um²
   * - taps (estimate)
     - 100.4 um²
     - 118.6 um²
   * - cells, taps and macros
     - 22,685.9 um²
     - 26,965.0 um²
   * - core at 63%, before snapping
     - 36,009 um², 232.41 x 154.94 um
     - 42,802 um², 253.38 x 168.92 um
   * - core, snapped
     - 232.362 x 154.710 um
     - 253.368 x 168.750 um (4,692 sites, 625 rows)
   * - die
     - 235.062 x 157.410 um, 37,001 um²
     - 256.068 x 171.450 um, 43,902.9 um² (1.494:1)

Snapping the core down leaves it 63.07% full rather than 63.0%, and the turnaround changes of
release 2.0 added 599 cells, which took it to 63.2%. The floorplan step stops when a netlist
fills the frozen core past 63.5%. The locked die-area goal is 43,903.0 um².

The pin field (298 gaps of 0.096 um, 28.608 um) must fit under the spine with 1 um to spare
on each side, 30.608 um in all. The spine of 33.264 um leaves 2.32 um on each side (pins from
x = 113.724 to 142.332 um, spine from 111.402 to 144.666 um).

The flow stops before the floorplan when synthesis gives more than 110,000 cells,
because sign-off cannot fit a larger netlist on one machine. It also stops when the lane
and bank numbers of the panel memories in the netlist do not match ``LANES`` in
``flow/config.mk``, and when a zone of the plan would be filled past 65% (below).

Pairs and memories
------------------

A pair is 55 um wide: two macro columns of 16.72 um and a channel of 21.5 um between them.
The two columns and a channel of about 16.5 um need 50 um, and the eight-lane core is
53.4 um wider than four such pairs. We give 5 um of that to each pair, which widens the
lanes' channels and their rows below the memories, and leave the spine at 33.3 um, about
the 32.3 um of the four-lane outline, which holds the pin field and the spine's units (see
Bands plan for the trials). The west pairs are laid from the core's west edge and the east
pairs from its east edge, so that snapping to the site grid never pushes a macro out of the
core.

Each lane is one macro column of a pair: its two panel memories stand from the core's top
edge, bank 0 above bank 1, down to y = 85.62 um. ``flow/floorplan.py`` gives every panel
memory its pair, column and level, and ``flow/macros.tcl`` places it there.

.. list-table::
   :header-rows: 1

   * - Region
     - Lanes
   * - Pair 0, pair 1 (west, from x = 1.35 and 56.38 um)
     - lanes 0 and 1, lanes 2 and 3
   * - Pair 2, pair 3 (east, from x = 144.67 and 199.69 um)
     - lanes 4 and 5, lanes 6 and 7
   * - Panel memory of lane L, bank B
     - pair L / 2, column L mod 2, level B

Bands plan
----------

The flow uses the bands plan (``FLOORPLAN := bands``). Each lane owns a zone, which is its
half of the pair below the memories, down to a floor, and its half of the pair's channel
beside its memory column. The shared units take a band along the south edge, below the
floor, and the spine between the pairs.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - lane zone
     - half a pair (27.5 um), y 20.52 to 84.54, and half the channel up to the core's top
     - the lane's registers, its FMA, its read mux and memory interface
   * - south band
     - full core width, y 1.35 to 20.52
     - ``u_stream`` over the pin field, the sequencer and the clock gates near the clock pin,
       the wings of the norm unit (west) and the reflector (east)
   * - spine, above the floor
     - x 111.40 to 144.67, y 20.52 to 170.10
     - ``u_reflector`` with the v store at the top, the norm store at the west edge level
       with the lower panel memories, the sequencer just north of the band
   * - stream zone, during global placement
     - x 66.5 to 189.6, y 1.35 to 20.52
     - ``u_stream``, centred on the pin field

The floor is the one free size of the plan once the pair width is set. ``flow/floorplan.py``
measures the area of each unit's cells in the synthesized netlist (registers at the size of
their scan flops, and a gate with the unit that owns every register and memory in its cones)
and sets the floor so that the lane zones and the shared rows are filled alike. The stream
zone is then as wide as the stream unit needs at that fill (below). The floorplan stage
reports every zone's fill and stops when one is over 65%. On the release 2.1 netlist it
reported:

.. list-table::
   :header-rows: 1

   * - Zone
     - Cells (um²)
     - Rows (um²)
     - Fill
   * - each lane
     - 1,403.1 to 1,422.8
     - 2,590.5
     - 0.542 to 0.549
   * - shared rows (band and spine)
     - 4,933.9 (stream 1,298.4, reflector 1,782.4, norm unit 1,199.8, sequencer 150.8,
       unowned 502.5)
     - 8,968.5
     - 0.550
   * - stream zone
     - 1,298.4
     - 2,361
     - 0.550
   * - spine and band wings
     - 3,635.5
     - 6,608
     - 0.550

The four-lane rule does not carry over on 50 um pairs. There the spine is 53.4 um wide, its
rows alone hold the shared units at the lanes' fill, and the rule puts the floor at
y = 5.4 um: the band is 4.05 um high and the stream unit's zone fills it to 126.6%, so the
floorplan stage now stops there. Widening the pairs moves the extra width from the spine
into the lanes' rows, and the floor rises. We placed and routed globally two pair widths on
the first eight-lane netlist (run record Release 2.0):

.. list-table::
   :header-rows: 1

   * - Pair width
     - Spine
     - Floor
     - Stream zone
     - Overflow at global route
     - Worst slack at global route
   * - 50 um
     - 53.35 um
     - 5.40 um
     - 126.6% full
     - (stopped)
     - 
   * - 52 um
     - 45.36 um
     - 11.61 um
     - x 12.5 to 243.5 um
     - 71 tracks on 68 gcell edges, tightest 108%
     - +17.3 ps
   * - 55 um
     - 33.26 um
     - 20.52 um
     - x 66.8 to 189.3 um
     - 14 tracks on 13 gcell edges, tightest 105%
     - +10.6 ps

On 52 um pairs the stream unit spreads along nearly the whole 10 um band, and the lanes'
rows between the memories and the spine crowd (the congestion map's hot spots at the inner
pairs' channels). On 55 um pairs the band is 19 um high, the stream unit stays over the pin
field and the channels are 5 um wider, so the flow takes 55 um (``PAIR_WIDTH``). Both timed
within 7 ps of each other.

.. image:: eight_lanes_52um_placed.png
   :width: 600

.. image:: eight_lanes_52um_congestion.png
   :width: 600

The trial on 52 um pairs after detailed placement and its global-route congestion map,
drawn by ``make images`` and ``make congestion`` (colours as in the README's picture; the
map shades each gcell by the share of its tracks in use, darkest over 95%).

.. image:: eight_lanes_55um_congestion.png
   :width: 600

The congestion map of the release 2.0 layout at global route, on 55 um pairs.

The lanes are alike, so without a fence the placer is free to put any lane's logic under any
column. Each lane is therefore fenced to its zone during global placement only, together with
the cells on its memories' signal nets and its read mux, and the fences are dropped after it.
Every port register stands over its own pin from global placement on, in the free slot
nearest it, every other row in columns one register wide. The norm store stands at the spine's
west edge level with the lower panel memories, so that the argmax stays between the lanes and
the sequencer.

From release 1.6 the stream unit is fenced in the same way, over the pin field. The stream
zone takes the band's full height and is centred on the pin field. It is as wide as the unit's
cells need at the shared rows' fill, so that it is filled like every other zone:

.. math::

   W_{stream} = \frac{A_{stream}}{u_{shared}\,(y_{floor} - y_{core})}

``flow/floorplan.py`` clips the zone to the core and writes the zone and the unit's cells to
the floorplan's record (``stream_zone``), so the zone follows the netlist. Like the lane
fences, it keeps every other cell out while it stands, and it is dropped after global
placement together with them.

The v store stands at the top of the spine against its east edge, pins facing west, with the
reflector below it. The spine is 33.264 um wide, so beside the v store 14.33 um of rows remain
between its halo and the halo of the panel column across the spine, just over the 14 um that a
row needs for a tap (on the four-lane outline that piece was 13.47 um and the tap step removed
it).

The placement keeps to the plan. On the release 2.1 layout every lane holds 98.6% or more
of its registers in its zone (lane 0, 1,929 of 1,956) and every cell on its memory nets but
three of lane 4's, with its read mux in its channel. The reflector fills the spine below the
v store and the band's east wing, the norm unit the spine's lower west part around its
store and the band's west wing, the stream unit the band over the pin field (median register
at x = 128.4 um, pins 113.7 to 142.3 um), and the sequencer the spine just north of the band.
The floorplan check prints each zone's placed utilization:

.. list-table::
   :header-rows: 1

   * - Zone
     - Detailed placement
     - Final layout
   * - lanes
     - 57.4 to 58.1%
     - 59.9 to 61.8%
   * - spine
     - 62.0%
     - 61.2%
   * - band
     - 61.4%
     - 61.9%
   * - stream zone
     - 57.9%
     - 63.7%

The whole core is 69.0% full after detailed placement, against the floorplan check's 70%.

The earlier spine plan (``FLOORPLAN := spine``), tried at four lanes, put every shared unit in
the spine and no fence on the lanes. The shared units need about 4,800 um² of cells against about 2,700 um²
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

Rows are cut back 1.08 um (four rows) from every macro. A pair channel of 21.5 um then
keeps rows of 19.3 um, and a row needs 14 um or more to receive a tap. Adjacent pairs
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

The pin field is 28.608 um wide and stands 2.32 um inside each edge of the spine.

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
from the centre of a cluster. The distance is derived from the area budget. On the four-lane
outline about 1% of the 12,300 um² of standard cells after global placement was 123 um², or
53 clusters, one per 425 um² of the 22,551 um² of rows outside the macros: a square pitch of
20.6 um, whose farthest point lies one pitch from its centre, rounded down to 20 um. At eight
lanes 1% of the 17,100 um² of cells after global placement is 171 um², or 74 clusters over
about 29,800 um² of rows, one per 403 um² and a pitch of 20.1 um, so the distance stays
20 um. Each piece of rows in a region then gets the smallest grid of n by m clusters whose
cells reach all of it, that is w/2n + h/2m of 20 um or less for a piece w wide and h high,
and the narrow lane zones round the count up. A cluster goes to the free spot nearest its grid
point that clears the taps, the port registers over the pin field and the clock gates' row.
``flow/spares.py`` then finds the farthest point of every row exactly (the row's ends and the
points where two clusters are equally far) and adds a cluster wherever a point is still beyond
20 um. On the eight-lane outline the grid alone reaches every row: 98 clusters, 227.2 um² and
1.32% of the cell area, with the farthest row point 20.0 um from a cluster, and on the final
layout of release 2.1 every standard cell lies within 19.33 um of one.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Rows (um²)
     - Clusters
     - Spare area (um²)
   * - ``lane0`` to ``lane7``, each
     - the lane, in its zone and its half of the channel
     - 2,591
     - 9
     - 20.9
   * - ``spine``
     - reflector, norm unit and sequencer, around the v store and norm store
     - 4,111
     - 13
     - 30.1
   * - ``band``
     - stream unit, clock gates, the wings of the norm unit and the reflector
     - 4,857
     - 13
     - 30.1

.. image:: placed.png
   :width: 600

The placement of release 2.1 after detailed placement, drawn by ``make images`` in the
release run (commit 1eaa118). The spare clusters are the black boxes, each drawn
1.2 um larger than its cells so that it shows at this scale. Registers are coloured by unit
as in the README's picture.

The spares of one lane take a fix of up to 18 flops (9 of each kind) and about 110 gates,
with at most 9 of the XOR2, mux, AOI22 or OAI22 kind, and 9 of each buffer. The band and the
spine take about half as much again. A fix as wide as release 1.1's (128 AND gates on ``m_axis_tdata``
and nine buffers) does not fit in the band, whose clusters give at most 39 AND functions,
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
(the free clock or one of the ten unit gates) that clocks most functional registers within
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
holds the final layout to the same 20 um. On the release 2.1 layout all 196 spare flops hang
within 19.28 um of a register of their leaf, the farthest being ``spare_band_3_flop_0``
(release 2.0: within 15.82 um).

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
