.. ============================================================================
.. 2026-12-22-macro-check-derate.rst
.. Register-file check derate and the release 1.1 run
.. ============================================================================

=====================================================
Register-file check derate and the release 1.1 run
=====================================================

Cause and fix
=============

The register files have only a typical view, and the specification (section
16) derates them by 10%: 240 ps clock to output, 55 ps setup and hold. The
common SDC derated only their arcs (``-cell_delay``). A library check takes
``-cell_check``, so every register-file setup and hold check of release 1.0
and of the earlier release 1.1 database was timed against 50 ps. One register
into ``wdata_in[0]`` of ``fakeregfile_128x64`` at FF, ideal clock, read::

  50.00   library hold time         (-cell_delay only)
 -50.00   library setup time
  55.00   library hold time         (with -cell_check 1.10 early and late)
 -55.00   library setup time

Commit ffd266a adds the two ``-cell_check`` lines to
``constraints/bude_wcl_common.sdc``. Every stage SDC of the flow carries them
(``1_synth.sdc`` to ``6_1_eco.sdc``), and ``write_sdc`` writes them into the
hand-off SDC of each mode. ``checks/macro_check.sh`` requires 55 ps on both
register-file types and the derates in both hand-off SDCs. It fails on the SDC
without the two lines (50 ps) and on a hand-off SDC that lacks one type.

Macro check before and after
============================

``scripts/macro_slack.sh`` times the 2,004 register-file input pins of the
release database with sign-off's parasitics, once as constrained and once
with the check derate set back to 1.0. Shift mode times no register-file
pin, since the register files take ``clk``, which shift mode does not define.

=====================  =========  ==========================================  ==========
Check                  Library    Worst pin                                   Slack (ps)
=====================  =========  ==========================================  ==========
func, FF, hold         50.0 ps    ``g_staging[7].staging.macro/waddr_in[4]``  +15.0
func, FF, hold         55.0 ps    ``g_staging[7].staging.macro/waddr_in[4]``  +10.0
func, SS, setup        50.0 ps    ``g_return_map[4]...macro/raddr_in[4]``      +309.4
func, SS, setup        55.0 ps    ``g_return_map[4]...macro/raddr_in[4]``      +304.4
shift, FF and SS       both       none timed                                  -
=====================  =========  ==========================================  ==========

No register-file pin is below zero in either reading. On the final database
of run 4 before its ECO (flow extraction) the same hold reading was +13.7 and
+8.7 ps.

Run 4: make signoff at ffd266a
==============================

``make signoff`` from a clean checkout of ffd266a in one invocation gave
SIGNOFF FAIL, 28 passed, on slack alone::

  setup/func/SS  -0.002097 ns, bin_classifier.f_count[0] to bin_state.pend_count_q[85]; 7 of 21288 endpoints miss
  hold/func/FF   -0.000191 ns, return_unit.masked_tag_q[226] to launch_aligner.g_lane[8].staged[17]/SI

The ECO's repair had read +20.1 ps on the final database's parasitics. It
upsized ``place9874``, the driver of a 40-load net (``BUFx6f`` to ``BUFx10``),
and ``_57929_`` (``AND5x1`` to ``AND5x2``). Both nets were routed again, the
wire from ``place9874`` to the ``AO21`` sink ``_65617_`` took 16 ps more
(122.8 to 138.8 ps) and the larger ``AND5`` 7 ps more, so the path went from
+16.8 to -2.1 ps. The flow's extraction after the ECO read the same -2.2 and
-0.2 ps as sign-off.

Commit 7fa0e54 repairs the written ECO database again with its own
extraction, at half the margins (10 ps setup, 5 ps hold), while the worst
setup or hold over both corners is under 1 ps, three rounds at most. On run
4's ECO database the second round resized 13 cells, added 3 hold buffers and
routed 52 nets (and 587 on tile edges) to 0 violations: +7.0 ps setup and
+5.5 ps hold by the flow's extraction.

Run 5: make signoff at 7fa0e54
==============================

``make signoff`` from a clean checkout of 7fa0e54 in one invocation (8
threads, 07:30 to 09:30, beside run 4's sign-off for its first 15 minutes)
repeated run 4 up to the first ECO round (-2.2 / -0.2 ps), ran the second
round (+7.0 / +5.5 ps) and stopped there::

  PASS  slack        33 of 33 items passed, 153 s
  PASS  clocks       19 of 19 items passed, 1263 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bude_wcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project passed on the same database, among them
``checks/macro_check.sh`` on the constraints and on both hand-off SDCs and
``tests/doc_cycles.sh`` (9 of 9). ``make signoff-record RUN=signoff`` then
renewed ``runs/signoff.csv`` on this database (SIGNOFF PASS, 28 passed).

The figures of the earlier release 1.1 database (run 3) and of this one are
listed in the following table, from sign-off unless marked.

==============================================  ==============  ==============
Figure                                          Run 3           Run 5
==============================================  ==============  ==============
Register-file library setup and hold            50 ps           55 ps
Setup, func SS / shift SS (ps)                  +18.1 / +131.1  +7.1 / +128.0
Hold, func FF / shift FF (ps)                   +5.5 / +5.5     +5.5 / +8.8
Clock slew at TT (ps)                           51.2            48.2
``clock_arrival_clk_func`` SS (ps)              312.4           312.1
Skew over all registers SS / FF (clock report)  50.7 / 35.7     52.2 / 34.4
Least register-file offset FF (clock report)    38.8            37.7
Hold cells (``scripts/hold_buffers.tcl``)       1,319           1,335
``power_mw``                                    96.00           96.00
Static IR VDD / VSS                             1.81% / 2.30%   1.81% / 2.30%
==============================================  ==============  ==============

What failed or went unchecked
=============================

* Run 4 failed sign-off on slack (above). Its database is not kept.
* Setup at SS in ``func`` has 7.1 ps of slack, less than run 3's 18.1 ps.
* The register-file clock offset at FF (37.7 ps) stays below the 45 ps rule
  of specification section 3.2; the derated 55 ps hold is met with the tree's
  skew and hold cells (+10.0 ps at the worst register-file pin).
* Shift mode times no register-file pin, so the table above has no shift
  figure.
* The skew over all registers at SS (52.2 ps) is above release 1.0's sign-off
  database (50.7 ps).
