Release 1.2: the release of gated requests laid out, ``make signoff`` from a clean checkout
==========================================================================================

The RTL changed at ec87c3c for DR-22 (doc/design_review.rst): a direction that holds only gated requests with
fewer than two free slots releases them one at a time until two are free, so partitions paused together no longer
hold ``mesh_req_ready`` low for every partition. The change adds two flags in ingress, an open signal per direction
in the window and a mask on the registered gated bit in each entry's eligibility. Synthesis gave 101,018 cells
(release 1.1: 100,090).

First attempt: global placement ran away
----------------------------------------

A clean clone of ec87c3c ran ``make signoff``. Its placement read far worse than any earlier run's::

    decompose: before, setup WNS -884.5 ps, TNS -272178 ps
    post_cts: setup WNS -374.4 ps, TNS -290527 ps, hold WNS 7.5 ps, utilization 55.3%

Release 1.1 read -92.3 ps and -0.2 ps at the same points, and every run before it was within 2 ps of zero after
the clock tree. The synthesized netlists were compared without wires first (the floorplan databases in OpenSTA):
both meet at +60 to +71 ps, so the netlist itself was not the cause. The global placement log was. The
routability passes reverted to their best snapshot after 20 iterations (release 1.1: 13), and the final
timing-driven repair (541 buffers, +2.05% area) was followed by a phase in which the overflow stalled between 0.12
and 0.14 while the density penalty rose from 5.3e-6 to 1.5e-4. The placement spread out::

    iteration 1970  overflow 0.2073  HPWL   748,035 um
    iteration 2000  overflow 0.1359  HPWL   823,165 um
    iteration 2030  overflow 0.1320  HPWL 1,040,126 um
    iteration 2066  overflow 0.0986  HPWL 1,293,391 um
    Routability final weighted congestion: 1.6938   (release 1.1: 1.0928, HPWL 723,529 um)

The worst placed path then went from a window entry's ``cur[0]`` through five placement and wire buffers of about
100 ps each before reaching the pair terms. The run was stopped during its global route. bd6f2ce stops global
placement at an overflow of 0.15 instead of 0.1. The run up to that point is the same, so placement now ends at
iteration 1996, before the wire length runs away.

Stages
------

A clean clone of bd6f2ce, with an empty build folder linked under /var/cache and the locked limits beside it, ran
``make signoff`` and then ``make views`` and ``make check-views`` at the pinned thread counts (8 up to the tree, 12
from global routing on, sign-off at -j 8). ``make signoff`` took 3 h 48 min (42.4 GB peak in the detailed route) and exited with status 2, since the own
clock-layer check fails.
Synthesis gave the same 101,018 cells. Placement and the tree read as release 1.1's did::

    decompose: before, setup WNS -95.5 ps, TNS -14668 ps   (1402 AO221 split, 2640 kept)
    placement: utilization 52.4%
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS 7.7 ps, utilization 54.6%

The global route needed all ten extra iterations but ended with no overflow, and its repair was about half of
release 1.1's::

    global_route: 0 overflow after 10 extra iterations, 658 s
    repair_design: Found 43 slew violations, Inserted 78 buffers in 43 nets
    repair_timing iteration 0: WNS -82.5 ps (u_selector.pick_partid[2])
    global route: setup WNS -29.6 ps, TNS -1646 ps, hold WNS 8.0 ps, utilization 54.8%

The detailed route was clean after 14 passes in 1 h 23 min::

    detailed route, passes 0 to 13: 62,414, 19,290, 18,022, 1,524, 317, 77, 26, 21, 16, 16, 7, 3, 3, 0

The ECO's swap rounds gained in every round and stopped 1.3 ps short::

    eco: before (vt_swap) setup WNS -91.1 ps, TNS -6292 ps, hold WNS 0.4 ps
    eco: setup rounds 1 to 6, extracted WNS -47.4, -33.6, -13.2, -10.8, -2.6, -1.3 ps
    eco: slew rounds 1 to 3: 1193, 347, 346 pins over their limit, 33 drivers swapped faster
    eco: after setup WNS -1.3 ps, TNS -2 ps, hold WNS 3.2 ps, 788 cells swapped in threshold voltage, routes kept
    eco: nothing to repair in hold_buffers, 5_2_route.odb kept as it is

Sign-off
--------

Its sign-off run took about 33 minutes at -j 8, and the locked limits were compared (lock passes)::

    SIGNOFF OPEN papayo_bwr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed every clock figure, the SLVT share, padding, reserved tracks, scan shift through all 17
