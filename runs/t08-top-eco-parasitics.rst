.. ============================================================================
.. t08-top-eco-parasitics.rst : the top ECO's parasitics, and the ECO in rounds
.. ============================================================================

==============================================================
t08 the top ECO's parasitics, and the ECO in rounds
==============================================================

1. Why
======

Every top ECO since run t06e repaired on one view and routed into
another: trial a05f repaired hold at FF to +20.0 ps and setup to
-25.2 ps at SS, and its routed database read -30.4 ps (57 endpoints) and
-79.6 ps (23). The t07 record put that down to the full reroute moving
the repaired nets. Probe sessions on a05f's and a07's databases found the
cause in the ECO's own parasitics instead.

The ECO reads the routed base's SPEF over placement estimates. After its
own edits (slice-input buffers, split clock leaves, capture-skew chains)
it read the SPEF again, so that the resizer had parasitics for every net.

- Read whole (up to b31f3d2), the SPEF gave each changed net its old
  wire and its old loads. In a05f the trunk of the west beat gate,
  ``clknet_0_u_backend.u_east_out.u_west_gate.gated_clk``, lost half its
  loads to a copy of its driver but kept the cap of all of them, so the
  ECO saw the registers behind it late. Routed, the copy's leaf took
  109.3 ps at FF and ``west_beat_inverted[196]`` missed hold by 30.4 ps.
- Read without the changed nets (b31f3d2, trial a07), the SPEF left those
  nets with no wire at all: OpenSTA replaces all of a corner's
  parasitics, the estimates too, at each ``read_spef``. A probe read
  ``east_rdata_data[65]`` at 0.00 fF of wire after the filtered SPEF and
  at 8.89 fF estimated; a second ``read_spef`` of the estimates then took
  the routed wire of ``clknet_leaf_11_clk`` from 6.50 fF to 0.00 fF. The
  first trial of 3fe6595, which read the two files so, saw setup at
  +13.6 ps at SS once the clocks were split, and was stopped. Measured once more after
  legalization with the estimates in place, a07's in-session hold at FF
  of +20.0 ps read -46.1 ps (245 endpoints).

The probes ran in OpenROAD sessions of their own on the trials'
databases, one corner each; they rank causes, and sign-off's figures stay
the measure.

2. Changes
==========

Commits b31f3d2, 3fe6595 and d45382b.

- ``flow/common/spef_merge.py`` writes one SPEF from two: the routed
  sections of every net whose pins, cells and places are unchanged, and
  the placement estimates (``estimate_parasitics -spef_file``) of every
  other net, scaled to the routed file's units. ``::eco_reread`` in
  ``flow/mdc_top/eco.tcl`` reads it for each corner after the
  slice-input buffers, after the clock splits, after capture skew, and
  after legalization, where the ECO now measures its figures once more.
  The script fails (exit 2) on an unknown header line, a net index
  missing from the name map, a line outside a net section, or unreadable
  units; each of the three was tried on a bad file.
- ``flow/mdc_top/eco.mk`` runs the ECO in rounds (``MDC_TOP_ECO_ROUNDS``,
  2): each later round repairs the routed and extracted database of the
  one before, so that what the first round repaired on estimates is
  judged again on routed wires. Files, cells and nets of a round carry
  its tag (``eco``, ``eco2``). The guard compares the last round with the
  routed base.
- The delay cells where ``repair_timing -hold`` stops now come from the
  ECO's own mend, with its setup-room test, after both hold repairs, and
  only for endpoints 5 ps or more inside the margin. A register behind an
  earlier round's skew chain keeps it.

3. Trials on a05's routed base
==============================

Each trial is a copy of run a05's build (the slice of d77c248 signed off,
the top's base routed) with the ECO of the commit named, 8 threads unless
stated. The figures are the ECO's own measures on its merged view
(``legalized``) and on the extraction of its routed result (``routed``):
setup at SS, hold at SS and FF, Liberty slew and capacitance misses at
SS and FF, and clock pins over 60 ps at SS or FF.

