A clean detailed route of route-s3
==================================

Run route-s3 had stopped its detailed route in the third pass, at 22,288 markers. This run took the same
unrepaired global routes (5_1_grt.odb of commit 18a8900, RTL of 659c70f, 102,068 cells synthesized, AO221 not
used) through the detailed router once more, at 12 threads and with nothing else large on the machine, and let it
run to its end. The router now saves the route after each pass (flow/pre_detail_route.tcl turns on its own
snapshot option), so a stopped run keeps its last pass as drt_iterN.odb. Each snapshot took about a minute to
write and 211 MB of disk.

Detailed route
--------------

The route converged in nine passes and left no marker::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 24:19:54, elapsed time = 02:21:07, memory = 31349.45 (MB), peak = 41551.72 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time at 12 threads
     - Peak memory (GB)
   * - 0
     - 67,157
     - 41.5 min
     - 38.5
   * - 1
     - 22,288
     - 47.9 min
     - 41.6
   * - 2
     - 20,154
     - 27.1 min
     - 41.6
   * - 3
     - 812
     - 13.0 min
     - 41.6
   * - 4
     - 124
     - 2.8 min
     - 41.6
   * - 5
     - 20
     - 1.1 min
     - 41.6
   * - 6, 7
     - 13, 13
     - 2.0 min each
     - 41.6
   * - 8
     - 0
     - 2.5 min
     - 41.6

The first two passes counted exactly as in route-s3 (67,157 and 22,288), so the router repeats at a fixed thread
count. The whole stage took 2 h 26 min, with pin access, track assignment and the database write, and 42.5 GB at
its peak (/usr/bin/time). Most of the route's time lies in the first three passes, which rip up and reroute
everything. Once the router turns to the regions with markers (pass 3), the count falls by 25 times in one pass,
and the tail of 13 stubborn markers took three short passes. In pass 1 a placement of another netlist and a
Verilator build ran beside the router, which made that pass 6 minutes longer than in route-s3.

Wire length is 1,173 mm (M2 211, M3 348, M4 325, M5 109, M6 127, M7 50 mm) with 1.70 million vias. The design
area is 16,935 um2, 56% of the core.

.. figure:: route-s3-full.png

   The clean route (5_2_route.odb), drawn by scripts/layout_image.tcl at 480 pixels with the supply nets hidden.

Timing on the extracted route
-----------------------------

The ECO stage (flow/eco.tcl) extracted the route and read, at SS with propagated clocks::

    eco: before setup WNS -386.3 ps, TNS -122492 ps, hold WNS -14.3 ps

The global routes without repair had read -217.8 ps. Every one of the 2,327 failing endpoints is in ctrl_clk,
led by the pick registers (pick_ft, pick_partid, pick_slot, pick_bank) and the window's read entries. On the worst
path, from an entry's hit flag to pick_ft[25], one INVx2 takes 319 ps into a long net at a 218 ps slew, and
further buffers on the fan-out to the selector take 161 ps each. The selector's inputs come from all 96 entries
across the window, so the loop's nets are long, and without a repair on the global routes they kept the sizes
and buffers of the placement estimate.

The setup repair on the routed database went from -386.3 ps to -135 to -158 ps on its own estimates in about
11 minutes (620 iterations, 493 cells resized and 78 buffers inserted), still with all 2,327 endpoints failing.
It was stopped there, since its hold repair, legalization and route of the changed nets would not have left
time for the fill, the GDS and a whole sign-off run in this session. 5_2_route.odb is therefore the detailed
route as the router wrote it, and the fill and GDS were made from it without the ECO.

Own checks on the clean route
-----------------------------

scripts/rule_report.tcl::

    FAIL clock_trunk      1961 wire segments off M6 and M7 beyond pin access, for example
         {clknet_1_1_0_fab_clk M5 (37.392, 50.628)} {ctrl_clk_trunk_3 M5 (76.656, 47.940)} ...;
         1325 trunk nets (ctrl_clk 1321, fab_clk 4), 13629 pin access stubs within 0.5 um of a pin
    PASS padding          0 of 36086 cells with five or more signal pins lack a free site on a side
    PASS reserved_tracks  0 block shapes on reserved M5 and M6 tracks; checked 187 pins, 91599 straps,
         132193 wires, 263020 vias, 3 macro masters

scripts/clock_report.tcl, with parasitics extracted from the routed nets::

    FAIL ctrl_clk flops insertion   404.1 ps (limit 350), 13890 pins
    PASS ctrl_clk flops skew        74.7 ps (limit 80), from 329.4 to 404.1 ps
    FAIL ctrl_clk macros insertion  394.8 ps (limit 350), 16 pins
    PASS ctrl_clk macros skew       16.2 ps (limit 80), from 378.7 to 394.8 ps
    PASS ctrl_clk register skew     74.7 ps (limit 80) over 13906 flop and macro clock pins
    PASS slvt_share                 13.0% (limit 35)

