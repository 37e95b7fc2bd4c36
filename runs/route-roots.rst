Root-net tree, fitted wire values, routed to sign-off
=====================================================

This run takes the clock tree built from its two root nets (commit e56c264, runs/cts-roots.rst) and the wire values
fitted to the extraction (flow/set_rc.tcl, commit 1f34315) through detailed routing, the ECO, GDS and a whole
`signoff run --record`. Its stages up to global routing are `make grt` of commit 932bde5 from an empty build folder
(51.7 minutes, recorded in runs/cts-roots.rst); the flow files of those stages are the same at 38e89bb. The detailed
route and the ECO are the flow of ab0326c: flow/eco.tcl reads the SDC after the extracted wires and routes marker
nets again (see ECO below). Thread counts were pinned: 8 up to the tree, 12 from global routing on. The netlist is
that of RTL 659c70f.

Global route
------------

::

    post_cts: densest 16 x 9 um window at (13, 126) um, 78.0% after padding the clock cells
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS 6.7 ps, utilization 54.2%
    Total          4639680       1959140           42.23%             0 /  0 /  0
    global route: setup WNS -30.9 ps, TNS -221 ps, hold WNS 8.0 ps, utilization 54.3%

The global routes have no overflow (route-clkpad: 150 gcells on the first route), and the tree step left 1,213 hold
buffers (route-clkpad: 1,332).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - route-clkpad
     - route-roots
     - Wall time (route-roots)
   * - 0, 1, 2
     - 80,330, 30,189, 28,761
     - 69,857, 25,630, 24,804
     - 17.2, 20.2, 18.4 min
   * - 3, 4, 5
     - 3,686, 1,279, 819
     - 3,661, 1,330, 696
     - 10.1, 4.1, 2.3 min
   * - 6 to 12
     - 615 down to 149
     - 383, 277, 190, 152, 85, 21, 9
     - 1.6 to 2.6 min each
   * - 13 to 19
     - 111 down to 22
     - 9, 2, 1, 1, 1, 1, 0 (the end, pass 19)
     - 0.1 to 3.0 min each
   * - 20 to 32
     - 8 down to 0
     - \-
     - \-

::

    [INFO DRT-0267] cpu time = 13:38:46, elapsed time = 01:33:10, memory = 29755.84 (MB), peak = 41503.43 (MB)

The route is clean after 20 passes in 1 h 33 min with a 41.5 GB peak (route-clkpad: 33 passes, 2 h 45 min, 43.7
GB). The tail no longer stalls at the tree's root point: from pass 12 on, fewer than ten markers were left. Without
the builder's trees under the 448 clock gates, the root point holds no pile of BUFx12f.

ECO
---

The swap step (13 minutes) and the hold step (18 minutes) at 12 threads::

    eco: before (vt_swap) setup WNS -90.1 ps, TNS -9450 ps, hold WNS -1.4 ps
    eco: setup round 1, extracted setup WNS -55.5 ps, TNS -2700 ps, hold WNS -1.4 ps, 446 cells swapped so far
    eco: setup round 2, extracted setup WNS -42.0 ps, TNS -1176 ps, hold WNS -1.4 ps, 700 cells swapped so far
    eco: 322 pins over their slew limit after 58 swaps
    eco: 17 cells slowed for hold
    eco: after setup WNS -42.0 ps, TNS -1042 ps, hold WNS -1.4 ps, 774 cells swapped in threshold voltage, routes kept
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: ctrl_clk reference u_window.rd_entry[51].u_entry.row[8]$_DFF_P_/CLK at fast is 0.0 ps off the register nearest that corner's mean
    eco: 0 endpoints of input ports under 3 ps of hold as sign-off times them
    eco: after setup WNS -42.0 ps, TNS -1042 ps, hold WNS 3.0 ps, 2 cells added, 0 resized, 4 nets rerouted, router markers 0

