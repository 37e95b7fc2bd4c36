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

![Placement by unit, 226.4 x 141.5 um, run route-s3](runs/route-s3-units.png)

The picture is the clock-tree database of run route-s3 (netlist of commit 18a8900, RTL of 659c70f), which run
route-s3-full routed clean, drawn by scripts/unit_cells.tcl and scripts/unit_picture.py: window blue, accounting
green, ingress orange, register control purple, selector red, macros dark grey (ingress in the northeast corner,
accounting in the southeast), ports black on the north, south and west edges, and the ctrl_clk trunk from the
southwest corner in red.

## Status

The design is **not signed off**. Run route-s3-full (runs/route-s3-full.rst) gave the first clean detailed
route of the frozen RTL (659c70f), with the flow of commit 18a8900 (AO221 not used) and the route snapshots of
2dafa39: the router left no marker after nine passes, in 2 h 21 min at 12 threads with a 41.6 GB peak. Its whole
`signoff run` (57 minutes at -j 8) judged the first GDS of a clean route and ended `SIGNOFF FAIL papayo_bwr (not
signed off): 20 passed; failed: gatesim, routing, ir, drc, lvs, slack, electrical, record; open: clocks`:

- Passing now: lock, size, structure, design, placement, crossings, grid, equiv, bench, coverage, mutants (30 of
  30 and 20 of 20), macros, parasitics, corners, power (76.7 mW), exceptions, constrained, sdc, rtl and goals;
  LVS, gate-level simulation, routing, DRC beyond a stock block's rule classes and the static drop (1.03% and
  1.37%) pass their items too, and failed only because their pending rows had nothing left under them (the rows
  are gone).
- Failing: setup at SS, -386.4 ps on the pick loop and the window's read entries (2,325 endpoints), and -27.8 ps
  at TT, since this route had no repair on its global routes and its ECO was stopped for time; hold, -14.3 ps at
  FF and -7.0 ps at TT on scan hops between window entries; 2,564 pins over the 0.32 ns slew limit at SS, worst
  at a window entry's clock-gate clone; clock slew at TT, 91.9 ps against 60 ps at 69 pins (open); and the
  record, since runs/signoff.csv still holds route-split's cell area, setup slack and wire length.
- Own checks on 6_final.odb: scan shift through all 17 chains and the four-state reset check pass, SLVT 13.0%,
  skew 74.7 ps; ctrl_clk insertion is 404.1 ps against 350 ps, and the clock trunk leaves M6 and M7 in 1,961
  segments where its global routes overflowed M6. Reserved tracks and padding pass.

Since that run, the ECO stage swaps threshold voltages instead of a full repair, because its full repair made
the router reroute the whole block (runs/eco-s3.rst). Its swaps, made with the global routes loaded, dropped the
wires of the nets on each swapped cell: eco-s3's database had 7,374 signal nets without a wire, so its +4.4 ps of
setup and -5.8 ps of hold are void (runs/eco-ao221.rst). The verdict above stands for the design.

Run route-ao221 (runs/route-ao221.rst) is the flow of 4fb12a3, whose stages up to routing this commit still has: AO221 mapped again and split
by flow/decompose.tcl wherever it has 50 ps of slack, and a repair on the global routes capped at 400
iterations. It read -43.0 ps at the placement estimate (route-s3: -124.0 ps) and -8.8 ps on the global routes
after a 14-minute repair (route-s3: -75 ps after 60 minutes), with no overflow. Its detailed route converges
more slowly than route-s3-full's (4,840 markers after pass 3 against 812) and stood at 33 markers after pass 16,
3 h 22 min in, all but one in a patch of about 16 by 9 um near the middle of the die, and it ended clean after pass 20,
3 h 47 min in, with a 42.5 GB peak. On extracted wires pass 16 read -141.4 ps of setup and -7.7 ps of hold,
before any ECO. The clean route read -142.0 ps before its ECO. That ECO (flow/eco.tcl of 875cc5f) read +5.1 ps,
but sign-off's LVS then found 4,019 of 107,825 nets open: the swaps had dropped their wires, and the whole run was
stopped with no record. Commit 2f3a177 replays the swap list on the routed database in a session of its own
(flow/eco_apply.tcl), which refuses a database with a net lacking its wire; the same swaps, applied that way and
extracted, read -98.5 ps of setup (TNS -17.6 ns) and +0.8 ps of hold, and the committed stage's first round read
-98.5 ps and -7.4 ps. Its later rounds and its hold step had not ended when the machine that held the route was
shut down, so the fixed stage has not run to its end on the whole block (runs/eco-ao221.rst). `make grt` from the
committed files repeated the global-route figures exactly on a new machine (92.8 minutes).

