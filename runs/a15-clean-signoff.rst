.. ============================================================================
.. a15-clean-signoff.rst : make signoff from a clean checkout of 0cca701
.. ============================================================================

==============================================
a15 make signoff from a clean checkout
==============================================

1. Run
======

``make signoff`` (``tests/signoff.sh``) ran on a fresh clone of commit
0cca701 with an empty home folder and an empty ``build/``. It started at
01:02 UTC on 2026-12-27 and was stopped at 04:11 in round 2 of the top's
ECO, at the end of a working session, with every finished stage kept in its
build. It went on in the same build from 04:45 and ended at 07:55, so the
two parts took 22,765 s of run time (6 h 19 min; 11,340 s and 11,425 s),
6 h 53 min from start to end. The slice's layout ran on 6 threads, the top's
layout and ECO on 12, the slice's sign-off with 4 workers beside them and
the top's sign-off with 8.

The script could not simply be started again in the same build, and the
second part ran its remaining steps by hand, with the script's own commands
in the script's order (section 6). ``make slice-final`` writes the slice's
Liberty and LEF views again on every call, and the top's synthesis takes the
slice's Liberty view as an input by date, so the script's first step would
have started the top again from synthesis. The first attempt was stopped
in that step, before the top's layout began; it had merged the slice's GDS
again and written the slice's views again with the same content (the same
checksums as run a13's), and their dates were set back. Commit 0117a5b,
after this run's commit, makes the slice's views content-stamped inputs of
the top's stages.

2. Top: layout and ECO
======================

The top's base was routed at 02:42, 1 h 40 min after the start. The ECO
stage then ran in rounds, each on the routed and extracted result of the
one before, and each round's figures below are the ECO's own measure at
SS (setup, hold, port skew) and FF (hold) with sign-off's extraction
rules. Round 4 found nothing to mend and passed round 3's database on.

======================  ==========  =========  =========  =========  ==========  ==========
Database                Setup, SS   Hold, SS   Hold, FF   Port skew  Clock pins  Slew
                        (ps)        (ps)       (ps)       (ps)       over 60 ps  misses, SS
======================  ==========  =========  =========  =========  ==========  ==========
base, routed            -120.9      -9.2       -29.8      72.7       29          22
round 1, legalized      -30.1       +46.3      +18.4      46.1       6           0
round 1, routed         -63.5       +37.0      -1.6       48.7       14          4
round 2, legalized      +2.9        +47.1      +20.0      49.0       0           0
round 2, routed         -7.6        +40.3      +6.3       48.3       0           0
round 3, legalized      +4.8        +46.6      +20.0      47.2       0           0
round 3, routed         +0.9        +45.9      +18.2      47.3       0           0
======================  ==========  =========  =========  =========  ==========  ==========

Round 1 split 12 clock leaves, put 227 capture-skew buffers in 73 chains
ahead of 118 registers and gave one early port register two clock
buffers. Round 2 split 4 leaves and added 9 capture-skew and 3 port clock
buffers, and round 3 split 2 leaves and added one port clock buffer. The
ECO added 285 cells of its own names in all (the red cells of
``runs/a15-top-routed.png``, drawn by ``flow/common/layout_picture.py``
with ``--highlight`` on their names). Detailed routing took 29 minutes in
round 1, 30 in round 2 after the resumption, and 33 in round 3. As in
a13 and a09, round 1 lost about 30 ps of setup in legalization (from
+1.2 ps repaired to -30.1 ps).

Diagnostics p01 to p03 reran round 1's repair step on a15's routed base
with a scratch copy of 0cca701's ``eco.tcl`` (not committed) that reports
the worst setup paths and every cell's place before and after
legalization, and stops after its measure. p01 reproduced a15's figures
step by step. Its hold repair found 9,305 endpoints within the 20 ps margin
and inserted 6,536 hold buffers; it runs with ``-setup_margin 0``, so
setup ends at +1.2 ps before legalization. Legalization moved 8,878 cells,
8,510 of them hold buffers (HB4xp67), by 0.53 um on average and 14.1 um
at most, and nine endpoints fell below zero. The worst,
``u_west_in.wdq_data[216]`` at -30.1 ps, is reached from
``u_west_in.data_read[1]`` through a 16-buffer fanout tree and two hold
buffers of 107 and 108 ps in series.