=======  ==========================  ============  ============  ============  ===========  ===========
Trial    Database                    Setup SS      Hold SS       Hold FF       Electrical   Clock pins
=======  ==========================  ============  ============  ============  ===========  ===========
base     a05's routed base           -119.0 (121)  -12.4 (3)     -31.2 (266)   21 / 0       25
a05f     e96e484, routed             -79.6 (23)    -10.3 (1)     -30.4 (57)    6 / 5        9
a07      b31f3d2, legalized          -20.6 (9)     -45.6 (240)   -46.1 (245)   0 / 0        0
a09/1    d45382b round 1, legalized  -33.6 (12)    +46.6         +18.3         0 / 0        6
a09/1    d45382b round 1, routed     -43.5 (21)    +21.9         -3.5 (3)      6 / 1        13
a09/2    d45382b round 2, legalized  +3.7          +46.9         +19.1         0 / 0        0
a09/2    d45382b round 2, routed     -26.4 (5)     +46.2         +10.9         0 / 0        0
a10/2    round 2 routed incremental  -34.5 (16)    +44.6         +2.5          0 / 0        0
=======  ==========================  ============  ============  ============  ===========  ===========

a07 (6 threads) was stopped in its detailed route once its legalized
figures had shown the view without wires; the 3fe6595 trial before a09
was stopped in its repair for the same reason.

- Round 1 of a09 split 9 clock leaves, put 234 clock buffers in 72 chains
  ahead of 125 registers short of setup, and rerouted 17,440 changed nets
  of 60,771 locked cells (37 min of detailed routing). From legalized to
  routed it moved by 9.9 ps of setup and 21.8 ps of hold at FF, against
  about 55 ps and 50 ps in a05f.
- Round 2 read round 1's routed database: 3 slice inputs buffered, 5
  clock leaves split, 12 clock buffers in 5 chains, 945 changed nets
  (36 min of detailed routing, every signal net from its guide). Its
  routed result misses only setup, by 26.4 ps on five registers of
  ``u_east_in.g_beat[*].data[58]`` from the input port
  ``east_rdata_data[58]``.
- a10 is round 2 again from a copy of a09's round 1, routed in the mode
  incremental (6 threads): its first attempt stopped on DRT-1231 at two
  cells, its second routed in 20 min; the result read 8 ps worse in setup
  and 8 ps worse in hold at FF than the full reroute, so the full reroute
  stays the default.

The one path left: ``east_rdata_data[58]`` enters at x = 435.9 um; the
base flow's hold repair put ``hold33314`` (HB4xp67) at x = 388.2 um, 48 um
in, and it drove the 47 um to the port's input buffer ``input457`` at
x = 340.8 um, which fans out to eight beat registers. Round 1 added a
second delay cell at the port (``hold43598``) and the resizer changed
``hold33314`` to HB1xp67; routed, they reach 178.5 and 252.6 ps of slew
and take 159.9 and 169.3 ps at SS.

4. Sign-off of a09 (two rounds)
===============================

a09's database (round 2 promoted by the ECO's guard, final report and
GDS by the flow) was signed off in its build with ``signoff run
signoff/mdc_top.toml -j 6``, the slice of run a05 in place (excerpt:
``runs/excerpts/a09_signoff_top.txt``). SIGNOFF FAIL, 26 checks passed,
among them drc (3,828 s), lvs, equiv, levels, goals, ir (VDD 1.77%, VSS
1.58%) and power (245.4 mW at TT). The four that failed:

- slack: setup -26.6 ps at SS on the five registers of section 3; setup
  passes at TT (+153.8 ps) and FF, and hold passes at every corner and in
  both modes for the first time at the top: +46.2 ps at SS, +28.2 ps at
  TT, +10.9 ps at FF (``u_ort.g_entry[42].data[4]`` into
  ``u_response.e2_payload[4]``). The pending hold row is stale.
- clocks: port skew 137.9 ps at SS (7 of 5,570 port registers), 99.3 ps
  at TT (6) and 76.4 ps at FF (3), against 55.6 ps; the worst register,
  ``u_east_in.g_beat[4].data[66]``, sits behind six capture-skew buffers
  that round 1 gave it (``eco_skew_130`` to ``eco_skew_135``). The ECO's
  list of port registers was keyed by timing names, which lack the
  escapes that the database keeps in bus indices, so no register with a
  bus index was found and kept off the chains (fixed in aa71c3e). Clock
  slew passes at 52.3 ps at TT; the pending clock-slew row is stale.
- electrical: every pin passes (worst ``input495/A`` 299.1 ps at SS);
  the pending row is stale.
