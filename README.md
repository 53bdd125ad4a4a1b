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

![mdc_top globally routed, run t03](runs/t03-top-grt.png)

The picture is the top of run t03 at global route: the four slices (blue,
north R0 and south MX), the spine with the stall-buffer macros at its west
end and the sensor with its halo at the centre. Magenta marks tiles whose
routing demand exceeds 90% of a layer's capacity, and red the cells of the
three worst paths.

## Targets and results

Status at milestone 2: both levels are routed to GDS on the frozen RTL, and
neither is signed off. Every check of `signoff run` has run at both levels in
both modes; what fails stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, SS, sign-off | WNS >= 0 | +39.7 ps (functional mode with scan held off) | s03, 3620029 |
| Hold, slice, FF, sign-off | WNS >= 0 | +12.2 ps | s03, 3620029 |
| Slew, slice | 320 ps at SS | one pin at 449 ps | s03, 3620029 |
| Setup and hold, top, sign-off | WNS >= 0 | setup -110.6 ps at SS, hold -58.4 ps at FF | t03, 19b6b5d |
| Slew, top | 320 ps at SS | 507 pins over on the test_mode tree, worst 547 ps | t03, 19b6b5d |
| Flat timing, both levels, SS func | WNS >= 0 | setup -112.0 ps, hold -42.4 ps | f01, 19b6b5d |
| Flat timing, both levels, FF func | WNS >= 0 | setup +183.6 ps, hold -58.0 ps | f01, 19b6b5d |
| Routing, LVS | no overflow, no marker, LVS clean | slice 0, 0, pass; top 0, 0, pass | s03, t03 |
| Slice cells | nearest 20,000 | 21,775 routed (19,336 at synthesis) | s03 |
| Top size check | at most 48,000 logic cells | 45,750 cells at synthesis | t03 |
| Slice utilization | 52% | 54.3% (derived outline for 52% in Design Specification, section 10.2) | s03 |
| Channel between slices | at most 12 um | 11.976 um | t03 |
| Sensor centre | within 20 um of the die centre | 0.0 um | t03 |
| Outline | about 2:1 | 432 x 240 um built (1.8:1); 436 x 240 um derived at RTL freeze | t03 |
| SLVT share | at most 28% of cells | slice 13.2%, whole design 7.2% (top after the tree) | s03, t03 |
| Static IR drop | slice 1%, top 2%, sensor pins 1% | slice 0.81%; top VDD 4.82%, VSS 5.17% at the slices; sensor pins 0.16% and 0.61% | s03, t03 |
| Port skew, top | 5% or 30 ps of the mean | 76.4 ps at SS on gated port registers | t03 |
| Header and beat rates | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | bench +test=workload, 1025a19 |
| Hit latency west to east | at most 8 cycles | 7 | bench +test=workload, 1025a19 |
| Response latency east to west | at most 5 cycles | 5 | bench +test=workload, 1025a19 |
| Coverage | 90% lines and branches | slice 100% and 99.1%, top 99.9% and 98.8% | signoff coverage, 1025a19 |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 27 and 19 | signoff mutants, 1025a19 |
| Scan shift, every chain | no miss | slice 4 chains pass; routed top timed out after 3,600 s (globally routed top passed) | 22a97e6 scripts on s03, t03 |
| Four-state run after reset | no unknown control output | RTL and netlists pass | 22a97e6 scripts on s03, t03 |

Figures that rest on the SRAMs' typical-only views, or on the slices'
abstracts, are estimates.

## RTL freeze

The RTL was frozen at commit 22a97e6. Every later RTL change needs a reason
from a report, a review or a failing test. The die outline derived at the
freeze (Design Specification, sections 10.1 to 10.3) is 436 x 240 um with
209.628 x 86.4 um slices, and the runs of milestone 2 were built on the
earlier 432 x 240 um with 200.664 um slices. The record is
`runs/r01-rtl-freeze.rst`.

## What is open

- Timing at the top: setup -110.6 ps at SS on one path family (hold
  buffers on the east queue's empty flag into the response registers), and
  hold -58.4 ps at FF, mostly from `u_slice0`, which flat timing shows
  clocked 134 ps before the top's registers. The routed-hold ECO
  (`make mdc_top-eco`) has not run.
- The test_mode tree of the top's clock gates breaks the slew limit
  (507 pins at SS).
- `make signoff` has not yet run from a clean checkout. The top's sign-off
  was run in parts (`--only`, each with its own output folder): timing,
  layout and IR have reported, and its bench, gate-level, mutant and DRC
  checks had not reported at landing.
- The top's supply drop at the slices (4.8% and 5.2% against 2%) and the
  port-register skew of its gated registers (76 ps).
- The two levels' clock-join scripts share code with each other and with the
  scan stitch script; folding it into `flow/common` waits for the next
  layout run, since it changes stage inputs.
- One slew pin in the slice, and the slice utilization of 54.3%, which the
  derived outline answers in the next layout run.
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
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) at both levels, the four-state run and its fault case, the slice flow through global placement, the floorplan and scan target check and its fault case, the top's synthesis, and `signoff run --early` at both levels |
| `make bench` | lock, design and bench checks of both levels |
| `make slice-final`, `make mdc_top-final` | each level to GDS (the slice with its LEF and three Liberty views), a database per stage |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each level, and every own check (hours, outside CI) |
| `make scan-shift`, `make four-state`, `make targets`, `make flat-timing` | the own checks one by one; each has a fault target (`scan-shift-fault`, `four-state-fault`, `targets-faults`, `flat-timing-fault`) |
| `make model` | the Murphi models (several minutes, outside CI) |

`build/` holds every result and is rebuilt from the committed files.
