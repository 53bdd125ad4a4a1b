.. ============================================================================
.. a01-clean-signoff.rst : make signoff from a clean checkout
.. ============================================================================

==============================================
a01 make signoff from a clean checkout
==============================================

1. Run
======

``make signoff`` (``tests/signoff.sh``) ran on a fresh clone of commit
1d4d135 with an empty home folder and an empty ``build/``, from 17:05 to
20:09 UTC on 2026-12-25, in 11,061 s (3 h 4 min). The machine ran other
work beside it for most of that time (runs s06, s07 and t05 and their
trials), so the step times are longer than on an idle machine. The script's
output and the sign-off summaries are in
``runs/excerpts/a01_clean_signoff.txt``.

=================  ======  =========  ==========================================
Step               Status  Time (s)   Result
=================  ======  =========  ==========================================
slice_layout       pass    2,492      RTL to GDS and the three views
signoff_slice      pass    3,824      SIGNOFF OPEN: 25 passed, clocks open
top_layout         pass    5,008      RTL to GDS, the slice's GDS merged
four_state         pass    57         RTL and netlists
flat_timing        fail    382        SS func setup -87.6 ps, hold -48.3 ps
flat_timing_fault  pass    166        the check fails on its bad input
scan_shift         pass    2,797      every chain of both levels
signoff_top        pass    3,319      SIGNOFF OPEN: 24 passed, 4 open
targets            pass    23         layout targets
target_faults      pass    218        each target check fails on its bad input
=================  ======  =========  ==========================================

A step passes when its command exits 0; ``signoff run`` exits 0 for SIGNOFF
OPEN, so those two steps pass while neither level is signed off. The
flat-timing step is an own check and fails because timing misses
(``flat-timing`` in ``signoff/pending``). In this run it stopped after the
SS corner failed, and the FF corner did not run; commit 0f0252b runs the
step with ``make -k``. ``make flat-timing-ff`` was then run in the same
clone on the same results.

2. Reproduction
===============

The slice came out identical to run s05: its global placement, tree and
detailed routing databases have the same checksums
(2083505052498ead8986, 7c8dd048a27e62625118, c6d808cc38da6ab7f5c7), its
slow view's ``max_clock_tree_path`` is 271.17053 ps as in s05, and its
sign-off gave the same figures (setup +44.1 ps, hold +6.7 ps, clock slew
115.6 ps at TT). The top differs from run t04 from placement on: t04 was
placed against run s04's views and had no hold mend, while this top was
built against the views of this run's slice, with the flow of 1d4d135.

3. The top's open items
=======================

Each stands under a row of ``signoff/pending``.

======================  ========================================================
Check                   Miss
======================  ========================================================
slack, setup            -87.6 ps at SS, 36 endpoints (east queue empty flag into
                        the response's e2 payload, as in t04)
slack, hold             -34.8 ps SS, -60.8 ps TT, -79.9 ps FF (981 endpoints)
electrical, slew        138 pins at SS, 114 at TT and FF; worst the outstanding
                        table's gate SE pins, 594.8 ps at SS
clocks, slew            161.8 ps at TT, 100 of 14,841 clock pins
clocks, port skew       116.9 ps at SS, 1 of 5,562 port registers
                        (``u_ort.g_entry[24].data[9]``)
levels                  the slice's own run is OPEN
======================  ========================================================

Flat timing at SS (func): setup -87.6 ps (39 endpoints), hold -48.3 ps (86);
shift mode: hold -61.7 ps (311). At FF (func): setup +221.8 ps, hold
-87.1 ps (1,464 endpoints); shift mode: hold -99.5 ps (2,115). The slices' registers have mean clock
arrivals of 586.3, 529.5, 572.8 and 525.9 ps against 587.0 ps for the
top's: u_slice1 and u_slice3 are about 57 ps early. The tree stage had
estimated their clock pins at 325, 301, 321 and 298 ps against 310 ps; the
feeds of u_slice0 and u_slice2 come from the tree net ``clknet_1_0_0_clk``
over three hops, those of u_slice1 and u_slice3 from ``delaynet_33_clk``
over two.