p02 gave the hold repair a setup margin of 20 ps. It inserted 160 hold
buffers, kept setup at +14.1 ps and still ended hold at +20.0 ps at FF,
and the write-data endpoints stayed clean after legalization. Setup fell
to -30.0 ps all the same, on five endpoints, the worst being the enable of
the dispatch decode gate (``u_dispatch.u_decode_gate``). p03 reported that
path and its last net on both sides of legalization. No cell of the path
moved, and the net ``u_dispatch.decode_load`` kept its two pins at the
same places, yet its wire capacitance reads 15.5 fF after legalization
against 4.3 fF before, which takes the enable's slew from 62 ps to 205 ps
and the gate's setup time to 93 ps. Where this change of the parasitic
view of an untouched net comes from was not found here; probe p21 found
it later in the setup repair, which prices the net of a cell whose
threshold voltage it swapped on the placement estimate, while the ECO's
re-read gives it back its routed wire (runs/p11-top-base-families.rst). A setup margin in the
hold repair removes one of the two sources of the loss, and has not been
tried in a routed round.

3. Sign-off
===========

Both levels end in SIGNOFF PASS. The slice's second sign-off (beside the
top's ECO in the second part) passed 27 checks in 3,897 s, as its first
had in 3,941 s, with the figures of s07: setup +48.2 ps at SS, hold
+8.8 ps at FF, clock slew 40.8 ps, port skew 30.4 ps at FF, IR drop 0.81%,
power 49.6 mW, die area 18,111.9 um2. The top's sign-off passed 29 checks
in 4,773 s, levels among them (it read the slice's run of this chain).
Lock is not applicable in a clone without the locked limits beside it,
antenna in a kit without antenna rules, and faults and record in a run
without ``--release``. The top's figures are these.

==========================  ============  ==================================================
Item                        Limit         a15
==========================  ============  ==================================================
setup, func, SS             >= 0          +0.9 ps, ``u_east_in.header_index[3]`` to
                                          ``u_response.e2_payload[11]``
setup, func, TT and FF      >= 0          +151.5 ps and +232.9 ps
hold, SS, TT, FF            >= 0          +45.9, +28.6 and +18.2 ps, func and shift
output setup and hold       >= 0          +91.9 ps at SS, +31.7 ps at FF
port skew, SS, TT, FF       55.6 ps       45.3, 50.6 and 54.8 ps, 0 of 5,570 over;
                                          ``u_west_in.wdq_data[158]`` clocked late at FF
clock slew, TT              60 ps         51.6 ps, 0 of 14,851 pins over
slew, SS                    320 ps        266.3 ps, 0 pins over
IR drop, VDD and VSS        2%            1.77% (12.4 mV at ``u_slice1``), 1.58%
power, TT, workload                       245.5 mW
DRC                         0             0 (258 rules on 212 of 1,056 windows)
coverage                    90%           99.9% lines, 98.8% branches
mutants                     85%, 70%      28 of 30, 20 of 20
==========================  ============  ==================================================

The ECO's own measure and sign-off agree on setup (+0.9 ps both) and on
hold at FF (+18.2 ps both). They part on port skew: the ECO reads
47.3 ps at SS, sign-off 45.3 ps at SS but 54.8 ps at FF, on a register
clocked late, which the ECO does not measure at FF. The excerpt is
``runs/excerpts/a15_signoff.txt``.

4. Own checks
=============

==================  ======  =========  ==========================================
Step                Status  Time (s)   Result
==================  ======  =========  ==========================================
slice_layout        pass    2,616      RTL to GDS and the three views (first part)
signoff_slice       pass    3,897      SIGNOFF PASS, 27 checks (second part; the
                                       first part's run passed in 3,941 s)
top_layout          pass    5,203      second part: round 2 from its routing,
                                       rounds 3 and 4, final report and GDS
sensor_views        pass    1          the sensor's views rebuilt under build/
four_state          pass    102        RTL and netlists
scan_shift          pass    4,214      21 top chains (27,743 flip-flops,
                                       7,442 shift cycles), 4 slice chains
signoff_top         pass    4,773      SIGNOFF PASS, 29 checks
flat_timing         pass    983        see below
flat_timing_fault   pass    181        each of its bad inputs stops with exit 2
targets             pass    27         layout targets, sensor supply drop and
                                       clock slew at both levels
target_faults       pass    257        each target check fails on its bad input
==================  ======  =========  ==========================================

The clock-slew part of the targets step printed "not applicable, no
clock-path slew limit to measure" at both levels and measured nothing,
since no SDC of the project sets ``set_max_transition -clock_path``. The
check, its make targets, its fault target and its release fault were
removed later, in the change "Own clock-slew check removed". Sign-off's
clock-pin slew (section 3) is the clock-slew figure.

Flat timing of both levels on sign-off's extraction passes in both modes:

==========  ===================  =============================================
Corner      Setup, func          Hold
==========  ===================  =============================================
SS          +0.9 ps              +31.9 ps, func and shift
FF          +238.7 ps            +9.8 ps inside the slices, +12.9 ps at the
                                 top (func), +11.2 ps at the top (shift)
==========  ===================  =============================================

The slices' registers arrive within 17 ps of the top's mean at SS (515.3
to 530.6 ps against 531.9 ps) and within 24 ps at FF.

Run f05 is ``make risk-paths`` of commit dabdfd6 on a15's levels (a clone
whose ``build/`` links to a15's, 2 threads, 177 s for each corner, the
two side by side): the four known timing risks timed flat in functional
mode. Its table stood in the Delphinus-MDC Design Specification, section
16, until run k22 below. The response's table read into E2 is the top's
worst path (+0.9 ps at SS, as sign-off), and the other risks keep
50 ps or more of setup at SS; the least hold at FF is +12.9 ps, a
writeback data bit into the east output.

=======================  =========  ==========  =========
Risk                     Endpoints  Setup, SS   Hold, FF
=======================  =========  ==========  =========
response path            876        +0.9        +18.6
fill and writeback       1,718      +50.6       +12.9
read-modify-write loop   512        +244.2      +53.2
hazard check             44         +57.4       +24.2
=======================  =========  ==========  =========

The flat session's libraries and setup moved into ``session.tcl`` and
``libraries.tcl`` for these two reports after a15's commit. At 8013a35,
on a15's levels, ``make flat-timing-fault`` (181 s), ``make
risk-paths-fault`` (245 s) and ``make slice-budgets-fault`` (37 s) each
pass. Flat timing at FF in functional mode gave the same reports, byte
for byte apart from the run time, before and after each move (on trial
a14's levels for the first, on a15's for the second).

Run k22 is ``make risk-paths`` on a15's levels after the report's groups
were changed (a clone whose ``build/`` links to a15's files, 2 threads,
133 s at SS and 162 s at FF, one after the other). f05 started E2 and E3
from every register of the response unit, the east input and the table.
k22 starts them from the registers of each stage's fan-in, found in the
RTL and checked against the fan-in of a15's netlist with scan pins left
out, and E2's endpoints take in ``e2_index``, which the netlist names
``release_index``. The read-modify-write group gains the write from S6
into the macros (the data macros' address, write data, write and enable
pins, and the tag macros' enable through the lookup's stall on a write
conflict), and a fifth group times every path from the top's input
ports.

=======================  =========  ==========  =========
Risk                     Endpoints  Setup, SS   Hold, FF
=======================  =========  ==========  =========
response path            883        +0.9        +18.6
fill and writeback       1,718      +50.6       +12.9
read-modify-write loop   2,736      +244.2      +18.8
hazard check             44         +57.4       +24.2
top input ports          5,003      +13.1       +14.8
=======================  =========  ==========  =========

The legs that f05 also timed give its figures again: the table read into
E2 +0.9 ps and E2 to E3 +35.9 ps at SS. E3 keeps its 289 endpoints, and
E2 has 33, the seven bits of ``release_index`` more than f05. The
new leg into the macros meets setup with +357.9 ps at SS and holds by
+18.8 ps at FF, from ``s6_data[122]`` of ``u_slice0`` into the write data
of ``g_data[2]``, which is now the least hold of the loop (f05: +53.2 ps,
the bypass). The top's worst input path is ``east_rdata_valid`` into the
clock gate of beat 3 of the east input (+13.1 ps at SS), and the least
input hold ``west_req_hdr[64]`` into the west input's request store
(+14.8 ps at FF). ``make risk-paths-fault`` then passed on the same
levels (run k24, 235 s): the renamed S6 register and the E4 to E5 leg
without a path each stop the report with exit 2 and their own error.

5. Hand-off
===========

``make handoff`` in a15's build wrote 95 files, 852.5 MB, in 630 s, and
named its source run ``local`` and its commit ``0cca701-dirty``, since
sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in the clone. It
ran again with the run name and commit given (``HANDOFF_COMMIT=0cca701
HANDOFF_SLICE_RUN=a15 HANDOFF_TOP_RUN=a15``, 576 s, run h02) and wrote the
same 95 files, 852.5 MB: 45 views and reports of the slice,
45 of the top and 5 of the sensor, each listed in ``manifest.tsv`` with its
source run, commit and SHA-256 checksum. ``make handoff-fault`` then named every damaged view (13 s). Excerpts of the timing,
IR, power and budget reports are in ``runs/excerpts/a15_handoff.txt``.

The slice budgets file measures the top's side of every slice port group
on the routed top. Four groups exceed the 667 ps budget there (lookup,
scan and fill inputs, writeback outputs, up to 792.2 ps from the mean
clock arrival), which the Delphinus-MDC Integration Notes, section 9.1,
list. Run b01 is ``make slice-budgets`` of commit 8013a35 on a15's slice (a
clone whose ``build/`` links to a15's, 2 threads, about 40 s): the routed
slice alone at SS and FF with each group's delay set to the top side that
the hand-off measured. Every group meets; the least setup slack is 14.3 ps
on the scan inputs and 14.4 ps on the fill inputs, and the lookup inputs
meet up to 831.4 ps and the writeback outputs up to 815.5 ps.
``make slice-budgets-fault`` shows the check failing on its bad inputs. The
check refers the top side to the top's mean arrival, while the earliest
slice's registers arrive 16.6 ps before it, so the scan and fill inputs'
margins are within that spread and only flat timing settles them. Its hold
check at FF uses the SDC's minimum delay of 0 and repeats the slice's own
sign-off, since the hand-off measures no minimum top side.

6. Resumption
=============

The second part ran these commands in a15's clone, in the order and with
the logs of ``tests/signoff.sh``, after the first attempt of
``make signoff`` had been stopped in its first step (04:39 to 04:45):

* the slice's GDS and views, rewritten by that attempt with the checksums
  of run a13's, got back dates before the top's synthesis;
* ``make mdc_top-final mdc_top-eco`` beside ``signoff run
  signoff/mdc_slice.toml -j 4 --record``, then ``make scan-shift`` beside
  ``make mdc_top-views-built``, ``signoff run signoff/mdc_top.toml -j 8
  --record`` and ``make four-state``, then ``make -k flat-timing``,
  ``make flat-timing-fault``, ``make -k targets`` and
  ``make -k targets-faults``.

The top's ECO went on from round 2's detailed routing, which it ran again
from its start, since the stage had not finished. The attempt's step log
replaced the first part's, so the first part's step times come from the
landing notes of that session (slice layout 2,616 s, slice sign-off
3,941 s). Commit 0117a5b keeps an earlier part's step log in
``build/signoff_run.before``.

7. Release runs
===============

Each release run ran in a clone of its own whose ``build/`` held a copy
of a15's, so that no side run lay in a15's build and the faults were
planted in copies. The top's clone had a15's slice sign-off beside it for
the levels check, and the sensor's views rebuilt by ``make
mdc_top-views-built``.

* Slice, ``signoff run --release -j 4`` at 0cca701, 05:50 to 07:13 UTC
  (4,960 s, beside the top's ECO and sign-off): SIGNOFF PASS, 29 checks.
  Its three release faults (slice utilization, clock slew, scan enable
  tied low) were each caught, and record matched all 20 figures. The
  clock-slew fault was removed later with its check (section 4).
* Top: a release run compares the recorded figures, and ``runs/signoff.csv``
  at 0cca701 held a04's setup and hold (-51.5 ps and -8.0 ps). ``signoff
  run --only slack,size --record`` on a copy of a15's routed top (534 s)
  wrote a15's, +0.9 ps and +18.2 ps, and commit 13b9d61 holds them; its
  other top rows are a04's, within 0.2% of a15's. ``signoff run --release
  -j 6`` at 13b9d61, 06:21 to 08:00 UTC (5,872 s): SIGNOFF PASS, 31
  checks. Its three release faults (the credit start-up reset in the
  four-state check, a cut slice SPEF in flat timing, a tap in the sensor's
  halo in the layout targets) were each caught, and record matched all 21
  figures.

The excerpt is ``runs/excerpts/a15_release.txt``. Commit 13b9d61 is
release 1.0.

The top's flat-timing fault of release 1.0 passed only when the session
stopped with exit 2, since flat timing missed on the clean design of run
a04 when the fault was written. It was replaced later by
``slice_input_net_slowed``, which multiplies every resistor of the top's
net into ``u_slice2/fill_valid`` by 10,000 (150.1 ohm to 1.50 Mohm) in a
copy of the flow's SPEF of the top. Run k23 ran its build and command by
hand in a scratch clone whose ``build/`` linked to a15's files, with a
copy of the top's SPEF, at SS in functional mode (2 threads, about 140 s
each). The command passes on the clean copy and misses on the damaged
one:

==============================  ==============  ==============================
Item                            clean copy      damaged copy
==============================  ==============  ==============================
exit status, result             0, PASS         1, FAIL
setup WNS, ``u_slice2``         +48.2 ps        -1,213.3 ps
setup WNS, other levels         +0.9 to +48.2   unchanged
failing endpoints               0               2
==============================  ==============  ==============================

The damaged wire adds 1,163 ps at the slice's first input buffer, and the
command prints::

   run_flat: SS func FAIL (exit 1)
   run_flat: SS func violation setup u_slice2 at u_slice2/u_fill.u_beat_gate.u_icg/ENA, -1213.3 ps

The fault has not run in a ``signoff run --release``.

8. What was not run or not checked
==================================

* ``make signoff`` did not run as one command: the second part was run by
  hand as in section 6.
* Diagnostics p01 to p03 used a scratch copy of ``eco.tcl`` outside the
  repository; only their findings are recorded here.
* The ECO measures port skew at SS only; sign-off read 54.8 ps at FF,
  0.8 ps inside the limit, against 45.3 ps at SS.
* The slice's release run ran at 0cca701 and the top's at 13b9d61, which
  differs from 0cca701 only in the top's rows of ``runs/signoff.csv``.
* Lock is not applicable in these clones; the project's lock check runs
  in CI.
