.. ============================================================================
.. a04-clean-signoff.rst : make signoff from a clean checkout, with the ECO
.. ============================================================================

========================================================
a04 make signoff from a clean checkout, with the ECO
========================================================

1. Run
======

``make signoff`` (``tests/signoff.sh``) ran on a fresh clone of commit
e4ea9a3 with an empty home folder and an empty ``build/``, from 05:16 to 08:51 UTC
on 2026-12-26, in 12,932 s (3 h 36 min): 9 steps passed and 2 failed. The slice's layout ran on 6 threads, the top's
on 8 and its ECO stage on 8; the slice's sign-off ran with 3 workers
beside the top's layout, and the top's sign-off with 4 beside the scan
shift. Other work ran beside it (a trial of the ECO stage on the t06 base
on 3 threads, a whole sign-off of the t06e database on 3 workers until
06:47, and the slice's release run on 3 workers from 06:47), so step times
are longer than on an idle machine. The script's progress and the
sign-off summaries are in ``runs/excerpts/a04_clean_signoff.txt``.
Two earlier starts at HEAD (a02 at c4c2abf, a03 at c4a1b76) were stopped
within their first 35 minutes, the first by mistake while the slice was
routing, the second for the commit that adds the sensor views' rebuild;
neither reached the top.

=================  ======  =========  ==========================================
Step               Status  Time (s)   Result
=================  ======  =========  ==========================================
slice_layout       pass    2,004      RTL to GDS and the three views
signoff_slice      pass    3,308      SIGNOFF PASS: 27 passed
top_layout         pass    6,688      RTL to GDS and the ECO stage
sensor_views       pass    0          the sensor's views rebuilt under build/
four_state         pass    53         RTL and netlists
scan_shift         pass    2,666      21 top chains (27,743 flip-flops), 4 slice
signoff_top        fail    3,081      SIGNOFF FAIL: 25 passed, see section 4
flat_timing        fail    764        SS setup -51.5 ps, FF hold -8.0 ps
flat_timing_fault  pass    155        the check fails on its bad input
targets            pass    23         layout targets
target_faults      pass    217        each target check fails on its bad input
=================  ======  =========  ==========================================

A step passes when its command exits 0; ``signoff run`` exits 0 for SIGNOFF
OPEN and 1 for SIGNOFF FAIL.

2. Slice
========

The slice reproduces runs s07 and s07b: setup +48.2 ps at SS, hold
+8.8 ps, clock slew 40.8 ps at TT, port skew 30.4 ps, IR drop 0.81%
(5.68 mV), power 49.6 mW, die area 18,111.9 um2. ``runs/signoff.csv``
took the same 18 figures. Its sign-off ends in SIGNOFF PASS with 27 checks
passing; lock is not applicable in a clone that has no copy of the locked
limits beside it, and levels, faults and record have nothing to judge in a
run without ``--release`` at this level.

3. Top: layout and ECO
======================

The top's base, with the kept select copies of 445d7aa laid out for the
first time, routed globally with 0 overflow (M4 46.8%, M6 43.2%, 974,906
um of wire) and in detail with 0 markers. The ECO stage's own measures,
on the extracted wires of the base and then on its own:

==================================  ===================  ====================
Measure                             routed base          after the ECO
==================================  ===================  ====================
setup SS                            -140.9 ps (157)      -51.5 ps (44)
hold SS / FF                        +10.0 / -40.5 ps     +35.2 / -8.0 ps (4)
slew pins over the limit, SS / FF   59 / 0               0 / 0
clock pins over 60 ps, SS and FF    6                    0
==================================  ===================  ====================

Inside the repair step the setup repair reached -25.0 ps (6 endpoints) on
placement estimates and the hold repair +20.0 ps at FF; the full reroute
(53,676 nets, 2,057 s on 8 threads, 0 markers) gave back 26.5 ps of setup
and 28.0 ps of hold on four scan inputs. One slice output without an arc
(``u_slice0/fwb_write``, 266.7 ps) was buffered at its pin, two clock
leaves were split, and ``rst_n`` got two delay cells for the shift-mode
hold, which now passes.

4. Top: sign-off
================

``signoff run`` with ``--record``, 4 workers, 3,081 s. 25 checks passed,
among them equivalence, LVS, DRC (0 markers outside the 17 rules that
stock blocks break too, on 212 of 1,056 windows that the deck drew),
routing, grid, placement, crossings, power (245.5 mW at TT on the
workload), IR drop (VDD 1.77%, 12.4 mV at u_slice1; VSS 1.58%),
coverage (99.9% of lines, 98.8% of branches), mutants (28 of 30 and 20 of
20), goals (die area 104,640 um2) and the rebuilt sensor views. The
verdict was SIGNOFF FAIL:

* slack, open under its rows: setup at SS -51.5 ps, 45 of 31,291
  endpoints, -0.641 ns in all, from ``u_east_in.header_index`` through an
  OR tree to ``u_response.e2_payload``; hold at FF -8.0 ps in both modes,
  4 endpoints, scan inputs between outstanding-table entries. Setup passes
  at TT (+126.4 ps) and FF, hold at SS (+35.2 ps) and TT (+10.0 ps), and
  shift-mode hold from ``rst_n`` passes.
* electrical: every pin within the limits; the check failed only because
  the pending row of t06's slew misses matched nothing.
* clocks: clock slew passes (54.1 ps at TT against 60). Port skew fails at
  every corner: 86.3 ps at SS against 55.6 ps (6 of 5,571 port registers),
  77.6 ps at TT (121), 73.1 ps at FF (141); the worst register,
  ``u_east_arb.capture_line[48]``, hangs on a leaf split by the flow's
  post-route clock-net split. The pending row of t06's clock slew matched
  nothing.
* levels: this check read the slice's release run that had been started
  beside it in the same build folder (``build/signoff/mdc_slice_release``,
  SIGNOFF FAIL on one release fault, see section 5), not the slice's run of
  this chain, which passes. That side run was removed afterwards.

Commit f775492 then put the a04 figures into ``signoff/pending`` (setup,
hold, port skew and flat timing; the slew and clock-slew rows removed) and
the recorded figures into ``runs/signoff.csv``.

5. Own checks
=============

* Scan shift: every chain of both levels shifts clean, 21 top chains with
  27,743 flip-flops in 2,465 s of simulation, and the slice's 4 chains.
* Four-state: pass on RTL and netlists.
* Layout targets: pass, and each target check fails on its bad input.
* Flat timing (both levels flat, sign-off's extraction) fails:

  ==========  ==================================  ==============  ==========
  Corner      setup                               hold            shift hold
  ==========  ==================================  ==============  ==========
  SS          -51.5 ps (44); u_slice0 -34.1 ps    +31.9 ps        pass
  FF          +218.5 ps                           -8.0 ps (4)     -8.0 ps
  ==========  ==================================  ==============  ==========

  The top's figures equal its own sign-off's. The slices' registers now
  arrive within 26 ps of the top's mean at SS (510.8 to 537.5 ps against
  536.1 ps; f04: 9 to 42 ps before it), and flat hold at FF equals the
  top's (f04: 7 ps worse). The new miss inside ``u_slice0`` is the scan
  input ``scan_in[0]``: the top's input buffer ``input529`` (BUFx3) drives
  42.2 fF to the slice pin, which it reaches at 412 ps of slew, and the
  slice's hold cell then takes 246 ps. Neither level sees it alone: the
  slice's model puts no transition limit on its input pins, and the
  slice's own run drives them from its driving cell.

6. What the run shows
=====================

* The chain runs clean from a fresh clone in 3 h 36 min with the ECO
  stage in it, and reproduces the slice exactly.
* The kept select copies (445d7aa) took the writeback-beat merge out of
  the worst paths: the routed base read -140.9 ps on spread families (the
  table read, the east input's header queue, the arbiter's operand), not
  -169.4 ps on one.
* The ECO stage's repairs on placement estimates lose 26 to 28 ps of
  setup and hold in the full reroute, so a 20 ps margin was not enough.
  The reroute takes every clock net again too; whether keeping the clock
  nets' wires removes the hold loss has not been tried.
* Flat timing and the top's own sign-off now agree at the top, and the
  slices are fed at their registers' arrival.
* A second ECO round on a04's ECO result (the stage's scripts on
  ``6_1_fill.odb``, own folder) stopped in its first ``repair_design`` with
  EST-0104 (inconsistent parasitics state) and was not pursued.

