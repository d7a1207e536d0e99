Layout items of the first sign-off
==================================

These runs took the flow through the five layout misses of the first whole sign-off and
the equivalence check. The RTL was unchanged (84,409 cells from synthesis), and every run
went from RTL or from the power grid to GDS in a build folder of its own. The last run took
3 minutes 10 seconds from RTL to GDS at 8 threads. Sign-off was not run on it, so the drop,
DRC and slew figures below are our own measurements, to be confirmed by the next whole run.

Port buffers
------------

Sign-off found 13 ports that met logic directly::

   13 ports meet logic with no buffer or pad between: rst_n, s_axis_tvalid,
   scan_out[10], scan_out[11], scan_out[12] and 8 more

The flow had no buffering step, and the ports that passed did so only because repair had
happened to put a buffer there. The scan outputs are rewired by the stitch after
placement, so they could never get one. The stage after the stitch now runs
``buffer_ports`` on inputs and outputs and ``insert_buffer`` on ``scan_en``, which
``buffer_ports`` passes over because of its case analysis. The buffers and the nets from
their pins are marked don't-touch, and the stage stops when a port net holds anything but
its pin and one buffer. In the final database every one of the 298 signal ports meets
exactly one buffer.

Scan enable slew
----------------

``scan_en`` is held by case analysis in both modes, so the repairs never saw its slew. The
first fix lifted the case for one round of ``repair_design`` after the stitch, with a 20%
slew margin. It still read 338 ps at the clock gates' test enables, for two reasons:

* The clock gates were moved to their row by the clock tree stage, after the enable tree
  was built, and the leaf that reached them also reached the norm unit at the top of the
  spine (22 loads, 56 fF, 299 ps at the driver).
* ``repair_timing`` sized the tree's buffers down for area, since it sees the net as a
  constant.

The gates now move ahead of the first repair and get a ``BUFx4`` of their own fed from the
root buffer. Every buffer of the tree is marked don't-touch once it is built, and the tree
is repaired once more on the global routes with its case lifted.

Power grid
----------

Sign-off read 3.32% on VDD and 3.36% on VSS, at a clock buffer and a lane register on the
spine's west edge (103, 81), and 103 markers of M6.W.2 at the via stacks from M5 to M8.

The markers came from the M8 straps. A stack lands on an M6 pad as tall as the M8 strap
is wide, 1.6 um, against a limit of 0.64 um. The drop came from the M5 straps, 0.12 um
wide, which ran 21.6 um between M8 feeds and collected current from 10.8 um of rows. We
reproduced the first run's drop with the router's own analysis (a uniform activity of 0.1,
6.3 mW in each memory): 23.1 mV at the same clock buffer, against sign-off's 23.2 mV.

The new grid has an M5 strap pair every 5.4 um, and M8 and M9 straps of each net every
10.8 um, with the M8 straps 0.544 um wide. At a cut pitch of 0.08 um the stacks then had
seven cuts, and a pad of 512 nm (and the three-cut pads at the grid's edges, 192 nm)
is an even multiple of M6's width, which M6.W.3 forbids. At 0.084 um the stacks have six
cuts and the tallest M6 pad is 474 nm.

Equivalence
-----------

The first try paired no registers and gave no answer after 10 minutes. The datapath
registers have no reset in either design, and the check took them as fixed at power-up.
With ``unset_registers: chosen_after_reset`` it proved the synthesized netlist in 35 s and
the final netlist in 24 s. The reference also reads the nine-entry egress queue past its
end as x, which needs ``golden_x: dont_care``. A register-by-register comparison gave no
answer, because synthesis drops or ties a few bits of the lanes' ``problem_columns`` and
``problem_pivoted`` registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - Last run
   * - ports without a buffer
     - 13
     - 0
   * - worst slew on the ``scan_en`` tree, SS, extracted
     - 361 ps
     - 221 ps (102 ps at the clock gates)
   * - tallest M6 pad in the grid
     - 1.6 um
     - 0.474 um
   * - static drop, own estimate (VDD, VSS)
     - 3.29%, 3.27%
     - 1.29%, 2.17%
   * - setup slack SS, hold slack FF (flow, extracted)
     - +32.1 ps, +8.0 ps (sign-off)
     - +20.7 ps, +5.7 ps
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0
   * - equivalence of the final netlist
     - no answer in 10 minutes
     - proved in 24 s

Open points
-----------

* The worst drop moves between runs with the large clock buffers. Over four runs of the
  new grid it lay between 1.0% and 2.2%.
* In our estimate the norm store's supply pins drop 23 mV (3.3%). Sign-off did not report
  the memories' pins on the first run, when the same estimate put 43 mV on the v store.
  The memories' M5 straps (a pair every 2.16 um) are the next thing to widen if it does.
* The placer puts lane 0's registers in the north of the spine (median x of 116 um), away
  from its memories in pair 0. Lane 1 fills pair 0 instead. Timing is met, but the hot
  spot of the first run lay there.
