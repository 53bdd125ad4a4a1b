.. ============================================================================
.. release_notes.rst : release notes of Delphinus-MDC
.. ============================================================================

===========================
Delphinus-MDC Release Notes
===========================

1. Release 1.0
==============

Release 1.0 of Delphinus-MDC (``mdc_top`` with four ``mdc_slice`` blocks and
the sensor black box ``mdc_tsensor``) is commit 13b9d61. It was tagged
``v1.0`` in the checkout where it was made, and since a clone carries no
tag, the release is named by its commit.
Its design, flow and sign-off files are those of commit 0cca701, and it
adds the top's figures of run a15 to ``runs/signoff.csv``, which a release
run compares. Run a15 is ``make signoff`` from a fresh clone of 0cca701
with an empty ``build/`` and an empty home folder. It was stopped once at
the end of a working session and went on in its build, and took 6 h 19 min
of run time. ``make handoff`` then ran in the same build. The run is
recorded in ``runs/a15-clean-signoff.rst``.

2. Sign-off Status
==================

Each level was signed off by the machine's ``signoff`` command in run a15,
and again with ``--release`` on a copy of a15's build. The slice's release
run ran at 0cca701, which differs from 13b9d61 only in the top's rows of
``runs/signoff.csv``. The verdicts are these.

=============  ==============================  ==============================  =================
Level          ``make signoff`` (a15)          ``signoff run --release``       Own checks (a15)
=============  ==============================  ==============================  =================
``mdc_slice``  SIGNOFF PASS, 27 checks         SIGNOFF PASS, 29 checks, three  scan shift and
                                               release faults caught (a15s,    layout targets
                                               0cca701)                        pass
``mdc_top``    SIGNOFF PASS, 29 checks         SIGNOFF PASS, 31 checks, three  scan shift,
                                               release faults caught (a15t,    four-state, flat
                                               13b9d61)                        timing, layout
                                                                               targets pass
=============  ==============================  ==============================  =================

The own checks of release 1.0 also held a clock-slew script. In run a15
it printed "not applicable" at both levels and measured nothing, since no
SDC of the project sets a clock-path slew limit, so it was removed after
the release with its make targets and the slice's release fault for it.
The clock slew of both levels is sign-off's measure against 60 ps at TT.

In run a15 the top's main figures are setup +0.9 ps at SS, hold +18.2 ps at FF,
port skew 54.8 ps at FF against 55.6 ps, clock slew 51.6 ps at TT, IR drop
1.77% on VDD and 1.58% on VSS, and 245.5 mW at TT on the sustained
workload. The README's table gives every target with its figure.

3. Hand-off
===========

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that names each file, its source run, its commit and its SHA-256
checksum. Their use is given in the Delphinus-MDC Integration Notes,
section 9.

================  ======================================================================
Level             Views
================  ======================================================================
``mdc_top``       GDS with the slices merged, LEF, Liberty at SS, TT and FF, netlist
                  with scan, SPEF at SS, TT and FF, SDC for func and shift at each
                  corner, timing, IR and power reports
``mdc_slice``     the same views, and the port budgets with the top side measured on
                  the routed top
``mdc_tsensor``   LEF, Liberty at SS, TT and FF, behavioural model
================  ======================================================================

Run a15's hand-off holds 95 files of 852.5 MB, and ``make handoff-fault``
shows the target failing on each damaged view.

4. Pending Rows and Known Weaknesses
====================================

``signoff/pending`` holds no row. The known weaknesses are these.

* The top's setup margin at SS is +0.9 ps, on the outstanding table's read
  into E2, the first of the design's known risks.
* Port skew at FF is 54.8 ps against 55.6 ps. The ECO measures port skew
  at SS only.
* Four slice port groups exceed the 667 ps budget on the routed top of
  run a15, up to 792.2 ps (Integration Notes, section 9.1). The slice
  meets each group at the delay that the top delivers (run b01), the scan
  and fill inputs by 14.3 and 14.4 ps, and flat timing passes. The budget
  set itself has not been re-derived.
