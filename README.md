# Bude-WCL wave compaction launcher

Bude-WCL is the wave compaction launcher of a ray-tracing shader core. It takes
divergent 32-lane waves from ray traversal on its west edge, sorts their lanes
by shader key into 32 bins held in eight staging SRAMs, and launches packed
waves of one key to shader dispatch on its east edge, two 16-lane beats per
wave with a launch ID. On a completion it returns the finished lanes' origin
tags west from a return map of six SRAMs. The block is one flat level,
`bude_wcl`, in ASAP7 at 1.125 GHz (889 ps at SS 0.63 V 100 C), with full scan
on four staggered scan clocks.

![Routed layout of the hand-off database (run 5): cells grey, register files blue, M8 mesh and M9 bump straps red (VDD) and green (VSS)](runs/routed_layout.png)

The design is described in the Bude-WCL block specification
(`doc/specification.rst`), its ports and registers in the Bude-WCL interface
(`doc/interface.rst`), the review of its plan in the Bude-WCL
design review (`doc/design_review.rst`), and what chip integration needs in
the Bude-WCL chip integration notes (`doc/integration.rst`).

## Hand-off database

The hand-off database is release 1.1: the ECO database that `make signoff`
built in one invocation from a clean checkout of commit 7fa0e54 (RTL of
110ae15, run folder `signoff`). It is run 5 of the run record "Register-file
check derate and the release 1.1 run". **`signoff run --release` on it gave
SIGNOFF PASS**: 29 checks passed, among them lock (3 of 3), record (17 of 17),
slack, clocks, ir, drc, lvs and gatesim; frozen, antenna, rebuilt, levels and
faults had nothing to judge. Every check of the project passed on the same
database, and `runs/signoff.csv` is its record (`make signoff-record`).

The clock tree is the project's own (`flow/clock_tree.tcl`, specification
sections 3.1 and 3.2): every register is seven stages from the `clk` pin,
with no padding between gated and ungated branches and no dummy loads. The
register files' setup and hold are timed at 55 ps, the kit's 50 ps with the
10% check derate of specification section 16, which
`checks/macro_check.sh` finds in the constraints and in both hand-off SDCs.

Run 6 built the same database again from a clean clone of 15ff4b6, whose
flow inputs are those of 7fa0e54, for the figures that run 5 did not keep
(run record "Hand-off database rebuilt: run 6"). Its sign-off gave SIGNOFF
PASS with every figure of run 5's record, its IR maps are run 5's byte for
byte and its layout picture differs from run 5's in no pixel. The figures
marked "run 6" below are read on it.

## Targets and results

