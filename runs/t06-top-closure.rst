.. ============================================================================
.. t06-top-closure.rst : top closure run t06 and its placement trials
.. ============================================================================

===================================================
t06 top closure run and its placement trials
===================================================

1. Why
======

Run t05 ended in SIGNOFF OPEN on slack, clocks and electrical
(runs/t05-top-tree-trials.rst, section 4), and flat timing f03 failed. The
misses were read from t05's sign-off report and databases, one class at a
time:

- Setup, -286.1 ps at SS on 606 endpoints: the outstanding table's 128:1
  read started behind the east input's empty-queue mux
  (``u_east_in.header_empty``), so the table index was not a register.
- Slew on the test-mode tree, 262 pins over the limit at SS, up to 735.6
  ps at FF: one BUFx24 (``load_slew29142``) drove 124 of the outstanding
  table's gate SE pins within 30 x 22 um. The placement estimate priced the
  net at 141 ps at SS, global route at 473 ps, and the routed net (237 um
  of M2 and M3, 648 vias, 17.9 kOhm) at 691 ps. Every SDC holds the test
  ports by case analysis, so no repair after the tree stage priced it.
- The slices' registers arrived 66 to 83 ps before the top's (f03), since
  each slice pin was balanced against the view's longest clock tree path
  (295.0 ps at SS) and not against the registers' mean (250.6 ps).
- Congestion south-east of the sensor. The picture of t05 showed tiles at
  up to 146% of capacity; that figure was an error of the picture's own
  tool (section 3), and the same guides on tiles aligned to the router's
  cells read at most 94.0%. The block over the outstanding table is the
  densest of the spine, and its clock leaves and test nets were routed
  long there (one leaf of 10 flops within 33 x 13 um had 6.6 kOhm).

2. RTL changes
==============

Both changes are recorded with their checks in runs/r01-rtl-freeze.rst,
section 4. 7dfc08d gives the table index of the east input's head its own
register (proved equal to the index bits of ``header`` in every cycle).
The tree stage of trial A then showed -95.5 ps at SS from
``u_east_arb.adding`` through the candidate load and the grant into the
address operand; db31de0 takes the load condition and the grant off the
operand's enable (bounded check against the frozen RTL). Bench, coverage
and mutants pass on both.

3. Placement trials
===================

Each trial ran the top's placement from the floorplan of 7dfc08d with 4
threads, and the promising ones the tree stage and global route. Tree-stage
figures are one corner a session with placement parasitics
(``flow/common/stage_timing.tcl``).

=====  ============================================  ===========  ===========  ========================
Trial  Change                                        Placed WNS   Tree stage   Global route
                                                     (ps)         SS setup
=====  ============================================  ===========  ===========  ========================
A      none (density 0.65)                           -84.4        -95.5        over 24 extra iterations,
                                                                               stopped
B      regions for the table, east input and E4      -13.4        not run      over 33 extra iterations
       halves (removed before legalization)                                    (estimate), stopped
C      padding of 6 sites on the table's cells        -84.4        not run      not run
D      density 0.50                                  +1.1         -6.5         0 overflow, 10 iterations
E      partial blockage (40%) over the table's band  not run      not run      not run
=====  ============================================  ===========  ===========  ========================

Regions are the way the layout review asked for, and they failed in the
placer of this OpenROAD (26Q2). The global placer takes a region's free
area net of every fixed cell of the core (1,168 um2 for each region), so
the two 826 um2 regions for the E4 halves read -12.3% utilization and the
run diverged (GPL-0307). With larger E4 regions it converged, but the
table's region packed its cells into its west half, and the detailed
placer, given the regions, ran 17 CPU minutes without an end. With the
regions removed after global placement, the global router could not clear
the overflow. Padding set in the global-placement hook changed nothing
(C reproduced A to the last digit): the placer does not read per-instance
padding, and the setting does not reach the detailed-placement session.
The partial blockage of E emptied its area completely, so the placer takes
it as a full blockage.

The spine holds its cells at about 36% of its rows. At 0.65 the placer
packed the table into one band south-east of the sensor; at 0.50 it spread
the spine's logic over its whole length (picture of t06 below), and
global routing converged. Density 0.50 is in the flow from 825ae03.

The picture tool ``guide_usage.py`` counted guide crossings on 4.32 um
tiles, while the global router's cells are 0.57 um. A guide one cell wide
that straddles a tile edge then counted as a crossing: t05's guides read
145.6% so, and 94.0% on tiles of eight router cells (878e271). Every
congestion figure from here on is on aligned tiles.

