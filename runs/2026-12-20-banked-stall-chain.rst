.. ============================================================================
.. 2026-12-20-banked-stall-chain.rst
.. Banked stall chain, third outline and the tree of run rtl2
.. ============================================================================

=============================================
Banked stall chain and the tree of run rtl2
=============================================

Diagnosis from bins32g
======================

At global route, run bins32g missed setup by 145 ps at SS. Its worst path ran
from a bin's fill count through F's admission logic into the take, and from
there through buffer trees of 51 and 67 loads into the enable multiplexers of
some 600 F data bits. The same take also enabled the group register and,
through the grouper's step control, the held beat, and its copy ``x_load``
enabled the X data registers: about 1,200 enable loads on a signal that
arrives late in the cycle.

Change (commit 1f4bd99)
=======================

The held beat (459 bits), the group register (355 bits) and F's wide fields
(mask, ranks, origin and handles, 408 bits) now sit in two banks each. The
bank that does not hold the current entry loads the next one in every cycle
behind a clock gate whose enable is a registered side bit, and a take only
flips that bit. F's bin, count and configuration flags, which the admission
reads, stay single registers with enable multiplexers. The X data registers
load in every cycle, since every use of them is qualified by ``x_valid_q``.
Cycle behaviour is unchanged: the bench (11 runs), the directed cases
against the model and the coherent sweep pass as before; coverage is 421 of
421 lines and 152 of 152 branches, mutants 30 of 30 and 20 of 20.

Synthesis (run rtl2) gives 46,381 cells, 9,872 of them flops (1,209 more),
6,302 um2; the enable multiplexers that went away outweigh the new banks'
output multiplexers. At the second outline the floorplan measured 49.30%, so
the outline was derived again: a core of 213.30 x 106.65 um (395 rows, 3,950
sites), die 215.46 x 108.81 um, 48.07% at the floorplan, four M9 bump
straps for each rail (commit f1beff3, run rtl2).

Placement of rtl2
=================

With ideal clocks at SS, after the placement repair::

    wns max -4.50
    tns max -62.46

The 33 failing endpoints are the pick queue in the scheduler (31, worst
-4.5 ps, from ``f_valid`` through the admission and ``fill_close``) and two
bin-state registers (-3.9 ps). No path ends on a banked register. Global
route of the placed database: 0 overflow, 30.6% of the resources, 635,364 um.

Tree of rtl2
============

Scan stitching gave 16 chains of 617 flops. Group means at SS 433.2 to 439.7
ps (spread 6.5 ps); skew within a group 27 to 55 ps, 56.7 ps over all.
Register-file clock offset after three delay buffers: 66.0 ps at FF (at least
45 asked), 99.9 ps at SS. Hold repair inserted 6,953 buffers (712 in front of
the register files) in 297 s; the stage took 592 s.

Setup after the tree with placement parasitics, read in a session of its own
with the constraints on the built tree::

    worst slack max -97.3
    tns max -55369.5
    failing setup endpoints: 1346

Two causes:

* The return-map read clock gates (-97.3 ps). Their enable went through the
  64-way in-flight lookup (about 650 ps from ``port_id_q``), and the gates
  are clocked from the ``clk`` pin, some 240 ps ahead of the register tree,
  so that the macro clock pins lead their launching registers (R6). Commit
  110ae15 reads the return map for every completion on the port register
  and takes the enable straight from its valid bit; only an accepted read
  goes on, and a dropped completion's row is never written in that cycle.
* The bin-state loop (-87 ps on ``timer_q``, -64 ps on ``queue_q``; 719
  failing endpoints in bin_state, 313 in bin_classifier, 230 in
  bin_scheduler). ``f_valid`` is a leaf of group 2 at 451 ps (midway) and
  the timers of group 1 are at 431 ps: 20 ps of skew, and about 45 ps of the
  5% derate on the clock paths that the two groups do not share, less 13 ps
  of reconvergence credit. The same path had 4.5 ps to spare with ideal
  clocks. Setup repair after the tree runs at a few endpoints a minute, so
  commit 110ae15 repairs setup at placement with an 80 ps margin.

Run rtl2 went on to routing with its tree unchanged, so that the first
routed database of the block would exist; run rtl3 carries both fixes.

Run rtl3
========

RTL of commit 110ae15 (the return-map read enable), the outline of
f1beff3, placement repair to an 80 ps setup margin. Synthesis and the
floorplan are as in rtl2 but for the read enable.

The placement repair found 1,491 endpoints inside the margin and left two
(``bin_state.due``), in 296 s: 918 cells resized (833 of them to SLVT), 35
buffers, 7 clones, +0.1% area. The placed database then reads ``wns max
0.00``, ``tns max 0.00`` at SS with ideal clocks.

Tree: 16 chains of 617 flops (group cuts at x = 23.87, 75.92 and 145.18 um).
Group means at SS 439.0 to 451.5 ps (spread 12.5 ps), skew 65.5 ps over all
registers at SS and 40.9 ps at FF. Register-file clock offset after four
delay buffers: 62.3 ps at FF, 93.4 ps at SS. Hold repair inserted 7,427
buffers (607 in front of the register files); the stage took 1,049 s.

Setup and hold after the tree, placement parasitics, the constraints on the
built tree (both corners in one session)::

    worst slack max 1.6
    tns max 0.0
    worst slack min 3.0

Both fixes hold: no endpoint fails setup after the tree, against 1,346 in
rtl2.
