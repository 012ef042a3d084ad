.. ============================================================================
.. 2026-12-21-clock-tree-1.1.rst
.. Designed clock tree of release 1.1: trials and release run
.. ============================================================================

=======================================
Release 1.1: designed clock tree
=======================================

Release 1.0 took its clock tree from the stock tree builder. The builder
balanced the ungated registers of each group against the gated branches with
about 113 ps of delay buffers and hung 513 dummy loads on the tree, and the
block's ``clk`` sink had 433.7 ps of mean insertion delay at SS. Release 1.1
replaces the builder with the project's own tree (``flow/clock_tree.tcl``,
sourced from the tree stage's pre-hook, which takes over the flow's call to
the stock builder) and moves the register-file clock to SLVT cells. The RTL is
unchanged (frozen at 110ae15).

Before: release 1.0
===================

``scripts/clock_report.tcl`` walks the clock network from the ``clk`` port
and reports each stage, its cells and its share of the mean arrival over all
registers, and the clock network's power at the workload activity. On the
release 1.0 ECO database with the sign-off extraction it gives the following
figures, in ps. The register-file row is that path's own delay from its
multiplexer to the macro clock pins.

==========================================  =====  ========  ========  ======================
Stage                                       Cells  SS        FF        Cells by type
==========================================  =====  ========  ========  ======================
Port driver and pin                         -      55.6      30.5      -
Trunk                                       5      99.4      58.6      ``BUFx24``
Trunk balancing buffers (group 0 only)      2      13.2      8.4       ``BUFx24``
Group multiplexers                          4      41.0      23.2      ``AO22x2``
Balancing buffers (gated against ungated)   54     59.7      36.2      ``BUFx24``
Group tree, two to six levels               937    159.7     100.9     ``BUFx24``
Clock gates                                 102    18.3      10.1      ``ICGx1``
Dummy loads                                 513    -         -         inverters and buffers
Register-file clock (mux to macro pin)      37     271.4     159.8     incl. 3 delay buffers
==========================================  =====  ========  ========  ======================

The balancing buffers pass 86.6 ps at SS on the 6,798 registers whose paths
hold them, 59.7 ps averaged over all registers. The mean arrival over all
registers is 433.7, 322.5 and 259.4 ps at SS, TT and FF (the sign-off figure
``clock_arrival_clk_func``), and 424.9, 316.2 and 254.6 ps over the 1,783
port registers. The skew over all registers with extracted wires is 50.7 ps at
SS and 40.7 ps at FF; the tree stage had read 41.3 and 34.8 ps with placement
parasitics. The clock network took 12.25 mW in the group tree, 0.83 mW in the
balancing buffers and 0.56 mW in the dummy loads at TT, out of 14.39 mW in the
timer's clock group. The clock pins took 9.17 mW in the registers and 66.5 mW
in the register files, the latter from the kit's typical-only macro Liberty
(an estimate); the script takes a clock pin's power as the drop in its cell's
internal power when the pin's activity is set to zero.

Trials of the tree
==================

Every trial below ran the tree stage's hooks on release 1.0's placed
database (commit 85ef637) without the repair, with placement parasitics, on
variants of ``flow/clock_tree.tcl`` in the working copy. Only the variant
taken (E) was committed (81eb4eb). Figures are the register arrival mean and
skew at SS and FF, and the least register-file clock offset at FF, in ps.

=====  ============================================================  =====  =========  ===========  ===============
Trial  Structure                                                     Mean   Skew       Offset, FF   Outcome
                                                                     SS     SS / FF
=====  ============================================================  =====  =========  ===========  ===============
A      Gates take a branch or root by their leaves; trunk of two     324    62 / 41    4            gates too slow
B      As A with every driver sized among all sizes; one trunk       321    65 / 32    28           sizing unstable
C      Large gates beside the mux, driven by it                      355    82 / 48    34           mux overloaded
D      Gates cloned to the leaf level, leaves of 32                  289    53 / 42    12           taken
E      D with roots and leaves sized within one input capacitance    287    53 / 38    12           taken
F      E with gate leaves of 16                                      287    54 / 44    28           not taken
=====  ============================================================  =====  =========  ===========  ===============

