Full pass with one order per direction
======================================

Run route-frozen showed that the one order matrix over all 96 entries could not be routed in its core. This run
takes the RTL of commit 1d2f0b7, which has one order matrix per direction again and compares the read and write
winners by rank (doc/plan.rst, Selection and levels), through every stage of the flow in one build folder:
synthesis, floorplan and placement on 8 threads, then global and detailed routing, fill and GDS on 12.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area with macros (um2)
   * - One order over both directions (4758b3a, run route-frozen)
     - 127,226
     - 16,042
     - 17,431
   * - One order per direction and the rank compare (1d2f0b7)
     - 100,134
     - 13,963
     - 14,312

The plan's formula then asks for a core of 29,777 um2. The nearest outline on the grid that the macro pins need
is a die of 226.368 x 141.48 um (524 rows), and the floorplan check measured 51.1% at the start of placement
against the target of 52 +/- 2. All eight floorplan checks pass on the placed database.

Placement and clock tree
------------------------

Placement ended at -91.6 ps (TNS -9.0 ns, ideal clocks), on the pick loop and on the throttle path from
``mesh_req_valid``. The worst loop path, ``u_selector.pick_bank[3]`` to ``u_selector.pick_slot[1]``, gets its read
and write choice at 955 ps, after the per-level ORs and the rank compare, and then buffers it out to the 45 bits of
the pick register's mux::

    _144330_/Y (OAI21x1_ASAP7_75t_SL)     955.2 ps   choice
    place15661/Y (BUFx10_ASAP7_75t_L)    1037.9 ps   fan-out to the mux
    _145241_/Y (OA211x2_ASAP7_75t_R)     1272.3 ps   pick_slot[1] mux

The tree, the swap of 3,172 clock cells to SLVT and the repair after it (14 minutes for setup, 19 for hold with
12,101 hold buffers) gave::

    post_cts: ctrl_clk insertion 430.7 ps at SS in LVT
    post_cts: 3172 clock cells swapped to SLVT, ctrl_clk insertion 365.6 ps at SS
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS -12.8 ps, utilization 57.4%

The hold repair left one scan input, ``u_accounting.partition[4].left_start[0]/SI``, at -12.8 ps with RSZ-0064.
scripts/clock_report.tcl on 4_cts.odb (placement parasitics) gives 434.9 ps of flop insertion and 98.2 ps of skew
at SS, against 350 and 80, and 12.7% SLVT.

Global routing
--------------

Global routing converged with no overflow within its ten extra passes, in 13 minutes at 12 threads (18 minutes for
the step)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              756453        430119           56.86%             0 /  0 /  0
    M3             1083150        503605           46.49%             0 /  0 /  0
    M4              908523        433974           47.77%             0 /  0 /  0
    M5              718092        135825           18.91%             0 /  0 /  0
    M6              537072        206540           38.46%             0 /  0 /  0
    M7              712613         77019           10.81%             0 /  0 /  0
    Total          4715903       1787082           37.89%             0 /  0 /  0

    global route: setup WNS -24.9 ps, TNS -2099 ps, hold WNS -13.5 ps, utilization 57.5%

The wire fell from 2.52 m to 1.28 m. The worst setup path on the global routes is the throttle path from
``mesh_req_valid`` (-24.9 ps), then the credit counter from the pick register (-14.4 ps) and an accounting counter
fed from ``u_part_limits`` (-14.3 ps). Most of the failing endpoints are order-matrix bits written at insert.

The clock-layer check after global routing found 77 guides of 42 clock nets off M6 and M7 away from pins, all on
nets below the clock gates (``u_ingress.g_open_row[13].row_clk``, ``u_window.rd_entry[18].u_entry.payload_clk_clone1``
and others), which have to reach leaf buffers and flops close by.

Detailed routing
----------------

