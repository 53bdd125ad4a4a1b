.. ============================================================================
.. a19-budget-closure.rst : closing both sides of the slice port budgets
.. ============================================================================

==============================================
p22 to a22 closing both sides of the budgets
==============================================

1. Runs
=======

=====  ========  ========================================================  =====================================
Run    Commit    What ran                                                  Result
=====  ========  ========================================================  =====================================
p22    95775cc   probe sessions on a18's slice: ``make slice-budgets`` on  fill inputs' hold read at each stage;
                 its sign-off, the fill inputs' hold paths at the tree     the tree stage's hold repair stops
                 stage and on the routed result, and a trial of            short (section 2)
                 ``port_hold.tcl`` on its tree stage
b05    95775cc   ``tests/budgets/run_budgets.sh both`` on t17's first ECO  FAIL on the rows of section 3
                 round (routed, the flow's extraction for both corners;
                 the slice of a16 from its flow's own files)
p23    2350057   probe sessions on the same database: ``budget_hold.tcl``  252 slice pins inside a 20 ps target,
                 measure and pads, and the slice clock pins' setup         none after 312 cells (section 3)
                 uncertainty
a19    2350057   ``make slice-final`` in a fresh clone with an empty       slice side worse than a18's on 7
                 home (2,025 s), then ``make signoff`` on 0edf02d in the   input rows (section 2); stopped by
                 same build                                                hand in the top's layout
a20    4cc3236   ``make signoff`` in a fresh clone with an empty home,     the top's tree stage stopped in
                 the slice's build copied from a18 (the slice's inputs     ``clock_join.tcl`` (section 4);
                 are a18's but for a comment and the top's RTL); the ECO   stopped by hand for a22
                 files of 4f11d1d pulled before its ECO
a21    ffad228   ``make slice-final`` on a copy of a18's build: the        slice side passes every row
                 global-route stage onward with ``fill_hold.tcl``          (section 2)
                 (1,617 s)
a22    859196d   ``make signoff`` in a fresh clone with an empty home,     see section 4
                 the slice's build copied from a21
b06    90800a3   ``tests/budgets/run_budgets.sh both`` on a22's first      FAIL on 4 groups' top side
                 routed ECO round (the flow's extraction for the top,      (section 4)
                 sign-off's for the slice)
b07    90800a3   the same on a22's second routed ECO round                 FAIL on 2 groups' top side
                                                                           (section 4)
=====  ========  ========================================================  =====================================

2. Fill inputs at the slice (p22)
=================================

On a18's sign-off the fill inputs kept 8.5 ps of their minimum budget
(-7 ps) at FF, the only slice-side row under 10 ps, with the worst path
``fill_data[169]`` to ``u_fill.beat_data[169]``. Read at each stage:

- In the hold check at FF the beat register's clock reaches
  ``u_fill.beat_data[169]`` at 176.7 ps, against 151.3 ps for the input's
  reference register (``u_writeback.buffer_data[278]``), 25.4 ps later;
  in the setup check at SS the register stands at 259.6 ps against the
  reference's 300.8 ps. Timed alone in the flow's final view, the two
  registers' clocks differ by 1.7 ps at both corners (149.2 and 150.9 ps
  at FF, 258.7 and 260.4 ps at SS). The SDC's 5% early and late derates
  on both clock paths, which common-path pessimism removal does not credit
  between a port's reference pin and a register, account for about 15 ps
  of each; the rest was not traced. Every input group pays it, and the
  fill data paths, a buffer and a hold cell from pin to register, have
  the least delay of their own to pay it from. With one HB4xp67 (138.5 ps
  at SS) already on each, they keep about 70 ps of setup at SS.
- The tree stage's hold repair (``repair_timing -hold``, margin 25 ps,
  setup margin 20 ps) ends with RSZ-0064 and leaves the fill data paths
  9 to 12 ps past zero on the tree stage's database, -2.7 to 0.1 ps when
  the SDC is read again on the built tree as the hook reads it.
- No later stage adds delay there: 8.5 ps on the routed result.

