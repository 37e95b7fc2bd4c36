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

![Placement by unit, 226.4 x 141.5 um, run route-s2](runs/route-s2-units.png)

The picture is the clock-tree database of run route-s2 (RTL of commit 659c70f), drawn by scripts/unit_cells.tcl
and scripts/unit_picture.py: window blue, accounting green, ingress orange, register control purple, selector red,
macros dark grey (ingress in the northeast corner, accounting in the southeast), ports black on the north, south
and west edges, and the ctrl_clk trunk from the southwest corner in red.

## Status

The design is **not signed off**. No detailed route is clean yet, so no whole sign-off run has judged the
present RTL and flow. The last whole `signoff run` ran on run route-split (RTL of 1d2f0b7, one detailed pass) and
ended `SIGNOFF FAIL papayo_bwr (not signed off): 17 passed; failed: gatesim, structure, crossings, routing, ir,
drc, lvs, slack, clocks, electrical, goals` (runs/route-split.rst). Since then:

- The RTL fixes the stale last finish (DR-16) and the fabric reset in mid-access (DR-17), and is frozen again at
  commit 659c70f. The workload now holds a backlog before it measures and issues 51.20 GB/s.
- The flow redraws the M4 pads of the rail stacks at minimum width (9,600 fewer M4 markers in the first
  detailed pass), keeps the scan chains by clock gate with an 8 ps hold margin (1,314 hold buffers instead of
  12,101), builds the scan_en tree ahead of the last repair, buffers the scan_out ports, repairs timing on the
  global routes again, and has a grid with M9 in pairs and straps over every macro (static drop estimate 1.03%
  and 1.36%, from 4.22% and 6.22%).
- Run route-s2 took the frozen RTL through global routing with all of it (setup -0.8 ps, hold +8.0 ps, no
  overflow) and two detailed passes, which left 78,263 and then 30,561 markers (runs/route-s2.rst).
- Routing windows of 40 by 40 um alone (scripts/route_sample.tcl) showed where the first pass's markers come
  from: AO221x1, whose five inputs are short pins on adjacent M1 columns, carried 2.5 markers a cell and two
  fifths of all markers, while the padding, the reserved-track obstructions and the M2 rails changed nothing.
  AO221x1 and AO221x2 are no longer used (commit 18a8900), and M2 end-of-line keep-out in the window fell from
  1,452 to 711 (runs/route-s3.rst).
- Run route-s3 took that netlist (102,068 cells) through the tree (setup -0.3 ps, hold +7.9 ps) and global
  routing, where the repair went from -165.6 ps to -75.0 ps on the pick loop and stopped converging; it was
  stopped, and the router ran on the unrepaired global routes to measure the first passes
  (67,157 markers after the first pass and 22,288 after the second, against 78,263 and 30,561 in route-s2, at
  49 and 43 minutes a pass and up to 42 GB).
- The flow has a scripted timing ECO stage on the detailed route (flow/eco.tcl, `make eco`), run only on a
  stock design so far.

