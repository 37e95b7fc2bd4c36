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

![Routed layout, 226.4 x 141.5 um, run route-split](runs/route-split.png)

The picture is the routed database of run route-split (RTL and flow of commit 1d2f0b7, fill of 8699fa4):
ingress macros in the northeast corner, accounting macros in the southeast corner, the window and selector
filling the rest. The detailed route behind it had one pass only and is not clean.

## Status

The design is **not signed off**. The RTL of commit 1d2f0b7 has been taken through every stage to GDS once
(run route-split), and the whole `signoff run signoff/papayo_bwr.toml` has run on that GDS. Global routing
converges with no overflow, but the detailed router needs about 47 minutes and 42 GB a pass at 12 threads and
left 32,163 violations after two passes, so the GDS that sign-off judged comes from a single pass, with its
shorts and spacing errors. signoff/pending lists every miss with its figure.

The whole run ended with `SIGNOFF FAIL papayo_bwr (not signed off): 17 passed; failed: gatesim, structure,
crossings, routing, ir, drc, lvs, slack, clocks, electrical, goals`. structure and crossings failed on the
configuration and pass with commit 8699fa4, and gatesim failed on a bench fault that commit c016f21 fixes
(`--only` runs on the same databases); the other misses are the design's and stand in signoff/pending.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | -106.7 ps, TNS -59.6 ns, 2,052 of 28,955 endpoints (pick loop), on a route of one detailed pass; -24.9 ps on global routes; -0.2 ps after the tree | route-split, 1d2f0b7 (sign-off, slack) |
| Hold at FF, 10 ps uncertainty | WNS >= 0 | -13.9 ps at FF (91 endpoints), -6.7 ps at TT (11), scan inputs of the window entries | route-split, 1d2f0b7 (sign-off, slack) |
| Port budgets: mesh 500 ps, sequencer 440 ps, AHB 1.8 ns | constrained | sdc, constrained and exceptions pass in the whole run; the port paths are timed in the slack check, which fails on the pick loop | route-split, 1d2f0b7 |
| ctrl_clk insertion delay / skew at SS | 350 ps / 80 ps | 364.3 ps insertion (macros 367.3 ps), 70.0 ps flop skew, on the routed database by scripts/clock_report.tcl (insertion not met) | route-split, 1d2f0b7 |
| SLVT share | at most 35% of cells | 12.7% (scripts/clock_report.tcl on the routed database) | route-split, 1d2f0b7 |
| Static IR drop per rail, 1.5 mW per macro | 3% | 4.22% VDD, 6.22% VSS by sign-off (not met), worst at the north-east macros | route-split, 1d2f0b7 |
| Starting utilization | 52% | 51.1% at the start of placement | route-split, 1d2f0b7 |
| Die aspect | 1.6 | 1.600 (226.368 x 141.480 um) | route-split, 1d2f0b7 |
| Accept and issue throughput | 51.2 GB/s | 51.20 and 51.19 GB/s (testbench workload) | sign-off bench, 1d2f0b7 |
| Latency from an empty window | 7 cycles | 7 cycles | sign-off bench, 1d2f0b7 |
| Size | about 50,000 cells | 100,134 cells synthesized, 115,850 standard cells after the tree and its repair (not met; the locked bar is 150,000 synthesized) | route-split, 1d2f0b7 |
| Routing on M2 to M7 | no overflow, no violation | global routing: no overflow, 1.28 m of wire; detailed routing: 83,493 violations after pass 0 (the GDS), 32,163 after pass 1 | route-split, 1d2f0b7 |
| DRC and LVS | no error beyond a stock block's | DRC fails in rule groups beyond a stock block's and LVS finds 3,023 shorts, on the GDS of one detailed pass (not met) | route-split, 8699fa4 |
| Rule report: clock trunk off M6/M7, unpadded cells, shapes on reserved tracks | 0, 0, 0 | 1,672 clock segments off M6/M7, 0 unpadded, 171 shapes on reserved tracks (routed database) | route-split, 1d2f0b7 |
| Scan shift, four-state reset | every chain; no unknown control output | all 17 chains shift on the final netlist; no control output unknown after reset on the RTL and the final netlist | route-split, 1d2f0b7 |
| Testbench | pass | 12 of 12 runs (17 cases) on RTL; on the synthesized and final netlists every run failed at 0 ns in the whole run, and after the bench fix of c016f21 `--only gatesim` passes 24 of 24 items (96 runs) | sign-off bench and gatesim, route-split |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.4% lines, 97.4% branches; mutants 29 of 30 and 20 of 20 (one survivor listed) | sign-off, route-split, 8aa2ae8 |

Figures in the table come from the runs recorded in runs/ (runs/runs.rst has the table of runs, and
runs/route-split.rst the record of this one).

## RTL freeze

