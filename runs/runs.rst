Runs
====

One row per run of the flow that decided something. WNS and TNS are setup at the slow corner (SS, 0.63 V,
100 C) with the constraints of the run's commit. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-128
     - 60e2643
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,668
     - synth-depth.rst
   * - synth-96
     - c62da3b
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13,322
     - synth-depth.rst
   * - place-96
     - 864527d
     - detailed placement
     - -48.6
     - -1.52
     - \-
     - \-
     - \-
     - 13,075
     - place-96.rst
   * - cts-grt-first
     - 9b15969
     - global route
     - +1.1 (after the tree)
     - 0
     - -17.1
     - 0
     - \-
     - \-
     - cts-grt-first.rst
   * - place-loop-trial
     - not merged
     - detailed placement
     - -78.1
     - -1.59
     - \-
     - \-
     - \-
     - 12,940
     - place-loop-trial.rst
   * - route-first
     - b8d58d4
     - detailed routing, first iteration only
     - +0.2 (after the tree), -241.7 (global routes)
     - -193.3 (global routes)
     - -14.0 (after the tree), -21.6 (global routes)
     - 0
     - 95,262 (router)
     - \-
     - route-first.rst
   * - synth-unified
     - 5cbbd92
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,728 (17,252 with macros)
     - synth-unified.rst
   * - place-unified
     - baa91f9
     - detailed placement
     - -212.6
     - -19.3
     - \-
     - \-
     - \-
     - 18,015
     - place-unified.rst
   * - place-unified-2
     - 4758b3a, 80e3b6a
     - clock tree and its repair
     - -218.5 (placement), -42.6 (after the tree)
     - -26.2, -2.7
     - -7.1
     - \-
     - \-
     - 18,513 (placement)
     - place-unified.rst
   * - route-frozen
     - 4758b3a, 4544db0
     - global route; detailed route stopped at 30% of its first pass
     - -528.4 (global routes)
     - -873.0 (global routes)
     - -25.3 (global routes)
     - 2,164
     - 91,437 at 30% of the first pass (router)
     - \-
     - route-frozen.rst
   * - route-split
     - 1d2f0b7, 8699fa4
     - GDS and the whole sign-off run, on a detailed route of one pass
     - -106.7 (sign-off, routed), -24.9 (global routes), -0.2 (after the tree)
     - -59.6 (sign-off, routed), -2.1 (global routes)
     - -13.9 (sign-off, FF), -13.5 (global routes)
     - 0
     - 83,493 after pass 0, 32,163 after pass 1 (router); 3,023 shorts (sign-off lvs)
     - 17,518 (after detailed routing, 58% without fill)
     - route-split.rst
   * - route-pads x1b
     - 1d2f0b7 (tree of route-split), eef307f
     - detailed routing, first pass
     - -18.3 (global routes)
     - -2.09 (global routes)
     - -14.5 (global routes)
     - 0
     - 66,931 after pass 0 (router)
     - \-
     - route-pads.rst
   * - route-pads x2
     - 1d2f0b7, eef307f
     - detailed routing, first pass
     - -1.8 (after the tree), -175.9 (global routes, no repair there)
     - -0.004, -82.4
     - +7.8 (after the tree), -7.2 (global routes)
     - 172
     - 71,909 after pass 0 (router)
     - \-
     - route-pads.rst
   * - route-s2
     - 659c70f (RTL), flow of this record
     - detailed routing, two passes (saved)
     - 0.0 (after the tree), -0.8 (global routes, after repair)
     - 0, -0.001
     - +7.9 (after the tree), +8.0 (global routes)
     - 0
     - 78,263 after pass 0, 30,561 after pass 1 (router)
     - \-
     - route-s2.rst
   * - route-s3
     - 18a8900 (AO221 not used; RTL 659c70f)
     - detailed routing, two passes (stopped in the third)
     - -0.3 (after the tree), -75.0 (global routes, repair stopped), -217.8 (global routes without repair)
     - 0, -34.4, -34.3
     - +7.9 (after the tree), -6.3 (global routes without repair)
     - 1 (first run, before its repair), 232 (second run)
     - 67,157 after pass 0, 22,288 after pass 1 (router)
     - 14,485 (synthesis)
     - route-s3.rst
   * - decompose-probe
     - 659c70f synthesis with AO221, split at 150 ps
     - detailed placement (stopped at the tree)
     - -42.9 (placement estimate)
     - -1.45
     - \-
     - \-
     - \-
     - 14,118 (placement)
     - decompose-probe.rst
   * - route-s3-full
     - 18a8900 (AO221 not used; RTL 659c70f), snapshots of 2dafa39
     - GDS and a whole sign-off run (ECO stopped)
     - -386.4 (sign-off, SS)
     - -122.5
     - -14.3 (sign-off, FF)
     - 232 (global routes without repair)
     - 0 after pass 8 (router); sign-off DRC and LVS clean
     - 16,935 (routed)
     - route-s3-full.rst
   * - eco-s3
     - 8ac4142 (ECO on route-s3-full's route)
     - ECO on the routed database: full repair (route stopped), then three rounds of threshold-voltage swaps
     - +4.4 (extracted, second round), -12.2 (first round, 2,868 swaps), -386.3 before
     - 0, -0.02
     - -5.8 (extracted, second round), -14.8 (first round)
     - \-
     - 69,750 at 60% of the reroute's first pass (stopped); swaps keep the route
     - \-
     - eco-s3.rst
   * - route-ao221
     - 4fb12a3 (AO221 mapped and split at 50 ps; RTL 659c70f)
     - clean detailed route after 21 passes (ECO, fill and GDS not ended in the session)
     - -43.0 (placement), +0.5 (after the tree), -8.8 (global routes, after a capped repair), -141.4 (extracted, pass 16)
     - -1.47, 0, -0.016
     - +7.8 (after the tree), +8.0 (global routes), -7.7 (extracted, pass 16)
     - 0
     - 74,763 after pass 0, 4,840 after pass 3, 33 after pass 16, 0 after pass 20 (router)
     - 14,198 (placement)
     - route-ao221.rst
   * - eco-ao221
     - 875cc5f, then 2f3a177 (ECO on route-ao221's clean route)
     - ECO, fill, GDS and sign-off up to LVS (stopped); the fixed swaps through one setup round
     - -142.0 before; +5.1 read by the first round (void, 4,019 nets without wire); -98.5 (extracted, swaps that keep the wires)
     - -56.0 before, -16.5 after
     - -7.7 before, -7.4 after the first round of the fixed stage
     - \-
     - sign-off LVS: 4,019 of 107,825 nets open after the first round
     - \-
     - eco-ao221.rst
   * - route-clkpad
     - 08ece59 (clock cells padded, output ports buffered at their pins)
     - whole sign-off run (FAIL: grid, ir, record; open: slack, clocks, electrical)
     - -128.6 (global routes), -258.5 extracted before the ECO, -167.1 by sign-off
     - -8.17 (global routes), -101.2 extracted, -15.67 by sign-off
     - -13.9 extracted before the ECO, -18.4 at FF by sign-off
     - 150 (first route), 0 after repair
     - router: 0 markers, 50 after the ECO; sign-off DRC, routing and LVS pass
     - 15,355 (sign-off)
     - route-clkpad.rst
   * - cts-roots
     - e56c264 (builder given the root nets)
     - global route (tree step and global route on route-clkpad's placement)
     - -3.2 (global routes); -30.9 with flow/set_rc.tcl's values
     - -0.003; -0.22 with flow/set_rc.tcl's values
     - +8.0
     - 0
     - \-
     - \-
     - cts-roots.rst
   * - route-roots
     - 932bde5 up to global route, ab0326c for the detailed route and ECO, b04722e's final stage
     - two whole sign-off runs (FAIL: slack; open: clocks, electrical; grid and ir pass)
     - -30.9 (global routes), -90.1 extracted before the ECO, -42.0 by sign-off
     - -0.22 (global routes), -9.45 extracted, -1.04 by sign-off
     - +8.0 (global routes), +3.1 at FF by sign-off
     - 0
     - router: 0 markers after 20 passes (1 h 33 min), 0 after the ECO; sign-off DRC, routing and LVS pass
     - 14,896 (sign-off)
     - route-roots.rst
   * - grt-sdc
     - b04722e (wires estimated before the SDC is read)
     - global route, on route-roots' placement, 3 and 4 threads
     - -74.1 (global routes)
     - -1.24
     - +8.0
     - 0
     - \-
     - \-
     - route-roots.rst
   * - grt-span
     - 587a737 (gate groups at most 30 um wide)
     - global route, on route-roots' placement, 3 and 4 threads
     - -33.0 (global routes)
     - -0.19
     - +8.0
     - 0
     - \-
     - \-
     - route-roots.rst
   * - route-span
     - 587a737 (gate groups at most 30 um wide), detailed route of grt-span
     - detailed route (not taken through the ECO or sign-off)
     - -33.0 (global routes), -87.5 extracted before the ECO
     - -0.19 (global routes), -7.38 extracted
     - +8.0 (global routes), -0.3 extracted
     - 0
     - router: 0 markers after 17 passes (1 h 38 min, 42.6 GB)
     - \-
     - route-roots.rst
   * - release-a
     - 21e0912 (all of the above and scan_en leaves of at most 32 loads), clean checkout, ``make signoff``
     - detailed route, stopped 25 minutes in
     - -160.2 (global routes)
     - -9.52
     - +4.6
     - not kept
     - \-
     - \-
     - release.rst
   * - grt-slew
     - 4df3b70 (slew step after the global-route repair), on route-span's tree database, 4 threads
     - global route
     - -126.4 (global routes; -32.8 before the step)
     - -13.63
     - +8.0
     - 0
     - \-
     - \-
     - release.rst
   * - release
     - c192789 (route-span's flow, four ECO swap rounds), clone of 4df3b70 fast-forwarded before global routing's hook
     - sign-off, own checks, views (``make signoff`` 3 h 22 min)
     - -25.6 by sign-off; -33.0 global routes, -87.5 extracted before the ECO
     - -0.29
     - +3.3 (FF)
     - 0
     - router: 0 markers after 17 passes (1 h 13 min, 42.3 GB); sign-off DRC, LVS and routing pass
     - 14,926
     - release.rst
   * - release-1.1
     - e59078b (RTL of DR-18 to DR-21, six ECO swap rounds), clean clone with the locked limits beside it
     - sign-off, own checks, views (``make signoff`` 3 h 50 min)
     - -93.0 by sign-off; -128.5 global routes, -200.3 extracted before the ECO
     - -2.39
     - +4.0 (FF)
     - 1 (M4, after ten extra iterations)
     - router: 0 markers after 14 passes (1 h 13 min, 42.5 GB); sign-off DRC, LVS and routing pass
     - 14,896
     - release-1.1.rst
   * - release-1.2-a
     - ec87c3c (RTL of DR-22), clean clone with the locked limits beside it
     - clock tree; stopped in the global route
     - -884.5 at placement, -374.4 after the tree
     - -290.5 (after the tree)
     - +7.5 (after the tree)
     - \-
     - \-
     - \-
     - release-1.2.rst
   * - release-1.2
     - bd6f2ce (global placement stops at an overflow of 0.15), clean clone with the locked limits beside it
     - sign-off, own checks, views (``make signoff`` 3 h 48 min)
     - -1.3 by sign-off; -29.6 global routes, -91.1 extracted before the ECO
     - -0.002
     - +3.2 (FF)
     - 0 (after ten extra iterations)
     - router: 0 markers after 14 passes (1 h 23 min, 42.4 GB); sign-off DRC, LVS and routing pass
     - 15,039
     - release-1.2.rst
   * - release-1.2-eco8
     - cb20a62's ECO (eight setup rounds) on release-1.2's detailed route
     - sign-off, own checks, views
     - +0.17 by sign-off; +0.2 extracted after the seventh round
     - 0
     - +3.2 (FF)
     - 0
     - release-1.2's route kept; sign-off DRC, LVS and routing pass
     - 15,039
     - release-1.2.rst
