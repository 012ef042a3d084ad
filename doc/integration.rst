.. ============================================================================
.. integration.rst
.. Bude-WCL chip integration notes
.. ============================================================================

===================================
Bude-WCL chip integration notes
===================================

1 The block and its views
=========================

Bude-WCL (block ``bude_wcl``) is the wave compaction launcher of one shader
core. It stands between ray traversal on its west edge and shader dispatch on
its east edge, and each of the 128 shader cores holds one instance. The block
is one flat hard macro in ASAP7 with 14 register-file macros inside. It is
closed at 889 ps (1.125 GHz) at SS 0.63 V 100 C, with hold also at FF, and has
full scan on four staggered scan clocks. Its ports and transfer rules are given
in the Bude-WCL interface description, and its design in the Bude-WCL block
specification.

The hand-off database is release 1.1, the ECO database that ``make
signoff`` built in one invocation from a clean checkout of commit 7fa0e54
(RTL of 110ae15, run folder ``signoff``), run 5 of the run record
"Register-file check derate and the release 1.1 run". ``signoff run
--release`` on it gave SIGNOFF PASS, and every check of the project passed on
the same database. It times the setup and hold of the register files at
55 ps, the kit's 50 ps with the 10% derate of section 6.

Every figure in these notes is one of the hand-off database: from its
sign-off, from the project's checks and scripts on it with sign-off's
parasitics, from its tree stage with placement parasitics where marked
"tree", or from the views handed over. Figures that run 5 did not keep were
read on run 6, which built the same database again from a later commit with
the same flow inputs (run record "Hand-off database rebuilt: run 6").

``make views`` writes the views from the ECO database of the run folder that
``RUN`` names. ``make signoff`` rebuilds the block from a clean checkout, writes
the same views, and then runs sign-off and the project's checks. The hand-off
views are listed in the following table, and each lands in ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 20 46 12 22

   * - View
     - Contents
     - Target
     - File
   * - Layout
     - Routed layout with filler cells, streamed from the ECO database
     - ``make views``
     - ``bude_wcl.gds``
   * - DEF
     - Routed ECO database with filler cells
     - ``make views``
     - ``bude_wcl.def``
   * - Abstract
     - LEF abstract, obstructions on M1 to M7, the M8 and M9 supply straps
       and the bump sites as ``VDD`` and ``VSS`` pins
     - ``make views``
     - ``bude_wcl.lef``
   * - Timing model, SS
     - Liberty at SS 0.63 V 100 C, written in a session with this corner alone
     - ``make views``
     - ``bude_wcl_slow.lib``
   * - Timing model, TT
     - Liberty at TT 0.70 V 25 C, written in a session with this corner alone
     - ``make views``
     - ``bude_wcl_typical.lib``
   * - Timing model, FF
     - Liberty at FF 0.77 V 0 C, written in a session with this corner alone
     - ``make views``
     - ``bude_wcl_fast.lib``
   * - Netlist
     - Final netlist of the layout with every cell and the supply pins
     - ``make views``
     - ``bude_wcl_final.v``
   * - Simulation netlist
     - Final netlist without fill, tap and decap cells
     - ``make views``
     - ``bude_wcl.v``
   * - Parasitics
     - SPEF for each corner
     - ``make views``
     - ``bude_wcl_slow.spef``, ``bude_wcl_typical.spef``,
       ``bude_wcl_fast.spef``
   * - Constraints, func
     - Stand-alone SDC of the functional mode
     - ``make views``
     - ``bude_wcl_func.sdc``
   * - Constraints, shift
     - Stand-alone SDC of the shift mode
     - ``make views``
     - ``bude_wcl_shift.sdc``
   * - Scan chains
     - Chain, group, scan clock, ``scan_in`` and ``scan_out`` pins, length,
       and each register in shift order with its inversion, traced from the
       database (section 5)
     - ``make views``
     - ``bude_wcl_scan_chains.txt``
   * - IR maps
     - Static drop of VDD and VSS at 1.25 times peak and 1.25 times shift
       power, estimates (section 4)
     - ``make signoff``
     - ``ir/peak_VDD.png``, ``ir/peak_VSS.png``, ``ir/shift_VDD.png``,
       ``ir/shift_VSS.png``

