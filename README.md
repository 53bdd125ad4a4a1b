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

![mdc_top routed, run t06](runs/t06-top-routed.png)

The picture is the routed top of run t06: the four slices (blue, north R0
and south MX), the spine with the register files at its west end and the
sensor with its halo at the centre. Magenta marks tiles whose global
routing demand exceeds 90% of a layer's capacity (tiles of eight router
cells), and red the cells of the worst setup path.

## Targets and results

Status: the slice is signed off: its database of run s07 ends in SIGNOFF
PASS, signed off again in this checkout with the locked die-area goal (run
s07b, commit 3e18389). The top is not signed off. Run t06 (commit 825ae03),
with four s07 slices in place, is routed to GDS; its sign-off passes 26
checks (levels, power and IR in a run of their own after the slice's) and
misses setup, hold, slew and clock slew, each standing in `signoff/pending`
with its figure. Port skew now passes. `make signoff` last ran from a clean
checkout at 1d4d135 (run a01, 3 h 4 min), with both levels SIGNOFF OPEN at
that commit, and has not been run since the changes of run t06. The figures
below come from `signoff run` with `--record` unless the row says
otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, all corners and modes | WNS >= 0 | +48.2 ps at SS (36 of 36 slack items pass) | s07, f2f5245 |
| Hold, slice | WNS >= 0 | +8.8 ps | s07, f2f5245 |
| Slew and capacitance, slice | 320 ps, Liberty's | pass | s07, f2f5245 |
| Clock slew, slice | 60 ps at TT | 40.8 ps, 0 of 3,223 clock pins over (s05: 115.6 ps) | s07, f2f5245 |
| Port skew, slice | 55.6 ps from the mean | 26.3 ps at SS, 28.7 ps at TT, 30.4 ps at FF | s07, f2f5245 |
| Setup, top, SS | WNS >= 0 | -169.4 ps, 263 endpoints (t05: -286.1 ps, 606) | t06, 825ae03 |
| Hold, top | WNS >= 0 | -11.1 ps SS, -12.2 ps TT, -31.2 ps FF (202 endpoints), shift FF -39.2 ps (t05: FF -41.1 ps, 432) | t06, 825ae03 |
| Slew, top | 320 ps | 23 pins at SS (491.6 ps), 1 at TT and FF (342.3 ps); test-mode tree clean (t05: 262 pins at SS, 735.6 ps) | t06, 825ae03 |
| Clock slew, top | 60 ps at TT | 100.3 ps, 20 of 14,848 clock pins (t05: 254.1 ps, 45) | t06, 825ae03 |
| Port skew, top | 55.6 ps from the mean | pass at SS, TT and FF (t05: 59.7 ps at SS) | t06, 825ae03 |
| Levels, top | the slice in place signed off | pass (slices of s07, run s07b) | t06, 825ae03 |
| Static IR drop, top | 2% | VDD 1.77%, VSS 1.58% at the slices (12.4 mV); power 245.3 mW at TT | t06, 825ae03 |
| Sensor supply drop | 1% | 0.154% and 0.196% (own check) | k03 (t05) |
| Static IR drop, slice | 1% | VDD 0.76%, VSS 0.81% | s07, f2f5245 |
| Routing, LVS, equivalence | no marker, LVS clean, netlist equals RTL | slice pass, top pass | s07b, t06 |
| DRC | no marker outside the stock rules | 0 at both levels (13,908 markers in the slice in rules that stock blocks break) | s07b, t06 |
| Slice utilization | 52 +/- 2% | 51.94% (own check) | s07 |
| Channel between slices | at most 12 um | 11.988 um | k03 (t05) |
| Sensor centre | within 20 um of the die centre | 0.02 um | k03 (t05) |
| Outline | about 2:1 | 436 x 240 um (1.82:1) | k03 (t05) |
| Die area | at most 104,640 um2 top, 18,112 um2 slice | 104,640 um2 and 18,111.9 um2 | t06, s07b |
| SLVT share | at most 28% of cells | slice 13.3% (s07); whole design 7.9% (t05) | k03 |
| Header and beat rates | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | bench +test=workload, 7a6e6fd |
| Hit latency west to east | at most 8 cycles | 7 | bench +test=workload, 7a6e6fd |
| Response latency east to west | at most 5 cycles | 5 | bench +test=workload, 7a6e6fd |
| Coverage | 90% lines and branches | slice 100% and 99.1%, top 99.9% and 98.8% | s07b, t06 sign-off |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 28 and 20 | s07b, t06 sign-off |
| Flat timing, both levels | WNS >= 0 | SS setup -169.4 ps, hold -18.8 ps, shift hold -33.5 ps; FF setup +194.1 ps, hold -38.5 ps, shift hold -52.2 ps | f04 (t06 with s07) |
| Scan shift, every chain | no miss | slice 4 chains and 3,223 flip-flops pass (s07); both levels pass (a01) | k03, a01 |

Figures that rest on the SRAMs' typical-only views, or on the slices'
views at the top, are estimates. Run t06's top was built against the
views of s07 and signed off with s07 in place (runs/t06-top-closure.rst);
run a01's top against its own slice, identical to s05
(runs/a01-clean-signoff.rst).

## RTL freeze

The RTL was frozen at commit 22a97e6. Every later RTL change needs a reason
from a report, a review or a failing test. The die outline derived at the
freeze (Design Specification, sections 10.1 to 10.3) is 436 x 240 um with
209.628 x 86.4 um slices, and runs s04, s05 and t04 are built on it. The
record is `runs/r01-rtl-freeze.rst`.

## What is open

- The top is not signed off. Run t06 misses setup by 169.4 ps at SS on one
  path family: the select of the west writeback-beat merge
  (`u_east_out.wb_pull`) sits at the east end and crosses about 230 um
  through 13 buffers to the merge stage west of the sensor. Commit 445d7aa
  gives the merge kept copies of the select registers, which the placer
  can put beside it; the bench and the proof pass on it, and it has not
  yet been through a layout run.
- Hold misses by 31.2 ps at FF (202 endpoints) on input ports, the west
  slices' writeback beats into the merge stage and, in shift mode, `rst_n`
  into the reset synchronizer; 23 pins break the slew limit at SS and 20
  clock pins the clock-slew limit at TT (100.3 ps).
- The scripted ECO stage on the routed database (`flow/mdc_top/eco.tcl`,
  `make mdc_top-eco`) is part of `make signoff`, and sign-off reads its
  database. On a copy of t06 (run t06e) it took setup at SS to -89.3 ps
  (59 endpoints), hold at FF to -5.9 ps (2), slew to 3 pins at SS and the
  clocks check to a pass, but detailed routing clean needed every signal
  wire removed (69 min on 4 threads), shift-mode hold from `rst_n` stays
  at -40.5 ps, and the ECO database has had no whole sign-off run.
- Flat timing (f04) fails on the same setup path and on hold; the slices'
  registers arrive 9 to 42 ps before the top's at SS (f03: 66 to 83 ps),
  since a slice pin was fed up to 18 ps early at the tree stage and the
  routed tree moved the rest.
- A timing update before `write_timing_model` moved the slice model's arcs
  by 28 ps in a trial, so the slice's register latency is written after
  the model; which of the two models is the truer was not settled.
- `make signoff` last ran from a clean checkout at 1d4d135 (a01); run t06
  was built in the project's checkout and the slice of s07 in a working
  checkout of its commit.
- Two top mutants survive that no port sequence can reveal: a slice
  beat-1 gate enable stuck at 1, whose extra loads rewrite the same beat,
  and a clock gate's test pin tied low, which only scan capture could see.
- The two levels' clock-join scripts still share the search for the
  chain's end buffer, and `flow/handoff/load.tcl` repeats the run-time
  Liberty copies of `flow/common/stage_timing.tcl`.
- The release fault of flat timing counts only the script's exit 2 (a
  design it cannot time) as a catch, since the clean design still misses
  with exit 1.
- `make handoff` (run once on s07 and t05: 95 files) and the release
  faults (each caught with `signoff run --only faults`) have not yet run
  on a release build, and `signoff run --release` has not been run.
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
| `make model` | the Murphi models (several minutes, outside CI) |
| `make handoff` | the hand-off views of both levels and the sensor from the final databases and sign-off runs into `build/handoff/`, with a manifest of checksums; fails on any missing or empty view (fault target `handoff-fault`) |
| `make formal` | the RTL's proofs and bounded checks, each with its fault case (in CI) |

`build/` holds every result and is rebuilt from the committed files.
