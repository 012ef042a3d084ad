.. ============================================================================
.. 2026-12-20-first-routed-signoff.rst
.. First routed database and its sign-off run (run rtl2)
.. ============================================================================

=========================================
First routed database and its sign-off
=========================================

Run rtl2 (RTL of commit 1f4bd99, outline of f1beff3) went from its tree
(setup -97.3 ps with placement parasitics, see the banked stall chain record)
to global and detailed routing with no repair after global routing, so that
the block's first routed database and the sign-off checks that need one
could be seen while run rtl3 took the timing fixes.

Routing
=======

Global route: 0 overflow, 28.5% of the resources (M2 42.7%, M3 37.4%, M6
41.0%), 643,544 um. Detailed route at 8 threads::

    [INFO DRT-0199]   Number of violations = 20316.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3506.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.        (last)
    Elapsed time: 45:45.76

The final stage, the GDS merge and the instance renaming ran on the routed
database (6_final). The flow's own final timing read WNS -159.6 ps and TNS
-135.9 ns at SS.

Sign-off
========

``signoff run signoff/bude_wcl.toml -D run=rtl2 -D final=6_final`` from a
checkout of f1beff3, 39 minutes at 8 jobs: 22 checks passed, among them
gatesim (22 of 22 runs on both netlists), equiv, rtl, structure, lvs,
routing, placement, macros, grid, power, clocks, constrained, exceptions and
corners. The failures, their cause and what followed:

=============  =============================================================  ======================================
Check          Sign-off's line (shortened)                                    What followed
=============  =============================================================  ======================================
crossings      other/rst_n matches no crossing (shift is not searched)        shift entry removed (92c1819)
drc            M9.W.5, 7 markers: 'Max. width of M9 : 2000nm' on the          three 2 um straps a pad (07dd6cf);
               20 um bump straps                                              run rtl4 from the floorplan
ir             drop/VSS 2.9009% (at most 2.4), 20.3 mV at                     open: SRAM power is the kit Liberty's
               g_staging[0].staging.macro                                     (66.6 of 103.7 mW)
slack          setup/func/SS -159.3 ps (2,019 endpoints); hold/func/FF        rtl3 carries the fixes; hold and
               -15.1 ps (51); setup/shift/SS -367.9 ps on west port paths     shift budgets below
               into group 1; output_setup/shift -329.7 ps
electrical     slew/SS 104 pins over 0.32 ns, worst 0.3988 ns on SE pins      slew and capacitance margins, and
                                                                              repair_design in the ECO (5c7bf57)
sdc            no [[timing.port]] for scan_in, scan_out in either mode        entries added (5c7bf57)
record         runs/signoff.csv has no row                                    the hand-off run records it
=============  =============================================================  ======================================

The shift-mode port misses come from the budget: an edge's port registers lie
in two shift groups, and a port path to the neighbouring group has only the
1 ns between adjacent scan clock edges, all of which the 1 ns budget took.
The budget became 500 ps (92c1819).

Figures of this run: 57,437 placed cells, 8,368 um2 of cells, 53.5% of the
core with macros, 538,843 um of signal wire, 103.7 mW on the workload (66.6
mW of it in the macros), clock latency 435 ps and skew 68 ps at SS.