The Liberty views model the ``func`` mode only. Their arcs are referred to the
``clk`` pin and include the clock tree's insertion delay. Shift timing at the
chip level therefore uses the netlist, the SPEF and the shift SDC. The kit has
one set of extraction rules, so the SPEF of each corner carries the same
parasitics. The GDS holds the register-file macros as empty cells, because
the kit ships no layout for them (section 6).

Both SDC files are written from a session on the routed block, so they need
no script of the project. Their port budgets name a clock pin inside the block
as reference (section 3.3).

2 Placement in the core floorplan
=================================

The block is a rectangle of aspect 2:1 with its long side east to west.
Traversal lies to its west and dispatch to its east, farther away, which is
why the east budgets are the larger. Clock, reset and scan come from the north
edge, and the south edge has no pins. No chip signal crosses the block,
because M1 to M7 are obstructed over it and M8 and M9 carry its power.

The outline is listed in the following table. Coordinates are in the block's
frame, with the origin at the lower-left corner of the die.

======================  ============================================
Item                    Value
======================  ============================================
Die                     215.46 x 108.81 um, 23,444 um2
Core                    (1.08, 1.08) to (214.38, 107.73) um
Core size               213.30 x 106.65 um, 22,749 um2
Rows                    395 rows of 3,950 sites (0.054 um)
Utilization             48.24% at the floorplan
Utilization, routed     50.50% with the tree and repairs
======================  ============================================

The pins are placed by interface, as listed in the following table. All pins
are fixed in the LEF. A field's bits run from bit 0 in the south upward, and
both edges carry their lanes in order from south to north.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 7 18 46

   * - Edge
     - Interface
     - Pins
     - Layer
     - Pin centres (um)
     - Order from the south or west
   * - West
     - Ingress
     - 475
     - M4
     - y 1.21 to 107.63
     - ``ingress_valid``, ``ingress_ready``, ``ingress_config``,
       ``ingress_half``, ``ingress_slot``, then lane i from 0 to 15 as
       ``ingress_active[i]``, ``ingress_key[8i+7:8i]`` and
       ``ingress_handle[20i+19:20i]``
   * - West
     - Origin
     - 417
     - M6
     - y 1.23 to 107.60
     - ``origin_valid``, then lane j from 0 to 31 as ``origin_mask[j]`` and
       ``origin_tag[12j+11:12j]``
   * - East
     - Launch
     - 352
     - M4
     - y 1.21 to 107.58
     - ``launch_valid``, ``launch_half``, ``launch_id``, ``launch_key``, then
       lane i from 0 to 15 as ``launch_active[i]`` and
       ``launch_handle[20i+19:20i]``
   * - East
     - Completion
     - 40
     - M6
     - y 44.62 to 64.14
     - ``completion_valid``, ``completion_last``, ``completion_id``,
       ``completion_mask``
   * - North
     - Clock, reset, scan
     - 39
     - M5
     - x 3.28 to 205.50
     - West to east by shift group, with ``rst_n``, ``clk`` and ``scan_en``
       at the middle (sections 3 and 5)
   * - South
     - None
     - 0
     -
     -
     -

The pins stand on the tracks of their layer. An M4 pin is 0.24 um deep and
0.024 um wide, an M6 pin 0.32 by 0.032 um, and an M5 pin 0.24 by 0.024 um.
The completion pins take the middle 20 um of the east edge.

The macros inside the block are listed in the following table, for reference.
The chip sees them only through the obstructions of the LEF. Positions are the
lower-left corners of the placed macros, and all macros face west with
their pins on M4.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 28 12

   * - Group
     - Instances
     - Orient
     - x (um)
     - y (um)
   * - Staging, south
     - ``g_staging[0]`` to ``g_staging[3]``
     - R0
     - 72.954, 91.314, 109.674, 128.034
     - 1.104
   * - Staging, north
     - ``g_staging[4]`` to ``g_staging[7]``
     - MX
     - 72.954, 91.314, 109.674, 128.034
     - 74.088
   * - Return map, south
     - ``g_return_map[0]`` to ``g_return_map[2]``
     - R0
     - 161.298, 179.658, 198.018
     - 1.104
   * - Return map, north
     - ``g_return_map[3]`` to ``g_return_map[5]``
     - MX
     - 161.298, 179.658, 198.018
     - 79.688