Run route-clkpad (runs/route-clkpad.rst, flow of 08ece59) padded the clock buffers and gates and buffered 79
output ports at their pins. Its detailed route was clean after 33 passes in 2 h 45 min at 12 threads (43.7 GB), but
the tail again stalled at the tree's root point, and the clean route read -258.5 ps of setup and -13.9 ps of hold on
extraction before its ECO, -167.1 ps after the ECO's two setup rounds. Its whole `signoff run --record` (31.7
minutes at -j 12) ended `SIGNOFF FAIL papayo_bwr (not signed off): 23 passed; failed: grid, ir, record; open: slack,
clocks, electrical`: DRC, LVS and routing pass, setup misses by 167.1 ps and hold by 18.4 ps at FF on scan inputs,
and grid and drop failed on the supply pins of the new port buffers (fixed in a32fbcf, not yet through sign-off).
It is the latest whole run, and runs/signoff.csv holds its figures. `make grt` of 932bde5 from an empty folder
(51.7 minutes) read -30.9 ps, TNS -0.22 ns and hold +8.0 ps on the global routes with the root-net tree and the
fitted wire values (runs/cts-roots.rst); its detailed route has not run. The cause of the clock-cell piles is that the
tree builder built a tree of three BUFx12f under each of the 448 clock gates and 88 delay buffers to balance them
(runs/cts-roots.rst). Commit e56c264 gives the builder the two root nets alone: on the same placement the tree has
1,811 fewer cells, the insertion estimate falls by 36.5 ps, and the global routes read -3.2 ps with no overflow. It
has not been routed in detail yet. scripts/path_compare.tcl and scripts/rc_fit.py found the loss between global and
detailed routes in the estimate's values per um, not in the routes: the extraction charges 1.10 to 1.34 times the
platform's capacitance per um on M2 to M7. flow/set_rc.tcl holds the fitted values.