* The least flat hold in run a15 is +9.8 ps at FF, inside the slices.
* The ECO's first round loses about 30 ps of setup in legalization.
  Part of it comes from hold buffers inserted with no setup margin
  (diagnostic p01); the rest is a change of the parasitic view of a net
  that legalization leaves untouched (p03), whose source was found after
  the release: the resizer prices the net of a cell whose threshold
  voltage it swapped on the placement estimate, and the ECO's re-read then
  gives it back its routed wire (probe p21, runs/p11-top-base-families.rst).
  Later rounds recover it, at a cost of routing time.
* The SRAMs and register files have typical views only, with 10% derates,
  and their power is fixed, so timing, power and drop are estimates. The
  sensor views rest on the project's assumptions.
* Two top mutants survive the release's bench (a slice beat-1 gate
  enable stuck at 1, and a clock gate's test pin tied low), 28 of 30 in
  run a15. The bench run ``capture``, added on the main line after the
  release, applies one scan capture cycle in mid-traffic and catches both,
  30 of 30 and 20 of 20 in control logic (run m21).
* At this commit a ``make signoff`` that goes on in an earlier build
  rewrites the slice's views and restarts the top from synthesis. Commit
  0117a5b on the main line, which is not part of the release, fixes it.
* The release fault of flat timing counts only the script's exit 2 as a
  catch. After the release it was replaced by a fault that makes the
  top's net into ``u_slice2``'s ``fill_valid`` 10,000 times more
  resistive, so that flat timing completes and misses setup at that
  slice's fill beat clock gate by 1,213.3 ps at SS (run k23).

5. Toward Release 1.1
=====================

Release 1.1 is not released. The main line after 13b9d61 re-budgets the
slice ports and works on a top that closes the same way from every clean
run. Its changes, and why each was made, are these.

* The slice's port budgets are one set per port group and mode in
  ``signoff/mdc_slice.budgets.toml``, which sign-off includes, the slice's
  SDCs apply and the hand-off carries (Integration Notes, section 9.1).
  1.0's single 667 ps budget did not hold on a15's routed top.
* ``make budget-check``, a step of ``make signoff``, times every group of
  the four placements on the routed top and the slice side at its budget,
  and fails under 10 ps on either side; ``budget_lookup_net_slowed`` is
  its release fault.
* The top's tree stage gave other databases from run to run: a hook
  destroyed nets in the order of their handles, which follows memory
  addresses. Two runs of the top from one synthesis now give identical
  databases through global routing (runs d13 and d14), and two clean runs
  the same routed top base and slice, file for file (trial a22 and run
  a23).
* Setup is repaired once more on global-route parasitics, which the base's
  failing nets match within 3% where the tree stage's estimate falls 13%
  short (probes p11 to p16b). On a16's slice it takes the top from
  -87.7 ps to -27.2 ps at global route (trial t16).
* Hold repair in the tree stage and in the ECO keeps a 20 ps setup margin,
  and the ECO repairs setup again after reading back the routed wires of
  the cells whose threshold voltage it swapped. That re-estimate was the
  source of 1.0's unexplained 30 ps legalization loss (probe p21).
* The ECO measures and mends port skew at SS and FF, late port registers
  included.
* The east input keeps a predecoded outstanding-table index and a one-hot
  copy of its beat tail, the causes of the two paths that ended last in
  1.0's clean runs (runs r21 to r29). With them the top on a16's slice
  ends global routing's setup repair at +2.6 ps, against -27.2 ps without
  (trials t17 and t16).
* The sign-off runs of ``make signoff`` write nothing outside ``build/``;
  ``make record`` renews ``runs/signoff.csv`` afterwards.
* The bench run ``capture`` kills the two top mutants that survived 1.0
  (run m21). Flat timing's release fault now times a slowed net and
  misses (run k23). The own clock-slew check, which measured nothing, is
  removed.