Each row of macros stands flush with its core edge, and no macro is rotated by
90 degrees. The rows of standard cells stop 1 um short of each macro edge,
and the macro power grids keep the same 1 um halo. A channel of 10 um in front
of each pin face holds the macro's write and read registers and its hold
buffers, and an 8 um strip along the east core edge holds the launch port
registers. Neither is a placement blockage. M1 to M4 are blocked over each
macro.

3 Clocks, modes and reset
=========================

3.1 Clock structure
-------------------

The block has one functional clock, ``clk``, and four scan clocks,
``scan_clk0`` to ``scan_clk3``, one for each shift group. The RTL has one
clock. After placement the flow inserts one clock multiplexer (``AO22x2``) at
the centroid of each shift group, which passes ``clk`` while ``scan_en`` is
low and the group's scan clock while it is high. The register-file clock
gates take ``clk`` at its pin through a multiplexer of their own, ahead of
the trunk, so that the macro clock pins see the edge before the registers
that launch into them. Each scan clock enters through a buffer beside its
pin.

The tree is the project's own, designed in the block specification,
sections 3.1 and 3.2. A trunk of two ``BUFx24`` stages feeds the four
multiplexers, and behind each a driver, roots, branches and leaf drivers
bring every register to exactly seven stages from the pin, with the clock
gates cloned to the leaf level. The register-file path runs on SLVT cells,
four stages from the pin.

The clock pins and what the chip must supply on them are listed in the
following table. Pin positions are the x of the pin centre on the north
edge.

==============  ==========  ==============================================  =======
Pin             x (um)      Supply                                          Mode
==============  ==========  ==============================================  =======
``clk``         107.724     889 ps                                          func
``scan_clk0``   13.644      4.0 ns, high from 0 to 2 ns                     shift
``scan_clk1``   41.436      4.0 ns, high from 1 to 3 ns                     shift
``scan_clk2``   114.636     4.0 ns, high from 2 to 4 ns                     shift
``scan_clk3``   170.508     4.0 ns, high from 3 to 5 ns                     shift
==============  ==========  ==============================================  =======

The constraints allow 25 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the jitter of the chip's clocks. The scan clocks are
exclusive with ``clk``. The chip stops ``clk`` in shift and the scan clocks in
``func``, and changes ``scan_en`` only while all clocks are stopped. The scan
clocks rise 1 ns apart in group order, so that only one group switches on any
edge when all 128 cores shift together.

3.2 Insertion delay and skew
----------------------------

The clock figures are listed in the following table, in ps. The tree
figures are from the tree stage log, with placement parasitics. The routed
figures are from ``scripts/clock_report.tcl`` with sign-off's parasitics.
Their mean arrival is the mean over all registers, which the port budgets
take as their reference and which sign-off reports as
``clock_arrival_clk_func``.

==================================================  ==========  ======================
Figure                                              Tree        Routed
==================================================  ==========  ======================
``clk`` mean arrival, all registers, SS             314.6       312.1
``clk`` mean arrival, all registers, TT             -           239.6
``clk`` mean arrival, all registers, FF             199.6       197.7
``clk`` mean arrival, port registers, SS, TT, FF    -           311.2, 238.8, 196.8
Spread of the four group means, SS, FF              4.4, 7.7    8.9, 5.2
Skew over all registers, SS                         47.3        52.2
Skew over all registers, FF                         34.7        34.4
Skew of the port registers, SS, TT, FF              -           49.5, 39.1, 33.2
Least register-file clock offset, FF                48.3        37.7
Least register-file clock offset, SS                84.3        63.3
==================================================  ==========  ======================

Of the 312 ps at SS, 21.5 ps are the port and pin, 111.4 ps the trunk,
28.3 ps the multiplexer, 121.2 ps the group tree and 29.7 ps the clock
gates, averaged over all registers. The chip's tree sees the ``clk`` pin as
one sink with this insertion delay.

In ``shift`` each scan clock reaches the registers of its group through the
buffer beside its pin and the group's multiplexer. Their mean arrival, from
sign-off (``clock_arrival_scan_clk<g>_shift``), is listed in the following
table in ps.