A first attempt at the cause, ``flow/mdc_slice/port_hold.tcl`` (2350057),
gave each fill endpoint still inside 25 ps after that repair one BUFx2
(about 13 ps at FF and 50 ps at SS) per pass, three passes, where 80 ps of
setup slack remained, and moved the fill minimum from -7 to -12 ps. Tried
on a18's tree stage with a 65 ps floor, it took the fill endpoints from
-7.7 ps to 19.2 ps or more with 468 cells. In a19's build it put 278 cells
on the tree stage (203 and 75 in two passes), but the global-route stage's
setup repair (margin 40 ps) then found 1,773 endpoints inside its margin,
the worst -18.3 ps at ``u_fill.beat_data[98]``, and ended at +18.1 ps by
resizing 337 cells, among them the fill paths' own hold cells (on
``fill_data[126]`` the first became a BUFx4 of the super-low threshold).
``make slice-budgets`` on a19's routed slice (the flow's extraction, which
gives a18's sign-off figures exactly on a18) read:

==========================  ========  ==============  ==============  ======
Row                         Budget    a18 margin      a19 margin      Run
==========================  ========  ==============  ==============  ======
fill, func, min, FF         -7 / -12  8.5 ps          2.6 ps          a19
fill, func, max, SS         757       52.1 ps         38.4 ps         a19
fill, shift, min, FF        -7 / -12  23.3 ps         -1.6 ps         a19
lookup, func, min, FF       15        20.7 ps         8.3 ps          a19
lookup, shift, min, FF      15        20.6 ps         1.0 ps          a19
scan in, func, min, FF      0         15.4 ps         10.0 ps         a19
scan in, shift, min, FF     0         15.3 ps         2.7 ps          a19
==========================  ========  ==============  ==============  ======

So the fill room at FF stayed where it was (-14.6 against -15.5 ps), the
fill data paths lost 32 ps of setup, and three other input groups lost 5 to
20 ps of hold in a slice that placed and routed differently. The attempt
was reverted (4cc3236); the main line's slice is a18's again.

Read as a whole path, the fill window is the flat path's: about 64 ps of
setup at SS (the top's 14 ps and the slice's 50 ps on a15 and a18) and
19 ps of hold at FF. Cells add about 3.3 ps at SS for each ps at FF, and
wire the same at both corners, so a shorter top wire gives no hold room,
and moving about 5 ps from setup to hold at FF would leave both totals over
20 ps. That needs a step that the global-route stage's setup repair does
not undo, or a reference for the fill inputs whose clock path shares
more of the beat registers' path, so that the derates cost less of the
window. The second attempt is the first of these.

