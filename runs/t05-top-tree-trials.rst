.. ============================================================================
.. t05-top-tree-trials.rst : trials of the top's tree stage, slices s06 and s07
.. ============================================================================

=========================================================
t05 trials of the top's tree, and slices s06 and s07
=========================================================

1. Why
======

Run t04 missed sign-off on the clock tree and on hold (runs/t04-top-outline.rst,
section 3): 108 clock pins over the 60 ps slew limit at TT, 85 port
registers beyond 55.5 ps of the mean at SS, hold at -86.0 ps at FF, and
the outstanding table's clock gates at up to 369 ps of slew. Run s05 missed
only the slice's clock slew: 41 pins at up to 115.6 ps at TT.

Three causes were read from the databases of t04 and s05:

- The tree builder's sink clustering can end with one cluster of what is
  left: s05's leaf ``clknet_leaf_0_u_writeback.buffer_clock`` held 30 flops
  over 138 x 7.6 um, and ``clknet_leaf_13_clk_regs`` 30 over 65 um; their
  pins were the 41 over the limit. The top's leaves reached 192 um.
- The gate move of ``flow/mdc_top/clock_join.tcl`` put 60 of the
  outstanding table's clock gates on one net of the delay chain
  (``delaynet_6_clk``, 60 ICG pins within 27 x 18 um; 22.9 fF of wire in
  sign-off's FF extraction, 6.1 kOhm over its 190 segments) and 28 on the
  net before it.
- t04's tree-stage hold repair stopped after 21 buffers at -49.3 ps
  (RSZ-0064), and the stage's own report matched that.

2. Trials on t04's placement
============================

Each trial ran the tree stage (``do-4_1_cts``, 4 threads) on t04's placed
database with the slice views of s05, and ``flow/common/stage_timing.tcl``
timed the result one corner at a time with placement parasitics
(``runs/excerpts/t05_tree_trials_stage_timing.txt``). These are estimates
before routing, not sign-off figures.

=====  ============================================  ===========  =========  ==========  ===========
Trial  Change (cumulative)                           Clock bufs   Hold bufs  Hold FF     Clock pins
                                                     added                   (ps)        > 60 ps TT
=====  ============================================  ===========  =========  ==========  ===========
t04    none (the run's own tree stage)               0            21         -49.4 (28)  21
t05a   split nets whose sinks span over 50 um        159          609        -24.4 (60)  n/a
t05b   and nets with more than 16 clock gates        163          623        -19.2 (59)  n/a
t05c   legalize before repair, TNS 100%, slew 40%    163          619        +14.7       2
t05d   a buffer at each register file's clock pins   163          616        n/a         n/a
t05e   split leaves only, not nets with tree bufs    138          52         +14.9       0
=====  ============================================  ===========  =========  ==========  ===========

In t05b the flow's hold repair ended at +15.0 ps, and the legalized
database read -19.2 ps at FF: the last ``detailed_placement`` had moved
cells up to 33.8 um, clock buffers among them. From t05c the clock buffers
are legalized before any repair, and the repair's figure and the legalized
database agree (+15.0 and +14.7 ps). The two pins over 60 ps in t05c were
a register file's ``rclk`` and ``wclk`` (90.8 ps), on the leaf's own wire;
t05d buffers them. t05c also showed that cutting nets which drive both
registers and tree buffers moves those buffers: nets of the tree's fourth
level grew from at most 97 um to up to 166 um. t05e cuts leaves only and
needs 52 hold buffers instead of about 610.

t05e against t04 at the tree stage, one corner at a time:

==================================  ===================  ===================
Figure                              t04                  t05e
==================================  ===================  ===================
setup at SS                         -11.8 ps (4)         -12.6 ps (8)
hold at SS / TT / FF                -30.0 / -40.1 /      +25.0 / +19.1 /
                                    -49.4 ps             +14.9 ps
clock pins over 60 ps at TT         21 (110.8 ps)        0 (37.3 ps)
clk flops beyond 55.5 ps at SS      391 (+70.4 ps)       0 (-53.2 to +49.8)
==================================  ===================  ===================

Commit 0b1b5ec holds t05e's flow (``flow/common/clock_net_split.tcl``,
``flow/mdc_top/clock_join.tcl``, ``flow/mdc_top/post_cts.tcl``, and
``TNS_END_PERCENT`` 100 and ``SLEW_MARGIN`` 40 in the top's config).

3. Slices s06 and s07
=====================

Run s06 (the slice of commit 0b1b5ec, 6 threads, from s05's placement)
cut every clock net over 50 um that clocks a register, 29 buffers in all,
nets that drive tree buffers included. It was routed to GDS and views and
not signed off: one cut moved the branch buffer
``clkbuf_1_0_0_u_writeback.buffer_clock`` 135 um away from a group of the
leaf below it, and those 16 flops were clocked at 415 ps at SS against 251
to 300 ps for the rest. The slow view's ``max_clock_tree_path`` rose from
271 to 364 ps, which the top's feeds would have been built for. Commit
f2f5245 gives the slice the top's rule (leaves only), and run s07 is that
slice.

Run s07 is the slice of commit f2f5245 (``make slice-final``, 6 threads,
from s05's placement; about 35 minutes to views on a loaded machine). The
tree stage cut 16 leaves and inserted 1,008 hold buffers (s05: 996). The
slow view's ``max_clock_tree_path`` is 295.0 ps and its
``min_clock_tree_path`` 192.2 ps (s05: 271.2 and 201.3 ps).

``signoff run signoff/mdc_slice.toml -j 4 --record`` on s07 ended in
SIGNOFF PASS, with 26 checks passed
(``runs/excerpts/s07_signoff_slice.txt``): clock slew 40.8 ps at TT (0 of
3,223 pins over 60 ps), port skew 26.3, 28.7 and 30.4 ps at SS, TT and FF
(limit 55.6), setup +48.2 ps and hold +8.8 ps, IR drop 0.76% on VDD and
0.81% on VSS, DRC and LVS clean, mutants 30 of 30 and 20 of 20, coverage
100% of lines and 99.1% of branches. The lock check had no lock folder
beside that checkout and was not applicable there; ``signoff lock`` in the
project's checkout passed. The own checks on s07
(``runs/excerpts/k03_own_checks.txt``): scan shift through the 4
chains and 3,223 flip-flops passes, utilization 51.94%, SLVT 13.3%.

.. image:: s07-slice-routed.png

The picture is s07 routed: the four data SRAMs in two columns, the tag
SRAMs stacked at the west edge, flip-flops orange, logic green, clock
buffers blue and the pins red on the south edge. The east third holds
little logic, since the core is sized for 52% over the data SRAMs' height.

4. Run t05
==========

Run t05 is the top built against the views of s07: synthesis to the tree
stage with the flow of commit f2f5245 (``make mdc_top-final``, 8 threads),
and global route on with commit bc02458, which skips the global-route
stage's repair. The first global route, with that repair, was stopped
after its incremental route had run 53 minutes without an end (t04:
18 s); its repair had inserted 142 and resized 569 cells. Commit 8112d9f,
between the two, moves shared procedures into one file and changes no
result (its record gives the checksums); the stage dates were kept so
that the placement was not rerun.

The tree stage cut 135 wide leaves, put the slices' clock pins at 297,
283, 284 and 276 ps against 286 ps (insertion 295 ps), inserted 8 hold
buffers before the repair stopped (RSZ-0064, -31.9 ps on the west input
queue's request store) and mended 14 endpoints with 42 delay cells. One
corner at a time on that database (``flow/common/stage_timing.tcl``, end
of ``runs/excerpts/t05_tree_trials_stage_timing.txt``), hold was +6.8 ps
at FF and +22.8 ps at TT, no clock pin was over 38.1 ps of slew, and the
latest flops lagged the mean by 69 ps (207 of 14,799 beyond 55.5 ps at
FF). Global route ended with no overflow (usage 39.9%
on M2, 44.3% on M4, 43.7% on M6, 4.2% on M7) and detailed routing with
no marker after 48:41 on 8 threads.

.. image:: t05-top-routed.png

The picture is t05 routed: the four slices (blue), the spine between
them with the register files at its west end and the sensor with its halo
at the centre, flip-flops orange, logic green, clock buffers blue. Magenta
marks the 242 tiles of 4.32 um whose global-route demand exceeds 90% of a
layer's capacity (t04: 220), from the guides
(``flow/mdc_top/guide_usage.py``). Red marks the cells of the worst setup
path at SS, from the east queue's empty flag into the response's e2
payload. The densest tiles (up to 146%) form one block south-east of the
sensor, around x 280 to 320 um and y 90 to 105 um, over the outstanding
table and the response registers, while the spine east of x 330 um holds
little logic.

5. Sign-off of t05
==================

``signoff run signoff/mdc_top.toml -j 8 --record`` on t05, with the slice
of s07 in each place and the levels row taken out of ``signoff/pending``,
ended in SIGNOFF OPEN with 25 checks passed
(``runs/excerpts/t05_signoff_top.txt``): levels, DRC (0 markers outside the
19 rules that stock blocks break, 310,611 inside them), LVS, routing, IR
drop (1.77% on VDD and 1.58% on VSS, 12.4 mV at u_slice1), power 244.1 mW
at TT, coverage, mutants 28 of 30 and 20 of 20, and the rest. The misses,
each under a row of ``signoff/pending``:

======================  ===================================  ===================
Check                   t05                                  a01
======================  ===================================  ===================
slack, setup SS         -286.1 ps, 606 endpoints             -87.6 ps, 36
slack, hold             -17.8 SS, -21.5 TT, -41.1 ps FF      -34.8, -60.8,
                        (432 endpoints at FF)                -79.9 ps (981)
electrical, slew        262 pins SS, 130 TT, 131 FF;         138, 114, 114;
                        gate SE pins up to 735.6 ps          594.8 to 631 ps
clocks, slew TT         254.1 ps, 45 pins                    161.8 ps, 100 pins
clocks, port skew       59.7 ps SS (29), 55.8 ps TT (4)      116.9 ps SS (1)
levels                  pass                                 open
======================  ===================================  ===================

What the run shows:

- The tree stage's figures did not survive routing. Its hold of +6.8 ps
  at FF came out at -41.1 ps, and its clock slew of at most 38 ps at
  254.1 ps, on leaves of the outstanding table. The leaf of
  ``u_ort.g_entry[5]`` (10 flops within 33 x 13 um, driven by a BUFx24 at
  296.6, 95.6 um) holds 37.5 fF and 6.6 kOhm of wire in the flow's
  extraction (``6_final.spef``): it sits in the block of tiles at up to
  146% of capacity shown in the picture.
- Without the global-route repair, the setup family from
  ``u_east_in.header_empty`` to ``u_response.e2_payload`` went from
  -87.6 ps (a01) to -286.1 ps, and 606 endpoints miss.
- The gates' SE pins are driven by the test-mode tree, which only the
  repair after the tree stage sees (with the case analysis lifted); it is
  priced there on placement estimates and then routed through the same
  congestion.
- Hold improved against a01 (432 endpoints at FF instead of 981), and the
  port skew fell from 116.9 to 59.7 ps.

The layout targets on t05 with s07 in place (``make -k targets``, end of
``runs/excerpts/k03_own_checks.txt``) all hold: outline 436 x 240 um
(1.817:1), both channels 11.988 um, sensor centre 0.02 um from the die
centre, its halo free and no wire below M7 over it, its supply pins fed
from M9, SLVT 7.9% of the whole design, sensor supply drop 0.154% and
0.196%.

6. Flat timing f03
==================

``make -k flat-timing`` on t05 with s07 in each place (both final
netlists, sign-off's SPEF of each level, one corner a session;
``runs/excerpts/f03_flat_timing.txt``):

======  ==========================  ===========================
Corner  func                        shift
======  ==========================  ===========================
SS      setup -286.1 ps (607),      hold -65.1 ps (149)
        hold -50.0 ps (30)
FF      setup +176.6 ps,            hold -53.8 ps (1,972)
        hold -43.1 ps (1,259)
======  ==========================  ===========================

The slices' registers have mean clock arrivals of 501.7, 490.6, 502.1 and
484.7 ps at SS against 568.1 ps for the top's, 66 to 83 ps early. The top
feeds each slice so that its pin plus the slow view's
``max_clock_tree_path`` meets the top's mean. s07's maximum (295.0 ps) lies
well above its registers' mean, so every slice comes out early by about
that difference. Balancing to the slice registers' mean arrival instead is
open.