==============  ======  ======  ======
Clock           SS      TT      FF
==============  ======  ======  ======
``scan_clk0``   234.3   172.5   137.3
``scan_clk1``   242.8   180.0   144.2
``scan_clk2``   255.3   188.0   149.7
``scan_clk3``   252.1   186.9   149.7
==============  ======  ======  ======

The Liberty views give the ``clk`` pin the clock tree's delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rise), listed in
the following table in ps, as the hand-off views carry them.

========  ======================  ======================
Corner    min_clock_tree_path     max_clock_tree_path
========  ======================  ======================
slow      183.4                   310.1
typical   139.6                   243.4
fast      116.7                   205.2
========  ======================  ======================

Sign-off holds the port registers to within 44.45 ps of their mean arrival in
``func`` and 200 ps in ``shift``. The farthest port register in ``func`` is
28.2 ps from the mean at SS, 20.5 ps at TT and 16.7 ps at FF. The
register-file clock offset should be at least 45 ps at FF against the macro
hold of 55 ps, which includes the sign-off derate (section 6). The block
reads 37.7 ps, below that rule, and its register-file inputs meet hold with
that offset and the hold cells in front of them: the worst register-file
input pin has +10.0 ps of hold slack in ``func`` at FF
(``scripts/macro_slack.sh``).

3.3 Port budgets by mode
------------------------

The port budgets are listed in the following table. Each is the external delay
allowed outside the block, counted from the mean clock arrival at the block's
port registers, with a minimum external delay of 0 ps for hold. The
constraints drive each input with ``BUFx2_ASAP7_75t_L`` and load each port with
5 fF.

==================================  =====  ===========================  ==================================
Ports                               Edge   ``func``                     ``shift``
==================================  =====  ===========================  ==================================
``ingress_*`` inputs                West   355 ps on ``clk``            500 ps on ``scan_clk0``
``ingress_ready``                   West   355 ps on ``clk``            500 ps on ``scan_clk0``
``origin_*``                        West   355 ps on ``clk``            500 ps on ``scan_clk0``
``launch_*``                        East   445 ps on ``clk``            500 ps on ``scan_clk3``
``completion_*``                    East   445 ps on ``clk``            500 ps on ``scan_clk3``
``scan_in[c]``, ``scan_out[c]``     North  355 ps on ``clk``            1,000 ps on the clock of group c/4
``rst_n``                           North  889 ps pin to register       1,000 ps pin to register
==================================  =====  ===========================  ==================================

Because the budgets count from the mean arrival at the port registers and not
from the ``clk`` pin, the chip's clock tree must treat the ``clk`` pin as a sink
with the insertion delay of section 3.2 and balance the port registers with
those of traversal and dispatch. The Liberty arcs include that delay. In
``shift`` the functional ports carry no data, and their budget is half of the
1 ns between adjacent scan clock edges. The ``rst_n`` bound replaces the
check against the clock, and hold is not checked on it, because the
synchronizer absorbs any arrival.

3.4 Reset
---------

``rst_n`` is asynchronous at the pin and active low. Inside, ``reset_sync``
holds two flops (``reset_sync.meta_q`` and ``reset_sync.reset``) and gives the
synchronous reset that every functional register uses. The internal reset is
asserted from the edge after ``rst_n`` is sampled low, so at most two cycles
after ``rst_n`` falls, and released at the edge after ``rst_n`` is sampled
high. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
at least two rising edges of ``clk``. While the internal reset is asserted,
``ingress_ready``, ``launch_valid`` and ``origin_valid`` are low from its first
cycle, and the first transfer is accepted in the first cycle after it ends.
The interface description, section 6, gives the state after reset.

Both synchronizer flops are scan registers in chain 9, the first shifting
straight into the second, so that the first stage ends no chain and feeds only
the second. A scan load leaves the synchronizer and all other registers with
shifted data, so functional operation after a test starts with a reset.

4 Power
=======

4.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS``. The grid runs from the
cell rails on M1 and M2 to straps on M9 under the bumps, and M8 and M9 carry
power only. Its layers are listed in the following table.

