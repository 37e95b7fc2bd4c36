Release runs: scan_en leaves, slew on the global routes, and `make signoff` from a clean checkout
================================================================================================

Every run here starts from a clean clone of its commit with an empty build folder, and runs ``make signoff``
followed by ``make views`` and ``make check-views``, at the pinned thread counts (8 up to the tree, 12 from global
routing on, sign-off at -j 8). The netlist is that of RTL 659c70f in every run.

First attempt, commit 21e0912 (stopped in the detailed route)
-------------------------------------------------------------

This commit held every change after route-roots: the ECO's four setup rounds (cf2b3b8), the scan_en leaves of at
most 32 loads (90e9413), the 30 um gate groups (587a737), and the wire estimate before the SDC (b04722e). Synthesis,
floorplan and placement repeated route-roots' and route-span's (equal HPWL at global placement), and the tree step
repeated the tree-step run of 90e9413 line for line apart from thread counts::

    scan_en tree: 14551 pins behind 556 leaf buffers in 212 tiles, 20 group buffers and one root buffer (577 cells)
    post_cts: 946 hold buffers
    post_cts: setup WNS 0.1 ps, TNS 0 ps, hold WNS 7.9 ps, utilization 54.2%

The global route then read far worse than route-span's, whose flow differs only in the scan_en leaves (212 leaf
buffers, one per 12 um tile)::

    first attempt:  repair_design: Found 97 slew violations, Inserted 183 buffers in 98 nets
                    repair_timing iteration 0: WNS -291.594 ps, final -148.475 ps
                    global route: setup WNS -160.2 ps, TNS -9517 ps, hold WNS 4.6 ps, utilization 54.4%
    route-span:     repair_design: Found 47 slew violations
                    repair_timing iteration 0: WNS -112.541 ps
                    global route: setup WNS -33.0 ps, TNS -191 ps, hold WNS 8.0 ps, utilization 54.4%

The run was stopped 25 minutes into its detailed route, and 90e9413 was reverted (372e5b0): with equal placement
and nearly equal timing after the tree (setup +0.1 ps, hold +7.9 ps, against +0.4 ps and +7.5 ps for route-span),
the leaf change alone took the global-route setup from -33.0 to -160.2 ps. Its
mechanism was not traced here; the scan_en slew is taken up on the global routes instead (below). The build folder
of this attempt was cleared for the next one, so the lines above are those read from its logs before that; its
overflow figure was not kept.

