ECO rounds on route-s3-full
===========================

Route-s3-full ended with a clean detailed route and -386.3 ps of setup at SS, because its global routes had no
repair and its ECO had been stopped. The ECO stage (flow/eco.tcl) ran twice more on that routed database
(5_2_route.odb of flow 18a8900, RTL 659c70f, AO221 not used), first with the full repair and a detailed route,
then with threshold-voltage swaps alone.

.. warning::

   The swap rounds' figures below are void. A swap made in the ECO session, with the global routes loaded,
   drops the wires of every net on the swapped cell, and the database that these rounds wrote
   (build/eco-s3/5_2_route.odb) has 7,374 of 106,120 signal nets without a wire. Their extraction therefore
   left those nets without wire parasitics, and the +4.4 ps of setup, the -5.8 ps of hold and the slew counts
   read on it are too good by an amount that was not measured. The loss was found by sign-off's LVS on
   route-ao221's ECO (runs/eco-ao221.rst), which also gives the fix: the swaps are now made on the routed
   database in a session of its own (flow/eco_apply.tcl), which refuses to write a database with a net
   without its wire.

Full repair with a detailed route (stopped)
-------------------------------------------

The first round ran repair_design, the setup repair capped at 400 iterations, and the hold repair, on the
extracted parasitics, at 12 threads::

    eco: before setup WNS -386.3 ps, TNS -122492 ps, hold WNS -14.3 ps
    [INFO RSZ-0038] Inserted 156 buffers in 196 nets.
    final |  0 | 2990 |  0 |  9 | 64 | +0.1% | -174.885 | -50391.1 | -12814.8 | 278 | u_selector.pick_partid[2]
    [INFO RSZ-0032] Inserted 375 hold buffers.

Legalization moved no old cell, and the ECO destroyed the wires of every net on a changed cell. The detailed
route that followed was no incremental one::

    Done with 620298 vertical wires in 8 frboxes and 472814 horizontal wires in 5 frboxes.
    [ERROR DRT-1231] Pin u_window.wr_entry\[15\].u_entry.ft\[25\]$_DFF_P_/D does not have access point
    eco: DRT-1231 on 1 nets, routed again without their wires: net21672
        Completing 60% with 69750 violations.
        elapsed time = 00:13:59, memory = 43180.48 (MB).

Track assignment took every net of the block, and the first pass found as many markers as on a fresh route
(67,157 in route-s3-full's pass 0). The first attempt also stopped at 70% of that pass on a pin without access
point, which the script's retry handled. A round of this kind costs a whole detailed route (2 h 20 min and
43 GB here), so it was stopped after 60 minutes of routing. 5_2_route.odb stayed as routed.

Threshold-voltage swaps alone
-----------------------------

The ASAP7 cells of one function and drive have the same outline and pin shapes in LVT, RVT and SLVT, so a swap
needs no new route. flow/eco.tcl now defaults to ECO_MODE=vt_swap: repair_timing with the move sequence
vt_swap alone, then a check that every cell kept its place and every swapped cell an equal outline and equal
pin shapes, then extraction. On a copy of the same routed database, at 4 threads::

    eco: before setup WNS -386.3 ps, TNS -122492 ps, hold WNS -14.3 ps
    final |  0 | 2868 |  0 |  0 |  0 | +0.0% | -124.241 | -39825.8 | -7955.1 | 230 | u_selector.pick_partid[2]
    [INFO RSZ-0051] Resized 2868 instances: 0 up, 0 up match, 0 down, 2868 VT
    eco: hold and slew are not repaired by threshold-voltage swaps
    eco: after setup WNS -12.2 ps, TNS -20 ps, hold WNS -14.8 ps, 2868 cells swapped in threshold voltage, routes kept

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells changed
     - Wall time
   * - route-s3-full as routed
     - -386.3
     - -122.5
     - -14.3
     - \-
     - \-
   * - full repair, detailed route stopped
     - -174.9 (repair's estimate)
     - -12.8 (estimate)
     - +8.0 (estimate)
     - 2,990 resized, 531 buffers, 9 clones
     - stopped after 63 min
   * - threshold-voltage swaps
     - -12.2 (extracted)
     - -0.02 (extracted)
     - -14.8 (extracted)
     - 2,868 swapped
     - 23 min, 5.9 GB

The repair estimated -124.2 ps at its end and the extraction read -12.2 ps. The reading here was that the repair
re-estimates each net on a swapped cell from its global route rather than keeping the extracted one, so its own
table understates what a swap gains; this was not traced in the tool. The setup figures are the flow's own extraction at SS with propagated clocks; this round had
no fill, GDS or sign-off run. Hold and slew are as routed, since swaps alone neither add nor move a cell.

Second and third rounds
-----------------------

The swap round then learned hold and slew, both by swaps that keep the route. A cell on a failing hold path
takes the next slower threshold voltage when every setup path through it keeps 30 ps (ECO_HOLD_SETUP_GUARD),
and the driver of a data net with a pin over its slew limit takes the next faster one. The second round ran on the
first round's output::

    eco: before setup WNS -12.2 ps, TNS -20 ps, hold WNS -14.8 ps
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    eco: hold round 1, 172 endpoints under 3 ps, 169 cells slowed
    eco: hold round 2, 39 endpoints under 3 ps, 2 cells slowed
    eco: hold round 3, 37 endpoints under 3 ps, 0 cells slowed
    eco: after setup WNS 4.4 ps, TNS 0 ps, hold WNS -5.8 ps, 5 cells swapped in threshold voltage, routes kept

The 37 hold paths left are scan hops from a flop's QN straight to the next flop's SI (or through a hold buffer),
and every cell on them is an RVT cell already, so no swap can slow them further. The third round added the slew
swaps::

    eco: slew round 1, 1306 pins over their limit, 85 drivers swapped faster
    eco: slew round 2, 400 pins over their limit, 10 drivers swapped faster
    eco: slew round 3, 396 pins over their limit, 0 drivers swapped faster

Its own extraction was stopped, because a detailed route beside it needed the memory. The database it had
written was extracted later in a session of its own::

    figures: setup WNS 4.4 ps, TNS 0 ps, hold WNS -5.8 ps, slew violations 396

None of these rounds had a fill, a GDS or a sign-off run.

What this leaves
----------------

* The ECO stage no longer costs a detailed route by default. Hold and slew misses that swaps cannot serve must
  be repaired before detailed routing, on the global routes, which the flow now does (the repair there is capped
  at 400 iterations, flow/pre_global_route.tcl).
* The reroute round stays available as ECO_MODE=reroute, at the cost of a whole route.