=========  ============  ==============  ================  ==================================================
Layers     Direction     Width (um)      Pitch (um)        Notes
=========  ============  ==============  ================  ==================================================
M1, M2     East-west     0.018           0.54              Cell rails
M5         North-south   0.12            5.4               0.9 over the staging macros, 2.7 over the others
M6         East-west     0.288           5.4               16.2 over the staging macros, for the buses
M7         North-south   0.288           5.4               1.8 over the staging macros, with vias to M8
M8         East-west     2.0             6.0               The layer's widest strap
M9         North-south   2.0             50 for each rail  Three straps 8 um apart under each pad, 12 a rail
=========  ============  ==============  ================  ==================================================

The macros bring their supply on M4 stripes, which the M5 straps cross. Over
the staging macros M6 stays sparse for the east-west buses, so M5 and M7 are
dense there and carry each macro's current to the M8 mesh.

4.2 Bump sites
--------------

The bumps of each rail stand on a 50 um pitch, and the VSS array is offset
from the VDD array by half a pitch in x and in y. Each bump is a 20 um pad over
three M9 straps of its rail, at its centre and 8 um to either side. The bump
sites are listed in the following table, as pad centres in the block's frame.
The block must be placed so that the chip's bumps land on them.

=====  ==================================  ==============  =====
Rail   Pad centre x (um)                   y (um)          Bumps
=====  ==================================  ==============  =====
VDD    38.08, 88.08, 138.08, 188.08        15.42, 65.42    8
VSS    13.08, 63.08, 113.08, 163.08        40.42, 90.42    8
=====  ==================================  ==============  =====

Sign-off feeds each pad as nine ideal sources on M9, at the pad centre and
8 um from it in x, in y or in both, 72 points for each rail.

4.3 Static drop
---------------

The requirement allows 3% static drop per rail at 1.25 times peak functional
power and at 1.25 times full-rate shift power, which is 2.4% at 1.0 times. The
block is one flat level and takes the whole limit itself, measured from the
bump sites. Drop in the package, the bumps and anything else ahead of the bump
sites adds to the block's figure.

The block's drop figures are listed in the following table. The project's IR check works
at SS 0.63 V and takes each SRAM at 2.0 mW with both ports busy and 0.2 mW
idle, as the requirement states, or at its kit Liberty's power where marked.
Sign-off works at 0.7 V and takes the SRAM power from the kit's typical-only
Liberty. All figures are estimates, since they rest on that SRAM view.

=============================================================  =========  ======  ======  ======
Case                                                           Power      VDD     VSS     Limit
=============================================================  =========  ======  ======  ======
Peak, 1.25 x workload, SRAMs at 2.0 mW (project check)         64.12 mW   1.62%   2.09%   3%
Shift, 1.25 x average over the scan period (project check)     27.74 mW   0.89%   0.86%   3%
Shift, one group in a 1 ns interval, not judged (project)      37.85 mW   3.21%   3.20%   -
Peak, 1.25 x workload, SRAMs at the Liberty's power (project)  114.71 mW  2.29%   3.34%   -
Workload, 1.0 x, SRAM power from the kit Liberty (sign-off)    96.00 mW   1.81%   2.30%   2.4%
=============================================================  =========  ======  ======  ======

By the project's check the block leaves 0.91 points of the 3% on VSS at 1.25
times peak for the drop ahead of the bumps. Its worst drop is at the
register-file half-row buffers (``BUFx24`` SLVT), on both rails. With the
Liberty's SRAM power at 1.25 times and 0.63 V the project's check reads 3.34%
on VSS, which it does not judge. The maps of ``ir/`` are those of the
project's judged check, on a scale from 0 to 3% of 0.63 V.

5 Scan
======

Full scan uses the kit's ``SDFH`` cells, which have only a ``QN`` output, so
every stage of a chain inverts. The 9,872 scan registers form 16 chains of
616 to 618, four in each shift group, and chain c belongs
to group c/4. The groups are vertical strips of equal register count, cut by x
position. Each chain is stitched in placement order inside a quarter of its
group's strip, south through the west half and north again through the east
half, so that its ``scan_in`` and ``scan_out`` both stand on the north edge
above it. Once the clock tree is built, the registers of each chain are
regrouped by the clock leaf that drives them. No chain crosses a group, so no
lock-up latch is needed. Each scan port is buffered beside its pin.

