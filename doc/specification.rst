.. ============================================================================
.. specification.rst
.. Bude-WCL block specification and plan
.. ============================================================================

==================================
Bude-WCL wave compaction launcher
==================================

1 Design
========

Bude-WCL is the wave compaction launcher of one ray-tracing shader core. It
takes divergent 32-lane waves from ray traversal on its west edge, sorts their
lanes by shader key into bins, and launches packed waves of a single key to
shader dispatch on its east edge. When dispatch completes a launched wave, the
block returns the origin tags of the finished lanes to traversal.

Each incoming wave arrives as two 16-lane beats on a valid/ready link. A lane
carries a 20-bit ray handle, an 8-bit shader key and an active bit, and each
beat carries the wave slot it came from. The block groups the lanes of a beat
by key, one key per cycle, and packs each group into the staging memory of the
key's bin. A bin launches when it holds 32 lanes, or earlier as a partial wave
after a programmable timeout, a flush command or an eviction. Every launched
wave leaves in two beats with a 6-bit launch ID, and the ID selects a row of
the return map that holds the wave's origin tags until dispatch completes it.

The block is one flat level named ``bude_wcl`` in ASAP7, clocked at 889 ps
(1.125 GHz) at SS 0.63 V 100 C, with hold also closed at FF. It holds 14 SRAM
macros. Coherent traffic (32 active lanes of one key per wave) moves one wave
in and one packed wave out every two cycles. The pick of a bin to the first
launch beat on the east pins takes exactly 6 cycles, and a completion on the
east pins to origin tags on the west pins takes exactly 4 cycles.

2 Block diagram and units
=========================

Data flows west to east. The ingress buffer registers the west port and feeds
the key grouper, which forms one group of same-key lanes per cycle. The bin
classifier matches the group's key against the bin tags. The bin state updates
the bin's fill pointer and row accounting, and the bin scheduler closes and
picks waves in the same stage. The compaction crossbar moves the group's lanes
to their ring positions, and the staging macros hold them. The launch aligner
reads a picked wave from staging, forms two launch beats and writes the wave's
origin tags into the return map. The return unit reads the return map on a
completion and sends the tags back west.

The parameter ``NUM_BINS`` sets the number of bins. It is 32 by default and
must lie between 16 and 32 (section 12). Each bin owns
``ROWS = floor(128 / NUM_BINS)`` rows of every staging macro.

The units, in data-flow order, are listed in the following table.

=========================  ===============================================================================
Unit                       Function and main state
=========================  ===============================================================================
``ingress_buffer``         Two beat entries of 473 bits loaded from the west pins, registered ``ingress_ready``, decode of configuration packets
``key_grouper``            Current beat and its remaining-lane mask, one group per cycle (key, lane mask, ranks, count)
``bin_classifier``         Tag table of NUM_BINS entries (8-bit tag and valid), allocation of a free bin on a miss
``bin_state``              Per bin about 70 bits: open wave, pending wave, rows in use, timer, and a 32-bit odd-lane register
``compaction_crossbar``    16 x 16 crossbar of 32-bit lanes, odd-lane merge, per-macro address and enable, 8 x 73-bit write register
``bin_scheduler``          Closes (timeout, flush, eviction), pending-wave queue of NUM_BINS entries, pick, 64-bit free-ID map
``launch_aligner``         Row reads at fixed offsets from the pick, odd-lane merge, lane zeroing, launch port registers, return-map writes
``return_unit``            Completion port register, return-map read, masked read register, west origin port register (417 bits each)
``sram_128x64_1r1w``       Wrapper of the kit macro ``fakeregfile_128x64`` (staging, eight instances)
``sram_64x64_1r1w``        Wrapper of the kit macro ``fakeregfile_64x64`` (return map, six instances)
``clock_gate``             Wrapper of ``ICGx1_ASAP7_75t_L`` with its test enable
``reset_sync``             Two-flop synchronizer of ``rst_n``
=========================  ===============================================================================

3 Clock, reset and modes
========================

The block has one functional clock, ``clk``, with a period of 889 ps. Every
functional register and both ports of every macro run on it. The four scan
clocks are used only in shift.

The clocks are listed in the following table.

==========================  =====================================  =======  ================================
Clock                       Period and edges                       Mode     Uncertainty (hold, setup)
==========================  =====================================  =======  ================================
``clk``                     0.889 ns                               func     8 ps, 25 ps
``scan_clk0`` to ``3``      4.0 ns, rising at 0, 1, 2 and 3 ns     shift    8 ps, 25 ps
==========================  =====================================  =======  ================================

There are two timing modes, and every constraint file and report uses their
names. In ``func``, ``scan_en`` is low and every register runs on ``clk``.
Capture is timed as this mode. In ``shift``, ``scan_en`` is high and the
registers of shift group g run on ``scan_clk<g>``. The scan clocks are
exclusive with ``clk`` and are timed together with each other, so every path
between two groups has at least 1 ns of setup and of hold.

The RTL has one clock. The flow inserts four clock multiplexers (a kit AND-OR
cell selected by ``scan_en``) after placement, one at the centroid of each shift
group, and builds the clock tree of section 3.1 below them. Equivalence is
checked with ``scan_en`` at 0.

``rst_n`` is asynchronous at the pin and active low. The ``reset_sync`` unit
turns it into the synchronous internal reset that every functional register
uses, because the kit's scan flops have no asynchronous reset. Section 10 gives
the behaviour in and after reset.

