First full RTL
==============

The first synthesis of the complete RTL at its default of eight lanes gave 123,833 cells,
above the 110,000 cells that sign-off can take on one machine, so the flow stopped before
the floorplan as intended::

   synthesized cells 123833, bound 110000

Synthesis counted 22,773 registers among the cells and 28,827.4 um² of cell area, and
estimated from the layout that the 909 ps clock would be missed by 16 ps.

The plan's sizing rule keeps whichever of four and eight lanes comes nearer 85,000 cells.
We synthesized the same RTL again with ``LANES`` set to 4 for this trial alone (the RTL
default was not changed) and took it through the whole flow to GDS.

Cells by unit
-------------

The counts below come from a second synthesis of each lane count with the units kept as
separate modules, so they add up to a few hundred cells more or less than the flat runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate (8 lanes)
     - 8 lanes
     - 4 lanes
   * - ``qrd_lane`` (each)
     - 8,000
     - 11,071 to 11,594
     - 14,315 to 14,540
   * - ``qrd_lane`` (all)
     - 64,000
     - 90,468
     - 57,729
   * - ``qrd_reflector``
     - 14,000
     - 12,348
     - 12,548
   * - ``qrd_stream``
     - 3,000
     - 9,676
     - 9,994
   * - ``qrd_normpivot``
     - 7,500
     - 8,664
     - 8,460
   * - ``qrd_sequencer``
     - 1,500
     - 1,762
     - 1,566
   * - top level
     - --
     - 753
     - 587
   * - total
     - about 90,000
     - 123,671
     - 90,884

The lanes are 40% over the estimate and the stream unit three times over it. A lane at
four lanes is about 3,200 cells larger than at eight, because it holds 16 columns of w and
s registers in place of 8. Four lanes come nearer 85,000 (90,363 flat, 6% over) than
eight, and are the only setting under the bound.

Four lanes through the flow
---------------------------

The RTL was copied as it stood into the build folder with ``LANES = 4``, and the flow was
run with ``LANES=4``. The outline came out at 244.8 x 163.9 um (core 242.1 x 161.2 um),
with a spine of 42.1 um and a starting utilization of 63.1%. Each lane fills one pair, with
its four panel memories two in each column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - After the tree
     - Global route
     - Final (extracted)
   * - Setup WNS at SS (ps)
     - +19.9
     - +3.6
     - -6.7
     - +6.4
   * - Setup WNS at FF (ps)
     - --
     - --
     - --
     - +238
   * - Hold WNS at FF (ps)
     - -9.1
     - +6.6
     - +5.6
     - +7.3
   * - Hold WNS at SS (ps)
     - --
     - +20.1
     - +27.4
     - +27.2
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - -34.8
     - 0
   * - Utilization
     - 68.7%
     - 69%
     - 69%
     - 70%

Other figures of the final layout:

* 90,363 synthesized cells, 101,855 after layout without taps, fill and macros (17,753 scan
  flops, 7,184 repair buffers, 3,206 repair inverters, 932 clock buffers and about 3,100
  hold buffers among them). Standard-cell and macro area 27,222 um².
* The tree builder reported 254.9 to 268.9 ps of insertion and 14.0 ps of skew at the
  registers. On the extracted layout, with the 5% derates and the memories' 10%, the clock
  pins of registers and memories arrive between 215 and 301 ps at SS and between 124 and
  181 ps at FF. The latest pins are the memories' (``g_lane[0].u_lane.g_bank[0]``, at
  the core's top edge).
* Global route ended with 10 tracks over the adjusted capacity on 10 gcell edges of M6,
  all with free tracks. Detailed routing closed with no violation and no antenna fault.
* The floorplan check passed (54,309 items, utilization 68.7% at placement, 16 chains of
  1,109 or 1,110 flops).
* No slew, capacitance or fanout violation.

The misses at global route (11 endpoints in the lane multiply-adds, worst -6.7 ps) come
from the router's estimate and were gone on the extracted layout. Timing is close, with
6 ps of setup and 7 ps of hold to spare, so the next RTL change can tip it either way.

Stage times at 8 threads, about four minutes in all from RTL to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 20
   * - floorplan, macros, pins, taps, power grid
     - 4
   * - scan swap, placement, stitch, repair, legalization
     - 46
   * - clock tree and repair
     - 34
   * - global route and repair
     - 58
   * - detailed route
     - 20
   * - fill, final database, extraction, reports
     - 11
   * - GDS merge
     - 25

Found while bringing up the stages
----------------------------------

Two faults showed while the stages after placement were first run on a netlist with the
same ports and memories, and both were fixed before this run:

* Detailed routing left 17 violations on M4, all where two memories met. Site snapping put
  the columns of neighbouring pairs 0.02 um apart, and the clock pin at the top corner of a
  stacked memory lay against the memory above it. Column 1 of each pair and the v store now
  stand one site further west, and stacked memories keep 0.48 um between them. The count
  went from 17 to 0.
* A memory clock pin hung on the nearest register leaf arrived about 70 ps after the
  registers (the leaf drove 25 fF from up to 40 um away), which cost 1,893 hold buffers at
  the memory inputs. With a ``BUFx8`` of its own beside each memory clock pin, fed from
  the net above the nearest leaf, the same netlist needed 1,040.

Not run or not met
------------------

* ``make equivalence`` (then named after the tool) gave no answer (exit 2), so the final netlist is not proved equal to
  the RTL. Without a named reset the checker found no pairing of the registers after 15
  minutes. With ``rst_n`` held low for 64 cycles it stopped at a budget of 10 minutes with
  all 108,139 compare points undecided, and suggested ``unset_registers:
  chosen_after_reset``. The reference holds 17,775 registers and the netlist 17,759.
* The reference reports an x at ``u_stream.u_egress.u_queue.head``: the read of a 9-entry
  store in ``qrd_egress_fifo`` can pass its end.
* Sign-off was not run on this layout, and neither were ``make early`` and ``make
  handoff``.
* The memory clock pins still arrive up to 80 ps after the earliest register at SS, with
  derates. Whether that meets the 60 ps skew target depends on how skew is measured
  (registers alone, or with the memories); the script of our own that measures it is not
  written yet.
* The figures rest on the memories' typical-only views and are estimates.
* The RTL changed while this record was made, so the counts belong to the RTL of that hour
  and were not committed with it.
