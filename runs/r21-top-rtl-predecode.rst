.. ============================================================================
.. r21-top-rtl-predecode.rst : table index predecode and one-hot beat tail
.. ============================================================================

=========================================================
r21 to r29 Table index predecode and one-hot beat tail
=========================================================

1. Cause
========

Two setup paths of the top ended last on a15's routed base (probe p11).
The table read into E2 (``u_east_in.header_index`` to
``u_response.e2_payload``, -91.2 ps) decoded the index after its register,
at the table's east end, and sent the entry selects 72 um west through
seven buffers. The path from ``east_rdata_valid`` into the beat clock
gates' enables (-0.6 ps) decoded ``beat_tail`` beside the counter, 63 um
from the gates. Both decodes sat behind a register and were pulled away
from their loads by placement.

2. Change
=========

Two RTL commits of ``mdc_east_in``, the first with ``mdc_ort``,
``mdc_response`` and ``mdc_backend``, remove both decodes. No port of the
top, no cycle at a port and neither latency changes. The registers added
are listed below.

=====================  ==========  ====  ======================================  ===================
Register               Module      Bits  Loaded                                  Must equal
=====================  ==========  ====  ======================================  ===================
``header_index_low``   east input  8     every cycle, with ``header_index``      decode of index 2:0
``header_index_high``  east input  16    every cycle, with ``header_index``      decode of index 6:3
``beat_tail_select``   east input  8     reset to beat 0, rotated with           decode of
                                         ``beat_tail`` on ``east_rdata_valid``   ``beat_tail[2:0]``
=====================  ==========  ====  ======================================  ===================

The table's entry select is now one AND2 of a bit of each group, for the
record read and for the read of ``occupied`` that gives ``lookup_valid``.
``header_index`` stays for ``e2_index`` and the release. Each beat gate's
enable is one AND2 of ``east_rdata_valid`` with one bit of
``beat_tail_select``. The new registers are redundant state, which an
equivalence check of the netlist does not cover, so two proofs hold them
to their decodes in every cycle (after the first clock edge for the
groups, after a reset for the tail), each with a fault case that must fail.
The groups are checked in ``east_in_index`` beside ``header_index``, and
the tail in the new ``east_in_tail``. The Design Specification, sections
4.9, 16.1 and 16.5, describes the new registers.

3. Results
==========

The runs are listed below, each from the branch's clone with an empty
``build/``.

=====  ========  ==========================================================================
Run    Commit    Command
=====  ========  ==========================================================================
r21    a795731   ``tests/formal/run.sh`` (``make formal``)
r22    8c35b51   ``tests/formal/run.sh``
r23    8c35b51   ``signoff run signoff/mdc_top.toml --only lock,design,bench,coverage,mutants -j 2``
r24    8c35b51   ``make mdc_top-synth``, with the slice's views of an earlier build linked
r25    8c35b51   ``signoff run signoff/mdc_top.toml --only equiv`` on r24
r26    8c35b51   ``signoff run signoff/mdc_top.toml --only rtl``, ``files.odb`` set to r24's
                 ``1_synth.odb``
r27    bf2a887   ``make mdc_top-synth``, as r24
r28    a795731   ``make mdc_top-synth``, as r24
r29    8c35b51   OpenSTA at SS on the netlists of r27 and r24, ideal clocks and no wire
=====  ========  ==========================================================================

The proofs pass, and every fault case fails on its own assertion (r22).

.. code-block:: text

   formal: east_in_index: PASS (expected PASS)
   formal: east_in_tail: PASS (expected PASS)
   formal: east_in_predecode_fault: FAIL (expected FAIL)
   formal: east_in_tail_fault: FAIL (expected FAIL)
   formal: PASS

The function checks pass (r23).

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 1891 s
   PASS  bench        16 of 16 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 2429 s
   figures: bench_m2s_hdr_per_kcycle=1000 bench_m2s_beat_per_kcycle=1000
     bench_s2m_hdr_per_kcycle=1000 bench_s2m_beat_per_kcycle=1000
     bench_hit_latency_max_cycles=7 bench_rsp_latency_max_cycles=5

The synthesized netlist of r24 equals the RTL (r26).

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 89 s
   14883 of 14883 registers' next states proved equal to the RTL
   648 of 648 outputs proved equal to the RTL

The table compares the design before and after the change.

===========================================  =================  =================
Item                                         Before             After
===========================================  =================  =================
bench runs                                   12, pass (m21)     12, pass (r23)
hit and response latency (cycles)            7 and 5 (a15)      7 and 5 (r23)
coverage, lines                              99.9%, 1,634 of    99.9%, 1,647 of
                                             1,636 (m22)        1,649 (r23)
coverage, branches                           98.8%, 678 of      98.8%, 681 of
                                             686 (m22)          689 (r23)
mutants, all modules                         30 of 30 (m21)     30 of 30 (r23)
mutants, control logic                       20 of 20 (m21)     20 of 20 (r23)
synthesized cells, macros aside              45,686 (r27)       46,166 (r24)
flip-flops                                   14,851 (r27)       14,883 (r24)
standard-cell area (um2)                     7,508.7 (r27)      7,537.5 (r24)
index registers to E2, arrival (ps)          560.8 (r29)        422.6 (r29)
``east_rdata_valid`` to a beat gate          662.1 (r29)        694.1 (r29)
enable, arrival (ps)
===========================================  =================  =================

The first change alone gives 46,185 cells (r28), so it accounts for the
480 added cells: its 24 flip-flops and a different mapping of the AND-OR
read (1,109 more OA33 and 1,353 fewer OAI22 cells). r27 gives the cell
count of a15's synthesis.

On the unplaced netlist the worst table read loses two logic levels and
three buffers (13 cells after the register before, 8 after), and the read
of ``occupied`` into ``e2_known`` arrives at 419.8 ps against 528.8 ps. The beat gate
enable gains 32 ps there, since ``east_rdata_valid`` now also drives the
eight rotate enables and synthesis buffers the port twice (``BUFx2``,
``INVx1``, ``BUFx2``, ``NOR2x1``). That path's routed loss was the wire
from the counter back to the gates, which this netlist does not price,
and the gain depends on the placer putting each AND beside its gate.

4. Not run or not checked
=========================

* No layout stage ran, so neither path's routed slack is known.
* r25 ended in ERROR: the sign-off's ``equiv`` compares the final
  netlist with ``files.synth`` and stops without a final layout
  (``files.odb: there is no file``). r26 points the ``rtl`` check at the synthesized database
  instead, which compares it with the RTL in functional mode (``scan_en``
  0).
* The gate-level bench (``gatesim``) and the own checks (four-state run,
  scan shift) did not run. ``lock`` had no locked copy to compare with
  and gave N/A.
* The slice's views came from an earlier build, so r24 and r27 to r29
  rest on them. No slice file changed.
* The predecode was not split into one copy for each half of the table.
* After a scan shift ``beat_tail_select`` holds what was shifted in, as
  ``beat_tail`` does, until the next reset. A capture cycle loads both
  by the same rule.
