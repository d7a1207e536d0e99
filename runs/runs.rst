Runs
====

One row per run of the flow on the full RTL. Slacks are in ps with 5% OCV, 10% on the
memories and 27/8 ps uncertainty: setup at SS and hold at FF, on extracted parasitics for
a routed run. Overflow is in tracks over the global router's adjusted capacity, and DRC
is the router's count. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Cells
     - Commit

   * - `First full RTL <first-full-rtl.rst>`_, 8 lanes
     - synthesis (over 110,000 cells)
     - --
     - --
     - --
     - --
     - --
     - 28,827
     - 123,833
     - RTL before 8396c83
   * - `First full RTL <first-full-rtl.rst>`_, 4 lanes (trial parameter)
     - GDS
     - +6.4
     - 0
     - +7.3
     - 10 (M6)
     - 0
     - 27,222
     - 90,363
     - RTL before 8396c83
   * - `First whole sign-off <signoff-1.rst>`_, 4 lanes
     - GDS and sign-off
     - +32.1
     - 0
     - +8.0
     - 0
     - 0
     - 25,749
     - 84,391
     - e410c5c
   * - `Layout items <layout-items.rst>`_, 4 lanes
     - GDS
     - +20.7
     - 0
     - +5.7
     - 0
     - 0
     - 25,991
     - 84,409
     - 2113c15
   * - `Placement regions <placement-regions.rst>`_, 4 lanes
     - scan stitch (stopped)
     - -329.7 (placement)
     - -76,720
     - --
     - --
     - --
     - --
     - 84,409
     - uncommitted flow, not adopted
   * - `Second whole sign-off <signoff-2.rst>`_, 4 lanes
     - GDS and sign-off
     - +28.1
     - 0
     - +3.8
     - 0
     - 0
     - 25,842
     - 84,391
     - b68bb34
   * - `Third whole sign-off <signoff-3.rst>`_, 4 lanes
     - GDS and sign-off (OPEN)
     - +28.1
     - 0
     - +3.8
     - 0
     - 0
     - 25,842
     - 84,391
     - 7d4d7ea
   * - `Hold ECO <hold-eco.rst>`_, 4 lanes
     - GDS and sign-off timing
     - +28.1
     - 0
     - +10.9
     - 0
     - 0
     - 25,994
     - 84,391
     - 07c1d1b
   * - `Bands floorplan <bands-floorplan.rst>`_, lanes fenced
     - global route
     - +10.0
     - 0
     - +7.4
     - 0
     - --
     - 25,970
     - 84,409
     - 689ebb8 (port registers free), not adopted
   * - `Bands floorplan <bands-floorplan.rst>`_, port registers placed
     - global route
     - +10.5
     - 0
     - +7.9
     - 0
     - --
     - 25,882
     - 84,409
     - 689ebb8, not adopted
   * - `Closing sign-off <signoff-4.rst>`_, 4 lanes
     - GDS and sign-off (OPEN), clean checkout
     - +28.1
     - 0
     - +10.9
     - 0
     - 0
     - 25,846
     - 84,391
     - c4191e7
   * - `Release 1.1 <release-1.1.rst>`_, ECO on the 1.0 layout
     - ECO, GDS and sign-off of both configurations (OPEN), clean checkout
     - +28.1
     - 0
     - +10.9
     - 0
     - 0
     - 25,858
     - 84,391 + 137
     - ec01792
   * - `Gating baseline <clock-gating.rst>`_, folded 1.1 RTL, no register gates
     - GDS and sign-off (FAIL: die area, power, record)
     - +29.7
     - 0
     - +11.3
     - 0
     - 0
     - 25,932
     - 84,463
     - 08130d8
   * - `Gating run A <clock-gating.rst>`_, every enable gated
     - final, sign-off's timing checks
     - +36.7
     - 0
     - +10.2
     - not kept
     - not kept
     - not kept
     - 65,634
     - not committed
   * - `Gating run B <clock-gating.rst>`_, memory buffers halfway
     - final, sign-off's power
     - --
     - --
     - --
     - not kept
     - not kept
     - not kept
     - 65,634
     - not committed
   * - `Gating run C <clock-gating.rst>`_, groups at 75% duty left ungated
     - final, sign-off's power and timing checks
     - pass
     - 0
     - pass
     - not kept
     - not kept
     - not kept
     - 67,690
     - not committed
   * - `Gating run D <clock-gating.rst>`_, skew bound 20 ps
     - final
     - +14.8 (flow)
     - 0
     - +11.9 (flow)
     - 0
     - 0
     - 24,856
     - 67,690
     - not committed
   * - `Gating run E <clock-gating.rst>`_, leaves of 16 sinks within 20 um
     - GDS and sign-off (FAIL: record)
     - +22.3
     - 0
     - +10.2
     - 0
     - 0
     - 24,794
     - 67,690
     - not committed, same sources as 59aeba7
   * - `Release 1.2 <release-1.2.rst>`_, register clock gating
     - GDS and sign-off (OPEN), clean checkout
     - +22.3
     - 0
     - +10.2
     - 0
     - 0
     - 24,794
     - 67,690
     - 59aeba7
   * - `Derived outline A <derived-outline.rst>`_, spine plan at 235.062 x 157.410 um
     - global route
     - +23.9 (flow)
     - 0
     - +7.7 (flow)
     - 0
     - --
     - 24,812
     - 67,690
     - 8111218 with the new outline
   * - `Derived outline B <derived-outline.rst>`_, bands plan
     - global route
     - +13.2 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - --
     - 24,848
     - 67,690
     - 8111218 with the new outline
   * - `Derived outline C <derived-outline.rst>`_, bands plan, narrow rows removed, port registers held
     - final, sign-off slack and electrical
     - +37.2
     - 0
     - +8.1
     - 0
     - 0
     - 24,856
     - 67,690
     - 5b972ec
   * - `Derived outline C <derived-outline.rst>`_ with ``BUFx12`` memory clock buffers
     - final
     - +20.3 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - 0
     - 24,856
     - 67,690
     - not committed, same sources as e038334
   * - `Release 1.3 <release-1.3.rst>`_, derived outline, bands plan
     - GDS and sign-off (OPEN), clean checkout
     - +28.6
     - 0
     - +7.9
     - 0
     - 0
     - 24,856
     - 67,690
     - 263180f
   * - `Spare trial A <spare-trials.rst>`_, 67 clusters, nearest leaf, ``BUFx12`` memory clock buffers
     - final, sign-off of eight layout and timing checks
     - +21.9 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - 0
     - 24,963
     - 67,690
     - not committed
   * - `Spare trial B <spare-trials.rst>`_, 69 clusters, clock domains, ``BUFx16f`` memory clock buffers
     - final and a whole sign-off (OPEN)
     - +25.9
     - 0
     - +10.7
     - 0
     - 0
     - 25,023
     - 67,690
     - 2595811, less two figures of ``spares.json``
   * - `Release 1.4 <release-1.4.rst>`_, spare cells
     - GDS and sign-off (OPEN), clean checkout
     - +25.9
     - 0
     - +10.7
     - 0
     - 0
     - 25,023
     - 67,690
     - c75f37b
   * - `ECO trials <eco-trials.rst>`_, incremental route on the whole database (six variants)
     - ECO routed and extracted
     - +14.0 (flow's timer)
     - 0
     - +12.0
     - 0
     - 0
     - 25,023
     - 67,690
     - not committed
   * - `ECO trials <eco-trials.rst>`_, held route and mend, 18 nets
     - ECO routed, a whole sign-off of its equal in the release run
     - +14.0 (flow's timer)
     - 0
     - +12.0
     - 0
     - 0
     - 25,023
     - 67,690
     - 41f6f3e
   * - `Release 1.5 <release-1.5.rst>`_, release 1.4 rebuilt
     - GDS and sign-off (OPEN), clean checkout
     - +25.9
     - 0
     - +10.7
     - 0
     - 0
     - 25,023
     - 67,690
     - 41f6f3e
   * - `Release 1.5 <release-1.5.rst>`_, dropped flag ECO on it
     - GDS and sign-off (OPEN), clean checkout
     - +25.9
     - 0
     - +10.7
     - 0
     - 0
     - 25,023
     - 67,690 (release 1.4's netlist and eight spares rewired)
     - 41f6f3e
   * - `Release 1.6 <release-1.6.rst>`_ trial, folded sources, no stream fence
     - GDS, floorplan check failed (stream unit's median at x = 163.7 um)
     - +18.0 (flow's timer)
     - 0
     - +12.0
     - 0
     - 0
     - 24,989
     - 68,232
     - 6e31433
   * - `Release 1.6 <release-1.6.rst>`_ trial, stream fence alone
     - GDS
     - +28.9 (flow's timer)
     - 0
     - +12.0
     - 0
     - 0
     - 25,109
     - 68,232
     - 063f2dc
   * - `Release 1.6 <release-1.6.rst>`_ trial, read pointer multiplexer alone
     - GDS
     - +15.1 (flow's timer)
     - 0
     - +12.0
     - 0
     - 0
     - 24,991
     - 67,204
     - not committed
   * - `Release 1.6 <release-1.6.rst>`_
     - GDS and sign-off (OPEN), clean checkout
     - +21.0
     - 0
     - +10.9
     - 0
     - 0
     - 24,907
     - 67,204
     - 1c569f1
   * - `Release 1.7 <release-1.7.rst>`_ start, release 1.6's layout timed at 833 ps
     - timing only (1,148 failing endpoints)
     - -63.2
     - -23,441.7
     - +10.9
     - 1 (release 1.6's log)
     - 0
     - 24,907
     - 67,204
     - 1c569f1
   * - `Release 1.7 <release-1.7.rst>`_ trial 1, synthesis at 833 ps, SLVT swaps first, queue count
     - GDS, at 833 ps
     - +19.1 (flow's timer), +26.9 (sign-off)
     - 0
     - +12.0, +10.7 (sign-off)
     - 2 (M3, M6)
     - 0
     - 24,984
     - 68,625
     - 364ee89 with b92472b
   * - `Release 1.7 <release-1.7.rst>`_ trial 2, synthesis at 909 ps, layout at 833 ps
     - global route, at 833 ps
     - +17.5 (flow's estimate)
     - 0
     - +5.5
     - 53
     - --
     - 25,010
     - 67,744
     - not committed (``SYNTH_PERIOD=909``)
   * - `Release 1.7 <release-1.7.rst>`_
     - GDS and sign-off at both levels (OPEN), clean checkout
     - +102.9 at 909 ps, +26.9 at 833 ps
     - 0
     - +10.7
     - 2 (M3, M6)
     - 0
     - 24,984
     - 68,607
     - 2e852cc
   * - `Release 2.0 <release-2.0.rst>`_ trial, eight lanes on 52 um pairs
     - global route
     - +17.3 (``make failing-paths``)
     - 0
     - --
     - 71
     - --
     - 30,034
     - 96,826
     - not committed (``PAIR_WIDTH=52.0`` on 709ed56)
   * - `Release 2.0 <release-2.0.rst>`_ first layout, eight lanes on 55 um pairs
     - GDS
     - +11.0 (flow's timer)
     - 0
     - +12.0
     - 14
     - 0
     - 30,080
     - 96,826
     - 709ed56
   * - `Release 2.0 <release-2.0.rst>`_ trial, a buffer ahead of each early clock leaf on the routed tree
     - GDS
     - -11.5 (flow's timer)
     - --
     - +3.7
     - 14
     - --
     - 30,196
     - 96,826
     - not committed
   * - `Release 2.0 <release-2.0.rst>`_ trials of the clock tree from the first placement: clusters
       of 24, slew aim 40 ps, slew aim 30 ps, slew aim 40 ps with double-spaced clock nets
     - GDS
     - +13.2, +16.1, +20.5, +9.1 (flow's timer)
     - 0
     - +12.0
     - 1 and 45 for the last two (the logs of the first two were not kept)
     - 0
     - 30,070 to 30,293
     - 96,826
     - not committed (settings on 709ed56)
   * - `Release 2.0 <release-2.0.rst>`_ second layout, slew aim 40 ps and the first turnaround change
     - GDS (own clock check 62.3 ps)
     - +21.6 (flow's timer)
     - 0
     - +12.0
     - 2
     - 0
     - 30,170
     - 97,314
     - 07e189f
   * - `Release 2.0 <release-2.0.rst>`_
     - GDS and sign-off (OPEN), clean checkout
     - +36.2 (sign-off), +26.3 (flow's timer)
     - 0
     - +11.0 (sign-off), +12.0 (flow)
     - 66
     - 0
     - 30,229
     - 97,425
     - a501b6c
   * - `Release 2.1 <release-2.1.rst>`_ first release run, clean checkout (the RTL of 2.1)
     - GDS and sign-off, stopped after 21 minutes (a flag mutant's patch no longer applied)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 97eef69
   * - `Release 2.1 <release-2.1.rst>`_
     - GDS and sign-off (OPEN), clean checkout
     - +22.8 (sign-off), +15.6 (flow's timer)
     - 0
     - +9.4 (sign-off), +11.8 (flow)
     - 73
     - 0
     - 30,162
     - 97,335
     - 1eaa118