In A a gate with many registers drove its own branch buffers across the
strip, and ``launch_aligner.capture_gate`` (an ``ICGx8DC`` with 29 leaves over
50 um) gave a 192 ps edge. In B the branch level widened from 22 to 65 ps
when each driver was sized among all sizes, because a new input capacitance
moves every driver beside it on the same net. In C the group multiplexer
(``AO22x2``) drove nine loads with a 289 ps edge. D makes every register six
stages from the pin, a clock gate in place of a leaf buffer, and E sizes the
roots and the leaf drivers only within one input capacitance. A gate is still
about 15 ps slower than a leaf buffer at SS, which is the largest share of the
remaining skew. A second trunk level (a buffer between each pair of
multiplexers) added 30 ps at SS and 21 ps at FF.

The register-file clock was tried five ways on the tree of E. A root at the
pin and row buffers at the centroid of their gates left the macro clock pins
12 ps ahead of the earliest launching register at FF, and 53 macro input
pins then missed hold by up to 9.6 ps. Buffers beside the multiplexer put the
whole load at the end of a 140 um wire (gate output at 181 ps at FF). A
multiplexer for each half row on the trunk added 25 ps to every group through
the trunk's extra wire, and its ``AO22x2`` gave a 180 ps edge. SLVT cells on
the path gave 24.7 ps of offset, and a row root midway to the row 28.6 ps,
with every macro input meeting hold (worst +7.3 ps at FF). The second trunk
level gave 46.1 ps of offset but put the mean at 316 ps at SS, 4 ps from the
target, so it was not taken.

Release attempt and trial t3
============================

``make signoff`` started from a clean checkout of 85cea4b (run folder
``signoff``). Its tree stage gave the figures below, and then the stage's
slew repair left eleven ``ICGx5`` leaf gates of 25 to 32 registers at up to
108.8 ps at a register clock pin at SS, against the 65 ps target, since the
repair's list of gate sizes ended at ``ICGx5``::

  Clock slew: pass 3, worst 108.8 ps at a register clock pin, 11 drivers over 65 ps, 0 resized
  Clock tree repair: 895 cells added, 840 hold buffers, 26 in front of the register files

The list now runs on through the kit's DC gates (commit 05f34b1), and the run
was stopped, since a rebuild from synthesis to sign-off no longer fitted in
the session. Trial t3 ran the tree stage of 05f34b1 on the attempt's placed
database (eight threads, the thread count of ``make signoff``) and went on
through the route::

  Clock slew: pass 4, worst 71.4 ps at a register clock pin, 2 drivers over 65 ps, 0 resized
  Clock tree repair: 890 cells added, 835 hold buffers, 23 in front of the register files
  Register file clock offset, least at fast: 48.3 ps
  Register file clock offset, least at slow: 84.3 ps

The two gates left over 65 ps at SS are ``ICGx8DC`` odd-lane gates
(``g_odd[2]``, ``g_odd[7]``), the largest gate of the kit. The tree-stage
figures of the attempt and of t3 are listed in the following table, in ps,
after the tree's hold repair, with placement parasitics.

=============================================  ===========  ===========  ===========
Figure                                         1.0 tree     Attempt      t3
=============================================  ===========  ===========  ===========
Mean register arrival, SS                      438.6        314.8        314.6
Mean register arrival, FF                      261.3        199.7        199.6
Skew over all registers, SS                    41.3         52.3         47.3
Skew over all registers, FF                    34.8         34.7         34.7
Spread of the group means, SS                  7.0          4.6          4.4
Least register-file clock offset, FF           64.8         48.3         48.3
Hold buffers at the tree                       2,202        840          835
=============================================  ===========  ===========  ===========

``scripts/hold_buffers.tcl`` on t3's tree database counts 835 hold buffers:
77 on scan inputs, 550 on functional register data, none at the register
files or output ports, and 208 of several classes or none. The gated leaves
arrive later than the ungated ones at SS in every group (group 1: 321.0
against 311.7 ps), which is the largest share of the skew at SS.