7. Release runs, hand-off and follow-ups
========================================

These ran on the build of a04 from a second clone (``build/`` linked to
a04's), at the commits named; the layouts are a04's.

* Slice, ``signoff run --release`` at d1c61e9, 3 workers, 08:31 to 09:28
  UTC: SIGNOFF PASS, 29 checks passed, the three release faults of the
  slice (scan shift, clock slew, utilization) each caught. Lock is not
  applicable in a clone without the locked limits beside it, and levels
  has no hardened block at this level. The first release run of the
  slice, at e4ea9a3 beside the chain, had failed on the clock-slew fault:
  a release run's copies hold only ``report.json`` of each sign-off
  folder, so the fault's check found no extraction and exited 2. Commit
  d1c61e9 has it read the flow's extraction.
* Top, ``signoff run`` at f775492 (the a04 pending rows), 4 workers:
  slack and clocks OPEN, each
  under its a04 row, electrical and every other check reported by 10:16
  UTC passing (24 checks). DRC,
  levels, goals and record had not reported when this record was written,
  and their result is not recorded here.
* Top, ``signoff run --release`` at f775492, 4 workers: slack and clocks FAIL, as a
  release allows nothing open; 23 other checks reported by 10:16 UTC
  pass. DRC, mutants, levels, goals, the three release faults and record
  had not reported when this record was written. The top's release faults
  (four-state, flat timing, layout targets) were each caught in a copy of
  a04's build with ``--only faults`` and release turned off in a scratch
  configuration (3 of 3, 195 s).
* ``make handoff`` at 9aa6342: 95 files, 850.4 MB (45 of the slice, 45 of
  the top, 5 of the sensor), in 490 s; ``make handoff-fault`` names every
  damaged view (10 s). At e4ea9a3 the target had stopped on the top: its
  reports looked for the level's database in ``base``, and the top's is
  the ECO variant. Excerpts of the timing and IR reports:
  ``runs/excerpts/a04_handoff.txt``.
* The ECO stage then got a buffer at each slice input pin that its net
  reaches at over 256 ps, since the slices' models set no input limit.
  Its repair step on the a04 base (placement estimates, not routed) took
  the slice input pins over 320 ps from 11 to 0, with setup -25.0 ps and
  hold +20.0 ps at FF as before (be31d93). It has not been routed.
