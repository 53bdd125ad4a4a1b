.. ============================================================================
.. t07-top-clock-eco.rst : top clock tree and ECO trials after run a04
.. ============================================================================

===========================================================
t07 top clock tree and ECO trials after run a04
===========================================================

1. Why
======

Run a04 (runs/a04-clean-signoff.rst) left the top with three misses:
setup -51.5 ps at SS into ``u_response.e2_payload``, hold -8.0 ps at FF
on four scan inputs of the outstanding table, and port skew at every
corner. Each was read again from a04's sign-off reports and databases
before any change, with probe sessions on a04's databases (placement
estimates for the tree stage, the ECO's own extraction for the routed
base, sign-off's SPEF for the final layout; one corner a session):

- Hold. The failing path, ``u_ort.g_entry[98].data[4]`` to
  ``u_ort.g_entry[107].data[13]/SI`` (-8.0 ps at FF), is captured 104 ps
  after its launch. The capture clock passes ``clock_split_0``, a
  BUFx12f that the ECO's clock-slew step had hung below the leaf of
  ``delaybuf_38_clk``, so every load it took was one stage (31 ps at FF)
  later than before. The step was the cause, not the reroute's drift.
- Setup. a04's pending row said that the ECO's estimate for this path
  was -25.0 ps and that the reroute took 26.5 ps more. Read again, the
  -25.0 ps of the ECO's log belongs to clock-gate enables of
  ``u_east_in.g_beat``; the paths into ``e2_payload`` had been repaired to
  at least the 20 ps margin on placement estimates, so the routed paths
  came out about 71 ps below the estimate of the nets that the repair had
  changed. At SS the launch register ``u_east_in.header_index[2]`` is
  clocked 105 ps after the capture register (0.586 ns against 0.481 ns,
  50.7 ps of it given back by reconvergence), behind a leaf of 30 sinks
  whose BUFx24 takes 72.5 ps.
- Port skew. Sign-off's worst register, ``u_east_arb.capture_line[48]``,
  hangs on ``clksplit_clknet_leaf_90_clk_regs_split_4``, a copy that the
  tree stage's ``clock_net_split.tcl`` made of a leaf of 23 sinks spread
  over 173.6 um and hung on the leaf's own trunk net,
  ``clknet_4_13__leaf_clk_regs``. That trunk then ran to six copies over
  225 um, and the copy's input saw 290 ps of slew at SS. Two other
  trunks gave their leaves (``clkbuf_leaf_84_clk_regs``,
  ``clkbuf_leaf_82_clk_regs``) 218 to 222 ps. At TT and FF most of the
  registers over the limit are the west input's 250 write-data registers
  (``u_west_in.wdq_data``) on the data-head gate's tree, 56 to 67 ps
  after the mean: the gate hangs on ``clkbuf_leaf_4_clk``, whose input
  net, driven by ``wire31466`` (a buffer that the tree builder's
  ``-repair_clock_nets`` put into the ungated tree), spans 126 um and
  reached 167 ps of slew once routed.

The probes count a port register as a flip-flop on a path from an input
port or to an output port (5,571 registers); their mean and deviations
come close to sign-off's at FF (145 registers over in the probe, 141 in
sign-off) but not at SS, where sign-off's derates move the mean. They
rank causes; sign-off's figures stay the measure.

2. Changes
==========

Commit d77c248.

Tree stage, ``flow/mdc_top/clock_rehang.tcl`` (sourced by
``clock_join.tcl``):

- ``clock_rehang::merge`` gives each sink of a leaf that spans more than
  50 um to the nearest leaf of the same clock root whose driver arrives
  within 10 ps of its own leaf's driver, while that leaf stays within
  50 um and under 32 sinks. ``clock_net_split.tcl`` then cuts only what is
  left.
- ``clock_rehang::run`` moves each copy that the split made to the trunk
  net of the same root and arrival that reaches nearest to it.

ECO stage, ``flow/mdc_top/eco.tcl``:

- A slow clock leaf is split by a copy of its driver, driven from the
  driver's own input net, so that its far loads stay at the same depth.
  A leaf that a clock gate drives keeps the old buffer below the gate.
- Trunk nets whose buffers see over 120 ps at their inputs at SS are
  split the same way.
- Capture skew, on the routed wires and before any repair: each register
  that misses setup gets up to six BUFx2 (15 ps each at SS) ahead of its
  clock pin, aiming 45 ps past the limit, while the paths that it
  launches keep 50 ps. Registers of one leaf that want the same delay
  share a chain, four to a chain.
- Hold is repaired a second time after the second slew repair.

3. Trials
=========

Tree stage, from a04's placement (placement estimates, SS, probe
sessions):

======  =====================  ==============  ======================  =========================
Trial   Tree stage             Port registers  Clock-buffer inputs     Trunks over 100 ps
                               over 55.6 ps    over 100 ps             (worst)
======  =====================  ==============  ======================  =========================
a04     split only             6               47                      5 (203.3 ps)
d01     split, rehang          5               47                      4 (203.9 ps)
d02     merge, split, rehang   4               36                      5 (200.6 ps)
======  =====================  ==============  ======================  =========================

In d01, 20 copies moved (187 um of reach); the copy of leaf 90 that had
191.7 ps at its input at this stage left the list. In d02, 299 sinks of
283 wide leaves joined their neighbours; leaf 90 itself found no
neighbour with room and arrival, and was split as before.

Routed, d01 against a04 (the ECO's measures on the extracted base, 8
threads; port registers by the probe at SS):

======  =============  ==============  ============  ===========  ===========  =========================
Base    Setup SS (ps)  Hold FF (ps)    Slew pins SS  Clock pins   Port regs    Clock-buffer inputs
                                                     over 60 ps   over         over 100 ps
======  =============  ==============  ============  ===========  ===========  =========================
a04     -140.9 (157)   -40.5 (319)     59            6            115          68
d01     -118.0 (176)   -35.7 (404)     32            4            54           72
======  =============  ==============  ============  ===========  ===========  =========================

The ECO's repair step ran twice on a04's routed base with the changed
script (trial t07e, 4 threads, not routed). With the clock-gate enables
included in the capture skew, the first version delayed whole gated
branches and made setup worse (-108.0 ps); the step now takes flip-flops
only. The second version: trunk and leaf splits 8 (all by copies), capture
skew 476 buffers in 93 chains for 218 registers, failing endpoints at SS
157 before the step and 24 after it, then setup -25.0 ps (6 clock-gate
enables of ``u_east_in.g_beat``), hold +42.6 ps at SS and +20.0 ps at FF
on estimates.

4. The ECO of d77c248 on the d01 base (trial t07d)
==================================================

``make mdc_top-eco`` on d01's routed base with the ECO of d77c248, 6
threads (the clean run a05 ran beside it). The repair step split 9 clock
nets, all by copies of their drivers, gave 245 registers 532 BUFx2 in 102
chains, and ended on estimates at setup -24.2 ps at SS (clock-gate
enables), hold +38.9 ps at SS and +20.0 ps at FF. The reroute took
3,076 s. The measure step then stopped the stage, as it should, on a hold
figure worse than the base's ("hold_slow went from 3.932965 to
-35.391022"):

==========================  =============  ==============  =============
Extracted wires             Setup SS (ps)  Hold SS (ps)    Hold FF (ps)
==========================  =============  ==============  =============
d01 base                    -118.0 (176)   +3.9 (0)        -35.7 (404)
t07d, after the reroute     -65.5 (25)     -35.4 (18)      -70.5 (422)
==========================  =============  ==============  =============

Read with probe sessions on its database and extraction:

- Port skew: 101 port registers over 55.6 ps at SS and 92 at FF, of
  which 100 and 92 sit behind the capture skew's chains; every other port
  register, the west input's write data and the registers below the slow
  trunks of a04 included, is within the limit.
