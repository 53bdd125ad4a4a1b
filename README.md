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

![mdc_top routed, run t05](runs/t05-top-routed.png)

The picture is the routed top of run t05: the four slices (blue, north R0
and south MX), the spine with the register files at its west end and the
sensor with its halo at the centre. Magenta marks tiles whose global
routing demand exceeds 90% of a layer's capacity, and red the cells of the
worst setup path.

## Targets and results

Status: the slice is signed off: run s07 ends in SIGNOFF PASS. The top of
run t05, with four s07 slices in place, is routed to GDS and ends in
SIGNOFF OPEN with 25 checks passed (levels among them); it misses setup,
hold, slew, clock slew and port skew, each standing in `signoff/pending`
with its figure.
`make signoff` ran once from a clean checkout to its end (run a01, commit
1d4d135, 3 h 4 min), with both levels SIGNOFF OPEN at that commit. The
figures below come from `signoff run` with `--record` unless the row says
otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, all corners and modes | WNS >= 0 | +48.2 ps at SS (36 of 36 slack items pass) | s07, f2f5245 |
| Hold, slice | WNS >= 0 | +8.8 ps | s07, f2f5245 |
| Slew and capacitance, slice | 320 ps, Liberty's | pass | s07, f2f5245 |
| Clock slew, slice | 60 ps at TT | 40.8 ps, 0 of 3,223 clock pins over (s05: 115.6 ps) | s07, f2f5245 |
| Port skew, slice | 55.6 ps from the mean | 26.3 ps at SS, 28.7 ps at TT, 30.4 ps at FF | s07, f2f5245 |
| Setup, top, SS | WNS >= 0 | -286.1 ps, 606 endpoints (a01: -87.6 ps, 36) | t05, bc02458 |
| Hold, top | WNS >= 0 | -17.8 ps SS, -21.5 ps TT, -41.1 ps FF (432 endpoints; a01: -79.9 ps, 981) | t05, bc02458 |
| Slew, top | 320 ps | 262 pins at SS, 130 at TT, 131 at FF; the outstanding table's gate SE pins up to 735.6 ps (a01: 138 pins, 631 ps) | t05, bc02458 |
| Clock slew, top | 60 ps at TT | 254.1 ps, 45 of 14,841 clock pins (a01: 161.8 ps, 100) | t05, bc02458 |
| Port skew, top | 55.6 ps from the mean | 59.7 ps at SS, 29 of 5,564 port registers (a01: 116.9 ps, 1) | t05, bc02458 |
| Levels, top | the slice in place signed off | pass (slices of s07) | t05, bc02458 |
| Static IR drop, top | 2% | VDD 1.77%, VSS 1.58% at the slices (12.4 mV); power 244.1 mW at TT | t05, bc02458 |
| Sensor supply drop | 1% | 0.154% and 0.196% (own check) | k03 (t05) |
| Static IR drop, slice | 1% | VDD 0.76%, VSS 0.81% | s07, f2f5245 |
| Routing, LVS | no marker, LVS clean | slice pass, top pass | s07, t05 |
| DRC | no marker outside the stock rules | 0 at both levels (13,908 and 310,611 markers in rules that stock blocks break) | s07, t05 |
| Slice utilization | 52 +/- 2% | 51.94% (own check) | s07 |
| Channel between slices | at most 12 um | 11.988 um | k03 (t05) |
| Sensor centre | within 20 um of the die centre | 0.02 um | k03 (t05) |
| Outline | about 2:1 | 436 x 240 um (1.82:1) | k03 (t05) |
| SLVT share | at most 28% of cells | slice 13.3% (s07); whole design 7.9% (t05) | k03 |
| Header and beat rates | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | bench +test=workload, 7a6e6fd |
| Hit latency west to east | at most 8 cycles | 7 | bench +test=workload, 7a6e6fd |
| Response latency east to west | at most 5 cycles | 5 | bench +test=workload, 7a6e6fd |
| Coverage | 90% lines and branches | slice 100% and 99.1%, top 99.9% and 98.8% | s07, t05 sign-off |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 28 and 20 | s07, t05 sign-off |
| Flat timing, both levels | WNS >= 0 | SS setup -286.1 ps, hold -50.0 ps, shift hold -65.1 ps; FF setup +176.6 ps, hold -43.1 ps, shift hold -53.8 ps | f03 (t05 with s07) |
| Scan shift, every chain | no miss | slice 4 chains and 3,223 flip-flops pass (s07); both levels pass (a01) | k03, a01 |

Figures that rest on the SRAMs' typical-only views, or on the slices'
views at the top, are estimates. Run t05's top was built against the
views of s07 and signed off with s07 in place; run a01's top against its
own slice, identical to s05 (runs/t05-top-tree-trials.rst,
runs/a01-clean-signoff.rst).

## RTL freeze

The RTL was frozen at commit 22a97e6. Every later RTL change needs a reason
from a report, a review or a failing test. The die outline derived at the
freeze (Design Specification, sections 10.1 to 10.3) is 436 x 240 um with
209.628 x 86.4 um slices, and runs s04, s05 and t04 are built on it. The
record is `runs/r01-rtl-freeze.rst`.

## What is open

- The top is not signed off. Run t05 (the slice of s07 in place) misses
  setup by 286.1 ps at SS on one path family, from the east queue's empty
  flag through about 20 cells into the response's e2 payload registers
  (-87.6 ps in a01, whose global-route stage still repaired).
- Routing congestion south-east of the sensor: one block of tiles over 90%
  of capacity (up to 146%) over the outstanding table and the response
  registers, while the spine east of it is nearly empty. Clock leaves there
  route through it: in t05 a leaf of 10 flops within 33 x 13 um has
  6.6 kOhm of wire in the flow's extraction, and sign-off reads 254.1 ps
  of clock slew at TT on its pins, where the tree stage's estimate was
  38 ps.
- The outstanding table's clock-gate SE pins reach 691 to 736 ps of slew
  after routing (t05; 595 to 631 ps in a01): the test-mode tree is repaired
  after the tree stage on placement estimates only, since later repairs see
  the pin held by case analysis.
- No repair runs at global route (the incremental route after it did not
  end in t05) or after detailed routing (both placements of a route ECO
  broke the routed database, runs/s04-slice-outline.rst, section 3).
- The slices' clock feeds at the top balance the slow view's
  `max_clock_tree_path` against the top's mean, not the slice registers'
  mean: in f03 the slices' registers arrive 66 to 83 ps before the top's
  (in a01, two slices 57 ps before the other two).
- `make signoff` last ran from a clean checkout at 1d4d135 (a01); the flow
  has changed since, and the slice of s07 and the top of t05 were built in
  a working checkout from their commits.
- Two top mutants survive that no port sequence can reveal: a slice
  beat-1 gate enable stuck at 1, whose extra loads rewrite the same beat,
  and a clock gate's test pin tied low, which only scan capture could see.
- The two levels' clock-join scripts still share the search for the
  chain's end buffer.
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
