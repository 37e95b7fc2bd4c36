ECO on route-ao221's clean route
================================

Route-ao221 ended with a clean detailed route after 21 passes (runs/route-ao221.rst). Its ECO, fill, GDS and a
whole sign-off run followed on that database (flow of 4fb12a3, RTL 659c70f, ECO script flow/eco.tcl of
875cc5f). Sign-off's LVS failed on open nets, and the cause was the ECO itself. This record gives the failed
round, the cause, the fix (2f3a177) and the figures of the repaired swaps, as far as they ran before the machine
that held the databases was shut down. None of the databases named here is kept, so none of these figures can be
read again without a new detailed route.

Before the ECO
--------------

The flow's own extraction of the clean route (5_2_route.odb after pass 20), at SS with propagated clocks::

    eco: before setup WNS -142.0 ps, TNS -56041 ps, hold WNS -7.7 ps

The global routes had read -8.8 ps after their capped repair, so the detailed route loses about 130 ps on the pick
loop, as on pass 16 (-141.4 ps) and as on route-s3-full.

The first round, and what sign-off found
----------------------------------------

The stage of 875cc5f swaps threshold voltages with the resizer, in a session that has loaded the global routes
(``global_route -start_incremental``) to estimate the nets it changes, then writes the database and extracts it.
Its own figures after the round read +5.1 ps of setup and -4.5 ps of hold. Fill, GDS and a whole
``signoff run`` (8 jobs) followed. The items lock, size, structure, design, grid, placement, crossings, equiv,
bench and coverage passed, and LVS failed on open nets::

    fail opens: 4019 of 107825 nets open

The run was stopped after that item, so it wrote no record and runs/signoff.csv was not renewed.

The ECO's database held 4,019 of its 107,694 signal nets of two or more pins without a wire (a count of nets whose
``getWire`` is empty, by a short odb script). They are the nets on the cells that the round swapped. A swap made
through the resizer in a session with the global routes loaded drops the detailed wire of each net on the swapped
cell, and the extraction then gives those nets no wire parasitics, which is why the round's setup and hold
figures looked good. The same count on eco-s3's database (runs/eco-s3.rst) gives 7,374 of 106,120 nets, so
eco-s3's figures after its swap rounds are void as well, and so are those of the swap round on route-ao221's
pass 16 (-9.5 ps setup, -16.8 ps hold, runs/route-ao221.rst).

A swap made with ``dbInst swapMaster`` on the routed database alone keeps every wire: 1,530 swaps on the clean
route's database before the ECO (5_2_route.pre_eco.odb) left no signal net without a wire and took 11 s.

The fix
-------

Commit 2f3a177 splits the stage:

* flow/eco.tcl still chooses the swaps with the resizer on the extracted route, but writes them to a list
  (5_2_route.eco_swaps.txt) instead of writing its own database;
* flow/eco_apply.tcl replays the list on the routed database in a session of its own, and writes the new
  database only if no signal net of two or more pins lacks a wire, before and after the swaps;
* flow/eco.tcl then extracts that database and goes on to the next round from the extraction; each setup round,
  the slew swaps and the hold swaps are chosen on extracted parasitics;
* a second step (``ECO_MODE=hold_buffers``) adds delay cells at the hold endpoints left, reroutes only the nets
  it split, and fails if any signal net is left without a wire.

tests/eco_apply_wires.tcl runs flow/eco_apply.tcl on a routed database: ten swaps keep every wire, and a database
in which one wire was destroyed is refused. With tests/cases/eco_apply_no_wire_check.tcl, a copy without the
check, it fails two items and exits 1. Both were run on 5_2_route.pre_eco.odb of this route.

Figures of the repaired swaps
-----------------------------

The same 1,530 swaps that the first round chose (setup, slew and hold swaps), applied to the clean route by
flow/eco_apply.tcl and extracted, read::

    setup WNS -98.5 ps, TNS -17.6 ns, hold WNS +0.8 ps

The committed stage then ran on the clean route (12 threads). Its first setup round replayed 1,458 swaps and read,
on extraction::

    setup WNS -98.5 ps, TNS -16460 ps, hold WNS -7.7 ps before, -7.4 ps after

Its second setup round, the slew and hold swaps and the hold step had not ended when the machine was shut down,
so the stage as committed has run through its first round only, and the hold step (delay cells and a reroute of
their nets) has not run to its end on the whole block. An earlier reroute of the 4,019 open nets by the same
detailed-route code, at 4 threads, reached 21.7 GB in its first pass and advanced about 10% in 4 minutes, so the
hold step's time and memory on the whole block are not known.

What this run leaves
--------------------

* Setup: threshold-voltage swaps alone take the clean route from -142.0 to -98.5 ps on extraction, not to the
  +4.4 ps that eco-s3 appeared to show. The loss between the global routes (-8.8 ps) and the detailed route is
  the class to fix at its cause: the estimates that placement and the global-route repair work on are about 130 ps
  too optimistic on the pick loop. Whether the platform's layer resistance and capacitance for estimates
  understate the extraction was measured on a routed sample only (next section); the comparison on the worst
  paths of the whole block did not run.
* Clock figures on the first round's database (its clock nets were not swapped, so their wires and extraction
  are intact), by scripts/clock_report.tcl and the rule report: ctrl_clk flop insertion 378.1 ps and macro
  insertion 380.6 ps at SS against 350 ps, skew 73.5 ps (flops) and 14.4 ps (macros), register skew 76.1 ps;
  the rule report finds 2,154 clock-net segments above the leaf buffers off M6 and M7 (for example the trunk net
  ctrl_clk_trunk_1 on M5 at y = 25.668 um). SLVT share 18.6%, scan shift through all 17 chains, the reset checks
  and the padding check passed on it.
* Sign-off, a renewed record and the views need a new detailed route with the fixed ECO.

The estimate's unit values against the extraction
-------------------------------------------------

scripts/rc_correlation.tcl decodes each signal net's detailed wire into its length per layer, charges it with the
platform's set_layer_rc values (what the flow's estimates use) and compares that with the flow's extraction
(rcx_patterns.rules, coupling included) of the same wires. It ran on the routed sample of the stalled patch
(scripts/route_sample.tcl, box 98 62 130 87 um of the rebuilt 5_1_grt.odb, five passes to 0 markers, 10.4
minutes and 3.6 GB at 4 threads)::

    rc_correlation: 2150 nets, 19765.1 um of wire
    rc_correlation: capacitance estimated 3436.96 fF, extracted 3594.66 fF, ratio 1.046
    rc_correlation: resistance estimated 1222.98 kOhm, extracted 1103.48 kOhm, ratio 0.902

By length, nets of 1 to 5 um read 1.036 and 0.907, 5 to 20 um 1.044 and 0.893, and longer ones 1.049 and 0.908
(capacitance and resistance). On the same wires the estimate's unit values are within 5% of the extraction in
capacitance and 10% pessimistic in resistance, so they do not explain a loss of about 130 ps. What remains to be
measured is the other half: the detailed route's length and layers against the global route's on the pick loop's
nets, which a sample of this window does not hold (the window is the stalled patch, not the pick loop's path),
and the nets that the global-route repair sized against estimates that differ from the final wires.
