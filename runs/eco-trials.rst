ECO trials
==========

Release 1.5 adds the dropped flag to the routed, filled release 1.4 database with seven
spare cells and metal alone (flow note, Release 1.5 ECO). The plan is the same in every
trial but the last: 36 pins moved, 17 nets touched, no cell added, removed or moved. The last
moves 37 pins on 18 nets. The trials differ
mostly in how the touched nets are routed, and each was judged on its wiring against
release 1.4 (``make eco-layers``), its router DRC and its timing. All ran at 8 threads on the final
database of release 1.4 rebuilt from commit c75f37b (final DEF MD5 ``b134d91d...``, as
released).

* Incremental A: ``global_route -start_incremental``, the pins moved, the wires of all 17
  nets removed, ``-end_incremental``, then ``detailed_route`` on M2 to M7.
* Incremental B: as A, but a net that only gained pins keeps its wires.
* Incremental C: as B, with the global route of the touched nets on M2 to M4.
* Incremental D: as C, with the touched nets given to the detailed router first
  (``-first_nets``).
* Incremental E: as C, with the router's per-net layer range M2 to M4 on all 17 nets.
* Incremental F: as E, with the layer range on the twelve rebuilt nets only.
* Lower top layer: as C, with ``detailed_route -top_routing_layer M4``. Stopped.
* Held A: the touched nets routed alone on M2 to M4 in a session where every other net is
  fixed metal, spliced into the rewired DEF, and the joints mended by the detailed router on
  the whole design.
* Held B: as held A, with the mend also in a held session, spliced in again. The flag's next
  state used an ``OAI22`` and an ``AO22`` with two nets on neighbouring pins.
* Held C: as held B, with the next state on two-input gates and an ``AO22`` whose pins take
  each net in pairs, the taps chosen among nets whose wires stay on M1 to M4, and those taps
  kept to M2 to M4 in the mend (the committed stage, 18 nets).

Results
-------

Nets rerouted counts every net whose wiring differs from release 1.4, and neighbours are
those outside the plan. Wire is added and removed length in um. Setup and hold are the
flow's timer at SS and FF on the ECO's extraction, over the whole block.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets rerouted (neighbours)
     - Nets changed on M5 / M6 / M7
     - Wire added / removed
     - DRC
     - Setup / hold
   * - Incremental A
     - 22 (5)
     - 12 / 8 / 3
     - 390 / 189
     - 0
     - +14.0 / +12.0
   * - Incremental B
     - 24 (7)
     - 9 / 7 / 1
     - 259 / 57
     - 0
     - +14.0 / +12.0
   * - Incremental C
     - 24 (7)
     - 11 / 6 / 2
     - 251 / 59
     - 0
     - +14.0 / +12.0
   * - Incremental D
     - 27 (10)
     - 16 / 10 / 4
     - 271 / 76
     - 0
     - +14.0 / +12.0
   * - Incremental E
     - 33 (16)
     - 11 / 7 / 1
     - 448 / 243
     - 0
     - +14.0 / +12.0
   * - Incremental F
     - 26 (9)
     - 9 / 5 / 2
     - 269 / 76
     - 0
     - +14.0 / +12.0
   * - Lower top layer
     - 12,032
     - --
     - --
     - 122,103
     - --
   * - Held A
     - 21 (4, a clock net among them)
     - 2 / 0 / 0
     - 248 / 42
     - 0
     - +14.0 / +12.0
   * - Held B
     - --
     - --
     - --
     - 3, then 1 open
     - --
   * - Held C
     - 18 (0)
     - 1 / 0 / 0
     - 245 / 40
     - 0
     - +14.0 / +12.0

Release 1.4 reads +14.0 / +12.0 in the same timer, so no trial moved the block's worst paths.

Cause and fix
-------------

The detailed router does not keep to the global route's layers: with guides on M1 to M4
(written out in trial C), the 52 um net that carries the valid bit still went up to M6, and
the chain nets to M7. It also moves neighbouring wires to make room, 5 to 16 of them. Giving
it the touched nets first made both worse. The per-net layer range kept the new nets low, but
on a net that only gained a pin it reroutes the whole net inside the range, which removed
that net's old M5 to M7 wire (trial E). Lowering the detailed router's top layer reroutes
every net with wire above it:

.. code-block:: text

   [WARNING DRT-9675] 11942 nets have wire above the top routing layer and are routed anew.
   [WARNING DRT-9910] 122103 violations are left after 0 rounds; this call does not close the route.

The held stage makes every other net special, with its wires as fixed shapes, so that the
router sees only the 17 nets. A net that only gained pins is routed as a branch from its
nearest old pin, around which a small box of its own wires is left out, because the router
does not enter a pin through fixed shapes of the pin's own net (DRT-0073 on the first try).
After the splice, ``detailed_route -check_only`` found 15 violations, all at the branch joints
(overlapping cuts and end-of-line spacing between a branch and its net's old wire, and two
with a neighbouring new net), and release 1.4 checked the same way had none. A normal
``detailed_route`` on the spliced database mended them in three rounds (held A), but moved
four neighbouring wires, one of them a 36 nm jog of ``clknet_leaf_3_clk_core``, which the
review of the ECO found (design review, ER-2).

Held B runs the mend with every other net held, too. It left an end-of-line fault on M2
between ``dropped_kept`` and the reset tap at the ``AO22``'s pins ``B2`` and ``B1``, which
stand side by side in the cell and carried two different nets; after moving the reset to the
middle pins the router left the ``sb_error`` tap open instead:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:dropped_kept net:net3865
           bbox = (117.9230, 9.5580) - (117.9490, 9.5760) on Layer M2
   [WARNING DRT-9910] 3 violations are left after 64 rounds; this call does not close the route.

Held C maps the next state as ``!reset & !(!se & (!dropped | hp))`` on a ``NAND2``, an
``AND2`` and the ``AO22`` with ``!dropped`` on ``A1`` and ``A2`` and ``hp`` on ``B1`` and
``B2``, so no two nets meet at neighbouring pins, and taps the ``sb_error`` register's ``QN``.
The route and the mend then closed with no violation. A first try of held C took the
``scan_en`` tap nearest the cluster, whose old wire climbs to M5 over the flag flop, and the
mend redid that wire on M5 and M6. Taking the nearest tap whose wire stays on M1 to M4 (within
10 um of the nearest) and keeping it to M2 to M4 in the mend left only the removal of the
rebuilt merged bit's 1.6 um of M5 above M4. The final check of the whole layout with the
router's rules found nothing.

Checked on held A: sign-off's ``frozen`` check with ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` kept passed, with 0 cells added, removed,
resized or moved and 21 nets rerouted, and ``structure``, ``crossings``, ``equiv`` (against the
resynthesized patched RTL) and ``rtl`` passed. Antenna violations: 0. Held C is judged by the
release run.

Not run on the trials: sign-off's timing, power and decks, and the project's checks. The
release run covers them on the held stage.
