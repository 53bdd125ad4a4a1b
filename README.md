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

![mdc_top routed, trial a14](runs/a14-top-routed.png)

The picture is the routed top of trial a14, after five ECO rounds on the
routed base of run a05: the four slices (blue, north R0 and south MX), the
spine with the register files at its west end and the sensor with its halo
at the centre. Red marks the cells that the ECO rounds added themselves:
slice-input and slice-output buffers, copies of clock drivers, capture-skew
and port clock chains and delay cells (runs/t09-top-port-skew.rst).

## Targets and results

Status: the slice is signed off and the top is not. The last `make
signoff` to reach its end ran from a clean checkout of commit e4ea9a3 with
an empty home folder (run a04, runs/a04-clean-signoff.rst). The slice ends
in SIGNOFF PASS there, and again in runs a05 (d77c248) and a13 (be174d3),
clean runs stopped in the top's ECO stage. The top's rows below come from
trial a14: the ECO in rounds on a copy of a05's build, four rounds of
a3a5267 and earlier and a fifth with the port clock step of dbe440d,
signed off in that copy (runs/t09-top-port-skew.rst, section 3).
Every timing check passes there; a trial is not a clean run, and a04's
figures stand beside a14's. Run a15, `make signoff` from a clean checkout
of 0cca701, was stopped in the top's ECO (see What is open).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, all corners and modes | WNS >= 0 | +48.2 ps at SS (36 of 36 slack items pass) | s07, f2f5245; a04 and a05 the same |
| Hold, slice | WNS >= 0 | +8.8 ps | s07, f2f5245; a04 and a05 the same |
| Slew and capacitance, slice | 320 ps, Liberty's | pass | s07, f2f5245; a04 and a05 the same |
| Clock slew, slice | 60 ps at TT | 40.8 ps, 0 of 3,223 clock pins over (s05: 115.6 ps) | s07, f2f5245; a04 and a05 the same |
| Port skew, slice | 55.6 ps from the mean | 26.3 ps at SS, 28.7 ps at TT, 30.4 ps at FF | s07, f2f5245; a04 and a05 the same |
| Setup, top, SS | WNS >= 0 | +10.2 ps (`east_rdata_valid` to the clock gate of `u_east_in.g_beat[3]`); TT +154.9 ps, FF +231.6 ps (a04: -51.5 ps, 45, the table read) | a14, be174d3+ (trial); a04, e4ea9a3 |
| Hold, top | WNS >= 0 | +45.7 ps SS, +29.8 ps TT, +18.9 ps FF, func and shift (a04: -8.0 ps at FF, 4 endpoints) | a14, be174d3+ (trial); a04, e4ea9a3 |
| Slew, top | 320 ps | pass at SS, TT and FF (worst 285.8 ps at SS) | a14, be174d3+ (trial); a04 passed |
| Clock slew, top | 60 ps at TT | 55.8 ps, 0 of 14,851 clock pins over, pass (a04: 54.1 ps) | a14, be174d3+ (trial) |
| Port skew, top | 55.6 ps from the mean | 47.2 ps at SS, 40.2 ps at TT, 45.0 ps at FF, 0 of 5,570 port registers over (a12: 56.2 ps at SS; a04: 86.3 ps at SS) | a14, be174d3+ (trial); a04, e4ea9a3 |
| Levels, top | the slice in place signed off | failed in a04 on a side run's folder (see the record); the slice's own run of a04 passes | a04, e4ea9a3 |
| Static IR drop, top | 2% | VDD 1.77% (12.4 mV at u_slice1), VSS 1.58%; power 245.5 mW at TT | a04, e4ea9a3 |
| Sensor supply drop | 1% | 0.154% and 0.196% (own check) | k03 (t05) |
| Static IR drop, slice | 1% | VDD 0.76%, VSS 0.81% | s07, f2f5245; a04 and a05 the same |
| Routing, LVS, equivalence | no marker, LVS clean, netlist equals RTL | slice pass, top pass | a04, e4ea9a3 |
| DRC | no marker outside the stock rules | 0 at both levels | a04, e4ea9a3 |
| Slice utilization | 52 +/- 2% | 51.94% (own check) | s07 |
| Channel between slices | at most 12 um | 11.988 um | k03 (t05) |
| Sensor centre | within 20 um of the die centre | 0.02 um | k03 (t05) |
| Outline | about 2:1 | 436 x 240 um (1.82:1) | k03 (t05) |
| Die area | at most 104,640 um2 top, 18,112 um2 slice | 104,640 um2 and 18,111.9 um2 | a04, e4ea9a3 |
| SLVT share | at most 28% of cells | slice 13.3% (s07); whole design 7.9% (t05) | k03 |
| Header and beat rates | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | bench +test=workload, 7a6e6fd |
| Hit latency west to east | at most 8 cycles | 7 | bench +test=workload, 7a6e6fd |
| Response latency east to west | at most 5 cycles | 5 | bench +test=workload, 7a6e6fd |
| Coverage | 90% lines and branches | slice 100% and 99.1%, top 99.9% and 98.8% | a04, e4ea9a3 |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 28 and 20 | a04, e4ea9a3 |
| Flat timing, both levels | WNS >= 0 | a12: SS setup +9.5 ps, hold +31.9 ps; FF setup +239.7 ps, hold +9.8 ps func and +9.3 ps shift, pass (a04: SS setup -51.5 ps, FF hold -8.0 ps) | a12, a3a5267 (trial); a04, e4ea9a3 |
| Scan shift, every chain | no miss | top 21 chains and 27,743 flip-flops, slice 4 chains and 3,223, pass | a04, e4ea9a3 |