Slew on the global routes (probes on route-roots' 5_1_grt.odb)
--------------------------------------------------------------

Sign-off counted 275 pins over the 320 ps limit at SS on route-roots. On route-roots' global routes (SS, the fitted
wire values of flow/set_rc.tcl), report_check_types counted 2,050, of which about 2,000 were scan_en pins of the
leaves of 70 to 83 loads, yet the stock step's repair_design had found 46 nets to repair, and found one when run
again on the same database. Examples from a scratch session::

    _133711_/B  net net22624  driver place22625/Y BUFx5_ASAP7_75t_L  loads 14  slew at the load 408.6 ps
    place22625/Y slew 153.0 ps            (the driver's own output, 160 um from those loads)
    repair_design -slew_margin 30:        1 net repaired, 2,039 pins left over the limit
    repair_design -max_wire_length 100:   [ERROR RSZ-3006] Failed to insert buffer before loads for net
                                          mesh_req_ready_inner (the port buffers are dont_touch)

Both modes hold scan_en at 0 by case analysis. With the case lifted, the same repair_design found 27 nets and
inserted 52 buffers, after which no pin was over the limit on the global routes::

    repair_design (scan_en held):   [INFO RSZ-0034] Found 1 slew violations.
    repair_design (scan_en free):   [INFO RSZ-0034] Found 27 slew violations.  Inserted 52 buffers in 27 nets.

The global routes also read lower slews than sign-off did on the extracted route: of sign-off's 275 pins, the global
routes put 87 over 300 ps, 85 between 260 and 300, 46 between 240 and 260, 43 between 200 and 240 and 14 under 200
ps. flow/load_slew.tcl therefore buffers each net with a load over 240 ps, the buffer driving the far loads. Three
rounds each, threshold 240 ps, after the case-free repair_design where named (setup before: -30.9 ps, TNS -221 ps;
1,033 pins over 240 ps on 161 nets):

.. list-table::
   :header-rows: 1

   * - Buffer place
     - Setup guard
     - Setup WNS (ps)
     - TNS (ps)
     - Pins over 240 ps left
   * - centroid of the far loads
     - none
     - -58.1
     - -327
     - 0
   * - centroid of the far loads
     - driver slack under 25 ps left alone
     - -30.9
     - -221
     - 104
   * - halfway from the driver
     - none
     - -30.9
     - -356
     - 18
   * - 0.35 of the way from the driver
     - none
     - -31.9
     - -260
     - 0
   * - 0.35 of the way, after the case-free repair_design
     - none
     - -31.8
     - -258
     - 0 (and no pin over 320 ps)

The last row is the step in flow/post_global_route.tcl (4df3b70), after the stock step's repair_timing, as probed.
In a session where neither the placer nor repair_timing had run, insert_buffer stopped with SIGFPE in
dpl::Opendp::pointOffMacro; after a repair_timing call it worked, which is the order in flow/eco.tcl's hold step.

The same step inside the global-route stage
-------------------------------------------

The global-route stage of 4df3b70 was run on route-span's tree database (the tree of 372e5b0's flow) in a separate
build folder at 4 threads (36 minutes, 4.7 GB). Up to the stock step's repair_timing it repeated route-span
(final -32.8 ps; route-span's global route -33.0 ps). The step then did what it was meant to on slew, and took
setup far down::

    load_slew: with scan_en free, 1965 pins over their slew limit before repair_design
    load_slew: after repair_design, 0 pins over their slew limit
    load_slew: round 1, 1006 pins over 240 ps on 146 nets, 146 buffers inserted, ...
    load_slew: round 2, 62 pins over 240 ps on 10 nets, 10 buffers inserted, ...
    load_slew: round 3, 0 pins over 240 ps on 0 nets, 0 buffers inserted, ...
    load_slew: done, 141 pins over their slew limit with scan_en held
    global route: setup WNS -126.4 ps, TNS -13629 ps, hold WNS 8.0 ps, utilization 54.5%

The worst path now ends at ``u_window.u_rd_order.column[51].pair[39].first`` and crosses net14443 (place14444, a
BUFx6f with 24 loads), whose wire reads 254 ps to one load. The step put no buffer on that net, and its driver did
not move; its global route did. Read from each database in a scratch session:

.. list-table::
   :header-rows: 1

   * - net14443
     - Guides
     - Guide lengths summed
     - Wire capacitance
   * - route-span's global routes
     - 125
     - 260 um
     - 25.1 fF
   * - after the step
     - 511
     - 865 um
     - 58.0 fF

So the step's incremental global routes (three rounds, each with a legalization that moves the neighbours of the
new buffers) detoured nets that the probe, in a fresh session from the stored guides, had rerouted without loss.
With the scan_en case held again, 141 pins read over the limit, against none with it free; which pins those are was
not read. The step was taken out again (c192789) and flow/load_slew.tcl with it; it stays in 4df3b70.

The release run (4df3b70, then c192789)
---------------------------------------

The clone of 4df3b70 was in its global-route stage, before the stage's final hook, when c192789 was made. The
checkout was fast-forwarded to c192789 there (07:28 UTC, 43 minutes into the run). The two commits differ only in
flow/post_global_route.tcl and flow/load_slew.tcl, which only that hook reads, and no make rule depends on either,
so every stage of the run is that of c192789. It is not a run started from a clean checkout of c192789.

Stages and wall time::

    tree step:     post_cts: 946 hold buffers
                   post_cts: setup WNS 0.4 ps, TNS 0 ps, hold WNS 7.5 ps, utilization 54.3%
    global route:  global route: setup WNS -33.0 ps, TNS -191 ps, hold WNS 8.0 ps, utilization 54.4%   (no overflow)
    detailed route, passes 0 to 16: 55,734, 23,916, 22,530, 2,944, 922, 451, 226, 162, 97, 63, 26, 10, 10, 1, 1, 1, 0
                   Elapsed time: 1:12:53[h:]min:sec ... Peak memory: 42329876KB
    ECO:           eco: before (vt_swap) setup WNS -87.5 ps, TNS -7382 ps, hold WNS -0.3 ps
                   eco: setup round 1, extracted setup WNS -60.2 ps, TNS -3632 ps, ... 343 cells swapped so far
                   eco: setup round 2, extracted setup WNS -41.7 ps, TNS -1771 ps, ... 498 cells swapped so far
                   eco: setup round 3, extracted setup WNS -39.4 ps, TNS -519 ps, ... 614 cells swapped so far
                   eco: setup round 4, extracted setup WNS -25.6 ps, TNS -282 ps, ... 742 cells swapped so far
                   eco: 385 pins over their slew limit after 56 swaps
                   eco: after setup WNS -25.6 ps, TNS -291 ps, hold WNS 3.3 ps, 803 cells swapped in threshold voltage, routes kept
                   eco: nothing to repair in hold_buffers, 5_2_route.odb kept as it is
    make signoff:  Elapsed (wall clock) time (h:mm:ss or m:ss): 3:21:53    Maximum resident set size (kbytes): 42329876
    make views, make check-views: 552 s