signoff/pending lists every miss with its figure.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | -167.1 ps by sign-off (641 endpoints, TNS -15.67 ns) after the ECO's threshold-voltage swaps, -258.5 ps extracted before them, -128.6 ps on the global routes; the tree without the gates' buffer trees read -3.2 ps on the global routes, -30.9 ps with the fitted wire values (not routed) | route-clkpad, 08ece59; cts-roots, e56c264 and 1f34315 |
| Hold at FF, 10 ps uncertainty | WNS >= 0 | -18.4 ps at FF (9 endpoints) and -5.1 ps at TT (4) by sign-off, from scan_in ports to the first flop of a chain, after the ECO's swaps and 8 delay cells | route-clkpad, 08ece59 |
| Port budgets: mesh 500 ps, sequencer 440 ps, AHB 1.8 ns | constrained | sdc, constrained and exceptions pass in route-s3-full's whole run | route-s3-full |
| ctrl_clk insertion delay / skew at SS | 350 ps / 80 ps | 426.6 ps and 73.1 ps skew on route-clkpad's final database (scripts/clock_report.tcl, extracted); the tree without the gates' buffer trees reads 36.5 ps less on the placement estimate (not routed); best 364.3 ps (route-split) | route-clkpad, 08ece59; cts-roots, e56c264 |
| SLVT share | at most 35% of cells | 20.5% on route-clkpad's final database | route-clkpad, 08ece59 |
| Static IR drop per rail, 1.5 mW per macro | 3% | not computed on route-clkpad (79 port buffers without supply net, fixed in a32fbcf); 1.03% VDD, 1.37% VSS by sign-off on route-s3-full (estimate near the macros) | route-clkpad, 08ece59; route-s3-full |
| Outline | at most 32,027 um2, aspect 1.6 | 226.368 x 141.480 um = 32,027 um2, aspect 1.600 | route-s2 |
| Starting utilization | 52% | 51.6% at the start of placement (route-s3); 51.2% with AO221 (route-s2, floorplan check 8 of 8 on 3_place.odb) | route-s3, 18a8900; route-s2, 659c70f |
| Accept and issue throughput | 51.2 GB/s | 51.20 and 51.20 GB/s (testbench workload, `--only lock,design,bench`) | 6c48099 |
| Latency from an empty window | 7 cycles | 7 cycles | 6c48099 |
| Size | about 50,000 cells | 102,068 cells synthesized with AO221 not used, 99,811 before (not met; the plan corrects its size to about 100,000 at 96 entries) | route-s3, 18a8900; route-s2, 659c70f |
| Routing on M2 to M7 | no overflow, no violation | detailed router: 0 markers after 33 passes (2 h 45 min at 12 threads, 43.7 GB), 50 after the ECO's reroute of 17 nets; sign-off's routing check passes; global routes: 150 gcells of overflow before repair, 0 after | route-clkpad, 08ece59 |
| DRC and LVS | no error beyond a stock block's | DRC: nothing beyond a stock block's 16 rule classes in the deck's 69 windows; LVS: no short and no open (metal traced to the cells' pins, since the kit has no LVS deck) | route-clkpad, 08ece59 |
| Rule report: clock trunk off M6/M7, unpadded cells, shapes on reserved tracks | 0, 0, 0 | 2,391, 0, 0 on route-clkpad's final database | route-clkpad, 08ece59 |
| Scan shift, four-state reset | every chain; no unknown control output | all 17 chains shift on 6_final.odb; the four-state check passes on the RTL and on 6_final.v | route-clkpad, 08ece59 |
| Testbench | pass | 12 of 12 runs (16 of 16 bench items) on the RTL, and on the synthesized and final netlists (gatesim) in route-s3-full's whole run | 2c0cef8 (bench), 659c70f (RTL) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.4% branches; mutants 30 of 30 and 20 of 20 | `signoff run --only lock,design,bench,mutants,coverage` on 2c0cef8 |

Figures in the table come from the runs recorded in runs/ (runs/runs.rst has the table of runs). Figures near the
macros rest on the fakeregfiles' typical-only Liberty and are estimates.

## RTL freeze

The RTL was first frozen at commit 4758b3a and again at 1d2f0b7 (runs/route-frozen.rst gives the reason). It
changed after that freeze for two review findings, each shown by a directed case: DR-16 (a stale last finish read
as ahead of ``vnow``, case stale_last_finish) and DR-17 (a fabric reset in the middle of a register access, case
fab_reset_write). The RTL is frozen again at commit 659c70f, with the outline of 226.368 by 141.48 um, now a locked
goal (die_area_um2 at most 32,027). From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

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
| `make eco` | The timing ECO round on the detailed route (flow/eco.tcl): extraction, then, where setup or hold fails, threshold-voltage swaps that keep every outline and pin, so the route stays as it is (setup by repair_timing's vt_swap move, hold by slowing cells whose setup paths keep 30 ps). `ECO_MODE=reroute` runs the full repair with a detailed route instead, which reroutes the whole block (runs/eco-s3.rst). `make gds` and `make finish` run it first |
| `SAMPLE_ODB=DB SAMPLE_BOX="x0 y0 x1 y1" SAMPLE_OUT=DIR openroad -no_init -exit scripts/route_sample.tcl` | Global and detailed route of one window of a placed database, with optional changes in SAMPLE_VARIANT; `MARK_ODB=DIR/sample.odb MARK_RPT=DIR/drc.rpt openroad -no_init -exit scripts/route_marker_cells.tcl` counts its markers by master |
| `FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit tests/eco_swap_masters.tcl` | The ECO's swap procedures against the platform LEFs (threshold-voltage swaps keep pins, drive changes do not, and each step goes the right way); `ECO_SCRIPT=tests/cases/eco_swap_wrong_direction.tcl` feeds it a bad copy, which fails |
| `RC_ODB=DB [RC_OUT=TSV] openroad -no_init -no_splash -exit scripts/rc_correlation.tcl` | Probe: each signal net's detailed wire charged with the platform's estimate values against the flow's extraction of the same wire (runs/eco-ao221.rst), its table with the length on each layer and the vias on each cut; on a database without detailed wires (5_1_grt.odb) it fails, exit 1 |
| `ECO_TEST_ODB=DB openroad -no_init -no_splash -exit tests/eco_apply_wires.tcl` | flow/eco_apply.tcl on a routed database: ten threshold-voltage swaps keep every wire and the database is written, and a database with one destroyed wire is refused; `ECO_APPLY_SCRIPT=tests/cases/eco_apply_no_wire_check.tcl` feeds it a copy without the wire check, which fails (2 items, exit 1). Last run on route-ao221's routed database before its ECO; that database is not kept |
| `CTS_VARIANT=base\|roots CTS_VARIANT_ODB=OUT make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/cts_variant.tcl` | The clock tree of build/flow/3_place.odb with the builder finding the clock nets itself or given the root nets, with post_cts.tcl's macro pins and SLVT swap and no repair; scripts/clock_report.tcl then reads the database (runs/cts-roots.rst gives the full command) |
| `GRT_ODB=DB ROUTE_ODB=DB [PATHS=20] [COMPARE_OUT=TSV] openroad -no_init -no_splash -exit -threads 3 scripts/path_compare.tcl` | Probe: the worst SS paths stage by stage on the global routes (rebuilt from the stored guides) against the extracted detailed route, with lengths per layer; fails on a database without detailed wires |
| `$PYTHON_EXE scripts/rc_fit.py TSV` | Per-layer wire and via values fitted by non-negative least squares to rc_correlation's table (RC_OUT); fails on a table with a column missing (tests/cases/rc_fit_missing_column.tsv) |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run signoff/papayo_bwr.toml` and the own checks; fails when either fails |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, netlists, one SPEF and a late and an early Liberty model for each of SS, TT and FF (each corner in a session of its own), SDC, and a note of what rests on estimates |
| `make check-views` | The views against the routed block: pin edges and layers, M9 supplies, reserved tracks, and port setup on the late and hold on the early model within 5 ps. On route-clkpad's views all 10 items pass, every port within 1.1 ps at SS, TT and FF (route-s3-full's failed 6 at `mesh_req_ready`, before the output ports were buffered at their pins) |

