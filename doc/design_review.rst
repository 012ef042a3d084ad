.. ============================================================================
.. design_review.rst
.. Findings of the design reviews and their cover
.. ============================================================================

======================
Bude-WCL design review
======================

The plan was reviewed before any design work, from the requirements and the
plan alone, and reviewed again after the pick moved into the bin stage. Each
finding is a failing case worked through the plan. Findings R1 to R12 come from
the first review and S1 to S6 from the second. Findings C1 to C17 come from a
review of the designed clock tree of release 1.1 (specification sections 3.1
and 3.2, with the tree-stage figures of its trials), from the requirements and
those sections alone. The fixes are part of the specification.

A test is named by its testbench run (``+test=NAME``), by the coherent sweep
script ``tests/coherent_sweep`` (NUM_BINS of 16, 32 and 40, aligned and
misaligned), or by the flow run that measures it. "Run 5" is the run that
built the hand-off database (release 1.1, run record "Register-file check
derate and the release 1.1 run"); "run 5, tree" marks figures of its tree
stage, with placement parasitics. "Run 6" rebuilt the same database for the
figures that run 5 did not keep (run record "Hand-off database rebuilt: run
6"). The failing cases of C1 to C17 quote the trials of the run record
"Release 1.1: designed clock tree", where they name a figure.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Single-key coherent traffic with a wave picked only after its last write
       landed and rows freed only after their read. Picks settle at 3.0 cycles
       per wave with four rows per bin and 5.0 with three, against 2.0.
     - Serious
     - The pick is made in the bin stage in the cycle that fills or closes the
       wave. Reads issue at p+4 and p+5, and the rows count free for groups from
       p+2.
     - ``+test=workload`` (cycles per wave), ``+test=coherent``,
       ``tests/coherent_sweep`` aligned runs
   * - R2
     - Waves picked at 0, 2 and 4 with a launch ready low from cycle 4. Six beats
       reach a five-place launch buffer and one is lost, and a safe pick rule
       throttles coherent traffic to 2.33 to 3.0 cycles per wave.
     - Serious
     - The launch link has no ready. Its flow control is the pool of 64 launch
       IDs, and pick to first beat is always 6 cycles.
     - ``+test=workload``, ``+test=ids`` (all 64 IDs held, launches stop and
       resume), pick-to-beat assertion in every run
   * - R3
     - A registered launch ready lets the port load the second beat while the
       first is still refused, so a beat is dropped or overtaken.
     - Serious
     - Removed together with the launch ready (R2).
     - Every testbench run (each wave arrives as half 0 then half 1 in
       consecutive cycles)
   * - R4
     - A bin with three lanes, its third lane in the odd-lane register, is closed
       by a timeout, and an odd-count group of the same key writes its own odd
       lane before the launch reads it. One handle launches twice and another
       never.
     - Serious
     - The pick copies the odd lane into the launch record by edge p+3.
     - ``+test=partial``, ``+test=cases`` case ``partial_flush_odd``
   * - R5
     - Five lanes time out after reset. The launch reads rows that were never
       written, so inactive lanes are unknown in four-state simulation and
       differ between gate-level runs.
     - Moderate
     - A wave of 16 lanes or fewer reads one row, and inactive lanes carry zero
       handles and tags.
     - ``+test=cases``, case ``timeout_partial``, the four-state reset
       simulation, gate-level runs from random and all-ones starts
   * - R6
     - Macro hold of 50 ps at FF with the macro clock only about 22 ps early
       there. Write-data pins across a 10 um channel miss hold by 3 ps, 13 ps
       with 5% variation, on some 2,000 pins.
     - Serious
     - The macro clock arrives at least 45 ps early at FF (about 80 ps at SS),
       and the channels keep room for hold cells.
     - Register-file clock offset: 48.3 ps at FF and 84.3 ps at SS (run 5,
       tree), 37.7 ps at FF routed (run 5, ``scripts/clock_report.tcl``);
       23 hold buffers in front of the macros (run 5, tree).
       Sign-off of run 5 times the macro checks at 55 ps (10% check derate)
       and passes hold at FF in both modes; ``shift`` times no register-file
       pin. The worst register-file input pin in ``func`` at FF has +10.0 ps
       of hold slack (run 5, ``scripts/macro_slack.sh``). The 45 ps rule is
       missed (C4)
   * - R7
     - A size ceiling of 98,000 cells lets a netlist of 147,000 cells pass the
       size check.
     - Moderate
     - None. The ceiling is twice the estimate because synthesis settings alone
       move the count by half, and the synthesized count is recorded instead.
     - Synthesis in every flow run, count and NUM_BINS in the runs table
   * - R8
     - In the first cycle of reset ``ingress_ready`` still shows its registered
       value, traversal hands over a beat and the reset loses it. A lone half-0
       launch beat can leave the same way.
     - Moderate
     - ``ingress_ready``, ``launch_valid`` and ``origin_valid`` are ANDed with the
       inverted reset register, so they are low in every cycle of reset.
     - ``+test=reset`` (transfer offered in the first cycle of reset, access in
       the first cycle after it)
   * - R9
     - Kit SRAM power of 1.345 pJ per clock edge gives about 6 mW per macro and
       105 mW in total, some 5% static drop at 1.0 times power against 2.4%.
     - Serious
     - Every macro port clock is gated by its enable and off in shift. The grid
       is designed to a per-layer drop budget with the bump reading stated.
     - Sign-off's static drop, at the kit Liberty's SRAM power: passes (VDD
       1.81%, VSS 2.30% against 2.4%, run 5). The project's IR check at 1.25
       times peak and shift with maps: passes (1.62% VDD and 2.09% VSS at
       peak, 0.89% and 0.86% in shift, against 3%, run 5)
   * - R10
     - Utilization taken before the scan swap reads 47%, and the placed design
       with scan cells and taps reads 52.5%.
     - Serious
     - 48% is measured at the floorplan after the scan swap, taps included, on a
       core of about 190 x 95 um.
     - Floorplan check (48.24% at the floorplan, run 6), and in the CI
       flow run through global placement
   * - R11
     - The sizing rule picks NUM_BINS of 40, three rows per bin, the only setting
       with no slack in row reuse.
     - Moderate
     - Superseded by S3. NUM_BINS is limited to 16 to 32, and the sizing rule
       chooses within that range.
     - ``tests/coherent_sweep``
   * - R12
     - Only M6 crosses the staging field east to west, so some 950 bus bits at the
       worst cut fill about 80% of M6 with stock straps.
     - Moderate
     - East-west crossings use M6 over the macros and M4 between the macro rows.
       The M6 straps over the staging field are sparse.
     - Global route of the first placement (no overflow, M6 at 30%, run
       record "First placement at NUM_BINS = 32"); global route of run 6 (no
       overflow, M6 at 40.0%)
   * - S1
     - A bin holding an odd lane is closed but not picked at once, and the next
       group of its key passes the bin stage and overwrites the odd-lane
       register before the pick copies it.
     - Serious
     - A group waits while its bin has a pending wave that holds an odd lane.
     - ``+test=partial``, ``+test=cases`` case ``partial_flush_odd``
   * - S2
     - A group passing the bin stage one cycle after a pick writes the first row
       of the picked wave at edge p+4, the edge that reads it.
     - Serious
     - The rows of a wave picked in cycle p count free only for groups in cycle
       p+2 or later.
     - ``+test=partial`` (the reusing wave launches exactly two cycles after
       the wave whose row it takes), ``+test=bins`` (full ring with every ID
       held, in every bin), ``+test=cases`` case ``row_ring_backlog``,
       same-address assertion in the macro model
   * - S3
     - With three rows per bin (NUM_BINS 33 to 40), a bin whose coherent groups
       start in mid-row stalls one cycle at every wave and runs at about 3.0
       cycles per wave.
     - Serious
     - NUM_BINS is limited to 16 to 32, four to eight rows per bin. The RTL still
       runs at 40.
     - ``+test=coherent`` (misaligned at 32), ``tests/coherent_sweep``
       misaligned runs (2.0 at 16 and 32, the loss shown at 40)
   * - S4
     - A partial wave closed by its timeout while coherent traffic fills another
       bin every two cycles is never picked when fills are preferred.
     - Serious
     - Closed waves are picked oldest first from the pending queue.
     - ``+test=coherent`` (a bin times out inside a 60-wave single-key stream,
       twice, and is launched in its place in the oldest-first order),
       ``+test=config``
   * - S5
     - Two partial waves of 16 lanes or fewer, picked one cycle apart, put the
       second beat of one and the first beat of the other on the launch link in
       the same cycle.
     - Serious
     - Picks are at least two cycles apart, and every wave has two beats.
     - ``+test=bins`` (two 5-lane waves closed by one flush launch exactly two
       cycles apart, and a flush of every bin), ``+test=cases``, pick-to-beat
       assertion
   * - S6
     - After a reset of the block, a completion for a launch made before the
       reset hits the same ID newly allocated to another wave.
     - Moderate
     - Dispatch discards every launch received before a reset and completes none
       of them afterwards. A testbench assertion flags a violation.
     - ``+test=reset``
   * - C1
     - In shift the register-file mux passes the scan clock of the group under
       the ``clk`` pin to the macro gates, while that group's registers take
       the same scan clock through their own mux after the buffer under its
       pin. The offset at FF shrinks by the trunk, and macro input hold in
       shift could miss by some 20 to 40 ps (hand estimate).
     - Moderate
     - No change: the paths are timed in shift as built, and a miss would be
       repaired like any other hold path. The macro enables are forced low in
       shift, so the paths carry no data in silicon.
     - Sign-off hold in ``shift`` at FF: passed (+8.8 ps, run 5)
   * - C2
     - Scan links between registers on different leaves see the tree's skew
       below the group mux and could need hold cells on several hundred links.
     - Moderate
     - The chains are regrouped by clock leaf after the tree (section 14), so
       most links stay inside one leaf. Hold is repaired and signed off in
       both modes.
     - Sign-off hold in ``shift`` at FF (+8.8 ps, run 5);
       ``scripts/hold_buffers.tcl`` (scan input class, 240 of 1,335, run 5)
   * - C3
     - The scan clock route from its pin to the group mux is not stated.
     - Minor
     - Each scan clock has a ``BUFx4`` beside its pin (section 3, the flow's
       group mux step), so the pin sees one cell.
     - Sign-off clock slew in ``shift``
   * - C4
     - With one trunk stage the macro clock pins led the earliest launching
       register by 28.6 ps at FF at the tree, against the 45 ps rule. The
       register-file path shares only the ``clk`` pin with the registers, so
       the 5% derate gets no reconvergence credit and the +7.3 ps of macro
       hold seen at the tree would turn negative at sign-off.
     - Serious
     - A second trunk stage (a buffer between each pair of group muxes) puts
       the registers one stage later, at the cost of 30 ps of insertion at
       SS. Not enough once routed: the macro inputs meet the derated 55 ps
       hold with the repair's hold cells in front of them. Open.
     - Tree report (least offset at FF, 48.3 ps, run 5, tree);
       ``scripts/clock_report.tcl`` (37.7 ps at FF, run 5); sign-off hold at
       the macro inputs in ``func`` at FF, timed at 55 ps: passed (+10.0 ps
       at the worst pin, run 5)
   * - C5
     - Macro read timing rests on the typical-only macro Liberty with a 10%
       derate, which may be optimistic at SS.
     - Moderate
     - No change in this release; every macro figure is marked as an estimate
       (section 13).
     - Sign-off setup from the macro outputs in ``func`` at SS
   * - C6
     - Write setup at SS with the macro clock early.
     - Minor
     - None needed while the staging write pins come straight from the W stage
       registers (section 4). The check confirms it.
     - Sign-off setup to the macro inputs in ``func`` at SS
   * - C7
     - The macro port enables must reach gates whose clock is early.
     - Minor
     - No change; the enable paths to the 28 gates are timed by the clock
       gating checks.
     - Sign-off clock gating setup in ``func`` at SS
   * - C8
     - The leaf drivers are sized at SS only, and a gate leaf has a larger wire
       share than a buffer leaf, so gated leaves may run late at FF. Sparse
       clones can be early even at their smallest size.
     - Moderate
     - No change in this release. The tree report gives the mean arrival of
       gated and ungated registers at both corners, and the skew over all
       registers is a target of this release.
     - Tree report (arrivals by branch class); ``scripts/clock_report.tcl``
       skew at SS and FF: 52.2 and 34.4 ps (run 5), against 50.7 and
       40.7 ps on release 1.0's database (run record "Release run repeated
       by ``make signoff``"). Open
   * - C9
     - A tree that needs no padding still needs hold cells, and the trial's
       hold repair left setup at -10.7 ps on 48 endpoints before routing.
     - Serious
     - The hold cells are a target of this release (1,500 at most, tree and
       ECO). Setup is repaired after global routing and by the ECO, as before.
     - ``scripts/hold_buffers.tcl`` on the tree and ECO databases (835 and
       1,335, run 5); sign-off setup at SS: +7.1 ps (run 5)
   * - C10
     - Paths between groups share only the trunk, so they carry more derate
       than paths inside a group, and the group means are balanced at SS only.
     - Moderate
     - The second trunk stage balances the pairs of groups by placement;
       sign-off times every such path with the derate.
     - Tree report (spread of the group means, 4.4 ps at SS and 7.7 ps at
       FF, run 6, tree) and ``scripts/clock_report.tcl`` (8.9 ps at SS, run
       5, and 5.2 ps at FF, run 6); sign-off setup at SS and hold at FF (run 5)
   * - C11
     - ``scan_en`` selects the clock at every mux and is held constant in both
       modes, so no constraint times it, and the AND-OR mux is not glitch free.
     - Serious
     - The integration notes (sections 3.1 and 5) give the sequence:
       ``scan_en`` changes only while every clock is stopped.
     - Integration notes; the scan shift simulation
   * - C12
     - In capture every register switches on one ``clk`` edge, across all
       cores.
     - Moderate
     - Not addressed in this release; the integration notes state the shift
       case only.
     - None (noted)
   * - C13
     - Tree insertion comes straight out of the east output budget.
     - Moderate
     - The designed tree cuts the insertion (the target of this release), and
       the port budgets are signed off as before.
     - Sign-off port budgets in ``func`` at SS
   * - C14
     - Clock latency differs between the modes, and one Liberty view carries
       ``func`` only.
     - Minor
     - The views are per corner in ``func``; the shift insertion is given in
       the integration notes (section 3.2).
     - Hand-off views
   * - C15
     - Static IR at clock cells slows them and is not seen by static timing.
     - Minor
     - The release removes some 1,400 clock buffers and every dummy load; the
       drop at the clock cells is read from the sign-off IR maps.
     - Sign-off IR (1.81% on VDD, 2.30% on VSS, passed, run 5); the
       project's IR check puts its worst drop at the register-file half-row
       buffers (1.62% on VDD, 2.09% on VSS at 1.25 times peak, run 5)
   * - C16
     - In capture the macros may read and write one address in the same cycle
       from random scan state.
     - Minor
     - Not addressed in this release.
     - None (noted)
   * - C17
     - The clocking text had placeholders and mixed stage counts.
     - Minor
     - Filled from the tree stage of run 5; the stage counts are the ones of
       sections 3.1 and 3.2.
     - This document and the run record
