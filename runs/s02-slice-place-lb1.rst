.. ============================================================================
.. s02-slice-place-lb1.rst : slice placement at LINE_BUFFERS 1
.. ============================================================================

=================================================
s02 mdc_slice placed at LINE_BUFFERS 1
=================================================

1. Run
======

``make slice-place`` on 4 threads, RTL of commit 03e495a (``LINE_BUFFERS``
1, ``rst_n`` registered at the pin, ``lkp_retry``), flow of this record's
commit. Timing is the slow corner with the functional SDC, 5% derate on cells
and nets, 10% on the typical-only macros, 30 ps uncertainty and ideal clocks.
Synthesis took 1:36, floorplan 2:14 and placement 4:45.

2. Cause and fix
================

The first placement (24,332 cells at ``LINE_BUFFERS`` 2, commit ec887b8)
met timing with +37.6 ps, its worst path being the unregistered ``rst_n``
input into the fill and writeback queue. With one line buffer the cell area
fell by a fifth, so the outline was derived again at 52% utilization. Scan
flip-flops are counted at their scan area, because the swap happens before
placement.

=======================================  ==========
Item                                     Area (um2)
=======================================  ==========
4 x fakeram_256x128                      5,618
4 x fakeram7_64x28                       351
3,223 scan flip-flops                    1,175
16,113 other cells                       1,515
2,297 end caps and taps                  67
total                                    8,726
=======================================  ==========

At 52% the core needs 16,781 um2, which over 84.24 um of rows is 199.2 um.
The core is 198.504 x 84.24 um and the die 200.664 x 86.4 um (2.32:1). The
fill column narrows from 52 to 48 um. ``lkp_retry`` joins the lookup pins.

3. Figures
==========

The table compares the two placements.

=============================  ==============  ==============
Figure                         s00 (LB 2)      s02 (LB 1)
=============================  ==============  ==============
Cells at synthesis             24,332          19,336
Flip-flops                     4,293           3,223
Placed utilization             54.5%           52.1%
WNS after global placement     +38.4 ps        +36.2 ps
WNS after detailed placement   +37.6 ps        +63.0 ps
TNS                            0               0
=============================  ==============  ==============

The worst paths after detailed placement are ``scan_en`` into the scan
enables of the writeback buffer (+63 ps, a 667 ps input budget then four
buffers for a fanout of 3,223). Register to register has +133 ps, paths into
the macros +168 ps and outputs +144 ps. The excerpt is in
``excerpts/s02_slice_worst_paths.txt`` and the picture in
``s02-slice-placed.png`` (macros blue, flip-flops orange, other cells green,
pins red along the spine edge).

``tests/check_floorplan.py`` reports no miss, with four chains of 806, 806,
806 and 805 flip-flops. ``signoff run --early`` on the placed database ends
in SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing.

4. Not checked
==============

The fast corner at placement, and the shift mode outside the early run.
A clock tree was tried in a scratch folder only: hold repair then needs
4,240 buffers, 894 of them behind input ports with a -min budget of 0 and
about 3,800 on the macro write-data cones. Both were left to the clock
tree stage of the routed runs (s03 onward).
