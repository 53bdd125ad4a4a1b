.. ============================================================================
.. a23-release-candidate.rst : make signoff from a clean clone of 2f790a4
.. ============================================================================

======================================================
a23 make signoff of 2f790a4, the release 1.1 candidate
======================================================

1. Run
======

``make signoff`` (``tests/signoff.sh``) started at 02:50 UTC on
2026-12-28 on a fresh clone of commit 2f790a4, placed beside the locked
limits so that sign-off's lock check runs, with an empty ``build/`` and an
empty home folder. 2f790a4 is eb6149b with the slice's recorded figures
renewed from trial a22's slice (section 2). The slice's layout ran on 6
threads, the top's layout and ECO on 12, the slice's sign-off with 4
workers beside them. The top's layout ended at 07:28 after its fourth ECO
round; the top's sign-off (8 workers) and the scan shift then started beside
each other. The top's sign-off ended at 08:22 in SIGNOFF PASS (section 4).
The run was stopped at about 08:28, in flat timing, with every finished
step kept in its build; the steps from flat timing on are still to run
there. The steps finished by then took these times.

============================  ======  ========  ===============================================
Step                          Status  Time (s)  Result
============================  ======  ========  ===============================================
slice_layout                  pass    1,948     RTL to GDS and the views of three corners
signoff_slice                 pass    3,501     SIGNOFF PASS, 29 checks, lock compared
top_layout                    pass    14,714    floorplan to routed base, four ECO rounds,
                                                final report and GDS
sensor_views                  pass    0         the sensor's views, already built
four_state                    pass    51        RTL and netlists
scan_shift                    pass    2,643     every chain of both levels
signoff_top                   pass    3,179     SIGNOFF PASS, 31 checks, lock and record
                                                compared
============================  ======  ========  ===============================================

2. Slice
========

The slice's sign-off passed 29 checks, the lock among them (2 of 2
items), and the record (20 of 20 items): setup +46.3 ps at SS, hold
+12.1 ps at FF, 19,328 cells after synthesis, 3,256.1 um2 of standard
cells, 49.7 mW. These are the figures of trial a22's slice exactly, which
was trial a21's build of the same slice flow (ffad228): the routed and
final databases of a21 and a23 are the same file, and their GDS are the
same apart from the dates in its headers (runs/d11-top-repeatability.rst,
section 6). Not applicable: frozen, antenna, rebuilt, levels and faults,
as in a15. The recorded slice figures of 2f790a4 were written by
``signoff run --record`` with the checks of ``make record`` on a22's
slice (18 figures; bench, routing and power took 1,111 s).

3. Top: layout and ECO
======================

The top's synthesis, floorplan, placement, tree and detailed routing
wrote the same databases as trial a22's (runs/d11-top-repeatability.rst,
section 6), so a23's routed base is a22's: the ECO measured it at the
same figures. The ECO then ran in rounds, each on the routed and
extracted result of the one before. Each row is the ECO's own measure at
SS (setup, hold, port skew) and FF (hold, port skew) with sign-off's
extraction rules; the last column is the least top side of the slice
budgets at hold over every slice pin, against the set at each loaded
corner, as the ECO measures it from 0778e1c on (the budget check's own
reference).

==================  ==========  ========  ===========  ============  ==========  ===========
Database            Setup, SS   Hold, SS  Hold, FF     Port skew     Clock pins  Budget top
                    (ps)        (ps)      (ps)         SS / FF (ps)  over 60 ps  side (ps)
==================  ==========  ========  ===========  ============  ==========  ===========
base, routed        -34.8 (13)  -23.4     -81.7 (199)  132.4/129.5   32          -85.4 (303)
round 1, legalized  +19.5       +46.2     +19.2        45.5/46.6     7           n/a
round 1, routed     -9.7 (3)    +34.5     -10.6 (48)   71.3/74.4     10          -11.4 (56)
round 2, legalized  +19.9       +47.3     +13.0        43.8/31.6     2           n/a
round 2, routed     +5.7        +45.3     +6.4         41.8/37.7     3           +20.6 (0)
round 3, legalized  +20.1       +47.4     +16.2        41.8/38.1     3           n/a
round 3, routed     +9.2        +47.6     +14.2        41.5/35.2     3           +21.2 (0)
round 4, legalized  +20.5       +47.6     +18.0        41.5/35.2     3           n/a
round 4, routed     +18.1       +46.0     +14.9        40.3/35.4     4           n/a
==================  ==========  ========  ===========  ============  ==========  ===========