The first detailed route ran with the router's own limit of 64 passes, at 12 threads. Its first two passes took
46 and 48 minutes, with up to 41.8 GB in use on the 47 GB machine::

    [INFO DRT-0199]   Number of violations = 83493.    (pass 0)
    [INFO DRT-0199]   Number of violations = 32163.    (pass 1)

    Viol/Layer (pass 1)  M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                   0   1859      0    521      0    749      0     87      0     36      0     10
    Metal Spacing       265    554      0   1139      0   6734      0     69      0     26      0     10
    Short                 0   2148     89    911     14   1110     19    115      3    103      5      7
    eolKeepOut            0   7470      0   1858      0   3643      0    471      0    207      0     30

Each pass cut the count to about 0.39 of the one before. At some 45 minutes a pass, a clean route would have needed
several more hours, more than was left for the fill, the GDS and the whole sign-off run, so the run was stopped at
the start of its third pass. The router writes nothing until it ends, so both passes were lost. The detailed route
was then run again with ``DETAILED_ROUTE_END_ITERATION=0`` on the command line (flow/config.mk no longer limits the
passes), to reach a routed database, fill and GDS, however dirty, for the sign-off run below.

Most of what is left lies on M2 (end-of-line keep-out, shorts and end-of-line spacing at pin access) and on M4
(metal spacing). M2 is also the fullest layer in the global route (56.9% against 38% overall).

Fill, final report and GDS
--------------------------

The fill step stopped at once::

    [ERROR DPL-0050] No fillers found for SLVTN.

The repair after the tree swaps clock buffers to SLVT, and the Makefile listed LVT fillers only. With RVT and SLVT
fillers added (commit 8699fa4), 469,064 fillers were placed and the flow wrote 6_final.odb and a 232 MB GDS. The
final report, with the SPEF read for each corner, gives::

    final: setup WNS -106.7 ps, TNS -59630 ps, hold WNS -13.9 ps, utilization 99.8% (fillers included)