The global route of t3 had no overflow (29.0% of the capacity in use, M2 at
41.6%). Its repair found 914 endpoints under the 20 ps setup margin, worst
-45.8 ps, worked on the worst half for 30 minutes and left +16.4 ps, then
added 153 hold buffers on 186 endpoints (hold +5.0 ps at FF)::

  [INFO GRT-0096] Final congestion report: ... Total 3232140 936857 28.99% 0 / 0 / 0
  [INFO RSZ-0032] Inserted 153 hold buffers.

The detailed route of t3 ended clean after four iterations (20,207, 3,373,
2,621, 44 and 0 violations, 38 minutes on eight threads), with 544,907 um of
wire and 609,742 vias (release 1.0: 546,344 um and 625,872 vias)::

  [INFO DRT-0199]   Number of violations = 0.

On t3's final database (after fill), with parasitics extracted by the flow's
own rules and the constraints' 5% derate, the tree report reads as follows,
in ps. Its arrivals are taken midway between early and late, so the offset
does not yet carry the derate's loss on the two unshared paths.

=============================================  ===========  ===========
Figure                                         t3 tree      t3 final
=============================================  ===========  ===========
Mean register arrival, SS                      314.6        310.0
Mean register arrival, FF                      199.6        196.1
Skew over all registers, SS                    47.3         61.6
Skew over all registers, FF                    34.7         43.5
Spread of the group means, SS                  4.4          13.9
Least register-file clock offset, FF           48.3         27.5
Setup at SS, worst (endpoints under 0)         0.0 (0)      -32.6 (65)
Hold at FF, worst (endpoints under 0)          0.0 (0)      -1.3 (1)
=============================================  ===========  ===========

The register-file path lost 21 ps of its lead at FF once routed: its clock
reaches ``g_staging[7]`` at 159.3 ps against 186.8 ps for the earliest
register that launches into it. That path crosses the block from the pin to
the south macro row through two long wires, and the wire share is what the
placement estimate gets least right, as review finding C4 expected. The skew
grew with the extracted wires too, most in group 2 (50.3 ps at SS), where
the gated leaves arrive 5 ps later than the ungated ones on average and up to
341 ps at the latest. The setup misses are the ones the ECO closes with
extracted wires, as in release 1.0 (-6.0 ps at its final stage).

The ECO's repair on t3's final database reported that it closed the 65
setup endpoints to +20.2 ps with 491 hold buffers. Those figures are the
repair's own view, which the release run below showed to be wrong: it read
parasitics in which the renamed tree cells had no wires. The ECO's route
stopped once, in its third iteration (the router counts from 0th), on a pin
that the check of commit ef109de does not cover::

  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin ingress_buffer.g_entry\[1\].entry_q\[10\]$_DFF_P_/D does not have access point
  ECO: route attempt 1 stopped (DRT-1231); wires destroyed on 1 nets: net1009

First release run
=================

``make signoff`` (run 1) ran from a clean checkout of 178d910 (run folder
``signoff``, eight threads). From synthesis through the final stage it
repeated trial t3 figure for figure: the same tree report, 153 hold buffers
after global routing, 609,742 vias. A second run from a clean checkout of
7cc8eb2, started an hour earlier to give the record, was identical up to its
ECO. Two faults stopped the release at the ECO.

ECO parasitics after the renaming
---------------------------------

The final stage renames every instance that shares its name with a net,
since a simulator refuses such a netlist. The designed tree names each
buffer after the net it drives, so 222 tree cells were renamed, after the
final stage had written its SPEF under the old names. The ECO read that SPEF,
and the timer dropped every pin of a renamed cell (1,001 ``STA-1654``
warnings), so the tree nets at those cells had no wires in the repair's
view. The repair saw -20.5 ps of setup where the renamed database, extracted
again, gives -32.6 ps, and the first run's ECO ended, by the extraction of
its own result, at -16.8 ps of setup at SS and -5.0 ps of hold at FF::

  [WARNING STA-1654] .../6_final.spef line 268657, node clock_leaf_3_9:A not a pin or net:number
  After the ECO, corner slow ... bin_state.pending[4]$_SDFF_PP0_/D ... -16.8 (VIOLATED)
  After the ECO, corner fast ... launch_aligner.g_lane[15].staged[13]$_DFF_P_/SI ... -5.0 (VIOLATED)

