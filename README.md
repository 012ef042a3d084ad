# Bude-WCL wave compaction launcher

Bude-WCL is the wave compaction launcher of a ray-tracing shader core. It takes
divergent 32-lane waves from ray traversal on its west edge, sorts their lanes
by shader key into 32 bins held in eight staging SRAMs, and launches packed
waves of one key to shader dispatch on its east edge, two 16-lane beats per
wave with a launch ID. On a completion it returns the finished lanes' origin
tags west from a return map of six SRAMs. The block is one flat level,
`bude_wcl`, in ASAP7 at 1.125 GHz (889 ps at SS 0.63 V 100 C), with full scan
on four staggered scan clocks.

![Routed layout of the release 1.1 database (run 5 below): cells grey, register files blue, M8 mesh and M9 bump straps red (VDD) and green (VSS)](runs/routed_layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the review of its plan in `doc/design_review.rst`, and
what chip integration needs in `doc/integration.rst`.

## Release 1.1: designed clock tree

Release 1.1 replaces the stock clock tree builder, its delay padding between
gated and ungated branches and its dummy loads, with a designed tree
(`flow/clock_tree.tcl`, specification sections 3.1 and 3.2). The RTL is
unchanged (frozen at 110ae15). **Release 1.1 is the hand-off database: the
ECO database that `make signoff` built in one invocation from a clean
checkout of commit 7fa0e54 (run folder `signoff`, record
`runs/2026-12-22-macro-check-derate.rst`, run 5). `signoff run --release` on
it gave SIGNOFF PASS**, 29 checks passed, among them lock (3 of 3), record
(17 of 17), slack, clocks, ir, drc, lvs and gatesim; frozen, antenna,
rebuilt, levels and faults had nothing to judge. Every check of the project
passed on the same database, and `runs/signoff.csv` was renewed on it.

This database times the register files' setup and hold at 55 ps, the kit's
50 ps with the 10% check derate of specification section 16
(`set_timing_derate -cell_check`, checked by `checks/macro_check.sh` on the
constraints and on both hand-off SDCs). Release 1.0 and the earlier
release 1.1 runs timed them at 50 ps. The ECO repairs the written database
again while its routed extraction reads under 1 ps of setup or hold; run 5
took two rounds.

The earlier release 1.1 runs are recorded in
`runs/2026-12-21-clock-tree-1.1.rst` (runs 1 to 3) and run 4 (ffd266a,
SIGNOFF FAIL on setup -2.1 ps after the first ECO round) in the record
above.

The targets of this release and the measured figures are listed in the
following table. Sign-off figures are from run 5; "tree" figures from the
tree stage log with placement parasitics; the skew, the register-file offset
and the clock network power from `scripts/clock_report.tcl` on the run 5
database with sign-off's parasitics.

| Figure | 1.0 | 1.1 target | 1.1 | Measured by | State |
|---|---|---|---|---|---|
| `clk` mean arrival over all registers, SS | 433.7 ps | 320 ps at most | 312.1 ps | sign-off (`clock_arrival_clk_func`) | met |
| Skew over all registers, SS / FF | 41.3 / 34.8 ps (tree), 50.7 / 40.7 ps (sign-off database) | no worse | 52.2 / 34.4 ps | `scripts/clock_report.tcl` | missed at SS (1.0's sign-off database 50.7), met at FF |
| Padding between gated and ungated branches | four buffers, 113 ps | none | none: every register seven stages from the pin | tree report, specification 3.1 | met |
| Hold repair cells, tree plus ECO | about 3,150 (2,202 + 948) | 1,500 at most | 1,335: 835 at the tree, 137 after global routing, 360 and 3 in the two ECO rounds | `scripts/hold_buffers.tcl` on the ECO database | met |
| Hold, `func`, FF | +2.7 ps | no worse | +5.5 ps (shift +8.8 ps), at 55 ps register-file hold | sign-off | met |
| Static IR, VDD / VSS (limit 2.4%) | 1.92% / 2.36% | margin not smaller | 1.81% / 2.30% | sign-off | met (VSS margin 0.10 points, was 0.04) |
| `power_mw` at the workload | 103.18 mW | not above 1.0 | 96.00 mW | sign-off goal | met |
| Clock network power, TT | 14.39 mW (timer's clock group) | reported | 6.94 mW (timer's clock group); group tree 3.96 mW against 12.25 mW, clock gates 2.17 mW, balancing buffers and dummy loads none | `scripts/clock_report.tcl` | reported |
| Register-file clock offset, FF | 64.8 ps (tree) | 45 ps at least | 48.3 ps at the tree, 37.7 ps on the ECO database | tree report, `scripts/clock_report.tcl` | missed |
| Clock slew (locked limit 60 ps at TT) | 49.5 ps | within the limit | 48.2 ps at TT | sign-off | met |

What limits the missed figures:

* Skew. Measured the same way on both sign-off databases, release 1.1 has
  52.2 / 34.4 ps against release 1.0's 50.7 / 40.7 ps, and it is above the
  41.3 / 34.8 ps that release 1.0's tree stage read with placement
  parasitics. The leaf drivers are sized at SS within one input capacitance,
  a gated leaf (a clock gate clone) is still slower than a buffer leaf, and
  with extracted wires the group means spread over 8.9 ps at SS. Sizing the
  gated leaves at both corners is the next step.
* Register-file clock offset. The register-file path loses 9.5 ps of its
  lead once routed (21 ps in run 1). In run 1 its two long wires (multiplexer
  to row root and row root to half-row buffer) took 36.5 ps of its 146.6 ps
  to a write clock pin at FF, which the placement estimate underrates. Two
  attempts were made
  (the SLVT path with a row root midway, and the second trunk stage, 46.1 ps
  at the tree); the third, a wider rule or upper layers on those two wires,
  was not. The macro inputs meet the derated 55 ps hold with the tree's lead
  and the hold cells in front of them: +10.0 ps at the worst register-file
  pin in `func` at FF (`scripts/macro_slack.sh`).
* Setup in `func` at SS has 7.1 ps of slack (run 3 had 18.1 ps).

Also in this release:

* The tree splits a clock gate that is over the slew target at `ICGx5` or
  larger, rather than growing it (`flow/clock_slew.tcl`), and the ECO's
  setup repair makes no pin swaps (`flow/eco.tcl`).
* The ECO's route no longer stops on pins without access points
  (DRT-1231). A worker of the detailed router takes a pin into its tile when
  a wire end of the net lies on the pin there, edges included, and the first
  route leaves such ends on the tile edges of every one of its iterations,
  whose grids are offset from each other. `flow/eco.tcl` reroutes nets with
  a wire end inside their own pin on any gcell line (587 to 648 nets a
  round in runs 2 to 5); every ECO round routed to 0 violations. The
  fresh-session route (`flow/eco_route.tcl`) stays in the stage.
* `flow/names.tcl` extracts the final database again after renaming the
  tree cells that share their net's name.
* `scripts/clock_report.tcl` reports the clock network stage by stage, with
  its cells and its power at the workload activity, and the IR and clock
  report simulations model the kit's DC clock gates.
* `make views` runs the ECO again, since the `eco` target has no stamp; use
  `make -o eco views` to write views of an existing ECO database.

The figures of this section come from run 5 at 7fa0e54. Later commits
change only documents and runs records, and `runs/signoff.csv`, which
`make signoff-record` renewed on the run 5 database.

## Release 1.0

Release 1.0 is the ECO database that `make signoff` built from a clean
checkout of commit ac5449b (RTL frozen at 110ae15) in one invocation, from
synthesis through the views and the project's checks (run folder `signoff`,
record `runs/2026-12-21-release-make-signoff.rst`). It is the database of the
first release run at 80208cb (record `runs/2026-12-20-release.rst`) bit for
bit. **`signoff run signoff/bude_wcl.toml --release` on it gave SIGNOFF
PASS**: 29 checks passed, among them lock (2 of 2) and record (17 of 17
against `runs/signoff.csv`); frozen, antenna, rebuilt, levels and faults had
nothing to judge. Every check of the project passed on the same database.
`signoff/pending` holds only the two rows of the early run on CI's placed
database, whose scan clocks reach no register until the group clock
multiplexers are inserted at the clock tree stage.

Release 1.0 is no longer the hand-off database. What it does not claim:

* Its register-file setup and hold were timed against the kit's 50 ps, not
  the 55 ps of the 10% check derate that release 1.1 applies.
* The sign-off verdict did not come from the same make invocation. Its
  sign-off step stopped with SIGNOFF ERROR, since it asked for `--release`
  and `--record` together; commit 3d22c30 separates them
  (`make signoff-record`), and `make signoff-run` then ran on the same run
  folder. The record that it compares with was written by the first release
  run from the same database.
* The ECO's route stops twice on pins without access points (DRT-1231) in the
  repair session and ends there with 3,396 violations, in both runs alike;
  the fresh session (`flow/eco_route.tcl`) finds none. The cause was found
  later and is fixed in the ECO stage of release 1.1.
* Static drop on VSS has 0.04 points of margin at sign-off (2.36% against
  2.4%), and every drop figure rests on the kit's typical-only SRAM view, as
  do the paths to and from the macros.
* Hold in `func` at FF has 2.7 ps of slack on the block alone.
* The figures come from the runs at commits 80208cb and 313329f (first release
  run) and ac5449b and 3d22c30 (this run); later commits change only
  documents, the CI entry's environment defaults and how the checks name the
  scan chain file.

## Targets and results

The table below gives release 1.0's figures except where release 1.1 is
named; release 1.1's timing, clock, hold, power and IR figures are in its
section above. All other figures are from the release run (run folder `signoff`, records
`runs/2026-12-20-release.rst` and `runs/2026-12-21-release-make-signoff.rst`,
which rebuilt the same database): "sign-off" is `signoff run` on its ECO
database, "own" the project's checks on the same database.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Coherent throughput | 2.0 cycles per wave at most | 2.0 | sign-off bench | met |
| Completion to origin tags | 5 cycles at most | 4 | sign-off bench | met |
| Pick to first launch beat | 6 cycles at most | 6, asserted in every bench run and in gatesim | sign-off bench | met |
| Setup at SS, 889 ps, 25 ps uncertainty, 5% derate | slack 0 or more | +15.0 ps func, +108.5 ps shift | sign-off | met |
| Hold, 8 ps uncertainty | slack 0 or more | +2.7 ps func at FF, +7.3 ps shift at FF | sign-off | met |
| Port budgets 355 ps west, 445 ps east, driver and load | as specified | `sdc` 20 of 20, `constrained` 19 of 19 | sign-off | met |
| Clock slew | 60 ps at TT | 49.5 ps | sign-off | met |
| Port register skew | 44.45 ps in func | 24.3 ps at SS | sign-off | met |
| Outline | rectangle, 2:1, long side east-west | die 215.46 x 108.81 um (1.98), 23,444 um2 | sign-off goals, own floorplan check | met |
| Starting utilization | 48% | 48.24% at the floorplan | own floorplan check | met |
| Scan and clock pins | north edge | all 39 on the north edge | own floorplan check | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | `routing` 6 of 6 | sign-off | met |
| Static IR drop | 3% at 1.25 x (2.4% at 1.0 x) | sign-off: 1.92% VDD, 2.36% VSS; own at 1.25 x peak 1.82% and 2.26%, shift 0.88% and 0.86% | sign-off, own (estimates) | met |
| SLVT share | 35% of cells at most | 2.77% | own | met |
| Scan chains | 16, four per group, balanced within 2% | 16 of 616 to 618 (0.32%), groups in their strips, shift simulation of all chains passes | own | met |
| Known scan_out after reset | no X | 0 of 24 cycles with X on the final netlist | own four-state reset check | met |
| DRC | kit deck | `drc` 3 of 3, no judged marker | sign-off | met |
| LVS | every pin on its net | passes (metal traced; the kit has no LVS deck) | sign-off | met |
| Coverage | 90% of lines and branches | 100% and 100%, in CI | sign-off, CI | met |
| Size | 98,000 cells at most | 46,553 synthesised | sign-off | met |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog, ImageMagick and Python 3 with NumPy. `.ci/run`
installs the Debian packages that the scripts call.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: sign-off of the design, bench, coverage and mutants; the model's unit tests; `checks/macro_check.sh` on the constraints; the directed cases against the model; the coherent rate sweep at NUM_BINS 16, 32 and 40; `tests/doc_cycles.sh`, the stated cycles of the interface and specification in simulation; the flow through global placement with its tool checks; `signoff run --early` on that placement; the floorplan and scan targets | about 21 min |
| `make place` | synthesis, floorplan and placement into `build/flow/bins32` | about 25 min |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | the later stages; the ORFS stages are rebuilt only when the stage before them is newer, but `final` always repeats its renaming step and `eco` always runs again (`make -o eco views` writes the views of an existing ECO database) | 8, 85, 10, 60 and 10 min |
| `make signoff` | from a clean checkout: the flow to the ECO database, the hand-off views in `build/views`, then `signoff run --release` and the project's checks side by side, the IR maps and the layout picture | about 4.5 hours (3.3 to the views, then about 1 for sign-off beside the checks) |
| `make signoff-record RUN=signoff` | `signoff run --record` on the run's ECO database, which rewrites `runs/signoff.csv`; only after a change that moves the figures | about 1 hour |

CI (`.ci/run`) passed on a clean clone of commit 793bb25 with an empty HOME
and a bare environment (`env -i` with PATH only) in 10 minutes, beside a
flow run on the same machine. Later commits change the ECO stage and
`scripts/macro_slack.sh`, which CI does not run, documents and runs
records.
The checks that the project writes itself are listed in `checks/README.rst`.
`build/` holds every result and is not committed. The runs and their records
are listed in `runs/runs.rst`.
