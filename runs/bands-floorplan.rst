Bands floorplan
===============

The placement of the spine plan does not follow the floorplan. Lane 0's registers stand in
the north of the spine, about 80 um from the memories that they feed, lane 1's logic fills
pair 0, and the stream unit spreads over the south-west. The memories' lane and bank binding
matches the floorplan script's slot table, and the pins pull no lane more than another. The
cause is the spine's size: the shared units need about 5,300 um² of cells against about
5,400 um² of spine rows, spill about 3,500 um² into the pairs, and one lane always takes
the free rows in the spine north (lane 0 with the flow's seed, lanes 2, 3 and 2 with seeds
2, 3 and 4, and lane 0 again with the slot table reversed).

We therefore wrote a second plan, ``FLOORPLAN=bands``, sized from the measured unit areas
inside the frozen outline: the shared units in a band along the south edge and in the spine,
the v store at the top of the spine and the norm store level with the lower panel memories,
and each lane held to its channel and the rows below its pair by a fence during global
placement only. The plan was reviewed by reading before it was run (review of the floorplan
re-plan in the design review), and the fixes for its findings are in the scripts at commit
689ebb8.

We ran the bands plan (``FLOORPLAN=bands``) from the synthesized netlist of the current RTL
(84,409 cells) through global routing, where the clock tree and global-route stages repair
setup and hold, and compared it with the spine plan's build of the same netlist at the same
stages. Both used 8 threads and the flow's settings. The design review of the bands plan had
found that the fences kept each lane's read mux out of its own channel (RR-1), that the
plan's timing figures came from another macro arrangement (RR-2), and that the floorplan
check did not hold the stream unit and the port registers to the pin field (RR-3). Every
bands figure below is from a placement of the bands plan itself.

Read mux
--------

The floorplan script gave a gate to a lane only when every register and memory in its cones
belonged to that lane. The bank mux of a lane feeds the lane's ``data_word`` and, with no
register between, the top-level ``gather_data``, so all 128 read-mux cells of every lane
counted as shared logic and were kept out of the fences. The script had also read the
memories' bus pins (``rd_out``, ``addr_in``, ``wd_in``) without a direction, so the memories
were missing from every cone.

The script now reads the bus pins by their base name, gives a lane every cell on its panel
memories' signal nets (the memory clock left out, since it reaches the whole lane), and gives
a lane every gate whose fan-in is that lane alone and whose fan-out is that lane or the top
level. Each lane gains 140 members (12,540, 12,502, 12,491 and 12,673 cells), the shared
logic falls from 531 to 461 um², and the lanes' floor moves from 25.65 to 25.11 um. The spine
plan is not touched and still builds the same plan files.

The floorplan check now holds at least 98% of the cells on each panel memory's signal nets
inside the lane's zone. It fails on the placement of the earlier fenced trial, whose fences
used the old rule::

   lane 1: 104 of 232 cells on its memory nets in its zone (82 in its channel), 0 of 128 on the read data
   lane 2: 108 of 233 cells on its memory nets in its zone (104 in its channel), 4 of 128 on the read data
   FAIL lane 1 has 44.8% of the cells on its memory nets in its zone

On the bands placement every lane has all of them in its zone, and 128 of 128 on the read
data. The half-perimeter wire of a lane's 256 read-data nets (memory pin to cell centre) was
2,169 to 2,203 um in the spine plan and 4,225 to 8,410 um in the fenced trial, and is 2,468 to
3,058 um in the bands placement.

Port registers
--------------

The check now also holds, for the bands plan, every port register (the register behind an
input port's buffers, or before an output port's buffers) within 25 um of its pin, Manhattan,
and the stream unit's median register x inside the pin field (106.2 to 134.8 um).
``m_axis_tready`` and ``s_axis_tvalid`` meet logic before a register and are listed apart. The
fenced trial fails both rules (121 registers beyond 25 um, up to 99.4 um, and a median of
163.9 um).

With the new membership and the lane fences alone, the placer still left 117 port registers
beyond 25 um, up to 84.1 um (``s_axis_tdata[116]``), with the stream unit's median at
143.0 um. Global placement now puts each of the 263 port registers over its own pin, in the
free slot nearest it on every other row, holds them there during global placement and then
releases them for legalization. The farthest then stands 17.3 um from its pin (median
10.0 um).

The median rule still fails, at 162.4 um::

   stream unit: median register x 162.4 um, pin field 106.2 to 134.8 um
   FAIL the stream unit's median register x 162.4 um lies outside the pin field
   floorplan check: 53831 passed, 1 failed

The norm unit takes the band's west wing (x 30 to 120 um), and the egress queue, which holds
1,161 of the stream unit's 2,622 registers, settles east of the pin field at x 162 um. The
port registers over the pins push it further east than before (143 to 162 um). The spine plan
does not meet this rule either (median 94.0 um, 160 port registers beyond 25 um).

Results
-------