Commit d322921 extracts the renamed database again in ``flow/names.tcl``.
With that SPEF the release run's ECO saw the true misses, added 436 hold
buffers and ended at +13.7 ps of setup at SS and +2.1 ps of hold at FF by
its own extraction::

  [INFO RSZ-0032] Inserted 436 hold buffers.
  Clock slew: pass 4, worst 77.7 ps at a register clock pin, 7 drivers over 65 ps, 0 resized

DRT-1231 in the third iteration
-------------------------------

A worker of the detailed router takes a pin into its tile when a wire end of
the pin's net lies on the pin inside the tile, edges included, and stops
when none of the pin's access points lies in the tile (DRT-1231). The first
route splits its wires at every tile edge, and its tiles of 7 by 7 global
routing cells start at another offset in each iteration, so wire ends lie on
several families of gcell lines. The check of commit ef109de took only the
lines of the first iteration. On the final database, wire ends inside their
own pins lie on 8 nets at lines of the first family, on 27 at lines offset
by 5 and on 135 at lines offset by 2, and ``net1009`` of the stuck D pin is
among the last, at (17.100, 8.217) um on M2. Commit d322921 checks every
gcell line, which reroutes 591 nets (many on macro pins, whose M4 shapes cross
several lines). The release run's ECO route then ran once to 0 violations
(3,641, 238, 145, 11, 0), with no stop.

Restart from the ECO
--------------------

No second build from synthesis was run. The release database is
therefore the final database of the clean-checkout run of 178d910, with the
final stage's renaming step and the ECO run again at d322921 (``make eco
views RUN=signoff`` in the same checkout, fast-forwarded to d322921, which
changes only ``flow/names.tcl`` and ``flow/eco.tcl`` after 178d910). The
stages before the ECO are those of the clean run, unchanged.

Sign-off
--------

The record was renewed on the release database with ``signoff run --record
--only placement,routing,power,slack,constrained,exceptions`` (commit
b28c46a), and ``make signoff-run`` (``signoff run --release``) then ran on the
same database at b28c46a::

  FAIL  clocks       17 of 19 items passed, 2931 s
          fail slew/func/TT: 61.419 ps (at most 60), compaction_crossbar.g_odd[2].lane_q[29]$_DFF_P_/CLK; 2 of 9872 pins over
          fail slew/shift/TT: 61.419 ps (at most 60), compaction_crossbar.g_odd[2].lane_q[29]$_DFF_P_/CLK; 2 of 9872 pins over
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL bude_wcl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off. The two pins sit behind the
odd-lane gate clone of ``compaction_crossbar.g_odd[2]``, an ``ICGx8DC``, the
kit's largest gate, which the slew repair could not grow; the flow's own
estimate had left seven such clones at up to 77.7 ps at SS. Splitting those
leaves, so that no clone drives a whole odd-lane leaf alone, is the fix, and
it is not in this release. Hold is +2.1 ps in both modes at FF (shift
+2.1 ps, func +2.1 ps), setup +13.8 ps in ``func`` and +119.0 ps in
``shift`` at SS, and the port registers lie within 30.5 ps of their mean.

The project's checks (``make signoff-checks``) all passed on it: bench, cases,
coherent sweep, reset X checks on the RTL and the final netlist, the shift
simulation of all 16 chains, the floorplan check, the SLVT share (3.36%) and
the IR check (1.62% on VDD and 2.09% on VSS at 1.25 times peak, the worst
at the register-file half-row buffers). The IR estimate at the kit Liberty's
SRAM power, which is not judged, reads 3.34% on VSS, as in release 1.0.

Second release run: split clock gates
=====================================

Commit 6742265 splits a clock gate at the tree instead of growing it once
it is over the 65 ps slew target at SS at ``ICGx5`` or larger
(``flow/clock_slew.tcl``, specification section 3.1). Run on the placed
database of the first release run, the tree stage split 11 gates and met
the target in three passes, with insertion, skew, the register-file offset
and the 835 hold buffers as before::

  Clock slew: compaction_crossbar.g_odd\[2\].odd_gate.icg split, 14 of 27 registers to compaction_crossbar.g_odd\[2\].odd_gate.icg_split0
  Clock slew: pass 1, worst 114.5 ps at a register clock pin, 118 drivers over 65 ps, 108 resized, 10 split
  Clock slew: pass 2, worst 78.9 ps at a register clock pin, 13 drivers over 65 ps, 12 resized, 1 split
  Clock slew: pass 3, worst 64.9 ps at a register clock pin, 0 drivers over 65 ps, 0 resized, 0 split