The worst paths are the pick loop, from ``u_selector.pick_bank[3]`` to ``u_selector.pick_ft[25]`` (-106.7 ps) and
from the entries' hit flags to ``pick_ft``. On the routes of a single pass the loop's fan-out nets got longer than
global routing had them (the winner's fan-out to the gather, place16221, is 125.8 ps), and the global routes had
met the loop. The flow's own drop estimate in the final report reads 3.82% on VDD and 5.46% on VSS, with its own
power figures rather than sign-off's activity.

.. figure:: route-split.png

   The routed database (6_final.odb), drawn by scripts/layout_image.tcl: ingress macros in the northeast corner,
   accounting macros in the southeast, the window and selector in the rest.

Own checks on the routed database
---------------------------------

``make check-rules check-clock check-scan check-reset check-reset-netlist`` on 6_final.odb::

    FAIL clock_trunk      1672 wire segments off M6 and M7 beyond pin access, ...; 1286 trunk nets
    PASS padding          0 of 37918 cells with five or more signal pins lack a free site on a side
    FAIL reserved_tracks  171 block shapes on reserved M5 and M6 tracks, ...
    FAIL ctrl_clk flops insertion   364.3 ps (limit 350), 13890 pins
    PASS ctrl_clk flops skew        70.0 ps (limit 80), from 294.3 to 364.3 ps
    FAIL ctrl_clk macros insertion  367.3 ps (limit 350), 16 pins
    PASS ctrl_clk register skew     73.0 ps (limit 80) over 13906 flop and macro clock pins
    PASS slvt_share                 12.7% (limit 35)
    scan_shift: all 17 chains shift

The clock wires off M6 and M7 are the nets behind the clock gates and their clones, and ``fab_clk`` near its pin.
The reserved-track shapes are signal and leaf-clock wires of a route that had one pass; the tracks are obstructed
for the router, and such a route still breaks obstructions (the shorts in the table above).

Whole sign-off run
------------------

``signoff run signoff/papayo_bwr.toml -j 12 --record`` ran on 6_final.gds and 6_final.odb from 03:14 (signoff 1.6d).
Its lines, in the order they came::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 106 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  placement    4 of 4 items passed, 213 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  bench        16 of 16 items passed, 284 s
    FAIL  crossings    8 of 9 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 400 s
    FAIL  gatesim      0 of 24 items passed, 1068 s
    PASS  macros       15 of 15 items passed, 1084 s
    FAIL  lvs          6 of 7 items passed, 1102 s
    PASS  parasitics   3 of 3 items passed, 1380 s
    FAIL  electrical   6 of 13 items passed, 1381 s
    FAIL  slack        31 of 36 items passed, 1386 s
    PASS  corners      11 of 11 items passed, 1387 s
    FAIL  drc          3 of 19 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1407 s
    PASS  power        4 of 4 items passed, 1430 s
    FAIL  ir           0 of 2 items passed, 1773 s
    PASS  exceptions   3 of 3 items passed, 1975 s
    PASS  constrained  19 of 19 items passed, 1975 s
    FAIL  clocks       14 of 16 items passed, 1975 s
    PASS  sdc          23 of 23 items passed, 1976 s
    PASS  rtl          6 of 6 items passed, 2577 s
    FAIL  routing      4 of 46 items passed, 3446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL papayo_bwr (not signed off): 17 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses and their causes:

* structure and crossings failed on the configuration, not the design. HTRANS[0] and HWDATA[30:16] have no
  reader in the netlist, and the shift-mode entry for the raw resets matched nothing, since sign-off does not
  search the shift mode. Commit 8699fa4 lists the inputs with their reason and drops the entry, and
  ``--only structure`` (7 of 7) and ``--only crossings`` (8 of 8) then pass on the same database.
* gatesim failed every run at 0 ns with "issue of tag 177 ..., which is not outstanding". The netlists start with
  random or all-ones flops, and the bench checked the issue port before the reset had taken effect (the third
  edge after the reset input falls).
* lvs found 3,023 shorts and drc markers in rules that stock blocks do not break, both from the single detailed
  pass.
* slack: setup -106.7 ps at SS on the pick loop, hold -13.9 ps at FF and -6.7 ps at TT on scan inputs.
* electrical: the scan_en group buffers' inputs reach 1.056 ns of slew against 0.32 ns, and the 17 scan_out
  ports have no buffer. clocks: 55 clock pins at TT are over 60 ps of slew (75.2 ps at worst).
* ir: 4.22% on VDD and 6.22% on VSS against 3%, worst at u_desc_rd1 and u_desc_wr0 in the north-east corner.
* routing: 42 of 46 rule items fail on the one-pass route (corner spacing on M2 to M6 and others).
* goals: the workload issues 51.19 GB/s against 51.2 (accept 51.2). The lost issue slots have not been traced.

Passed: lock, size, design, placement, grid, bench, equiv, coverage, macros, parasitics, corners, mutants (29 of
30 and 20 of 20, survivor 0 as before), power (75.5 mW), exceptions, constrained, sdc and rtl. The run wrote its
19 figures to runs/signoff.csv. After the fixes of 8699fa4 and c016f21, ``--only structure``, ``--only crossings``
and ``--only gatesim`` (24 of 24) pass on the same databases; a second whole run has not been made.

``make views VIEWS_ODB=build/flow/6_final.odb`` then wrote every view from the routed database, once the Makefile's
gds target also wrote 6_final.sdc. scripts/check_floorplan.tcl was also run on 6_final.odb, which it is not meant
for: its padding and scan items fail there because fillers take every free site and hold buffers sit in the
chains, and its tracks item agrees with the rule report.

What this shows
------------------

The split order fixed the capacity problem: global routing now converges with no overflow, with half the wire.
What blocks a clean layout is the detailed router's speed and memory at this size, 47 minutes and 42 GB a pass,
with the violations concentrated at M2 pin access. In order:

1. Detailed routing. Give M2 and M3 more room in global routing (a heavier derating of M2), and judge the change
   by the router's first two passes, before running to the end. Keep 12 threads, since memory, not CPU, bounds
   the pass.
2. The pick loop on clean wires. It met on global routes (-24.9 ps was the throttle path) and lost about 80 ps on
   the detoured one-pass route.
3. Hold on the scan inputs, the scan_en tree's sizing and slew, buffers on the scan_out ports.
4. Drop at the north-east macros, and clock insertion (364.3 ps against 350).
