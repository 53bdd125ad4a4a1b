.. ============================================================================
.. b02-slice-budget-set.rst : slice port budget set and its two sides
.. ============================================================================

==========================================
b02 to a17 slice port budget set and sides
==========================================

1. Runs
=======

Release 1.0 budgeted every slice port at 667 ps from the mean clock
arrival, and on a15's routed top four groups took more. The set is now
one entry per port group and mode in ``signoff/mdc_slice.budgets.toml``,
which sign-off includes, the slice's SDCs apply and ``make budget-check``
reads. The runs below derived it and tried it.

=====  ========  ====================================================  =====================================
Run    Commit    What ran                                              Result
=====  ========  ====================================================  =====================================
b02    2c950a0   ``make budget-check`` on copies of a15's sign-off     the set derived; FAIL on 8 slice-side
                 layouts and extraction, with the set of 9b904ca       minimum rows (a15's slice was built
                                                                       against 0 ps)
b03    2c950a0   ``make budget-check-fault`` on the same files         pass: slowed net exit 1, no port and
                                                                       cut report exit 2
b04    67fbd8b   flat timing of a15 with its port-group paths, and     sum over flat by more than 5 ps on
                 ``make budget-check`` beside it                       121 of 312 rows
a16    9b904ca   ``make slice-final`` and the slice's sign-off with    slice side: 4 misses under 10 ps
                 the set                                               (see section 3)
a17    5d97d68   the same with the lookup and fill minimums moved      see section 3
=====  ========  ====================================================  =====================================

2. Derivation
=============

