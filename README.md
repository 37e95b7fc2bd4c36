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

![Frozen RTL after global routing, 243.6 x 152.3 um, run route-frozen](runs/route-frozen.png)

The picture is the global-route database of run route-frozen (flow of commit 4544db0 on the RTL frozen at
4758b3a): ingress macros in the northeast corner, accounting macros in the southeast corner, the window and
selector filling the rest. runs/route-frozen-congestion.png maps the overflow that global routing left.

## Status

The design is **not signed off**, and no layout of it has been routed yet. The frozen RTL (commit 4758b3a) has
been taken through placement, the clock tree and global routing (run route-frozen). Its detailed routing was
stopped a third of the way through its first pass, with 91,437 violations and 34 GB in use and growing, before
the machine would have run out of memory. Global routing counts 2.52 m of wire in the 239.3 x 148.0 um core,
which needs 61% of every M2 to M7 track, so the design does not fit its outline as it stands
(runs/route-frozen.rst says what to change first). Fill, GDS and the whole `signoff run` have therefore not run on
any layout. signoff/pending lists what is known to be unmet.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 38 ps uncertainty, 5% OCV | WNS >= 0 | frozen RTL: -218.5 ps after placement, -42.6 ps after the tree and its repair, -528.4 ps (TNS -873.0 ns) on global routes | place-unified-2, 80e3b6a; route-frozen, 4544db0 |
| Hold at FF, 10 ps uncertainty | WNS >= 0 | frozen RTL: -7.1 ps after the tree and its repair, -25.3 ps on global routes | place-unified-2, 80e3b6a; route-frozen, 4544db0 |
| Port budgets: mesh 500 ps, sequencer 440 ps, AHB 1.8 ns | constrained | lock, placement, sdc, constrained and exceptions pass `signoff run --early` on the frozen RTL's placement; not yet judged on a routed database | place-unified-2, ff33af6 |
| ctrl_clk insertion delay / skew at SS | 350 ps / 80 ps | frozen RTL after the tree, placement parasitics, by scripts/clock_report.tcl: 450.9 ps insertion, 83.4 ps skew (neither met) | place-unified-2, 80e3b6a |
| SLVT share | at most 35% of cells | 12.4% after the tree (frozen RTL, scripts/clock_report.tcl) | place-unified-2, 80e3b6a |
| Static IR drop per rail, 1.5 mW per macro | 3% | 1.76% VDD, 1.63% VSS, estimate at the floorplan of the earlier outline; not yet judged by `signoff` | place-96, 864527d |
| Starting utilization | 52% | 53.2% at the start of placement (frozen RTL) | place-unified-2, af357b3 |
| Die aspect | 1.6 | 1.600 (243.648 x 152.280 um) | place-unified-2, baa91f9 |
| Accept and issue throughput | 51.2 GB/s | 51.20 and 51.18 GB/s (testbench workload) | signoff bench, fe66869 |
| Latency from an empty window | 7 cycles | 7 cycles | signoff bench, fe66869 |
| Size | about 50,000 cells | 127,226 cells synthesized at 96 entries (not met; the locked bar is 150,000) | place-unified-2 (its synthesis), 4758b3a |
| Routing on M2 to M7 | no overflow, no violation | global routing: 2,164 overflow after ten passes; detailed routing stopped at 30% of its first pass with 91,437 violations (memory) | route-frozen, 4544db0 |
| Rule report: clock trunk off M6/M7, unpadded cells, shapes on reserved tracks | 0, 0, 0 | padding and reserved tracks clear after placement (frozen RTL); all 42,121 guides of clock nets above the leaf buffers on M6/M7 apart from pin access on the frozen RTL's global routes; not yet run on routed wires | place-unified-2, af357b3; route-frozen, 4544db0 |
| Testbench | pass | 12 of 12 runs (17 cases) pass, 38.8 s together with eight checks running beside them | signoff --only lock,design,bench,mutants,coverage, 4544db0 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.4% lines, 97.3% branches; mutants 29 of 30 and 20 of 20 (one survivor listed) | signoff --only lock,design,bench,mutants,coverage, 4544db0 |

Figures in the table come from the runs recorded in runs/ (runs/runs.rst has the table of runs). Those of the
trial netlist are from commit b8d58d4, whose RTL is not the frozen one.

## RTL freeze

The RTL is frozen at commit 4758b3a. From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The outline, 243.648 by 152.28 um, is fixed with it.

## Building and testing

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7 from `$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout,
Tcl and GNU make.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish`, `make gds` | Flow stages into build/flow, each database saved; up to the clock tree on 8 threads, routing and finishing on 12 |
| `CHECK_ODB=DB IMAGE=PNG openroad -no_init -exit scripts/layout_image.tcl` | Picture of a database (cells, macros, pins), as runs/route-frozen.png |
| `$PYTHON_EXE scripts/congestion_map.py REPORT W H PNG` | Map of the overflow in a global-route congestion report, as runs/route-frozen-congestion.png |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | Picture of a GDS by layer; written for the final GDS and not yet run on one |
| `make synth-units` | Cells per unit, with the hierarchy kept |
| `make check-reset`, `check-scan`, `check-clock`, `check-rules` | The project's own checks (four-state reset, scan shift, clock insertion and skew with the SLVT share, the manufacturability rule report) |
| `make signoff` | Every stage from a clean checkout to GDS, the whole `signoff run signoff/papayo_bwr.toml` and the own checks; fails when either fails |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, netlists, one SPEF and one Liberty model per corner (each in a session of its own), SDC. It has run on the clock-tree database up to the SPEF step, which stops on a database without routed wires; it has not run on a routed database |

`make test` on the frozen RTL took 77 minutes (4,602 s) in CI at commit 21e88ad, well over the 20 minutes CI aims
at. Synthesis (about 35 minutes) and the Verilator build of the bench (about 27 minutes on three threads) were the
longest steps when run alone. Coverage is in CI through `signoff run --only ...,coverage`, with no exclusions.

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

- The design does not fit its outline. Global routing of the frozen RTL needs 61% of every M2 to M7 track, and
  the detailed router's first pass grew past 34 GB with 91,437 violations a third of the way through
  (runs/route-frozen.rst). The size is 2.5 times the requirements' estimate (127,226 cells synthesized): one
  order over both directions has 4,560 pairs of entries, each with a stored matrix bit and a folded level term.
- The pick loop misses by 218.5 ps after placement, 42.6 ps after the tree and its repair and 528.4 ps on global
  routes, where long nets that fan entry flags across the window run on M2 to M4.
- Three macros in each row face their western neighbour's back across a 5 um channel, and those channels hold
  most of the overflow that global routing leaves.
- Clock insertion is 450.9 ps against 350 ps and skew 83.4 ps against 80 ps (after the tree, placement
  parasitics), and hold is 25.3 ps short on global routes.
- Global routing may leave overflow, and the detailed router stops after ten passes (flow/config.mk). Both bound
  the run time while the outline is too small; the sign-off run is to report what is left.
- One mutant survives: the MBWU_HI read select (no short run takes a monitor past 2^32 counts, and the monitors
  cannot be written).
- The bench takes 38.8 s of its 40 s when other checks run beside it.
- improve_placement is off (ENABLE_DPO = 0), since it broke the padding rule on two cells.
- The drop and timing figures near the macros rest on the fakeregfiles' typical-only Liberty and are estimates.
