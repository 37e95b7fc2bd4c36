Padded clock cells and output port buffers
==========================================

Route-ao221's router stalled for six passes in one 16 by 9 um patch at the tree's root point, 80% full, with 48
BUFx12f and 20 ICGx4 in it (runs/route-ao221.rst). This run pads every buffer and gate of the ctrl_clk tree by two
sites on each side before the tree step's last legalization (commit 0bbc00c), and gives every output port driven
from more than 20 um away a BUFx4 of its own at the pin (commit 271fb96), since the Liberty model of the views read
mesh_req_ready 10 ps fast behind 116 um of wire. Everything else is the flow of 4fb12a3, on the netlist of RTL
659c70f, from a clean build folder on a new machine at the pinned thread counts (8 up to the tree, 12 after).

Tree step and global route
--------------------------

::

    post_cts: densest 16 x 9 um window at (6, 125) um, 93.5% before padding the clock cells
    post_cts: 3178 clock buffers and gates padded by two sites on each side
    post_cts: densest 16 x 9 um window at (9, 126) um, 86.3% after padding the clock cells
    post_cts: 79 output ports buffered at their pins
    post_cts: setup WNS -1.8 ps, TNS -2 ps, hold WNS 6.7 ps, utilization 55.6%
    Total          4639680       2061059           44.42%             7 /  1 / 150
    clock layers: 1292 trunk nets, 38135 guides, all on M6 and M7 apart from pin access
    global route: setup WNS -128.6 ps, TNS -8167 ps, hold WNS 2.0 ps, utilization 55.8%

The densest window was not the root point but the northwest corner, where the builder had put three BUFx12f under
each of the 32 row gates of the ingress. The padding took that window from 93.5% to 86.3%, and the root point's
window held 74.7% with 72 large clock cells after it. This led to runs/cts-roots.rst.

The 79 buffered ports are mostly ahb_hrdata, seq_issue_* and mesh_req_throttle, whose port buffers global placement
had left 20 to 110 um inside the block (mesh_req_ready 109.7 um). The views have not been written from this run,
so make check-views has not judged the change.

The first global route left 150 gcells of overflow (133 on M6), against none for route-ao221, and its repair
started at -226.1 ps and ended its 400 iterations at -98.4 ps. The stage's last figure is -128.6 ps. A fresh global
route of the stage's own database, in a session of its own, read -24.9 ps (-30.7 ps on the placement estimate), so
the routes that the repair patched in incrementally read about 100 ps worse than a fresh route of the same
netlist. `make grt` took 54 minutes here (92.8 on the machine of route-ao221), the global route 21.4 minutes with a
4.3 GB peak.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - route-ao221
     - route-clkpad
     - Wall time (route-clkpad)
   * - 0, 1, 2
     - 74,763, 29,570, 28,107
     - 80,330, 30,189, 28,761
     - 22.3, 21.5, 17.4 min
   * - 3, 4, 5
     - 4,840, 1,862, 925
     - 3,686, 1,279, 819
     - 10.0, 3.9, 2.4 min
   * - 6 to 12
     - 725 down to 72
     - 615 down to 149
     - 1.6 to 5.0 min each
   * - 13 to 21
     - 42 down to 0 (the end, pass 20)
     - 111, 103, 102, 97, 97, 66, 33, 25, 22
     - 3.8, 5.9, 11.5, 12.9, 5.2, 4.8, 1.3, 1.1, 1.1 min
   * - 22 to 32
     - \-
     - 8, 8, 8, 8, 7, 7, 2, 1, 1, 1, 0
     - 0.4 to 3.3 min each

::

    [INFO DRT-0267] cpu time = ..., elapsed time = 02:42:58, ..., peak = 42644.47 (MB)
    Elapsed time: 2:45:12[h:]min:sec. CPU time: user 56552.92 sys 1485.11 (585%). Peak memory: 43667940KB.

