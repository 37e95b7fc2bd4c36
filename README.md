# Papayo-BWR

Papayo-BWR is the partition bandwidth regulator of one DDR5 channel. It takes one 64-byte request per cycle
from the mesh, stamps it with a virtual finish time for its partition (64 partitions), holds it in a window of
64 read and 32 write entries, and issues one request per cycle to the channel's command sequencer in QoS order:
partitions below their minimum first, then row hits, then virtual time, with partitions over a hard maximum
gated and those over a soft maximum demoted. Accounting keeps per-partition window counters and 44-bit read
and write usage monitors with capture, and software reaches strides, limits and monitors through an AHB-Lite
port on the 250 MHz fabric clock. The block is built flat in ASAP7 at 800 MHz with eight fakeregfile macros.

The specification is doc/plan.rst (design, derivations, floorplan and clocking) and doc/interface.rst (ports,
registers, timing, resets, ordering). doc/design_review.rst answers the review findings.

![Placement by unit, 226.4 x 141.5 um, release-1.2 run](runs/release-1.2-units.png)

The picture is the global-route database of run release-1.2 (commit bd6f2ce, runs/release-1.2.rst), drawn by
scripts/unit_cells.tcl and scripts/unit_picture.py: window blue, accounting green, ingress orange, register
control purple, selector red, macros dark grey (four in the northeast corner, four in the southeast), ports black
on the north, south and west edges, and the ctrl_clk trunk from the southwest corner in red. The routed layout of
the same run is runs/release-1.2-route.png.

## Release 1.2

The design is **not signed off**. Release 1.2 is run release-1.2 (runs/release-1.2.rst): a clean clone of commit
bd6f2ce, with the locked limits beside it, ran `make signoff` and then `make views` and `make check-views`. The
commit holds the RTL of ec87c3c, which releases gated requests when partitions paused together fill a direction
(DR-22, doc/design_review.rst), and a global placement that stops at an overflow of 0.15. `make signoff` took
3 h 48 min (42.4 GB peak in the detailed route), and its sign-off run ended:

    SIGNOFF OPEN papayo_bwr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The target itself failed (exit status 2), since the own clock-layer rule fails. Every other own check passed,
including ctrl_clk insertion and skew. Setup at SS misses by 1.3 ps at 2 endpoints in the pick loop, after six ECO
swap rounds that gained in every round. Signal slew misses at 342 pins (SS) and clock slew at 53 pins (TT). Later
commits change the testbench (the three cases of DR-22), documents and run records only. Their function checks ran
on their own at a1f32c3 (`signoff run --only lock,design,bench,mutants,coverage`: 5 of 5 pass, every mutant
caught). `make check-views` passed all 10 items on the run's views, every port within 1.2 ps at SS, TT and FF.

A seventh ECO round on release-1.2's routed database (run release-1.2-eco8, the ECO of cb20a62) met setup: +0.17 ps at
SS by sign-off, every other figure unchanged. Its sign-off run ended `SIGNOFF FAIL` only on the stale open row for
setup, removed since, so with today's list it would read `SIGNOFF OPEN` on clocks and electrical. That run started
from release-1.2's detailed route, not from a clean checkout.

The first layout of ec87c3c was stopped after its clock tree at -374.4 ps. Its global placement had diverged in
its last phase, and bd6f2ce stops placement before that point (runs/release-1.2.rst).