The detailed route was clean after 17 passes in 1 h 13 min, and the whole ``make signoff`` (synthesis to GDS, the
whole sign-off run at -j 8 and the own checks) took 3 h 22 min with a 42.3 GB peak, inside the five hours that a
release run from a clean checkout is allowed on this machine. The ECO's fourth round still gained 13.8 ps. Its
hold step found nothing to mend, so its marker reroute is still not exercised.

Sign-off::

    SIGNOFF OPEN papayo_bwr (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.02559 ns (at least 0), u_selector.pick_partid[2]$_SDFF_PN0_/QN to u_window.read_entries[6]$_SDFF_PN0_/D; 45 of 29089 endpoints miss, by 0.2911 ns in all
    fail slew/func/SS: 359 pins over; worst _174744__db/A1 0.4194 ns (at most 0.32)
    fail slew/func/TT: 74.848 ps (at most 60), u_window.u_wr_order.column[29].pair[13].first$_DFF_P_/CLK; 58 of 13974 pins over
    drop/VDD: 1.0259 % (at most 3), 7.18 mV at u_desc_rd0.u_macro;  drop/VSS: 1.3647 % (at most 3), 9.55 mV at u_desc_wr0.u_macro

Every open item is a row of signoff/pending. The lock check reads "there is no ../shared/lock, so nothing was
compared": the clone sat in a folder without the locked limits beside it. The limits in signoff/ are the locked
ones (``make test`` compares them in CI); this run did not compare them. Hold passes at every corner and mode
(+3.3 ps at FF, +10.6 ps at TT, +20.7 ps at SS). Power 75.9 mW at TT over the workload window (macros 47.5,
clock 12.4, sequential 9.1, combinational 6.8 mW).

Own checks (``make checks`` inside ``make signoff``)::

    PASS ctrl_clk flops insertion   349.6 ps (limit 350), 13890 pins
    PASS ctrl_clk flops skew        78.0 ps (limit 80), from 271.7 to 349.6 ps
    FAIL ctrl_clk macros insertion  352.0 ps (limit 350), 16 pins, latest u_part_state.u_macro/wclk
    PASS ctrl_clk macros skew       13.1 ps (limit 80), from 338.9 to 352.0 ps
    FAIL ctrl_clk register skew     80.4 ps (limit 80) over 13906 flop and macro clock pins
    PASS slvt_share                 17.8% (limit 35), 19016 SLVT of 106543 standard cells
    FAIL clock_trunk      660 wire segments off M6 and M7 beyond pin access
    PASS padding          0 of 34545 cells with five or more signal pins lack a free site on a side
    PASS reserved_tracks  0 block shapes on reserved M5 and M6 tracks
    scan_shift: all 17 chains shift
    reset_xcheck: all 6 control outputs known   (on the RTL and on 6_final.v)
    supply shorts: PASS, no VDD shape touches a VSS shape   (3_place.odb)

At FF (``CHECK_CORNER=FF``, same database, not judged): ctrl_clk flops 230.0 ps latest, 47.0 ps skew; macros
232.1 ps, 7.1 ps; fab_clk 92.0 ps, 13.9 ps.

``make check-views`` passed all 10 items on the views of this run: every port's setup on the late and hold on the
early model within 1.3 ps of the routed block at SS, TT and FF (worst at ``mesh_req_throttle[8]``), pins on their
edges and layers, VDD and VSS only on M9, and no abstract shape on the reserved tracks.

Against route-roots (the previous whole run): setup -42.0 to -25.6 ps (86 to 45 endpoints), clock slew at TT
149.2 ps at 521 pins to 74.8 ps at 58, flop insertion 353.7 to 349.6 ps and flop skew 88.1 to 78.0 ps (both now
pass), signal slew 275 to 359 pins at SS (the scan_en leaves are as in route-roots, and the ECO's swaps changed
other drivers), clock-layer segments 662 to 660.
