.. ============================================================================
.. 2026-12-21-release-make-signoff.rst
.. Release run repeated: make signoff in one invocation, then the release bars
.. ============================================================================

==========================================
Release run repeated by ``make signoff``
==========================================

The release run (record ``2026-12-20-release.rst``) reached its ECO database
in one invocation of ``make signoff``, but its ECO route repair, views,
sign-off and checks ran by their make targets. This run repeats it from a
clean clone of commit ac5449b, which adds the fresh-session ECO route to
``make eco`` and the release bars to ``make signoff``, in a sibling folder of
the project's home, so that the sign-off command compares the lock.

One invocation
==============

``make signoff`` (run folder ``signoff``, 8 threads, 22:29 to 02:18) ran
every stage without a stop:

========================  =========================================  ============
Stage                     Figures                                    Ended
========================  =========================================  ============
Synthesis, floorplan      as in the release run                      22:36
Placement, clock tree     as in the release run                      23:02
Global route and repair   as in the release run                      23:40
Detailed route            0 violations                               00:19
Final                     as in the release run                      00:26
ECO                       DRT-1231 twice on the same scan enable     01:19
                          pins as in the release run; the third
                          attempt ended with 3,396 violations
ECO route, own session    0 violations, setup +14.7 ps, hold         01:33
                          +7.3 ps (flow timer), TNS 0 and 0
GDS and views             both modes, three corners                  01:50
Project checks            every check passes                         02:18
========================  =========================================  ============

The ECO database is the release run's, bit for bit: ``6_final.def``,
``6_1_eco.def``, ``6_1_eco.v`` and ``scan_chains.csv`` have the same MD5 sums
in both run folders, the four IR maps are the same files, and the layout
picture differs in no pixel.

The invocation's sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--release`` and ``--record`` may not be combined. Commit 3d22c30 makes
the step ``--release`` alone (``make signoff-record`` writes the record in a
run of its own), and ``make signoff-run RUN=signoff`` then ran on the same run
folder. The record that it compares with was written from the same database
(the release run, ``runs/signoff.csv``).

Project checks
==============

``make signoff-checks`` ran inside the invocation, beside the failed sign-off
step, and every check passed: the bench (``all runs: 1650 ms, 0 failed``),
``CASES PASS``, ``SWEEP PASS``, the four-state reset check on the RTL and the
simulation netlist (``scan_out X or Z in 0 of 24 cycles after reset``), the
scan shift through all 16 chains (``DONE 2046 shifts, 0 chains failed``), the
floorplan check (chains 616 to 618, 0.32%, utilization 48.24% at the
floorplan), SLVT 2.77%, and IR 1.82% VDD and 2.26% VSS at 1.25 x peak, 0.88%
and 0.86% in shift. The IR estimate at the kit Liberty's SRAM power, which is
not judged, read 3.37% VSS as before.

Release bars
============

``make signoff-run RUN=signoff`` at commit 3d22c30, that is ``signoff run
signoff/bude_wcl.toml -D run=signoff -D final=6_1_eco -j 8 --release`` on the
ECO database of this run (63 min). The lock was compared this time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        33 of 33 items passed, 388 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  routing      6 of 6 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  sdc          20 of 20 items passed, 3753 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.01497 hold_slack_ns=0.00269 ... power_mw=103.18 ...
    SIGNOFF PASS bude_wcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures equal those of the release run to the digit, and the
record check compared them with ``runs/signoff.csv``, which that run wrote.
