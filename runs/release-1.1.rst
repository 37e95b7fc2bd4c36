Release 1.1: the four function fixes laid out, ``make signoff`` from a clean checkout
=====================================================================================

The RTL changed at e59078b for DR-18 to DR-21 (doc/design_review.rst): the register response kept through a
controller reset, ``ENTRY_CAP`` at most 16 and demoted partitions throttled while a direction is short of slots,
``ahb_hreadyout`` high through a fabric reset, and drain mode no longer holding off behind reads. The flow also
went to six ECO setup rounds. A clean clone of e59078b, with an empty build folder linked under /var/cache and the
locked limits beside it, ran ``make signoff`` and then ``make views`` and ``make check-views`` at the pinned thread
counts (8 up to the tree, 12 from global routing on, sign-off at -j 8). Later commits change documents and the
testbench only.

Stages
------

Synthesis gave 100,090 cells (release 1.0: 99,803). Placement, the tree step and their repairs went as before::

    placement: utilization 51.7%
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS 7.9 ps, utilization 54.0%

The global route then read far worse than release 1.0's, as the first release attempt had::

    global_route: 10 extra iterations to remove overflow, 1 overflow left on M4 (GRT-0115), 321 s
    repair_design: Found 108 slew violations, Inserted 202 buffers in 108 nets
    repair_timing iteration 0: WNS -291.722 ps (u_selector.pick_ft[15])
    global route: setup WNS -128.5 ps, TNS -5119 ps, hold WNS 8.0 ps, utilization 54.3%