The detailed router is the open problem, now together with setup on the global routes of the netlist without
AO221. Each early pass takes about 40 minutes and 35 to 43 GB, so a clean route with the fill, the GDS and a whole
sign-off run does not fit in one working session yet. signoff/pending lists every miss with its figure.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | route-s3 (AO221 not used): -0.3 ps after the tree, -75.0 ps on global routes when its repair was stopped; route-s2: -0.8 ps on global routes after repair. No routed figure yet. Last sign-off figure: -106.7 ps on route-split's one-pass route | route-s3, 18a8900; route-s2, 659c70f; route-split, 1d2f0b7 |
| Hold at FF, 10 ps uncertainty | WNS >= 0 | +8.0 ps on global routes (flow, both corners), 1,314 + 105 hold buffers. Last sign-off figure: -13.9 ps at FF on route-split | route-s2, 659c70f; route-split |
| Port budgets: mesh 500 ps, sequencer 440 ps, AHB 1.8 ns | constrained | sdc, constrained and exceptions passed in route-split's whole run | route-split, 1d2f0b7 |
| ctrl_clk insertion delay / skew at SS | 350 ps / 80 ps | 368.8 ps tree estimate after the SLVT swap (route-s3), 366.7 ps (route-s2); 364.3 ps and 70.0 ps skew on route-split's routed database (insertion not met) | route-s3, route-s2, route-split |
| SLVT share | at most 35% of cells | 12.7% on route-split's routed database | route-split, 1d2f0b7 |
| Static IR drop per rail, 1.5 mW per macro | 3% | 0.76% VDD, 1.02% VSS (flow estimate at the floorplan, route-s2); 1.03% and 1.36% in sign-off's analysis on a placed database (estimate); 4.22% and 6.22% by sign-off on route-split's old grid | route-s2, c08e2af; route-split |
| Outline | at most 32,027 um2, aspect 1.6 | 226.368 x 141.480 um = 32,027 um2, aspect 1.600 | route-s2 |
| Starting utilization | 52% | 51.6% at the start of placement (route-s3); 51.2% with AO221 (route-s2, floorplan check 8 of 8 on 3_place.odb) | route-s3, 18a8900; route-s2, 659c70f |
| Accept and issue throughput | 51.2 GB/s | 51.20 and 51.20 GB/s (testbench workload, `--only lock,design,bench`) | 6c48099 |
| Latency from an empty window | 7 cycles | 7 cycles | 6c48099 |
| Size | about 50,000 cells | 102,068 cells synthesized with AO221 not used, 99,811 before (not met; the plan corrects its size to about 100,000 at 96 entries) | route-s3, 18a8900; route-s2, 659c70f |
| Routing on M2 to M7 | no overflow, no violation | route-s3: 232 gcells of global-route overflow without the repair (207 on M6), 67,157 and 22,288 markers after detailed passes 0 and 1; route-s2: no overflow, 78,263 and 30,561 markers after passes 0 and 1 (not clean) | route-s3, 18a8900; route-s2, 659c70f |
| DRC and LVS | no error beyond a stock block's | not judged on the present flow; route-split's one-pass GDS failed both (3,023 LVS shorts); the supply grid alone has no short (scripts/check_supply_shorts.py) | route-split; route-s2 |
| Rule report: clock trunk off M6/M7, unpadded cells, shapes on reserved tracks | 0, 0, 0 | route-split's routed database: 1,672, 0, 171; route-s3's global routes: no clock guide off M6/M7 (route-s2: 127) | route-split; route-s3 |
| Scan shift, four-state reset | every chain; no unknown control output | all 17 chains shift on route-s3's tree database (4_cts.odb); the four-state check passes on the RTL of 659c70f | route-s3, 18a8900; 659c70f |
| Testbench | pass | 12 of 12 runs on the RTL (16 of 16 bench items, `signoff run --only lock,design,bench`), the DR-16 and DR-17 cases included; scan shift passes through all 17 chains on route-s2's tree database | 24e0913 (bench and model), 659c70f (RTL) |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish`, `make gds` | Flow stages into build/flow, each database saved; up to the clock tree on 8 threads, routing and finishing on 12 |
| `CHECK_ODB=DB IMAGE=PNG openroad -no_init -exit scripts/layout_image.tcl` | Picture of a database (cells, macros, wires, pins), as runs/route-split.png |
| `$PYTHON_EXE scripts/congestion_map.py REPORT W H PNG` | Map of the overflow in a global-route congestion report, as runs/route-frozen-congestion.png |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | Picture of a GDS by layer; it ran on the GDS of run route-split, where its default layers (M4 to M7) wash out into one colour, so the README shows scripts/layout_image.tcl's picture |
| `make synth-units` | Cells per unit, with the hierarchy kept |
| `CHECK_ODB=DB CELLS_OUT=TSV openroad -no_init -exit scripts/unit_cells.tcl`, then `python3 scripts/unit_picture.py TSV PNG` | Placement picture with cells coloured by unit, as runs/route-s2-units.png |
| `openroad -python -no_splash -exit scripts/check_supply_shorts.py DB` | Any contact between VDD and VSS shapes on any layer, on a database before signal routing |
| `make check-reset`, `check-scan`, `check-clock`, `check-rules` | The project's own checks (four-state reset, scan shift, clock insertion and skew with the SLVT share, the manufacturability rule report) |
| `make eco` | The timing ECO round on the detailed route (flow/eco.tcl): extraction, and where setup or hold fails, repair, legalization of the changed cells and a route of the changed nets; `make gds` and `make finish` run it first |
| `SAMPLE_ODB=DB SAMPLE_BOX="x0 y0 x1 y1" SAMPLE_OUT=DIR openroad -no_init -exit scripts/route_sample.tcl` | Global and detailed route of one window of a placed database, with optional changes in SAMPLE_VARIANT; `MARK_ODB=DIR/sample.odb MARK_RPT=DIR/drc.rpt openroad -no_init -exit scripts/route_marker_cells.tcl` counts its markers by master |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run signoff/papayo_bwr.toml` and the own checks; fails when either fails |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, netlists, one SPEF and one Liberty model for each of SS, TT and FF (each in a session of its own), SDC, and a note of what rests on estimates |
| `make check-views` | The views against the routed block: pin edges and layers, M9 supplies, reserved tracks, and each model's port setup and hold within 5 ps. On route-split's views it fails 7 of 10 items (signoff/pending, check_views) |

`make test` took 77 minutes (4,602 s) in CI at commit 21e88ad, against the 20 minutes CI aims at, and 52
minutes (3,107 s) at the landing of route-split. Global placement took 16 of the flow's 40 minutes, nearly all in
its timing- and routability-driven passes, which CI now leaves out, and the function checks run beside the flow.
The first CI run of that change stopped after 554 s, because the flow's own make ran in parallel under
`make -j 2` and found no rule for 2_1_floorplan.sdc; test-flow now runs it serially. A clean clone of commit
284886d then passed `make test` in 52 minutes (3,128 s) on this machine, with a flow run and a synthesis beside
it, so the time in CI alone has not been measured. The function checks took 12 minutes of it and the flow
through detailed placement the rest. Coverage is in CI through `signoff run --only
...,coverage`, with no exclusions.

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

- The detailed router cannot clean the route in a session. Its first pass leaves 67,000 to 78,000 markers, most
  of them M2 end-of-line keep-out and shorts at pin access, and each early pass takes 38 to 51 minutes and 35 to
  43 GB, whatever the thread count. Neither the M4 pad fix nor 10,700 fewer hold buffers changed the M2 count;
  taking AO221 out of use took 26% of it after the first pass and 44% after the second (route-s3).
- The last sign-off figures for DRC, LVS, routing, slack, clocks and electrical rules come from route-split's
  one-pass route and an earlier flow; the present flow's fixes for the scan_en slew, the scan_out port buffers,
  hold and the drop have not been judged by sign-off.
- Clock insertion is 364.3 ps on route-split's routed database and 366.7 ps in route-s2's tree estimate,
  against 350 ps; skew is met.
- Clock nets behind the clock gates' clones and fab_clk near its pin leave M6 and M7 (127 guides in route-s2's
  global routes).
- Across directions, virtual-time order holds only to within the behind flag (doc/plan.rst, Selection and
  levels): a write with an earlier finish time can follow reads with later ones until ``vnow`` passes it.
- The DR-17 case (fab_reset_write) passes on the RTL before the fix as well, because the hazard needs a
  synchronizer to resolve a cycle late, which a simulation without delays never does.
- The Liberty models of `make views` are optimistic at the outputs (hold by up to 145 ps, since the writer keeps
  one clock-to-output arc), and carry no derates; `make check-views` fails on it.
- Without AO221 the repair on the global routes did not close the pick loop (-75.0 ps in route-s3).
- Gate-level runs skip the outputs for three cycles after each reset falls, and the fix of the gate-level
  bench has passed `--only gatesim` but no whole run yet.
- The pair_order case no longer parks demoted entries of partition 63 under full rounds, so level 0 under full
  rounds is not exercised there.
- scripts/check_floorplan.tcl reads a placed database. Run on 6_final.odb, its padding and scan items fail, since
  fillers take every free site and hold buffers sit in the chains.
- improve_placement is off (ENABLE_DPO = 0), since it broke the padding rule on two cells.
- The drop and timing figures near the macros rest on the fakeregfiles' typical-only Liberty and are estimates.
