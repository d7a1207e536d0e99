Runs
====

One row per run of the flow on the full RTL. Slacks are in ps at the slow corner (SS,
5% OCV, 10% on the memories, 27/8 ps uncertainty), at placement with ideal clocks.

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
