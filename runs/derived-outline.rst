Floorplan at the derived outline
================================

Release 1.2 kept the outline frozen at RTL freeze (240.948 x 161.460 um), which the netlist
of that time had filled at 63%. Clock gating took synthesis from 84,391 to 67,690 cells, and
the release 1.2 netlist gives 10,707.6 um² of cells, 100.4 um² of taps and 11,877.9 um² of
macros, 60.0% of that core. We derived the outline again by the plan's rule from that netlist
(floorplan note, section Outline): a core of 232.362 x 154.710 um at 63.1% after snapping,
a die of 235.062 x 157.410 um (37,001 um², 4.9% less) and a spine of 32.346 um over a pin
field of 28.608 um. ``OUTLINE`` in ``flow/config.mk`` now holds it.

We then built three floorplans at that outline from the same synthesized netlist (67,708
cells with the memories), through global routing, at 8 threads:

* A, the spine plan, with the scripts of release 1.2 (commit 8111218) and the new outline.
* B, the bands plan, with the same scripts.
* C, the bands plan after two fixes that A and B showed (below), with commit 5b972ec.

Results
-------

Setup is at SS and hold at FF, in ps. Global and detailed placement use ideal clocks, the
clock tree and global route propagated clocks. TNS is 0 in every column from detailed
placement on. The overflow is the router's, in tracks; the congestion figures come from
``make congestion`` (outside the memories, which block the lower layers).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, spine
     - B, bands
     - C, bands fixed
   * - utilization, floorplan / placed
     - 0.631 / 0.678
     - 0.631 / 0.679
     - 0.631 / 0.679
   * - HPWL, global placement (um)
     - 443,080
     - 515,406
     - 518,163
   * - WNS / TNS, global placement
     - -17.4 / -17.4
     - -19.2 / -27.5
     - -4.1 / -4.1
   * - WNS / hold, detailed placement
     - +34.0 / +18.3
     - +47.2 / +20.6
     - +30.5 / +19.2
   * - WNS / hold, clock tree
     - +23.0 / +5.1
     - +16.4 / +5.6
     - +17.5 / +5.3
   * - WNS / hold, global route
     - +23.9 / +7.7
     - +13.2 / +7.4
     - +24.6 / +5.7
   * - overflow, first routes / final
     - 22,058 / 0
     - 16,146 / 0
     - 17,981 / 0
   * - tightest gcell, router
     - 104%, spine beside the v store
     - 97%, south band at the pin field
     - 100%, below pair 2's west memory column
   * - gcells over 85% / 95%, outside the memories
     - 1.68% / 0.09%
     - 2.41% / 0.05%
     - 2.82% / 0.05%
   * - wire length, global route (um)
     - 709,960
     - 762,504
     - 760,944
   * - design area, global route (um²)
     - 24,812
     - 24,848
     - 24,845
   * - cells / buffers, global route
     - 76,631 / 7,775
     - 76,792 / 7,847
     - 76,895 / 7,828
   * - lane registers in own zone
     - no zones
     - 99.0% to 99.8%
     - 99.4% to 99.8%
   * - port registers beyond 25 um / farthest
     - not held
     - 1 / 28.4 um
     - 0 / 10.0 um
   * - stream unit median register x (pin field 103.2 to 131.8 um)
     - not held
     - 104.6 um
     - 104.5 um
   * - floorplan check
     - 2 failed
     - 3 failed
     - 0 failed

The worst paths at global route are inside one unit in every plan: the reflector's square FMA
in A (+23.9 ps), and the lanes' FMAs in B (+13.2 ps) and C (+24.6 ps). Hops between units,
worst slack in ps at global route, from a short timing script outside the flow:

.. list-table::
   :header-rows: 1

   * - Hop
     - A
     - B
     - C
   * - broadcast ``v``, ``tau`` to the lanes
     - 486.1
     - 451.0
     - 463.1
   * - memory read data to the gather register
     - 105.6
     - 79.3
     - 108.2
   * - gather register to the reflector
     - 595.5
     - 582.2
     - 591.4
   * - sequencer to the lanes (stall, gate enables)
     - 252.2
     - 146.9
     - 210.5
   * - lanes' norm results to the norm unit
     - 150.4
     - 134.4
     - 124.1
   * - norm unit to the sequencer (argmax)
     - 29.5
     - 26.5
     - 46.8
   * - stream unit to the sequencer
     - 94.0
     - 69.0
     - 66.0
   * - lane to its own memories
     - 73.1
     - 17.9
     - 53.6

