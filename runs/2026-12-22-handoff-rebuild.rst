.. ============================================================================
.. 2026-12-22-handoff-rebuild.rst
.. The hand-off database rebuilt for the figures that its run did not keep
.. ============================================================================

=====================================================
Hand-off database rebuilt: run 6
=====================================================

Why
===

The hand-off database is run 5 of the run record "Register-file check
derate and the release 1.1 run" (``make signoff`` at 7fa0e54). That record
kept its sign-off verdict and figures, the project's IR figures, the clock
report and the register-file pin slack, but not the item counts of every
sign-off check, the floorplan and scan check lines, the tree stage log or the
views. The documents give those figures for the block as handed over, so
the database was built again and its reports read.

What was run
============

``make signoff`` from a clean clone of 15ff4b6 in one invocation (8 threads,
run folder ``signoff``, 18:31 to 20:24). Commits after 7fa0e54 change only
documents, run records, ``runs/signoff.csv`` and the committed pictures, so
every input of the flow is the same as in run 5. The run repeated run 5 stage
for stage where run 5 logged it: the first ECO round read -2.2 ps of setup
and -0.2 ps of hold, the second resized and routed 52 nets (and 587 on tile
edges) and read +7.0 and +5.5 ps::

  ECO: worst setup -2.2 ps, worst hold -0.2 ps
  ECO: -77877 cells added, 52 nets to route again
  ECO: worst setup 7.0 ps, worst hold 5.5 ps
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bude_wcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project passed on the same database. The database is run
5's by these comparisons, which were made in full:

* Every figure of ``runs/signoff.csv`` (run 5's record) equals run 6's
  sign-off figure to the digits the record keeps, among them setup
  +7.053 ps, hold +5.475 ps, cell area 7,690.41 um2, wire length
  540,117 um and power 95.998 mW.
* The four IR maps of run 6 are byte for byte the ones committed from run 5
  (``runs/ir_*.png``), and its layout picture differs from
  ``runs/routed_layout.png`` in no pixel (``compare -metric AE``: 0). The
  files differ only in the PNG header.
* ``scripts/macro_slack.sh`` and ``scripts/hold_buffers.tcl`` read run 5's
  figures again (below).

Figures read on run 6
=====================

============================================================  ================================================
Figure                                                        Run 6
============================================================  ================================================
``sdc`` and ``constrained`` (port budgets)                    20 of 20 and 19 of 19 items
``routing`` and ``drc``                                       6 of 6 and 3 of 3 items, 0 router violations
Utilization at the floorplan (``checks/floorplan.tcl``)       48.24%
Utilization of the ECO database (same check, sign-off)        50.50%
Scan chains                                                   16 of 616 to 618 registers, 0.32%
Chain ends taken from another chain                           5 (tree stage log)
Reset check on the final netlist                              0 of 24 cycles with X on any output
SLVT share (``checks/vt_share.tcl``)                          3.01%, 1,522 of 50,567 cells
Port register spread from the mean, SS / TT / FF              28.2 / 20.5 / 16.7 ps
Scan clock mean arrival in ``shift``, SS                      234.3, 242.8, 255.3, 252.1 ps
Tree stage, after its hold repair                             314.6 / 199.6 ps mean, 47.3 / 34.7 ps skew
Group means at the tree, SS / FF                              spread 4.4 / 7.7 ps
Least register-file offset at the tree, FF / SS               48.3 / 84.3 ps, 23 hold buffers in front
Gates split by the tree's slew repair                         11
Global route                                                  no overflow, M6 at 40.0%, 28.7% in all
Liberty ``clk`` arcs, min / max, slow                         183.4 / 310.1 ps
Register-file pin, ``func`` FF hold at 55 ps                  +10.0 ps (``g_staging[7]``, ``waddr_in[4]``)
Register-file pin, ``func`` SS setup at 55 ps                 +304.4 ps (``g_return_map[4]``, ``raddr_in[4]``)
Hold cells, ECO database / tree                               1,335 / 835
Clock report, skew over all registers SS / FF                 52.2 / 34.4 ps, as run 5
Clock report, least register-file offset FF / SS              37.7 / 63.3 ps, as run 5
Clock report, spread of the group means SS / TT / FF          8.9 / 5.9 / 5.2 ps
============================================================  ================================================

What was not run or stays open
==============================

* Run 5's own logs and database are not on this machine any more, so the
  comparison above rests on the figures and pictures that run 5 committed,
  not on a checksum of its database.
* The SLVT share of run 5 was not committed; 3.01% is run 6's.
* The open items of the hand-off are unchanged: the register-file clock
  offset at FF (37.7 ps against 45 ps) and the skew over all registers at SS
  (52.2 ps against release 1.0's 50.7 ps).
