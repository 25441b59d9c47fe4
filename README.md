# hythe-pg: gradient paint generator

The paint generator computes the paint color of four pixels per cycle for the
compositor of a 2D vector graphics GPU. A span command names a start pixel, a
length and a paint; the generator reads the paint record, deals the pixels to
four identical slices, and each slice maps its pixel through the paint's 3x3
transform, computes a linear, two-point radial or conical sweep parameter,
applies the spread mode and interpolates two premultiplied RGBA16 ramp entries.
The top level serves the eight ramp reads of every cycle from 8 ramp banks and
returns 256-bit color beats. Paint records and ramps are loaded over AHB-Lite.
The design targets IHP SG13G2 at 135 MHz: one slice partition (paint_slice)
hardened once and placed four times, and a top level (paint_gen) with 8 ramp
bank SRAMs and 2 paint store SRAMs.

<img src="runs/slice_placed.png" width="220" alt="placed paint_slice, cells coloured by unit">

The picture is the placed slice of the run recorded in runs/slice_place_1.rst
(commit 6f25fbe; cells coloured by unit, signal pins on the east edge).

## Status

Bench figures come from commit b31d64b (RTL of 8304e05, unchanged since). The slice's layout figures come
from its flow and sign-off run on commit a3d580d, whose slice RTL is the same. The top's figures come from
the run that the table names.
The design is not signed off. The slice's whole `signoff run` passed 26 checks and has one open item; the
top has had no whole run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Paint clock, slice | 7.407 ns (135 MHz), setup at slow_1p08V_125C, hold at both corners, 5% OCV | placed +0.054 ns; routed setup +0.383 ns, hold +0.017 ns, func and shift | runs/slice_place_1.rst, runs/slice_signoff_1.rst |
| Paint clock, top | placed WNS no worse than -0.37 ns (5% of the period) at this stage | placed -0.943 ns; -1.076 ns setup and -0.402 ns hold after the clock tree | runs/top_place_1.rst (RTL 8304e05, flow f28fec3) |
| Throughput, sustained workload | 3.2 pixels per cycle with 8 banks (3.5 with 16) | 3.589 at 8 banks | bench workload run |
| Span accepted to first color | at most 56 cycles | 53 worst over all runs, 44 in the workload | bench, every run |
| Ramp read, request to data at the slice | at most 7 cycles, equal for all slices | 6 on every slice | scripts/run_ramp_latency.sh |
| Slice size | about 17,000 cells planned; synthesis bar 51,000 | 42,754 logic cells | slice sign-off size check |
| Top size, own logic | about 13,000 planned; synthesis bar 39,000 | 33,474 logic cells (8 banks) | runs/top_place_1.rst, counted at the floorplan |
| Slice routing, DRC, LVS, antennas | clean | clean | slice sign-off |
| Static IR drop | 3% per rail, 1.5% in each level | slice 0.09% from its own pins; top not measured | slice sign-off |
| Idle power | at most 15% of full load | not measured | none |
| Global route of the top column | no overflow | 3,607 on the placed database and 10,309 on the tree database (two iterations); 5,200 after the flow's 30 iterations | runs/top_place_1.rst |
| One slice constraint set in all four contexts | flat timing with parasitics | not run (top not routed) | none |
| Mutants | 26 of 30, 14 of 20 in control | slice pass; top 27 of 30, 14 of 20 | sign-off mutants at both levels |
| Coverage | 90% of lines and branches | pass through the top's bench | slice sign-off run; the top's own coverage check was not rerun on this RTL |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table, with the lean arithmetic (revision 2 of the per-pixel function) and RAMP_BANKS = 8 after the first synthesis.
- RTL of both levels and the bit-exact reference model; the self-checking bench passes all eleven runs at both levels, with mutants at both levels in CI.
- The slice from RTL to GDS with the committed flow: its first whole sign-off run passed 26 checks (timing in both modes at every corner, DRC, LVS, IR, equivalence, gate simulation, coverage, mutants).

Open (each in signoff/pending or below):
- The slice's electrical check: three scan ports without a port buffer.
- The top: placed, clock tree built and globally routed only. Placed setup misses by 0.94 ns (lane start stage 1 in the north band), and global route overflows over the SRAM column, so review finding R4 is not met. runs/top_place_1.rst names the next steps.
- Not yet done: RTL freeze, the scan shift simulation, flat timing of the assembled generator and the one rebudget, the idle power ratio, the IR split between the levels, hand-off views in the Makefile, and `make signoff`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: pg_pkg.sv, common/ (clock gate, synchronizers, SRAM wrappers), slice/, top/ |
| model/ | bit-exact reference model (paint_model.py) and its floating-point geometry check |
| tb/ | self-checking top-level testbench (eleven runs) |
| tests/ | case generator (tests/generators), generated cases and the inputs of the project's checks (tests/cases) |
| constraints/ | SDC by level and mode (func, shift), arranged by clock and interface |
| flow/ | OpenROAD-flow-scripts configurations and hook scripts: scripts/ (shared synthesis), slice/, top/ |
| scripts/ | the project's own checks: floorplan and scan, four-state simulation, ramp read latency |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, integration notes, design review table (reStructuredText) |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of its machine: the `signoff` command
(version 1.6d), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout, Python 3
and the IHP SG13G2 PDK in $PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

The test command is `bash .ci/run`. It runs the benches and mutants at both
levels, the model's self test and geometry check, the four-state and ramp
latency checks, the slice flow through placement with its floorplan and scan
check, `signoff run --early` on the placed slice and on the top's synthesized
netlist, and the seen-to-fail cases of the project's checks. It prints
`N passed, N failed`.

| Command | Result |
|---|---|
| `make slice-place`, `make slice-final` | slice through placement, or to GDS, in build/paint_slice |
| `make slice-views SLICE_VIEW_SOURCE=6_final` | slice abstract, Liberty per corner and GDS for the top |
| `make top-place`, `make top-grt` | top through placement or global route, in build/paint_gen |
| `make top-views` | top abstract, Liberty per corner and GDS from its 6_final database, in build/paint_gen/handoff |
| `make check-xprop`, `make check-ramp-latency` | four-state and ramp latency simulations, in build/checks |
| `make check-scan-shift`, `make check-idle-power`, `make check-flat-timing` | scan shift through every chain, idle power and flat timing of the assembled generator, in build/checks |
| `signoff run signoff/paint_slice.toml` | the slice's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS after build/paint_slice and build/paint_gen are removed, then both sign-off runs (in build/signoff) and every project check. Every step runs even after a failure, and the closing table lists each result, with logs in build/signoff/steps. It takes hours and is not run in CI. |

build/ is a link to a folder under /var/cache on the development machine and
is never committed; a fresh checkout builds into a plain folder.