``make signoff`` (run 2) then ran in one invocation from a clean checkout of
6742265 (run folder ``signoff``, eight threads, 4 hours 13 minutes with
sign-off). Its placed database was bit for bit that of the first release
run. The global route had no overflow and left +20.5 ps of setup after its
repair with 135 hold buffers. The detailed route ended clean after nine
iterations (540,086 um, 608,584 vias). The final database read -1.3 ps of
setup at SS and -2.0 ps of hold at FF, since the renaming step now extracts
again. The ECO grew four clock drivers to meet 65 ps at SS with the routed
wires, added 349 hold buffers, and routed once to 0 violations, with no
stop on DRT-1231 (648 nets with wire ends on gcell lines rerouted)::

  Clock slew: pass 5, worst 65.0 ps at a register clock pin, 0 drivers over 65 ps, 0 resized, 0 split
  [INFO RSZ-0032] Inserted 349 hold buffers.
  After the ECO, corner slow ... bin_state.pending[15]$_SDFF_PP0_/D ... -2.3 (VIOLATED)

Sign-off failed on setup only: the clock slew now passes, and one path
misses by 2.2 ps at SS in ``func``::

  fail setup/func/SS: -0.002233 ns (at least 0), bin_classifier.f_count[0]$_DFFE_PP_/QN to bin_state.pending[15]$_SDFF_PP0_/D; 1 of 21288 endpoints miss

The ECO's setup repair had swapped the inputs of ``_65441_`` (an
``AO21x1``) behind the 40-load net of ``place9874``. The swapped input has
no wire in the extracted parasitics until it is routed again, so the repair
read the path at +20.7 ps. Rerouted, the wire to the new pin took 60.4 ps
against 50.4 ps to the old one, with a 187 ps edge, and the cell 9.5 ps
more. Commit d6ea66c leaves pin swaps out of the ECO's setup repair.

Third release run: ECO without pin swaps
========================================

The ECO stage of d6ea66c (run 3) ran on the final database of run 2 (eight
threads, a folder of its own). It resized 64 cells (58 by Vt) and
added the same 349 hold buffers, routed once to 0 violations, and read
+18.0 ps of setup at SS and +5.5 ps of hold at FF by the flow's extraction.
The stages before the ECO do not change between 6742265 and d6ea66c, so this
database is the one that ``make signoff`` at d6ea66c builds, but it was not
built by one invocation.

``make -o eco views`` and then ``make signoff-run signoff-checks`` ran in a
checkout of d6ea66c on that database (``signoff run --release``, with the
record of run 1 in ``runs/signoff.csv``)::

  PASS  slack        33 of 33 items passed, 334 s
  PASS  clocks       19 of 19 items passed, 2484 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bude_wcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +18.1 ps at SS in ``func`` and +131.1 ps in ``shift``, hold +5.5 ps
at FF in both modes, and the clock slew at TT 51.2 ps at most. Every check
of the project passed on the same database: bench, cases, coherent sweep,
reset X checks on the RTL and the final netlist, the shift simulation of all
16 chains, the floorplan check, the SLVT share (3.03%) and the IR check
(1.62% on VDD and 2.09% on VSS at 1.25 times peak, the worst at the
register-file half-row buffers). The IR estimate at the kit Liberty's SRAM
power, which is not judged, reads 3.34% on VSS, as before.

Before and after
================

The clock figures of both releases are listed in the following table, in
ps and mW, from ``scripts/clock_report.tcl`` on each ECO database with
sign-off's parasitics, and from sign-off where marked. Release 1.1 is given
for run 1 and for run 3, the release database.

