.. ============================================================================
.. t03-top-route.rst : top clock tree, global and detailed routing
.. ============================================================================

==================================================
t03 mdc_top from placement to routing
==================================================

1. Runs
=======

Three trial trees were built in a scratch folder on the run t02/4 placement
(commit a2993bf), with slice views written from the slice's trial tree. The
run of this record is ``make mdc_top-final`` on 4 threads, RTL of commit
c16eb53 (a reset register per slice, the write queue's drop flag
registered) and the slice's own views from its routed run. Timing is SS for
setup and FF for hold, functional SDC, 5% derates and 30/8 ps uncertainty.
Synthesis took 1:13, floorplan 0:47, placement 7:06, the tree 5:57 (repair
included), global routing 14:01, detailed routing 1:26:23 and the final
stage with the GDS about 6 minutes.

2. Cause and fix
================

**Slices on the stock tree.** The tree builder read the slice Liberty's
clock-tree path (302 ps from the trial views) and put the four slices and
all 183 clock gates on one macro tree. To balance it, a chain of 14 delay
buffers (350 ps) went in front of the register tree, and the registers
arrived at 700 ps. That chain scales apart from the rest of the tree, so
the slices' registers were aligned at SS and up to 120 ps early at FF, the
trial needed 14,502 hold buffers at a 20 ps margin. The slices are now
taken off the tree builder (``clock_split.tcl``) and each gets a buffer
beside its clock pin, fed from the ungated net that brings its registers to
the mean arrival of the top's ungated flops, less the Liberty's insertion
delay (``clock_join.tcl``, three rounds against the arrival at the pin).
The register files hang on the ungated leaf that reaches their pins first.

**Clock gates late.** Flops behind a gate arrived about 125 ps after the
ungated ones, since the builder aligns the gate's own pin. Each gate with
more than 15 ps of excess is moved up its chain of delay buffers.

**Scan chains.** Chains 16 to 19 are stitched again by leaf, from the latest
leaf to the earliest in 25 ps steps of FF arrival, so that no hop between
steps needs a hold buffer. No chain ends on a synchronizer's first stage.

**Overflow at the outstanding table.** The first global route of c16eb53
overflowed by 27,547 in the band above the south-east slice: the 128 gated
nets of the table left one spot with double-width rules (capacity 23, usage
217 in one cell). The gates are now moved to the centre of their flops
before the tree, and the tree has no non-default rule. Overflow fell to 0.

**``scan_en`` unbuffered.** The functional SDC holds ``scan_en`` at 0 and
``repair_design`` skips constant nets, so 14,846 scan enables hung on one
buffer. Their slew raised the flops' hold times. The placement repair now
releases ``scan_en`` and ``test_mode``, and 292 buffers went into 19 nets.
Hold endpoints in need of repair at the tree fell from 15,787 to 6,211.

**Hold at global route.** The stage's hold repair ran 35 endpoints a minute
for 3,061 endpoints. Hold is now repaired after the tree only, with a 15 ps
margin. ``make mdc_top-eco`` repairs it on the routed database with
extracted parasitics (not yet run).

**Sensor pins.** The router found no access point on the sensor's M5 pins
(DRT-0073): the view leaves 48 nm of M5 beside each pin, and the deck's
spacing to a wide shape is 72 nm. The run used the view generated with
``STRIP_CLEARANCE = 0.072``, which passed.

3. Figures
==========

The table compares the first trial tree with this run.

==============================  ==============  ==============
Figure                          Trial 1         t03
==============================  ==============  ==============
Cells placed                    56,928          56,944
Clock and delay buffers         2,304           2,266
Hold buffers at the tree        14,502          7,533
Register arrival, SS (ps)       625 to 812      578 to 648
Register arrival, FF (ps)       n/a             317 to 361
Slice clock pins, SS (ps)       369 to 402      249 to 301
Global-route overflow           n/a             0
Setup WNS at global route       n/a             -13.9 ps
==============================  ==============  ==============

Arrivals are the 5th to 95th percentile of the register clock pins, and
for trial 1 the range over its clock leaves. Global
routing used 915,670 um, with M4 at 41% and M6 at 40.6% of their capacity.
The worst path at global route (SS) runs from the east queue's empty flag
through 20 cells, three of them hold buffers of 45 to 97 ps, into the
response's E2 payload (-71.2 ps in a session of its own, -13.9 ps in the
flow after its repair):

::

   u_backend.u_east_in.header_empty$_SDFF_PN1_/QN      738.4
   _67136_/Y (OR3x2_ASAP7_75t_R)                      1254.3
   hold30845/Y (BUFx2_ASAP7_75t_R)                    1800.3
   u_backend.u_response.e2_payload[2]$_DFFE_PP_/D     1828.4   slack -71.2

The picture ``t03-top-grt.png`` shows the global-routed top. Magenta marks
tiles of 4.32 um where the guides' demand on the fullest layer exceeds 90%
of its capacity (``guide_usage.py``), and red the cells of the three worst
paths. The demand lies on the outstanding table south-east of the sensor
(mean 102%, 150% at most), which meets the south-east slice's edge, and
along the sensor's north and west halo (103 to 113%), where routes that may
not cross the sensor below M7 turn. The cells of the worst paths lie in
that band and east of it, between the east queue and the response
registers.

4. Checks before routing ended
==============================

``signoff run --only`` on the global-routed database gave the results below.

===========  ======  ==================================================
Check        Result  Items
===========  ======  ==================================================
size         PASS    45,750 cells at synthesis
structure    PASS    53 tied outputs and 24 unread inputs, each listed
crossings    PASS    32 crossings, after the unmatched shift-mode entry
                     for the resets was dropped
placement    PASS    4 of 4
macros       FAIL    the sensor's M5 obstructions differ from its view
grid         FAIL    35,206 supply pins of cells added after the grid,
                     which the final stage's global_connect ties
===========  ======  ==================================================

5. Open
=======

Detailed routing ended with no marker after nine passes (41,610 after the
first, 9,027 after the second), at 794,304 um and 824,061 vias, and the GDS
holds the slice's own layout. The flow's drop analysis, fed at every M9
strap, read 5.35 mV on VDD and 4.46 mV on VSS. The sign-off run on this GDS
was still running at this record's commit. Hold was not repaired after the
tree: at global route the FF corner read 751 endpoints below zero (-72.2 ps,
slice outputs into the east arbiter's capture registers), for
``make mdc_top-eco``, whose repair half was tried on the global-routed
database only. The sensor view with 72 nm strips, which the run used, is
now the repository's (commit 19b6b5d). The 128 gated nets of the outstanding table keep that band near its
capacity.
