.. ============================================================================
.. interface.rst
.. Bude-WCL ports, registers and transfer rules
.. ============================================================================

==========================
Bude-WCL interface
==========================

1 Overview
==========

Bude-WCL connects to ray traversal on its west edge and to shader dispatch on
its east edge. Traversal sends waves as beats on a valid/ready link and
receives origin tags for completed lanes. Dispatch receives packed waves of one
key with a launch ID and returns completions for those IDs. All ports are
synchronous to ``clk``, every input is registered at the port and every output
comes from a register. The launch, completion and origin links have no ready,
because both neighbours count on fixed latencies.

2 Ports
=======

The west ports are listed in the following table. Lane i of a field occupies
the bits given in the description.

========================  =====  =========  =====  ==============================================================
Name                      Width  Direction  Edge   Description
========================  =====  =========  =====  ==============================================================
``ingress_valid``         1      in         West   A beat or configuration packet is offered
``ingress_config``        1      in         West   High for a configuration packet, low for a beat
``ingress_half``          1      in         West   Half of the source wave, 0 for its lanes 0 to 15, 1 for 16 to 31
``ingress_slot``          7      in         West   Source wave slot
``ingress_active``        16     in         West   Bit i high when lane i is active
``ingress_key``           128    in         West   Shader key of lane i at ``[8i+:8]``, register address in a packet
``ingress_handle``        320    in         West   Ray handle of lane i at ``[20i+:20]``, register data in a packet
``ingress_ready``         1      out        West   The block can accept a transfer in this cycle
``origin_valid``          1      out        West   Origin tags of one completion are valid
``origin_mask``           32     out        West   Completed lanes, equal to the completion's ``completion_mask``
``origin_tag``            384    out        West   Origin tag of launched lane j at ``[12j+:12]``, zero where the mask bit is low
========================  =====  =========  =====  ==============================================================

The east ports are listed in the following table.

========================  =====  =========  =====  ==============================================================
Name                      Width  Direction  Edge   Description
========================  =====  =========  =====  ==============================================================
``launch_valid``          1      out        East   A launch beat is valid
``launch_half``           1      out        East   0 for the first beat (lanes 0 to 15), 1 for the second (16 to 31)
``launch_id``             6      out        East   Launch ID, equal in both beats of a wave
``launch_key``            8      out        East   Shader key of the wave, equal in both beats
``launch_active``         16     out        East   Bit i high when lane 16h+i of the wave is below its lane count
``launch_handle``         320    out        East   Ray handle of lane i at ``[20i+:20]``, zero for inactive lanes
``completion_valid``      1      in         East   A completion is offered (no ready)
``completion_id``         6      in         East   Launch ID being completed
``completion_mask``       32     in         East   Completed lanes j of the launched wave (j = 16h+i)
``completion_last``       1      in         East   Last completion of this launch, after which the ID is released
========================  =====  =========  =====  ==============================================================

The clock, reset and test ports are listed in the following table.

========================  =====  =========  =====  ==============================================================
Name                      Width  Direction  Edge   Description
========================  =====  =========  =====  ==============================================================
``clk``                   1      in         North  Functional clock, 889 ps
``rst_n``                 1      in         North  Reset, active low, asynchronous at the pin
``scan_en``               1      in         North  Low in ``func``, high in ``shift``
``scan_clk0`` to ``3``    4 x 1  in         North  Shift clocks of the four shift groups, 4.0 ns, 1 ns apart
``scan_in``               16     in         North  Scan chain inputs, chain c in group c/4
``scan_out``              16     out        North  Scan chain outputs, the chain inverting at every stage
========================  =====  =========  =====  ==============================================================

The origin tag of lane i of an ingress beat is ``{slot[6:0], half, i[3:0]}``.
Launched lane j is the lane at packed position j of the wave. Lanes of one key
are packed in arrival order, by beat and then by lane index, so lane j of a
launch, bit j of ``completion_mask``, bit j of ``origin_mask`` and tag j of
``origin_tag`` all refer to the same ray.

3 Configuration registers
=========================

A configuration packet is one transfer with ``ingress_config`` high. Its
address is ``ingress_key[7:0]`` and its data is ``ingress_handle[19:0]``. Every
other field is ignored, and ``ingress_active`` need not be zero. There is no
read path.

The registers are listed in the following table.

=========  ========  ============================================================  ===========
Address    Name      Data                                                          Reset
=========  ========  ============================================================  ===========
0x01       TIMEOUT   Bits 15:0 partial-wave timeout in cycles, 0 disables it       256
0x02       FLUSH     Ignored, closes every bin whose open wave holds a lane         none
=========  ========  ============================================================  ===========