============================================  ========================  ========================  ========================
Figure                                        1.0                       1.1, run 1                1.1, run 3
============================================  ========================  ========================  ========================
Mean arrival, all registers, SS / TT / FF     433.7 / 322.5 / 259.4     309.9 / 237.8 / 196.1     312.4 / 239.9 / 197.9
Skew over all registers, SS / FF              50.7 / 40.7               61.0 / 43.2               50.7 / 35.7
Spread of the group means, SS                 -                         12.8                      10.4
Least register-file clock offset, FF          -                         27.1                      38.8
Balancing buffers, dummy loads                56, 513                   none                      none
Group tree cells                              937                       217                       217
Clock gates (cells)                           102                       397 (clones)              408 (clones and splits)
Hold cells, tree plus ECO                     about 3,150               1,424                     1,319
Clock group power, TT (timer)                 14.39                     7.03                      6.95
Group tree power, TT                          12.25                     3.98                      3.96
Register clock pin power, TT                  9.17                      9.07                      9.07
``power_mw`` (sign-off)                       103.18                    96.09                     96.00
Setup at SS / hold at FF (sign-off)           +15.0 / +2.7              +13.8 / +2.1              +18.1 / +5.5
Clock slew at TT (sign-off)                   49.5                      61.4                      51.2
Static IR, VDD / VSS (sign-off)               1.92% / 2.36%             1.81% / 2.30%             1.81% / 2.30%
============================================  ========================  ========================  ========================

The stages of the release 1.1 tree on the run 3 database, from the same
report, are listed in the following table, in ps: each stage's share of the
mean arrival over all registers, and for the register-file clock the path's
own mean delay to the macro clock pins.

==============================  =====  ========  ========  ==================================
Stage                           Cells  SS        FF        Cell types
==============================  =====  ========  ========  ==================================
Port driver and pin             -      21.4      10.9      -
Trunk                           3      111.3     75.9      ``BUFx24``
Group multiplexers              4      28.4      16.4      ``AO22x2``
Group tree                      217    121.6     77.8      ``BUFx24``, ``BUFx12``, ``BUFx6f``
Clock gates                     408    29.7      16.9      ``ICGx2`` to ``ICGx8DC``
Register-file clock             35     199.9     128.3     SLVT ``AO22x2``, ``BUFx24``, ``ICGx8DC``
==============================  =====  ========  ========  ==================================

In the run 1 database the register-file path's two long wires, from the
multiplexer to the row root and from the root to the half-row buffer, took
17.1 and 19.4 ps of the 146.6 ps to ``g_staging[7]``'s write clock pin at FF
(flow extraction of the final database), which is where the lead over the
registers went. The same wires were not measured on the run 3 database.

What failed or went unchecked
=============================

* Run 1 (178d910, ECO again at d322921) failed sign-off on the clock slew at
  TT, and run 2 (6742265, one ``make signoff`` invocation) on one setup path
  at SS. The release database (run 3) is run 2's final database with the
  ECO stage of d6ea66c, so it was not built by one ``make signoff``
  invocation, and release 1.0 stays the hand-off database until one is.
* The record ``runs/signoff.csv`` was not renewed on the run 3 database. Its
  record check passed 17 of 17 against the figures of run 1 (commit b28c46a).
  A record run on the run 3 database was started and stopped after four of
  its six checks, since the whole run did not fit in the time left.
* The skew over all registers is worse than release 1.0's, and the
  register-file clock offset is below the 45 ps rule (figures above). The
  register-file offset had two attempts (the SLVT path with a row root
  midway, and the second trunk stage); the third, a wider rule or upper
  layers on the two long wires, was not made.
* The first ECO log of run 1 was overwritten, because ``make views`` runs
  the ECO again (the target has no stamp); its figures above were read from
  it before.
* The tree-stage sizing is done at SS only; the FF skew is read, not sized.
* The trials A to F ran variants of the tree script that were not committed,
  except the one taken.
* The check for wire ends on gcell lines reroutes every such net (648 on the
  databases of runs 2 and 3), not only those whose pin has no access point
  in the tile.
* The ECO log's count of added cells is negative (-77,431), since the
  fillers that it removes and places again are counted; the hold buffers
  are counted by ``scripts/hold_buffers.tcl``.