chains and the four-state reset check, and failed the clock-layer rule, so the target fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (RTL and flow e59078b)
     - Release 1.2 (RTL ec87c3c, flow bd6f2ce)
   * - Setup at SS, sign-off
     - -93.0 ps, 48 of 29,100 endpoints, TNS -2.39 ns
     - -1.3 ps, 2 of 29,091 endpoints, TNS -2.2 ps (``u_selector.pick_bank[3]`` to ``pick_bank[0]``)
   * - Setup on the global routes / extracted before the ECO
     - -128.5 / -200.3 ps
     - -29.6 / -91.1 ps
   * - Hold at FF, TT, SS
     - +4.0, +10.9, +20.9 ps
     - +3.2, +11.5, +20.0 ps
   * - Signal slew over 0.32 ns at SS, TT, FF
     - 436, 326, 344 pins, worst 0.443 ns
     - 342, 137, 103 pins, worst 0.470 ns
   * - Clock slew at TT
     - 87.8 ps, 128 pins over 60 ps
     - 78.6 ps, 53 pins over 60 ps
   * - ``ctrl_clk`` mean arrival SS, TT, FF
     - 312.5, 250.4, 217.8 ps
     - 284.0, 223.6, 191.9 ps
   * - Flop insertion and skew at SS (scripts/clock_report.tcl)
     - 374.3 ps, 83.0 ps (both fail)
     - 344.2 ps, 73.0 ps (both pass)
   * - Macro insertion, register skew at SS
     - 369.7 ps, 83.0 ps
     - 347.5 ps, 76.2 ps (both pass)
   * - SLVT share
     - 20.0%
     - 15.2%
   * - Clock segments off M6 and M7, padding, reserved tracks
     - 669, 0, 0
     - 616, 0, 0
   * - Static drop VDD, VSS
     - 1.03%, 1.37%
     - 1.03%, 1.37%
   * - Power at TT (workload window)
     - 76.0 mW
     - 75.9 mW (macros 47.5 mW, an estimate)
   * - Cells synthesized (sign-off's count), cell area
     - 100,082; 14,896 um2
     - 101,010; 15,039 um2
   * - Routing, DRC, LVS, scan shift, reset check
     - pass
     - pass (17 chains shift on 6_final.odb)
   * - Testbench, gate-level simulation, coverage, mutants
     - pass
     - pass (16 of 16, 24 of 24; 98.7% lines, 98.1% branches; 30 of 30 and 20 of 20)

The two endpoints that miss are in the pick loop, from the pick register's bank field back into it. Release 1.1's
worst path ran through the same loop with a longer gather. Why this placement reaches the tree with the selector's
loop shorter than release 1.1's was not traced, and nothing in the RTL change points at it.

``make views`` and ``make check-views`` on the final database took 9 min 31 s, beside the sign-off run. All 10 items pass, every port
within 1.2 ps at SS, TT and FF.

The testbench of the layout's clone is that of bd6f2ce, without the three cases of DR-22. The function checks of
a1f32c3, which adds them and changes no RTL, ran on their own (``signoff run --only
lock,design,bench,mutants,coverage`` at -j 3): 5 of 5 pass, 30 of 30 mutants caught, 98.7% of lines and 98.1% of
branches covered.

What was not done
-----------------

The first attempt's placement was not routed, and no run compared the placement of 0.15 with the full
convergence on release 1.1's netlist. Signal slew still misses at 342 pins at SS, clock slew at 53 pins at TT and
the clock-layer rule at 616 segments; no step was aimed at them here. The routed picture is
runs/release-1.2-route.png (scripts/layout_image.tcl at 700 pixels, reduced to 64 colours with ImageMagick), and
the placement by unit runs/release-1.2-units.png (the global-route database).

Seventh ECO round: release-1.2-eco8
-----------------------------------

The ECO of a1f32c3's clone (the flow of bd6f2ce) ran again on release-1.2's detailed route, before its ECO
(5_2_route.pre_eco.odb), with ``ECO_SETUP_ROUNDS=8``, followed by the final stages, ``make signoff``'s sign-off run
and own checks, and ``make views`` and ``make check-views``. Rounds 1 to 6 repeated release-1.2's exactly, and the
seventh met setup, where the loop stops::

    eco: setup round 7, extracted setup WNS 0.2 ps, TNS 0 ps, hold WNS 0.4 ps, 754 cells swapped so far
    eco: after setup WNS 0.2 ps, TNS 0 ps, hold WNS 3.2 ps, 790 cells swapped in threshold voltage, routes kept

Sign-off read setup at SS as +0.17 ps and every other figure as release-1.2's (hold +3.2 ps at FF, signal slew at
342 pins, clock slew 78.6 ps at 53 pins, 75.9 mW). Its verdict was ``SIGNOFF FAIL`` only because the open row for
setup in that clone's list had nothing left under it (slack: "nothing fails under the pending row ... remove the
row"); the row is removed since. The own checks gave the same results as release-1.2's (clock figures pass,
616 clock segments off M6 and M7), and check-views passed 10 of 10, every port within 1.2 ps. cb20a62 makes eight
rounds the default. This run started from release-1.2's routed database, not from a clean checkout.