| Target (the specification's) | Limit | Release 1.2 | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | +0.17 ps by sign-off with seven ECO rounds (release-1.2-eco8); -1.3 ps with six (release-1.2, 2 of 29,091 endpoints); -29.6 ps on the global routes, -91.1 ps extracted before the ECO | release-1.2-eco8, cb20a62; release-1.2, bd6f2ce |
| Hold, 10 ps uncertainty | WNS >= 0 | +3.2 ps at FF, +11.5 ps at TT, +20.0 ps at SS (func and shift) | release-1.2, ec87c3c/bd6f2ce |
| Signal slew | 0.32 ns | 342 pins over at SS (137 TT, 103 FF), worst 0.470 ns | release-1.2, ec87c3c/bd6f2ce |
| Clock slew at TT | 60 ps | 78.6 ps, 53 of 13,976 clock pins over | release-1.2, ec87c3c/bd6f2ce |
| Port budgets | constrained | sdc, constrained and exceptions pass; port registers within 23.6 ps of the mean arrival | release-1.2, ec87c3c/bd6f2ce |
| ctrl_clk insertion / skew at SS | 350 ps / 80 ps | flops 344.2 ps, skew 73.0 ps; macros 347.5 ps, register skew 76.2 ps (all pass, scripts/clock_report.tcl) | release-1.2, ec87c3c/bd6f2ce |
| SLVT share | at most 35% | 15.2% | release-1.2, ec87c3c/bd6f2ce |
| Static IR drop per rail, 1.5 mW per macro | 3% | 1.03% VDD at u_desc_rd0, 1.37% VSS at u_desc_wr0 (estimate near the macros) | release-1.2, ec87c3c/bd6f2ce |
| Power (TT, workload window) | reported | 75.9 mW (macros 47.5 mW, estimate) | release-1.2, ec87c3c/bd6f2ce |
| Outline | at most 32,027 um2 | 226.368 x 141.480 um = 32,027 um2 | release-1.2, ec87c3c/bd6f2ce |
| Starting utilization | 52% | 52.4% at placement | release-1.2, ec87c3c/bd6f2ce |
| Accept and issue throughput | 51.2 GB/s | 51.2 and 51.2 GB/s on the testbench's workload: partitions 0 to 7, all 32 banks, four rows a bank, a request every cycle with 40% writes, credits back within two cycles | release-1.2, ec87c3c/bd6f2ce; a1f32c3 |
| Latency from an empty window | 7 cycles | 7 cycles | release-1.2, ec87c3c/bd6f2ce; a1f32c3 |
| Size | about 50,000 cells | 101,010 synthesized (the plan corrects its size to about 100,000 at 96 entries) | release-1.2, ec87c3c/bd6f2ce |
| Routing | no overflow, no violation | 0 overflow on the global routes after ten extra iterations; 0 router markers after 14 passes; sign-off routing passes | release-1.2, ec87c3c/bd6f2ce |
| DRC and LVS | no error beyond a stock block's | pass | release-1.2, ec87c3c/bd6f2ce |
| Rule report: clock trunk, padding, reserved tracks | 0, 0, 0 | 616, 0, 0 | release-1.2, ec87c3c/bd6f2ce |
| Scan shift, four-state reset | every chain; no unknown control output | all 17 chains shift on 6_final.odb; reset check passes on the RTL and 6_final.v | release-1.2, ec87c3c/bd6f2ce |
| Testbench, coverage, mutants | pass; 90%; 85% and 70% | bench 16 of 16, gate-level 24 of 24 (release-1.2); at a1f32c3 bench 16 of 16, 98.7% lines and 98.1% branches, mutants 30 of 30 and 20 of 20 | release-1.2, ec87c3c/bd6f2ce; a1f32c3 |
| Views | usable | check-views 10 of 10 | release-1.2, ec87c3c/bd6f2ce |

Figures near the macros rest on the fakeregfiles' typical-only Liberty and are estimates.

## Earlier runs

Release 1.1 (runs/release-1.1.rst) was a clean clone of e59078b, the RTL of DR-18 to DR-21 with six ECO setup
rounds. It ended `SIGNOFF OPEN` with 25 passed: setup -93.0 ps at SS (48 endpoints, TNS -2.39 ns; -128.5 ps on the
global routes, which kept one overflow after ten extra iterations), hold +4.0 ps at FF, signal slew at 436 pins
(SS), clock slew 87.8 ps at 128 pins, flop insertion 374.3 ps and skew 83.0 ps, macro insertion 369.7 ps (all
four clock figures fail), 669 clock segments off M6 and M7, 76.0 mW, and 10 of 10 view checks. Its figures are
worse than release 1.0's in setup, slew, clock slew, insertion and skew. What made them worse was not traced.

Release 1.0 (runs/release.rst) was the same flow with four ECO rounds (c192789) on the RTL of 659c70f, before the
fixes of DR-18 to DR-21. It ended `SIGNOFF OPEN` with 24 passed (the lock not compared) and setup -25.6 ps at SS
(-33.0 ps on the global routes), signal slew at 359 pins, clock slew 74.8 ps at 58 pins, flop insertion 349.6 ps and
skew 78.0 ps (pass), macro insertion 352.0 ps and register skew 80.4 ps (fail), and 660 clock segments off M6 and
M7. Its clone had been fast-forwarded during global routing, so it was not a run from a clean checkout of its commit.

Before the release run, the latest whole run was route-roots (runs/route-roots.rst): the netlist of the
frozen RTL (659c70f), the flow of 932bde5 up to global routing (clock tree built from its two root nets, wire
estimates fitted to the extraction), the detailed route and ECO of ab0326c, and the final stage of b04722e. Its
detailed route was clean after 20 passes in 1 h 33 min at 12 threads (41.5 GB peak); `make gds` from the global
routes took 2 h 14 min (44.7 GB peak), and the whole `signoff run --record` 32.4 minutes at -j 12. It ended:

    SIGNOFF FAIL papayo_bwr (not signed off): 23 passed; failed: grid, ir, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

grid, ir and the hold items of slack failed only on pending rows with nothing left under them, which are removed
since. What misses, by sign-off: setup at SS by 42.0 ps on the pick loop (86 endpoints); signal slew at 275 pins
(SS), on three scan_en leaf nets and on long nets behind placement buffers; clock slew at TT, 149.2 ps at 521 pins,
where a clock-gate clone drives flops spread over up to 134 um. The own checks miss ctrl_clk insertion (353.7 ps
against 350), skew (88.1 ps against 80) and the clock-layer rule (662 segments); SLVT share, padding, reserved
tracks, scan shift, the reset check and the supply-short check pass, and `make check-views` passes all 10 items.
Hold, the static drop (1.03% VDD, 1.36% VSS), DRC, LVS and routing pass.

Since that run, and not yet routed: commit 587a737 cuts each clock gate's flops into groups at most 30 um wide (on
route-roots' placement: clock pins over 60 ps on the estimate from 1,554 to 231, global route -33.0 ps with no
overflow), flow/scan_enable_tree.tcl cuts scan_en leaves to 32 loads, post_cts.tcl ties the port buffers' supplies
before marking them, and the tree step and global route estimate wires before the SDC is read (b04722e). The tree
of 587a737 routed clean after 17 passes in 1 h 38 min and read -87.5 ps of setup and -0.3 ps of hold extracted
before its ECO (route-roots: -90.1 ps and -1.4 ps); its ECO, GDS and sign-off have not run (runs/route-roots.rst).

