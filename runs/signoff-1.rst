First whole sign-off
====================

This was the first run of every sign-off check, on the design with ``LANES`` set to 4 and
the flow as committed in e410c5c. Synthesis gave 84,391 cells, close to the planned
85,000, and the flow took about three and a half minutes from RTL to GDS on 8 threads.
The run took 30 minutes and ended in SIGNOFF FAIL, with 24 checks passed and five
failed::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   10 of 13 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  ir           0 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, SS, func
     - +32.1 ps
     - 0
   * - hold slack, FF, func
     - +8.0 ps
     - 0
   * - clock skew / insertion delay
     - 23.8 ps / 247 ps
     - 60 ps / 380 ps
   * - port register skew
     - 6.2 ps
     - 45 ps
   * - problem cycles (mean, 4 lanes)
     - 21,159
     - 22,000
   * - utilization (cells, taps, macros)
     - 68.5%
     - started at 63%
   * - power at TT on the throughput run
     - 157.8 mW (112.6 mW macros)
     - --
   * - static IR drop
     - 3.32% VDD, 3.36% VSS
     - 3%
   * - line and branch coverage
     - 99.9% / 98.9%
     - 90% / 90%

Failures and what follows
-------------------------

* ``mutants``: the RTL as the mutation flow reads it failed the throughput run with no mutant
  on. The egress wrote each tau word at a variable part-select offset, which became a shift
  with a negative start that the simulator read as zeros. Fixed in the RTL (0ce104e) by
  constant part-selects.
* ``electrical``: 23 pins over the 320 ps slew limit on the ``scan_en`` net, worst at the
  clock gates' test enables (361 ps), and 13 ports with no buffer between pin and logic
  (``rst_n``, ``s_axis_tvalid`` and the scan outputs among them). The flow needs a buffer tree
  for ``scan_en`` and a buffer on every port.
* ``drc``: 103 markers of M6.W.2 (maximum vertical width of M6, 640 nm), at the grid's via
  stacks between M5 and M8.
* ``ir``: the worst static drop is 3.36% on VSS and 3.32% on VDD, against 3%, near
  (103, 81) um at the inner edge of lane 0, with the supply entering over 11 M9 straps a rail.
* ``record``: runs/signoff.csv has no row yet. It is written with ``--record`` on the run that
  closes the items above.
