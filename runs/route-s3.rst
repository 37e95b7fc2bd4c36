Pin access of AO221 and a flow without it
=========================================

The first detailed pass of every earlier run left 67,000 to 78,000 markers, most of them M2 end-of-line
keep-out at pin access (runs/route-pads.rst, runs/route-s2.rst). A full pass takes about 40 minutes, so scripts/route_sample.tcl cut a
window out of a placed database and routed only that window, which takes a few minutes and shows which cells
the markers sit on.

Sampled windows
---------------

scripts/route_sample.tcl removes every cell whose centre lies outside a box, removes the ports and the nets left
with fewer than two pins, and routes the rest globally and in detail with the flow's layer settings, keeping the
supply grid and the reserved-track obstructions. scripts/route_marker_cells.tcl then counts, for each master,
the markers that lie on its instances. The placement was the CI flow's of commit 284886d (global placement
without its timing- and routability-driven passes, no clock tree), and the window was 40 by 40 um in the
middle of the window entries (x 60 to 100 um, y 70 to 110 um), with 6,705 cells. The first pass at 4 threads
took 4.7 minutes and left 2,929 markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    256      0     22      0     12      0      0
    Metal Spacing       12     77      0     41      0     13      0      0
    Recheck              0    348      0    262      0     61      0      2
    Short                0    215      7     20      3      4      1      0
    eolKeepOut           0   1452      0     69      0     41      0      0

Markers by master (a marker between two cells counts for both)::

    AO221x1      pop   466 markers  1177 rate 2.53
    AND4x1       pop    33 markers    28 rate 0.85
    OA211x2      pop   392 markers   283 rate 0.72
    SDFHx1       pop   860 markers   392 rate 0.46
    OA22x2       pop   127 markers    44 rate 0.35
    AO21x1       pop   483 markers   145 rate 0.30
    AND3x1       pop   468 markers   139 rate 0.30
    MAJx2        pop   559 markers    82 rate 0.15
    BUFx2        pop   750 markers    52 rate 0.07
    INVx1        pop   747 markers    30 rate 0.04

AO221x1 carries two fifths of the markers in the window. Its five inputs are 94 nm tall M1 pins on five
adjacent 54 nm columns in the lower half of the cell, so their access vias and M2 stubs cannot all keep the M2
end-of-line keep-out from one another. AO221x2 has the same input pins. The synthesized netlist of 659c70f has
4,416 AO221x1.

The same window was routed with one change each, to rule out the other suspects:

.. list-table::
   :header-rows: 1

   * - Window, first pass
     - Markers
     - M2 end-of-line keep-out
     - M2 shorts
   * - as the flow
     - 2,929
     - 1,452
     - 215
   * - two sites of padding on the padded masters (legalized again)
     - 2,971
     - 1,302
     - 219
   * - reserved-track obstructions on M5 and M6 removed
     - 2,998
     - 1,461
     - 222
   * - M2 followpin rails removed
     - 2,943
     - 1,452
     - 215

Neither the padding, nor the reserved tracks, nor the M2 rails make the markers. The markers follow the cells'
own pin layouts.

Fix
---

The Makefile adds AO221x1 and AO221x2 to the cells that synthesis and repair must not use. Synthesis then maps
those functions mostly to AO21x1, AO22x1, AO32x1 and OAI21x1:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area with macros (um2)
     - AO221x1
     - AO21x1
     - AO22x1
   * - 659c70f (route-s2)
     - 99,811
     - 14,344.7
     - 4,416
     - 7,155
     - 1,158
   * - AO221 not used
     - 102,068
     - 14,485.4
     - 0
     - 10,850
     - 2,068