Each group's top side is timed as a path on the routed top with the slice
as its Liberty model (``tests/budgets/side.tcl``): an input from the top
register's clock pin to the slice pin, an output from the slice pin to
the top register, with setup or hold. Both count against the slice's clock
pin plus the slice's mean register latency as its own SDC states it
(265.3 ps at SS and 156.2 ps at FF on a15's slice), with CRPR and without
clock uncertainty, which stays with the slice's side. The slice's side is
its own slack at the budget. On a15 (b02), the groups that the default of
667 ps and 0 ps did not serve were these, as the worst of the four
placements.

==================  ==========  ===========  ===========  ==========  ==========
Group, side         Top side    Slice room   Sum of two   Budget      Run
==================  ==========  ===========  ===========  ==========  ==========
lookup, max, SS     798.4 ps    831.4 ps     33.0 ps      815 ps      b02
writeback, max, SS  792.8 ps    815.5 ps     22.7 ps      805 ps      b02
fill, max, SS       742.6 ps    771.1 ps     28.5 ps      757 ps      b02
scan in, max, SS    767.5 ps    795.0 ps     27.5 ps      782 ps      b02
scan out, max, SS   700.5 ps    774.8 ps     74.3 ps      737 ps      b02
results, min, FF    47.0 ps     -62.5 ps     15.5 ps      -62 ps      b02
queue, min, FF      48.0 ps     -60.5 ps     12.5 ps      -62 ps      b02
fill, min, FF       3.8 ps      -15.8 ps     19.6 ps      -15 ps      b02
reset, min, FF      0.5 ps      -22.7 ps     23.2 ps      -20 ps      b02
==================  ==========  ===========  ===========  ==========  ==========

The room is the largest maximum or the smallest minimum delay that the
slice meets. The top's side of the lookup inputs differs most between the
placements: 513.8 and 421.3 ps at ``u_slice0`` and ``u_slice2`` against
798.4 and 768.1 ps at ``u_slice1`` and ``u_slice3``. On the output hold
rows the minimum budget asks the slice to hold its outputs for longer than
a15's slice did, which the rebuilt slice's hold repair is to give.

Functional sign-off times ``scan_in`` to each chain's first scan input
with ``scan_en`` held low (``scan_in[0]`` to ``u_input.entries[2][57]/SI``
on a15's slice), so the scan ports have a functional budget. Scan enable
and test mode are held by case analysis in both modes and have no path in
either, so they take the default.

3. Slice trials
===============

Trial a16 rebuilt the slice with the set of 9b904ca. Its slice side,
timed on the flow's own extraction, kept 10 ps or more on every row but
four.

==================  ================  ==============  =====================================
Group, side         Budget            Slice margin    Worst path
==================  ================  ==============  =====================================
lookup, min, FF     0 ps              0.5 ps          ``lkp_retry`` to ``input_lookup[4]``
lookup, min, FF     0 ps (shift)      -0.6 ps         the same
fill, max, SS       757 ps            4.2 ps          ``fill_data[49]`` to ``beat_data[49]``
fill, min, FF       -15 ps            1.8 ps          ``fill_buf[1]`` to ``beat_buf[1]``
==================  ================  ==============  =====================================

The lookup inputs lost their hold room because the setup repair to the
815 ps budget made their paths faster (a15's slice kept 16.5 ps at 0 ps).
The fill inputs lost setup to the hold buffers that the -15 ps minimum
asked for. Commit 5d97d68 therefore moves the lookup minimum to 15 ps,
where a15's top keeps 17.8 ps, and the fill minimum to -7 ps, where it
keeps 10.8 ps. Trial a17 rebuilt the slice with that set: its lookup,
fill and scan inputs still kept only 5.0 to 8.6 ps of hold at FF, and
the lookup, fill, scan, queue-pop and reset inputs -8.4 to 6.6 ps in
shift. Commit f78391c therefore repairs the slice's
hold 25 ps past zero, and trial a18 with it keeps 11.9 ps or more on
every minimum row but the fill inputs' (8.5 ps at FF, room -15.5 ps) and
46.8 ps or more on every maximum row. a18's sign-off passed 27 checks and
failed only the record, on the cell area that the hold margin adds
(3,250.9 against 3,036.9 um2), with setup +46.6 ps at SS and hold
+7.8 ps at FF.

4. Both sides against flat timing
=================================

The two margins of a group add up to its flat slack only where both
sides' worst paths run through the same pin and both levels see the same
clock. On a15 (b04) the sum is below flat on most setup rows, by up to
74 ps where the worst pins differ, but above it on the output hold rows,
by up to 61 ps in functional mode, and on the queue-pop input, by up to
51 ps at SS. The queue-pop case reads directly: flat timing puts the
popped register's clock 27 ps earlier than the slice's own analysis, and
its data 42 ps later. The slice's SDC drives its clock port with the
set's ``BUFx4_ASAP7_75t_R``, which places its registers about 28 ps later
than the top's clock buffer does (236.7 ps from the slice pin in flat
timing against 265.3 ps), and it drives the data inputs with the same
cell, while on the top the slow inputs arrive with far longer transitions.
Sign-off's port rule admits no driver stronger than drive 8, so the
clock reference cannot be made the top's. The comparison is reported by
the budget check and not judged; flat timing checks those paths.

5. Top trials on a16's slice
============================

Trial t16 laid out the top on a16's slice with the flow of 7d68d23 and
the global-route hook of 0931754, and t17 the same with the east input's
predecode and one-hot beat tail. The figures below are the hook's on
global-route parasitics and the ECO's measure of the routed base.

==========================================  ==================  ==================
Figure                                      t16                 t17
==========================================  ==================  ==================
setup at global route, before the repair    -87.7 ps (179)      -106.6 ps (332)
setup at global route, after the repair     -27.2 ps (6)        +2.6 ps (0)
routed base, setup SS                       -42.5 ps (10)       -49.6 ps (12)
routed base, hold FF                        -51.1 ps (981)      -31.7 ps (140)
routed base, port skew SS and FF            61.9 and 71.4 ps    69.0 and 62.0 ps
ECO round 1 repaired, setup SS              -41.8 ps (8)        +20.0 ps (0)
ECO round 1 legalized, setup SS             -42.5 ps (8)        +14.2 ps (0)
ECO round 1 legalized, hold FF              +17.9 ps            +10.7 ps
ECO round 1 legalized, port skew SS and FF  47.4 and 40.5 ps    52.8 and 39.9 ps
ECO round 1 routed, setup SS                not routed          -29.8 ps (7)
ECO round 1 routed, hold FF                 not routed          -9.1 ps (4)
ECO round 1 routed, port skew SS and FF     not routed          52.3 and 47.9 ps
==========================================  ==================  ==================

The ECO of this line could not repair t16's worst path, the east read
data valid into the enable of the beat clock gate ``g_beat[3]`` (-41.8 ps
after its setup repair), which t17's one-hot beat tail removes; t16's
ECO was stopped by hand after round 1's legalization. In t17 the routed
base still reads -49.6 ps, since the repair on global-route parasitics
does not see every route's detour, but the ECO's first round repairs it
to +20.0 ps and legalization then costs 5.8 ps, against about 30 ps in
release 1.0's first round. Routed, the round reads -29.8 ps at SS on 7
endpoints and -9.1 ps of hold at FF on 4 (a15's first round: -63.5 ps and
-1.6 ps), so routing still costs it 44 ps. t17's ECO was stopped by hand
in its second round.

.. figure:: t17-top-routed.png

   The routed base of trial t17: the four slices, the spine with the
   register files at its west end and the sensor with its halo at the
   centre.

The budget check on t16's routed base (its netlist written without the
physical cells, the ECO's extraction, a16's slice against the set of
5d97d68) keeps 10.8 ps or more on every maximum row on the top's side,
the scan outputs' being the least. It misses the output hold rows, by
11.4 ps on the results at SS, 41.0 ps on the queue outputs at SS and
49.0 ps on the writeback outputs at FF, since the top's flow repairs hold
only in its ECO.

6. Not run
==========

No slice trial has a top built on it through the ECO, so the budget check
has not run on a finished top of this set. The fill inputs' two sides
are within a few picoseconds of the 20 ps that both margins need, and the
fix at their cause, a copy of the response stage's fill registers next to
each slice, is not made.
