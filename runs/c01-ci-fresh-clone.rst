.. ============================================================================
.. c01-ci-fresh-clone.rst : continuous integration on a fresh clone
.. ============================================================================

=============================================
c01 Continuous integration on a fresh clone
=============================================

``bash .ci/run`` ran in a fresh clone of commit 2908ee2 with an empty build
folder and ``CI=true``, on an otherwise idle machine. It took 1,082 s. The
flow steps (slice through global placement, floorplan and scan target check,
its fault case, slice early check, top synthesis and top early check) and the
top's function step passed. The slice's function step failed on mutants,
because that commit's ``tb/pending`` had no row for the slice's mutant miss.

Commit 7d411df added the row with the state-by-set bench. On that commit the
function steps were run again in a second fresh clone, with these results.

=============================  ========================  ========================
Step                           mdc_slice                 mdc_top
=============================  ========================  ========================
lock, design, bench            pass (14 items)           pass (15 items)
mutants, all modules           24 of 30 (open)           22 of 30 (open)
mutants, control logic         pass                      pass
verdict                        SIGNOFF PARTIAL, exit 0   SIGNOFF PARTIAL, exit 0
mutant run time (-j 5, -j 12)  553 s                     823 s
=============================  ========================  ========================

The bench's workload figures were 1000, 1000, 1000 and 1000 per kilocycle,
hit latency 7 and response latency 5 at both levels. The whole of
``.ci/run`` was not repeated on 7d411df; its flow steps are unchanged since
2908ee2.
