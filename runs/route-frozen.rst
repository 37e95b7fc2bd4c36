First full pass of the frozen RTL
=================================

This pass was meant to take the clock-tree database of run place-unified-2 (RTL 4758b3a, tree built with commit
80e3b6a) through global and detailed routing, fill, the final report and GDS with the flow of commit 4544db0,
and then run the whole ``signoff run signoff/papayo_bwr.toml``. It ended in detailed routing. The four trunk buffers of that database were renamed to
``ctrl_clk_trunk_buf_0`` to ``_3`` by script beforehand, as flow/cts_trunk.tcl now names them, so that the
Verilog netlist does not give a buffer and a net one name. The first two global routes below ran at 4
threads, the third and the detailed router at 12.

Global routing
--------------

Three attempts were needed before global routing wrote a database.

The first kept the platform's derating of a quarter on every layer, with signals on M2 to M7. The overflow
stayed high and hardly moved between passes, almost all of it horizontal and over the window region::

    congestion after  5 passes: 11,294 gcells, overflow 21,088 (horizontal 17,902, vertical 3,186)
    congestion after 10 passes: 11,254 gcells, overflow 18,203 (horizontal 14,466, vertical 3,737)

The run was stopped there. Only M2 and M3 serve pin access, and the reserved tracks of M5 and M6 are obstructed in
the floorplan already, so the second attempt derated M4 to M7 by a tenth. It fell to 4,430 after five passes
and 1,740 after ten, but after its fifteenth pass the stock step routes once more, incrementally and without
``-allow_congestion``, and stopped there with GRT-0116 after 100 minutes, writing no database. The hook before
global routing now adds the flag to that call too.

Both attempts also carried ``scan_en`` as one net of 16,508 pins. Case analysis holds it in both modes, so
repair never buffered it, and a net of that size slows every pass of both routers and the antenna check.
flow/scan_enable_tree.tcl now builds a tree for it ahead of global routing::

    scan_en tree: 16507 pins behind 239 leaf buffers, 27 group buffers and one root buffer (267 cells)

The third attempt, with the tree, the lighter derating and ten passes, finished in 53 minutes (pin access
3.5 minutes at 12 threads, the router 45 minutes, 6.4 GB at most)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              882293        692294           78.47%             4 /  1 / 176
    M3             1264321        954993           75.53%             0 /  6 / 307
    M4             1058606        834229           78.80%             3 /  1 / 258
    M5              837518        513972           61.37%             1 /  6 / 155
    M6              621683        415073           66.77%             6 /  1 / 1030
    M7              826622        251602           30.44%             1 /  6 / 238
    Total          5491043       3662163           66.69%            15 / 21 / 2164

    clock layers: 1270 trunk nets, 42121 guides, all on M6 and M7 apart from pin access
    global route: setup WNS -528.4 ps, TNS -872987 ps, hold WNS -25.3 ps, utilization 62.7%

The overflow left is in two kinds of place. The window region between x = 60 and 160 um still crowds the
horizontal layers, and two macro channels hold most of the rest: about 740 of the 4,623 overflow counted after
five passes lay between x = 220 and 240 um and y = 20 and 40 um, where u_mon_capture's pins face the back of
u_mon_wr across a 5 um channel, and about 290 near the north row at x = 180 to 200 um. Every macro has its pins
on its west edge, so in each row of four the pins of three macros face their western neighbour, and their
nets leave the channel only over the macros on M5 to M7.

Timing on the global routes is far worse than after the tree (-42.6 ps). A report of the worst paths on
5_1_grt.odb shows the pick loop again, from ``u_window.rd_entry[7].u_entry.cur[0]`` to
``u_selector.pick_partid[5]``, 2,059 ps against 1,531 required. One buffer stage takes most of the miss::

    place42887/Y (BUFx6f_ASAP7_75t_L)    87.4 fF    40.0 ps   net42886: 4 pins over 145 x 54 um
    place42883/Y (BUFx6f_ASAP7_75t_SL)   30.9 fF   524.9 ps   net42882: 5 pins over 79 um, guides on M2 to M4

The repair after the tree buffered these nets against the placement estimate. In the global routes the long
nets that fan an entry's flags out across the window run on M2 to M4, where M6 is full, and the router's detours over the crowded window
lengthen them. The worst setup skew in ctrl_clk is 177 ps (a launch at 374 ps against a capture at 219 ps behind a
clock gate clone). Hold is -25.3 ps at
FF, at accounting window counters fed from the window entries.

.. figure:: route-frozen.png

   The global-route database (5_1_grt.odb), drawn by scripts/layout_image.tcl: ingress macros in the
   northeast, accounting macros in the southeast, each with its keep-out channel on the west side.