The same window of the new netlist's placement (run route-s3, timing-driven global placement, so the cells are not
the same as in the first sample) left 1,971 markers after the first pass, in 3.3 minutes at 4 threads::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6     M7
    EOL                  0    132      0     20      0     17      0      0      0      0      0
    Metal Spacing       29     59      0     51      0     30      0      0      0      0      2
    Recheck              3    213      0    160      0     58      0     20     18      0      5
    Short                0    203      5     35      0     16      0      0      4      0      7
    eolKeepOut           0    711      0     65      0     78      0      0      0      0      0

    OA222x2      pop    16 markers    38 rate 2.38
    OA211x2      pop   311 markers   282 rate 0.91
    OA22x2       pop    82 markers    49 rate 0.60
    AO32x1       pop    48 markers    28 rate 0.58
    SDFHx1       pop   715 markers   386 rate 0.54

M2 end-of-line keep-out fell from 1,452 to 711. The next masters by markers are OA211x2 (7,809 in the netlist,
three adjacent short inputs B, C and A1) and the scan flop SDFHx1 (13,974), which has no twin with other pins up to
SDFHx3.

Run route-s3
------------

Run route-s3 took the new netlist (commit 18a8900, RTL of 659c70f) through the flow on 8 threads up to the clock
tree and 12 for routing, with a synthesis of the original netlist running beside it for a comparison.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis
     - 23.4 min
     - 1.2 GB
     - 102,068 cells, 14,485.4 um2 with the macros
   * - Floorplan and grid
     - 12.3 min
     - 2.6 GB
     - 51.6% at the start of placement
   * - Placement
     - 23.8 min
     - 2.3 GB
     - \-
   * - Clock tree and repair
     - 39.1 min
     - 2.3 GB
     - setup -0.3 ps, hold +7.9 ps, 1,484 hold buffers, 55.6%

The tree and its repair printed::

    post_cts: ctrl_clk insertion 435.4 ps at SS in LVT
    post_cts: 3213 clock cells swapped to SLVT, ctrl_clk insertion 368.8 ps at SS
    [INFO RSZ-0032] Inserted 1484 hold buffers.
    post_cts: setup WNS -0.3 ps, TNS -0 ps, hold WNS 7.9 ps, utilization 55.6%

The setup repair after the tree started from -148.5 ps (pick_partid), against a start near the met figure in
route-s2. On the tree database, the own checks gave: scan shift through all 17 chains (scripts/scan_shift), no
VDD-to-VSS contact in the grid on 3_place.odb (scripts/check_supply_shorts.py), and from
scripts/clock_report.tcl (placement parasitics) ctrl_clk skew 67.2 ps and SLVT 13.0%, with flop insertion
423.8 ps against the tree step's own 368.8 ps estimate.

.. figure:: route-s3-units.png

   The tree database (4_cts.odb) by unit, drawn by scripts/unit_cells.tcl and scripts/unit_picture.py in the
   colours of runs/route-s2.rst: window blue, accounting green, ingress orange, register control purple,
   selector red, macros dark grey, the ctrl_clk trunk buffers red. The selector's named flops sit between the
   window's two halves, east of the root point.

Global routing left one gcell of overflow on M4 (1.391 m of wire, M2 at 61.2%). The repair on the global routes
started from -165.6 ps at the pick loop and the window's read entries and, after 1,510 of its passes, stood at
-75.0 ps (TNS -34.4 ns), moving less than a picosecond in 400 passes. It was stopped there, 60 minutes into the
stage, since it was not converging and the detailed router's first pass was the figure this run was for. The
global route was run again without the repair (SKIP_INCREMENTAL_REPAIR=1 on the command line) to give the
router its guides.

Global routing without the repair gave::

    clock layers: 1325 trunk nets, 37582 guides, all on M6 and M7 apart from pin access
    global route: setup WNS -217.8 ps, TNS -34311 ps, hold WNS -6.3 ps, utilization 55.6%

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              701157        428838           61.16%             0 /  0 /  0
    M3             1083150        575184           53.10%             0 /  0 /  0
    M4              907898        495383           54.56%             1 /  0 /  1
    M5              715626        178624           24.96%             0 /  0 /  0
    M6              529415        213840           40.39%             4 /  0 / 207
    M7              702486         91570           13.04%             0 /  2 / 24

