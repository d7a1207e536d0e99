Hold ECO
========

The third whole sign-off left +3.8 ps of hold at FF. The accelerator top times eight copies
of this block flat, and hold inside a block reads 4 to 6 ps worse there than in the block
alone, so the block should leave at least +6 ps in both modes. This run added the hold ECO
stage (``make eco``) on the routed database of commit 07c1d1b, in a build of its own.

Thin endpoints
--------------

``make hold-report`` lists the worst endpoints at FF with one corner loaded, as sign-off
reads them. On the routed layout of the third sign-off, with sign-off's own parasitics, the
40 worst endpoints of both modes were all scan inputs (``SI``), and of the 310 endpoints
under 15 ps, 308 were scan inputs, one an SRAM write-data pin and one an ingress port
register::

   slack_ps  class  startpoint                                     endpoint
   7.1       scan   scan_in[14]                                    g_lane[3].u_lane.norm_sum[14][12]/SI
   8.4       scan   g_lane[2].u_lane.problem_step[1]/QN            g_lane[2].u_lane.problem_step[4]/SI
   8.8       scan   g_lane[1].u_lane.problem_step[5]/QN            g_lane[1].u_lane.todo[2]/SI
   9.3       scan   u_normpivot.operand_a[18]/QN                   u_normpivot.operand_b[17]/SI
   13.7      sram   g_lane[3].u_lane.update_data[8]/QN             g_lane[3].u_lane.g_bank[1].u_panel.u_macro/wd_in[8]
   14.7      port   s_axis_tdata[111]                              u_stream.u_ingress.in_data[111]/D

A scan input is driven straight from the previous flop of its chain, which the stitch picks
as a near neighbour, so the path has no logic and sees the whole skew between the two leaf
buffers. The tree and global-route stages repair hold to 5 ps on estimated wires, and
detailed routing then takes 1 to 3 ps off the shortest of them. Sign-off read the first
path at +3.8 ps, because its input delay counts from the mean clock arrival and the first
flop of chain 14 is clocked 25 ps after it.

Fix
---

The new stage reads the routed database, extracts parasitics and reads them for each corner
apart. Every endpoint under ``ECO_HOLD_MARGIN`` (12 ps) at FF gets one ``BUFx2_ASAP7_75t_R``
at its pin, a round at a time, only the new cells are legalised, and the nets that meet them
are routed again. One round was enough: 48 buffers, 96 nets, no router violation. A first
attempt with the resizer's own hold repair at the same margin inserted 1,596 buffers, 1,446
of them on scan inputs that had no need, because the nets it had changed were timed on
estimates beside extracted ones. That attempt was dropped.

The final stage also reads the extraction once for each corner now. It had read it once for
both, which left the fast corner's figures a few picoseconds off sign-off's.

Result
------

``signoff run --only slack`` on the new layout::

   PASS  slack        36 of 36 items passed, 422 s
   figures: period_ns=0.909 setup_slack_ns=0.028082 hold_slack_ns=0.010911

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - Hold ECO
   * - setup at SS (ps)
     - +28.1
     - +28.1
   * - hold at FF, func (ps)
     - +3.8
     - +10.9
   * - hold at FF, shift (ps)
     - +3.8
     - +10.9
   * - worst hold endpoint
     - ``scan_in[14]`` to chain 14's first flop
     - ``u_normpivot.u_fma.s1_carry[16]/SI``
   * - cells added
     - --
     - 48 buffers
   * - design area (um²)
     - 25,991
     - 25,994

Nothing else was run on this layout. The whole sign-off of the closing layout carries the
rest.