Faults found and fixed
----------------------

Both A and B failed the floorplan check on the rows beside the v store::

   FAIL rows of 13.47 um east of g_lane\[1\].u_lane.g_bank\[1\].u_panel.u_macro are too narrow for taps
   FAIL rows of 13.47 um west of u_reflector.u_vstore.u_macro are too narrow for taps

The spine is 5.9 um narrower than before, so wherever the v store stands beside the panel
memories, 32.346 - 16.72 - 0.054 - 2 x 1.08 = 13.41 um of rows remain across from it, and a
row needs 14 um for a tap. Below the memories the v store would leave the reflector far from
the gather, so it stays at the top of the spine and the tap step now removes the row piece
(``-row_min_width``). The check passes a narrow gap only when no row lies in it, and still
fails on B's placement.

B also left one port register 28.4 um from its pin. Global placement held the port registers
over their pins and then released them, and setup repair in the step after the scan stitch
pulled the register of ``s_axis_tready`` 19.7 um west toward its counter logic. In C every
port register stays where global placement put it, in the orientation of its row, for the
rest of the flow, and the farthest stands 10.0 um from its pin.

Pictures
--------

Placement after detailed placement (registers in the colours of their units as in the
README's picture) and the congestion map at global route, for A, B and C:

.. image:: ../doc/outline_spine_placed.png
   :width: 400
.. image:: ../doc/outline_spine_congestion.png
   :width: 400
.. image:: ../doc/outline_bands_placed.png
   :width: 400
.. image:: ../doc/outline_bands_congestion.png
   :width: 400
.. image:: ../doc/outline_successor_placed.png
   :width: 400
.. image:: ../doc/outline_successor_congestion.png
   :width: 400

In A, lane 1 climbs the spine between the memories, lane 0 spreads under pairs 0 and 1, the
reflector stands south-west of the spine and the norm unit west of it, far from its store.
In B and C each lane stands under its own pair and in its channel, the reflector in the spine
below the v store, the norm unit in the spine's lower west part and in both wings of the
south band, the stream unit in the band from x 20 to 210 um, and the sequencer in the band
west of the pin field. In C the strip west of the v store is empty.

Review and the memory clocks
----------------------------

One reader read the new outline and plan C before the full run (design review, section
Review of the derived outline). The one fault, AR-1, was that the clock tree check held only
the registers to the 60 ps skew, while the memory clock buffers clock the memories after the
latest register. With the memories counted, the check read on C's final layout::

   func   SS     registers   17004     47.9     250.0     297.9
   func   SS     macros         19     23.6     286.1     309.7
   func   SS     all sinks   17023     59.7     250.0     309.7

A build from C's database with ``CTS_MEMORY_BUFFER`` raised from 8 to 12 read 55.7 ps at SS
(memories 282.1 to 305.9 ps) with no change at the registers, so the flow now uses ``BUFx12``
for the memory clocks. Its worst setup at the flow's last step moved from +28.1 to +20.3 ps,
on lane and reflector FMA paths that the memory clocks do not touch.

On C's final layout, sign-off's ``slack`` and ``electrical`` checks passed, with +37.2 ps of
setup and +8.1 ps of hold.

Decision
--------

Plan C is the flow's floorplan (``FLOORPLAN := bands``). It keeps every lane in its own pair
and channel, every port register within 10 um of its pin and the stream unit's median over
the pin field, with the best worst slack of the three at global route and no overflow. Its
wire length is 7.2% above A's, because the lanes' fences and the south band lengthen the nets
between the shared units and the lanes.

Not checked
-----------

* One seed was run for each plan, and eight lanes were not built.
* The hop slacks come from a timing script outside the flow, on the global route estimate.
* The congestion map comes from OpenROAD's global router run again on each stage's DEF with the
  flow's layers and adjustments, not from the flow's own router, which writes a map only where
  gcells overflow.
* The sequencer stands west of the pin field, about 45 um from the clock pin, with 46.8 ps on
  the argmax hop. No rule of the floorplan check holds the sequencer or the norm unit to a
  place.
