.. ============================================================================
.. a25-slice-port-timing.rst : the slice's slew, port skew and budget misses
.. ============================================================================

===========================================================
a25 and a26 The slice's slew, port skew and budget misses
===========================================================

This record follows ``runs/a24-credit-region-writeback.rst``. Run a24's
slice missed two slew limits; their fixes went into run a25, whose slice
then missed setup on four fill inputs and the port skew limit on one
register; the fixes of those went into run a26. The bench gained a credit
audit, and the reference model one correction.

1. a24's slew misses, at cause (probe p30)
==========================================

Probe p30 read a24's slice databases (07f8b77) without changing them
(``runs/excerpts/p30_slice_slew_clock.txt``).

=================  =====================================  =====================================
Miss               Cause                                  Fix (6706684)
=================  =====================================  =====================================
``_24885_/C``,     A NAND2x1 at x 155.4 um drives its     ``flow/mdc_slice/global_route_post.tcl``
357.3 ps at SS     only load at x 105.8 um. The stage's   repairs slew once more on the stage's
(limit 320 ps)     slew repair runs before its setup      final wires, ahead of the fill
                   repair, whose reroutes left 33 nets    inputs' delay cells; on a24's database
                   over the 50% aim; this one read        this buffers 33 nets (40 cells)
                   270 ps on the final global-route
                   wires, and the router's detour over
                   M6 took it to 357 ps
``buffer_data``    A leaf group of two registers, 39 um   ``clock_net_split::run`` cuts a group
``[251]`` clock    apart on either side of data macro     further while its centre lies on a
pin, 76.9 ps at    3, had its centre on the macro; the    macro (argument ``avoid_macros``,
TT (limit 60 ps)   legalizer put its buffer west of it,   used by the slice); on a24's tree
                   37.5 um from the east register         this cuts 5 nets with 8 buffers
=================  =====================================  =====================================

The slice's thread count went from 6 to 12 in the same commit.

2. Run a25
==========

Run a25 is ``make signoff`` of 6706684 in a fresh clone, with an empty
``build/`` and an empty home folder, started at 03:53 UTC. The session's
end stopped it at about 09:12 UTC, in the slice's sign-off and in the
top's second ECO round.

Slice layout: 3,571 s. The tree stage added 30 clock buffers to wide
leaves (a24: 22). The global-route stage's first slew repair found 566
violations and inserted 1,071 buffers; the new one after its setup repair
found 35 and inserted 37 buffers in 32 nets. The flow's final report
read +18.5 ps of setup and no slew violation.