* The slice's Liberty views are written without the SDC's output load,
  which a timing update before ``write_timing_model`` counted twice (run
  x23).
* The slice puts one delay cell on each fill input's hold path that is
  still inside 25 ps after the global-route stage's repairs, where 60 ps
  of setup remain. The fill paths have the least delay of their own of
  any input group, and a18's slice kept only 8.5 ps of the fill budget at
  FF; a21's keeps 19.5 ps (run a21). Cells put on at the tree stage were
  undone by the global-route stage's setup repair (trial a19).
* The ECO measures the top's side of every slice pin's minimum budget and
  adds delay cells where it is inside 20 ps, and repairs setup with 50 ps
  more uncertainty at the slices' clock pins. It measures from the budget
  check's own reference, the SDC's mean register arrival, which the
  slice's views step writes. The top repairs on the
  slice's model, whose outputs leave later and whose inputs ask for less
  than the set: on t17's first round the queue outputs' top side read
  -42.5 ps while their hold was met (run b05).
* The top's clock join carries the nets it frees by name: on a18's slice
  it read a handle that the same pass had destroyed (trial a20).
* A local data response starts with one ``west_rdata`` credit, and east
  write-data credits are taken by the write-data lane beat by beat, so a
  partner that gives one credit no longer hangs a link. The reserved
  region wraps past 2**52 as the metadata address does, and the
  writeback's word index is unsigned, so no word is unknown in four-state
  simulation (runs r31 and r32).
* A round of the top's ECO counts clock pins at TT, where sign-off judges
  their slew, when it decides whether the round is clean. In run a23 three
  or four pins over 60 ps at SS or FF alone made rounds 3 and 4 run.
* The top's setup repair on global-route wires runs with congestion
  allowed and logs the overflow after it: in run a24 the resizer's
  reroute stopped on one track that the full route had cleared.
* The slice's global-route stage repairs slew once more on its final
  wires, and a clock leaf group whose centre lies on a macro is cut
  further (run a24's two slew misses, probe p30). Clock trunk nets over
  80 um are cut at their gaps, and the stage repairs every port path with
  the budgets 20 ps tighter on both sides, since the SDC's reference
  register, chosen on estimated wires, sat 19.4 ps from the mean on run
  a25's routed slice (probe p31). Run a26's slice reads setup +19.3 ps
  and hold +14.4 ps where a25's missed setup by 2.6 ps and port skew by
  13.2 ps.
* The bench audits every send channel's credits after each test, and
  each test runs in a process of its own, so that sign-off's build of the
  bench takes minutes rather than most of an hour (runs b29 and b30). The
  reference model answers a write to ``ID``, ``STATUS`` or ``SENSOR``
  with status 1, as the Interface Specification does.
* The top's ECO runs three routed rounds and then swaps the cells on the
  paths that still miss setup at SS from RVT to LVT on the routed
  database, which moves no cell and no wire (``flow/mdc_top/eco_vt.tcl``).
  Routing a round cost 62, 32 and 19 ps of setup at SS in run a26's
  rounds 1 to 3, more than the 2.1 ps that round 3 left; three swaps took
  that endpoint to +9.1 ps with hold unchanged
  (runs/a26-top-closure.rst).
* The slice files that the top's stages read (the scan swap, the budget
  set and its reader) are on the top's list of inputs whose dates follow
  their content, so a build that goes on in a fresh checkout no longer
  starts the top again at its floorplan.