The clean route read -90.1 ps on extraction before the ECO (route-clkpad: -258.5 ps), so the fitted values and the
root-net tree took the loss from global to detailed route from about 130 ps down to 59 ps. The hold step's route
left no marker (route-clkpad's left 50), and its router peaked at 43.7 GB. `make gds` from the global routes took 2 h
14 min with a 44.7 GB peak.

Why the ECO's hold view had been 21 ps better than sign-off's on route-clkpad: the SDC's input budgets count from
the register whose clock arrival lies nearest the mean at every corner (at_mean_arrival), chosen when the SDC is
read. flow/eco.tcl read the SDC before the SPEF, so the register was chosen on arrivals without wires. A scratch
session on route-clkpad's swap-step database (5_2_route.pre_hold.odb with its SPEF) measured it::

    SDC read before the SPEF: ctrl_clk reference u_ingress.g_open_row[12].row[0]$_DFF_P_/CLK at fast is 35.7 ps off the register nearest that corner's mean
                              hold at the fast corner -5.3 ps
    SDC read after the SPEF:  ctrl_clk reference u_accounting.partition[28].left_start[4]$_SDFFE_PN1P_/CLK at fast is 0.0 ps off
                              hold at the fast corner -36.1 ps (12 input-port endpoints under 3 ps)

Commit ab0326c reads the SDC after the SPEF in the ECO, and adds port_hold_cells, which measures each corner's
offset and puts delay cells before input-port hold endpoints still under the margin as sign-off times them (14
cells at 12 endpoints in the scratch session, none left under 0 ps). On this run the offset was 0.0 ps and the
step added no cell. The tree step and the global route read the SDC before any wire estimate too; commit b04722e
estimates the wires first (not yet in a routed run; see the global route of that flow below).

Sign-off
--------

The first whole `signoff run --record` (28.9 minutes at -j 12, 12.6 GB) ended::

    SIGNOFF FAIL papayo_bwr (not signed off): 23 passed; failed: slack; open: grid, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pins: 158 supply pins are on no net of their kind (global_connect ties cells that were added late): port_buffer_ahb_hrdata_0/VDD, ...

Commit a32fbcf had moved global_connect after the 79 output port buffers, but post_cts.tcl marks them dont_touch
first, and global_connect skips such cells::

    [WARNING ODB-0383] port_buffer_ahb_hrdata_0 is marked do not touch and will be skipped in global connections.

pre_final_report.tcl (commit b04722e) now takes the mark off any cell with a supply pin on no net, so that the
final stage's own global_connect ties it, and post_cts.tcl marks the buffers only after tying them (from the next
tree step on). The final stage ran again on the same routed database (the hook is no make prerequisite, so it was
run as `$(ORFS) do-6_report`; 10 minutes), printing
``pre_final_report: 79 cells marked dont_touch had a supply pin on no net and lost the mark``; fill and the GDS,
whose geometry that does not touch, were kept. The second whole run (32.4 minutes at -j 12, 13.0 GB) ended::

    SIGNOFF FAIL papayo_bwr (not signed off): 23 passed; failed: grid, ir, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

