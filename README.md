# Bude-WCL wave compaction launcher

Bude-WCL is the wave compaction launcher of a ray-tracing shader core. It takes
divergent 32-lane waves from ray traversal on its west edge, sorts their lanes
by shader key into 32 bins held in eight staging SRAMs, and launches packed
waves of one key to shader dispatch on its east edge, two 16-lane beats per
wave with a launch ID. On a completion it returns the finished lanes' origin
tags west from a return map of six SRAMs. The block is one flat level,
`bude_wcl`, in ASAP7 at 1.125 GHz (889 ps at SS 0.63 V 100 C), with full scan
on four staggered scan clocks.

![Routed layout, run rtl3 (ECO database)](runs/routed_layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

## Status

**The RTL is frozen** at commit 110ae15 (specification, section 20). Later RTL
changes need a reason from a report, a review or a failing test.

The block is **not signed off**. The figures below come from the runs named
in the table (`runs/runs.rst` gives each run's commit and record). The
hand-off database is the ECO database of run rtl3 (RTL of 110ae15, scripts of
5c7bf57), on which `signoff run` and the project's own checks ran in full:
its verdict was **FAIL** (24 checks passed), and every item that failed is
now listed in `signoff/pending` with its figure and cause.

Closed:

* RTL at full size (NUM_BINS = 32), the reference model and a self-checking
  bench of 11 runs; coverage 100% of lines and branches, in CI; mutants 30 of
  30 and 20 of 20; the bench passes on the synthesised and the final netlist
  from four starts each (gatesim).
* The whole flow to a routed, filled and streamed database with an ECO stage:
  scan stitching (16 chains of 617), four group clock multiplexers and their
  trees, register-file clocks ahead of the trees, global route with no
  overflow, detailed route with no violation, and the hand-off views.
* Sign-off of the ECO database of run rtl3 in both modes at SS, TT and FF:
  24 checks pass, among them gatesim, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, lvs, power, electrical, corners,
  constrained, sdc, exceptions and goals.
* The project's scan shift simulation through all 16 chains, the SLVT share
  and the IR check (estimate) pass on that database.

Open (`signoff/pending`):

* Setup at SS misses by 15.8 ps on 4 endpoints, hold at FF by 3.1 ps on one
  (run rtl3); the ECO stage now keeps 20 ps of setup and 10 ps of hold margin.
* Sign-off's IR drop on VSS is 2.90% against 2.4%, with the macros' power
  from the kit's typical-only Liberty (66.7 of 104.0 mW); by the
  requirement's SRAM figures the project's check reads 1.76% at 1.25 x peak.
* The kit deck finds M9.W.5 on the 20 um bump straps of run rtl3. The grid
  now lays 2 um straps: run rtl4, rebuilt with them, routed with no
  violation and the deck finds no M9.W.5 on its final database, but its ECO
  stopped on a pin without an access point (DRT-1231). The ECO script now
  clears the nets on such pins; rtl4's ECO database and its full sign-off
  are the next step, and would replace rtl3 as the hand-off.
* One clock pin has 60.032 ps of slew against 60 ps at TT.
* `scan_out` is unknown after reset in the four-state netlist simulation,
  since each chain ends on a data register without reset.
* The shift groups overlap by up to 0.8 um at their cuts after the tree's
  legalisation (floorplan check).
* runs/signoff.csv is not yet written (the record check).

## Targets and results

"Sign-off" figures are from `signoff run` on the ECO database of run rtl3
(commit 5c7bf57); "own" figures are the project's checks on that database.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Coherent throughput | 2.0 cycles per wave at most | 2.0 | sign-off bench, rtl3 | met |
| Completion to origin tags | 5 cycles at most | 4 | sign-off bench, rtl3 | met |
| Pick to first launch beat | 6 cycles at most | 6, asserted in every bench run and in gatesim | sign-off bench, rtl3 | met |
| Setup at SS, 889 ps, 25 ps uncertainty, 5% derate | slack 0 or more | -15.8 ps func (4 endpoints); +43.3 ps shift | sign-off, rtl3 ECO | open |
| Hold at FF, 8 ps uncertainty | slack 0 or more | -3.1 ps func and shift (1 endpoint) | sign-off, rtl3 ECO | open |
| Port budgets 355 ps west, 445 ps east, driver and load | as specified | `sdc` 20 of 20 in both modes | sign-off, rtl3 ECO | met |
| Shift: four 250 MHz scan clocks 1 ns apart | timed in `shift` | setup +43.3 ps at SS, hold -3.1 ps at FF | sign-off, rtl3 ECO | open (hold) |
| Outline | rectangle, 2:1, long side east-west | die 215.46 x 108.81 um (1.98), core 213.30 x 106.65 um | rtl2, rtl3 | met |
| Starting utilization | 48% | 48.07% at the floorplan (53.7% routed, with the tree and repairs) | rtl2, rtl3 | met |
| Scan and clock pins | north edge | all 39 on the north edge | own floorplan check, rtl3 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | `routing` passes with top layer M7 and supply M9 | sign-off, rtl3 ECO | met |
| Static IR drop, 1.25 x peak | 3% per rail | own: 1.42% VDD, 1.76% VSS (estimate); sign-off at 1.0 x: 2.39% VDD, 2.90% VSS against 2.4% | rtl3 ECO | open (sign-off VSS) |
| Static IR drop, 1.25 x shift | 3% per rail | own: 0.73% VDD, 0.67% VSS (estimate) | rtl3 ECO | met (estimate) |
| SLVT share | 35% of cells at most | 1.87% | own, rtl3 ECO | met |
| Scan chains | 16, four per group, balanced within 2% | 16 of 617 (0.00%); shift simulation passes; groups overlap by up to 0.8 um | own, rtl3 ECO | open (group strips) |
| DRC | kit deck, nothing beyond a stock block | 7 markers of M9.W.5 (bump straps) on rtl3; none on rtl4's final database | sign-off, rtl3 ECO; `--only drc` on rtl4 | open |
| LVS | every pin on its net | passes (metal traced; the kit has no LVS deck) | sign-off, rtl3 ECO | met |
| Coverage | 90% of lines and branches | 100% and 100%, in CI | CI | met |
| Size | 98,000 cells at most (locked ceiling) | 46,553 synthesised, 57,620 placed | sign-off, rtl3 | met |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog, ImageMagick (for the committed picture only) and
Python 3. `.ci/run` installs the Debian packages that the scripts call.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: sign-off of the design, bench, coverage and mutants; the model's unit tests; the directed cases against the model; the coherent rate sweep at NUM_BINS 16, 32 and 40; the flow through global placement with its tool checks; `signoff run --early` on that placement; the floorplan and scan targets | about 25 min |
| `make place` | synthesis, floorplan and placement into `build/flow/bins32` | about 30 min |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | the later stages, each rebuilt only when the stage before it is newer | 20, 60, 10, 20 and 10 min |
| `make signoff` | the whole flow from a clean checkout to the ECO database and the hand-off views, then `signoff run signoff/bude_wcl.toml` and the project's own checks | about 4 hours |

`make signoff` has not run end to end in one invocation; its stages ran one
by one for runs rtl3 and rtl4 (the run records name the stage commands).
CI (`.ci/run`) passed on a clean clone of commit 9df3183 with an empty HOME
in 21 minutes.
`build/` holds every result and is not committed. The checks that the project
writes itself are listed in `checks/README.rst`.