Earlier runs (runs/runs.rst): route-clkpad (08ece59) routed clean in 2 h 45 min and read -167.1 ps by sign-off;
route-ao221 and route-s3-full before it -98.5 ps (flow's extraction, after swaps) and -386.4 ps. The ECO's
threshold-voltage swaps are replayed on the routed database in a session of their own, since swaps made with the
global routes loaded dropped wires (runs/eco-ao221.rst).

The route-roots figures, kept for comparison:

| Target (the specification's) | Limit | route-roots | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | -42.0 ps by sign-off (86 endpoints, TNS -1.04 ns) after the ECO's threshold-voltage swaps, -90.1 ps extracted before them, -30.9 ps on the global routes | route-roots, 932bde5/ab0326c/b04722e |
| Hold at FF, 10 ps uncertainty | WNS >= 0 | +3.1 ps at FF, +6.7 ps at TT and SS by sign-off (func and shift) | route-roots, 932bde5/ab0326c/b04722e |
| Signal slew | 0.32 ns | 275 pins over at SS (200 TT, 230 FF), worst 0.498 ns | route-roots, 932bde5/ab0326c/b04722e |
| Clock slew at TT | 60 ps | 149.2 ps, 521 of 13,974 clock pins over | route-roots, 932bde5/ab0326c/b04722e |
| Port budgets: mesh 500 ps, sequencer 440 ps, AHB 1.8 ns | constrained | sdc, constrained and exceptions pass | route-roots, 932bde5/ab0326c/b04722e |
| ctrl_clk insertion delay / skew at SS | 350 ps / 80 ps | 353.7 ps (macros 355.7 ps) and 88.1 ps skew on route-roots' final database (scripts/clock_report.tcl, extracted); route-clkpad 426.6 ps and 73.1 ps | route-roots, 932bde5/ab0326c/b04722e |
| SLVT share | at most 35% of cells | 17.9% on route-roots' final database | route-roots, 932bde5/ab0326c/b04722e |
| Static IR drop per rail, 1.5 mW per macro | 3% | 1.03% VDD at u_desc_rd0, 1.36% VSS at u_desc_wr0 by sign-off (estimate near the macros) | route-roots, 932bde5/ab0326c/b04722e |
| Outline | at most 32,027 um2, aspect 1.6 | 226.368 x 141.480 um = 32,027 um2, aspect 1.600 | route-s2 |
| Starting utilization | 52% | 51.6% at the start of placement (route-s3); 51.2% with AO221 (route-s2, floorplan check 8 of 8 on 3_place.odb) | route-s3, 18a8900; route-s2, 659c70f |
| Accept and issue throughput | 51.2 GB/s | 51.2 and 51.2 GB/s (testbench workload, in route-roots' whole sign-off run) | route-roots, 659c70f |
| Latency from an empty window | 7 cycles | 7 cycles | 6c48099 |
| Size | about 50,000 cells | 99,803 cells synthesized (sign-off's synth_cells; not met, the plan corrects its size to about 100,000 at 96 entries) | route-roots, 659c70f |
| Routing on M2 to M7 | no overflow, no violation | global routes: 0 overflow; detailed router: 0 markers after 20 passes (1 h 33 min at 12 threads, 41.5 GB), 0 after the ECO's reroute; sign-off's routing check passes | route-roots, 932bde5/ab0326c/b04722e |
| DRC and LVS | no error beyond a stock block's | DRC: nothing beyond a stock block's 16 rule classes in the deck's 69 of 345 windows (258 rules); LVS: no short and no open (metal traced to the cells' pins, since the kit has no LVS deck) | route-roots, 932bde5/ab0326c/b04722e |
| Rule report: clock trunk off M6/M7, unpadded cells, shapes on reserved tracks | 0, 0, 0 | 662, 0, 0 on route-roots' final database | route-roots, 932bde5/ab0326c/b04722e |
| Scan shift, four-state reset | every chain; no unknown control output | all 17 chains shift on 6_final.odb; the four-state check passes on the RTL and on 6_final.v | route-roots, 932bde5/ab0326c/b04722e |
| Testbench | pass | 16 of 16 bench items on the RTL, and gate-level simulation (24 of 24 items) on the synthesized and final netlists, in route-roots' whole sign-off run | route-roots, 659c70f |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.4% branches; mutants 30 of 30 and 20 of 20, in route-roots' whole sign-off run | route-roots, 659c70f |

Figures in the table come from the runs recorded in runs/ (runs/runs.rst has the table of runs). Figures near the
macros rest on the fakeregfiles' typical-only Liberty and are estimates.

## RTL freeze

The RTL was first frozen at commit 4758b3a and again at 1d2f0b7 (runs/route-frozen.rst gives the reason). It
changed after that freeze for two review findings, each shown by a directed case: DR-16 (a stale last finish read
as ahead of ``vnow``, case stale_last_finish) and DR-17 (a fabric reset in the middle of a register access, case
fab_reset_write). The RTL was frozen again at commit 659c70f, with the outline of 226.368 by 141.48 um, now a locked
goal (die_area_um2 at most 32,027). From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. It changed twice since, each time for faults shown by simulation
through the ports, each with a directed case that fails on the RTL before it: at e59078b for DR-18 to DR-21, and at
ec87c3c for DR-22 (gated requests of partitions paused together held the mesh port shut).

## Building and testing

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7 from `$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout,
Tcl and GNU make.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through detailed placement in build/ci-flow (global placement without its timing- and routability-driven passes), then `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish`, `make gds` | Flow stages into build/flow, each database saved; up to the clock tree on 8 threads, routing and finishing on 12. The detailed route also saves itself after each pass (build/flow/drt_snapshots/drt_iterN.odb) |
| `QT_QPA_PLATFORM=offscreen CHECK_ODB=DB IMAGE=PNG openroad -no_init -exit scripts/layout_image.tcl` | Picture of a database (cells, macros, wires, pins), as runs/route-s3-full.png; without a display the GUI needs the offscreen platform |
| `$PYTHON_EXE scripts/congestion_map.py REPORT W H PNG` | Map of the overflow in a global-route congestion report, as runs/route-frozen-congestion.png |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | Picture of a GDS by layer; it ran on the GDS of run route-split, where its default layers (M4 to M7) wash out into one colour, so the README shows scripts/layout_image.tcl's picture |
| `make synth-units` | Cells per unit, with the hierarchy kept |
| `CHECK_ODB=DB CELLS_OUT=TSV openroad -no_init -exit scripts/unit_cells.tcl`, then `python3 scripts/unit_picture.py TSV PNG` | Placement picture with cells coloured by unit, as runs/route-s2-units.png |
| `openroad -python -no_splash -exit scripts/check_supply_shorts.py DB` | Any contact between VDD and VSS shapes on any layer, on a database before signal routing |
| `make check-reset`, `check-scan`, `check-clock`, `check-rules` | The project's own checks (four-state reset, scan shift, clock insertion and skew with the SLVT share, the manufacturability rule report) |
| `make eco` | The timing ECO round on the detailed route (flow/eco.tcl): extraction, then, where setup or hold fails, threshold-voltage swaps that keep every outline and pin, so the route stays as it is (setup by repair_timing's vt_swap move, hold by slowing cells whose setup paths keep 30 ps). A second step (`ECO_MODE=hold_buffers`) puts delay cells at the hold endpoints that no swap mended, including input-port endpoints timed as sign-off times them one corner at a time, and routes the nets they split; nets named by router markers after that route are routed again, and markers that remain withdraw the step. `ECO_MODE=reroute` runs the full repair with a detailed route instead, which reroutes the whole block (runs/eco-s3.rst). `make gds` and `make finish` run it first |
| `SAMPLE_ODB=DB SAMPLE_BOX="x0 y0 x1 y1" SAMPLE_OUT=DIR openroad -no_init -exit scripts/route_sample.tcl` | Global and detailed route of one window of a placed database, with optional changes in SAMPLE_VARIANT; `MARK_ODB=DIR/sample.odb MARK_RPT=DIR/drc.rpt openroad -no_init -exit scripts/route_marker_cells.tcl` counts its markers by master |
| `FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit tests/eco_swap_masters.tcl` | The ECO's swap procedures against the platform LEFs (threshold-voltage swaps keep pins, drive changes do not, and each step goes the right way); `ECO_SCRIPT=tests/cases/eco_swap_wrong_direction.tcl` feeds it a bad copy, which fails |
| `RC_ODB=DB [RC_OUT=TSV] openroad -no_init -no_splash -exit scripts/rc_correlation.tcl` | Probe: each signal net's detailed wire charged with the platform's estimate values against the flow's extraction of the same wire (runs/eco-ao221.rst), its table with the length on each layer and the vias on each cut; on a database without detailed wires (5_1_grt.odb) it fails, exit 1 |
| `ECO_TEST_ODB=DB openroad -no_init -no_splash -exit tests/eco_apply_wires.tcl` | flow/eco_apply.tcl on a routed database: ten threshold-voltage swaps keep every wire and the database is written, and a database with one destroyed wire is refused; `ECO_APPLY_SCRIPT=tests/cases/eco_apply_no_wire_check.tcl` feeds it a copy without the wire check, which fails (2 items, exit 1). Last run on route-ao221's routed database before its ECO; that database is not kept |
| `CTS_VARIANT=base\|roots CTS_VARIANT_ODB=OUT make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/cts_variant.tcl` | The clock tree of build/flow/3_place.odb with the builder finding the clock nets itself or given the root nets, with post_cts.tcl's macro pins and SLVT swap and no repair; scripts/clock_report.tcl then reads the database (runs/cts-roots.rst gives the full command) |
| `GRT_ODB=DB ROUTE_ODB=DB [PATHS=20] [COMPARE_OUT=TSV] openroad -no_init -no_splash -exit -threads 3 scripts/path_compare.tcl` | Probe: the worst SS paths stage by stage on the global routes (rebuilt from the stored guides) against the extracted detailed route, with lengths per layer; fails on a database without detailed wires |
| `$PYTHON_EXE scripts/rc_fit.py TSV` | Per-layer wire and via values fitted by non-negative least squares to rc_correlation's table (RC_OUT); fails on a table with a column missing (tests/cases/rc_fit_missing_column.tsv) |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run signoff/papayo_bwr.toml` and the own checks; fails when either fails |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, netlists, one SPEF and a late and an early Liberty model for each of SS, TT and FF (each corner in a session of its own), SDC, and a note of what rests on estimates |
| `make check-views` | The views against the routed block: pin edges and layers, M9 supplies, reserved tracks, and port setup on the late and hold on the early model within 5 ps. On route-roots' views all 10 items pass, every port within 1.2 ps at SS, TT and FF (route-clkpad's within 1.1 ps) (route-s3-full's failed 6 at `mesh_req_ready`, before the output ports were buffered at their pins) |

A clean clone of cb20a62 passed `.ci/run` (`make test`) in 1,268 s (21.1 minutes) on this machine with an empty HOME, beside a sign-off run. `make test`
passed in 1,001 s (16.7 minutes) in the landing CI of commit 67edf78, and in 1,954 s at e35d11d,
against the 20 minutes CI aims at (77 minutes at 21e88ad, before global placement in CI left out its timing- and
routability-driven passes and the function checks moved beside the flow). The landing CI of 67edf78 is thus inside
the aim. On this machine synthesis alone took about 17.5 minutes, 12.7 of them in one ABC run over the flat
netlist (synthesis log of the netlist of run route-ao221); the function checks (lock, design, bench, mutants and
coverage, with no exclusions) run beside the flow. A clean clone of d40186e (AO221 mapped) passed `make test` in
41:45 on this machine with a detailed route and an ECO running beside it.

The SDCs source /opt/signoff/sdc.tcl, the sign-off tool's procedure that sets port budgets against the built
clock tree, so a user of the constraints needs that file too.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/macros/ holds the project's models of the fakeregfile macros |
| model/ | The cycle-level reference model the testbench compares against |
| tb/ | The self-checking testbench (twelve runs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and hook scripts (floorplan, power grid, scan, padding, clock tree, routing) |
| scripts/ | The project's own checks |
| tests/ | Benches of the own checks, and bad inputs in tests/cases/ |
| signoff/ | The sign-off configuration, the locked limits and the list of open items |
| doc/ | Specification, interface and design review |
| runs/ | Run records and the table of runs |

## Known weaknesses

- Setup is met by 0.17 ps only (release-1.2-eco8, seven swap rounds); release-1.2 itself, with six, missed by
  1.3 ps at two endpoints of the pick loop. No clean-checkout run of cb20a62 has been made.
- Clock slew at TT is 78.6 ps at 53 pins, signal slew misses at 342 pins at SS (worst 0.470 ns), and the clock
  trunk leaves M6 and M7 in 616 segments on release-1.2.
- Global placement is sensitive to small netlist changes. On the first layout of ec87c3c its last phase diverged
  (wire length up 73% in 90 iterations), and the placement stop at an overflow of 0.15 (bd6f2ce) was set from that
  one log. Release 1.1's worse setup (-93.0 ps against 1.0's -25.6 ps) was not traced to a cause.
- A direction that fills with gated requests releases one or two of them (doc/interface.rst, Release of gated
  requests), so a paused partition, or one whose maximum was lowered below its count, can exceed its hard maximum
  by up to two requests per direction each time that happens. With a mesh that obeys ``mesh_req_throttle`` it
  takes limit writes that gate requests already queued. A mesh that ignores the bit of a paused partition gets up
  to two of its requests issued for every refill. In the directed case paused_refill the checks of the first fill
  and of the drain after MBW_MAX is restored were not seen to fail on a bad input, and each walk pauses one
  partition at a time.
- A master that leaves reset before the block's fabric logic (two ``fab_clk`` edges after ``fab_rst_n`` rises) can
  have its first address phase see HREADY high while the slave is still in reset; that transfer is not taken and
  ends with OKAY (doc/interface.rst, Fabric reset alone).
- Why scan_en leaves of at most 32 loads (90e9413) took global-route setup from -33.0 to -160.2 ps was not traced;
  the change was reverted. The slew step of 4df3b70 detoured nets in its incremental global routes (-126.4 ps) and
  was reverted.
- A whole flow barely fits a session: `make signoff` from a clean checkout took 3 h 48 min on release-1.2
  (detailed route 1 h 23 min at 42.4 GB of the machine's 48, ECO about 38 minutes, sign-off 33 minutes), and
  `make views` with `make check-views` another 9.5 minutes.
- The ECO swaps threshold voltages only, and the long nets behind SLVT placement buffers that break the slew limit
  need buffering, which the ECO does not do without rerouting. Router markers left by its hold step are routed
  once more and otherwise withdraw the hold step (flow/eco.tcl); that path has not been exercised, since no hold
  step so far left any.
- The final stage's hook (flow/pre_final_report.tcl) is no make prerequisite of the final stage: a change to it
  is only picked up by running `$(ORFS) do-6_report` or from an empty build folder.
- Across directions, virtual-time order holds only to within the behind flag (doc/plan.rst, Selection and
  levels): a write with an earlier finish time can follow reads with later ones until ``vnow`` passes it.
- The DR-17 case (fab_reset_write) passes on the RTL before the fix as well, because the hazard needs a
  synchronizer to resolve a cycle late, which a simulation without delays never does.
- The Liberty models of `make views` carry no derates, and the top must read the early model for hold with
  `read_liberty -min` (doc/integration.rst).
- Gate-level runs skip the outputs for three cycles after each reset falls.
- The pair_order case no longer parks demoted entries of partition 63 under full rounds, so level 0 under full
  rounds is not exercised there.
- scripts/check_floorplan.tcl reads a placed database. Run on 6_final.odb, its padding and scan items fail, since
  fillers take every free site and hold buffers sit in the chains.
- improve_placement is off (ENABLE_DPO = 0), since it broke the padding rule on two cells.
- The drop and timing figures near the macros rest on the fakeregfiles' typical-only Liberty and are estimates.
