First clock tree and global route
=================================

This pass takes the placement of run place-96 on through the clock tree, the repair after it and global
routing, with the flow of this commit (flow/cts_trunk.tcl, flow/post_cts.tcl, flow/pre_global_route.tcl,
two corners for repair). It is the start of the first full pass. Detailed routing, fill, GDS and the whole
sign-off run have not run yet.

Clock tree
----------

ctrl_clk enters at the southwest corner. Three BUFx16f, placed by script at (3.3, 2.2), (55.6, 36.2) and
(108.0, 70.3), form the trunk to the root point in the middle of the window region. The tree builder skips a
net with a single load, so it leaves the trunk as placed and makes one run below the root point, with the clock
gates on one branch and the free-running flops on another that its latency balancer delays to match. The
macro clock pins are taken off before the tree and hung on the nearest free-running leaf after it.

Three changes came from reading the first scratch tree, whose register clock pins sat at 543 to 588 ps at SS:

- Each window entry's clock gate drives about 55 flops spread over 117 by 26 um, and an ICGx1 spent about
  140 ps driving its subtree. The gates are cloned into groups of at most 16 flops (128 gates became 448)
  and sized to ICGx4 in LVT.
- The trunk was cut to three segments of about 90 um.
- After the tree, the 2,960 ctrl_clk clock cells move to SLVT, since insertion was 414.6 ps in LVT.

The tree builder gives its root nets a double-spacing rule, and the global router then booked each such net
at up to 400 tracks a gcell. The first global route overflowed by 650,000 tracks. pre_global_route.tcl now
takes those rules off again, and the clock nets keep their M6 to M7 layer range.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree and repair
     - After global routing
   * - Setup WNS at SS
     - -69.7 ps (two-corner flow)
     - +1.1 ps
     - repair in progress
   * - Setup TNS at SS
     - -1.92 ns
     - 0
     - \-
   * - Hold WNS (FF, 20 ps margin asked)
     - \-
     - -17.1 ps
     - \-
   * - ctrl_clk insertion at SS (estimate, placement parasitics)
     - \-
     - 351.6 ps, target 350
     - \-
   * - Utilization
     - 53.1%
     - 59.0%
     - \-
   * - Global-route overflow
     - \-
     - \-
     - 0 (M2 67.8%, M6 45.1%, M7 17.2% used)

From the logs::

    post_cts: ctrl_clk insertion 414.6 ps at SS in LVT
    post_cts: 2960 clock cells swapped to SLVT, ctrl_clk insertion 351.6 ps at SS
    post_cts: setup WNS 1.1 ps, TNS 0 ps, hold WNS -17.1 ps, utilization 59.0%
    Total          3800779       1955016           51.44%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:19:54

The two-corner flow places at -69.7 ps where the one-corner flow of run place-96 placed at -48.6 ps. The
repair after the tree closes setup, so the flow keeps the two corners, which the hold repair needs.

The stock timing repair after global routing buffers a large net one repeater at a time and reroutes after
each, and on this design it had not finished its first net after 13 minutes. That run was stopped, and the
flow now sets ``SKIP_INCREMENTAL_REPAIR = 1`` so that timing is repaired after the clock tree only. The global
route with that setting had not finished when this record was written.

Open: the insertion estimate is 1.6 ps over the target and rests on placement parasitics; the hold repair left
-17.1 ps after 11,000 hold buffers; the SLVT share after the swap is not yet measured against its 35% limit;
the rule report, the clock report and the whole sign-off run need the routed database.