- Hold at FF: 296 endpoints from input ports, into port registers that the
  skew had delayed (worst ``west_wdata_data[222]`` into
  ``u_west_in.wdq_data[222]``, -70.0 ps, six BUFx2 on its clock); 50 into
  other delayed registers (worst -47.0 ps, ``u_east_in.input_header[19]``
  to ``header_queue[119]``, whose capture passes a trunk copy and a leaf
  that takes 89.2 ps once routed); 56 between registers on the tree.
- Setup at SS: 25 endpoints, the east read data from its ports into
  ``u_east_in.g_beat[*].data`` (worst -66.9 ps) and two clock-gate enables.

So the trunk splits cured the port skew of the tree itself, and the
capture skew must leave port registers alone; commit b7d4167 does so. The
estimates of the rerouted clock nets remain the weak point: the hold
repair's 20 ps margin on estimates became up to -47 ps between registers.

5. Clean run a05, stopped at the top's ECO
==========================================

``make signoff`` on a fresh clone of d77c248 with an empty home folder,
from 11:34 UTC on 2026-12-26, beside trial t07d:

=================  ======  =========  ==========================================
Step               Status  Time (s)   Result
=================  ======  =========  ==========================================
slice_layout       pass    2,110      RTL to GDS and the three views
signoff_slice      pass    3,510      SIGNOFF PASS, the figures of s07 again
top_layout         --      stopped    base routed; ECO stopped as it began
=================  ======  =========  ==========================================

The slice's sign-off: setup +48.2 ps at SS, hold +8.8 ps, clock slew
40.8 ps at TT, port skew 30.4 ps, IR drop 0.81%, die 18,111.9 um2, power
49.6 mW; every check passes or does not apply (lock, frozen, antenna,
rebuilt, levels, faults, record).

The top's tree stage made the same moves as trial d02 (299 sinks of 283
wide leaves merged, 274 copies, 13 copies re-hung); global route took
374 s and detailed route 2,399 s. Its routed base, on the ECO's own
extraction: setup -119.0 ps at SS (121 endpoints), hold -12.4 ps at SS (3)
and -31.2 ps at FF (266), 21 slew pins over at SS, 25 clock pins over
60 ps at SS or FF, 17 slice input pins over 320 ps.

The run was stopped at 13:18 as the ECO of d77c248 began: trial t07d had
shown that it skews port registers, and its measure step stops on the
hold that follows. No figure of the top comes from a05's own chain.

6. The ECO on a05's base, signed off (run a05e)
===============================================

