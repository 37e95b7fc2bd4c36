Rail stack pads, global-route adjustments and scan order
========================================================

Run route-split left 83,493 router markers after its first detailed pass, and 12,101 hold buffers after the
clock tree. These runs look for the causes on the databases of route-split (RTL of 1d2f0b7) before the RTL of
this round is placed. Each was judged at the earliest stage that shows it: the clock tree for the hold buffers,
global routing for the layer adjustments, and the first detailed pass for the markers.

Where the first pass left its markers
-------------------------------------

The marker report of route-split (5_route_drc.rpt) was sorted by layer, by rule and by whether a supply net
was one of the two shapes. A fifth of the markers had VDD or VSS on one side, and 7,165 of them were M4 metal
spacing to a supply shape::

    7165 PWR Metal Spacing M4        8109 signal EolKeepOut M2
     987 PWR Metal Spacing M3        6079 signal Short      M2
     778 PWR Short         M4        5050 signal EOL        M2

Every one of those supply shapes was the M4 pad that pdngen puts into each M2 to M5 rail stack, one for each
rail under each M5 strap (20,114 in all). pdngen meets the M4 minimum area (0.002 um2) with a 46 x 46 nm
square. At a width over 25 nm the spacing table of M4 asks 72 nm to any wire, so each pad closed four or five
horizontal M4 tracks where a minimum-width shape closes two, and the rail stacks of a VDD and a VSS strap
together left about a fifth of the M4 tracks free for a wire that crosses both. pdn_finish.tcl now redraws each
pad as a minimum-width shape along the track, 24 x 84 nm, which covers both cuts and meets the minimum area.

Global-route adjustments
------------------------

The pads were redrawn on the tree database of route-split (4_cts.odb), which was then routed globally with three
sets of adjustments.

.. list-table::
   :header-rows: 1

   * - Run
     - M2, M3, M4, M5 to M7
     - Overflow
     - Wire (m)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - route-split (before)
     - 0.25, 0.25, 0.10, 0.10
     - 0
     - 1.280
     - -24.9
     - -2.10
     - -13.5
   * - x1
     - 0.50, 0.40, 0.25, 0.25
     - 3,586 after five extra passes, stopped
     - \-
     - \-
     - \-
     - \-
   * - x1a
     - 0.35, 0.30, 0.15, 0.10
     - 219 (196 on M6)
     - 1.332
     - -139.4
     - -110.8
     - -27.2
   * - x1b
     - 0.30, 0.25, 0.10, 0.10
     - 0
     - 1.291
     - -18.3
     - -2.09
     - -14.5

Run x1 also lacked the scan_en tree, which the script ahead of global routing had built at that time and which
the copied database did not have, so its overflow overstates what the adjustments alone do. Holding back more
of M2 and M3 (x1a) pushed the demand onto the horizontal layers, overflowed on M6 where the clock nets run, and
cost 120 ps of setup. flow/pre_global_route.tcl keeps the adjustments of x1b.

First detailed pass
-------------------

Run x1b went on to the detailed router at 12 threads, from the same placement and tree as route-split::

    [INFO DRT-0199]   Number of violations = 66931.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   4459      0    883      0   1001      0    122      0     63      0      3
    Metal Spacing      321   1586      0   1777      0   1341      0     94      0     37      0     59
    Short                0   5582    221   1434     61   1401     44    150     28    572      7    160
    eolKeepOut           0  21624      0   3173      0   5365      0    585      0    545      0      9
    [INFO DRT-0267] cpu time = 07:06:21, elapsed time = 00:48:00, memory = 35640.93 (MB), peak = 37958.04 (MB)

.. list-table::
   :header-rows: 1

   * - First pass
     - All markers
     - M4 metal spacing
     - M2 end-of-line keep-out
     - M2 shorts
   * - route-split
     - 83,493
     - 10,962
     - 23,640
     - 7,044
   * - x1b (pads redrawn, M2 at 0.30)
     - 66,931
     - 1,341
     - 21,624
     - 5,582
   * - x2 (as x1b, with 1,402 hold buffers and the new scan order, 8 threads)
     - 71,909
     - 1,404
     - 22,305
     - 6,141

The pads took 9,600 markers off M4. What is left sits mostly at pin access on M2. Run x1b was stopped after its
first pass, since the next change (below) removes most of the hold buffers. Run x2 then showed that the hold
buffers were not the cause: with 10,700 fewer of them, and 23 mm more scan wire, its first pass left 71,909
markers, about as many, with the same M2 end-of-line keep-out count. Its pass took 50.8 minutes at 8 threads and
35.3 GB, so the memory does not follow the thread count. x2 was stopped after its first pass as well, to free the
machine for run route-s2.

Hold buffers and scan order
---------------------------

On the tree database of route-split, 11,781 of the 12,101 hold buffers drove a scan input (SI). With the hold
buffers removed again, the hold slack at the scan inputs had this spread (both corners, placement parasitics)::

    below 0 ps     1,566 pins        10 to 15 ps   3,963 pins
    0 to 5 ps        741 pins        15 to 20 ps   4,377 pins
    5 to 10 ps     1,091 pins        20 ps and up  2,225 pins

With HOLD_SLACK_MARGIN at 20 ps, repair had to lift about 11,800 scan inputs, although the constraints' own
hold uncertainty (10 ps) is already in every check. The chains, ordered by location alone, crossed from one clock
gate to another 4,243 times, and such a hop sees the difference of the two gates' insertion delays (which pins
below 0 ps were such hops was not counted). The chains now keep
the flops of one gate together in 30 um columns (1,414 hops between gates, 51 mm of scan wire instead of 28), and
the margin is 8 ps. Run x2 placed the route-split netlist again with these scripts and built the tree::

    post_cts: 3154 clock cells swapped to SLVT, ctrl_clk insertion 349.6 ps at SS
    [INFO RSZ-0032] Inserted 1402 hold buffers.
    post_cts: setup WNS -1.8 ps, TNS -4 ps, hold WNS 7.8 ps, utilization 55.2%

.. list-table::
   :header-rows: 1

   * - After the tree
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - route-split
     - 12,101
     - -0.2
     - -12.8 (RSZ-0064 on a scan input)
     - 57.4%
   * - x2
     - 1,402
     - -1.8
     - +7.8
     - 55.2%

The same run built the scan_en tree ahead of the repair, where repair_design sized it with the case analysis
lifted (108 nets repaired, 233 buffers), and gave each scan_out port a buffer of its own.

Not run
-------

No run here went past the second detailed pass, and no sign-off check ran on any of these databases. Where on M2
the markers of x1b and x2 lie was not mapped, because the router writes its marker file only when it ends.