Release 1.0 (route-span's global routes) had no overflow, 47 slew repairs and -112.5 ps at repair_timing's
iteration 0, and ended at -33.0 ps. The first release attempt (90e9413) had 97 repairs and -291.6 ps at iteration 0.
The congestion report of the fifth extra iteration lists 30 gcells with horizontal overflow of one track, all at
x = 86 to 113 um and y = 101 to 138 um, in the northern middle of the window, and one remains after the tenth. Here
the global router fought overflow through all ten extra iterations, and in both bad runs repair_design put in
about twice the buffers, followed by incremental routes. Detours like those that grt-slew measured on one net (125
to 511 guides) are the likely mechanism. This run's nets were not read, and the first attempt's overflow was not
kept, so the cause is not shown.

The detailed route was clean after 14 passes in 1 h 13 min (42.5 GB peak)::

    detailed route, passes 0 to 13: 64,396, 22,634, 20,217, 2,217, 655, 267, 151, 101, 69, 13, 8, 7, 7, 0

The ECO's six setup rounds of threshold-voltage swaps gained little after the third, so the swaps alone cannot
close this placement::

    eco: before (vt_swap) setup WNS -200.3 ps, TNS -16161 ps, hold WNS 1.6 ps
    eco: setup rounds 1 to 6, extracted WNS -124.9, -93.4, -90.2, -91.9, -92.4, -93.0 ps
    eco: slew rounds 1 to 3: 1424, 455, 453 pins over their limit, 65 drivers swapped faster
    eco: after setup WNS -93.0 ps, TNS -2387 ps, hold WNS 4.0 ps, 3777 cells swapped in threshold voltage, routes kept
    eco: nothing to repair in hold_buffers, 5_2_route.odb kept as it is

Sign-off
--------

``make signoff`` ended with the sign-off verdict below and then the own checks, which fail on the clock items and
the clock-layer rule (so the target fails). Its sign-off run took about 37 minutes at -j 8, and the locked limits
were compared (lock passes)::

    SIGNOFF OPEN papayo_bwr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (RTL 659c70f, flow c192789)
     - Release 1.1 (RTL and flow e59078b)
   * - Setup at SS, sign-off
     - -25.6 ps, 45 endpoints, TNS -0.29 ns
     - -93.0 ps, 48 of 29,100 endpoints, TNS -2.39 ns
   * - Setup on the global routes / extracted before the ECO
     - -33.0 / -87.5 ps
     - -128.5 / -200.3 ps
   * - Hold at FF, TT, SS
     - +3.3, +10.6, +20.7 ps
     - +4.0, +10.9, +20.9 ps
   * - Signal slew over 0.32 ns at SS, TT, FF
     - 359, 233, 265 pins, worst 0.419 ns
     - 436, 326, 344 pins, worst 0.443 ns
   * - Clock slew at TT
     - 74.8 ps, 58 pins over 60 ps
     - 87.8 ps, 128 pins over 60 ps
   * - ``ctrl_clk`` mean arrival SS, TT, FF
     - 281.3, 221.3, 189.8 ps
     - 312.5, 250.4, 217.8 ps
   * - Flop insertion and skew at SS (scripts/clock_report.tcl)
     - 349.6 ps, 78.0 ps
     - 374.3 ps, 83.0 ps (both fail)
   * - Macro insertion, register skew at SS
     - 352.0 ps, 80.4 ps
     - 369.7 ps, 83.0 ps
   * - SLVT share
     - 17.8%
     - 20.0%
   * - Clock segments off M6 and M7, padding, reserved tracks
     - 660, 0, 0
     - 669, 0, 0
   * - Static drop VDD, VSS
     - 1.03%, 1.36%
     - 1.03%, 1.37%
   * - Power at TT (workload window)
     - 75.9 mW
     - 76.0 mW (macros 47.6 mW, an estimate)
   * - Cells synthesized, cell area
     - 99,803; 14,926 um2
     - 100,082; 14,896 um2
   * - Routing, DRC, LVS, scan shift, reset check
     - pass
     - pass (17 chains shift on 6_final.odb)
   * - Testbench, coverage, mutants
     - pass
     - pass (98.7% lines, 98.1% branches; mutants 96.7% and 95.0%, two survivors, caught at d67ce1a)

The worst setup path runs from ``u_selector.pick_bank[1]`` through the bank compare, the eligibility, a BUFx6f with
19 loads, an OAI22x1 whose output slews 163 ps (193 ps of delay) and the OR4 trees of the winner's gather, to
``u_selector.pick_ft[1]``: 1,262 ps of data against 1,169 ps available. It is the pick loop, which release 1.0 also
missed, now with longer wires. The selector sits further east than in release 1.0 (runs/release-1.1-units.png
against runs/release-units.png). The clock insertion grew by about 25 ps with the tree over this placement.

``make views`` and ``make check-views`` on the final database took 692 s; all 10 items pass, every port within
1.0 ps at SS, TT and FF.

The function checks change no netlist, so those of the later commits ran apart from the layout, with
``signoff run --only lock,design,bench,mutants,coverage``. At b864aa8 (the directed cases of DR-18 to DR-21) they
passed 5 of 5, and the mutation check reported the same two survivors as the layout run's:
``g_live[47].count[5]`` stuck at 0 in ingress (a live count of 32 or more, which a mesh that obeys the throttle never
reaches with ``ENTRY_CAP`` at most 16), and ``~key_below_min[j]`` stuck at 1 in pair (20, 15) of the write
selection. Cases ignored_throttle (the mesh ignores the throttle and every partition passes 64 live requests) and
below_min_order (the pair_order rounds with every partition, then the odd ones, below their minimum) were added at
d67ce1a. There the check passed with every mutant caught (30 of 30, 20 of 20), 98.7% of lines and 98.1% of branches
covered, in 588 s at -j 6.

What was not done
-----------------

The global-route loss was not traced to nets: no probe of this run's global routes against release 1.0's was run
(release 1.0's databases are gone), and the congestion was read only from the report's list, not drawn. No further ECO (buffering or sizing with rerouting) was tried, since a route
and sign-off take about 2.5 hours and the session did not have them. The routed picture is
runs/release-1.1-route.png (scripts/layout_image.tcl at 700 pixels, reduced to 64 colours with ImageMagick).
