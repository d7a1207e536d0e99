Spare cell trials
=================

Release 1.4 adds spare cells to the release 1.3 layout (floorplan note, Spare cells). We
built the layout twice with spares, from the release 1.3 netlist and outline, and compared
both with release 1.3 rebuilt from its own commit (f04c2e7), whose final DEF came out equal
to the released one (MD5 ``a6b5dc3c...``). All three ran at 8 threads from an empty build
folder.

* Trial A: the first spare plan, two RVT ``SDFHx1`` flops a cluster, each spare flop on the
  nearest leaf of the tree, rows sampled every 1 um for the reach, ``BUFx12`` memory clock
  buffers. Not committed.
* Trial B: the plan after the review and the checks (below), with the sources of commit
  2595811 less two figures that ``spares.json`` gained afterwards.

Results
-------

Setup is at SS and hold at FF, in ps, from the flow's timer. The skew is the project's
clock-tree check over registers and memories at SS on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial A
     - Trial B
   * - spare clusters, cells, area
     - none
     - 67, 1,206, 149.5 um²
     - 69, 1,242, 160.0 um²
   * - farthest row point from a cluster
     - --
     - 19.96 um reported, 20.49 um exactly
     - 19.95 um
   * - utilization placed
     - 67.9%
     - 68.2%
     - 68.3%
   * - setup, global route
     - +13.8
     - +19.4
     - +15.9
   * - hold, global route
     - +5.1
     - +8.4
     - +6.5
   * - wire, global route (um)
     - 760,977
     - 757,941
     - 762,970
   * - overflow, global route (edges over the adjusted capacity, all with free tracks)
     - 9
     - 5
     - 9
   * - hold buffers of the ECO
     - 128
     - 247
     - 170
   * - setup, final
     - +20.3
     - +21.9
     - +14.0
   * - hold, final
     - +12.0
     - +12.0
     - +12.0
   * - skew over all sinks, SS
     - 55.7 (release run)
     - 60.4
     - 50.5
   * - router DRC
     - 0
     - 0
     - 0
   * - stage time, RTL to final (s)
     - 170
     - 164
     - 215

Every figure of trial A but the skew met its target. The worst setup paths at global route
run inside the FMAs (the reflector's square FMA in release 1.3, its update FMA in trial A,
the norm unit's FMA in trial B) and none passes a spare. We read the spread of about 6 ps
between the three runs as the placement settling around the clusters. No second seed was
built to measure that spread on its own.

Sign-off on trial A
-------------------

We ran ``signoff run --only equiv,rtl,structure,placement,constrained,electrical,clocks,slack``
on trial A's final layout, to see whether sign-off takes a netlist with spare flops that the
RTL does not hold, tied inputs and open outputs. All eight checks passed. The
equivalence check proved the final netlist equal to the synthesized one, and the rtl check
matched it to the RTL. The structure check raised nothing on the spares' open outputs or
tied inputs, and the constrained check found no unclocked register.

A first test in a scratch session had shown why the spare flops need a clock. With the clock
pin tied low, OpenSTA's ``check_setup`` lists each spare flop as an unclocked register::

   Warning: There is 1 unclocked register/latch pin.
     spare_t_flop/CLK

With the clock pin on a leaf and ``D`` tied, ``check_setup`` lists nothing new.

What trial A showed
-------------------

The project's checks and one reader who had no part in the plan (design review, Review of
the spare cells) found these faults in trial A:

* The clock-tree check read 60.4 ps of skew over registers and memories at SS, over the
  60 ps limit. No spare was at either end. The earliest sinks were the egress queue's write
  pointer behind a register clock gate near the root (235.7 ps) and the latest the clock pin
  of a lane 2 panel memory (296.0 ps), with the memories 4 to 9 ps after the latest register
  (287.0 ps). In a session on trial A's final database and parasitics, the memory buffers
  swapped for ``BUFx16f`` brought the latest memory to 289.0 ps, and ``BUFx24`` to 292.2 ps.
  ``CTS_MEMORY_BUFFER`` is now ``16f``, and trial B reads 50.5 ps.
* The floorplan check failed one cell 20.20 um from its nearest cluster. ``flow/spares.py``
  had sampled each row every 1 um and missed the farthest points by the pin field, where
  the port registers had pushed a cluster 1.6 um off its grid point. It now finds each row's
  farthest point exactly, and adds two clusters there (SR-5).
* 14 spare flops hung behind register clock gates, and most band and spine flops behind
  another unit's gate (SR-1, SR-2). Trial B hangs each on a leaf of its neighbours' domain:

  .. list-table::
     :header-rows: 1

     * - Region
       - Free clock
       - Own lane gate
       - Reflector gate
       - Norm unit gate
     * - each lane (20 flops)
       - 0
       - 20
       - 0
       - 0
     * - spine (18)
       - 0
       - 0
       - 16
       - 2
     * - band (40)
       - 24
       - 0
       - 4
       - 12

* Every spare flop was an RVT ``SDFHx1``, too slow for the FMA control registers (SR-3).
  Each cluster now holds one LVT ``SDFHx4``.
* The committed scan shift check failed on the 134 spare flops off the chains (SR-6).

Two spare flops of trial B, in the band's south-west corner, stand 33 um from the norm unit
registers whose leaf clocks them, beyond the 20 um reach. The norm unit's registers hold the
majority within 20 um there, but its nearest leaf without a register gate is farther away.
Their clock arrival lies inside the spares' spread (257.3 to 293.9 ps at SS).

Figures that were not run
-------------------------

A whole ``signoff run`` on trial B's layout, before the release run, gave SIGNOFF OPEN with
28 checks passed and only the control mutants open, at +25.9 ps of setup and +10.7 ps of
hold, 145.26 mW and 2.22% of IR drop. The release run is recorded apart (Release 1.4).

No metal-only ECO was tried on either trial, so the timing of a real fix through a spare,
and the chain balance after one, rest on the estimates of the floorplan note and the steps
of the flow note.