A second attempt (ffad228, ``flow/mdc_slice/fill_hold.tcl``) puts the
cells on after the global-route stage's repairs, which are the last: one
BUFx2 on each fill endpoint inside 25 ps of hold on the global-route
parasitics that keeps 60 ps of setup, then incremental global routing,
legalization and new guides. In a21, built from a18's tree stage, it padded
72 endpoints, and ``make slice-budgets`` on the routed slice (the flow's
extraction) passes every row: the fill inputs keep 19.5 ps at FF (room
-26.5 ps, against a18's -15.5 ps), 58.8 ps at SS and 27.9 ps in shift,
and their maximum 54.3 ps at SS (``fill_valid`` into the beat clock gate,
52.1 ps in a18). The least slice-side margin is the writeback outputs'
13.4 ps at FF; no other row is under 15 ps. With the top's earliest fill
arrival of a15 (3.8 ps) the two sides leave 30.3 ps together.


3. The top's side at hold and at the fill maximum (b05, p23)
============================================================

The top repairs hold on the slice's Liberty model, whose clock-to-output
arcs leave the slice later than its minimum budgets say. On t17's first
routed ECO round (b05, the flow's own extraction standing in for
sign-off's) the top's side missed these rows:

==========================  ========  ===========  ===========  ==========
Group, side, corner         Budget    Top side     Slice side   Run
==========================  ========  ===========  ===========  ==========
queue outputs, min, SS      -62 ps    -42.5 ps     125.2 ps     b05
queue outputs, min, FF      -62 ps    -39.1 ps     50.1 ps      b05
writeback, min, FF          -30 ps    3.8 ps       10.6 ps      b05
status outputs, min, SS     -30 ps    -1.5 ps      139.7 ps     b05
status outputs, min, FF     -30 ps    -19.3 ps     53.3 ps      b05
fill inputs, max, SS        757 ps    -7.1 ps      4.2 ps       b05
scan inputs, max, SS        782 ps    7.3 ps       29.7 ps      b05
==========================  ========  ===========  ===========  ==========

The queue outputs' worst path is ``u_slice1/fwb_line[26]`` to
``u_backend.u_east_arb.capture_line[60]``: the east arbiter's capture
registers take the clock at 424.9 ps at FF, 104 ps after the slice's mean
register arrival (151.4 + 169.8 ps), so a path of 2.4 ps meets hold on the
model (+6.8 ps) only because the slice's own clock-to-output is 117 ps.

``flow/mdc_top/budget_hold.tcl`` measures each slice pin's top side at
hold at every corner that the ECO loads, from the slice clock pin's
earliest arrival plus the mean latency of the slice view's latency file,
and puts BUFx2 or HB4xp67 cells on the top's capture pins (outputs) or
ahead of the slice pin (inputs) where the side is inside 20 ps and setup
allows. On t17's round (p23) it found 252 pins inside the target (least
-70.0 ps), put 312 cells on 182 pins and left none inside (least 25.1 ps on
placement estimates), in about 200 s a measure. The ECO runs it after its
hold repairs, and a round counts as clean only with no pin inside. Its
measure is the budget check's less the 8 ps of hold uncertainty, which the
check leaves to the slice's side.

For the maximum rows the ECO's two setup repairs run with 30 ps more setup
uncertainty at the slices' clock pins (0edf02d; 50 ps since 0778e1c),
which time every slice input: on t17's round a fill pin's model slack read
24.6 ps, -5.4 ps with 30 ps and 24.6 ps again after.

4. a20 and a22
==============

a20's top stopped in its tree stage (722 s into the top's layout) with
``invalid command name "NULL"`` in ``flow/mdc_top/clock_join.tcl``: the
loop that removes the buffers which the clock gates' moves left without
load carried the nets from one pass to the next as handles, and one of them
had been destroyed later in the same pass, so the next pass read a stale
handle. Ordering the nets by name (7d68d23) had kept the handles. With the
slices of the earlier trials (t16, t17, d13, d14) no such chain arose; with
a18's, whose views give other latencies, it did. 859196d carries the nets by name and
skips a name whose net is gone.

a22 is ``make signoff`` of 859196d in a fresh clone with an empty home
folder, with a21's slice build copied in (the slice's inputs are the same
at both commits, so its layout step only writes the views again).

- The slice's sign-off passes 27 checks and fails only the record, on the
  cell area (3,256.1 against the recorded 3,036.9 um2): setup +46.3 ps at
  SS, hold +12.1 ps at FF (a18: +7.8 ps), port skew 50.4 ps, clock slew
  39.8 ps, IR drop 0.81%, 49.7 mW (3,464 s).
- The top's global-route stage reads -76.6 ps on 332 endpoints before its
  setup repair and +13.8 ps with none failing after it (t17: -106.6 to
  +2.6 ps). The routed base measures -34.8 ps at SS on 13 endpoints, hold
  -81.7 ps at FF on 199, port skew 132.4 ps at SS on two port registers,
  and 443 slice pins inside 10 ps on the top's side of the budgets (least
  -89.7 ps), by the ECO's measure.
- The ECO's first round stopped in its slew repair with EST-0104: the
  budget pads' nets had no parasitics after the read that came before
  them. 90800a3 reads them again after the pads, and the round was run
  again by hand in the same build, with the rest of ``make signoff``'s
  steps in their order. Its measures: setup repaired to +20.0 ps; hold at
  FF +20.0 ps after the hold repairs; the budget pads found 163 slice pins
  inside 20 ps (least -20.6 ps) after the hold repair and put 201 cells on
  109 pins, one pin without the setup slack; legalized at setup +19.5 ps,
  hold +19.2 ps at FF, port skew 45.5 and 46.6 ps at SS and FF.
