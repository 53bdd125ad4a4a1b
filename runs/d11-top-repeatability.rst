.. ============================================================================
.. d11-top-repeatability.rst : repeated runs of the top's layout stages
.. ============================================================================

==============================================
d11 Repeatability of the top's layout stages
==============================================

1. Runs
=======

Two clean runs of the same design and flow files, a15 at 0cca701 and a
later one at 13b9d61 (which adds only recorded figures), synthesized the
top to the same netlist of 45,686 cells but routed different bases: setup at SS -120.9 against -114.4 ps, hold at FF
-29.8 against -31.3 ps, port skew 72.7 against 74.3 ps. The top's layout
stages were therefore run again from one synthesis, each run in a build of
its own with the finished slice of a15 and a copy of a15's synthesis
results. Every run kept the committed ``NUM_CORES=12`` and was held to
four cores by ``taskset``, two runs at a time. Each build's stamp record
was set to a15's dates, so that no run repeated synthesis. The build
folders stood side by side in one work folder, and two of them were given
longer names. The runs were these.

====  =========  ========================  ================================================
Run   Commit     Build folder              What ran
====  =========  ========================  ================================================
d11A  cdb6f19    ``A``                     ``make mdc_top-grt``, floorplan to global route
d11B  cdb6f19    ``B``                     ``make mdc_top-grt``, beside d11A
d12   cdb6f19    ``C_deeper_folder_name``  tree and global route on d11A's placement
d13   e5e7b7a    ``D``                     tree to detailed route on d11A's placement
d14   e5e7b7a    ``E_deeper_folder_name``  as d13, detailed routing stopped (section 6)
d15   cdb6f19    ``A``                     three sessions printing net handles
d16   e5e7b7a    ``E_deeper_folder_name``  the ECO's measure on a15's routed base
====  =========  ========================  ================================================

Each build of a run was compared stage by stage with the checksum of its
database that the flow writes to every stage log (the first 20 digits of
the SHA-1 of the ``.odb``). A stage whose checksums differed was written
out as text with every instance (name, master, location, orientation,
status), every net (name, type, pins), its wire and its routing guides,
once in the database's own order and once sorted.

2. First stage that differs
===========================

The floorplan and every placement step give byte-identical databases in
d11A, d11B and a15, and in a05 too (commit d77c248, whose files of these
stages are those of 0cca701, run on 8 threads). d12 to d14 start from
d11A's placement. The tree stage (``4_1_cts.odb``) is the first that
differs. The checksums of each run are these.

=====  ========================  ========================  ========================
Run    3_5_place_dp              4_1_cts                   5_1_grt
=====  ========================  ========================  ========================
a05    ``ee3192ab105775b8f091``  ``1ab6264d31531a695aeb``  ``fb2d79ceee6facb34f95``
a15    ``ee3192ab105775b8f091``  ``8705c144b2ebc1f749a1``  ``610f527459a60b248d5e``
d11A   ``ee3192ab105775b8f091``  ``648a5739504bf43a8963``  ``d81af928378d08b05bd3``
d11B   ``ee3192ab105775b8f091``  ``648a5739504bf43a8963``  ``d81af928378d08b05bd3``
d12    ``ee3192ab105775b8f091``  ``e48bd5f74eb750664d43``  ``a2cc7eb246f3935ec44a``
d13    ``ee3192ab105775b8f091``  ``9126f87095fec3ce5534``  ``03631095495db418b465``
d14    ``ee3192ab105775b8f091``  ``9126f87095fec3ce5534``  ``03631095495db418b465``
=====  ========================  ========================  ========================

The tree stage's logs of a15 and of d11 to d14 are the same line for line
apart from run times: 93 clock gates moved up their delay chains and 26
buffers removed, 274 clock buffers added to wide nets, 75 stale scan hop
buffers removed, setup repair ending at -21.8 ps and hold repair at
+15.0 ps. Sorted, the written databases are identical as well. The same
64,934 instances and 62,607 nets stand in another order: between a15 and
d11A, 81 instances and 81 nets hold other table slots (a05 and a15: 100,
d11A and d12: 77). The global routes of a15 and d11A give the same guides
and the same 972,501 um of wire, but 638,116 vias against 638,113.

d11A and d11B agree at every stage. They ran at the same time in folders
whose paths have the same length. d12 differs from d11A only in the names
of its build and home folders and in its time, and its tree stage fills
other slots.

3. Cause
========

``flow/mdc_top/clock_join.tcl`` removes clock buffers left without a load
after the clock gates move up their chains, and scan hop buffers left
without a load after the chains are stitched again. Both loops took their
nets from ``lsort -unique`` of a list of net handles. A handle's text is
the object's address in the OpenROAD process (``_40d4bfa16e550000_p_odb__dbNet``
is the address 0x556ea1bfd440, least significant byte first), so the sort
follows the heap's layout, which moves with the address space's random
offset and with everything allocated before, such as the length of the
folder's path. Run d15 read d11A's placed database in three sessions
from one folder and printed the sorted order of the same 15 nets. Each
session gave other handles and another order. Started from another
working folder, the same sessions gave handles whose lowest byte was
0x40 instead of 0x10. These are the first sorted names of two sessions.

.. code-block:: text

   net23513 clk test_mode lkp_read _40005_ _35005_ _19999_ scan_en _14999_ _09999_ rst_n net20635 ...
   net23513 clk test_mode lkp_read _40005_ _35005_ _19999_ scan_en _14999_ net20635 _30003_ _09999_ ...

