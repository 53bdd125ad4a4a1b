.. ============================================================================
.. r01-rtl-freeze.rst : RTL freeze and the derived outline
.. ============================================================================

==========================================
r01 RTL freeze
==========================================

1. Freeze
=========

The RTL of Delphinus-MDC is frozen at commit 22a97e6. From here on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

2. Changes before the freeze
============================

Each RTL change between the first layout runs and the freeze came from a
run or a failing test.

=======  ============================================  =================================
Commit   Change                                        Reason
=======  ============================================  =================================
c16eb53  a register of the top for each slice's        the slice's ``rst_n`` arrived
         reset, kept apart in synthesis                976 ps after the clock on the top
                                                       side against the 667 ps budget
                                                       (run t02/4)
c16eb53  write queue's drop flag registered, with a    -93.9 ps at global route from the
         bypass; address sum enabled by ``adding``     queue head through the east grant
         alone                                         into the sum's enables (t02/4)
22a97e6  an indexed payload word read through a        the four-state run could not
         wire; two function calls in ``always_comb``   compile, then read
                                                       ``east_req_valid`` as unknown
=======  ============================================  =================================

At global route of run t03 the -93.9 ps path is gone. The worst path there
was -71.2 ps before the stage's repair and -13.9 ps after it, on other
paths (run t03). The changes of 22a97e6 leave the logic unchanged, so the
layout of run t03, synthesized from c16eb53, stands for the frozen RTL; the
sign-off equivalence check compares the frozen RTL with that netlist.

3. Derived outline
==================

The slice outline is derived from the routed slice of run s03 at 52%
utilization, and the die from two slices in a row, the channel and the spine
(Design Specification, sections 10.1 to 10.3).

==============================  =========================  ==================
Figure                          Value                      Source
==============================  =========================  ==================
slice cells and taps            3,117 um2                  s03, routed
slice macros                    5,969 um2                  LEFs
slice core at 52%               17,473 um2                 derived
slice core                      207.468 x 84.24 um         3,842 sites, 312 rows
slice die                       209.628 x 86.4 um          1.08 um margins
channel                         11.976 um                  at most 12 um
spine                           63.2 um                    t03 global route
die                             436 x 240 um (1.82 to 1)   derived
==============================  =========================  ==================

The spine keeps its height because the global route of run t03 had no
overflow and M4 and M6 at 41% of their capacity. Its tiles over 90% lie at
the outstanding table and along the sensor's north and west halo, both local
and answered by spreading the table's cells.

Runs s03 and t03 were built on the earlier outline (200.664 x 86.4 um slices
in a 432 x 240 um die), so the slice reads 54.3% utilization. The next
layout run takes the derived outline, and the outline joins the locked
limits.

4. Changes after the freeze
===========================

Each change below has a report as its reason. The bench, coverage, mutants
and the sign-off equivalence check are run again on it, and each carries a
check of its own in tests/formal (``make formal``).

=======  ============================================  =================================
Commit   Change                                        Reason
=======  ============================================  =================================
7dfc08d  the east input keeps the index of its head    setup -286.1 ps at SS on 606
         header in a register of its own               endpoints from
         (``header_index``), which the outstanding     ``u_east_in.header_empty`` through
         table's read takes in place of the            the empty-queue mux and the 128:1
         empty-queue mux                               read into ``e2_payload`` (t05)
db31de0  the east arbiter's address operand follows    setup -95.5 ps at the tree stage
         the picked capture on every idle cycle,       (SS, placement parasitics) from
         without the load condition and the grant      ``u_east_arb.adding`` through the
         on its enable                                 candidate load into ``operand``
                                                       (t06 trial A)
445d7aa  the east output's merge of the west            setup -169.4 ps at SS on 263
         writeback beats takes its selects from kept    endpoints from
         copies of ``wdq_pop`` and ``wb_pull[0]``,      ``u_east_out.wb_pull[2]``, 230 um
         ``wb_pull[2]`` (``merge_select``), which the   and 13 buffers from the merge
         placer can put beside the merge                west of the sensor (t06)
=======  ============================================  =================================

``header_index`` equals the index bits of ``header`` in every cycle, proved
unboundedly by k-induction (``east_in_index``). The east arbiter's outputs
equal those of its frozen RTL in every cycle of the first 24 after a common
reset (``east_arb_operand``, bounded; an unbounded proof would need an
invariant that ties every register of both copies, and was not written).
Each check fails on its damaged copy of the RTL. Bench, coverage and
mutants (``signoff run --only``) on 7dfc08d alone: 11 of 11 bench runs,
99.9% of lines, 98.8% of branches, mutants 28 of 30 and 20 of 20. On
db31de0, with both changes: 11 of 11 bench runs, 99.9% of lines (1,627 of
1,629), 98.8% of branches (676 of 684), mutants 28 of 30 and 20 of 20. The
sign-off equivalence check of the netlist against this RTL runs with the
top's sign-off (run t06). ``merge_select`` equals the pull registers it copies in every cycle after
a reset, proved unboundedly by k-induction (``east_out_select``); the
damaged copy fails. On 445d7aa (``signoff run --only``): 11 of 11 bench
runs, 99.9% of lines and 98.8% of branches, mutants 28 of 30 and 20 of 20.
It has not yet been through a layout run. None of the changes moves a latency: the bench's hit latency stays at
7 cycles and the response latency at 5.