Setup is at SS and hold at FF, in ps. Global placement and detailed placement use ideal
clocks, and the clock tree and global route propagated clocks. TNS is 0 in every column from
detailed placement on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine plan
     - Bands, membership fixed
     - Bands, port registers placed
   * - WNS / TNS, global placement
     - -13.3 / -13.3
     - -7.8 / -7.8
     - +22.5 / 0
   * - HPWL, global placement (um)
     - 483,674
     - 505,847
     - 505,895
   * - WNS / hold, detailed placement
     - +31.6 / +17.6
     - +33.2 / +18.4
     - +44.0 / +17.2
   * - WNS / hold, clock tree
     - +22.0 / +5.8
     - +29.7 / +5.9
     - +24.0 / +5.9
   * - WNS / hold, global route
     - +15.2 / +7.1
     - +10.0 / +7.4
     - +10.5 / +7.9
   * - overflow, first routes / final (tracks)
     - 15,471 / 0
     - 27,119 / 0
     - 20,749 / 0
   * - tightest gcell
     - 101%, spine beside the norm store
     - 103%, pair 2 channel edge
     - 95%, pair 3 channel edge
   * - wire length, global route (um)
     - 792,909
     - 812,913
     - 811,401
   * - design area, global route (um²)
     - 25,991
     - 25,970
     - 25,882
   * - standard cells, global route
     - 92,838
     - 91,880
     - 91,584
   * - hold buffers (clock tree + global route)
     - 1,329 + 1,519
     - 935 + 958
     - 889 + 704
   * - lane registers in own zone
     - 0.1% to 52% (plan's figure)
     - 99.8% to 100%
     - 98.7% to 99.8%
   * - port registers beyond 25 um / farthest
     - 160 / 67.9 um
     - 117 / 84.1 um
     - 0 / 17.3 um
   * - stream unit median x (um)
     - 94.0
     - 143.0
     - 162.4

The worst path at global route in the last column is the ingress checksum
(``u_stream.u_ingress.in_data[43]`` to ``check_total[11]``, +10.5 ps). It had 58 ps in the
spine plan and 104 ps before the port registers were placed, because its adder now stands
away from the registers that feed it. In the other two columns the worst path is inside a
lane's FMA (``operand_b`` to ``u_fma.s1_sum``), which no floorplan changes.

Hops between units, worst slack in ps, from the same timing paths in both plans:

.. list-table::
   :header-rows: 1

   * - Hop
     - Spine, clock tree
     - Bands, clock tree
     - Spine, global route
     - Bands, global route
   * - broadcast ``v``, ``tau`` to the lanes
     - 427.5
     - 423.3
     - 438.0
     - 412.3
   * - SRAM read data to the gather register
     - 105.2
     - 133.1
     - 77.3
     - 115.3
   * - gather register to the reflector
     - 314.4
     - 227.4
     - 290.8
     - 228.6
   * - sequencer to the lanes
     - 407.5
     - 345.3
     - 437.8
     - 368.4
   * - lanes' norm results to the norm unit's entry register
     - 84.7
     - 122.3
     - 67.8
     - 132.0
   * - norm unit to the sequencer's ``cmd_row_valid``
     - 33.4
     - 24.0
     - 35.4
     - 12.2
   * - lane to its memories
     - 44.7
     - 76.8
     - 40.5
     - 96.2

The norm unit to sequencer hop is the worst path of the bands clock tree stage and falls to
12.2 ps at global route. In the run without the placed port registers it had 30.3 and
31.8 ps, so the block of port registers at the spine's foot takes about 20 ps from it.

Pictures of both plans at global and detailed placement, registers in the colours of their
units, show each lane in its own pair and channel, the reflector with the v store in the
spine north, the norm unit in the lower spine and the band's west wing, the sequencer at the
spine's foot and the stream unit in the band from the pin field eastward.

Not checked
-----------

* The bands plan is not yet no worse than the spine plan. Worst slack after global route is
  4.7 ps lower, wire length 2.3% higher and the first routes overflow a third more, while the
  final overflow is 0 in both, and area, cells and hold buffers are lower.
* The stream unit's median rule fails. Holding it needs the egress queue near the pin field,
  for example with a region of its own, which this trial did not try.
* The router wrote no congestion map in either build, because no gcell edge was left over its
  capacity. We compared only its per-layer totals and tightest gcell.
* Detailed routing, extraction, sign-off timing, the static drop and eight lanes were not run.
  One seed was run for each plan. The hop slacks come from a short timing script outside the
  flow, and the read-data wire lengths from cell centres and memory pin positions.
* Lane 0 keeps 98.7% of its registers in its zone, near the 98% rule. After the fences are
  dropped, repair moves 33 of its input registers (broadcast operands and problem settings)
  up to 37 um east of the zone.

Decision
--------

The bands plan is not adopted. It places every lane in its own pair and channel and the
port registers over their pins, with less area and fewer hold buffers, but at global route
its worst slack is 4.7 ps lower and its wire length 2.3% higher than the spine plan's, and its
stream unit fails the median rule. The flow keeps ``FLOORPLAN := spine``, and the floorplan
note describes the spine placement as it is. The bands plan stays in the scripts behind its
setting, so that this record rebuilds.

.. image:: ../doc/bands_placed.png
   :width: 600

The bands plan after detailed placement, drawn by ``flow/image.py`` from the trial's build,
registers in the colours of their units as in the README's picture.