The removed instances and nets leave free slots in the database's tables,
and the cells that the later repairs create fill them in an order that
the order of removal sets. The result is the same netlist in another order,
which the tree stage's own repairs do not see. The global router reads
the nets in table order, and its routes differ in a few vias from there
on, so the detailed router starts from other routes.

4. Fix
======

Commit e5e7b7a takes both lists by net name: ``lsort -unique`` of the
names, each net found again by its name. The set of removed cells is the
same, and the order no longer depends on the process. d13 and d14, run
with the fix in folders whose paths differ in length and with different
home folders, wrote byte-identical databases at the tree stage and at
global route. Their tree databases, sorted, hold the same content as
d11A's.

Both then went on to detailed routing. d14's router was stopped at the
start of its second iteration, when the machine ran short of memory with
both routers at 11 to 12 GB (section 6). Up to there the two logs are the
same line for line, apart from times and paths. The router's first
iteration ended as follows in each run.

==========  ==========  ===============  ==========
Run         Violations  Wire (um)        Vias
==========  ==========  ===============  ==========
a05         39,419      847,371          885,276
a15         38,886      847,346          884,757
d13         38,859      847,213          883,488
d14         38,859      847,213          883,488
==========  ==========  ===============  ==========

5. Routed base
==============

d13 routed without a marker after 16 iterations in 5,780 s on four cores.
Its routed base was extracted with the ECO's own step and measured with
the ECO's measure alone, which on a15's base and extraction gives a15's
figures exactly (run d16). The following table compares the three routed
bases of one synthesis.

==========================  ===============  ===============  ===============
Figure                      a15              13b9d61, clean   d13 (fixed)
==========================  ===============  ===============  ===============
setup, SS                   -120.9 ps (133)  -114.4 ps        -116.8 ps (123)
hold, SS                    -9.2 ps (2)      n/a              -6.5 ps (1)
hold, FF                    -29.8 ps (234)   -31.3 ps         -35.0 ps (396)
port skew                   72.7 ps          74.3 ps          74.6 ps
clock pins over 60 ps       29               n/a              26
==========================  ===============  ===============  ===============

The order of the tables alone moves the routed base's setup by several
picoseconds and hold at FF by 5 ps, which the ECO then starts from.

6. Two full runs (a22, a23)
===========================

Runs a22 and a23 are ``make signoff`` on fresh clones, each with an empty
home folder, one in a folder of the machine's cache (an 18-character path
to the clone) and one beside the locked limits (a 9-character path). a22's
slice build was that of trial a21 (commit ffad228), copied in; a23 built
its slice itself at 2f790a4. The slice's flow files of the two commits
differ only in the message numbers of ``flow/mdc_slice/port_hold.tcl``
and in a latency file that the views step writes beside the views. The
top's flow files up to the routed base are the same at 859196d (a22) and
2f790a4 (a23). Each stage's database was compared by its SHA-1, and the
final GDS by the SHA-1 of its records with the dates of the library and
its structures left out.

=====================  ========================  ========================
Stage                  a21 / a22                 a23
=====================  ========================  ========================
slice ``4_cts``        ``9010cbfd1a514edf1b07``  ``9010cbfd1a514edf1b07``
slice ``5_1_grt``      ``9721acf5520ff5f77ec7``  ``7def45328bd7defa3604``
slice ``5_route``      ``980a8d408867bee6f044``  ``980a8d408867bee6f044``
slice ``6_final``      ``e699d78763252085395b``  ``e699d78763252085395b``
slice GDS, no dates    ``5e65c3e836745e0e1411``  ``5e65c3e836745e0e1411``
top ``4_cts``          ``32e45199fc3c64c342a5``  ``32e45199fc3c64c342a5``
top ``5_1_grt``        ``c436d5f98f0386962ad8``  ``029878bf9e8e57c6f148``
top ``5_2_route``      ``1096a362d6528cc3a99f``  ``1096a362d6528cc3a99f``
top ``5_route``        ``5165f34f9c45715aa023``  ``5165f34f9c45715aa023``
=====================  ========================  ========================

Synthesis, floorplan and placement agree at both levels as well. The two
routed bases of the top are the same file, and so are the routed and
final slices. The global-route databases alone differ, by 8 bytes at the
slice (28,271,919 against 28,271,911) and 40 bytes at the top. At the
slice their DEF and their routing guides (every guide of every net,
sorted by net name) were compared and are the same; at both levels their
logs differ only in paths, times and message numbers. Whatever those bytes hold, the detailed router
does not read it: it starts from the same guides and writes the same
database. The slices' SPEF differ in their date line only. The fix of
section 4 thus gives the same routed base from one commit in two clean
runs, through detailed routing's 16 iterations, which d13 and d14 could
not show. The ECO's rounds of a22 and a23 ran at different commits
(a23 has 0778e1c) and are not compared here.

7. What was not run
===================

The ECO and sign-off were not run on d13. The detailed routing of d14 was
stopped by a memory guard of the run after its first iteration, so that
the routed databases of d13 and d14 were not compared; section 6 compares
those of two later full runs. The ECO's rounds of two runs at one commit
have not been compared, nor two sign-off runs of one routed top. The other clean run of
13b9d61 was not at hand, so its tree database was not compared; its
difference from a15 is taken to be the one that a05, a15, d11A and d12
show among themselves. No timing was read at global route, where the runs
differ only in their via count.