`make test` passed in 1,954 s (33 minutes) in the landing CI of commit e35d11d, against the 20 minutes CI aims at
(77 minutes at 21e88ad, before global placement in CI left out its timing- and routability-driven passes and the
function checks moved beside the flow). Synthesis alone takes about 17.5 minutes of it on this machine, 12.7 of
them in one ABC run over the flat netlist (synthesis log of the netlist of run route-ao221), so the flow through global
placement cannot meet 20 minutes without a faster synthesis of the same netlist; the function checks (lock,
design, bench, mutants and coverage, with no exclusions) run beside it. A clean clone of d40186e (AO221 mapped)
passed `make test` in 41:45 on this machine with a detailed route and an ECO running beside it.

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

- A clean detailed route took 2 h 21 min at 12 threads and 41.6 GB on route-s3-full's netlist, most of it in the
  first three passes. With AO221 mapped it took 3 h 47 min and 21 passes (route-ao221) and 2 h 45 min and 33
  passes (route-clkpad), the tail stalling in the patch of clock cells at the tree's root point, so a flow from
  synthesis to a whole sign-off run does not yet fit a session on this machine with room to spare. The tree
  without the gates' buffer trees (runs/cts-roots.rst) has not been routed in detail.
- Threshold-voltage swaps made through the resizer in a session with the global routes loaded drop the wires of
  the nets on the swapped cells (runs/eco-ao221.rst). The ECO now replays its swaps on the routed database alone
  and refuses a database with a net lacking its wire. On route-clkpad it ran to its end for the first time: setup
  from -258.5 to -167.1 ps and hold from -13.9 to +3.0 ps (flow's extraction), but its hold step's reroute of 17
  nets left 50 router markers on the clean route, which the stage prints and does not fail on, and peaked at
  45.1 GB of the machine's 48 (runs/route-clkpad.rst).
- Clock insertion is 404.1 ps on route-s3-full's clean route, 378.1 ps on route-ao221's and 364.3 ps at best
  (route-split), against 350 ps; skew is met.
- The clock trunk leaves M6 and M7 in 1,961 segments on route-s3-full's clean route and 2,154 on route-ao221's,
  where its global routes overflowed M6.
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