The route is clean after 33 passes in 2 h 45 min with a 43.7 GB peak (route-ao221: 21 passes, 3 h 47 min, 42.5 GB).
The first passes ran faster on this machine, so the times do not compare the two routes alone. The tail still
stalled at the root point: the 102 markers after pass 15 all lie between x = 107 and 117 um and y = 66 and 74 um
(Lef58EolKeepOut 46, shorts 23, spacing 17, mostly M2 and M3), and their nets include the leaf nets of the window
entries' gated branches and the tree builder's delay buffers. Padding the clock cells did not clear the patch.

Timing on the detailed route
----------------------------

The ECO stage extracts the clean route first::

    eco: before (vt_swap) setup WNS -258.5 ps, TNS -101157 ps, hold WNS -13.9 ps
    eco: setup round 1, extracted setup WNS -188.3 ps, TNS -32479 ps, hold WNS -13.9 ps, 1359 cells swapped so far
    eco: 66 cells slowed for hold

scripts/path_compare.tcl compared the 20 worst paths at SS stage by stage, on the global routes rebuilt from the
stored guides against the extraction of the pass-0 and pass-10 snapshots::

    wire length 7215.1 um detailed, 7248.8 um global, ratio 0.995; vias 7197 detailed, 4225 global
    wire resistance 230812 ohm extracted, 204387 ohm estimated, ratio 1.129
    wire capacitance 1528.0 fF extracted, 1219.7 fF estimated, ratio 1.253
    mean path delay +158.5 ps: cells +57.9, wires +100.6

The detailed routes are as long as the global routes, on the same layers within a few points. Two thirds of the
loss is wire delay on 100 to 200 um nets on M6 and M7, and the rest is the cells driving the heavier loads. The
estimate's values per um are short, not the routes. scripts/rc_correlation.tcl and scripts/rc_fit.py then fitted
per-layer values to the extraction of the pass-15 database (29,869 nets of 5 um or more):

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - C fitted / platform
     - R fitted / platform
   * - M2
     - 15.1%
     - 1.128
     - 0.643
   * - M3
     - 26.7%
     - 1.116
     - 0.861
   * - M4
     - 30.7%
     - 1.189
     - 0.887
   * - M5
     - 10.8%
     - 1.095
     - 0.984
   * - M6
     - 11.4%
     - 1.193
     - 1.001
   * - M7
     - 5.2%
     - 1.343
     - 0.998

