.. ============================================================================
.. t09-top-port-skew.rst : the top's port skew, and the clean runs a13 and a15
.. ============================================================================

==============================================================
t09 the top's port skew, and the clean runs a13 and a15
==============================================================

1. Sign-off of trial a12 (four rounds)
======================================

Trial a12 is the fourth ECO round of a3a5267 on trial a11's result, which
in turn holds three rounds on a copy of run a05's build (the slice of
d77c248 signed off, the top's base routed at setup -119.0 ps and hold
-31.2 ps at FF); see the t08 record, sections 5 and 6. Its database was
signed off in its build with ``signoff run signoff/mdc_top.toml -j 4``
beside run a13 (excerpt: ``runs/excerpts/a12_signoff_top.txt``), with the
pending rows of be174d3 (the port-skew row only):

- SIGNOFF FAIL, 27 checks passed, among them drc (6,129 s on a loaded
  machine), lvs, equiv, gatesim, mutants, levels, goals, ir (VDD 1.77%,
  VSS 1.58%) and power (245.46 mW).
- slack: every timing item passes; setup +8.2 ps at SS (``east_rdata_valid``
  to the enable of ``u_east_in.g_beat[3]``'s clock gate), hold +39.0,
  +21.9 and +11.7 ps at SS, TT and FF. The check failed only on the
  stale row ``mdc_top:slack:setup/func/SS`` of that copy's pending list.
- clocks: OPEN on one item, port skew at SS: 56.2 ps against 55.6 ps on
  ``u_east_out.west_beat_inverted[148]``, clocked 56.2 ps before the
  mean of the top's registers; 41.1 ps at TT and 44.7 ps at FF pass.
  Clock slew 53.3 ps at TT passes.
- record failed, since the run was not recorded.

The ECO's own measures on a12's routed result (setup +8.4 ps, hold
+39.0 ps SS and +11.7 ps FF) equal sign-off's within 0.2 ps.

2. Port skew in the ECO
=======================

Sign-off's clocks check holds each port register's clock arrival within
5% of the period (55.6 ps at 900 MHz) of the mean arrival at the top's
registers of that clock, at every corner. Up to be174d3 the ECO did not
measure it. dbe440d adds ``::eco_port_skew`` to every measure of the ECO:
the rising arrival at each flip-flop's clock pin (the latest of the
corners loaded, so the slow corner's), the mean for each clock, and the
distance of each port register (``::eco_port_registers``) from it.

On the same databases, the ECO's figure and sign-off's:

========  =============================  ============  ==========
Trial     Worst port register            ECO measure   Sign-off
========  =============================  ============  ==========
a11       west_beat_inverted[148]        62.6 ps       59.2 ps
a12       west_beat_inverted[148]        59.0 ps       56.2 ps
a14       (ECO) / g_data_store[0].       49.3 ps       47.2 ps
          beat[137] (sign-off)
========  =============================  ============  ==========

The ECO reads 2.1 to 3.4 ps more than sign-off (its mean is about 38 ps
later in absolute terms, the distances nearly equal), so it aims 8 ps
inside the limit (``::eco_port_skew_margin``). On a12's result it counted
57 port registers past that aim, all early: the one above and a group of
``u_west_in.g_data_store[3]`` beat registers at 48 to 53 ps.

The new step ``port clocks`` runs after the capture-skew step. Each port
register early past the aim gets BUFx2 stages ahead of its own clock pin
(one per 15 ps past the aim, three at most), two registers of one leaf to
a chain, where the paths it launches keep the setup margin plus 30 ps.
The hold repair after it sees the later captures of the input paths.
Late registers are reported and left. The chains are named ``portclk``,
so that the step that takes port registers off capture-skew chains
leaves them. A round is clean, and passes its database on, only where
half the margin (4 ps) is left to the limit: taking loads off a leaf
makes the leaf's other registers a little earlier, so some end a few ps
past the aim.

3. Trial a14: the port clock step as a fifth round on a12
=========================================================

The ECO of the working tree that became dbe440d ran as a fifth round
(tag ``e6``) on a12's routed result, in a work folder of its own: repair
on 1 to 2 threads, detailed routing on 3 threads (5,844 s, on a machine
that also ran run a13), extraction and measures as in ``eco.mk``.

====================  ==========  ==========  ==========  ============  ==================
Step                  Setup SS    Hold SS     Hold FF     Port skew     Past the 8 ps aim
====================  ==========  ==========  ==========  ============  ==================
routed (a12)          +8.4        +39.0       +11.7       59.0          57
port clocks delayed   +8.4        +16.0       +4.6        50.0          48
hold repaired         +8.5        +45.8       +20.0       50.0          48
legalized             +8.4        +45.8       +20.0       49.9          48
routed (a14)          +6.7        +45.7       +18.9       49.3          20
====================  ==========  ==========  ==========  ============  ==================

The step gave 57 early port registers 31 buffers in 31 chains; 218 nets
were routed again. After it, the registers past the aim were other beat
registers of the same leaves, up to 2.4 ps past it. No electrical, clock
slew or slice-input miss at any step. Picture: ``runs/a14-top-routed.png``
(the ECO's own cells of all five rounds in red).

a14's database went through the flow's final report and GDS stages in a
copy of a12's build, and was signed off there:

- ``signoff run --only timing -j 3`` (pending rows of dbe440d, the
  port-skew row only): every timing item passes. Setup +10.2 ps at SS,
  +154.9 ps at TT, +231.6 ps at FF; hold +45.7, +29.8 and +18.9 ps at SS,
  TT and FF; port skew 47.2 ps at SS
  (``u_west_in.g_data_store[0].beat[137]``, early), 40.2 ps at TT and
  45.0 ps at FF (``u_west_in.wdq_data[158]``, late); clock slew 55.8 ps
  at TT; slew 285.8 ps at SS against 320 ps. The clocks check failed only
  on the now stale port-skew row.
- ``signoff run signoff/mdc_top.toml --record -j 3`` with no pending row
  (excerpt: ``runs/excerpts/a14_signoff_top.txt``): SIGNOFF PASS, 29
  checks passed, lock, frozen, antenna, faults and record not applicable
  (``--record`` wrote the figures to the copy's own ``runs/signoff.csv``,
  not the project's). Among them drc (8,424 s beside run a15), lvs,
  equiv, gatesim, mutants, levels (the slice of a05 in place), goals, ir
  (VDD 1.77%, VSS 1.58%) and power (245.47 mW). This is a trial on a
  copy of a05's build with rounds of three commits, not a clean run.

Clock splits by round, from the repair logs of a09, a11, a12 and a14
(FLW-0993): 9 leaves or trunks split in round 1, 5 in round 2, 1 in
round 3, 1 in round 4 and none in a14's fifth round; capture-skew
buffers 234, 12, 0, 0 and 0. The splits of ``::eco_trunk_slew_limit``
thus die out on this base by the fifth round.

4. Flat timing on a12
=====================

``make flat-timing`` (``tests/flat_timing/run_flat.sh`` on one thread) on
a12's build, reading sign-off's extraction of both levels: every session
passes.

=========  =========  ============  ===========  ======
Corner     Mode       Setup WNS     Hold WNS     Result
=========  =========  ============  ===========  ======
SS         func       +9.5 ps       +31.9 ps     PASS
SS         shift      +6,867.9 ps   +31.9 ps     PASS
FF         func       +239.7 ps     +9.8 ps      PASS
FF         shift      +7,277.7 ps   +9.3 ps      PASS
=========  =========  ============  ===========  ======

The slices' registers arrive at SS within 15 ps of the top's mean (top
531.0 ps, slices 515.9 to 530.8 ps). Flat timing of a14 has not run.

5. Clean runs
=============

Run a13 is ``make signoff`` on a fresh clone of be174d3 (the top's layout
and ECO on twelve threads) with an empty home folder and an empty
``build/``, started at 22:34 UTC on 2026-12-26:

- slice layout 2,025 s; the slice's sign-off SIGNOFF PASS, 27 checks,
  4,431 s (beside the top's layout and trial a12's sign-off);
- top base: global route done at 23:31, routed at 00:20; the ECO's first
  measure of it: setup -110.3 ps (128) at SS, hold +14.2 ps at SS and
  -34.9 ps (415) at FF, 17 slew misses at SS, 25 clock pins over 60 ps,
  17 slice inputs over 320 ps (a05's base: -119.0 ps and -31.2 ps at FF);
- round 1: 9 clock leaves split, 232 capture-skew buffers in 75 chains
  ahead of 121 registers; legalized at setup -30.6 ps (12), hold +18.3 ps
  at FF, 6 clock pins over 60 ps.

a13 was stopped at 01:01 in round 1's detailed routing, since its commit
has no port-skew step and a12 had shown the miss that the step mends; at
its stage times (about 55 minutes a round) it would have ended after this
session's landing.

Run a15 is ``make signoff`` on a fresh clone of 0cca701 (dbe440d's port
clock step, no pending row) with an empty home folder and an empty
``build/``, started at 01:02 UTC on 2026-12-27, beside trial a14's
sign-off and a CI run:

- slice layout 2,616 s; the slice's sign-off SIGNOFF PASS, 27 checks,
  3,941 s, beside the top's layout;
- top base: global route done at 02:11, routed at about 02:42; the ECO's
  first measure: setup -120.9 ps (133) at SS, hold -9.2 ps at SS and
  -29.8 ps (234) at FF, 22 slew misses at SS, 29 clock pins over 60 ps,
  port skew 72.7 ps, 17 slice inputs over 320 ps;
- round 1: 12 clock leaves split, 227 capture-skew buffers in 73 chains
  ahead of 118 registers, one early port register given two clock
  buffers (port skew 70.4 to 46.0 ps by the ECO's measure); legalized at
  setup -30.1 ps (9), hold +18.4 ps at FF, port skew 46.1 ps; routed
  from 03:02;
- round 1 routed: setup -63.5 ps (39), hold +37.0 ps at SS and -1.6 ps
  (1) at FF, port skew 48.7 ps, 14 clock pins over 60 ps, 4 slew misses;
- round 2: 4 clock leaves split, 9 capture-skew buffers, 3 port clock
  buffers; legalized at setup +2.9 ps, hold +20.0 ps at FF, port skew
  49.0 ps, no clock pin or slew miss; routing from 03:44.

a15 was stopped at the landing of its session, in round 2's detailed
routing, at 04:11 (3 h 9 min after its start). Its build keeps every finished
stage: ``make signoff`` again in the same build goes on from round 2's
routing, since each stage is redone only when its inputs' content
changes. ``tests/signoff.sh`` runs the slice's sign-off again beside the top's
layout. At the stage times above, the rest (rounds 2 to 4, the top's
sign-off and the own checks) takes about three and a half hours.

Run a15 went on in its build in the next session and ended in SIGNOFF
PASS at both levels, with every own check passing
(``runs/a15-clean-signoff.rst``).
