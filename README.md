<!-- ======================================================================= -->
<!-- README.md : Delphinus-MDC block overview and status                      -->
<!-- ======================================================================= -->

# Delphinus-MDC

Delphinus-MDC is the per-line metadata cache of a CXL Type-3 memory expander.
It sits inline between the host-side CXL controller (west) and the DRAM
controllers (east), keeps the 2-bit MetaValue of every 64-byte line in four
cache slices, inserts it into read responses, applies metadata updates and
decodes in-band configuration packets, which also read a thermal sensor. It is
built in ASAP7 at 900 MHz as two levels: the hardened slice `mdc_slice`,
placed four times, and the top `mdc_top` with the stall buffer and the sensor
black box `mdc_tsensor`.

![mdc_top routed, run a15](runs/a15-top-routed.png)

The picture is the routed top of run a15: the four slices (blue, north R0
and south MX), the spine with the register files at its west end and the
sensor with its halo at the centre. Red marks the cells that the ECO stage
added in its rounds: slice-input and slice-output buffers, copies of clock
drivers, capture-skew and port clock chains and delay cells
(runs/a15-clean-signoff.rst).

## Targets and results

Status: release 1.0, commit 13b9d61, is signed off at both levels. Run
a15, `make signoff` from a clean checkout of commit 0cca701 with an empty
`build/` and an empty home folder, ends in SIGNOFF PASS at the slice (27
checks) and at the top (29 checks), and every own check passes
(runs/a15-clean-signoff.rst). The run was stopped once at the end of a
working session and went on in its build. Release 1.0 is the files of
0cca701 with a15's recorded top figures (a clone carries no tag, so the
release is named by its commit): on copies of a15's build `signoff run
--release` ends in SIGNOFF PASS at the slice (run a15s, 29 checks) and at
the top (run a15t, 31 checks), each release fault of the own checks
caught, and `make handoff` wrote 95 views (run h02).

The main line after 13b9d61 is not released; its run a26 (below) signs
both levels off, with its own checks not all run. It re-budgets the slice
ports per group and reworks the top's flow toward release 1.1
(Delphinus-MDC Release Notes, section 5). Run a23, `make signoff` from a
fresh clone of 2f790a4 beside the locked limits with an empty `build/`
and an empty home folder, is its first candidate
(runs/a23-release-candidate.rst): the slice ends in SIGNOFF PASS (29
checks, the lock and the record compared; setup +46.3 ps at SS, hold
+12.1 ps at FF), and the top's layout routes its base at -34.8 ps at SS
and ends its fourth ECO round at +18.1 ps at SS and +14.9 ps of hold at
FF by the ECO's measure, with no slice pin inside 10 ps of the budgets'
top side after round 3 (least 21.2 ps). The top's sign-off of a23 ends
in SIGNOFF PASS too (31 checks, the lock and the record compared; setup
+18.1 ps at SS, hold +14.9 ps at FF). a23 was stopped in flat timing, so
flat timing, the budget check, the layout targets, the hand-off and the
release runs have not run on it, and release 1.1 is not declared.

The main line then mends three RTL faults (07f8b77): a link whose partner
gives one credit now carries every beat, host requests into the part of
the reserved region that wraps past 2**52 are refused, and writeback words
are known in four-state simulation. The new bench tests fail on the RTL
before the mends and pass after them (runs r31 and r32). The layouts of
this RTL and their fixes are in runs/a24-credit-region-writeback.rst and
runs/a25-slice-port-timing.rst. Run a26, `make signoff` of a fresh clone
of 3bf0278 (its checkout moved to 6233931 and ab7a66b before its sign-off
steps, which change only the bench and the record), lays out the slice,
and its sign-off at ab7a66b ends in SIGNOFF PASS (29 checks, the lock and the record compared;
setup +19.3 ps at SS, hold +14.4 ps at FF, 3,320.9 um2 of cells,
49.42 mW). The top on that slice, laid out with three routed ECO rounds
and a threshold-voltage stage on the routed database (b88a586), ends in
SIGNOFF PASS at b88a586 (31 checks, the lock and the record against
a15's top figures compared; setup +5.4 ps at SS, hold +17.4 ps at FF,
242.1 mW; runs/a26-top-closure.rst). Its four-state run and scan shift
pass, and flat timing passes at SS (func and shift; setup +14.8 ps, hold
+39.7 ps) and FF func (hold +12.6 ps at the top, +14.6 ps inside the
slices); flat timing's FF shift session, the budget check, the layout
targets and their fault cases had not ended when this was written. The figures of the table below are
those of the runs they name; the a15 rows are of earlier RTL.

Every figure in the table is a15's, the figures of release 1.0, unless
the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, all corners and modes | WNS >= 0 | +19.3 ps at SS (a15: +48.2 ps) | a26, ab7a66b |
| Hold, slice | WNS >= 0 | +14.4 ps at FF (a15: +8.8 ps) | a26, ab7a66b |
| Slew and capacitance, slice | 320 ps, Liberty's | pass | a15, 0cca701 |
| Clock slew, slice | 60 ps at TT | 40.8 ps, 0 of 3,223 clock pins over | a15, 0cca701 |
| Port skew, slice | 55.6 ps from the mean | 26.3 ps at SS, 28.7 ps at TT, 30.4 ps at FF | a15, 0cca701 |
| Setup, top | WNS >= 0 | +5.4 ps at SS (input `east_rdata_data[117]` to `u_east_in.g_beat[3].data[117]`), +149.4 ps at TT, +219.6 ps at FF (release 1.0, a15: +0.9 ps at SS) | a26, b88a586 |
| Hold, top | WNS >= 0 | +43.2 ps at SS, +28.6 ps at TT, +17.4 ps at FF, func and shift (a15: +18.2 ps at FF) | a26, b88a586 |
| Slew, top | 320 ps | pass at SS, TT and FF (worst 266.3 ps at SS) | a15, 0cca701 |
| Clock slew, top | 60 ps at TT | 58.5 ps (a15: 51.6 ps) | a26, b88a586 |
| Port skew, top | 55.6 ps from the mean | 43.1 ps, worst corner (a15: 54.8 ps at FF) | a26, b88a586 |
| Levels, top | the slice in place signed off | pass: the slice's sign-off of the same run says PASS | a15, 0cca701 |
| Static IR drop, top | 2% | 1.76% (12.3 mV); power 242.1 mW at TT (a15: VDD 1.77%, VSS 1.58%, 245.5 mW) | a26, b88a586 |
| Sensor supply drop | 1% | VDD 0.147%, VSS 0.186% (own check) | a15, 0cca701 |
| Static IR drop, slice | 1% | VDD 0.76%, VSS 0.81% | a15, 0cca701 |
| Routing, LVS, equivalence | no marker, LVS clean, netlist equals RTL | slice pass, top pass | a15, 0cca701 |
| DRC | no marker outside the stock rules | 0 at both levels (top: 258 rules on 212 of 1,056 windows) | a15, 0cca701 |
| Slice utilization | 52 +/- 2% | 51.94% (own check) | a15, 0cca701 |
| Channel between slices | at most 12 um | 11.988 um (own check) | a15, 0cca701 |
| Sensor centre | within 20 um of the die centre | 0.02 um (own check) | a15, 0cca701 |
| Outline | about 2:1 | 436 x 240 um (1.82:1) | a15, 0cca701 |
| Die area | at most 104,640 um2 top, 18,112 um2 slice | 104,640 um2 and 18,111.9 um2 | a15, 0cca701 |
| SLVT share | at most 28% of cells | slice 13.3%, top 0%, whole design 7.4% (own check) | a15, 0cca701 |
| Header and beat rates on the sustained workload (Interface Specification, section 4.5) | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | a15, 0cca701 (sign-off's bench) |
| Hit latency west to east | at most 8 cycles | 7 | a15, 0cca701 |
| Response latency east to west | at most 5 cycles | 5 | a15, 0cca701 |
| Coverage | 90% lines and branches | slice 100% and 99.1%, top 99.9% and 98.8% | a15, 0cca701 (top: m22 the same) |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20 (a15, 0cca701), top 30 and 20 (m21, ebc5a4a; a15 28 and 20) | a15, m21 |
| Flat timing, both levels | WNS >= 0 | SS func setup +14.8 ps, hold +39.7 ps; SS shift hold +39.7 ps; FF func setup +228.1 ps, hold +12.6 ps at the top and +14.6 ps inside the slices; FF shift not ended (a15: all four pass) | a26, b88a586 |
| Scan shift, every chain | no miss | top 21 chains and 27,777 flip-flops in 7,468 shift cycles, slice 4 chains and 3,223 in 1,652, pass | a26, b88a586 |
| Slice port budgets | one set that holds in all four placements, 10 ps on each side at SS (maximum) and at SS and FF (minimum), func and shift | release 1.0: 667 ps each way, four groups taken past it on the routed top (up to 792.2 ps; a15, b01). Main line: a set per group (`signoff/mdc_slice.budgets.toml`); a18's slice keeps 11.9 ps or more on every row but the fill minimum (8.5 ps at FF); a15's top keeps 12.2 ps or more on every maximum row (b02); t16's top before its ECO misses the output hold rows: not met | a15, b01, b02, a18, t16 |

The clock-slew rows are sign-off's clock-pin slew at TT. No SDC of the
project sets a clock-path slew limit (`set_max_transition -clock_path`),
so the project keeps no clock-slew check of its own. Figures that rest on
the SRAMs' typical-only views, or on the slices' views at the top, are
estimates. The four known timing risks of the design, and the paths from
the top's input ports, are timed flat in the Delphinus-MDC Design
Specification, section 16 (run k22); the response's table read into E2 is
the top's worst path.

## RTL freeze

The RTL was frozen at commit 22a97e6. Every later RTL change needs a reason
from a report, a review or a failing test. The die outline derived at the
freeze (Design Specification, sections 10.1 to 10.3) is 436 x 240 um with
209.628 x 86.4 um slices, and runs s04, s05 and t04 are built on it. The
record is `runs/r01-rtl-freeze.rst`.

## What is open

These items stand between the main line and release 1.1. Run names refer to `runs/index.rst`.

- The RTL of the credit, region and writeback mends (07f8b77) is signed off at both levels in run a26:
  the slice at ab7a66b and the top at b88a586, each SIGNOFF PASS, both
  from one build whose flow and RTL are those of 3bf0278 plus the top's
  threshold-voltage stage. The own checks that follow the top's sign-off
  in `make signoff` are listed in runs/a26-top-closure.rst, section 4,
  with the ones that had not ended. Run a24's slice missed two slew limits and run a25's, after their
  fixes, setup by 2.6 ps on four fill inputs and the port skew limit on
  one register (68.8 ps against 55.6 ps). Both a25 misses are fixed at
  cause in 3bf0278 (runs/a25-slice-port-timing.rst): wide clock trunks
  are cut at their gaps, and the global-route stage repairs every port
  path with the budgets 20 ps tighter on both sides, since the SDC's
  budget reference register is chosen on estimated wires and sat 19.4 ps
  from the mean on a25's routed slice. The 20 ps is a margin taken from
  two runs (9.6 and 19.4 ps), not a measure: a slice ECO on the routed
  database, with the reference chosen on the routed slice, would measure
  it and is not written. Run a26's slice ends in SIGNOFF PASS.
- Routing an ECO round of the top costs setup at SS: 62.1, 32.2 and
  18.8 ps in run a26's rounds 1 to 3 (legalized +17.9, +19.1 and
  +16.7 ps; routed -44.2, -13.1 and -2.1 ps by the ECO's measure), since
  the router takes every signal net again from its guide. The last 2.1 ps
  went by three RVT to LVT swaps on the routed database (b88a586, trial
  v02 and a26's own stage: +9.1 ps by the ECO's measure, sign-off +5.4 ps).
  The stage can only mend misses of a few ps on paths that hold RVT cells;
  a larger miss after round 3 needs `MDC_TOP_ECO_ROUNDS=4` or more, and a
  cheaper routing of a round (incremental, which stopped on DRT-1231 on
  this top) is not written. A fresh clone of b88a586 has not run
  `make signoff`, so the three-round flow has run only as a26's build
  going on from its earlier rounds (runs/a26-top-closure.rst, section 1).
- The new credit tests run inside the bench runs `credits` and `config`,
  since sign-off allows 12 runs, so a failure early in either run hides
  the tests after it. The credit audit (6b66855) checks at idle, after
  every test, that each send channel stops after exactly its partner's
  count, but it cannot see traffic that a reset cuts, its count-1 audits
  only show that the check works, and the capture run does not audit
  before its mid-run reset. The region test uses one base (2**52 -
  2**41); the four-state traffic uses one slice.
- Sign-off builds the bench with Verilator at -O1 and waits an hour. With
  every test in one process the bench was one C++ function of 235,167
  lines, and with the credit audit its build did not end within the hour
  on a loaded machine (run b29). Each test now runs in a process of its
  own (6233931) and the build takes about three minutes (trial tb31; run
  b30, the top's bench, 16 of 16 items in 208 s).
- The top's global-route stage allows congestion while its setup repair
  works (97a1702), since the resizer's reroute stopped on one track of
  overflow that the full route had cleared; the overflow after the
  repair is logged (0 in run a24), not judged.

- The slice port budget set (Integration Notes, section 9.1) has not yet
  been judged by `make budget-check` inside a `make signoff`. On the
  slice's side every row keeps 10 ps on the slice of trial a21, which adds
  one delay cell to each fill input's hold path after the global-route
  stage's repairs (`flow/mdc_slice/fill_hold.tcl`): the fill inputs keep
  19.5 ps at FF where a18 kept 8.5 ps, and the least row is the writeback
  outputs' 13.4 ps at FF (the flow's extraction, which gives a18's
  sign-off figures exactly). A first attempt at the tree stage (a19) was
  undone by the global-route stage's setup repair and was reverted. On the
  top's side, t17's first ECO round read -42.5 ps on the queue outputs'
  minimum and -19.3 ps on the status outputs' (run b05), since the top repairs
  hold on the slice's model, whose outputs leave later than the budgets
  say; the ECO now measures every slice pin's top side at hold and puts
  delay cells where it is inside 20 ps, and repairs setup with 50 ps more
  uncertainty at the slices' clock pins (30 ps in a22), so that the fill inputs' maximum
  (-7.1 ps on t17's round) is met on the budget, not the model
  (runs/a19-budget-closure.rst). In trial a22, `make signoff` on a21's
  slice, the budget check's script on the first routed ECO round (b06,
  the flow's extraction on the top) passes the fill inputs on both sides
  and every slice-side row, and misses four top-side rows: the queue
  outputs' minimum (-27.6 ps at FF), the writeback's (-7.2 ps at FF), the
  reset input's at SS (6.5 ps; the ECO then measured from another
  reference than the check, mended in 0778e1c) and the scan inputs'
  maximum (2.8 ps). On the second routed round (b07) only the reset
  input's minimum at SS (3.8 ps in shift) and the scan inputs' maximum
  (1.8 ps) miss, the two that 0778e1c addresses, and no a22 round ran
  with it. In run a23, with 0778e1c, the ECO's own measure of the top
  side at hold finds no slice pin inside 10 ps from the second routed
  round on (least 20.6 ps after round 2, 21.2 ps after round 3); the
  budget check itself has not run on a23, which was stopped in flat timing after the top's
  sign-off. The same slice signs off in a23 (SIGNOFF PASS, setup
  +46.3 ps, hold +12.1 ps).
- The two sides of a group add up to more than flat timing's slack on the
  output hold rows (up to 61 ps in func) and on the queue-pop input (up to
  51 ps at SS) on a15's levels (b04). The slice's own analysis drives its
  clock port with the set's `BUFx4_ASAP7_75t_R`, which puts its registers
  about 28 ps later than the top's clock buffer does, and its data inputs
  with the same cell's slews. The budget check reports the comparison and
  does not judge it; flat timing checks those paths.
- The top's routed base reads -34.8 ps at SS on 13 endpoints on a21's
  slice (a22), -42.5 ps on 10 (t16) and -49.6 ps on 12 (t17) on a16's,
  against a15's -120.9 ps on 133 (the ECO's measure), so about 5 ps short
  of the 30 ps aimed at. The setup repair on global-route parasitics
  (-76.6 to +13.8 ps in a22) and the tree stage's hold repair with a setup
  margin made the difference. The ECO's first round keeps setup to within
  a few ps through legalization (a22: +20.0 repaired, +19.5 ps legalized,
  hold +19.2 ps at FF), but its routing still costs about 35 ps of setup
  and 34 ps of hold (a22's first round routed: -15.9 ps at SS on 2
  endpoints, hold -14.5 ps at FF, port skew 78.5 ps at FF on two port
  registers). Its second round routed at -1.4 ps at SS on 2 endpoints,
  hold -9.9 ps at FF on 67, port skew 41.5 and 33.5 ps at SS and FF, and
  its third at +9.9 ps at SS, hold +13.2 ps at FF, port skew 42.3 ps, with
  no failing endpoint (the ECO's measure); a22 was stopped in the fourth
  round, which two clock pins over the ECO's slew aim had started. Run
  a23 routed the same base (the same file) and, with 0778e1c, its rounds
  routed at -9.7, +5.7, +9.2 and +18.1 ps at SS and -10.6, +6.4, +14.2
  and +14.9 ps of hold at FF. Every round from the second on met setup
  and hold and was still counted as repaired, since three or four clock
  pins read over the ECO's 60 ps slew aim at SS or FF, which sign-off
  judges at TT; so every one of the four rounds ran (14,714 s for the
  top's layout).
- The ECO measures and mends port skew at SS and FF. With the typical
  corner loaded as well, its SDC took another reference register and its
  first round inserted 7,632 hold buffers on a15's base against 170
  without it (e24, e27), so the typical corner is left to sign-off.
- Two clean runs now give the same routed top base and the same routed
  slice, file for file (trial a22 and run a23, from clones in folders of
  different path lengths; runs/d11-top-repeatability.rst, section 6).
  Only their global-route databases differ, by a few bytes that the
  detailed router does not read. The ECO's rounds and the sign-off of two
  runs at one commit have not been compared. One cache in the top's
  clock join is keyed by a net's handle; it is only looked up, never
  walked in order.
- The causes of the two paths that ended last in the clean runs of 1.0
  are read (runs/p11-top-base-families.rst): the outstanding table's read
  into E2 decoded its index after the register at the table's east end,
  and the east read-data valid reached the beat clock gates through a
  decode placed by the port's input buffer. The east input now keeps a
  predecoded table index and a one-hot copy of the beat tail, which pass
  the bench, coverage, mutants and proofs, and the synthesized netlist
  equals the RTL by sign-off's rtl check (runs/r21-top-rtl-predecode.rst);
  sign-off's equiv check, which needs a final layout, has not run on
  them. With them the top on a16's slice ends global routing's setup
  repair at +2.6 ps with no failing endpoint, against -27.2 ps on 6
  without them (trials t17 and t16), and t17's ECO then repairs the
  routed base (the item above).
- A `make signoff` no longer writes `runs/signoff.csv`. The slice's
  record was renewed at 2f790a4 from trial a22's slice, by `signoff run
  --record` with `make record`'s checks, and a23's slice sign-off
  compares it and passes; the top's record still holds a15's figures
  until a finished run renews it.
- The slice's Liberty views differ from flat timing of both levels (run
  x23, `make slice-abstract`, which fails as a listed miss). Their
  clock-to-output arcs agree within 25.8 ps at SS, TT and FF, but their
  input setup arcs are optimistic by up to 102.2 ps (lookup inputs, SS),
  since they are taken at an ideal input transition and many slice inputs
  see slow ones on the top. The top's own sign-off times the slices
  through these views; flat timing covers those paths. The 28 ps by
  which a timing update before `write_timing_model` moved the arcs was the
  SDC's 10 fF output load counted a second time, and the views are now
  written without it (runs/x23-slice-abstract.rst).
- The two top mutants that survived run a15, a slice beat-1 gate enable
  stuck at 1 and a clock gate's test pin tied low, are caught since run
  m21 by the bench run `capture`, which applies one scan capture cycle in
  mid-traffic (Design Specification, section 8). Functional traffic alone
  does not show either: with one fill buffer per slice no other fill beat
  reaches the slice before the install, so the extra loads rewrite the
  same beat, and the test pin acts only in test mode. The run covers the
  gates of the outstanding table and of the fill buffers, not the others
  (runs/m21-capture-mutants.rst).
- The ECO stage's buffer insertions at slice outputs and slice inputs
  repeat one shape of code. The two levels' clock-join scripts still
  share the search for the chain's end buffer, and
  `flow/handoff/load.tcl` repeats the run-time Liberty copies of
  `flow/common/stage_timing.tcl`.
- The top's release fault of flat timing scales the resistance of the
  top's net into `u_slice2`'s `fill_valid` by 10,000 in its SPEF, so that
  flat timing completes and misses setup at that slice's fill beat clock
  gate (-1,213.3 ps at SS, exit 1), while the clean copy passes (run k23,
  by hand on copies of a15's files). Release 1.0's fault counted only a
  session that could not time the design (exit 2). The new fault has not
  run in a `signoff run --release` yet.
- The risk report (`make risk-paths`) lists its start registers by name.
  The starts into E2 and E3 are the registers of each stage's fan-in in
  a15's netlist, two of them under the names of registers that synthesis
  merged (`reserved` is kept as `e3_loc_first`, `s6_set` as the state
  unit's `touch_update_set`). A name that disappears stops the report,
  but a register that a later change adds to a fan-in is left out until
  the lists are updated. In run k22 the write from S6 into the data
  macros holds by +18.8 ps at FF, the least hold of the read-modify-write
  loop, which run f05 did not time.
- `signoff/pending` holds one row, the budget check's figures.

The runs and their records are in `runs/index.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; own models of the memories and the sensor in `rtl/models/` |
| `tb/`, `model/` | self-checking testbench, transaction-level reference model, Murphi protocol models |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and constraints of each level |
| `views/` | sensor LEF and Liberty with their generator |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | design specification, interface specification, review table, model report |
| `tests/` | CI and sign-off scripts, own checks (floorplan, layout targets, scan shift, four-state, flat timing) and their fault cases |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the machine's installed tools: Yosys with its slang
front end, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, KLayout's Python module, and `signoff`, the sign-off command. Only
a `signoff run` that ends in SIGNOFF PASS signs a level off. The protocol
models need Debian's `rumur`, which `make model` uses outside CI. The
project's own checks need Icarus Verilog and OpenSTA (`sta`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) at both levels, the four-state run and its fault case, the RTL's proofs and their fault cases, the slice flow through global placement, the floorplan and scan target check and its fault case, the top's synthesis, and `signoff run --early` at both levels |
| `make bench` | lock, design and bench checks of both levels |
| `make slice-final`, `make mdc_top-final` | each level to GDS (the slice with its LEF and three Liberty views), a database per stage |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each level, and every own check (hours, outside CI) |
| `make scan-shift`, `make four-state`, `make targets`, `make flat-timing` | the own checks one by one; each has a fault target (`scan-shift-fault`, `four-state-fault`, `targets-faults`, `flat-timing-fault`) |
| `make risk-paths` | flat slack at SS and FF of the four known timing risks (response crossing, fill and writeback, read-modify-write loop, hazard check) and of the top's input ports, one table per corner in `build/flat_timing/risk_paths/`; a report that fails only when a group finds no cell or path (fault target `risk-paths-fault`) |
| `make slice-abstract` | the slice's Liberty views against flat timing at SS, TT and FF: setup and hold requirements of the inputs and clock to output of the outputs per port group, failing where one parts from flat by more than 30 ps, in `build/slice_abstract/` (fault target `slice-abstract-fault`) |
| `make budget-check`, `make slice-budgets` | the slice port budget set timed on both sides (the routed top in all four placements and the routed slice, func and shift, SS and FF, on sign-off's layouts and extraction, beside flat timing's paths through each group), failing under 10 ps on either side, in `build/budgets/`; `slice-budgets` times the slice's side alone (fault target `budget-check-fault`) |
| `make record` | renews `runs/signoff.csv` from the build of a finished `make signoff`, for a commit of its own; the sign-off runs of `make signoff` write nothing outside `build/` |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make handoff` | the hand-off views of both levels and the sensor from the final databases and sign-off runs into `build/handoff/`, with a manifest of checksums; fails on any missing or empty view (fault target `handoff-fault`) |
| `make formal` | the RTL's proofs and bounded checks, each with its fault case (in CI) |

`build/` holds every result and is rebuilt from the committed files.