Slice sign-off (``signoff run signoff/mdc_slice.toml -j 4``, beside the
top's layout; ``runs/excerpts/a25_signoff_slice.txt``): 16 checks
passed, ``electrical`` among them (13 of 13, so a24's slew miss is gone)
and the clock-slew items of ``clocks``, and two failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 6665 s
           fail setup/func/SS: -0.002552 ns (at least 0), fill_data[103] to u_fill.beat_data[103]$_DFF_P_/D; 4 of 7147 endpoints miss, by 0.005361 ns in all
   FAIL  clocks       7 of 10 items passed, 12918 s
           fail port_skew/func/SS/clk: 0.068804 ns (at most 0.05555), u_writeback.buffer_data[66]$_DFF_P_/CLK at 0.3742, mean 0.3054; 1 of 645 port registers over

The port skew also failed at TT (65.8 ps) and FF (63.8 ps). ``bench``,
``coverage``, ``mutants``, ``power``, ``drc`` and the checks after them
had not reported when the run stopped, so a25's slice has no verdict.

Top, on a25's slice (``runs/excerpts/a25_top_eco.txt``): the
global-route stage's setup repair went from -120.0 to +19.1 ps with no
overflow. The ECO's measure of the routed base: setup -28.8 ps at SS (27
endpoints), hold -54.6 ps at FF (69), 18 slew misses at SS, port skew
71.7 and 57.6 ps. Round 1 repaired it to +13.0 ps of setup and +16.3 ps
of hold at FF after legalization, and read -55.0 ps at SS (41), -15.7 ps
at FF (21) and 10 slew misses once routed. Round 2 was at +19.5 ps of
setup and +7.3 ps of hold at FF before routing when the run stopped. As
a25's slice changes, the top is laid out again on the next slice.

3. a25's slice misses, at cause (probe p31)
===========================================

Probe p31 read a25's routed slice in OpenROAD sessions with sign-off's
libraries and extraction, and the slice SDC read again with the tree
built (``runs/excerpts/p31_slice_reference_trunk.txt``). The flow's own
extraction (``6_final.spef``) gives the same setup figures as sign-off's
(-2.55 ps on ``fill_data[103]``, probe p32).

Setup on the fill inputs. The port budgets count from the mean clock
arrival at the slice's registers. The slice SDC names as reference the
register nearest that mean when the tree stage reads it, on estimated
wires, and the later stages keep that register in their SDC; sign-off
chooses again on the routed slice. a25's flow kept
``u_state.dirty[56][2]``, which on the routed slice is clocked 19.4 ps
before the mean of 305.4 ps at SS (a24: 9.6 ps). The flow therefore read
every input path 19 ps better than sign-off: ``fill_data[103]`` met setup
by 18.5 ps in the flow's final report and missed by 2.6 ps at sign-off,
with the same arrival and required times apart from the reference. Its
data path carries four hold cells (123 ps of them in one HB4xp67 from
the tree stage) and the fill inputs' delay cell, added where the flow saw
60 ps of setup. The same reference sets output hold: a writeback output
kept 0.0 ps of hold at FF at sign-off. Global-route estimates put the same
register 12.1 ps after the mean, so they cannot tell the distance either.

Port skew. ``u_writeback.buffer_data[66]`` and the 269 other registers of
the writeback buffer's east leaves are clocked about 65 ps after the
mean. The tree builder drove the 13 leaves east of data macros 2 and 3
from one trunk buffer west of them (net
``clknet_1_1_0_u_writeback.buffer_clock``: 16 loads over 163 um, 62 fF),
with the copies of the split leaves on the same net; the far leaves see
203 ps of slew and 59.8 ps of wire at SS. a24's tree had the same net
(56.8 fF, 357 ps on that register, port skew 42.9 ps); a25's extra split
copies at its far end made it 17 ps later.

4. Fixes (3bf0278)
==================

* ``clock_net_split::trunks`` (``flow/common/clock_net_split.tcl``) cuts
  every trunk net of the tree over 80 um (half perimeter) at the widest
  gap between its loads, and gives each group past the first a copy of
  the trunk buffer at its centre, driven from the same net, so every leaf
  keeps its depth. The slice's clock join calls it after the leaf split.
  On a25's tree it cuts five nets: the writeback buffer's two and three of
  the ungated registers' (101 to 153 um).
* The global-route stage sets the port budgets again on the same
  reference register, 20 ps tighter on both sides (``apply_port_budgets``
  takes an optional shift), and repairs setup and hold once more before
  the fill inputs' delay cells. OpenSTA cannot move a delay to another
  reference pin, so the register stays. The margin covers a24's 9.6 ps
  and a25's 19.4 ps. The stage's SDC, and so the flow's final report,
  carries the tighter budgets; sign-off reads the budgets as set.

5. Run a26
==========

Run a26 is ``make signoff`` of 3bf0278 in a fresh clone, with an empty
``build/`` and an empty home folder, started at 16:16 UTC.

Slice layout: 3,860 s. The tree stage added 30 clock buffers to wide
leaves and 7 to wide trunks (five nets cut, as on a25's tree). The
global-route stage's first slew repair inserted 1,116 buffers in 526
nets, the second 35 in 30; with the budgets 20 ps tighter, its last setup
and hold repair found 1,166 endpoints inside the setup margin and 370
inside the hold margin, and inserted 70 buffers, resized 293 cells and
cloned 38; the fill inputs' delay cells went on 89 of 256 endpoints
inside 25 ps of hold (167 lacked 60 ps of setup). Detailed routing ended
with no violation.

The picture is a26's routed slice (``runs/a26-slice-routed.png``,
written by ``flow/common/layout_picture.py``): flops orange, other cells
green, the clock tree's buffers blue, the SRAM macros lilac and the 37
copies of clock buffers that the tree stage's splits added in red. The
column east of data macros 2 and 3 holds the writeback buffer's east
registers, which now have their own trunk copy.

.. image:: a26-slice-routed.png

Probe p32 read the routed slice with the flow's extraction and the SDC
read again, as sign-off reads it (``runs/excerpts/p32_slice_routed_reference.txt``).
The registers' clock latency at SS spans 253.4 to 309.6 ps around a mean
of 289.7 ps (a25: 261.5 to 376.9 ps around 305.4 ps). Setup at SS is
+19.3 ps (the writeback output ``wb_data[7]``; fill inputs +45.6 ps),
hold at FF +14.4 ps (lookup inputs; outputs +29.3 ps).

Sign-off. a26's own slice sign-off from its checkout of 3bf0278 passed
``lock``, ``placement``, ``grid``, ``size``, ``structure``, ``design``,
``equiv``, ``lvs``, ``parasitics``, ``electrical``, ``slack`` (36 of 36)
and ``corners``, and was stopped at 1,335 s, while its bench build ran:
that bench was the one whose build had not ended within sign-off's hour
in run b29 (section 6). The checkout of a26 then moved to 6233931, which
changes only the bench, and ``signoff run`` with ``make record``'s checks
and ``--record`` passed all eight (bench 14 of 14, slack 36 of 36,
routing 6 of 6, power 3 of 3) and wrote the slice's figures:

.. code-block:: text

   synth_cells=19160 cell_area_um2=3320.9 wire_length_um=2.2803e+05 power_mw=49.42
   setup_slack_ns=0.019312 hold_slack_ns=0.014404 timed_endpoints=14934 exceptions=4

They are committed in ab7a66b (``runs/signoff.csv``; a23's slice: setup
+46.3 ps, hold +12.1 ps, 3,256.1 um2). The slice's full sign-off of
ab7a66b on a26's build (``signoff run signoff/mdc_slice.toml -j 4``,
into the build's sign-off folder of the slice, which the top's sign-off
reads) ran from 17:55 UTC for 1,764 s
(``runs/excerpts/a26_signoff_slice.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed, 1196 s
   PASS  bench        14 of 14 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1764 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mdc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared (2 of 2) and the record (20 of 20). So the slice
of 07f8b77's RTL is signed off, on a26's layout of 3bf0278 at commit
ab7a66b.

Top: the top's layout on a26's slice started at 17:21 UTC
(``runs/excerpts/a26_top_eco.txt``). The global-route stage's setup
repair went from -92.2 to +16.0 ps, and detailed routing ended with no
violation at about 19:30. The picture is the routed base
(``runs/a26-top-routed-base.png``): the four slices, lilac, above and
below the spine, the register files at its west end and the sensor with
its halo at its centre; the dense blue field in the east half is the
outstanding table's gated clocks.

.. image:: a26-top-routed-base.png

The ECO's own measure, against a25's on a25's slice:

======  ===========  ===========  ============  ==========
Run     Setup, SS    Hold, FF     Port skew     Electrical
        (ps)         (ps)         SS / FF (ps)  SS / FF
======  ===========  ===========  ============  ==========
a25b    -28.8 (27)   -54.6 (69)   71.7/57.6     18 / 0
a26b    -52.2 (33)   -37.1 (127)  79.1/66.4     34 / 0
a26e1   +17.9 (0)    +16.2 (0)    52.7/43.4     0 / 0
a26r    -44.2 (17)   +8.9 (0)     62.9/52.9     1 / 1
======  ===========  ===========  ============  ==========

a26b is the routed base, a26e1 the first round after legalization and
a26r the same round routed; the slew repair that starts the second
round takes it to -3.7 ps at SS on 3 endpoints. Routing the round cost
62 ps of setup, as in a25 (+13.0 to -55.0 ps); the second round was
running when this record was written. The base reads 23 ps worse than a25's at SS; its slew repair
alone takes it to -30.7 ps (17 endpoints). The top's sign-off, scan
shift, four-state check, flat timing, budget check and targets of
``make signoff`` follow the ECO rounds in the same run.

6. Bench
========

Credit audit (6b66855). At idle the partner holds back its credit
returns on one send channel while the block is given more transfers than
it holds credits for; exactly the partner's count must leave before the
block stops, and the rest must complete once the returns resume. It runs
on ``west_rsp``, ``west_rdata``, ``east_req`` and ``east_wdata`` after
every test of a run, between the steps of the credits test, after each
reset segment of the reset test and once in the sensor test, with counts
1, 2, 5, 8, 32 and 63. In trial tb29 (Verilator) all 12 top runs pass on
the unchanged RTL with seeds 1 to 5; with a copy of the RTL that drops
one credit return on a channel, all 12 runs fail on each of the four
channels, where the bench before the audit passed all 48. Its weaknesses:
it cannot see traffic that a reset cuts, its count-1 audits only show
that the check works, and the capture run does not audit before its
mid-run reset.

Reference model (1d09e3b). The Interface Specification, section 5,
answers a write to ``ID``, ``STATUS`` or ``SENSOR`` with status 1; the
model expected 0, and no bench run wrote those registers. The config test
now writes all ones to each and reads ``ID`` and ``STATUS`` back. Trial
tb30 (``+test=config``, seed 1): 3 errors with the model before the fix,
a pass with it.

Bench builds. Sign-off builds the bench with Verilator at -O1 (``make
-j 2``) and waits an hour. Run b29, ``signoff run --only
lock,design,bench`` of the top at 1d09e3b on the loaded machine, ended
in ERROR: make had not finished after 60 minutes. With every test called
from one process, Verilator made that process one C++ function of
235,167 lines (17.5 MB; 16.6 MB before the credit audit). In 6233931
each test waits in a process of its own for its name, the largest
function has 50,106 lines, and the build with sign-off's commands ends in
175 s (trial tb31). In tb31 the 12 runs of the top's bench pass (seed 1),
``+test=smoke,bogus`` fails on the unknown name, and with tb29's faulty
RTL ``+test=smoke`` fails on each of the four channels. Run b30, the same
sign-off command at 6233931: the top's bench passes 16 of 16 items in
208 s, with the workload figures of before (1000 headers and beats per
kcycle each way, hit latency 7, response latency 5), and the slice's 14 of
14 in 201 s (``runs/excerpts/b29_b30_bench.txt``).

7. What was not run
===================

* The top's layout on a26's slice, its ECO rounds and sign-off, the scan
  shift, the four-state check, flat timing, the budget check and its
  fault, flat timing's fault, the layout targets and their faults.
* A CI run of the head (the landing's CI runs it).
* A slice ECO on the routed database that chooses the budget reference
  on the routed slice; the global-route stage's 20 ps margin stands in.