For the first time no trunk guide leaves M6 and M7, but the clock nets held to those layers overflow M6 in 207
gcells.

First detailed pass
-------------------

The router ran at 12 threads on the unrepaired global routes::

    [INFO DRT-0199]   Number of violations = 67157.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1083      0    415      0    116      0    191      0
    EOL                  0   3613      0   1256      0   1150      0    125      0     55      0      6
    Metal Spacing      356   1603      0   2326      0   1593      0     75      0     43      0     91
    Recheck             41   5838      0   4586      0   1735      0    743      0    352      0     83
    Short                0   6060    307   1904    111   1704     67    248     26    611     10    216
    eolKeepOut           0  16690      0   4396      0   6267      0    624      0    420      0     21
    [INFO DRT-0267] cpu time = 08:56:01, elapsed time = 00:48:42, memory = 35858.42 (MB), peak = 38451.99 (MB)

.. list-table::
   :header-rows: 1

   * - First pass
     - All markers
     - M2 end-of-line keep-out
     - M2 shorts
     - Time at 12 threads
     - Peak memory
   * - route-s2 (AO221 used, repaired global routes)
     - 78,263
     - 22,527
     - 6,553
     - 38.4 min
     - 38.4 GB
   * - route-s3 (AO221 not used, global routes not repaired)
     - 67,157
     - 16,690
     - 6,060
     - 48.7 min
     - 38.5 GB

The second pass brought it to 22,288, against route-s2's 30,561 after its second pass::

    [INFO DRT-0199]   Number of violations = 22288.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    746      0    359      0     41      0     48      0
    EOL                  0   1063      0    606      0    771      0     94      0     30      0      3
    Metal Spacing      252    470      0   1330      0    836      0     67      0     23      0      3
    Recheck             16    378      0    290      0     41      0      0      0      0      0      0
    Short                0   1621    100   1054     14    992     26    124      4     48      0      0
    eolKeepOut           0   4389      0   2070      0   3763      0    462      0    144      0      9
    [INFO DRT-0267] cpu time = 07:55:33, elapsed time = 00:42:53, memory = 36540.26 (MB), peak = 42239.65 (MB)

The run was stopped in its third pass, to land its records within the session. The router writes nothing until
it ends, so no routed database remains.

.. list-table::
   :header-rows: 1

   * - Run
     - After pass 0
     - After pass 1
     - Ratio
     - M2 end-of-line keep-out after pass 1
   * - route-s2
     - 78,263
     - 30,561
     - 0.39
     - 7,806
   * - route-s3
     - 67,157
     - 22,288
     - 0.33
     - 4,389

On the whole block the change took 14% of the first pass's markers and 26% of its M2 end-of-line keep-out, less
than in the window (33% and 51%), and 27% of the markers after the second pass, with M2 end-of-line keep-out
almost halved. What remains is spread over OA211x2, the scan flops and the other multi-input cells, and
the pass did not get faster or smaller. Taking AO221 out is not enough for a route within a session, and it
cost setup on the global routes, so whether to keep it is open (see below).

What this run leaves open
-------------------------

* Setup: the repair on the global routes of this netlist did not converge (-75.0 ps after 1,510 passes). A
  comparison of the two netlists' pick loops before placement was started and stopped, since its two timing
  sessions took 7 GB each beside the router. Keeping AO221 only on the pick loop's critical cones, or keeping
  the selector's cells together, are the next candidates.
* Routing: the first pass is still 67,000 markers and 49 minutes, the second 22,000 and 43 minutes, at up to
  42 GB. The window samples point at the pin layouts
  of OA211x2 (0.9 markers a cell, 7,809 cells) and SDFHx1 (0.5, 13,974 cells) next.
* The clock nets held to M6 and M7 overflow M6 in 207 gcells.
* No fill, GDS, ECO or sign-off check ran on this run.