The shift groups are listed in the following table. The flops of each group
stay west of the next cut through every stage.

=====  ==============  =================  =========  ===============
Group  Scan clock      Cut, from x (um)   Registers  Chains
=====  ==============  =================  =========  ===============
0      ``scan_clk0``   die edge           2,468      0 to 3
1      ``scan_clk1``   23.95              2,468      4 to 7
2      ``scan_clk2``   75.22              2,468      8 to 11
3      ``scan_clk3``   145.12             2,468      12 to 15
=====  ==============  =================  =========  ===============

The chains and their north pins are listed in the following table. The
spread of chain lengths is 0.32%, against 2% allowed. The scan chain
description of the views carries the same lengths.

=====  =====  ======  ==================  ===================
Chain  Group  Length  ``scan_in`` x (um)  ``scan_out`` x (um)
=====  =====  ======  ==================  ===================
0      0      618     3.276               6.636
1      0      616     10.044              12.876
2      0      616     15.468              17.820
3      0      618     20.220              22.668
4      1      618     25.116              27.708
5      1      618     30.300              33.036
6      1      616     36.828              47.004
7      1      616     61.164              70.524
8      2      617     82.140              90.588
9      2      617     103.068             109.836
10     2      617     120.732             128.076
11     2      617     139.308             143.388
12     3      618     147.132             151.164
13     3      616     156.252             164.796
14     3      617     172.140             175.932
15     3      617     191.244             205.500
=====  =====  ======  ==================  ===================

The scan chain description lists the registers of each chain in shift order,
from the register next to ``scan_in`` (order 0) to the one that drives
``scan_out[c]`` (order n-1 for a chain of n). Each entry, and ``scan_out[c]``
itself, carries an inversion, which is 1 where it holds the complement of the
bit that entered at ``scan_in``. The inversion alternates along the chain, so
``scan_out`` is inverted for a chain of odd length and true for an even one.

The stitching script ends each chain on a register that the block reset clears
or sets, the one nearest the chain's end, so that ``scan_out`` is known after
reset. Five chains take that register from a neighbouring chain of
their group, which gives the lengths their spread.

A test pattern is shifted and captured in the following steps.

=====  ==========================================================================
Step   Action
=====  ==========================================================================
1      With all clocks stopped, raise ``scan_en``.
2      Pulse ``scan_clk0`` to ``scan_clk3`` at 250 MHz, 1 ns apart, 618 times (the longest chain).
       ``scan_in[c]`` is sampled and ``scan_out[c]`` changes on the rising
       edge of the clock of group c/4.
3      Stop the scan clocks and lower ``scan_en``.
4      Capture with ``clk``, which the group multiplexers pass. Capture is
       timed as ``func``.
5      Stop ``clk``, raise ``scan_en`` and shift the response out while the
       next pattern shifts in.
=====  ==========================================================================

While ``scan_en`` is high, the clock gates of the registers pass the clock
(their test enable is ``scan_en``), and the enables of the register-file clock
gates are held low, so the macros are idle in shift. The macros are not on the
chains, and the block holds no memory test logic.

6 Memories
==========

The 14 macros are register-file stand-ins from the kit, listed in the
following table.

==========  ========================  =====  ============  ============  ==========================================
Group       Kit macro                 Count  Words x bits  Size (um)     Instances
==========  ========================  =====  ============  ============  ==========================================
Staging     ``fakeregfile_128x64``    8      128 x 64      8.36 x 33.60  ``g_staging[0..7].staging.macro``
Return map  ``fakeregfile_64x64``     6      64 x 64       8.36 x 28.00  ``g_return_map[0..5].return_map.macro``
==========  ========================  =====  ============  ============  ==========================================

