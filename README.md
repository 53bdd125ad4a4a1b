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

![mdc_top placed, run t02/4](runs/t02-top-placed-run4.png)

The picture is the top of run t02/4 after placement: the four slices (blue
blocks, north R0 and south MX), the spine with the stall-buffer macros at its
west end and the sensor with its halo at the centre.

## Targets and results

Status at milestone 1: both levels are placed at full size; nothing is routed
and nothing is signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, placed | WNS >= -0.056 ns | slice +0.063 ns, top +0.0015 ns | s02 03e495a, t02/4 0d408e7 |
| Top at global route | no overflow at the sensor | overflow 0, 925 nets cross the centre | t02/4 0d408e7 |
| Slice cells | nearest 20,000 | 19,336 (LINE_BUFFERS 1) | s01, s02 |
| Top logic cells (size check) | at most 48,000 | 42,681 | measured on 0d408e7 |
| Slice utilization | 52% | 52.1% | s02 |
| Channel between slices | at most 12 um | 11.98 um | t02/4 |
| Sensor centre | within 20 um of the die centre | 0.0 um | t02/4 |
| Outline | about 2:1 | 432 x 240 um (1.8:1), estimate until RTL freeze | t02/4 |
| Header and beat rates | at least 1000 per kcycle, each way | 1000, 1000, 1000, 1000 | bench +test=workload, b9dd342 |
| Hit latency west to east | at most 8 cycles | 7 | bench +test=workload, b9dd342 |
| Response latency east to west | at most 5 cycles | 5 | bench +test=workload, b9dd342 |
| Coverage | 90% lines and branches | 99.6% lines, 98.5% branches | signoff coverage, b9dd342 |
| Mutants | 26 of 30, 14 of 20 control | top 22 and 15, slice 24 and 20 | signoff mutants, bench 7d411df |
| Hold, routing, DRC, LVS, IR, SLVT share | see limits | not run yet | milestone 2 |

## What is open

- Mutants miss their bar at both levels; the rows stand in `tb/pending`.
- The top reads -93.9 ps at global route although it meets at placement, and
  the slice's reset input has 976 ps of top-side delay against a 667 ps
  budget (Design Specification, section 12.5).
- The top's synthesized size (46,032 cells) is far above the plan's 16,000,
  though within the size limit.
- Clock trees, routing, GDS, abstracts of the routed slice and sign-off of
  both levels are milestone 2 work.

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
| `tests/` | continuous-integration script and the floorplan and scan target check |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the machine's installed tools: Yosys with its slang
front end, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, KLayout's Python module, and `signoff`, the sign-off command. Only
a `signoff run` that ends in SIGNOFF PASS signs a level off. The protocol
models need Debian's `rumur`, which `make model` uses outside CI.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, mutants) at both levels, the slice flow through global placement, the floorplan and scan target check and its fault case, the top's synthesis, and `signoff run --early` at both levels |
| `make bench` | lock, design and bench checks of both levels |
| `make slice-place`, `make mdc_top-place` | each level through placement, a database per stage |
| `make mdc_top-grt` | the top through global routing |
| `make model` | the Murphi models (several minutes, outside CI) |

`build/` holds every result and is rebuilt from the committed files.