The RTL was first frozen at commit 4758b3a. Commit 1d2f0b7 changed it after the freeze, for the reason that
runs/route-frozen.rst gives (the one order over both directions could not be routed): each direction has its
own order matrix again, and the read and write winners compare by rank. The RTL is frozen again at commit
1d2f0b7, and the outline, 226.368 by 141.48 um, is fixed with it. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Building and testing

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7 from `$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout,
Tcl and GNU make.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish`, `make gds` | Flow stages into build/flow, each database saved; up to the clock tree on 8 threads, routing and finishing on 12 |
| `CHECK_ODB=DB IMAGE=PNG openroad -no_init -exit scripts/layout_image.tcl` | Picture of a database (cells, macros, wires, pins), as runs/route-split.png |
| `$PYTHON_EXE scripts/congestion_map.py REPORT W H PNG` | Map of the overflow in a global-route congestion report, as runs/route-frozen-congestion.png |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | Picture of a GDS by layer; it ran on the GDS of run route-split, where its default layers (M4 to M7) wash out into one colour, so the README shows scripts/layout_image.tcl's picture |
| `make synth-units` | Cells per unit, with the hierarchy kept |
| `make check-reset`, `check-scan`, `check-clock`, `check-rules` | The project's own checks (four-state reset, scan shift, clock insertion and skew with the SLVT share, the manufacturability rule report) |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run signoff/papayo_bwr.toml` and the own checks; fails when either fails |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, netlists, one SPEF and one Liberty model per corner (each in a session of its own), SDC. It ran to the end on the routed database of run route-split (`make views VIEWS_ODB=build/flow/6_final.odb`, after the Makefile's gds target was made to write 6_final.sdc), so the views exist, but they carry the one-pass route's shorts and detours |

`make test` on the RTL of 4758b3a took 77 minutes (4,602 s) in CI at commit 21e88ad, well over the 20 minutes CI
aims at. The smaller netlist of 1d2f0b7 synthesizes in about 18 minutes and floorplans and places in about 21 on eight threads
here, and its CI time has not been measured. Coverage is in CI through `signoff run --only ...,coverage`, with no
exclusions.

The SDCs source /opt/signoff/sdc.tcl, the sign-off tool's procedure that sets port budgets against the built
clock tree, so a user of the constraints needs that file too.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/macros/ holds the project's models of the fakeregfile macros |
| model/ | The cycle-level reference model the testbench compares against |
| tb/ | The self-checking testbench (twelve runs, sixteen cases) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and hook scripts (floorplan, power grid, scan, padding, clock tree, routing) |
| scripts/ | The project's own checks |
| tests/ | Benches of the own checks, and bad inputs in tests/cases/ |
| signoff/ | The sign-off configuration, the locked limits and the list of open items |
| doc/ | Specification, interface and design review |
| runs/ | Run records and the table of runs |

## Known weaknesses

- The detailed router cannot clean the route in a session: a pass takes about 47 minutes and up to 42 GB at 12
  threads on the 47 GB machine, and two passes left 32,163 violations, most at M2 pin access and M4 spacing. The
  GDS that sign-off judged comes from one pass, so its DRC, LVS (3,023 shorts), timing and drop figures rest on a
  route with shorts and detours.
- The pick loop met on global routes but misses by 106.7 ps on the one-pass route, where the winner's fan-out to
  the gather grew.
- Across directions, virtual-time order holds only to within the behind flag (doc/plan.rst, Selection and
  levels): a write with an earlier finish time can follow reads with later ones until ``vnow`` passes it.
- Hold misses by 13.9 ps at FF on scan inputs, and the repair after the tree could not close it (RSZ-0064).
- Clock insertion is 364.3 ps against 350 ps on the routed database; skew (70.0 ps) is met.
- Static drop is 4.22% on VDD and 6.22% on VSS against 3%, worst at the north-east macros.
- The scan_en tree is built after the last repair, and its group nets break the slew limit (1.056 ns).
- The 17 scan_out ports are driven by logic with no port buffer.
- Clock wires behind the clock gates leave M6 and M7 (1,672 segments), and 171 route shapes lie on reserved
  M5 and M6 tracks.
- Every gate-level run of the bench failed at 0 ns in the whole sign-off run, because the bench checked outputs
  before the reset had taken effect on netlists whose flops start random or at one. The fix (c016f21) passes
  `--only gatesim`, but not yet inside a whole run, and it leaves the outputs unchecked for the three cycles
  after each reset falls.
- The pair_order case no longer parks demoted entries of partition 63 under full rounds, so level 0 under full
  rounds is not exercised there.
- One mutant survives: the MBWU_HI read select (no short run takes a monitor past 2^32 counts, and the monitors
  cannot be written).
- scripts/check_floorplan.tcl reads a placed database. Run on 6_final.odb, its padding and scan items fail, since
  fillers take every free site and hold buffers sit in the chains.
- improve_placement is off (ENABLE_DPO = 0), since it broke the padding rule on two cells.
- The drop and timing figures near the macros rest on the fakeregfiles' typical-only Liberty and are estimates.
