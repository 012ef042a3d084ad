.. ============================================================================
.. 2026-12-20-release.rst
.. Release run: make signoff from a clean checkout, the ECO route, sign-off
.. ============================================================================

=========================
Release run (``signoff``)
=========================

The release run rebuilt the block with ``make signoff`` on a clean clone of
commit 80208cb (RTL of 110ae15), in the run folder ``signoff``. It carries all
fixes of the closure trials: chains that end on reset registers and follow the
clock leaves, shift groups held in their strips, the kit's delay cells for
hold at the tree, the clock slew target, the denser staging grid, and 20 ps
of setup margin in the repair after global routing.

The run went from synthesis through the ECO stage in one invocation (17:41 to
20:32). The ECO's own route then had to be repaired, as described below, so
the rest ran by its make targets on the same run folder at commit 313329f,
which adds only that repair: ``flow/eco_route.tcl`` in a session of its own,
the ECO database's GDS, then ``make views RUN=signoff -o eco`` and ``make
signoff-run`` side by side, then ``make signoff-checks``.

Stages
======

The stage figures are listed in the following table, setup at SS and hold at
FF from the flow's own timer.

========================  ==========================================================  ========
Stage                     Figures                                                     Time
========================  ==========================================================  ========
Synthesis                 46,567 cells, 9,992 um2                                     4 min
Floorplan                 M9 bump straps 12 a rail, 4 bump columns                    3 min
Placement                 setup +78.5 ps with ideal clocks (80 ps repair margin)      16 min
Clock tree                chains of 616 to 618, leaf changes 7,132 to 991, skew       8 min
                          41.3 ps at SS and 34.8 ps at FF, 2,202 hold buffers,
                          register-file offset 64.8 ps at FF, setup -30.0 ps on 19
                          endpoints, 4 flops moved back into their strips
Global route and repair   0 overflow, 648,220 um, setup repaired to +20.2 ps, 289     39 min
                          hold buffers
Detailed route            20,502 violations after the first iteration, 0 after the    46 min
                          eighth, 545,893 um
Final                     setup -6.0 ps (TNS -36.2 ps), hold -7.3 ps (TNS -59.7 ps)   6 min
ECO                       229 setup endpoints to +20.1 ps, clock slew 64.7 ps at      45 min
                          most (no driver resized), 948 hold buffers, 2,180 nets
                          routed again
ECO route in a session    0 violations, setup +14.7 ps, hold +7.3 ps                  12 min
of its own
========================  ==========================================================  ========

The repair after global routing met its margin (+20.2 ps), and the final
stage read -6.0 ps against -39.7 ps in run rtl4 on the same paths. Hold
buffers at the tree fell from 7,332 (rtl4) to 2,202 and in the ECO from 3,322
to 948.

ECO route
=========

The ECO's route stopped twice on a scan enable pin without an access point
(DRT-1231)::

    [ERROR DRT-1231] Pin compaction_crossbar.x_mask_q\[7\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin launch_aligner.map_write_tags\[115\]$_SDFF_PP0_/SE does not have access point

Each time the script destroyed the wires of the named pin's net and of two
others and routed again. The third attempt ran to its end, but it reported
3,396 violations from its fourth iteration to its thirtieth, each of which
took no time, and wrote the database. A fresh session on that database
(``flow/eco_route.tcl``) found no violation in its first iteration and wrote
the database again, with the same timing and a DEF of the same size. The
violations were therefore most likely in the retrying session's own state
and not in the database, but this was not shown. ``make eco`` now always runs
the fresh session after the ECO.

Sign-off
========

``signoff run signoff/bude_wcl.toml -D run=signoff -D final=6_1_eco -j 8
--record`` (started 20:53, 50 min)::

    PASS  slack        33 of 33 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: ... setup_slack_ns=0.01497 hold_slack_ns=0.00269 ... power_mw=103.18 ...
    SIGNOFF PASS bude_wcl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that the run wrote are in ``runs/signoff.csv``. The items that
closed the open rows of the earlier hand-off are listed in the following
table.

=====================  ==============================  ===========================
Item                   Release run                     Run rtl3 (ECO database)
=====================  ==============================  ===========================
setup/func/SS          +15.0 ps                        -15.8 ps
hold/func/FF           +2.7 ps                         -3.1 ps
hold/shift/FF          +7.3 ps                         -3.1 ps
drop/VSS               2.36% (at most 2.4%)            2.90%
drop/VDD               1.92%                           2.39%
slew/func/TT (clocks)  49.5 ps (at most 60)            60.03 ps
drc (M9.W.5)           none                            7 markers
record                 written                         not written
=====================  ==============================  ===========================

The VSS drop has 0.04 points of margin. Its worst node moved from staging
macro 0 to a clock load cell in the south-east corner (210.9, 9.7 um), and
VDD's to a clock leaf buffer at (101.6, 91.5 um). The deck ran on 49 of the
die's 242 windows, as sign-off draws them.

Release bars
============

``signoff run signoff/bude_wcl.toml -D run=signoff -D final=6_1_eco -j 8
--release --out build/signoff/release`` ran on the same ECO database at
commit 313329f (started 22:31, 57 min), in the same clone, so the lock check
had no lock to compare::

    PASS  slack        33 of 33 items passed, 282 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  sdc          20 of 20 items passed, 3394 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.01497 hold_slack_ns=0.00269 ... power_mw=103.18 ...
    SIGNOFF PASS bude_wcl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With the release bars every figure equalled the run with ``--record``, and
the record check compared them with ``runs/signoff.csv`` (17 of 17).

Project checks
==============

``make signoff-checks`` ran after the views and passed every check
(``checks rc 0``):

* the bench (``all runs: ..., 0 failed``), the directed cases against the
  model (``CASES PASS``) and the coherent sweep;
* four-state reset on the RTL and on the simulation netlist: ``scan_out X or
  Z in 0 of 24 cycles after reset``;
* scan shift through all 16 chains on the simulation netlist, 616 to 618
  registers, every register holding both patterns;
* floorplan, pins, layers, chains and groups: ``chain balance 616 to 618
  flops, 0.32%``, ``shift groups in vertical strips, x ranges west to east
  1.2-23.2 23.3-74.5 74.6-144.4 144.4-212.1 um``, utilization 48.24% at the
  floorplan;
* SLVT share 2.77% (1,483 of 53,612 cells);
* IR at 1.25 times peak 1.82% VDD and 2.26% VSS, at 1.25 times shift 0.88%
  and 0.86%, against 3% (estimates on the typical-only SRAM view).

The same IR check with the SRAMs at their kit Liberty's power, run beside it
as an estimate and not judged, read 2.30% VDD and 3.37% VSS at peak (staging
macro 1), 0.91% and 0.87% in shift.

Pictures
========

``runs/routed_layout.png`` is the picture that ``make picture`` drew of the ECO
database (cells grey, register files blue, the M8 mesh and the M9 bump straps
red for VDD and green for VSS), reduced to 64 colours. ``runs/ir_peak_VDD.png``,
``ir_peak_VSS.png``, ``ir_shift_VDD.png`` and ``ir_shift_VSS.png`` are the maps
of the project's IR check on the same database, on a scale from 0 to 3% of
0.63 V, estimates on the typical-only SRAM view.