With the platform's values the median net reads 14.7% low in capacitance and 9.6% high in resistance, and with the
fitted ones 1.8% low and 0.0%, the capacitance still scattering by up to 18.5% at the 90th percentile since
coupling depends on neighbours. Via resistance fits at 1.02 to 1.04 times the platform's. flow/set_rc.tcl holds
the fitted values for the estimates on the global routes. On runs/cts-roots.rst's tree, a global route with them
read -30.9 ps, TNS -0.22 ns, hold +8.0 ps after its repair (-3.2 ps with the platform's values), so the repair now
sees about 28 ps of the loss before routing.

ECO
---

The fixed ECO stage (flow/eco.tcl of 2f3a177) ran to its end on the whole block for the first time::

    eco: setup round 2, extracted setup WNS -167.1 ps, TNS -15865 ps, hold WNS -13.9 ps, 1923 cells swapped so far
    eco: 401 pins over their slew limit after 106 swaps
    eco: after setup WNS -167.1 ps, TNS -15633 ps, hold WNS -5.3 ps, 2085 cells swapped in threshold voltage, routes kept
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: DRT-1231 on 1 nets, routed again without their wires: net24597
    eco: after setup WNS -167.1 ps, TNS -15674 ps, hold WNS 3.0 ps, 8 cells added, 0 resized, 17 nets rerouted, router markers 50

The swap step took 19 minutes and the hold step 42 minutes, at 12 threads. The hold step's router held 45.1 GB of
the machine's 48 at its peak, although it routed 17 nets: it loads and checks the whole block. Its first pass left
132 markers, and the count stood at 50 from the sixth pass to the end of its passes, so the clean route came out of
the ECO with 50 markers (shorts 23, end-of-line keep-out 20, 30 of them on M6). 32 of them lie on net _029785_ and
17 on net26463, between x = 135 and 175 um and y = 65 and 80 um, and ten touch VSS. Both are nets that the step
split: hold26464 (HB4xp67) was put between the seven-pin net _029785_ and the D pin of
u_window.wr_entry[1].u_entry.ft[7], whose new net is net26463. The stage prints the count but does not fail on
it.

Sign-off
--------

Fill and GDS took 9 minutes, and the whole `signoff run --record` took 31.7 minutes at -j 12 with a 12.8 GB
peak::

    SIGNOFF FAIL papayo_bwr (not signed off): 23 passed; failed: grid, ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - route-clkpad
     - route-s3-full (last whole run)
   * - Setup at SS
     - -167.1 ps, 641 endpoints, TNS -15.67 ns (u_selector.pick_bank[4] to u_selector.credits[2])
     - -386.4 ps, 2,325 endpoints
   * - Hold at FF, TT
     - -18.4 ps (9 endpoints), -5.1 ps (4), from scan_in ports to the first flop of a chain
     - -14.3 ps (65), -7.0 ps (14), scan hops between window entries
   * - Signal slew over 0.32 ns at SS, TT, FF
     - 388, 204, 226 pins, worst 0.468 ns
     - 2,564, 872, 835 pins
   * - Clock slew at TT over 60 ps
     - 83 pins, worst 95.0 ps
     - 69 pins, worst 91.9 ps
   * - Routing, DRC, LVS
     - pass
     - pass
   * - Grid, static drop
     - grid fails: 158 supply pins on no net; drop not computed (error), for the same pins
     - pass, 1.03% and 1.37%
   * - Power
     - 76.6 mW
     - 76.7 mW

The grid and drop failures are this run's own: the 79 port buffers were made after post_cts.tcl's global_connect,
so their VDD and VSS pins stayed on no net. Commit a32fbcf runs global_connect after them; that has not been
through sign-off yet. The router's 50 markers left by the ECO were not among sign-off's routing or DRC findings; the DRC deck
ran on 69 of the die's 345 windows. The record check wrote runs/signoff.csv from this run.

The own checks on 6_final.odb::

    FAIL ctrl_clk flops insertion   426.6 ps (limit 350)
    PASS ctrl_clk flops skew        73.1 ps (limit 80), from 353.5 to 426.6 ps
    FAIL ctrl_clk macros insertion  412.1 ps (limit 350)
    PASS slvt_share                 20.5% (limit 35)
    FAIL clock_trunk      2391 wire segments off M6 and M7 beyond pin access
    PASS padding, PASS reserved_tracks, scan shift through all 17 chains, reset check on the RTL and 6_final.v

The latest flop is in the northwest corner's gated rows (u_ingress.g_open_row[22]), below the builder's trees
under the gates. `make views` (6.6 minutes) and `make check-views` passed all 10 items of the views check: every
port's setup and hold on the late and early models lies within 1.1 ps of the block at SS, TT and FF, so the port
buffers cured the 10 ps at mesh_req_ready.

.. figure:: route-clkpad.png

   The clean route before the ECO (5_2_route.odb), drawn by scripts/layout_image.tcl at 480 pixels with the supply
   nets hidden.

What this run leaves
--------------------

* The padding neither cleared the stall nor kept setup: the global routes overflowed M6 and the extracted route
  reads -258.5 ps. The cause of the piles is the builder's trees under the gates (runs/cts-roots.rst), which the
  next run drops.
* The loss from global to detailed route is the estimate's values per um, now fitted (flow/set_rc.tcl).
* The ECO's hold step leaves 50 router markers on a clean route and peaks at 45.1 GB. The markers lie on the two
  nets around one of its eight delay cells; why the router could not clear them in 40 passes has not been read.
* Clock insertion grew to 426.6 ps on this route (route-ao221: 378.1 ps). The trees under the gates, which the
  next run drops, sit on its latest branches.
