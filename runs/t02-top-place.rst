.. ============================================================================
.. t02-top-place.rst : top placement with repair, runs 1 to 4
.. ============================================================================

=========================================================
t02 mdc_top placed at the slow corner with timing repair
=========================================================

1. Runs
=======

Four placements of the top were made on 4 threads as the RTL changed, each
with the slice abstract of run s02. Run 4 is on commit 0d408e7 with the flow
of commit 4d2ce9f, and its stages took: synthesis 2:20, floorplan 1:23,
global placement 6:33, resize 1:04, detailed placement and repair 2:22. The
global route after each run used M2 to M7 with an adjustment of 0.25.
Timing is the slow corner, functional SDC, 5% derate, 30 ps uncertainty and
ideal clocks.

2. Cause and fix
================

Timing-driven placement diverged in t01 because each of its passes
re-inserted about 5,000 buffers, and the second pass came at an overflow of
0.19. Undoing the resizer's changes after each pass let it converge. A
repair after detailed placement (repair_design, repair_timing on setup,
detailed placement again) closes the placed slack.

Between runs 2 and 3 the west slices' writeback beats moved onto the
write-data bus west of the sensor. The overflow round the sensor went from
1,779 to 0. Between runs 3 and 4 the read paths were cut down for size.

3. Figures
==========

The table gives the four runs.

======  ========  =========  ============  ============  ==========  =========  =======
Run     Cells     Flip-      WNS before    WNS placed    WNS at      Overflow   Nets
        (synth)   flops      repair (ps)   (ps)          GR (ps)                crossing
======  ========  =========  ============  ============  ==========  =========  =======
1       53,327    15,161     -513.1        -0.2          -280.0      3,171      1,499
2       53,327    15,161     -688.5        -0.7          -169.6      1,779      1,432
3       n/a       n/a        n/a           n/a           -119.8      0          939
4       46,032    14,836     -398.0        +1.5          -93.9       0          925
======  ========  =========  ============  ============  ==========  =========  =======

Run 3 took the writeback merge on the uncommitted RTL of that hour; its
synthesis figures are in the run's log only. Run 4 placed 56,928
instances with 9,600 um2 of standard cells (30.3% of the core outside the
macros), 14,836 scan flip-flops, 183 clock gates and no plain flip-flop.
The five chains hold 3,699, 3,699, 3,699 and 3,697 flip-flops on ``clk`` and
42 on ``sensor_clk``. ``tests/check_floorplan.py`` reports no miss, and
``signoff run --early`` on the placed database ends in SIGNOFF PARTIAL.

The worst paths at global route (``excerpts/t02_top_worst_paths_grt.txt``)
start at the write queue's head pointer and end in the east arbiter's
address adder and the outstanding table's occupancy (-93.9 and -52.0 ps):
25 cells, of which about 620 ps are buffers on fanouts of 15 to 80. Next come
the arbiter's slice pick into its operand registers (-26.4 ps) and the east
queue's empty flag into the response's E2 payload (-23.4 ps). Run 2 held the
single-stage hazard check (12 gates, about 800 ps of logic) and the dispatch
probe into the west request counters among its worst paths.

The pictures are ``t02-top-placed-run4.png`` and, for run 2 with the
global-route overflow above 90% in magenta round the sensor,
``t02-top-congestion-run2.png``.

4. Open
=======

The placed slack reads about 95 ps worse at global route, so repair at
placement needs that much setup margin, or a repair after global route. The
arbiter's head-pointer fanout and the address adder were left as RTL
work for the routed runs. The clock tree, hold repair, routing, the fast corner and IR
drop were not run.