4. Run t06 to global route
==========================

Run t06 is the top at 825ae03 (both RTL changes, density 0.50, the test
tree of ``flow/mdc_top/test_tree.tcl``, the slices fed to their register
mean), 8 threads, with the views of s07 in place.

========================================  ==========  ==========
Figure                                    t05         t06
========================================  ==========  ==========
placement WNS after repair (ps)           see t05     -0.3
tree stage, setup at SS (ps)              -12.6       -8.4
tree stage, hold at FF (ps)               +14.9       +14.8
tree stage, clock pins over 60 ps (SS)    0           0
tree stage, flops beyond 55.5 ps (SS)     0           24
global route overflow                     0           0
global route extra iterations             22          9
densest spine tile (aligned)              94.0%       99.6% (M4)
spine tiles over 90% (aligned)            7           3
test_mode pins over 320 ps at GRT (SS)    78          0
========================================  ==========  ==========

The t05 tree-stage figures are trial t05e's (runs/t05-top-tree-trials.rst).
The test-mode figures at global route are the hook's own report
(``FLW-0995``); t05's are from a probe of its global-route database with
the same parasitics. The densest tile of t06 lies at x 282.7 um, y 95.8 to
109.4 um, on M4, over the table's clock gates and their split leaves.

.. image:: t06-top-grt.png

The picture shows t06 after global routing: flops orange, logic green,
clock cells blue, tiles over 90% magenta.

5. Run t06 routed and signed off
================================

Detailed routing took 39 min 33 s on 8 threads (t05: 48 min 41 s) and ended
with 0 violations; its iterations read 40,850, 8,835 and 6,658 markers
against t05's 44,723, 11,404 and 9,151. The top was then signed off with
the slice of s07 in place (``signoff run signoff/mdc_top.toml -j 8
--record``), after the slice had been signed off again in this checkout
(run s07b, below).

These are the sign-off figures of t06 against those of t05.

==========================================  ===========================  ===========================
Item                                        t05                          t06
==========================================  ===========================  ===========================
setup, func SS                              -286.1 ps, 606 endpoints     -169.4 ps, 263 endpoints
hold, func SS / TT / FF                     -17.8 / -21.5 / -41.1 ps     -11.1 / -12.2 / -31.2 ps
hold endpoints at FF                        432                          202
hold, shift FF                              see t05 record               -39.2 ps, 203 endpoints
slew over 320 ps, SS / TT / FF (pins)       262 / 130 / 131              23 / 1 / 1
test-mode gate SE pins over the limit       262 at SS                    0
clock-pin slew at TT                        254.1 ps, 45 pins            100.3 ps, 20 pins
port skew at SS                             59.7 ps, 29 registers        passes (row removed)
equivalence, LVS, routing, DRC, IR, power   pass                         pass
IR drop VDD / VSS, power at TT              1.77% / 1.58%, 244.1 mW      1.77% / 1.58%, 245.3 mW
==========================================  ===========================  ===========================

The full run started while the slice's run s07b was still going, so its
levels check found no finished slice run and its power counted the slices
without theirs (46.8 mW). A run of levels, power and IR alone after s07b
(own folder) passed all three, with 245.3 mW and the drop above; its power
figure is the one in runs/signoff.csv. The excerpt of both runs is
runs/excerpts/t06_signoff.txt.

The new worst setup path starts at ``u_east_out.wb_pull[2]``, the select of
the merge of the west slices' writeback beats, and ends at
``u_east_out.west_beat_inverted[35]``. The merge stage sits west of the
sensor, as planned for the response path round it, but its select register
sits with the rest of the east output at the east end. The select crosses
about 230 um and fans out to 256 multiplexers through a chain of 13
buffers (640 ps), and the multiplexer output needs four more wire buffers
(270 ps) to reach its register:

.. code-block:: text

   0.6170 ^ u_backend.u_east_out.wb_pull[2]$_SDFF_PN0_/CLK
   0.7063 ^ u_backend.u_east_out.wb_pull[2]$_SDFF_PN0_/QN
   1.3435 ^ wire30539/Y (BUFx3_ASAP7_75t_R)       after 13 buffers
   1.4436 ^ _45661_/Y (OA222x2_ASAP7_75t_R)
   1.7091 ^ wire21614/Y (BUFx6f_ASAP7_75t_R)      after 4 buffers
   1.7149 ^ u_backend.u_east_out.west_beat_inverted[35]$_DFF_P_/D
  -0.1694   slack (VIOLATED)

