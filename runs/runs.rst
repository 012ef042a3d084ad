.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed in the following table, newest last.
WNS and TNS are setup figures at SS with the 5% derate and 25 ps uncertainty,
from the flow's own timer (ideal clocks before the tree), and from sign-off
where the stage names it. Hold is at FF. DRC is the detailed router's count,
and the kit deck's judged markers where sign-off ran.
Overflow is the global router's total. Area is the standard-cell area without
macros, before the scan swap at synthesis and after it, taps included, from the
floorplan on. A dash means that the stage did not produce the figure.

=======  ===========================  =======  ========  ========  =========  ========  ===  ==========  =========================
Run      Stage reached                Commit   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Record
=======  ===========================  =======  ========  ========  =========  ========  ===  ==========  =========================
syn16    synthesis                    9d400f1  -         -         -          -         -    4,451       `synthesis sizing`_
syn40    synthesis                    9d400f1  -         -         -          -         -    6,457       `synthesis sizing`_
syn32    synthesis                    9d400f1  -         -         -          -         -    5,756       `synthesis sizing`_
bins32   detailed placement (failed)  9d400f1  -         -         -          -         -    -           `first placement`_
bins32b  placement, global route      9d400f1  -0.1      -0.1      -15        0         -    6,802       `first placement`_
bins32d  placement                    0fa7172  +0.3      0.0       -          -         -    7,218       `synthesis sizing`_
ci       global placement (CI)        87512f8  -         -         -          -         -    -           `continuous integration`_
bins32f  clock tree, global route     bad2b1d  -78.7     -107.3    0.0        20        -    -           `clock tree`_
bins32g  global route, detailed       bad2b1d  -145.2    -329.3    -          0         -    -           `clock tree`_
fp48     floorplan, outline for 48%   ee1e270  -         -         -          -         -    6,979       `synthesis sizing`_
bins32i  placement                    ee1e270  -6.3      -0.1      -17        -         -    7,186       `synthesis sizing`_
rtl2     placement                    f1beff3  -4.5      -0.1      -          0         -    -           `banked stall chain`_
rtl2     clock tree                   f1beff3  -97.3     -55.4     +2.2       -         -    -           `banked stall chain`_
rtl2     route, sign-off              f1beff3  -159.3    -135.5    -15.1      0         0/7  8,368       `first routed sign-off`_
rtl3     placement, 80 ps margin      110ae15  0.0       0.0       -          -         -    -           `banked stall chain`_
rtl3     clock tree                   110ae15  +1.6      0.0       +3.0       -         -    -           `banked stall chain`_
rtl3     route, ECO, sign-off         5c7bf57  -15.8     -0.02     -3.1       0         0/7  8,417       `rtl3 route and ECO`_
rtl4     placement, M9 of 2 um        8ee7fad  0.0       0.0       -          -         -    -           `rtl4 M9 straps`_
rtl4     clock tree                   8ee7fad  +2.3      0.0       +3.0       -         -    -           `rtl4 M9 straps`_
rtl4     route, final                 8ee7fad  -39.7     -0.30     -          0         0    -           `rtl4 M9 straps`_
cts5     clock tree, HB hold cells    75e4de9  -         -         -          -         -    -           `closure trials`_
cts6     clock tree, leaf-ordered     75e4de9  -39.1     -3.46     0.0        -         -    -           `closure trials`_
ir5      grids on rtl4 placement      80208cb  -         -         -          0         -    -           `closure trials`_
signoff  placement                    80208cb  +78.5     0.0       -          -         -    -           `release run`_
signoff  clock tree                   80208cb  -30.0     -0.07     0.0        -         -    -           `release run`_
signoff  global route                 80208cb  +20.2     0.0       +5.0       0         -    -           `release run`_
signoff  route, final                 80208cb  -6.0      -0.04     -7.3       0         0    -           `release run`_
signoff  ECO, route, sign-off         313329f  +15.0     0.0       +2.7       0         0/0  8,195       `release run`_
signoff  make signoff, --release      ac5449b  +15.0     0.0       +2.7       0         0/0  8,195       `release repeated`_
A to F   tree hooks, no repair        -        -         -         -          -         -    -           `clock tree 1.1`_
signoff  clock tree (1.1, stopped)    85cea4b  0.0       0.0       0.0        -         -    -           `clock tree 1.1`_
t3       clock tree                   05f34b1  0.0       0.0       0.0        -         -    -           `clock tree 1.1`_
t3       global route                 05f34b1  +16.4     0.0       +5.0       0         -    -           `clock tree 1.1`_
t3       detailed route               05f34b1  -         -         -          0         0    -           `clock tree 1.1`_
t3       final, flow's extraction     05f34b1  -32.6     -0.41     -1.3       0         0    -           `clock tree 1.1`_
t3       ECO repair, stale SPEF       05f34b1  +20.2     0.0       +5.6       -         -    -           `clock tree 1.1`_
signoff  clock tree (1.1)             178d910  0.0       0.0       0.0        -         -    -           `clock tree 1.1`_
signoff  global route                 178d910  +16.4     0.0       +5.0       0         -    -           `clock tree 1.1`_
signoff  route, final                 178d910  -32.6     -0.41     -1.3       0         0    -           `clock tree 1.1`_
signoff  ECO, stale SPEF (stopped)    7cc8eb2  -16.8     -0.05     -5.0       -         -    -           `clock tree 1.1`_
signoff  ECO, route, sign-off (1.1)   d322921  +13.8     0.0       +2.1       0         0/0  7,701       `clock tree 1.1`_
signoff  clock tree, gates split      6742265  0.0       0.0       0.0        -         -    -           `clock tree 1.1`_
signoff  global route                 6742265  +20.5     0.0       +5.0       0         -    -           `clock tree 1.1`_
signoff  route, final                 6742265  -1.3      0.0       -2.0       0         0    -           `clock tree 1.1`_
signoff  make signoff, --release      6742265  -2.2      0.0       +5.4       0         0/0  7,689       `clock tree 1.1`_
signoff  ECO without pin swaps        d6ea66c  +18.1     0.0       +5.5       0         0/0  7,689       `clock tree 1.1`_
signoff  make signoff, 55 ps checks   ffd266a  -2.1      -0.01     -0.2       0         0/0  7,690       `macro check derate`_
signoff  make signoff, ECO round 2    7fa0e54  +7.1      0.0       +5.5       0         0/0  7,690       `macro check derate`_
signoff  make signoff, run 6          15ff4b6  +7.1      0.0       +5.5       0         0/0  7,690       `hand-off rebuild`_
=======  ===========================  =======  ========  ========  =========  ========  ===  ==========  =========================

.. _synthesis sizing: 2026-12-20-synthesis-sizing.rst
.. _first placement: 2026-12-20-first-placement.rst
.. _clock tree: 2026-12-20-clock-tree.rst
.. _continuous integration: 2026-12-20-continuous-integration.rst
.. _banked stall chain: 2026-12-20-banked-stall-chain.rst
.. _first routed sign-off: 2026-12-20-first-routed-signoff.rst
.. _rtl3 route and ECO: 2026-12-20-rtl3-routed-eco.rst
.. _rtl4 M9 straps: 2026-12-20-rtl4-m9-straps.rst
.. _closure trials: 2026-12-20-closure-trials.rst
.. _release run: 2026-12-20-release.rst
.. _release repeated: 2026-12-21-release-make-signoff.rst
.. _clock tree 1.1: 2026-12-21-clock-tree-1.1.rst
.. _macro check derate: 2026-12-22-macro-check-derate.rst
.. _hand-off rebuild: 2026-12-22-handoff-rebuild.rst