A write to any other address has no effect, and bits 19:16 of a TIMEOUT write
are ignored. A packet takes effect when it reaches the bin stage, in order with
the beats around it, so every lane transferred before it has been sorted into
a bin first and no lane transferred after it is sorted before it.

A bin is due for a timeout when TIMEOUT is not zero and its timer, which counts
from the cycle its open wave received its first lane and saturates at 65,535,
has reached TIMEOUT. In an idle block, a partial wave whose lanes all come from
one beat of a single key, transferred in cycle t, is launched by its timeout in
cycles t+TIMEOUT+10 and t+TIMEOUT+11.

4 Transfer rules
================

4.1 Ingress
-----------

A transfer happens in cycle t when ``ingress_valid`` and ``ingress_ready`` are
both high at the rising edge that ends cycle t. The block takes at most one
transfer per cycle. ``ingress_ready`` comes from a register and does not depend
on ``ingress_valid`` in the same cycle. Traversal may raise or drop
``ingress_valid`` and change the fields in any cycle, and only the fields at
the edge of a transfer are taken.

A beat with n distinct keys among its active lanes occupies the grouper for n
cycles, and a beat with no active lane or a configuration packet for one cycle.
A beat with no active lane leaves the grouper after its one cycle, even while
the stage after the grouper holds, and goes no further. Coherent traffic (one
key per wave, all lanes active) is accepted at one beat per cycle.

The ingress buffer holds two beats. Outside reset, ``ingress_ready`` is low in
exactly the cycles in which two accepted beats wait for the grouper, which follows from the
grouper's occupancy or from a stall further on. Traversal must accept a low
``ingress_ready`` in any cycle.

4.2 Launch
----------

Every launched wave is two beats in consecutive cycles, ``launch_half`` 0 and
then 1, with equal ``launch_id`` and ``launch_key``. Dispatch must take every
beat, because the link has no ready. Waves are launched at most one every two
cycles, so ``launch_valid`` can stay high with ``launch_half`` alternating.
``launch_active`` bit i of half h is high when 16h+i is below the wave's lane
count, and the handles of inactive lanes are zero. A wave of 16 lanes or fewer
still has a second beat, with no active lane.

Waves are launched in the order in which they were closed. A wave closes when
it reaches 32 lanes, on a timeout, on a FLUSH or on an eviction. In an idle
block, a coherent wave whose beats are transferred in cycles t and t+1 is
launched with its beats on the pins in cycles t+11 and t+12.

The launch ID is the lowest free ID at the pick. Dispatch should treat it as a
name for the launch and must not rely on its value.

4.3 Completion and origin
-------------------------

A completion is a cycle with ``completion_valid`` high. There can be one in
every cycle. A launch can be completed in several parts, each with its own
mask, and the last carries ``completion_last``. Dispatch may complete a launch
from the cycle after its second beat, and must set mask bits only for lanes
that it received active.

For each accepted completion in cycle c, ``origin_valid`` is high in cycle c+4
with ``origin_mask`` equal to ``completion_mask``. Tag j of ``origin_tag`` is
the stored origin tag of launched lane j when mask bit j is set, and zero
otherwise. A mask bit set for a lane beyond the wave's count gives a zero tag
with the bit set in ``origin_mask``. Origin transfers follow the order of their
completions. An ID released by ``completion_last`` in cycle c can be allocated
again by a pick in cycle c+3 or later.

5 Timing at the pins
====================

Inputs are sampled at the rising edge of ``clk`` and outputs change after it.
The external budgets of the ``func`` mode are listed in the following table.

==========================  =====  =======================  =======================
Ports                       Edge   Input delay (ps)         Output delay (ps)
==========================  =====  =======================  =======================
``ingress_*``               West   355                      355 (``ingress_ready``)
``origin_*``                West                            355
``launch_*``                East                            445
``completion_*``            East   445
==========================  =====  =======================  =======================

``clk`` must run while ``rst_n`` is low, and ``rst_n`` must be low for at least
two rising edges of ``clk``. In ``shift``, ``scan_in`` is sampled and
``scan_out`` changes on the rising edge of the group's scan clock, and
``clk`` is not used. ``scan_en`` changes only while all clocks are stopped.

The fixed latencies are listed in the following table.

==================================================  =====================
Path                                                Cycles
==================================================  =====================
Completion on the east pins to origin on the west   4
Pick to first launch beat                           6
Coherent beats (t, t+1) to launch beats, idle       11 and 12
First cycle after reset to first accepted transfer  0 (accepted at once)
==================================================  =====================

6 Reset
=======

When ``rst_n`` is low at a rising edge of ``clk``, the internal reset is
asserted from the next rising edge. When ``rst_n`` is high at a rising edge,
the internal reset ends at the next rising edge. In every cycle with the
internal reset asserted, the first included, ``ingress_ready``,
``launch_valid`` and ``origin_valid`` are low, no transfer is accepted and
every completion is dropped.