The tree stage priced this path at -8.4 ps with placement parasitics. The
fix at its cause is a copy of the select registers beside the west merge,
kept apart from the originals in synthesis: commit 445d7aa, with its proof
and bench run, not yet through a layout run. The hold misses are on input ports (``east_rdata_data`` into the
east input's beat queue), on the west slices' writeback beats into the same
merge stage, and in shift mode on ``rst_n`` into the reset synchronizer.
The 23 slew pins at SS are on a port's input buffer (``input793``, 491.6
ps) and a hold buffer's net (``hold32634``, 485.3 ps); the one at TT and FF
is ``u_east_arb.capture_buf[2]/D`` (342.3 ps). The worst clock pin,
``u_hazard.line[64]/CLK`` at 100.3 ps, lies outside the outstanding table.

.. image:: t06-top-routed.png

The picture shows t06 routed, with the tiles over 90% from its global route
in magenta and the cells of the worst setup path in red.

Run s07b is the slice database of s07, unchanged, signed off again in this
checkout with the locked die-area goal: SIGNOFF PASS, 28 checks, die area
18,111.9 um2 against the goal of at most 18,112 um2, setup +48.2 ps at SS,
hold +8.8 ps at FF, clock slew 40.8 ps at TT, port skew 30.4 ps at FF, IR
drop 0.76% and 0.81%, DRC 0 (13,908 stock markers), mutants 30 of 30 and 20
of 20.

6. Flat timing f04
==================

Flat timing of t06 with s07, on sign-off's extraction of both levels
(``make flat-timing``). The slices' own register latency now feeds the
balance, and their registers came 9 to 42 ps before the top's mean at SS
(f03: 66 to 83 ps):

========  ========  =========================  =========================
Corner    Mode      Setup                      Hold
========  ========  =========================  =========================
SS        func      -169.4 ps (264)            -18.8 ps (20)
SS        shift     +6,947 ps                  -33.5 ps (23)
FF        func      +194.1 ps                  -38.5 ps (339)
FF        shift     +7,382 ps                  -52.2 ps (365)
========  ========  =========================  =========================

=========  ==============  ==============  ==============
Registers  SS mean (ps)    FF mean (ps)    from the top's
                                           mean at SS
=========  ==============  ==============  ==============
top        523.0           339.2
u_slice0   481.0           302.5           -42.0
u_slice1   497.5           309.9           -25.5
u_slice2   496.1           309.0           -26.9
u_slice3   513.6           325.5           -9.4
=========  ==============  ==============  ==============

Inside the slices hold stays at +9.8 ps at FF and setup at +48.2 ps at SS;
u_slice0 reads -79.9 ps of setup on paths from the top into it. The tree
stage fed u_slice0's pin 18 ps before its target (273 ps for 291), and the
routed tree added the rest.

7. Own checks k04
=================

The own checks ran on t06 with s07 in place (``make -k targets
targets-faults``, ``make -k scan-shift four-state``; excerpt
runs/excerpts/k04_own_checks.txt). Every layout target holds: outline
1.817:1, both channels 11.988 um, sensor 0.02 um from the die centre with
its halo free and no wire below M7 over it, its supply pins fed by via
stacks, SLVT 7.8% of the whole design and 13.3% of the slice, slice
utilization 51.94%. The sensor's supply drop is 0.151% on VDD and 0.189% on
VSS, read from the run of levels, power and IR. Scan shift passes through
the slice's 4 chains and the top's 21 chains (27,740 flip-flops, 7,464
shift cycles, 2,546 s of simulation), and the four-state run passes on the
RTL and on both netlists. Each fault case failed as it must (12 layout,
3 scan shift, 1 four-state). The clock-slew script found no clock-path
slew limit in either level's constraints to measure and reported itself
not applicable; sign-off's own clock-slew check stands for it.

8. ECO stage, run t06e
======================

``flow/mdc_top/eco.tcl`` and ``eco.mk`` make the flow variant ``eco`` from
the routed base (``make mdc_top-eco``, 4 threads). The routed database is
extracted in a session of its own (``eco_extract.tcl``): extracted in the
repair session, every wire was reordered and the router then read the
routed top as 1.29 million markers, which explains the earlier failure of a
route ECO. The repair session reads that extraction, lifts the case
analysis on the test ports for a slew repair, splits clock leaves with a
pin over 60 ps, repairs setup on the worst endpoints and hold with the
delay cells freed, legalizes new and resized cells only, and ends the
incremental global route.

