.. ============================================================================
.. s04-slice-outline.rst : slice on the derived outline, route ECO
.. ============================================================================

=====================================================
s04 mdc_slice on the derived outline
=====================================================

1. Run
======

The slice was built from synthesis to GDS on 6 threads (``make
slice-final``) on the frozen RTL with the flow of commit e340190: the core of
207.468 x 84.24 um that the Design Specification (section 10.2) derives for
52%, and a route ECO (``flow/common/eco_route.tcl``) at the end of the
detailed-route session. The stages took 1:05 for synthesis, 1:40 for the
floorplan, 4:02 for placement, 1:16 for the tree, 16:42 for global route and
46:49 for detailed route with the ECO, about 75 minutes in all on a machine
shared with the top's CTS trials.

Sign-off (``signoff run signoff/mdc_slice.toml -j 5``) was stopped once the
routing check had reported, since that check ruled the database out. The
lines it printed are in ``runs/excerpts/s04_signoff_slice.txt``.

2. Results
==========

==========================================  ============  ============
Figure                                      s03           s04
==========================================  ============  ============
core (um)                                   198.5 x 84.2  207.5 x 84.2
utilization, own check (52 +/- 2%)          54.33%        53.15%
cells                                       21,775        24,287
hold buffers at global route                474           2,006
setup, sign-off SS                          +39.7 ps      pass
hold, sign-off FF                           +12.2 ps      pass
slew pins over 320 ps                       2             0
clock slew at TT, pins over 60 ps           0             5 (123 ps)
routing check                               pass          fail
LVS                                         pass          pass (after restream)
IR drop                                     0.81%         pass
==========================================  ============  ============

The ECO found 24 slew pins over the limit and one setup endpoint at -5.1 ps
on the extracted wires, and left none after it routed 71 nets again.

3. Faults found and their fixes
===============================

Three M2 wire ends of 6 nm were in the database but not in the GDS (lvs
``gds/wires``). The router ends such a wire with a tail 3 nm past a point
whose segment carries the default extension, and gives the tail none.
KLayout streams the run as one path to the tail. ``def_extensions.py``,
the final stage's hook from commit 39308c7, gives each such tail the
extension that reaches the same end. Restreamed, s04 passed lvs.

The routing check failed on 7,477 M2 and 577 M3 minimum-area markers and
2,700 corner-spacing markers. The DEF holds no patch rectangle (s03 had
37,200): the ECO's second ``detailed_route`` in the routing session left the
database without the router's patch wires. From commit 119740a the ECO runs
as the fill stage's hook, in a session of its own.

Five clock pins of one writeback leaf, which spans 56 um, reached 123 ps of
slew at TT against 60 ps. From commit fa12b9a the tree keeps each sink
cluster within 40 um.

Run s05 rebuilds the slice from the tree with all three fixes.
