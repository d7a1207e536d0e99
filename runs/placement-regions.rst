Placement regions
=================

Global placement puts lane 0's registers in the north of the spine (median at 116, 110 um),
away from its memories in pair 0, while lane 1 fills pair 0 and the stream unit spreads over
most of the south. We tried to hold each unit to its place in the plan with one placement
region per unit during global placement only. The change was not adopted, and the flow is
unchanged.

Regions
-------

Only registers keep their unit in their names. Combinational cells were given a unit when
every unit that their nets of up to 16 pins reach was that one, which left 224 um² floating.
The units then measured:

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um²)
     - Region
     - Utilization
   * - each lane
     - 1,957 to 1,976
     - its pair below the memories and its channel
     - 0.40 (lanes 0, 3), 0.55 (lanes 1, 2)
   * - ``u_stream``
     - 1,556
     - spine band at the pin field
     - 0.65
   * - ``u_sequencer``
     - 206
     - spine band above it
     - 0.64
   * - ``u_reflector``
     - 1,901
     - spine band with the v store
     - 0.65
   * - ``u_normpivot``
     - 1,363
     - rest of the spine with the norm store
     - 0.65

The spine units need about 7,700 um² at a utilization of 0.65, and the spine offers about
5,400 um². Their bands therefore reached 15.8 um into pairs 1 and 2 below the memories, and
lanes 1 and 2 gave up that strip. This is a fault of the plan's sizes rather than of the
placement: a 40 um spine cannot hold the shared units of this netlist.

Result
------

The placer kept every region and left every other cell out of all of them, so the 224 um²
of shared logic had only the 2 um gaps beside the spine. The placer counted 222.155 um² of
movable cells in the top level, outside the regions, at a utilization of 67.297%, and its
routing estimate for the most congested 1% of the layout read 25.941 of the target. After
global placement the worst setup slack was -329.70 ps and the total negative slack
-76,720.48 ps.

The worst path ran from the stream unit's configuration registers through an adder chain to
the sequencer's ``active_count``, with a full adder taking 313 ps on a wire across the band
boundary. Timing-driven placement also built no scan enable tree inside the regions, so the
scan stitch stopped (``scan_en drives 17010 pins straight from the port``).

.. list-table::
   :header-rows: 1

   * - Figure, after global placement
     - Without regions
     - With regions
   * - worst setup slack, SS, estimated
     - -13.3 ps
     - -329.7 ps
   * - total negative slack
     - -13 ps
     - -76,720 ps
   * - placement time
     - 12 s
     - 49 s

Not checked
-----------

The run stopped at the scan stitch, so clock tree, routing, hold and the drop were not
reached. A next attempt needs room for the shared logic (the gather and the cells between
units) inside the regions rather than beside them, and a spine sized for the measured units.