3.1 Clock tree
--------------

The clock tree is built by the project's own script, not by the stock tree
builder. The stock builder balanced the ungated registers of a group against
its gated branches with about 113 ps of delay buffers and gave 434 ps of mean
insertion delay at SS (release 1.0, run record "Release run repeated by
``make signoff``"). In the designed tree every register is
exactly seven stages from the ``clk`` pin, and a clock gate takes the place
of a leaf buffer, so gated and ungated registers see the same stages and need
no padding.

The stages of the tree are listed in the following table. A cluster is
formed by splitting the sinks at their median along the longer side of
their bounding box until it holds no more than the fanout in no more than
the span, and its driver is placed at the sinks' centroid.

======  ========================================  ============================  ======  ==========
Stage   Cell                                      Sinks                         Fanout  Span
======  ========================================  ============================  ======  ==========
1       Trunk, ``BUFx24`` under the pin           The two pair buffers          2       Block
2       Pair buffer, ``BUFx24``                   Two group multiplexers        2       Half block
3       Group multiplexer, ``AO22x2``             The group driver              1       -
4       Group driver, ``BUFx24``                  The group's roots             2 to 4  Group
5       Root, ``BUFx12f`` to ``BUFx24``           Branches                      12      60 um
6       Branch, ``BUFx24``                        Leaf buffers and clock gates  12      40 um
7       Leaf buffer, ``BUFx6f`` to ``BUFx12``     Registers                     32      36 um
7       Clock gate, ``ICGx2`` to ``ICGx5``        Registers                     32      36 um
======  ========================================  ============================  ======  ==========

The loads follow from the kit. A register clock pin is 0.46 fF, so a leaf of
32 registers is about 15 fF of pins and 20 fF of wire. A branch of 12 leaf
drivers is at most 26 fF of pins (2.13 fF for a gate) and 25 fF of wire, and
a root of 12 branches is 27 fF of pins and about 40 fF of wire. A clock gate
is slower than a buffer of the same load, by about 15 ps at SS on a full
leaf. A gate with more registers than one leaf holds is cloned, one clone
per cluster, each with the gate's enable and test enable. The roots and the
leaf drivers are then sized to the mean arrival at their loads at SS, each
among the sizes of its own input capacitance so that a new size does not move
the drivers beside it.

After the tree's hold repair every clock driver whose registers see more
than 65 ps of slew at SS is grown by one size, until none is over (the
sign-off limit is 60 ps at TT). A clock gate that is still over at
``ICGx5`` is split instead of grown. A clone with the same enable and test
enable takes the registers on one side of their median, and both gates
start again at ``ICGx4``. The ECO sees the routed wires, about 6 ps slower
at SS than the placement estimate, and can only resize, so it keeps the
three DC gate sizes up to ``ICGx8DC`` in hand. On the hand-off database the
tree split 11 gates.

The arrival at the output of each stage, averaged over the registers, is
listed in the following table, in ps, from the tree stage of the hand-off
database (placement parasitics, after the tree's hold repair). The register
clock pins follow at 314.6 and 199.6 ps, within 47.3 and 34.7 ps of each
other. The second trunk stage and the multiplexer carry the long wires from
the pin to the groups, and a gate leaf is about 15 ps later than a buffer
leaf at SS.

=====  ===========================  ========  ========
Stage  Output of                    SS        FF
=====  ===========================  ========  ========
1      Trunk                        58.6      30.4
2      Pair buffer                  133.7     88.0
3      Group multiplexer            163.7     105.9
4      Group driver                 193.1     123.2
5      Root                         227.2     143.9
6      Branch                       271.5     173.6
7      Leaf driver                  313.5     198.4
=====  ===========================  ========  ========

The four group trees are balanced against each other by their placement. If
the group means at SS still spread by 15 ps or more, a buffer goes in ahead
of the earliest group's multiplexer.

3.2 Register-file clock
-----------------------

The 28 macro clock gates take ``clk`` at its pin, ahead of the trunk, through
a multiplexer of their own, a root buffer for each row of macros placed
midway to the row, and a buffer at the centroid of each half row's gates.
Each gate stands beside the macro clock pin it drives, outside the macro
halo. A macro clock pin is therefore four stages from the ``clk`` pin, and a
register seven. This path uses SLVT cells (``AO22x2``, ``BUFx24``, ``ICGx8DC``)
so that it stays ahead of the registers. In shift the multiplexer selects
the scan clock of the group under the ``clk`` pin, and the gates stay shut
because ``scan_en`` holds their enables low.

The macro hold is 55 ps, the Liberty's 50 ps with the 10% derate of section
16. The macro clock pins must arrive at least 45 ps before the earliest
register that launches into them at FF, and a delay buffer goes in after the
multiplexer only while the least offset at FF stays above 60 ps. On the
hand-off database the least offset at the tree is 48.3 ps at FF and 84.3 ps
at SS, and no delay buffer went in. Routed, it is 37.7 ps at FF and 63.3 ps
at SS (``scripts/clock_report.tcl`` with sign-off's parasitics), so the rule
is not met. The lead is lost on the path's two long wires, from the
multiplexer to the row root and from the root to the half-row buffer, which
the placement estimate underrates. The macro inputs meet the 55 ps hold at
sign-off with the hold cells that the repair puts in front of them, the
worst pin with +10.0 ps in ``func`` at FF (``scripts/macro_slack.sh``). The
register-file path shares only the ``clk`` pin with the registers, so the
5% derate takes more of the offset at sign-off.

4 Ingress pipeline
==================

The ingress pipeline takes one group per cycle. A group is the set of active
lanes of one beat that share a key. A beat with n distinct active keys takes n
cycles in the grouper, and a beat with no active lane or a configuration packet
takes one cycle.

The stages for a beat transferred in cycle t into an idle block are listed in
the following table. The cycle is the one in which the stage holds the first
group of the beat.

=======  =========================  ==========================================================================  ========
Stage    Unit                       Work                                                                        Cycle
=======  =========================  ==========================================================================  ========
I        ``ingress_buffer``         Two beat entries loaded from the west pins, configuration decode            t+1
G        ``key_grouper``            Key of the lowest remaining active lane, mask, ranks and count              t+2
T        ``bin_classifier``         Tag match, allocation on a miss                                             t+3
F        ``bin_state``, scheduler   Fill pointer, row accounting, closes and the pick                           t+4
X        ``compaction_crossbar``    Crossbar, odd-lane merge, macro addresses                                   t+5
W        write registers            Drive the staging macro pins, write lands at edge t+7                       t+6
=======  =========================  ==========================================================================  ========

A group that passes F in cycle f therefore lands in staging at edge f+3. Any
stage holds when the next one holds. A beat with no active lane leaves G after
its one cycle, even while T holds, and goes no further. F holds its group under
the admission rules of section 6, and T holds a miss while no bin is
allocatable.

For coherent traffic with beats transferred in cycles t and t+1, the groups
pass F in cycles t+4 and t+5. The wave fills and is picked in cycle t+5, and
its beats are on the east pins in cycles t+11 and t+12.

5 Launch from the pick
======================

A wave is picked in F in cycle p. The pick allocates a launch ID and records
the wave's bin, start row, lane count and key. Its rows are read at fixed
offsets from p, so the launch link needs no ready and no buffer.

The launch sequence is listed in the following table.

===========  ===================================================================================
Edge         Event
===========  ===================================================================================
p+1          Launch record registered (ID, bin, start row, count, key)
p+3          Odd lane, if the count is odd, copied from the bin's odd-lane register at the latest
p+4          Staging read of the wave's first row
p+5          Staging read of the second row, only if the count exceeds 16, and first row in the aligner register
p+6          First beat (``launch_half`` 0) in the launch port register, on the pins in cycle p+6
p+7          Second beat (``launch_half`` 1) on the pins in cycle p+7
p+8          Both halves of the origin tags have landed in the return map
===========  ===================================================================================

The reads at p+4 and p+5 come one edge after the last write of the wave has
landed, because the last group of a wave passes F no later than cycle p and
lands at edge p+3. Pick to first beat is 6 cycles, the limit.

A launched wave always has two beats in consecutive cycles, with the same ID
and key. ``launch_active[i]`` of half h is high when 16h+i is below the wave's
lane count. Lanes beyond the count are never read from staging, and their
``launch_handle`` field and origin tag are driven to zero. A wave of 16 lanes
or fewer reads one row only, and its second beat has no active lane.

6 Bins, rows and the pick
=========================

6.1 Packing
-----------

Lanes of one key are packed in arrival order, by beat and then by lane index.
Bin b owns staging rows ``b*ROWS`` to ``b*ROWS+ROWS-1`` of every staging macro
and uses them as a ring of 16-lane rows. Macro m holds lanes 2m (bits 31:0)
and 2m+1 (bits 63:32) of a row, so a group of up to 16 lanes writes each macro
at most once, each at its own address. A staging lane is
``{tag[11:0], handle[19:0]}``.

Every wave starts on a row boundary. A full wave is exactly two rows. A group
that brings the open wave past 32 lanes completes it with its first 32-c
lanes, and the rest start the next wave at the next row. A wave closed with c
lanes occupies ceil(c/16) rows, and the next wave starts after them.

6.2 Odd lanes
-------------

Every staging write is a whole 64-bit word, so the write mask is tied to all
ones. A lane that lands at an even position without a partner in its own group
waits in the bin's odd-lane register. The next group for the bin writes it
together with its partner. If the wave closes first, the pick copies the odd
lane into the launch record, which merges it into the first beat or the second
beat at its position.

The odd-lane register of a bin is overwritten by the next group for that bin,
at edge f+2 for a group passing F in cycle f. A closed wave that holds an odd
lane must therefore be picked before any later group of its bin passes F.
While a bin has a pending wave with an odd lane, F holds every group for that
bin. Once the wave is picked in cycle p, a group may pass F in p+1, because the
launch record takes the odd lane at edge p+3 and the group's own odd lane is
written at edge p+3 too, so the record samples the old value.

6.3 Row accounting
------------------

F counts, for each bin, the rows held by its open wave, its pending wave and
its picked waves whose reads have not issued. A group passes F only if every
row that it newly enters is free. The rows of a wave picked in cycle p count as
free for groups passing F in cycle p+2 or later, and never in p+1. A group
passing F in p+2 lands at edge p+5, one edge after the read of the first row
at p+4. A group passing F in p+1 would land at edge p+4, the edge that reads
the row, so it is held one cycle.

With this rule, single-key coherent traffic whose waves start aligned with the
group boundaries sustains one wave every two cycles with three rows per bin at
zero slack, and with four rows at one cycle of slack. A bin whose open wave
holds a part row when coherent traffic starts is misaligned, and each 16-lane
group then spans two rows. It needs four rows for the same rate (section 12).

6.4 Admission of a group in F
-----------------------------

A group for bin b passes F in cycle f only when all of the following hold:

* every row that it newly enters is free under section 6.3,
* if it completes a wave, bin b has no pending wave, or the pending wave is
  picked in cycle f,
* bin b has no pending wave that holds an odd lane.

6.5 The pick
------------

A wave is closed when a group fills it to 32 lanes, or by the scheduler as a
partial wave. A closed wave that is not picked at once becomes the bin's
pending wave and enters the pending queue. Each bin has at most one pending
wave, and the queue holds NUM_BINS entries in close order.

The pick is made in F, at most once per cycle and never in two consecutive
cycles. Each pick takes the two staging read edges p+4 and p+5 and the two
launch cycles p+6 and p+7, so picks one cycle apart would collide. The oldest
closed wave is picked first. When the queue is not empty its head is the only
candidate, and a wave closed in the same cycle joins the tail. When the queue
is empty, a wave closed in the cycle is picked at once if the pick conditions
hold, and joins the queue otherwise. The pick conditions are a free launch ID
and no pick in cycle p-1. The launch order is therefore exactly the close
order.

A group's fill and a scheduler close can happen in one cycle, for two
different bins. The fill is ordered first in the queue.

7 Closes
========

The scheduler closes at most one partial wave per cycle. It never closes a bin
that has a group in F in that cycle, nor a bin that already has a pending wave.
While a FLUSH packet is in F, only its own closes are made, and no eviction
starts. Otherwise a due timeout goes before an eviction.

7.1 Timeout
-----------

Each bin has a 16-bit timer that starts at zero in the cycle in which its open
wave receives its first lane and counts every cycle, saturating at 65,535. When
TIMEOUT is not zero, a bin is due from the cycle in which its timer reaches
TIMEOUT, so a wave whose first lane passes F in cycle f can be closed by its
timeout from cycle f+TIMEOUT. The lowest-index due bin that can be closed in
the cycle is closed first. A TIMEOUT packet that passes F in cycle f applies
from cycle f+1, and a bin whose timer has reached the new value in f+1 is due
from f+1. A due bin with a pending wave waits until that wave is picked.

7.2 Flush
---------

A FLUSH packet marks every bin whose open wave holds at least one lane,
counting an odd lane, when the packet reaches F. The packet stays in F and
holds the groups behind it until every marked bin has been closed. It closes
the lowest-index marked bin that can be closed in the cycle, and a marked bin
with a pending wave can be closed from the cycle after that wave is picked. Its
first close is made in the cycle in which it reaches F, unless every marked bin
then holds a pending wave. The packet leaves F in the cycle of its last close,
and a FLUSH that marks no bin leaves F after one cycle. When no bin holds a
pending wave at the flush, the waves close in ascending bin index.

7.3 Eviction
------------

When T held a miss with no bin allocatable in the cycle before, no eviction is
in progress and no other close has priority, the scheduler evicts a victim,
even if T has found a bin in this cycle. A round-robin pointer, zero after
reset, selects the first bin at or after it whose open wave holds lanes, with
no pending wave and no group in F. The victim's open wave is closed, and the
pointer moves to the bin after the victim. The eviction stays in progress
until T allocates a bin for the held miss. The victim drains and becomes
allocatable, and T then allocates the lowest-index allocatable bin, which is
normally the victim.

7.4 Allocation
--------------

A bin is allocatable when it holds no lane in its open wave, no odd lane, no
pending wave, no group between T and W and no pick in the four cycles before
(a bin picked in cycle p is allocatable from p+5). On a miss, T allocates in
the cycle in which the group moves on to F, the lowest-index bin allocatable
in that cycle, and writes its tag, which replaces any earlier tag. A tag
stays valid after its bin empties, so a later group of the same key hits the
bin for as long as it has not been allocated to another key.

8 Return path and launch IDs
============================

8.1 Return pipeline
-------------------

The return map holds one 384-bit row per launch ID, with the origin tag of
lane i at bits ``[12i+:12]``, across six 64 x 64 macros. Dispatch may complete a
launch from cycle p+8, the cycle after its second beat.

The return pipeline for a completion in cycle c is listed in the following
table.

=======  ================================  ==============================================================
Edge     Register                          Work
=======  ================================  ==============================================================
c+1      Completion port register          Checks that the ID is in flight, ``completion_last`` ends it
c+2      Return-map read                   Reads the ID's row, after which the ID is free
c+3      Masked read register              Beside the return-map macros, tags of unmasked lanes set to zero
c+4      West origin port register         ``origin_valid`` high in cycle c+4
=======  ================================  ==============================================================

Completion to origin tags is 4 cycles against a limit of 5. The path from edge
c+3 to edge c+4 crosses the block in one cycle over about 160 um of buffered M6
wire. The fifth cycle is kept as margin for a register in the middle of the
block. ``origin_mask`` equals ``completion_mask``, and the tag of lane i is the
stored tag when mask bit i is set and zero otherwise. Completions of different
IDs may arrive in every cycle.

8.2 Allocation and release of IDs
---------------------------------

The 64 launch IDs each select one return-map row. An ID is in one of three
states: free, in flight, or returning. The pick allocates the lowest free ID,
and the ID is in flight from edge p+1. A completion with ``completion_last``
in cycle c moves its ID to returning at edge c+1, and the ID returns to
the free map at edge c+3, after its return-map read has issued at edge c+2.
A pick in cycle c+3 or later can allocate it again.

A completion is accepted only for an ID that is in flight in the cycle in
which the completion is on the pins. Any other completion is dropped and gives
no origin transfer. A second completion with ``completion_last`` for one
launch is therefore dropped. Dispatch must not complete a launch before cycle
p+8, and the origin tags of such a completion are not specified.

The return map is read for every completion on the port register, dropped
ones too, and only an accepted read reaches the masked read register. The
read enable drives the return-map clock gates, which are clocked ahead of the
register tree (section 13), so it comes straight from the port register's
valid bit; with the in-flight lookup in front of it, it missed setup by 97 ps
after the clock tree (run rtl2). A dropped completion names a free or
returning ID, which the return map does not write in that cycle.

The launch link has no ready. Its flow control is the pool of 64 IDs. With all
64 in flight, picks stop, closed waves wait in the pending queue, groups are
held when their rows run out, and ``ingress_ready`` falls. Everything resumes
without loss when IDs return.

9 One-cycle loops
=================

Back-to-back groups can hit the same bin, so three state updates must each
close within one cycle. They are listed in the following table.

=======  ======================  ==============================================================
Stage    State                   Update
=======  ======================  ==============================================================
G        Remaining-lane mask     Clears the lanes of the group formed in the cycle
T        Tag table               Writes the tag of a newly allocated bin, seen by the next group
F        Bin state               Fill pointer, rows, pending wave and odd flag, seen by the next group
=======  ======================  ==============================================================

F is the only writer of bin state. The pick, the closes and the group update
of a cycle are all decided in F from the state at the start of the cycle.

10 Reset
========

The block has one clock domain, so a reset of the block is a reset of that
domain alone. ``reset_sync`` holds two flops. When ``rst_n`` is low at a rising
edge of ``clk``, the internal reset is asserted from the next edge, so at most
two cycles after ``rst_n`` falls. When ``rst_n`` is high at a rising edge, the
internal reset is released at the next edge. Assertion and release are both
synchronous to ``clk``.

In every cycle in which the internal reset is asserted, the first included,
``ingress_ready``, ``launch_valid`` and ``origin_valid`` are low. These three
registers are ANDed with the inverted reset register. No ingress transfer is
accepted and every completion is dropped. A transfer that traversal offers in
such a cycle stays offered and is accepted after the reset.

In the first cycle after the reset ends, ``ingress_ready`` is high and a
transfer can be accepted. Every bin is then empty and untagged, every launch ID
is free, the pending queue and the ingress buffer are empty, the eviction pointer
is zero and TIMEOUT is 256.

A reset discards every lane held in the block and every launch in flight. No
origin tags return for waves transferred before the reset, so traversal must
retire them itself. Dispatch must discard every launch that it received before
a reset of this block and must send no completion for those IDs after the
reset ends. A stale completion would otherwise hit the same ID after it has
been allocated to a new wave. The testbench's dispatch model follows this rule,
and a testbench assertion flags any violation.

The macros are not reset, and their contents after reset are unknown. A wave
reads only rows that belong to it, and every lane that the launch takes from a
row was written by the wave's own groups. A row whose only lane is the odd lane
(a wave of 1 or 17 lanes, for example) is read but none of its data is used,
because the odd lane comes from the launch record and the lanes beyond the
count are driven to zero. No unknown value therefore reaches a port.

11 Configuration registers
==========================

A configuration packet is a single ingress transfer with ``ingress_config``
high. The register address is the lane 0 key field (``ingress_key[7:0]``) and
the data is the lane 0 handle field (``ingress_handle[19:0]``). Every other
field is ignored. A packet takes one cycle in G like an empty beat and takes
effect when it reaches F, in order with the groups around it. There is no read
path.

The registers are listed in the following table.

=========  ========  ==========================================================  ===========
Address    Name      Data                                                        Reset
=========  ========  ==========================================================  ===========
0x01       TIMEOUT   Bits 15:0 partial timeout in cycles, 0 disables it          256
0x02       FLUSH     Ignored, closes every bin that holds lanes (section 7.2)    none
=========  ========  ==========================================================  ===========

A write to any other address has no effect. Bits 19:16 of a TIMEOUT write are
ignored.

12 Throughput and bin count
===========================

The steady-state figure is the number of cycles between launched waves under
sustained coherent traffic, and its target is 2.0. A bin that is aligned (each
wave starts with a whole 16-lane group) holds 2.0 with three rows. A misaligned
bin with three rows loses one cycle at every wave. In that case the group that
first enters the next wave's second row reaches F one cycle after the pick of
the wave that last used that row, and row accounting holds it (section 6.3).
The stall repeats at every wave, so such a bin runs at about 3 cycles per wave.
With four rows the misaligned bin holds 2.0 at zero slack.

``NUM_BINS`` is therefore limited to 16 to 32, which gives four to eight rows
per bin. The values 33 to 40 give three rows per bin and are not supported. The
RTL still elaborates and runs at 40, and the coherent sweep runs 40 to show the
loss.

The sizes per setting are listed in the following table.

============  ======  =======================
NUM_BINS      ROWS    Staging rows in use
============  ======  =======================
16            8       128
17 to 18      7       119 to 126
19 to 21      6       114 to 126
22 to 25      5       110 to 125
26 to 32      4       104 to 128
============  ======  =======================

13 Memories and clock gating
============================

The 14 macros are listed in the following table.

==============  =======================  =====  =============  ==============================================
Group           Kit macro                Count  Size (um)      Use
==============  =======================  =====  =============  ==============================================
Staging         ``fakeregfile_128x64``   8      8.36 x 33.60   Row r of a bin, lanes 2m and 2m+1 in macro m
Return map      ``fakeregfile_64x64``    6      8.36 x 28.00   Row per launch ID, 32 tags of 12 bits
==============  =======================  =====  =============  ==============================================

The macros have separate read and write clocks (``rclk``, ``wclk``), both on
``clk``. All signal pins lie on the left edge on M4 at 0.144 um pitch, and M1
to M4 are blocked over the macro. The kit's model has the wrong ports, so the
project's own behavioural model uses the LEF pin names. It registers read data
on ``rclk`` when ``ren_in`` is high and holds it otherwise, and writes on
``wclk`` when ``wen_in`` is high. A read and a write of one address in the same
cycle is an error in that model. The design never does either. The staging row
rule of section 6.3 and the ID release of section 8.2 keep every write at least
one edge after the read of the same row.

Each macro port's clock is gated by its own enable through a ``clock_gate``
whose test enable is tied off, and the enables are forced low while
``scan_en`` is high. The macros are idle in shift and draw clock power only
when accessed. Wide registers whose enable is itself registered (skid buffer
entries, odd-lane registers, macro write words, launch and return data
registers) sit behind ``clock_gate`` instances whose test enable is
``scan_en``. The held beat, the group register and the wide fields of the F
register (lanes, ranks, origin and handles) sit in two banks each. The bank
that does not hold the current entry loads the next one in every cycle behind
a ``clock_gate`` whose enable is a registered side bit, and a take only flips
that bit, which selects the bank that the stage reads. The take ends the
pipeline's stall chain, late in the cycle behind F's admission result, and so
drives three side bits instead of the enables of some 1,200 data registers
(the first global route missed setup by 145 ps there). The fields of F that
the admission and the bin state read (bin, count, configuration flags) load
through enable multiplexers, since a clock gate would take the gated
subtree's insertion delay out of the stall chain (267 ps short after the
first clock tree). The X stage data registers load in every cycle, since every
use of them is qualified by the X valid bit. An ICG whose registers fall into
two shift groups is cloned, one copy per group, and each copy is cloned again
by leaf in the clock tree (section 3.1).

The macro clock gates are fed from the ``clk`` pin ahead of the group trees
(section 3.2), so that the macro clock pins arrive earlier than the registers
that launch into them.

The macro Liberty is typical only, with 218 ps clock to output and 50 ps setup
and hold at every corner, so sign-off derates the macros by 10%. The derated
hold of 55 ps on the macro input pins is met with useful skew and hold
cells. The macro clock pins must arrive at least 45 ps before their launching
registers at FF (section 3.2), which the block misses (37.7 ps). At SS they
lead by more (63.3 ps and up), and the worst macro input pin keeps +304.4 ps
of setup slack there. The channels in front of the macros keep room for the
residual hold cells.

14 Test
=======

Full scan uses the kit's ``SDFH`` cells, which the project's own script swaps
in for ``DFFHQN`` after synthesis. Synthesis must not map to ``DFFHQx4``,
which has no scan version. ``SDFH`` has only a ``QN`` output, so the chains
invert at every stage.

There are 16 chains in four shift groups, and chain c belongs to group c/4.
Each group is a vertical strip with an equal count of scan flops, cut by x
position, and each chain is stitched in placement order. The 9,872 scan
flops give 16 chains of 615 to 618 flops, balanced within 2%. No chain
crosses a group, so no lock-up latch is needed. The stitching script writes
the scan chain description (chain, order, instance, inversion) for hand-off.

Each chain ends on a register that the block reset sets, so ``scan_out`` is
known from the first cycle after reset. The synchronizer's first stage shifts
straight into its second stage and never ends a chain. Once the clock tree is
built, the registers of each chain are regrouped by the clock leaf that drives
them, which keeps most scan links between registers of one leaf and so needs
few hold cells. The scan flops are held in place inside their group's strip
from the clock tree to the ECO, so that no later legalization moves one
across a group cut.

The scan clocks run at 250 MHz, a quarter period (1 ns) apart, so only one
group switches on any edge. This limits the shift current that the package
supply must deliver when all 128 cores shift together. Each group clock enters
the functional tree through its multiplexer, and hold in shift is closed across
those multiplexers.

In shift the functional ports carry no data. Their paths are still timed
against the scan clock of the group beside their edge (``scan_clk0`` on the
west edge and ``scan_clk3`` on the east edge). The registers behind an edge's
ports lie in two groups, and adjacent scan clocks rise 1 ns apart, so a port
path to or from the neighbouring group has 1 ns in all. The outside and the
block take half each: the input and output budget is 500 ps. A budget of 1 ns
left those paths no time and missed by up to 368 ps (run rtl2). ``scan_in``
and ``scan_out`` of chain c are timed against the scan clock of group c/4
with a budget of 1 ns, a quarter of the scan period, since the first and last
register of a chain are in that group.

15 Size and outline
===================

The outline is derived from the cell counts. Utilization is the area of the
standard cells after the scan swap, tap cells included, plus the macro area,
over the core area at the floorplan.

The plan's estimate, made before any synthesis, was about 9,000 scan
registers and 16,000 other cells, some 4,900 um2 of cells and a core of about
190 x 95 um. The first synthesis replaced it. At ``NUM_BINS`` = 32 the netlist
holds 43,539 standard cells, of which 8,663 are flops, so the planned size of
the block is corrected from about 49,000 to about 43,500 instances. ``NUM_BINS``
of 40 would come nearer 49,000 (49,249 cells), but it gives three rows per bin
and cannot hold the coherent rate (section 12). No logic is added or removed to
reach a number.

The registers at the end of the stall chain later lost their clock gates
for timing (section 13), which raised the count to 46,600 cells. The held
beat, the group register and F's wide fields then moved into two banks each
(section 13), which added 1,209 flops and removed the enable multiplexers:
46,381 cells, 9,872 of them flops. The outline was derived again from that
netlist. Its derivation at ``NUM_BINS`` = 32 is listed in the following
table.

==================================================  ===============
Item                                                Area (um2)
==================================================  ===============
Standard cells of the synthesized netlist           6,302
Scan swap, 9,872 flops at 0.0729 um2 each           720
Tap and end cells, timing repair at the floorplan   261
Staging macros, 8 of 8.36 x 33.60 um                2,247
Return-map macros, 6 of 8.36 x 28.00 um             1,404
Total at the floorplan                              10,934
Core at 48% utilization                             22,779
Core, 3,950 sites by 395 rows                       213.30 x 106.65 um
Die, with a 1.08 um margin                          215.46 x 108.81 um
==================================================  ===============

The core area is 22,749 um2, the die area 23,444 um2, and utilization
measured at the floorplan of the hand-off database is 48.24%. Two earlier
outlines were derived from earlier netlists: 207.36 x 103.68 um from the first (43,539
cells; runs up to bins32g) and 210.60 x 105.30 um from the second (46,600
cells; runs fp48 and bins32i). The outline enters the limits at RTL freeze
as a goal on the die area, between 23,440 and 23,450 um2.

LVT is the primary threshold for registers and the clock tree. SLVT is allowed
on at most 35% of cells, and RVT can recover leakage.

16 Timing margins
=================

Every input is registered at the port and every output comes from a register,
so each port path has one register and the wire to the pin. The port budgets
are listed in the following table. The internal budget is the period less the
external budget and the setup uncertainty.

==========================  =====  =========  ================  ======================
Ports                       Edge   Mode       External (ps)     Internal (ps)
==========================  =====  =========  ================  ======================
``ingress_*`` inputs        West   func       355               509
``ingress_ready``           West   func       355               509
``origin_*``                West   func       355               509
``launch_*``                East   func       445               419
``completion_*``            East   func       445               419
==========================  =====  =========  ================  ======================

The port registers are placed at their own edge. The east outputs have the
smallest budget, so the launch port registers stand at the east edge and the
launch aligner in front of them.

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Sign-off
applies a 5% on-chip variation derate to the standard cells and 10% to the
macros, whose Liberty is typical only. The macro clock to output of 218 ps
becomes 240 ps, and setup and hold of 50 ps become 55 ps. The staging read at
edge p+4 leaves about 600 ps for the wire and merge logic to the aligner
register. The return path from edge c+3 to c+4 has the full period less
uncertainty for about 160 um of buffered M6.

17 Floorplan
============

The outline is a rectangle of aspect 2:1 with its long side east to west. The
data flow sets the order of the units from west to east. The ingress registers,
grouper, classifier, bin state and scheduler sit in the west third with the
crossbar beside them. The staging macros stand in the middle, and the launch
aligner, return map and east port registers in the east third. The origin
return path runs back west on M6 over everything.

The macro placement is listed in the following table.

===============  =====  ====================================  ============  ===========
Group            Count  Place                                 Orientation   Pin face
===============  =====  ====================================  ============  ===========
Staging          4      South row, flush with the south edge  R0            West
Staging          4      North row, flush with the north edge  MX            West
Return map       3      South row near the east edge          R0            West
Return map       3      North row near the east edge          MX            West
===============  =====  ====================================  ============  ===========

Each macro has a channel of about 10 um in front of its pin face for its write
and read registers. No macro is rotated by 90 degrees, because the pins are on
M4. The two staging rows are 33.6 um tall each, which leaves a gap of about
39.4 um between them in the 106.65 um core.

Over the macros only M5 to M7 are free, and of those only M6 runs east to
west. Every east-west bus that crosses the staging field (read data, the
return path and write data to the far columns, some 950 bits at the worst cut)
therefore uses M6 over the macros and M4 in the gap between the macro rows. At
the worst cut M6 offers about 1,480 tracks over the full height and M4 about
580 tracks in the gap, so the buses take about half of them. The M6 power
straps over the staging field are kept sparse and are sized against these
buses.

The pins are placed by interface, as listed in the following table.

======  ======================================  ======  ================
Edge    Interfaces                              Pins    Layers
======  ======================================  ======  ================
West    Ingress, origin                         892     M4 and M6
East    Launch, completion                      392     M4 and M6
North   Clock, reset, scan                      39      M5
South   None                                    0
======  ======================================  ======  ================

Each scan clock pin stands above its own shift group. Signals are routed on M1
to M7 (M2 to M7 in the router), and M8 and M9 carry power only. The floorplan
script finds macros, ports and registers by query.

18 Power grid and IR drop
=========================

The limit is 3% static drop per rail at 1.25 times peak functional power and at
1.25 times full-rate shift power, which is 2.4% at the measured power. The
block is one flat level, so the whole 2.4% belongs to it, measured from the
bump feed points. Each rail is fed by bumps on a 50 um pitch, the VDD and VSS
arrays offset by half a pitch in x and in y, and the drop is modelled with
feed points over each bump's pad footprint of 20 um.

By the requirement's SRAM figures (2.0 mW busy, 0.2 mW idle) the project's
IR check puts the hand-off database at 64.12 mW at 1.25 times peak, 51.3 mW
at full rate, some 80 mA per rail at 0.63 V. The die of 215.46 x 108.81 um sits under eight bumps of each rail.
Sign-off instead takes SRAM power from the kit Liberty, 1.345 pJ per edge on
each clock pin, which is about 6 mW for a macro whose clocks run. The macro
clocks are gated by their enables, so only accessed ports draw it.

The grid is designed to the per-layer budget in the following table, at 1.25
times peak power and 0.63 V. The measured share of a layer group is the drop
that disappears at the worst node when that group is made ideal, on the first
placement with the project's IR script (VDD and VSS).

=========  ========================================================  ==========  ==============
Layers     Straps                                                    Budget      Measured
=========  ========================================================  ==========  ==============
M9         three 2 um straps under each 20 um bump pad, 8 um apart   0.375%      0.13%, 0.47%
M8         2.0 um mesh on a 6.0 um pitch, the layer's widest         with M9     with M9
M7         0.288 um on a 5.4 um pitch                                0.5%        0.09%, 0.06%
M5, M6     0.12 and 0.288 um on 5.4 um; over the staging field M5    0.875%      0.09%, 0.09%
           on 0.9 um, M6 on 16.2 um and M7 on 1.8 um
M1 to M4   Cell rails of 0.018 um, macro supply pins and their vias  1.25%       0.95%, 1.05%
Total                                                                3.0%        1.26%, 1.67%
=========  ========================================================  ==========  ==============

The bumps of each rail stand over the rail's own M9 straps, in rows 50 um
apart (VDD at y of 15.42 and 65.42 um, VSS at 40.42 and 90.42 um) and in
columns 50 um apart (VDD at x of 38.08 to 188.08 um, VSS at 13.08 to
163.08 um). The fine M8 mesh keeps the current of each SRAM from running more
than 3 um along a single M7 strap, which carried most of the drop of the first
grid (9.25% on VDD at 1.25 times peak). M6 stays sparse over the staging field
because it is the only east-west layer for the buses of section 17.

A staging macro's current leaves through the two M6 straps of its rail, so M5
and M7 are dense over the staging field and give each M6 strap many vias on
both sides, and every M7 strap there has vias to the M8 mesh. With M5 on
2.7 um and one M7 strap over a macro, sign-off read 2.90% on VSS at the pin
node of staging macro 0 (run rtl3), of which some 6 mV came from the M6
straps and their two vias to M7. The measured figures in the table above are
from the first grid's placement and were not taken again for this change.

The kit's deck limits M9 to 2 um of width (rule M9.W.5), which the first
routed run broke with one 20 um strap under each pad (run rtl2). Each pad now
covers three 2 um straps 8 um apart; straps 4 um apart were dropped by the
grid generator. The measured shares in the table above are those of the
20 um straps, from before that change.

The project's own IR script applies the requirement's SRAM figures for peak and
shift, and the first estimate is made at the first placement. The shift case is
the average over a scan period: every register and its clock toggle once in
4 ns, and each SRAM is idle. The sign-off figure is meant to pass as well. If it
fails only by the Liberty's SRAM power, that cause is shown and listed.

19 Verification
===============

The reference model (``model/bude_wcl_model.py``) implements this
specification at transaction level. It predicts the packed lanes of every
wave, the close order and therefore the launch order, and the origin tags
returned for a completion. It holds no cycle timing, so the directed cases in
``tests/cases`` are built so that their result does not depend on timing. Each
case first disables the timeout (except the timeout case), waits at least 64
idle cycles before every FLUSH, so that no wave is pending when the flush
arrives, and never lets a new key meet a drained bin below the lowest untagged
bin. The model refuses a case that breaks these rules. ``model/make_expect.py``
writes the expected waves, which the testbench's cases run is compared with.

The single-key and rotating-key coherent runs at NUM_BINS of 16, 32 and 40,
aligned and misaligned, are made by the project script ``tests/coherent_sweep``
because the testbench cannot override parameters. They must show 2.0 cycles per
wave at 16 and 32 in every run, and 2.0 at 40 for aligned traffic.

20 RTL freeze
=============

The RTL is frozen at commit 110ae15. The last changes before the freeze were
called for by the first full runs: the held beat, the group register and F's
wide fields in two banks each (section 13, run bins32g), and the return-map
read enable taken from the port register (section 8.2, run rtl2). From here
an RTL change needs a reason from a report, a review or a failing test, and
is recorded in ``runs/`` with that reason.

The outline at the freeze, which joins the limits as a goal on the die
area, is listed in the following table.

==========  ==================  ===========
Outline     Width x height      Area
==========  ==================  ===========
Die         215.46 x 108.81 um  23,444 um2
Core        213.30 x 106.65 um  22,749 um2
==========  ==================  ===========