The reserved tracks are clear on a full route for the first time (171 shapes on route-split's one-pass route).
The clock trunk leaves M6 and M7 where its global routes overflowed M6 (207 gcells), and the detours that this
takes on M4 and M5 put the flop insertion at 404.1 ps, 40 ps above route-split's 364.3 ps.

Fill, GDS and sign-off
----------------------

The fill and the GDS were made from the route without the ECO (the stock targets after 5_2_route, called
directly, since `make gds` runs the ECO first), in 16 minutes. The final report read the same timing as the
ECO's extraction::

    final: setup WNS -386.3 ps, TNS -122484 ps, hold WNS -14.3 ps, utilization 99.8%

The whole `signoff run` (-j 8) judged the first GDS of a clean route of this design::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row papayo_bwr:lvs:shorts: remove the row
    FAIL  electrical   7 of 14 items passed
            fail slew/func/SS: 2564 pins over; worst u_window.rd_entry[24].u_entry.u_payload_gate.u_icg_clone3/ENA
                 0.659 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
            fail setup/func/TT: -0.027804 ns (at least 0), u_window.rd_entry[19].u_entry.hit$_DFF_P_/QN to
                 u_selector.pick_ft[25]$_SDFF_PN0_/D; 5 of 28977 endpoints miss
            fail setup/func/SS: -0.38635 ns (at least 0), ...; 2325 of 28977 endpoints miss, by 122.5 ns in all
            fail hold/func/FF: -0.01434 ns (at least 0), u_window.rd_entry[12].u_entry.partid[3]$_DFF_P_/QN to
                 u_window.rd_entry[29].u_entry.partid[4]$_DFF_P_/SI; 65 of 28972 endpoints miss
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row papayo_bwr:gatesim: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row papayo_bwr:drc: remove the row
            note: 47802 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row papayo_bwr:ir: remove the row

LVS, the gate-level runs, DRC and the static drop (1.03% on VDD and 1.37% on VSS against 3%) had nothing left
under their pending rows, which are now removed, as is the row for the scan_out port buffers. What fails is
timing and slew. Setup and hold are the figures of the flow's own extraction, so the ECO stage is the next step
for both. The slew misses sit on nets that no repair has seen since the tree, since the global routes were not
repaired and the ECO was stopped.

The own checks on 6_final.odb: scan shift passes through all 17 chains (869, 868 and 84 flops), the four-state
reset check passes on the RTL and on 6_final.v, and the clock and rule reports read as on the routed database
above. `make views` wrote every view from 6_final.odb in 11 minutes, and `make check-views` passed the pins, the
M9 supplies, the reserved tracks (0 abstract shapes) and the estimate notes, and failed the port timing of the
models at each corner (setup differs by more than 5 ps at one output, +10 ps at mesh_req_ready, and hold at 115
to 146 of 273 ports, up to +155.7 ps). The target exited 0 all the same, since the stock run target pipes its
session through tee; the Makefile now requires the script's pass line, and the same log fails it.

The run took 57 minutes and 12.8 GB and ended::

    FAIL  routing      6 of 7 items passed, 3229 s
            fail pending/*: nothing fails under the pending row papayo_bwr:routing: remove the row
    OPEN  clocks       14 of 16 items passed, 2312 s
            fail slew/func/TT: 91.857 ps (at most 60), u_window.wr_entry[8].u_entry.ft[15]$_DFF_P_/CLK;
                 69 of 13974 pins over
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 15295, recorded as 15879 (within 318)
            fail setup_slack_ns: -0.38635, recorded as -0.10665 (within 0.025)
            fail wire_length_um: 1.1733e+06, recorded as 1.0603e+06 (within 2.12e+04)
    SIGNOFF FAIL papayo_bwr (not signed off): 20 passed; failed: gatesim, routing, ir, drc, lvs, slack,
    electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's own routing check passes every item on the route as well, and its pending row is gone too. The
record compares against route-split's figures in runs/signoff.csv, which a whole run with --record renews; that
did not fit this session, so the record has a pending row. Power at TT from the workload is 76.7 mW.

What this run leaves open
-------------------------

* Setup: -386.4 ps at SS. The next run should keep AO221 on the critical cones (flow/decompose.tcl at 50 ps,
  runs/decompose-probe.rst), repair on the global routes with a pass cap, and take the ECO through its route.
* Hold and slew: the ECO's hold repair and a repair_design on the routed database, neither of which ran here.
* Clock: the trunk's global routes overflow M6 (207 gcells), the router detours it onto M4 and M5 (1,961
  segments), and insertion (404.1 ps) and TT clock slew (91.9 ps) follow from it.
* The whole flow now takes about six hours from synthesis to a sign-off verdict.