A copy of a05's build (its routed base and its slice) took the ECO of
b7d4167 (port registers left out of the capture skew), stopped before
routing when its repair step showed the hold-margin mend taking setup
from -0.7 to -99.4 ps, and then the ECO of 93cdabb (delay cells only where
setup slack covers them, capture skew within the pin's hold room), on 8
threads. Its repair step ended on estimates at setup -25.2 ps at SS (12),
hold +46.6 ps at SS and +20.0 ps at FF; 467 BUFx2 in 91 chains for 189
registers. After the reroute, on its own extraction: setup -55.9 ps at SS
(19), hold +4.9 ps at SS and -41.4 ps at FF (373), 3 slew pins over at SS
and FF, 8 clock pins over 60 ps at SS or FF. The measure step refused the
database ("hold_fast went from -31.218334 to -41.443184"). To read all of
its figures it was promoted by hand (its SDC written in a session of its
own, the database copied to ``6_1_fill.odb``), given the flow's final
report and GDS, and signed off with ``signoff run signoff/mdc_top.toml
-j 8 --record --out build/signoff/mdc_top`` beside a scan-shift run (the figures that --record wrote stayed in that copy and are not in runs/signoff.csv). It
is not a product of the flow, and its figures go into no README target.

Sign-off of a05e (``runs/excerpts/a05e_signoff_top.txt``):

- slack fails: setup -55.9 ps at SS (19 endpoints), hold -15.7 ps at TT
  (14) and -42.2 ps at FF (396). The table read into
  ``u_response.e2_payload`` is at -5.2 ps (a04: -51.5 ps). The worst path,
  ``u_release.g_queue[3].head[1]`` to ``u_east_out.east_req_hdr[39]``,
  carries the mend's delay cell ``eco_hold_7`` at 123.9 ps at SS, where
  the mend had allowed 60 ps. The hold misses at FF are the west input's
  write data from its ports (``west_wdata_data[22]`` into
  ``wdq_data[22]``, -42.2 ps): the trunk copy ``clock_split_8`` of
  ``wire31466`` stood at its far loads' centre, drew its input over the
  trunk and took 123.7 ps at FF, so the data gate's registers came late.
- clocks fail: port skew 135.0 ps at SS (24 of 5,570 port registers),
  111.8 ps at TT (86), 96.6 ps at FF (99), worst ``wdq_data[16]``, behind
  the same copy; clock slew 63.8 ps at TT on 8 pins, at
  ``u_east_in.header_queue[120]``, whose chain's BUFx2 clocks four
  flip-flops.
- electrical fails: slew at the inputs of two slice-input buffers,
  ``eco_slice_in_5`` (627.9 ps at SS) and ``eco_slice_in_16``: placed on
  the slice pins, inside the slice, they were moved by the last
  legalization after the slew repair had judged their nets.
- drc, lvs, levels (the slice of a05 in place, signed off), goals, equiv,
  routing, parasitics, corners, power, ir, coverage, bench, rtl, gatesim,
  mutants, macros, constrained, exceptions, sdc, placement, crossings,
  structure, grid, design, size and rebuilt pass: SIGNOFF FAIL, 26 passed;
  failed slack, clocks and electrical; lock, frozen, antenna, faults and
  record not applicable. The sign-off took 3,193 s for its longest check
  (drc).
- Own checks on it: scan shift passes at both levels (21 top chains with
  27,743 flip-flops, 2,522 s of simulation; the slice's 4 chains). Flat
  timing (``make -k flat-timing``, both levels flat on sign-off's
  extractions) fails: SS func setup -55.9 ps (17 endpoints, the top's),
  hold +4.9 ps; SS shift passes; FF func setup +234.8 ps, hold -49.9 ps
  (778); FF shift hold -59.8 ps (1,234). Inside the slices setup is
  +19.2 ps (u_slice0) and +48.2 ps at SS and hold +9.8 ps at FF: the
  slice-input buffers of be31d93 removed a04's -34.1 ps on ``scan_in[0]``
  of u_slice0. The flat run's reference register, and so its port
  budgets, differ from sign-off's, which makes its hold at FF worse than
  sign-off's -42.2 ps.

Each of the four causes has a change, none yet run: e96e484 places a
driver's copy beside its driver, puts slice-input buffers 2 um outside
the slice's nearest edge and counts an HB4xp67 at 125 ps at SS; ba13fbf
gives each capture-skew chain two registers.

7. The ECO of e96e484 on a05's base (trial a05f)
================================================

``make mdc_top-eco`` with the ECO of e96e484 (copies beside their drivers,
slice-input buffers 2 um outside the slice, HB4xp67 counted at 125 ps at
SS; chains still of four) on another copy of a05's base, 6 threads, beside
a05e's sign-off and CI run c07; the reroute took about 50 minutes. On its
own extraction: setup -79.6 ps at SS (23), hold -10.3 ps at SS (1) and
-30.4 ps at FF (57), 6 slew pins at SS and 5 at FF, 9 clock pins over
60 ps at SS or FF. Against a05e the hold at FF went from -41.4 ps (373)
to -30.4 ps (57), and setup from -55.9 ps to -79.6 ps. The measure step
refused it ("electrical_fast went from 0 to 5"): the five pins over are
the inputs of slice-input buffers, now outside the slice but still at
329 to 562 ps at FF, so their placement was not the whole cause. This
database was not signed off; the setup paths were not read.