grid, ir and the hold items of slack failed only because their pending rows had nothing left under them; the rows
are removed here. runs/signoff.csv holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - route-roots
     - route-clkpad
   * - Setup at SS
     - -42.0 ps, 86 endpoints, TNS -1.04 ns (u_selector.pick_partid[2] to u_window.read_entries[6])
     - -167.1 ps, 641 endpoints, TNS -15.67 ns
   * - Hold at SS, TT, FF (func and shift)
     - pass: +6.7, +6.7, +3.1 ps
     - -18.4 ps at FF, -5.1 ps at TT, from scan_in ports
   * - Signal slew over 0.32 ns at SS, TT, FF
     - 275, 200, 230 pins, worst 0.498 ns
     - 388, 204, 226 pins, worst 0.468 ns
   * - Clock slew at TT over 60 ps
     - 521 pins, worst 149.2 ps
     - 83 pins, worst 95.0 ps
   * - Grid, static drop (VDD, VSS)
     - pass; 1.03% at u_desc_rd0, 1.36% at u_desc_wr0 (the flow's own estimate: 1.50%, 1.24%)
     - grid failed on the port buffers' supplies; drop not computed
   * - Routing, DRC, LVS
     - pass
     - pass
   * - Power (workload, TT)
     - 75.5 mW
     - 76.6 mW
   * - Cell area, wire length
     - 14,896 um2, 1.16 m
     - 15,355 um2, 1.22 m

The worst setup path runs through 24 cells of the pick loop, among them BUFx2 and BUFx5 placement buffers in LVT
on 10 and 36 fF (122 and 45 ps), which the swaps did not reach in two rounds; the ECO's second round still gained
13.5 ps.

The signal slew misses sit on few nets: 56 of the 275 pins on three scan_en leaf nets of 70 to 83 loads behind a
BUFx4 (scan_enable_tree.tcl puts one leaf on each 12 um tile), and most of the rest on nets of 60 to 170 um with 14
to 43 loads behind placement buffers that are SLVT already, so the ECO's swaps have nothing left to give them.

The clock slew misses are new with the root-net tree: each clock-gate clone drives its flops directly, and the
clones were cut by count alone, so the clone of u_window.wr_entry[8]'s payload gate drives 14 flops spread over
134 by 15 um.

The own checks on 6_final.odb::

    FAIL ctrl_clk flops insertion   353.7 ps (limit 350)
    FAIL ctrl_clk flops skew        88.1 ps (limit 80), from 265.6 to 353.7 ps
    FAIL ctrl_clk macros insertion  355.7 ps (limit 350)
    FAIL ctrl_clk register skew     90.1 ps (limit 80) over 13906 flop and macro clock pins
    PASS slvt_share                 17.9% (limit 35)
    FAIL clock_trunk      662 wire segments off M6 and M7 beyond pin access
    PASS padding, PASS reserved_tracks, scan shift through all 17 chains, reset check on the RTL and 6_final.v,
    supply shorts: PASS (3_place.odb)

Insertion fell from 426.6 to 353.7 ps, 3.7 ps over the limit, but the skew rose from 73.1 to 88.1 ps: the earliest
flops now sit behind gates that drive them directly. `make views` and `make check-views` ran on both final
databases (the routed geometry is the same) and passed all 10 items both times, every port within 1.2 ps of the
block at SS, TT and FF; the own checks gave the same figures on both.

.. figure:: route-roots.png

   The final database (6_final.odb, fill included), drawn by scripts/layout_image.tcl at 480 pixels with the
   supply nets hidden.

Tree step and global route of the flow after this run
-----------------------------------------------------

Two changes were judged at the tree step and the global route on this run's placement (3_place.odb), in a
separate build folder at 3 and 4 threads (the thread count differs from the pinned 8 and 12, so the figures
compare to each other, not exactly to route-roots'):

* Commit b04722e estimates the wires before the SDC is read at the tree step and before global routing. Tree step
  as before (1,214 hold buffers, setup -0.2 ps, hold +6.7 ps); global route -74.1 ps, TNS -1.24 ns, hold +8.0 ps,
  against -30.9 ps. Its worst paths are the same pick loop, register to register, which the input budgets do not
  time; a scratch session on both databases listed them (pick_bank[0] to read_entries[6] against pick_bank[2] to
  read_entries[6]), so the repair's result on the loop moved by 43 ps with a change outside it.
* Commit 587a737 (gate groups at most 30 um wide, on top of b04722e): 432 clones (320 before), hold buffers 946
  (1,213), insertion estimate 335.7 ps (335.8). Register clock pins over 60 ps at the worse of SS and FF on the
  placement estimate: 231, worst 92.7 ps, against 1,554, worst 201.9 ps, on route-roots' tree database. Global
  route (25 minutes): -33.0 ps, TNS -0.19 ns, hold +8.0 ps, no overflow.

Detailed route of the tree with 30 um gate groups (route-span)
--------------------------------------------------------------

The global route of commit 587a737 above (its flow files, in a separate worktree and build folder) was routed in
detail at 12 threads, the first half hour beside other jobs on the machine::

    passes 0 to 16: 67,778, 24,744, 23,003, 3,043, 941, 460, 226, 164, 97, 63, 26, 10, 10, 1, 1, 1, 0
    [INFO DRT-0267] cpu time = 15:25:06, elapsed time = 01:38:05, memory = 31027.52 (MB), peak = 41569.00 (MB)

Clean after 17 passes in 1 h 38 min (1 h 40 min for the step, 42.6 GB peak), against route-roots' 20 passes in 1 h
33 min. The ECO's first extraction of the clean route read ``eco: before (vt_swap) setup WNS -87.5 ps, TNS -7382 ps, hold WNS -0.3 ps`` (route-roots: -90.1 ps, -9,450 ps, -1.4 ps); the ECO was stopped there for time. It was not taken through the ECO, GDS or sign-off in this session, so its clock and signal
slew have not been judged by sign-off.

What this run leaves
--------------------

* Setup misses by 42.0 ps on the pick loop; the ECO gained 48 ps in two swap rounds and was still gaining.
* Signal slew: the scan_en leaves (cut to 32 loads by flow/scan_enable_tree.tcl, not yet routed) and long nets
  behind placement buffers.
* Clock slew at TT: 521 pins; commit 587a737's groups read 231 over 60 ps at the worse corner on the estimate, not
  yet through sign-off.
* Clock insertion 3.7 ps over, skew 8.1 ps over, and 662 clock segments off M6 and M7.
