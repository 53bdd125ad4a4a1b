.. ============================================================================
.. d11-top-repeatability.rst : repeated runs of the top's layout stages
.. ============================================================================

==============================================
d11 Repeatability of the top's layout stages
==============================================

1. Runs
=======

Two clean runs of the same commit, a15 (0cca701) and a later run of
13b9d61, synthesized the top to the same netlist of 45,686 cells but
routed different bases: setup at SS -120.9 against -114.4 ps, hold at FF
-29.8 against -31.3 ps, port skew 72.7 against 74.3 ps. The top's layout
stages were therefore run again from one synthesis, each run in a build of
its own with the finished slice of a15 and a copy of a15's synthesis
results. Every run kept the committed ``NUM_CORES=12`` and was held to
four cores by ``taskset``, two runs at a time. Each build's stamp record
was set to a15's dates, so that no run repeated synthesis.

====  =========  ================================  =====================================
Run   Commit     Build folder                      Stages
====  =========  ================================  =====================================
d11A  cdb6f19    ``w_repro/A``                     floorplan to global route
d11B  cdb6f19    ``w_repro/B``                     floorplan to global route
d12   cdb6f19    ``w_repro/C_deeper_folder_name``  tree and global route, d11A's placement
d13   e5e7b7a    ``w_repro/D``                     tree to detailed route, d11A's placement
d14   e5e7b7a    ``w_repro/E_deeper_folder_name``  tree to detailed route, d11A's placement
====  =========  ================================  =====================================

Each build of a run was compared stage by stage with the checksum of its
database that the flow writes to every stage log (the first 20 digits of
the SHA-1 of the ``.odb``). A stage whose checksums differed was written
out as text with every instance (name, master, location, orientation,
status), every net (name, type, pins), its wire and its routing guides,
once in the database's own order and once sorted.

2. First stage that differs
===========================

The floorplan and every placement step give byte-identical databases in
all runs, and in a05 too (commit d77c248, whose files of these stages are
those of 0cca701; its stages ran on 8 threads). The tree stage
(``4_1_cts.odb``) is the first that differs. The checksums of each run are
these.

=================  ======================  ======================  ======================
Run                3_5_place_dp            4_1_cts                 5_1_grt
=================  ======================  ======================  ======================
a05                ``ee3192ab105775b8f0``  ``1ab6264d31531a695a``  ``fb2d79ceee6facb34f``
a15                ``ee3192ab105775b8f0``  ``8705c144b2ebc1f749``  ``610f527459a60b248d``
d11A               ``ee3192ab105775b8f0``  ``648a5739504bf43a89``  ``d81af928378d08b05b``
d11B               ``ee3192ab105775b8f0``  ``648a5739504bf43a89``  ``d81af928378d08b05b``
d12                ``ee3192ab105775b8f0``  ``e48bd5f74eb750664d``  ``a2cc7eb246f3935ec4``
d13                ``ee3192ab105775b8f0``  ``9126f87095fec3ce55``  ``03631095495db418b4``
d14                ``ee3192ab105775b8f0``  ``9126f87095fec3ce55``  ``03631095495db418b4``
=================  ======================  ======================  ======================

The tree stage's logs of a15, d11A and d11B are the same line for line
apart from run times: 93 clock gates moved up their delay chains and 26
buffers removed, 274 clock buffers added to wide nets, 75 stale scan hop
buffers removed, setup repair ending at -21.8 ps and hold repair at
+15.0 ps. Sorted, the written databases are identical as well. The same
64,934 instances and 62,607 nets stand in another order: between a15 and
d11A, 81 instances and 81 nets hold other table slots (a05 and a15: 100,
d11A and d12: 77). The global router walks the nets in that order. Its
routes of a15 and d11A give the same guides and the same 972,501 um of
wire, but 638,116 vias against 638,113, and the detailed router starts
from there.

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
and the cells that the later repairs create fill them in the order in
which they were freed. The result is the same netlist in another order,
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
global route, each holding the same sorted content as d11A's.

5. What was not run
===================

Sign-off and the ECO were not run on d13 or d14. The other run of
13b9d61 was not at hand, so its own tree database was not compared; its
difference from a15 is taken to be the one that a05, a15, d11A and d12
show among themselves. No timing was read at global route, where the runs
differ only in their via count.
