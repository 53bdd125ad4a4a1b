.. ============================================================================
.. t04-top-outline.rst : top on the derived outline, new grid and clock feeds
.. ============================================================================

=====================================================
t04 mdc_top on the derived outline
=====================================================

1. Run
======

The top was built from synthesis to GDS on 8 threads with the flow of
commit 20921a7 (``make mdc_top-final``) against the views of the slice of
run s04, which has the derived size of 209.628 x 86.4 um. The route ECO of
that commit was stopped in the fill stage (section 4), and the fill and
final stages were run again without it at commit 144582c, whose final
stage also gives short wire tails their extension in the DEF. For sign-off
the slice of run s05 stands in each slice's place. Its LEF is identical to
s04's, its GDS was merged into the top's (``do-gds``), and its clock
insertion delay at SS is 271 ps against the 298 ps that the top's clock
feeds were built for.

The stages took 1:50 for synthesis, 1:02 for the floorplan, 7:02 for
placement, 6:39 for the tree, 15:47 for global route, 49:46 for detailed
route and 5:38 for fill and the final report, about 90 minutes.

2. Floorplan, grid and clock feeds
==================================

The floorplan script put the slices at x 2.352 and 223.968 um (a channel
of 11.988 um) and the sensor at (206.016, 108.0), within 0.02 um of the die
centre. Global route ended with no overflow. Usage was 38.6% on M2, 43.9%
on M4, 44.7% on M6 and 3.0% on M7, and the tiles over 90% lie south-east
of the sensor on the outstanding table, as in t03 (the densest at 140%).
Detailed routing ended with no marker.

Each slice's clock pin is fed through a chain of BUFx24 from the tree net
whose arrival brings its registers to the top's mean. The tree stage put
the four pins at 297, 283, 284 and 276 ps against 285 ps. The post-tree
slew repair, with the test ports freed, inserted 27 buffers on 31 nets, and
the SE pins of the outstanding table's clock gates no longer break the slew
limit (507 pins in t03).

The power grid carries a VSS and VDD M7 pair on each slice's centre line and
M8 over the slices in line with their supply pins (Design Specification,
section 11.1).

3. Sign-off
===========

``signoff run signoff/mdc_top.toml -j 8 --record`` gave the results in
``runs/excerpts/t04_signoff_top.txt``. The misses are listed below; each
stands in ``signoff/pending``.

Of 34 checks, 24 pass (DRC with 0 markers outside the stock rules and
305,009 inside them, LVS, routing, macros, bench, coverage, gate-level
simulation, the RTL comparison, and mutants at 28 of 30 and 20 of 20).

======================  ================================================
Check                   Miss
======================  ================================================
slack, setup            -113.6 ps at SS, 35 endpoints
slack, hold             -29.5 ps SS, -60.7 ps TT, -86.0 ps FF (372)
electrical, slew        49 pins at SS, 24 at TT, 53 at FF
clocks, slew            168.3 ps at TT, 108 of 14,841 clock pins
clocks, port skew       118.7 ps at SS, 85 of 5,566 port registers
levels                  the slice's own run had not judged its GDS
======================  ================================================

Two stale rows of ``signoff/pending`` failed as well (capacitance and IR
drop, which no longer miss). The IR figure of this run does not count: the
slice's own sign-off ran at the same time, so the slices entered the power
analysis with no power of their own (44.3 mW in all, against 247.8 mW in
t03), and the drop read 0.96%. ``signoff run --only
ir,electrical,clocks,slack,levels`` after the slice's run gave
a drop of 1.76% on VDD and 1.58% on VSS
(12.3 and 11.1 mV, at u_slice1 and u_slice2), within the 2% limit, with each
slice at the 49.6 mW of its own run. ``signoff run --only power,ir
--record`` then renewed the recorded power (242.5 mW) and passed the drop
again (``runs/excerpts/t04_signoff_top_power_ir.txt``); the rows that
``--only ir,electrical,clocks,slack,levels`` left open match
``signoff/pending`` (``runs/excerpts/t04_signoff_top_pending.txt``).

Flat timing of t04 with s05 (run f02, ``runs/excerpts/f02_flat_summary.txt``)
reads setup -113.6 ps and hold -55.5 ps at SS in functional mode, and hold
-86.0 ps at FF. The slices' registers arrive 56 to 75 ps before the top's
at SS (mean 486 to 506 ps against 562 ps); in f01 ``u_slice0`` was 134 ps
early. Inside the slices hold is +12.1 ps at FF.

4. Causes and next steps
========================

Hold. The tree stage's hold repair stopped after 21 buffers (RSZ-0064) with
6,915 endpoints failing; t03's inserted 452 and ended at +15 ps. The same
stop showed in five trials on t03's placement that each took back one of
this run's changes, so its cause was not found. ``flow/common/mend_hold.tcl``
(commit e809069) puts delay cells on the endpoints that such a repair
leaves, and the tree stage of the next run has it. The worst hold paths are
scan hops between the outstanding table's entries.

Clock gates. ``clock_join.tcl`` moves each late clock gate up its chain of
delay buffers. In this run 96 gates moved, and 60 of the outstanding
table's gates ended on one net (``delaybuf_6_clk``, 120.7 fF). Their clock
pins reached 346 to 369 ps of slew at TT and FF, and the gated registers'
arrivals spread with them. A moved gate needs a buffer of its own, or a
limit on the gates that one net takes.

Setup. The worst path is t03's: ``u_east_in.header_empty`` through about
20 cells into ``u_response.e2_payload``, 35 endpoints.

Route ECO. The flow of commit 20921a7 ended detailed routing with a repair
on extracted parasitics. On the slice of run s04 it left the database
without the router's patch wires (runs/s04-slice-outline.rst). Moved into
the fill stage's own session, the router read the slice of run s05 as
895,162 markers and stopped on a segmentation fault; on this top the ECO
found 35 setup, 371 hold and 49 slew misses on the extracted wires and was
routing 2,304 nets again when it was stopped. The ECO was removed
(commit 144582c), so the misses above stand as routed.

5. Own checks
=============

The project's own checks ran on t04 with s05 (``runs/excerpts/k02_targets.txt``).
The layout targets passed: outline 436 x 240 um (1.82 to 1), channels
11.988 um, the sensor's centre 0.02 um from the die's, its halo free of
cells, no wire below M7 over it, its supply pins fed from M9 through via
arrays, SLVT at 7.8% of the whole design, slice utilization 52.05%. The
scan shift through all 21 chains of the routed top with the routed slices
(27,733 flip-flops, 7,476 cycles) passed in 2,741 s in Icarus. The
sensor's supply drop is 0.150% on VDD and 0.192% on VSS (limit 1%),
from the voltages of that later run. The four-state run
passed on the RTL and on the routed netlists, and caught its fault case. The clock-path slew check does not apply, as
no SDC sets a clock-path transition limit.