Neither level has been signed off on this line. The slice rebuilt
against the set, with its hold repaired 25 ps past zero, signs off in
every check but the record, whose cell area it moves by 7% (trial a18:
setup +46.6 ps, hold +7.8 ps), and keeps 10 ps on every budget row but
the fill inputs' minimum, 8.5 ps at FF; with the fill cells (a21) every
row keeps 13.4 ps or more by the flow's extraction. The two sides add up
to more than flat timing on the output hold rows by up to 61 ps, since the slice's own analysis drives its clock port with the
set's BUFx4 (run b04). The top on a16's slice routes at -49.6 ps at SS
(trial t17, against a15's -120.9 ps), and the ECO's first round repairs
it to +20.0 ps and keeps +14.2 ps after legalization, with hold
+10.7 ps at FF; routed, that round reads -29.8 ps at SS and -9.1 ps of
hold at FF, against -63.5 ps and -1.6 ps in a15's first round. The
records are ``runs/b02-slice-budget-set.rst``,
``runs/d11-top-repeatability.rst``, ``runs/p11-top-base-families.rst``,
``runs/r21-top-rtl-predecode.rst`` and ``runs/a19-budget-closure.rst``.

Trial a22 (``make signoff`` on the slice with the fill cells, run on
by hand after its first ECO round stopped) signs the slice off in every
check but the record (setup +46.3 ps, hold +12.1 ps). Its top routes at
-34.8 ps at SS on 13 endpoints before the ECO, and its second ECO round
routes at -1.4 ps at SS and -9.9 ps of hold at FF, port skew 41.5 and
33.5 ps. The budget check's script on that round, with the flow's
extraction on the top (run b07), misses only the reset input's minimum at
SS (3.8 ps in shift) and the scan inputs' maximum (1.8 ps), which the
ECO's reference and extra uncertainty of 0778e1c address and no run has
tried. Its third round routes at +9.9 ps at SS and +13.2 ps of hold at FF
by the ECO's measure; a22 was stopped in its fourth round, before the
top's sign-off.

Run a23 is ``make signoff`` from a fresh clone of 2f790a4, the first
candidate for 1.1, beside the locked limits (runs/a23-release-candidate.rst).
Its slice ends in SIGNOFF PASS with the lock and the record compared (29
checks; setup +46.3 ps at SS, hold +12.1 ps at FF, 49.7 mW). Its top
routes a22's base again and ends its fourth ECO round at +18.1 ps at SS
and +14.9 ps of hold at FF, port skew 40.3 ps at SS and 35.4 ps at FF, by
the ECO's measure, with no slice pin inside 10 ps of the budgets' top
side from the second round on. The top's sign-off ends in SIGNOFF PASS
(31 checks, lock and record compared; setup +18.1 ps at SS, hold +14.9 ps
at FF). a23 was stopped in flat timing, so flat timing, the budget check,
the hand-off and the release runs are not known for it, and 1.1 is not
released.

Run a24 lays out the RTL of these mends in one build
(runs/a24-credit-region-writeback.rst). Its slice's sign-off fails
``electrical`` on one pin's slew at SS (357.3 ps) and ``clocks`` on one
clock pin's slew at TT (76.9 ps), with setup +30.8 ps
and hold +1.8 ps, and its top routes its base at -49.3 ps at SS and
-49.9 ps of hold at FF by the ECO's measure. The top's ECO and sign-off
had not ended when it was recorded.

Run a26 is ``make signoff`` of 3bf0278 from a fresh clone, and lays out
that RTL again with the slice fixes of 3bf0278
(runs/a25-slice-port-timing.rst, runs/a26-top-closure.rst). Its slice
ends in SIGNOFF PASS at ab7a66b (29 checks, the lock and the record
compared; setup +19.3 ps at SS, hold +14.4 ps at FF). Its top, with
three routed ECO rounds and the threshold-voltage stage of b88a586, ends
in SIGNOFF PASS at b88a586 (31 checks, the lock and the record compared;
setup +5.4 ps at SS, hold +17.4 ps at FF, 242.1 mW). The run went on in
its build after a stop, and its later steps ran from a script that
repeats ``make signoff``'s; a fresh-clone ``make signoff`` of b88a586,
the hand-off and the release runs have not run, so 1.1 is not released.