- Routed, the first round measures setup -15.9 ps at SS on 2 endpoints,
  hold -14.5 ps at FF on 101, port skew 75.4 and 78.5 ps at SS and FF on
  two port registers, and 82 slice pins inside 10 ps on the top's side
  (least -40.8 ps): routing took 35 ps of setup, 34 ps of hold and 20 ps
  of the pads' margin from the legalized figures.
- The budget check's script on that round (b06, the flow's extraction
  standing in for sign-off's on the top) passes the fill inputs on both
  sides (maximum: top 20.3 ps, slice 54.3 ps; minimum at FF: top 12.2 ps,
  slice 19.5 ps), and every slice-side row. It fails these top-side rows:

  ===========================  ========  ==========  ===========  ======
  Group, side, corner          Budget    Top side    Slice side   Run
  ===========================  ========  ==========  ===========  ======
  queue outputs, min, SS       -62 ps    -10.3 ps    125.4 ps     b06
  queue outputs, min, FF       -62 ps    -27.6 ps    43.1 ps      b06
  writeback, min, FF           -30 ps    -7.2 ps     13.4 ps      b06
  reset input, min, SS         -20 ps    6.5 ps      91.4 ps      b06
  scan inputs, max, SS         782 ps    2.8 ps      46.2 ps      b06
  ===========================  ========  ==========  ===========  ======

  The queue outputs' worst path is ``u_slice0/fwb_valid`` into
  ``u_backend.u_east_arb.capture_valid[0]``. The reset input's row was
  not seen by the ECO: its measure took the slice's mean latency from the
  view latency file, the late arrivals without the clock driver (253.3 ps
  at SS on a21's slice), where the budget check takes the SDC's own mean
  (278.0 ps), so at SS it read the inputs' top side about 25 ps better.
  0778e1c writes the SDC's mean beside the views for the ECO (162.5 and
  278.0 ps, the check's figures), and raises the setup repairs' extra
  uncertainty at the slice clock pins from 30 to 50 ps for the scan and
  fill inputs' maximum. Neither change was in a22's ECO.

- The second round's budget pads found 15 slice pins inside 20 ps (least
  2.4 ps) and put 10 cells on 9 pins; legalized at setup +20.3 ps, hold
  +11.1 ps at FF, port skew 41.8 and 30.2 ps. Routed, it measures setup
  -1.4 ps at SS on 2 endpoints, hold -9.9 ps at FF on 67, port skew 41.5
  and 33.5 ps, and no slice pin inside 10 ps (least 24.4 ps). The budget
  check's script on it (b07) passes every slice-side row and every
  top-side row but two: the reset input's minimum at SS (7.5 ps in func,
  3.8 ps in shift) and the scan inputs' maximum (1.8 ps), the two that
  0778e1c addresses. The queue, writeback and status outputs, which b06
  missed, keep 10 ps or more; the least top-side minimum elsewhere is the
  reset input's 11.5 ps at FF and the fill inputs' 12.5 ps at FF, the
  least slice side the writeback outputs' 13.4 ps at FF.
- The third round's budget pads put 3 cells on 3 pins (least 14.7 ps
  before); legalized at setup +20.8 ps, hold +16.2 ps at FF. Routed, it
  measures setup +9.9 ps at SS with no failing endpoint, hold +46.4 ps at
  SS and +13.2 ps at FF, port skew 42.3 ps, and two clock pins over the
  ECO's 60 ps slew aim, so a fourth round began; a22 was stopped in it,
  before the top's sign-off.

.. image:: a22-top-eco1-budget-cells.png
   :width: 100%

a22's first ECO round, routed (``6_0_eco_filled.odb``, drawn by
``flow/common/layout_picture.py``): the four slices (blue), the spine with
the register files at its west end and the sensor with its halo at the
centre. Red marks the round's 201 budget cells. They stand ahead of the
top's capture registers of the slices' outputs: results and installs in
the dispatch stage (``arrive_entry``, ``arrive_pend``, ``install_pend``)
and the release stage, status in the flush stage, queue lines in the east
arbiter and writeback data in the east output stage.

