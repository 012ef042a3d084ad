.. ============================================================================
.. 2026-12-20-rtl4-m9-straps.rst
.. Run rtl4: the grid with 2 um M9 straps, through the ECO stage
.. ============================================================================

=====================================
Run rtl4: 2 um M9 straps, to the ECO
=====================================

Run rtl4 rebuilds run rtl3 from synthesis with the grid of commit 07dd6cf
(three 2 um M9 straps under each bump pad, for the deck's M9.W.5), the slew
and capacitance margins of 5c7bf57, and the ECO margins of 8ee7fad. The RTL
is that of rtl3 (110ae15).

Stages
======

* Floorplan: ``M9 bump straps: 12 for each rail, 4 bump columns.``
* Placement with the 80 ps repair margin: ``wns max 0.00``, ``tns max
  0.00`` at SS with ideal clocks.
* Tree: 16 chains of 617, skew 40.9 ps at FF over all registers, 7,332 hold
  buffers; setup +2.3 ps and hold +3.0 ps after the tree with placement
  parasitics.
* Global route: 0 overflow, 28.6% of the resources, 645,375 um; the repair
  after it took 222 setup endpoints to +0.32 ps and repaired 69 hold
  endpoints.
* Detailed route: 0 violations, 43 min 53 s at 8 threads.
* Final stage with extracted parasitics: WNS -39.7 ps, TNS -0.30 ns at SS
  (staging write data in the crossbar), hold TNS -91 ps.
* ECO with 20 ps setup and 10 ps hold margin::

      [INFO RSZ-0094] Found 435 endpoints with setup violations.
      [INFO RSZ-0051] Resized 288 instances: 24 up, 0 up match, 0 down, 264 VT
      [INFO RSZ-0046] Found 3566 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 3322 hold buffers.

  The setup repair met the 20 ps margin at every endpoint. The hold margin
  of 10 ps drew 3,322 buffers and 7,426 nets to route again.

First ECO attempt: DRT-1231
===========================

The incremental detailed route of the first ECO attempt stopped 2.5 minutes
in::

    [ERROR DRT-1231] Pin ingress_buffer.g_entry\[1\].entry_q\[120\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 159 DRT-1231

The stage's retry looked for net names in the error's message, which holds
only the code, so it found nothing to clear and stopped. The stage now keeps
the router's output, finds the nets on the pins that it names and destroys
their wires before the next attempt (commit 40aac82; on this database
the pin above resolves to its net). A second attempt with the fixed script
was still running when this record was written; no ECO database and no full
sign-off of rtl4 exist yet.

Deck check of the final database
================================

``signoff run ... -D run=rtl4 -D final=6_final --only drc,routing`` on the
final database (before the ECO)::

    PASS  routing      6 of 6 items passed, 594 s
    FAIL  drc          3 of 4 items passed, 1187 s
            fail pending/rule/M9.W.5: nothing fails under the pending row bude_wcl:drc:rule/M9.W.5: remove the row
            note: 51995 markers lie in 16 rules that stock blocks break too, and are not judged

The 2 um straps clear M9.W.5; the only failed item is the pending row of the
rtl3 hand-off database, which no longer matches anything on rtl4.