The budget column counts the pins inside 10 ps in brackets. Round 1 split
16 clock leaves, put 28 capture-skew buffers in 11 chains ahead of 64
registers, gave one early port register a clock buffer, inserted 5,942
hold buffers and 55 budget cells on 48 slice pins (least top side
-12.4 ps before them). Round 2 split 11 leaves, inserted 282 hold buffers
and 8 budget cells on 8 pins (least 11.1 ps before), and round 3 split 3
leaves, inserted 112 hold buffers and 2 budget cells on 2 pins (least
19.4 ps before). Against trial a22, whose ECO counted 30 ps of extra setup
uncertainty at the slice clock pins and another reference for the
budgets, round 1 routed 6 ps better in setup and 4 ps better in hold at
FF (a22: -15.9 and -14.5 ps), round 2 7 ps and 16 ps better (a22: -1.4
and -9.9 ps). Detailed routing took about 22 minutes a round.

Every routed round from the second on meets setup and hold by the ECO's
measure, yet counts as repaired, not clean, because three clock pins read
over the ECO's 60 ps slew aim at SS or FF; sign-off's clock-slew limit is
60 ps at TT. Round 3 split the three leaves it found and three pins were
over again after routing, so the ECO ran its fourth round. That round
split one leaf, inserted 64 hold buffers and no budget cell (the least
top side of the budgets was 21.2 ps on round 3's routed database, with no
pin inside 20 ps); routed, it reads +18.1 ps at SS and +14.9 ps at FF
with four clock pins over the aim, and, as the last round, it is the
top's final database. The budget column of each routed round is the
measure that the next round took before its changes; the ECO does not
measure the budgets after its last round.

Compared with the routed base, the final database holds 8,332 more cells
that are not filler, decap or tap cells: 8,109 hold buffers of the
rounds' hold repairs, 150 cells of the ECO's own names (65 budget cells,
39 capture-skew buffers, 31 copies of clock drivers, 8 slice-input
buffers, 6 hold cells of the shift-mode step and one port clock buffer),
56 wire and 14 rebuffer cells of the setup repairs and 2 slew cells.

.. image:: a23-top-routed.png
   :width: 100%

a23's final top (``6_final.odb`` of the ECO, drawn by
``flow/common/layout_picture.py``): the four slices (blue), the spine
with the register files at its west end and the sensor with its halo at
the centre. Red marks the 150 cells of the ECO's own names.

The excerpt ``runs/excerpts/a23_eco.txt`` holds the ECO's measure lines
of each round and the slice's sign-off verdict.

4. Top sign-off
===============

The top's sign-off (8 workers, 07:29 to 08:22) ends in SIGNOFF PASS: 31
checks passed, frozen, antenna and faults not applicable. The lock (2 of
2 items) compared the locked limits, and the record (21 of 21 items)
compared the run's figures with a15's recorded ones within 2%: 46,166
cells after synthesis, 11,821 um2 of standard cells, 850,060 um of wire,
246.38 mW, 63,940 timed endpoints, 18 exceptions on 128 endpoints, setup
+18.1 ps and hold +14.9 ps. Sign-off's timing reports of the functional mode (``build/signoff/mdc_top/timing``) give
these worst paths; the shift mode's hold is the same at each corner.

======  =========  ==================================================================
Corner  Slack      Worst path
======  =========  ==================================================================
SS      +18.1 ps   setup: ``u_west_in.request_count[0]`` to ``u_dispatch.head_lookup``
SS      +46.0 ps   hold: ``u_hazard.line[190]`` to ``u_hazard.line[172]``
TT      +157.4 ps  setup: ``east_rdata_valid`` to the clock gate of
                   ``u_east_in.g_beat[5]``
TT      +28.4 ps   hold: ``u_hazard.line[190]`` to ``u_hazard.line[172]``
FF      +236.1 ps  setup: ``east_rdata_valid`` to the clock gate of
                   ``u_east_in.g_beat[5]``
FF      +14.9 ps   hold: ``u_ort.g_entry[30].data[7]`` to ``u_ort.g_entry[25].data[9]``
======  =========  ==================================================================

Setup at SS and hold at FF equal the ECO's own measure of the last round
(+18.1 and +14.9 ps). Against release 1.0's a15 (+0.9 ps at SS, the table
read into E2; +18.2 ps at FF) the top now keeps 18 ps of setup, and
neither of 1.0's last two paths is the worst at SS. The port skew and
clock slew figures of the clocks check and the IR drop were not read out
of the report here.

5. What was not run
===================

Flat timing, the budget check and its fault, flat timing's fault, the
layout targets and their faults, and ``make handoff`` have not run to
their end on a23: the run was stopped in flat timing. The release runs
(``signoff run --release``) have not run. The ECO's measure says nothing of port skew at TT, the budgets'
slice side or flat timing. The top's recorded figures in
``runs/signoff.csv`` are still a15's, and a23's are within 2% of them.