After the reset every bin is empty and untagged, every launch ID is free and
TIMEOUT is 256. Every lane transferred before the reset is discarded, with no
launch and no origin transfer. Dispatch must discard every launch received
before the reset and must not complete any of them after the reset ends.

7 Outcomes where requests meet
==============================

The cases in which two requests meet on one bin, row, ID or port are listed in
the following table, with the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A group for a bin and a close of the same bin in one cycle
     - The scheduler never closes a bin that has a group in the bin stage in that
       cycle. The group is applied first, and the close (timeout, flush or
       eviction) follows in a later cycle, so the group's lanes are part of the
       closed wave unless they filled it.
   * - A group that fills a wave and a scheduler close of another bin in one cycle
     - Both waves close. The filled wave is ahead of the other in launch order.
   * - A group that completes a wave while its bin still has a pending wave
     - The group waits until the pending wave is picked, and passes in that pick's
       cycle at the earliest. Launch order stays the close order.
   * - A group for a bin whose pending wave holds an odd lane
     - The group waits until that wave is picked. The odd lane leaves with the
       closed wave and the group's lanes start the next wave.
   * - Two waves ready to be picked in consecutive cycles
     - Picks are at least two cycles apart. The older closed wave goes first, and
       the other waits two cycles.
   * - A new key while a bin drains (closed wave not picked, or picked less
       than five cycles before, or a group still being written)
     - The draining bin is not allocatable. The key takes the lowest-index
       allocatable bin, or waits until a bin becomes allocatable. The draining
       bin keeps its tag, and a group of its own key still hits it.
   * - A new key while every bin is tagged
     - If a tagged bin is allocatable (it holds no lane and nothing in flight), the
       lowest-index one is taken and its tag replaced. Otherwise, from the cycle
       after the key found none, a victim is evicted by round robin over bins
       holding lanes and its open wave launches as a partial wave. The key takes
       the lowest-index allocatable bin, normally the drained victim. An eviction
       due in the cycle in which another bin becomes allocatable still goes ahead.
   * - A configuration packet between the two beats of a wave
     - The lanes of the first beat are sorted before the packet takes effect and
       those of the second beat after it. A TIMEOUT write or a write to an unused
       address does not change the packing. A FLUSH closes the open waves, so the
       first beat's lanes launch as a partial wave and the second beat's lanes
       start a new wave.
   * - A FLUSH while waves are pending
     - The FLUSH closes the marked bins in ascending index, passing over a bin
       whose pending wave is not yet picked and closing it once the wave is
       picked. Beats behind the FLUSH wait until its last close.
   * - A TIMEOUT write while bins are counting
     - The new value applies from the cycle after the packet takes effect. A
       bin whose timer has reached it by then is due in that cycle.
   * - Several bins due for a timeout in one cycle
     - One close per cycle, lowest index first among the bins that can be
       closed.
   * - A completion for an ID that is not in flight
     - Dropped, with no origin transfer.
   * - A second completion with ``completion_last`` for one launch
     - Dropped, because the first one ended the launch.
   * - A completion for an ID in the cycle it is released, or in the two cycles
       after ``completion_last``
     - Dropped, because the ID is no longer in flight.
   * - A completion for an ID in the cycle of the pick that allocates it
     - Dropped. Dispatch must not complete a launch before the cycle after its
       second beat, and the tags of any earlier completion are not specified.
   * - All 64 IDs in flight
     - Picks stop and closed waves wait. Groups are held when their bin's rows
       are full, and ``ingress_ready`` falls. Launches resume in close order
       once IDs return, with no lane lost or repeated.
   * - A transfer offered in the first cycle of reset
     - ``ingress_ready`` is low, so it is not accepted. It is accepted in the
       first cycle after the reset if still offered.
   * - A transfer accepted in the cycle before the reset begins
     - Discarded by the reset, with no launch and no origin transfer.
   * - A transfer in the first cycle after reset
     - Accepted, because ``ingress_ready`` is high in that cycle.
   * - A completion in the first cycle after reset
     - Dropped, because no ID is in flight.
   * - A read and a write of one staging row
     - Never in one cycle. The rows of a wave picked in cycle p are written again
       only by groups that pass the bin stage in cycle p+2 or later, whose writes
       land at least one edge after the read.
   * - A read and a write of one return-map row
     - Never in one cycle. An ID is released only after its read has issued, and
       a relaunch writes its row at least six cycles later.
   * - Launch beats and origin transfers in one cycle
     - Independent. The two links run at the same time with no ordering between
       them.
   * - Completions of different IDs in consecutive cycles
     - Each gives its own origin transfer, in completion order.
