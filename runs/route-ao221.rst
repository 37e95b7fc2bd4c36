AO221 back, capped repair on the global routes
==============================================

Run route-s3 had taken AO221 out of synthesis to spare the detailed router, and its pick loop then read -124 ps
already at the placement estimate. This run maps AO221 again and lets flow/decompose.tcl split every AO221 cell
with at least 50 ps of slack into two AO21 cells just before legalization, so only the cells on the critical
cones stay whole. The repair on the global routes is on again, capped at 400 iterations. Synthesis is the
decompose probe's netlist of RTL 659c70f with AO221 (its inputs are unchanged); floorplan, placement and the
tree ran at 8 threads, global routing and everything after it at 12, with the flow of 4fb12a3.

Placement, tree and global routes
---------------------------------

::

    decompose: 3358 cells of AO221 split in two, 1058 kept (slack under 50 ps)
    placement: cells 102166, taps 3973, macros 8, cell area 14198 um2
    placement: SLVT 14608 of 102166 cells (14.3%)
    placement: worst slack -43.0 ps, total negative slack -1465 ps
    post_cts: 3178 clock cells swapped to SLVT, ctrl_clk insertion 364.8 ps at SS
    post_cts: setup WNS 0.5 ps, TNS 0 ps, hold WNS 7.8 ps, utilization 55.6%
    [INFO GRT-0303] Global routing runtime = 00:14:36
    final |  7 | 815 | 17 | 0 | 7 | +0.0% | -12.366 | -31102.7 | -23.0 | 3 | u_selector.credits[2]
    [INFO RSZ-0032] Inserted 101 hold buffers.
    global route: setup WNS -8.8 ps, TNS -16 ps, hold WNS 8.0 ps, utilization 55.6%

.. list-table::
   :header-rows: 1

   * - Stage
     - route-s3 (no AO221)
     - route-ao221
   * - Placement estimate, WNS / TNS
     - -124.0 ps / -11.06 ns
     - -43.0 ps / -1.47 ns
   * - After the tree and its repair
     - -0.3 ps, hold +7.9 ps
     - +0.5 ps, hold +7.8 ps, 1,332 hold buffers
   * - Global routes, overflow
     - 1 gcell (M4)
     - 0
   * - Repair on the global routes
     - from -165.6 to -75.0 ps, stopped after 60 min
     - from -58.2 to -12.4 ps in 14 min (400 iterations, 757 swaps, 58 sizings)
   * - Global routes after repair
     - \-
     - -8.8 ps, TNS -16 ps, hold +8.0 ps

The stages took 7.6 minutes (floorplan), 18.9 (placement), 26.6 (tree) and 36.1 (global route with its
repair), with 2.6, 2.3, 2.4 and 4.4 GB at their peaks. The clock-layer check on the global routes warns of 118
guides of 45 trunk nets below M6 away from pins.

Detailed route
--------------

The router ran at 12 threads on the repaired global routes, saving the route after each pass. It converged more
slowly than on route-s3-full's netlist, whose tail fell from 812 to 0 in five short passes::

    [INFO DRT-0199]   Number of violations = 74763.
    [INFO DRT-0267] cpu time = 05:57:24, elapsed time = 00:32:18, memory = 36232.88 (MB), peak = 38487.44 (MB)
    [INFO DRT-0199]   Number of violations = 29570.
    [INFO DRT-0267] cpu time = 07:37:06, elapsed time = 00:41:48, memory = 37643.20 (MB), peak = 42527.02 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - route-s3-full (no AO221)
     - route-ao221
     - Wall time (route-ao221)
   * - 0
     - 67,157
     - 74,763
     - 32.3 min
   * - 1
     - 22,288
     - 29,570
     - 41.8 min
   * - 2
     - 20,154
     - 28,107
     - 36.8 min
   * - 3
     - 812
     - 4,840
     - 22.2 min
   * - 4
     - 124
     - 1,862
     - 8.8 min
   * - 5
     - 20
     - 925
     - 4.8 min
   * - 6 to 10
     - 13, 13, 0 (passes 6 to 8, the end)
     - 725, 549, 331, 307, 184
     - 5.1, 4.8, 5.8, 6.1, 5.7 min
   * - 11 to 20
     - \-
     - 110, 72, 42, 37, 34, 33, 37, 9, 9, 0
     - 7.0, 9.9, 3.0, 3.1, 2.4, 2.3, then about 24 min for passes 17 to 20