- record: the setup figure differs from the one recorded in
  ``runs/signoff.csv`` (a04's -51.5 ps); the run was not recorded.

5. A third round (trial a11) and its sign-off
=============================================

Trial a11 is round 3 of aa71c3e on a09's routed round 2, in a copy of
a09's build, 8 threads. It took the 10 port registers that round 1 had
put behind skew chains back to their sources (27 chain buffers removed),
split one slow trunk, added no skew chain, and rerouted 326 changed nets
(37 min of detailed routing). Its ECO measures:

==============  ============  ============  ============  ===========  ===========
a11, round 3    Setup SS      Hold SS       Hold FF       Electrical   Clock pins
==============  ============  ============  ============  ===========  ===========
routed input    -26.4 (5)     +46.2         +10.9         0 / 0        0
legalized       +7.4          +46.4         +19.5         0 / 0        0
routed          -4.2 (3)      +45.8         +15.2         0 / 0        0
==============  ============  ============  ============  ===========  ===========

Its database was signed off in its build with ``signoff run
signoff/mdc_top.toml -j 9`` (excerpt: ``runs/excerpts/a11_signoff_top.txt``;
picture: ``runs/a11-top-routed.png``, the ECO's own cells of the three
rounds in red: slice-input and slice-output buffers, clock copies and
skew chains, delay cells). SIGNOFF FAIL, 26 checks passed, among them
drc (2,834 s), lvs, equiv, gatesim, levels, goals, ir (VDD 1.77%, VSS
1.58%) and power (245.4 mW at TT); failed: slack, clocks, electrical
(its stale pending row only) and record.

- Setup misses by 4.2 ps at SS on three registers (7.3 ps in all), from
  ``u_west_in.request_read[6]`` to ``u_dispatch.head_refuse``; TT
  +154.0 ps, FF +234.2 ps.
- Hold passes in both modes: +45.8 ps at SS, +28.8 ps at TT, +15.2 ps at
  FF (``u_west_in.g_data_store[0].beat[79]`` into ``wdq_data[79]``).
- Slew passes (worst 272.7 ps at SS against 320 ps), and clock slew too
  (52.6 ps at TT, none of 14,851 clock pins over 60 ps).
- Port skew passes at TT (45.0 ps) and FF (44.7 ps) and misses at SS by
  3.6 ps on one of 5,570 port registers,
  ``u_east_out.west_beat_inverted[148]``, clocked 59.2 ps before the mean;
  at TT it is the latest of the ports at 45.0 ps before it. Its cause has
  not been read.
- record: hold and setup differ from the figures recorded in
  ``runs/signoff.csv`` (a04's); the run was not recorded.

The pending rows of hold, slew and clock slew were stale in both
sign-offs and are removed; the setup and port-skew rows carry a11's
figures.

Trial a12 is a fourth round on a11's routed database (a3a5267, 6
threads). It split one more trunk, added no skew chain and rerouted 200
changed nets (48 min of detailed routing at 6 threads). Its ECO measures:

==============  ============  ============  ============  ===========  ===========
a12, round 4    Setup SS      Hold SS       Hold FF       Electrical   Clock pins
==============  ============  ============  ============  ===========  ===========
routed input    -4.2 (3)      +45.8         +15.2         0 / 0        0
legalized       +7.5          +46.1         +20.0         0 / 0        0
routed          +8.4          +39.0         +11.7         0 / 0        0
==============  ============  ============  ============  ===========  ===========

Every figure that the ECO measures passes in a12; on a09 and a11 its
routed setup and hold figures equalled sign-off's to 0.2 ps and 0.1 ps.
The ECO does not measure port skew, which missed at SS in a11 by 3.6 ps,
and a12 has not been signed off: its sign-off (about an hour) would have
ended after this session's landing.

6. What follows
===============

- A clean ``make signoff`` with the rounds (four at most, set by ``MDC_TOP_ECO_ROUNDS``; a round without misses passes
  its database on), from an empty build, is the next run: about six hours
  by the stage times above, more if all four rounds route.
- The one port-skew miss of a11 (``u_east_out.west_beat_inverted[148]``,
  59.2 ps early at SS) has not been read. The ECO does not measure port
  skew, so a round can neither see nor guard it.
- Each round split one more slow clock trunk; the registers below a split
  move, and it is not shown that the splits stop.
