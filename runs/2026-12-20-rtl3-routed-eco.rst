.. ============================================================================
.. 2026-12-20-rtl3-routed-eco.rst
.. Routing, the first ECO and sign-off of run rtl3
.. ============================================================================

======================================
Run rtl3: routing, ECO and sign-off
======================================

Run rtl3 (RTL of commit 110ae15) met setup and hold after its tree with
placement parasitics (see the banked stall chain record). It kept the 20 um
M9 bump straps of the floorplan it was started from.

Global route and its repair
===========================

Global route with incremental repair: 0 overflow. The repair at global-route
parasitics found 139 setup endpoints and repaired them to +0.028 ps (34
cells resized, 30 of them to SLVT, 9 buffers), then 49 hold endpoints.

Detailed route, 7 threads, 30 iterations at most::

    [INFO DRT-0199]   Number of violations = 19632.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3506.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.        (last)
    Elapsed time: 50:10.41

The final stage read WNS -38.4 ps and TNS -0.53 ns at SS (the crossbar's
staging write data registers), hold TNS -12.5 ps, with extracted parasitics.

ECO (flow/eco.tcl, make eco)
============================

The first run of the scripted ECO stage on the routed database::

    [INFO RSZ-0034] Found 82 slew violations.
    [INFO RSZ-0038] Inserted 37 buffers in 82 nets.
    [INFO RSZ-0094] Found 80 endpoints with setup violations.
    [INFO RSZ-0051] Resized 37 instances: 4 up, 0 up match, 0 down, 33 VT
    [INFO RSZ-0046] Found 32 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    ECO: -77448 cells added, 238 nets to route again

(the cell count includes the fill that the stage removes and puts back).
The repair reached -3.4 ps; the detailed route of the 238 nets converged to
0 violations, after which the flow's timer read -15.8 ps at SS. The views
(make views) were written from this database: both modes' SDC, SPEF and
Liberty for each corner in a session of its own, LEF, netlists, GDS, DEF.

Sign-off of the ECO database
============================

``signoff run signoff/bude_wcl.toml -D run=rtl3 -D final=6_1_eco`` at commit
5c7bf57 (6 jobs). Passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, lvs, parasitics, electrical (13 of 13, after the slew repair), corners,
constrained, sdc (20 of 20, with the new port entries), exceptions and goals.
Failed:

* slack: setup/func/SS -15.8 ps (4 of 20,983 endpoints, crossbar staging
  write data); hold/func/FF and hold/shift/FF -3.1 ps (1 endpoint, a scan
  input of the reset synchronizer's first stage). The ECO target now keeps
  20 ps of setup and 10 ps of hold margin (commit 8ee7fad).
* ir: drop/VSS 2.90% against 2.4%, 20.3 mV at the pin node of staging macro
  0, with the macros' power from the kit Liberty.
* drc: M9.W.5 on the 20 um bump straps, fixed in the grid of run rtl4.
* clocks: slew/func/TT and slew/shift/TT, 60.032 ps against 60 ps at the
  clock pin of ``return_unit.masked_tag_q[193]``, 1 of 9,872 pins.
* record: no row yet in runs/signoff.csv (this run was not recorded).

The run took 64 minutes; its figures: 46,553 synthesised cells, 8,416.7 um2
of placed cells, 542,560 um of signal wire, 103.96 mW on the workload.

The project's own checks on this database: scan shift through all 16 chains
passes (617 shifts a chain, both patterns held by every register); SLVT share
1.87%; the floorplan check fails one item, the shift groups overlap by up to
0.8 um at their cuts after the tree's legalisation; the four-state reset
check fails on ``scan_out``, which follows the last register of each chain
(a data register without reset) and is unknown in all 24 cycles after reset.

Pictures
========

``runs/routed_layout.png`` is ``scripts/layout_picture.tcl`` on this ECO
database (``DB=.../6_1_eco.odb OUT=... QT_QPA_PLATFORM=offscreen openroad
-gui -no_splash -exit scripts/layout_picture.tcl``), reduced to 64 colours
with ImageMagick (``convert layout.png -colors 64``). ``runs/ir_peak_VDD.png``,
``ir_peak_VSS.png``, ``ir_shift_VDD.png`` and ``ir_shift_VSS.png`` are the
maps that ``checks/ir_drop.sh ODB=.../6_1_eco.odb`` wrote for this database
(peak 1.42% VDD and 1.76% VSS, shift 0.73% and 0.67%, at 1.25 times, with
the requirement's SRAM figures; estimates, since the SRAM views are typical
only). The scale of every map runs from 0 to 3% of 0.63 V.