What a production macro must match is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Stand-in as used
     - A production macro must
   * - Ports
     - One read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and
       one write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
       ``wmask_in``) with separate clocks, both on ``clk`` through their own
       clock gates
     - have one read and one write port with separate clocks, or the wrappers
       change
   * - Read
     - Synchronous. ``rdata_out`` is loaded on ``rclk`` when ``ren_in`` is
       high and held otherwise
     - behave the same
   * - Write
     - Whole 64-bit words, ``wmask_in`` tied high. A read and a write of one
       address in one cycle never occur
     - write whole words. A bit mask is not needed
   * - Pins
     - All signal pins on the west edge on M4 at 0.144 um pitch, supply on M4
       stripes, M1 to M4 blocked
     - keep its signal pins on the west edge on M4 and leave M5 to M7 free,
       since M6 carries the east-west buses over the staging field
   * - Footprint
     - 8.36 x 33.60 um and 8.36 x 28.00 um, 3,651.6 um2 in all
     - fit the same footprint, or the floorplan is derived again
   * - Timing arcs used
     - ``rclk`` to ``rdata_out`` 218 ps, setup and hold of ``ren_in`` and
       ``raddr_in`` to ``rclk`` and of ``wen_in``, ``waddr_in`` and
       ``wdata_in`` to ``wclk`` 50 ps, one typical view at all corners with
       a 10% derate (240 ps and 55 ps)
     - meet these figures at SS and FF, with hold below the register-file
       clock offset of section 3.2
   * - Power
     - Kit Liberty, 1.345 pJ for each edge on each clock pin
     - draw at most 2.0 mW with both ports busy every cycle and 0.2 mW idle
   * - Layout
     - Empty cell in the GDS, LEF pins only
     - come with its layout, LVS netlist and simulation model

The figures that change when a production macro is swapped in are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it changes
   * - Setup and hold slack of the paths to and from the macros
     - The present slack rests on the typical-only view with its derate
   * - Register-file clock offset and the hold buffers in front of the macros
       (23 placed by the tree stage's hold repair)
     - Both are sized for the stand-in's hold of 55 ps with the derate
   * - Sign-off power and static drop
     - The sign-off figures take the macros' power from the kit Liberty
   * - The project's IR estimates
     - They take 2.0 and 0.2 mW per macro, and the drop depends on where the
       macro's supply enters the grid
   * - Timing models, SPEF and SDC of the block
     - They are written again from the new database
   * - DRC and LVS
     - The stand-ins are black boxes with no layout
   * - Outline and utilization
     - Only if the footprint differs

7 Open items and estimates
==========================

The items of the hand-off that are open, were not run or rest on an estimate
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - State
     - Measured by
   * - Register-file clock offset
     - 37.7 ps at FF, below the 45 ps of the block specification, section
       3.2. Every register-file input pin meets the 55 ps hold, the worst
       with +10.0 ps in ``func`` at FF
     - clock report, macro slack
   * - Skew over all registers
     - 52.2 ps at SS, 34.4 ps at FF, above the 50.7 ps of release 1.0 at SS
     - clock report
   * - Setup margin
     - Setup slack in ``func`` at SS is +7.1 ps, judged on the block alone
     - sign-off
   * - Hold margin inside the block
     - Hold slack in ``func`` at FF is +5.5 ps, judged on the block alone
       with 8 ps of uncertainty. Timed flat inside the chip, with the chip's
       wires on the ports and its own clock tree, internal hold can read a
       few picoseconds worse. The chip's hold check must therefore include
       the block, flat or by its FF view, and not rely on this margin
     - sign-off
   * - Static drop margin
     - Sign-off reads VSS 2.30% against 2.4%, 0.10 points of margin
     - sign-off
   * - Timing at the macros
     - Paths to and from the macros are estimates, since the SRAM view is
       typical only
     - sign-off, macro slack
   * - Static drop
     - Every figure of section 4.3 rests on the typical-only SRAM view
     - sign-off, project IR check
   * - DRC
     - The kit's deck, as sign-off runs it, passes. No metal density fill has
       been inserted
     - sign-off
   * - LVS
     - The kit has no LVS deck, so the flow's LVS target has no deck to
       run. Sign-off traced the metal and vias of the GDS to the cells' pins
       with the macros as black boxes, and extracted no device. That check
       passes
     - sign-off
   * - Antenna
     - Not checked, because the kit has no antenna rules
     - none
   * - Equivalence
     - Checked with ``scan_en`` at 0 only, and ``scan_out`` not compared
     - sign-off
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out
     - sign-off
   * - Timing views
     - The Liberty views model ``func`` only, and one set of extraction
       rules serves every corner
     - views