Detailed routing is the hard part. With the wires of unchanged nets kept,
the router stopped within its first iteration on pins without an access
point (DRT-1231), on nets that the ECO had not touched, and a test that
re-routed one untouched two-pin net stopped on the same pin. Three
attempts, each in a fresh session with the wires of the named cells and
their neighbours removed, stopped on new pins each time. With every signal
wire removed and the guides kept, the whole top routed clean: 31,528
markers in iteration 0, 0 in iteration 9, 69 min on 4 threads. Wire
length moved from 857,892 to 857,641 um. A measure step then refuses a
result that reads worse than the base.

The figures below are the stage's own measures on extracted wires, and
sign-off's timing, electrical and clocks checks on the ECO database
(``--only``, own folder; excerpt runs/excerpts/t06e_eco.txt).

==========================================  ==================  ==================
Item                                        t06                 t06e (ECO)
==========================================  ==================  ==================
setup, func SS                              -169.4 ps (263)     -89.3 ps (59)
hold, func FF                               -31.2 ps (202)      -5.9 ps (2)
hold, func TT / SS                          -12.2 / -11.1 ps    -1.1 ps / pass
hold, shift FF (``rst_n`` to reset sync)    -39.2 ps            -40.5 ps
slew pins over 320 ps, SS / TT / FF         23 / 1 / 1          3 / 1 / 1
clocks (slew at TT, port skew)              20 pins over        pass
==========================================  ==================  ==================

The stage measures and repairs the functional constraints only, so the
shift-mode hold from ``rst_n`` into the reset synchronizer is not reached.
The ECO database has not been through a whole sign-off run (DRC, LVS,
equivalence, IR and the rest), and ``make signoff`` now runs the stage
between the top's route and its sign-off (``tests/signoff.sh``); that
chain has not been run end to end.

9. ECO stage revised, runs t06e2 and t06f
=========================================

Commit c4a1b76 changed the ECO's repair step after t06e: every failing
setup endpoint is repaired with a 20 ps margin (t06e: the worst only, no
margin), hold with a 20 ps margin and delay cells for endpoints that
``repair_timing`` leaves inside it, a second slew repair after hold, and a
buffer at each slice output pin that has no arc in the slice's timing
model and whose loads come within 20% of the 320 ps limit (``fwb_buf[2]``
reached 342 ps over 176 um of wire from slice 1: ``repair_design`` leaves
such nets alone). OpenSTA here holds one set of constraints a session, so
a new step reads the routed top under the shift constraints alone and
lists each endpoint within the hold margin; the repair step gives delay
cells to those that the functional constraints leave without a hold check
(``rst_n`` and ``sensor_rst_n`` into their synchronizers), provided their
functional setup slack is over 100 ps. A trial of ``read_sdc -mode`` with a
second set of scenes in one session failed: the shift file's
``set_input_delay`` on a port that already had one with a reference pin
stopped it, and afterwards the session timed no path.

Run t06e2 is that stage on the routed base of t06 (variant ``eco3``, 3
threads, the scripts of c4a1b76 before their commit). Its own measures,
setup at SS and hold at SS and FF:

=====================================  ==================  ==================
Measure                                placement estimate  routed, extracted
=====================================  ==================  ==================
setup SS                               +4.8 ps             -79.0 ps (94)
hold SS / FF                           +33.1 / +20.0 ps    +18.2 / +10.6 ps
slew pins over the limit, SS / FF      0 / 0               21 / 0
clock pins over 60 ps, SS and FF       0                   0
=====================================  ==================  ==================

The full reroute took 5,814 s on 3 threads with other runs beside it. The
worst routed path is the t06 family (``wb_pull[2]`` through 13 buffers to
the merge stage), 84 ps worse than its placement estimate: the repaired
nets are judged on placement estimates while the router then takes every
net again. Hold lost 9 ps against the estimate, within the new margin.

Run t06f is a trial of a second repair round on global-route parasitics
(``estimate_parasitics -global_routing`` after the incremental global
route), on the routed base of run a04. After round one it read setup -79.6
ps (35) but hold -72.4 ps at SS (236) and -64.0 ps at FF (474), where the
routed t06e2 read +18.2 and +10.6 ps: global-route estimates of the clock
nets move the arrivals. The trial was stopped before its second round and
not committed.

A whole sign-off run of the t06e database (``signoff run`` with the top
variable set to it, 3 threads, own folder) passed equivalence, LVS, grid,
crossings, placement, power, IR, routing, bench, coverage, gatesim,
macros, RTL, constraints and exceptions; slack and electrical stood open
under their rows, and clocks failed only on its pending row, which nothing
failed any more. It was stopped before DRC, mutants, levels and goals, to
free its cores.