The first seventeen passes (0 to 16) took 3 h 22 min (route-s3-full: nine passes in all, 2 h 21 min), and the count stalled in the thirties there.
The 34 markers of the report after pass 15 sit in one patch of about 16 by 9 um near the middle of the die,
between x = 106 and 122 um and y = 70 and 79 um, with one more at (88, 117). They are end-of-line keep-outs on
M4 (9) and M2 (3), shorts on M2 and M3 (6), and spacing and recheck markers, two of them against VDD and VSS. Passes 17 to 20 left 37, 9, 9 and 0, so the route is clean::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 28:40:02, elapsed time = 03:46:39, memory = 31551.89 (MB), peak = 42527.02 (MB)

Detailed routing took 3 h 47 min at 12 threads with a 42.5 GB peak, against 2 h 21 min for route-s3-full. The
flow's ECO round on the clean route, its fill and its GDS had not ended when this record was written.

The ECO stage ran on a copy of pass 16's database (33 markers), at 3 threads beside the router, to read the
route's timing on extracted wires::

    eco: before setup WNS -141.4 ps, TNS -56022 ps, hold WNS -7.7 ps

The global routes had read -8.8 ps after their repair, so the detailed route lost about 130 ps on the pick
loop, as route-s3-full's did (-217.8 ps on its unrepaired global routes, -386.3 ps extracted).

.. warning::

   The swap round's figures below are void: its swaps, made in a session with the global routes loaded, dropped
   the wires of the nets on every swapped cell, so the extraction missed those nets (runs/eco-ao221.rst).

The whole swap round (flow/eco.tcl of 875cc5f) then ran on that copy::

    [INFO RSZ-0051] Resized 1450 instances: 0 up, 0 up match, 0 down, 1450 VT
    eco: slew round 1, 1264 pins over their limit, 62 drivers swapped faster
    eco: slew round 3, 210 pins over their limit, 0 drivers swapped faster
    eco: hold round 1, 23 endpoints under 3 ps, 22 cells slowed
    eco: hold round 2, 1 endpoints under 3 ps, 0 cells slowed
    eco: after setup WNS -9.5 ps, TNS -10 ps, hold WNS -16.8 ps, 1450 cells swapped in threshold voltage, routes kept

Setup came to -9.5 ps, but hold went from -7.7 to -16.8 ps. The hold step judged its paths after the setup and
slew swaps, on nets that the repair had re-estimated, and the same round's setup figures show how far those
estimates sit from the extraction. Hold should be swapped on extracted parasitics, after the setup and slew
swaps have been written and extracted (as the second round of eco-s3 did, which took hold from -14.8 to -5.8
ps). The script does not do that yet.

.. figure:: route-ao221.png

   The route after pass 16 (drt_iter16.odb), drawn by scripts/layout_image.tcl at 480 pixels with the supply
   nets hidden.

A sample of the patch
---------------------

scripts/route_sample.tcl cut the window from x = 98 to 130 um and y = 62 to 87 um out of this run's global-route
database (5_1_grt.odb: 3,598 cells kept, every net that leaves the window dropped) and routed it alone at 4
threads, as the flow sets global and detailed routing::

    sample: 108815 cells removed, 3598 kept, 3457 nets kept, 104366 dropped
    [INFO DRT-0199]   Number of violations = 1067.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    sample: detailed route 512 s

The window alone routes clean in five passes (9.3 minutes, 3.7 GB), so its cells and their pins do not stall the
router by themselves: the tail of the whole block needs the wires that pass through the patch, which a sample
drops. A fix for the tail can therefore be judged only on the whole block, in the router's later passes, and no
such run fitted the session after this one.

What this run leaves
--------------------

* Setup: AO221 on the critical cones and the capped repair give -8.8 ps on the global routes, against -75 ps
  and more for route-s3. The threshold-voltage swaps, applied so that every wire is kept, take the clean route
  from -142.0 to -98.5 ps on extraction (runs/eco-ao221.rst); eco-s3's +4.4 ps was void.
* Routing: the patch at (106 to 122, 70 to 79) um holds 700 cells with 115.3 um2 of cell area in its 144 um2,
  80% against 55.6% over the core (pass 16's database). Among them are 48 BUFx12f and 20 ICGx4, the buffers and
  gates of the window's gated clocks, beside 90 flops and the comparators' MAJx2 (76) and XNOR2x2 (55). The tree
  builder piles its big buffers into that spot, so the next run should spread them (padding on the clock
  buffers, or a density cap where the tree lands) before the router meets them.

Rebuilt from the committed files
--------------------------------

The build folder of this run was lost with its machine. ``make grt`` from the committed files of 2f3a177 (flow
unchanged since 4fb12a3) on a new machine, at the pinned thread counts, took 92.8 minutes from synthesis to the
end of global routing and repeated the global-route figures exactly::

    global route: setup WNS -8.8 ps, TNS -16 ps, hold WNS 8.0 ps, utilization 55.6%

Global routing took 2,034 s with a 4.3 GB peak. The detailed route (3 h 47 min) did not fit the rest of that
session.