The targets and the measured figures are listed in the following table. The
"Hand-off" column is the hand-off database: "sign-off" is `signoff run` on
it (run 5), "own" the project's checks on it (run 5, and run 6 where
marked), "clock report" `scripts/clock_report.tcl` and "macro slack"
`scripts/macro_slack.sh` on it with sign-off's parasitics, and "tree" the
tree stage log of the same run (placement parasitics). The fourth column
keeps, for comparison, the figures of release 1.0, the earlier hand-off
database built by `make signoff` at ac5449b (run record "Release run
repeated by `make signoff`"), where that release measured them.

| Target | Limit | Hand-off (run 5) | Release 1.0 (ac5449b) | Measured by | State |
|---|---|---|---|---|---|
| Coherent throughput | 2.0 cycles per wave at most | 2.0 | 2.0 | sign-off bench | met |
| Completion to origin tags | 5 cycles at most | 4 | 4 | sign-off bench | met |
| Pick to first launch beat | 6 cycles at most | 6, asserted in every bench run and in gatesim | 6 | sign-off bench | met |
| Setup at SS, 889 ps, 25 ps uncertainty, 5% derate | slack 0 or more | +7.1 ps `func`, +128.0 ps `shift` | +15.0, +108.5 ps | sign-off | met |
| Hold, 8 ps uncertainty | slack 0 or more in both modes, and in `func` at FF no worse than release 1.0 | +5.5 ps `func` at FF, +8.8 ps `shift` at FF | +2.7, +7.3 ps | sign-off | met |
| Register-file setup and hold | the kit's 50 ps with a 10% derate, 55 ps | worst input pin: hold +10.0 ps `func` FF, setup +304.4 ps `func` SS; `shift` times no register-file pin | timed at 50 ps | sign-off, macro slack | met |
| Port budgets 355 ps west, 445 ps east, driver and load | as specified | `sdc` 20 of 20, `constrained` 19 of 19 (run 6) | `sdc` 20 of 20, `constrained` 19 of 19 | sign-off | met |
| Clock slew | 60 ps at TT | 48.2 ps | 49.5 ps | sign-off | met |
| Port register skew | 44.45 ps from the mean in `func` | 28.2 ps at SS | 24.3 ps | sign-off | met |
| `clk` mean arrival over all registers, SS | 320 ps at most | 312.1 ps | 433.7 ps | sign-off (`clock_arrival_clk_func`) | met |
| Skew over all registers, SS / FF | no worse than release 1.0 | 52.2 / 34.4 ps | 50.7 / 40.7 ps (41.3 / 34.8 ps at its tree stage) | clock report | missed at SS, met at FF |
| Padding between gated and ungated branches, dummy loads | none | none: every register seven stages from the pin | four buffers, 113 ps | tree, specification 3.1 | met |
| Hold repair cells, tree plus ECO | 1,500 at most | 1,335: 835 at the tree, 137 after global routing, 360 and 3 in the two ECO rounds | about 3,150 | `scripts/hold_buffers.tcl` | met |
| `power_mw` at the workload | not above release 1.0 | 96.00 mW | 103.18 mW | sign-off goal | met |
| Clock network power, TT | reported | 6.94 mW (`clock_power_mw`); group trees 3.96 mW and clock gates 2.17 mW by the clock report | 14.39 mW (group trees 12.25 mW) | sign-off, clock report | reported |
| Register-file clock offset, FF | 45 ps at least | 37.7 ps (48.3 ps at the tree) | 64.8 ps at its tree stage | clock report, tree | missed |
| Outline | rectangle, 2:1, long side east-west | die 215.46 x 108.81 um (1.98), 23,444 um2 | the same | sign-off goals, own floorplan check | met |
| Starting utilization | 48% | 48.24% at the floorplan (run 6) | 48.24% | own floorplan check | met |
| Scan and clock pins | north edge | all 39 on the north edge | the same | own floorplan check | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | `routing` 6 of 6 (run 6) | `routing` 6 of 6 | sign-off | met |
| Static IR drop | 3% at 1.25 x (2.4% at 1.0 x) | sign-off 1.81% VDD, 2.30% VSS; own at 1.25 x peak 1.62% and 2.09%, shift 0.89% and 0.86% | 1.92%, 2.36%; 1.82%, 2.26%; 0.88%, 0.86% | sign-off, own (estimates) | met |
| SLVT share | 35% of cells at most | 3.01% (run 6) | 2.77% | own | met |
| Scan chains | 16, four per group, balanced within 2% | 16 of 616 to 618 (0.32%), groups in their strips, shift simulation of all chains passes (run 6) | 16 of 616 to 618 (0.32%) | own | met |
| Known `scan_out` after reset | no X | 0 of 24 cycles with X (run 6) | 0 of 24 cycles with X | own four-state reset check on the final netlist | met |
| DRC | kit deck | `drc` 3 of 3, no judged marker (run 6) | `drc` 3 of 3 | sign-off | met |
| LVS | every pin on its net | passes (metal traced; the kit has no LVS deck) | passes | sign-off | met |
| Coverage | 90% of lines and branches | 100% and 100% (RTL) | the same RTL | sign-off, CI | met |
| Size | 98,000 cells at most | 46,553 synthesised | the same RTL | sign-off | met |

## Open and closed

Every target of the table is met except two, whose causes are these:

* Skew over all registers at SS. The leaf drivers are sized at SS within
  one input capacitance, a gated leaf (a clock gate clone) is still slower
  than a buffer leaf, and with extracted wires the group means spread more
  than at the tree (integration notes, section 3.2). Sizing the gated
  leaves at both corners is the next step.
* Register-file clock offset at FF. The path loses a fifth of its tree-stage
  lead once routed, on its two long wires (multiplexer to row root, row root
  to half-row buffer), which the placement estimate underrates. A wider rule
  or upper layers on those two wires was not tried. The register-file inputs
  meet the derated 55 ps hold with that offset and the hold cells in front
  of them (row "Register-file setup and hold").

Margins that are thin, and estimates:

* Setup in `func` at SS and hold in `func` at FF have a few picoseconds of
  slack, judged on the block alone, and static drop on VSS at sign-off a
  tenth of a point.
* Every figure at the macros and every drop figure rests on the kit's
  typical-only register-file view.
* `signoff/pending` holds the two rows of the early run on CI's placed
  database, whose scan clocks reach no register until the group clock
  multiplexers are inserted at the clock tree stage. No row is a `tool:` row.

The integration notes list what else chip integration must know (section
7).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog, ImageMagick and Python 3 with NumPy. `.ci/run`
installs the Debian packages that the scripts call.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: sign-off of the design, bench, coverage and mutants; the model's unit tests; `checks/macro_check.sh` on the constraints; the directed cases against the model; the coherent rate sweep at NUM_BINS 16, 32 and 40; `tests/doc_cycles.sh`, the stated cycles of the interface and specification in simulation; the flow through global placement with its tool checks; `signoff run --early` on that placement; the floorplan and scan targets | about 21 min |
| `make place` | synthesis, floorplan and placement into `build/flow/bins32` | about 10 min (run 6) |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | the later stages; the ORFS stages are rebuilt only when the stage before them is newer, but `final` always repeats its renaming step and `eco` always runs again (`make -o eco views` writes the views of an existing ECO database) | 4, 32, 5, 34 and 4 min (run 6, 8 threads) |
| `make signoff` | from a clean checkout: the flow to the ECO database, the hand-off views in `build/views`, then `signoff run --release` and the project's checks side by side, the IR maps and the layout picture | about 2 hours on 8 threads (run 6: 1 h 53 min, 1 h 30 min of it to the views) |
| `make signoff-record RUN=signoff` | `signoff run --record` on the run's ECO database, which rewrites `runs/signoff.csv`; only after a change that moves the figures | about 1 hour |

CI (`.ci/run`) passed on a clean clone of commit 36a7077 with an empty HOME
and a bare environment (`env -i` with PATH only) in 10 minutes. Later
commits change only documents. The figures of this README come from run 5
(7fa0e54) and run 6 (15ff4b6) as marked.
The checks that the project writes itself are listed in `checks/README.rst`.
`build/` holds every result and is not committed. The runs and their records
are listed in `runs/runs.rst`.
