Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second review of the plan by reading
added the cases R2-1 to R2-4. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - n = 8, m = 128 at one beat a cycle: a column gets an element every
       2 cycles while its norm chain needs 4, so N0, the first pivot and the
       rank threshold are wrong. Every n of 12 or less fails alike.
     - major
     - For n of 12 or less the ingress spaces beat b of each row at least
       four cycles after beat b of the row before, using ``s_axis_tready``.
     - bench run ``narrow`` (n = 1 to 16 at full ingress rate)
   * - DR-2
     - 64 x 32 with a near-duplicate column: waiting for U, the recompute
       and a second argmax gives about 370 cycles against the 8-cycle
       turnaround.
     - major
     - The running argmax keeps the unflagged columns, and each recomputed
       norm is folded in as it is written, so both paths take 5 cycles.
     - bench run ``recompute``, the RTL turnaround assertion, and the
       turnaround script (plain and recompute steps apart)
   * - DR-3
     - Reset from a random state: every gate was held off during reset, so
       85% of the flops saw no edge.
     - major
     - Every clock gate is forced on while the internal reset is active,
       and the minimum reset length is 64 cycles.
     - bench run ``reset``, sign-off gate simulation from random starts
   * - DR-4
     - The first lock bounded the cycles at 15,000 for any lane count,
       which four lanes can never meet.
     - major
     - The goal is a formula of ``bench_problem_cycles`` and
       ``bench_lanes`` (15,000 at eight lanes, 22,000 at four).
     - bench run ``workload`` and the sign-off goal check
   * - DR-5
     - Reset during an unload cuts the result packet, and the rest of an
       interrupted problem is parsed as headers.
     - major
     - Headers carry a signature, the ingress drops beats until a valid
       header and raises ``sb_error`` once, and a cut result is never
       resumed. The integration notes ask for a shared reset.
     - bench runs ``reset`` and ``errors``
   * - DR-6
     - Lane slices of 23.75 um cannot hold the panel macros with room for
       taps and hold buffers.
     - critical
     - Lanes go in mirrored pairs 50 um wide with a shared 16.5 um channel,
       and a 40 um spine.
     - floorplan check in CI, sign-off placement and tap rule
   * - DR-7
     - 64 x 32, step 1: a 63-row U slot writes on odd cycles while the next
       column reads the same macro.
     - minor
     - A U slot is padded to an even length, and a word is always written
       with both rows.
     - bench runs with odd and even m, and the collision assertion in the
       single-port SRAM wrappers
   * - DR-8
     - The cycle model undercounted phase S, the exposed reflector and the
       full-size problem.
     - minor
     - Downdates are issued during D, the tau divide runs during D, and
       the figures are restated.
     - the cycle model against ``FIGURE problem_cycles``
   * - DR-9
     - A netlist of up to 255,000 cells passes the size check while
       sign-off fits about 110,000 on this machine.
     - minor
     - The flow stops before placement above 110,000 synthesized cells.
     - the flow's cell-count step, seen to fail on a lowered bound

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - n = 8 with ``s_axis_tvalid`` gaps inside a row: if an empty ingress
       froze the lane FMAs, a row spacing of four clock cycles would be
       fewer than four FMA stages, and a norm would accumulate onto a stale
       sum.
     - major
     - The load never stalls the lanes. An empty ingress cycle is a bubble
       in the lane pipelines, so the spacing counts cycles in which they
       advance.
     - bench run ``narrow`` (n = 1 to 12 with random gaps inside rows)
   * - R2-2
     - p = 4 with rank 2: two entries of the permutation were never
       written, and could repeat a column from an earlier problem.
     - major
     - The columns never chosen fill the remaining entries in increasing
       physical order, and ``R`` is sent in that order.
     - bench run ``rank`` (whole table on rank-deficient and m < p cases)
   * - R2-3
     - A recomputed norm over rows k+1 to m-1 could number its partial
       sums from k or from k+1. With remaining rows 1, 2^-12, 2^-12, 0 the
       two readings give 1 and 1 + 2^-23, which can flip a pivot tie.
     - major
     - Every sum numbers its partial sums from the first row summed.
     - bench run ``recompute`` (directed tie case)
   * - R2-4
     - The product of (1 + 2^-13) 2^-63 and (1 - 2^-13) 2^-63 is subnormal
       before rounding and 2^-126 after it, so units written from "flush to
       zero" alone can differ.
     - minor
     - A result is flushed when its exact magnitude before rounding is
       below 2^-126, keeping its sign.
     - FMA unit bench and model tests (directed case), bench run
       ``special``
