.. ============================================================================
.. a24-credit-region-writeback.rst : RTL mends of credits, region and writeback
.. ============================================================================

=============================================================
a24 Credit, region and writeback mends, checked and laid out
=============================================================

1. RTL
======

Commit 07f8b77 mends three faults of the RTL on legal input.

* A local data response needed two ``west_rdata`` credits at once, and a
  host write or writeback two ``east_wdata`` credits at its grant, so a
  partner that gives one credit hung the link. A local data response now
  starts with one credit and holds off DRAM beats until its second beat
  has found one. East data credits moved from the arbiter to the
  write-data lane, which takes one as it pulls each beat and gives it back
  for a beat of a discarded write (Design Specification, sections 4.9 and
  4.10).
* The reserved region was checked without the modulo of 2**52 that the
  metadata address has, so the part that wraps past 2**52 was not refused.
* The writeback's word index was a signed 2-bit cast, which reads words 2
  and 3 as -2 and -1, unknown in a four-state simulation. It is an
  unsigned sum now.

Two proofs changed with the arbiter: the operand proof compares with the
frozen arbiter while that one holds two write-data credits, and the
merge-select proof takes the new credit input at depth 8 (at depth 4 its
fault case ended UNKNOWN, since a slice pull now needs a credit first).

2. Checks of the RTL
====================

The runs below were made on the RTL alone. r30 is this tree's own
Verilator build of the bench, r31 and r32 the bench and four-state check
with the new tests, before and after the mends
(``runs/excerpts/r31_r32_new_tests.txt``).

=====  ========  =====================================================  =====================================
Run    RTL       What ran                                               Result
=====  ========  =====================================================  =====================================
r30    07f8b77   the 12 earlier bench runs (Verilator), proofs,         all pass; 1000 headers and beats per
                 four-state RTL                                         kcycle each way, hit latency 7,
                                                                        response latency 5
r31    e4809e9   new tests ``rdata_credit``, ``wdata_credit``,          each fails: no response within
                 ``wrapped_region``; four-state with writebacks         2,000 cycles (both credit tests);
                                                                        the write to the metadata line
                                                                        answered with status 0 and sent
                                                                        east; unknown ``east_wdata_data``
                                                                        in 7 of 10 beats
r32    07f8b77   the same; ``signoff run --only design,bench`` at       each passes; top 12 runs, slice 11
                 both levels with the new bench                         runs
=====  ========  =====================================================  =====================================

Sign-off allows at most 12 bench runs, so the new tests join the runs
``credits`` and ``config`` (``+test=credits,rdata_credit,wdata_credit``
and ``+test=config,wrapped_region``), which run their tests in order. A
failure in ``credits`` or ``config`` therefore hides the tests after it in
the same run.

3. Slice
========

``make slice-final`` of the mended RTL ran from 18:48 to 20:18 UTC
(5,400 s, against 1,948 s for a23's slice, with a Verilator build and the
proofs beside it): 19,168 synthesized cells (a23: 19,328), detailed
routing to 0 violations in 49 minutes. Its sign-off (``signoff run
signoff/mdc_slice.toml -j 3``, beside the top's layout and a CI run) passed
every check read before this record was written except ``electrical`` and
``clocks``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 7784 s
           fail slew/func/SS: 1 pins over; worst _24885_/C 0.3573 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _24885_/C 0.3573 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 7786 s
   PASS  bench        14 of 14 items passed, 7789 s
   FAIL  clocks       8 of 10 items passed, 11413 s
           fail slew/func/TT: 76.855 ps (at most 60), u_writeback.buffer_data[251]$_DFF_P_/CLK; 1 of 3223 pins over
           fail slew/shift/TT: 76.855 ps (at most 60), u_writeback.buffer_data[251]$_DFF_P_/CLK; 1 of 3223 pins over

The pin is the only load of a NAND2x1 placed 49.5 um away (``_24884_`` at
x 155.4 um, ``_24885_`` at x 105.8 um). The global-route stage's repair
did not buffer the net, and the slice has no repair after detailed
routing. The clock pin is 37.5 um from the split buffer that drives it
and one other register (the leaf ``clknet_leaf_0_u_writeback.buffer_clock``
split by the flow), at x 156.0 um against the buffer's 118.5 um. Both
misses lie among the writeback buffer's registers, whose read mux the
word-index mend widened. Its timing reports give setup +30.8 ps at SS and hold +1.8 ps at
FF in func (a23: +46.3 and +12.1 ps). The verdict, mutants, IR drop and
DRC had not been read when this record was written.

4. Top
======

The top's layout read this slice. Its synthesis, floorplan, placement
and tree ran from 20:19 to 20:49 UTC. The global-route stage stopped in
its setup repair on global-route wires
(``runs/excerpts/a24_global_route.txt``): the full route ended at 32.4%
usage with no overflow and -107.8 ps at SS (the read grant's ten-buffer
net into ``east_req_hdr``, with the header register's clock 110 ps
earlier than the launch), and the resizer's first reroute stopped on
GRT-0232 with one track over in two gcells of the outstanding table's
band. With 97a1702 the stage allows congestion while the repair works
and logs the overflow after it. The rerun ended its repair at +11.3 ps
with no failing endpoint and 0 overflow, and detailed routing ended with
0 violations at about 23:14.

The picture is the routed base (``runs/a24-top-routed-base.png``,
written by ``flow/common/layout_picture.py``). The dense blue field in the
east half of the spine, below its middle, is the outstanding table with
its 128 gated clock nets, the band where the global route's overflow
stood.

.. image:: a24-top-routed-base.png

The ECO's own measure of the routed base, against a23's, is this.

======  ===========  ===========  ============  ==============  ==========  ==========
Run     Setup, SS    Hold, FF     Port skew     Clock pins      Electrical  Slice pins
        (ps)         (ps)         SS / FF (ps)  over 60 ps      SS / FF     over 320 ps
======  ===========  ===========  ============  ==============  ==========  ==========
a23b    -34.8 (13)   -81.7 (199)  132.4/129.5   32 (SS, FF)     41 / 11     4
a24b    -49.3 (12)   -49.9 (847)  72.3/75.7     9 (SS, FF),     30 / 4      9
                                                9 (TT)
======  ===========  ===========  ============  ==============  ==========  ==========

The new typical-corner measure of 2a1f8cb ran on it in 133 s
(``6_0_eco_typical.figures``: 9 clock pins over 60 ps at TT, port skew
76.0 ps). The ECO's first round repaired it to +7.0 ps of setup at SS,
+44.0 ps of hold at SS and +10.6 ps at FF, no electrical or clock-pin
miss at SS and FF, and port skew 53.4 and 35.9 ps, after legalization;
its detailed routing was still running when this record was written.

Run c12 is ``.ci/run`` on a clone of 97a1702 beside the locked limits,
with an empty home folder, beside the layout runs: 10 of 10 steps passed
in 10,242 s.

5. What was not run
===================

The top's ECO rounds, its sign-off, the scan shift, flat timing, the
budget check, the layout targets and the four-state check on netlists
have not run on this RTL, and no ``make signoff`` of a clean clone has.
The slice's ``electrical`` and ``clocks`` misses stand in
``signoff/pending``.
