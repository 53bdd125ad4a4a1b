.. ============================================================================
.. a26-top-closure.rst : run a26's top, from its second ECO round to sign-off
.. ============================================================================

================================================
Run a26: the Top's ECO Rounds and Their Last ps
================================================

Run a26 is ``make signoff`` of 3bf0278 in a fresh clone (record
``runs/a25-slice-port-timing.rst``, section 5). Its slice signed off
(SIGNOFF PASS, 29 checks); its top had routed its base and its first ECO
round when the run was stopped. This record follows the top from there.
Run names refer to ``runs/index.rst``; the figures of the ECO are its own
measure (FLW-0991 lines: the flow's extraction, setup at SS, hold at SS
and FF), which gave sign-off's slack exactly in a23.

1. Going on in the build
========================

The build went on in a fresh clone of de8f907 (flow and RTL as at
3bf0278) with its ``build/`` linked to a26's. ``make mdc_top-eco`` started
the top again at its floorplan, although every input that the restamp
list names was unchanged: ``flow/mdc_slice/scan_swap.tcl`` is an input of
the top's floorplan stage and ``signoff/mdc_slice.budgets.toml`` and
``flow/mdc_slice/constraints/budgets.tcl`` are inputs of every ECO round,
but none of the three was on the top's list, so the fresh checkout gave
them new dates. The run was stopped within two minutes, the dates of the
four rewritten floorplan files were set back, and 1b577d4 puts the three
files on the list. The rounds' inputs were then as a26 had left them, and
round 2 started again from its repair step.

2. ECO rounds 2 and 3
=====================

Round 2's repair gave the same figures as in the earlier part of the run
(setup -3.7 ps after its slew repair), as the fixed thread count leads to
expect. Excerpt ``runs/excerpts/a26_top_eco_rounds.txt``.

=====  ==================  =================  ==================  ===============
Round  Routed (ECO read)   Legalized          Nets routed again   Routing
=====  ==================  =================  ==================  ===============
1      -52.2 ps (33),      +17.9 ps, hold FF  17,435 changed      48.4 min
       hold FF -37.1 ps    +16.2 ps           nets
       (base)
2      -44.2 ps (17),      +19.1 ps, hold FF  842 changed nets    44.2 min
       hold FF +8.9 ps     +20.0 ps
3      -13.1 ps (2),       +16.7 ps, hold FF  278 changed nets    61.6 min
       hold FF +17.1 ps    +20.0 ps
4      -2.1 ps (1),        (stopped)
       hold FF +17.4 ps
=====  ==================  =================  ==================  ===============

The Routed column is the round's input, read by the round itself: round
2's row is round 1's routed result. Round 3's routed result (read by round
4) misses setup on one endpoint, ``u_backend.u_east_in.g_beat[3].data[107]``,
by 2.1 ps at SS, with hold +43.2 ps at SS and +17.4 ps at FF, no slew or
capacitance miss, port skew 47.0 ps at SS and 41.5 ps at FF (38.4 ps at
TT, no clock pin over 60 ps at TT), and the least top side of the slice
budgets at hold 25.4 ps. Each routing of a round costs setup at SS:
62.1 ps in round 1, 32.2 ps in round 2 and 18.8 ps in round 3, less as
fewer nets change, but always more than the few ps that the next round
has to repair.

3. The last ps by threshold voltage
===================================

A fourth round would have repaired 2.1 ps and then lost more in routing,
at 44 to 62 minutes of detailed routing a round (DRT-0267, twelve
threads). ``flow/mdc_top/eco_vt.tcl`` (b88a586)
reads the last round's routed database on its own extraction and swaps the
cells on the paths that miss setup at SS from RVT to LVT. The two flavours
share one layout, so no cell moves and no wire changes, and the extraction
stays the database's own. Registers, clock cells and the hardened blocks
are left alone. After each pass it reads the extraction again and undoes
the pass if hold at SS or FF falls below zero, and all swaps if a slice
pin falls inside the ECO's budget margin (10 ps). ``eco.mk`` now runs three
routed rounds and then this stage (``MDC_TOP_ECO_ROUNDS=4`` gives a
fourth round ahead of it).