.. figure:: route-frozen-congestion.png

   Overflowing gcells of the final global route, drawn by scripts/congestion_map.py from
   reports/congestion.rpt (1,029 gcells, 1,685 overflow in that report): yellow 1, orange 2 to 3, red 4 to 7,
   blue 8 and more.

The final map is sparser than the counts after five passes. Most of what is left sits in the channel west of
u_part_state (the tallest north macro, x = 193 to 200 um) and around the northwest corner of u_mon_capture
(the tallest south macro), with a thin seam near x = 146 um through the window region.

Detailed routing
----------------

Detailed routing started from this database with a limit of eleven passes, at 12 threads. Its first pass reported
10% done after 7.5 minutes at 17.4 GB. A second start with one pass only (``DETAILED_ROUTE_END_ITERATION=0``
on the command line) showed how the pass went on::

    Completing 10% with 0 violations.        elapsed time = 00:07:31, memory = 17420.84 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:15:53, memory = 28387.88 (MB).
    Completing 30% with 91437 violations.    elapsed time = 00:21:39, memory = 34080.28 (MB).

Memory grew by 6 to 11 GB for every tenth of the pass, and the machine has 47 GB, so the pass would have been
killed for memory before reaching half way. It was stopped at 30%. The trial netlist's first pass had ended with
95,262 violations in all on M2 to M5; this one had 91,437 after less than a third.

flow/post_detail_route.tcl, which writes the routed database ahead of the step's antenna check, has therefore
not run yet. So this pass reached no routed database, no fill and no GDS, and the whole sign-off run, the rule report on
routed wires, ``make views`` on a routed database and the final-netlist checks did not run. The scan-shift
and clock scripts were run on the global-route database (below).

What this shows
------------------

The routed wire does not fit the outline. Global routing counts 2.52 m of wire (2,522,076 um) in a core of
239.3 x 148.0 um, about 71 um of wire for each square micron. M2 to M7, with a quarter of the M5 and M6 tracks
reserved, offer about 117 um of track per square micron, so the routes need 61% of every track on every layer.
The first global route, with the platform's derating, could not get below 18,000 overflow, and the second, with
a lighter derating of the upper layers, left the detailed router more work than memory allows. The trial
netlist needed 1.08 m of wire; the single order over 96 entries (4,560 pairs) more than doubled it.

In the order in which they should be fixed:

1. Wire and cell count. 127,226 cells synthesized and 155,000 placed, against the estimate of about 50,000,
   and most of the wire is in the order matrix and the pick. An RTL change that shrinks the order (for example
   ranking by stored finish times and a tree of comparators instead of a pair matrix) is the largest lever.
   Without it, the outline has to grow by at least a fifth. Either change breaks the RTL freeze, with this
   record as its reason.
2. Macro channels. Three macros in each row face the back of their western neighbour across a 5 um channel.
   Turning every second macro round, so that pairs of macros share one wider channel, or widening the channels,
   should clear the two hot spots.
3. The pick loop. On global routes it misses by 528 ps, and the repair after the tree cannot see the long
   nets that fan the entries' flags out across the window. A smaller window region, the entry flags replicated per quarter of the
   window, or the loop trial's later release of the picked entry (run place-loop-trial) are the options.
4. Hold (-25.3 ps at FF on global routes) and clock insertion (see below), once the route fits.

Larger outline, placement only
------------------------------

To see what growing the outline would cost, the frozen RTL's synthesis was floorplanned and placed once more on
a die of 271.296 x 169.56 um (1.24 times the area, aspect 1.6, core edges kept on the grid that the macro pins
need) with ``PLACE_DENSITY=0.50`` given on the command line, so that cells spread over the added area::

                               243.648 x 152.28 um    271.296 x 169.56 um
    utilization after repair         57.0%                 46.2%
    setup WNS at SS                -218.5 ps             -326.4 ps
    setup TNS at SS                 -26.2 ns             -117.9 ns

The pick loop grows with the window region, so a larger outline alone trades the routing problem for a larger
timing one, which points to the first fix above. Global routing of that placement had not finished when this
record was written, so its overflow is not known.

Checks on the global-route database
-----------------------------------

``make check-scan SCAN_ODB=build/flow/5_1_grt.odb`` simulates shift through the netlist of the global-route
database, the scan_en tree included, and passes::

    PASS chain 16    73 flops,   967 bits compared, 0 mismatches
    scan_shift: all 17 chains shift

``make check-clock CLOCK_ODB=build/flow/5_1_grt.odb`` reads the same 450.9 ps insertion and 83.4 ps skew at SS as
after the tree, because the script estimates parasitics from the placement until a database has routed wires.
Its SLVT share is 12.4% (19,207 of 155,032 standard cells).

Not run in this pass: the rule report (it needs routed wires), the four-state check on a final netlist, the
floorplan check on a final database, ``make views`` and ``signoff run`` in any form on this layout.
