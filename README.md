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

![mdc_top routed, run a04](runs/a04-top-routed.png)

The picture is the routed top of run a04 after its ECO stage: the four
slices (blue, north R0 and south MX), the spine with the register files at
its west end and the sensor with its halo at the centre. Red marks the
cells of the worst setup path, from the clock's delay buffers in the south
channel to the table read east of the sensor.

## Targets and results

Status: the slice is signed off and the top is not. The last `make
signoff` to reach its end ran from a clean checkout of commit e4ea9a3 with
an empty home folder (run a04, runs/a04-clean-signoff.rst); the figures
below come from it unless the row says otherwise. The slice ends in
SIGNOFF PASS there, and again in run a05 (d77c248), a clean run that was
stopped at the top's ECO stage. The top of a04 misses setup by 51.5 ps at
SS, hold by 8.0 ps at FF and port skew at every corner. The tree-stage
and ECO changes since (runs/t07-top-clock-eco.rst) have not yet been
through a whole clean run: on a05's routed base the ECO of 93cdabb ends
at setup -55.9 ps and hold -41.4 ps at FF on its own extraction, and its
own guard refuses that database (run a05e, same record, section 6).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice, all corners and modes | WNS >= 0 | +48.2 ps at SS (36 of 36 slack items pass) | s07, f2f5245; a04 and a05 the same |
| Hold, slice | WNS >= 0 | +8.8 ps | s07, f2f5245; a04 and a05 the same |
| Slew and capacitance, slice | 320 ps, Liberty's | pass | s07, f2f5245; a04 and a05 the same |
| Clock slew, slice | 60 ps at TT | 40.8 ps, 0 of 3,223 clock pins over (s05: 115.6 ps) | s07, f2f5245; a04 and a05 the same |
| Port skew, slice | 55.6 ps from the mean | 26.3 ps at SS, 28.7 ps at TT, 30.4 ps at FF | s07, f2f5245; a04 and a05 the same |
| Setup, top, SS | WNS >= 0 | -51.5 ps, 45 endpoints, the table read (t06: -169.4 ps, 263) | a04, e4ea9a3 |
| Hold, top | WNS >= 0 | +35.2 ps SS, +10.0 ps TT, -8.0 ps FF (4 endpoints, func and shift); `rst_n` in shift passes (t06: FF -31.2 ps, 202) | a04, e4ea9a3 |
| Slew, top | 320 ps | pass at SS, TT and FF (t06: 23 pins at SS) | a04, e4ea9a3 |
| Clock slew, top | 60 ps at TT | 54.1 ps, pass (t06: 100.3 ps, 20 pins) | a04, e4ea9a3 |
| Port skew, top | 55.6 ps from the mean | 86.3 ps at SS (6 of 5,571 port registers), 77.6 ps at TT (121), 73.1 ps at FF (141) (t06: pass) | a04, e4ea9a3 |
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
| Flat timing, both levels | WNS >= 0 | SS setup -51.5 ps (u_slice0: -34.1 ps on `scan_in[0]`), hold +31.9 ps, shift pass; FF setup +218.5 ps, hold -8.0 ps in func and shift | a04, e4ea9a3 |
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

- The top is not signed off. The last clean run (a04, e4ea9a3) misses
  setup by 51.5 ps at SS on 45 endpoints, mostly the table read from
  `u_east_in.header_index` into `u_response.e2_payload`; hold by 8.0 ps
  at FF on four scan inputs of the outstanding table; and port skew at
  every corner (86.3 ps at SS against 55.6 ps). Each stands in
  `signoff/pending`, with the figures of run a05e beside them.
- The tree stage now merges the sinks of wide leaves into their
  neighbours and hangs split copies on the nearest trunk of their arrival,
  and the ECO stage splits slow leaves and trunks by copies at the same
  depth and delays the clocks of registers that the routed wires leave
  short of setup (runs/t07-top-clock-eco.rst). On a05's base the ECO of
  93cdabb brought the table read to -5.2 ps, but its database ended at
  setup -55.9 ps, hold -42.2 ps at FF, port skew 135.0 ps and clock slew
  63.8 ps at TT, and its own guard refused it (run a05e). Commits e96e484
  and ba13fbf answer the four causes read from that sign-off. Trial a05f
  ran e96e484 on a05's base: hold at FF -30.4 ps (57 endpoints, against
  373), setup -79.6 ps, and five slice-input buffers still over the slew
  limit, so its guard refused it too; ba13fbf has not run.
- The ECO repairs on placement estimates and then routes every signal net
  again from its guides, clock nets included. Paths whose nets it changed
  moved by up to 71 ps in the reroute (a04's table read), and hold paths
  behind new clock buffers by up to 90 ps (trial t07d). No second round
  on routed parasitics has worked yet (t06f, and EST-0104 on the ECO's
  own result).
- `make signoff` has not reached its end since a04: run a05 (d77c248)
  signed off the slice again and was stopped at the top's ECO, which
  trial t07d had shown to skew port registers.
- Flat timing fails with the top's misses. In a04 it had one of its own:
  the top drove the slice's `scan_in[0]` pin at 412 ps of slew, which
  neither level limits (the slice's model has no transition limit on its
  inputs); with the ECO's slice-input buffers (a05e) the slices time at
  +19.2 ps and better at SS, and the top's own misses remain.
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
| `make model` | the Murphi models (several minutes, outside CI) |
| `make handoff` | the hand-off views of both levels and the sensor from the final databases and sign-off runs into `build/handoff/`, with a manifest of checksums; fails on any missing or empty view (fault target `handoff-fault`) |
| `make formal` | the RTL's proofs and bounded checks, each with its fault case (in CI) |

`build/` holds every result and is rebuilt from the committed files.