Trial v01 judged each swap without reading the extraction again: after
three swaps the endpoint read +106.2 ps, since the timer re-prices the
nets of a swapped cell without their routed wires (the cause that probe
p21 found in the resizer). Trial v02 reads the extraction after each
pass: three cells on the path (``hold43290`` HB4xp67, ``hold32654``
HB1xp67, two of the ECO's own hold delay cells, and ``input256`` BUFx2)
took the endpoint from -2.1 to +9.1 ps at SS, with no failing endpoint,
hold unchanged (+43.2 ps at SS, +17.4 ps at FF) and the least top side of
the slice budgets 25.3 ps. The trial took 653 s on four threads. In ``make mdc_top-eco`` at b88a586
the stage did the same (475 s on twelve threads), and the ECO's measure of
its database against the routed base passed: setup +9.1 ps at SS with no
failing endpoint, hold +43.2 ps at SS and +17.4 ps at FF, no slew or
capacitance miss, port skew 47.0 ps at SS and 41.5 ps at FF.

The picture ``runs/a26-top-final.png`` is the top's final database: the
four slices and the macros in lavender, flops orange, logic green, clock
cells blue, taps and fill grey, and in red, drawn 1 um larger, the three
swapped cells near the east edge of the spine.

4. Sign-off and own checks
==========================

The top's layout (``make mdc_top-eco``: the threshold-voltage stage, the
ECO's measure, final report and GDS) took 1,226 s. The steps of
``make signoff`` after the slice's sign-off then ran in a26's build at
b88a586, from a script that repeats them (``tests/signoff.sh`` would have
laid out and signed off the slice again). Excerpt
``runs/excerpts/a26_signoff_top.txt``.

* ``signoff run signoff/mdc_top.toml -j 8``: SIGNOFF PASS, 31 checks
  passed (frozen, antenna and faults not applicable), the lock compared
  (2 of 2) and the record compared (21 of 21 within 2% of a15's top
  figures), 4,588 s. Setup +5.4 ps at SS (input ``east_rdata_data[117]``
  to ``u_east_in.g_beat[3].data[117]``; the ECO read +9.1 ps on its own
  worst endpoint), +149.4 ps at TT, +219.6 ps at FF; hold +43.2, +28.6
  and +17.4 ps at SS, TT and FF, func and shift alike; port skew 43.1 ps;
  clock slew 58.5 ps at TT; IR drop 1.76%; 242.1 mW at TT; 46,238
  synthesized and 69,990 placed cells, 11,785.9 um2 of cells; DRC 0 on
  212 windows. The levels check read a26's slice sign-off (PASS, at
  ab7a66b, whose slice flow and RTL b88a586 keeps).
* ``make four-state``: pass (142 s).
* ``make scan-shift``: pass (5,009 s with its fault cases, on a loaded
  machine): the top's 21 chains, 27,777 flip-flops in 7,468 shift cycles,
  and the slice's 4 chains, 3,223 flip-flops in 1,652 cycles, with no
  wrong or unknown bit; each broken-chain fault case gives its miss.
* ``make -k flat-timing`` (both netlists with sign-off's extraction of
  each level, excerpt ``runs/excerpts/a26_flat_timing.txt``): SS func
  pass, setup +14.8 ps (top; +37.7 ps inside the slices), hold +39.7 ps;
  SS shift pass, hold +39.7 ps; FF func pass, setup +228.1 ps, hold
  +12.6 ps at the top and +14.6 ps inside the slices. FF shift had not
  ended when this was written.

Not run on a26's top when this was written: flat timing's FF shift
session, ``make budget-check`` and its fault case, ``make
flat-timing-fault``, ``make targets`` and ``make targets-faults``; the
session's end stops them. Not run at all: a fresh-clone ``make signoff``
of b88a586, ``make record`` for the top (the record compared within 2%,
so the file still holds a15's top figures), ``make handoff`` and
``signoff run --release`` at either level.