Figures that rest on the SRAMs' typical-only views, or on the slices'
views at the top, are estimates. Run a04 built both levels from RTL in one
chain, the top against the views of its own slice (runs/a04-clean-signoff.rst).

## RTL freeze

The RTL was frozen at commit 22a97e6. Every later RTL change needs a reason
from a report, a review or a failing test. The die outline derived at the
freeze (Design Specification, sections 10.1 to 10.3) is 436 x 240 um with
209.628 x 86.4 um slices, and runs s04, s05 and t04 are built on it. The
record is `runs/r01-rtl-freeze.rst`.

## What is open

- The top is not signed off by a clean run. Trial a14 (four ECO rounds
  and a fifth with the port clock step, on a copy of run a05's build)
  ends in SIGNOFF PASS in that copy, 29 checks
  (runs/excerpts/a14_signoff_top.txt); trial a12 before the step missed
  port skew at SS only, 56.2 ps against 55.6 ps. `signoff/pending` holds
  no row.
- Run a15, `make signoff` from a clean checkout of 0cca701, signed off the
  slice again (SIGNOFF PASS) and was stopped at this session's landing
  in round 2 of the top's ECO, 3 h 9 min after its start: round 1 routed at
  setup -63.5 ps, hold -1.6 ps at FF and port skew 48.7 ps by the ECO's
  measure, round 2 legalized at +2.9 ps, +20.0 ps and 49.0 ps
  (runs/t09-top-port-skew.rst, section 5). `make signoff` in its build
  goes on from there; no clean run has yet reached the top's sign-off
  with the ECO in rounds.
- Up to commit e96e484 the ECO repaired on a wrong view of its own
  parasitics: after its edits it read the routed SPEF again, which gave
  changed nets their old wires, or (b31f3d2) no wire at all. That, not the
  reroute, moved its results by about 50 ps between repair and route
  (runs/t08-top-eco-parasitics.rst, section 1). The ECO now reads one
  merged SPEF (`flow/common/spef_merge.py`) and runs in rounds, each on the
  routed and extracted result of the one before; a round still moves by
  10 to 38 ps of setup between its repair and its routed result, since the
  nets it changes are judged on placement estimates.
- `make signoff` takes about six and a half hours with four ECO rounds
  of about 55 minutes each on twelve threads (about 40 minutes of
  detailed routing a round, every signal net from its guide), by the
  stage times of runs a13 and a15; a round without misses passes its
  database on. That is longer than one working session here, so a clean
  run is resumed in its build across sessions. The first round's
  legalization costs about 30 ps of setup (a15: +1.2 ps repaired,
  -30.1 ps legalized; a09: -33.6 ps legalized), a cause not yet read.
- On a05's base the rounds split 9, 5, 1, 1 and 0 clock leaves or trunks
  (a09, a11, a12, a14; runs/t09-top-port-skew.rst, section 3): the splits
  die out there; on another base it is not shown.
- `make signoff` has not reached its end since a04: runs a05 (d77c248),
  a13 (be174d3) and a15 (0cca701) signed off the slice again and were
  stopped in the top's ECO.
- Flat timing passes on trial a12's database with the slice of a05 (own
  script, both modes at SS and FF on sign-off's extraction): SS func
  setup +9.5 ps, SS hold +31.9 ps, FF hold +9.8 ps in func and +9.3 ps in
  shift. It has not run on a clean run's database since a04, which
  failed it with the top's misses.
- A timing update before `write_timing_model` moved the slice model's arcs
  by 28 ps in a trial, so the slice's register latency is written after
  the model; which of the two models is the truer was not settled.
- Two top mutants survive that no port sequence can reveal: a slice
  beat-1 gate enable stuck at 1, whose extra loads rewrite the same beat,
  and a clock gate's test pin tied low, which only scan capture could see.
- The ECO stage's buffer insertions at slice outputs and slice inputs
  repeat one shape of code. The two levels' clock-join scripts still share the search for the
  chain's end buffer, and `flow/handoff/load.tcl` repeats the run-time
  Liberty copies of `flow/common/stage_timing.tcl`.
- The release fault of flat timing counts only the script's exit 2 (a
  design it cannot time) as a catch, since the clean design still misses
  with exit 1.
- Release 1.0 is not declared: the top is not signed off. On a04's build
  the slice's `signoff run --release` ends in SIGNOFF PASS with its three
  release faults caught (run a04s), `make handoff` writes 95 views (850.4
  MB, run h01) and `make handoff-fault` names each damaged one; the top's
  release run is in runs/a04-clean-signoff.rst, section 7.
- The rows of `signoff/pending` list each miss with its figure.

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
| `make risk-paths` | flat slack at SS and FF of the four known timing risks (response crossing, fill and writeback, read-modify-write loop, hazard check), one table per corner in `build/flat_timing/risk_paths/`; a report that fails only when a group finds no cell or path (fault target `risk-paths-fault`) |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make handoff` | the hand-off views of both levels and the sensor from the final databases and sign-off runs into `build/handoff/`, with a manifest of checksums; fails on any missing or empty view (fault target `handoff-fault`) |
| `make formal` | the RTL's proofs and bounded checks, each with its fault case (in CI) |

`build/` holds every result and is rebuilt from the committed files.
