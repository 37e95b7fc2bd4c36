Flow on the RTL after DR-16 and DR-17
=====================================

This run takes the RTL of the DR-16 and DR-17 fixes (commit 659c70f, the RTL freeze) with the flow changes of
runs/route-pads.rst (rail stack pads, scan chains by clock gate, hold margin 8 ps, scan_en tree ahead of the
last repair, scan_out port buffers), the grid of commit c08e2af (M9 in pairs, straps over the macros) and timing
repair on the global routes. Synthesis, floorplan and placement ran on 8 threads, global and detailed routing on
12, in one build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis
     - 16.7 min
     - 1.2 GB
     - 99,811 cells, 14,344.7 um2 with the macros
   * - Floorplan and grid
     - 7.8 min
     - 2.6 GB
     - 51.2% at the start of placement; drop estimate 0.76% VDD, 1.02% VSS
   * - Placement
     - 20.0 min
     - 2.3 GB
     - floorplan check 8 of 8 on 3_place.odb
   * - Clock tree and repair
     - 26.1 min
     - 2.3 GB
     - setup 0.0 ps, hold +7.9 ps, 1,314 hold buffers, 55.2%
   * - Global route and repair
     - 32.0 min
     - 4.4 GB
     - no overflow, 1.408 m; setup -0.8 ps (TNS -1 ps), hold +8.0 ps

The tree and its repair printed::

    post_cts: ctrl_clk insertion 432.4 ps at SS in LVT
    post_cts: 3173 clock cells swapped to SLVT, ctrl_clk insertion 366.7 ps at SS
    scan_en tree: 14439 pins behind 212 leaf buffers, 20 group buffers and one root buffer (233 cells)
    [INFO RSZ-0032] Inserted 1314 hold buffers.
    post_cts: setup WNS 0.0 ps, TNS 0 ps, hold WNS 7.9 ps, utilization 55.2%

Repair on the global routes
---------------------------

Run x2 (runs/route-pads.rst) placed the earlier netlist with the same scripts, met setup after the tree (-1.8 ps)
and read -175.9 ps (TNS -82.4 ns) on its global routes, on the fan-out of ``vnow`` to the behind flags of the
entries (a BUFx5 with 41 loads, 251 ps on the global route) and on the pick loop. The placement estimate after the
tree had those nets shorter than the router made them. A repair on x2's global routes took it to 0.0 ps in 29
minutes (and 224 more hold buffers), so the stock repair after global routing is on again
(SKIP_INCREMENTAL_REPAIR = 0). It stalled in earlier runs on the 16,500-pin scan_en net, which is now a tree
before this stage. In this run it ran from -18.2 ps to -0.8 ps and added 105 hold buffers::

    global route: setup WNS -0.8 ps, TNS -1 ps, hold WNS 8.0 ps, utilization 55.3%

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              701102        424049           60.48%             0 /  0 /  0
    M3             1083150        528737           48.81%             0 /  0 /  0
    M4              907898        502772           55.38%             0 /  0 /  0
    M5              715626        168113           23.49%             0 /  0 /  0
    M6              529415        251162           47.44%             0 /  0 /  0
    M7              702486        119218           16.97%             0 /  0 /  0

The clock-layer check after global routing found 127 guides of 47 trunk nets off M6 and M7 away from pins, on
``fab_clk`` near its pin and on nets behind the clock gates' clones.

.. figure:: route-s2-units.png

   The tree database (4_cts.odb) by unit, drawn by scripts/unit_cells.tcl and scripts/unit_picture.py: window
   blue, accounting green, ingress and u_part_state orange, register control purple, egress cyan, AHB slave
   pink, selector red, macros dark grey, ports black, the ctrl_clk trunk buffers red (the line between them is
   drawn, not routed). Flat
   synthesis names only flops and macros by unit; other cells take the unit of most named cells on their nets,
   and the light grey cells found none.

Detailed routing
----------------

The detailed router ran with DETAILED_ROUTE_END_ITERATION=1 on the command line (two passes), at 12 threads, so
that the route of two passes is saved for the router to go on from::

    [INFO DRT-0199]   Number of violations = 78263.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   4814      0   1096      0   1348      0    200      0    168      0     23
    Metal Spacing      353      0   1815      0   2131      0   1731      0    143      0    127      0    114
    Recheck             33      0   5853      0   4302      0   1614      0    532      0    188      0     50
    Short                0      1   6553    265   1724    108   2244     76    304     54   1053     20    290
    eolKeepOut           0      0  22527      0   4026      0   7442      0   1017      0   1400      0     84
    [INFO DRT-0267] cpu time = 07:09:55, elapsed time = 00:38:25, memory = 35626.79 (MB), peak = 38366.22 (MB)

The first pass took 38.4 minutes and left 78,263 markers, more than x1b (66,931) and x2 (71,909) on the earlier
netlist. The repair on the global routes made the wire longer (1.408 m against 1.291 m in x1b), and M2 (60.5%) and
M4 (55.4%) were fuller in the global route. M2 end-of-line keep-out at pin access is again the largest group.

The second pass brought it to 30,561::

    [INFO DRT-0199]   Number of violations = 30561.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1933      0    636      0    903      0    148      0     70      0      9
    Metal Spacing      242    655      0   1352      0    977      0    116      0     51      0     10
    Short                0   2513    100   1029     18   1378     27    187      8    198      8     16
    eolKeepOut           0   7806      0   2179      0   4415      0    729      0    402      0     28
    [INFO DRT-0267] cpu time = 08:40:57, elapsed time = 00:46:29, memory = 37062.92 (MB), peak = 42000.91 (MB)

.. list-table::
   :header-rows: 1

   * - Run
     - After pass 0
     - After pass 1
     - Time of passes 0 and 1 (12 threads)
     - Peak memory
   * - route-split (RTL 1d2f0b7)
     - 83,493
     - 32,163
     - 46 and 48 min
     - 41.8 GB
   * - route-s2 (RTL 659c70f)
     - 78,263
     - 30,561
     - 38.4 and 46.5 min
     - 43.0 GB (whole step, 1 h 29 min)

The second pass cut the count to 0.39 of the first, as in route-split. The route of two passes is saved
(5_2_route.odb of the build folder). M2 end-of-line keep-out (7,806) and M4 end-of-line keep-out (4,415) lead what
is left.

Going on from the saved route
-----------------------------

``detailed_route -droute_end_iter 0`` was run once more on the saved route of two passes, at 12 threads, to see
whether the router carries on from it::

    continue: 104313 nets with wires before the router
    [INFO DRT-0199]   Number of violations = 29761.
    [INFO DRT-0267] cpu time = 03:55:15, elapsed time = 00:22:37, memory = 36637.14 (MB), peak = 40489.97 (MB)

It kept the wires and began its schedule again at pass 0. The count per layer came out the same as after the second
pass, less about 800 recheck markers, so a run that starts from a saved route does not by itself carry on the
work of the later passes. The next route has to run its passes in one go, or start the router at a later pass,
which was not tried.

.. figure:: route-s2.png

   The route of two passes (5_2_route.odb), drawn by scripts/layout_image.tcl at 480 pixels, with the supply nets
   left out.

Not run
-------

The route is not clean, so fill, the final report, the GDS and the whole sign-off run were not run on it, and
neither were the rule report or the clock report on its wires. Scan shift (all 17 chains) and the floorplan check
(8 of 8) passed on the tree and placed databases.
