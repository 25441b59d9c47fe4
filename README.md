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

<img src="runs/slice_routed.png" width="220" alt="routed paint_slice">

The picture is the routed slice of the rebuild recorded in
runs/top_route_4.rst (section 2; the flow's final report image, signal pins on
the east edge).

## Status

The RTL is frozen at commit f846b24 (specification, section 19.1). The figures
below come from runs on commits 050c198 (the slice's repair stage and its
SIGNOFF PASS), 5b4c55c (the top rebuilt on the new slice views, its repair
and its sign-off run) and, where a row says so, earlier commits recorded in
runs/top_route_4.rst and runs/top_place_2.rst.

Signed off: **paint_slice** under the committed (rebudgeted) constraint set,
SIGNOFF PASS with 27 checks passed, setup +0.009 ns and hold +0.039 ns
(build/signoff/slice_eco2, runs/route_5.rst, section 3), after its repair
stage on sign-off parasitics (make slice-eco).
Not signed off: **paint_gen**. It was rebuilt on those slice views and
repaired on its routed database (make top-eco, flow variant eco, 5b4c55c),
routes with no violation and no antenna fault, and its sign-off run
(build/signoff/paint_gen) ended SIGNOFF FAIL with 27 checks passed, DRC,
LVS, routing, antennas and IR among them. Open are slack, electrical and
clocks: setup -1.034 ns on 56 endpoints
(span inputs into the span controller, through a 1.6 ns chain of buffers
that the repair built), hold -0.007 ns on 2 endpoints, capacitance over
300 fF on 191 pins, slew on 2 pins, the typical-corner clock slew on 5 pins
and the port-register skew on 3 of 700 (runs/route_5.rst, section 6).
Recovery, which failed before, passes. The record check fails because
runs/signoff.csv can hold the top's figures only from a passing run. What is still unmet stands in
signoff/pending.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Paint clock, slice | 7.407 ns (135 MHz), setup at slow_1p08V_125C, hold at every corner, 5% OCV, func and shift | under the rebudgeted set, after the repair stage: setup +0.009 ns, hold +0.039 ns (SIGNOFF PASS); +0.301 and +0.023 ns under the first set | runs/route_5.rst, section 3; runs/top_route_4.rst, section 2 |
| Paint clock, top, placed | WNS no worse than -0.37 ns (5% of the period) | -0.363 ns with the planned early SRAM and slice clocks (G8) | runs/top_place_2.rst, row top_place_2d (f846b24) |
| Paint clock, top, routed | 7.407 ns at every corner and mode | after the repair on the routed database: setup -1.034 ns (56 endpoints), hold -0.007 ns, recovery met (sign-off; the earlier top had -0.912, -0.014 and -0.238 ns) | runs/route_5.rst, section 6 |
| Global route of the top column (review finding R4) | no overflow | 0 in the column, the side channels and elsewhere (173,877 gcells) | runs/route_5.rst, section 4 |
| Throughput, sustained workload | 3.2 pixels per cycle with 8 banks | 3.577 | sign-off bench of both sign-off runs of this session (bench figure bench_pixels_per_cycle) |
| Span accepted to first color | at most 56 cycles | 44 (bench figure bench_span_latency_cycles) | same bench runs |
| Ramp read, request to data at the slice | at most 7 cycles, equal for all slices | 6 on every slice | scripts/run_ramp_latency.sh in CI |
| Slice routing, DRC, LVS, antennas, IR | clean, 1.5% drop | clean | runs/route_5.rst, section 3 |
| Top LVS, routing, antennas, grid, IR (sign-off checks) | clean | DRC, LVS, routing, antennas, grid and IR pass on the repaired top of 5b4c55c | runs/route_5.rst, section 6 |
| Static IR drop split | 1.5% in the top and 1.5% in the slice, 3% summed | on the repaired routed top: top 0.428% (VDD) and 0.277% (VSS) worst, slice 0.163% and 0.112%, summed at the feeds 0.235% and 0.193%: PASS | `make check-ir-split`, runs/route_5.rst, section 6 |
| Idle power | at most 15% of full load | 14.76% of the busy floor (9.00% of busy) on the repaired routed top: PASS, with 0.24 points to spare | `make check-idle-power`, runs/route_5.rst, section 6 |
| Scan shift through every chain | every chain shifts a pattern | all 4 slice chains and all 21 chains at the top's ports pass on the repaired routed top | `make check-scan-shift`, runs/route_5.rst, section 6 |
| One slice constraint set in all four placements | flat timing with parasitics, one rebudget | on the top built on the rebudgeted slice: every slice copy setup +0.009 ns, hold +0.056 ns, boundary paths at least +0.539 ns setup and +0.230 ns hold; the top's own -1.030 ns setup and -0.107 ns hold remain. The one rebudget was made from the earlier flat run | runs/route_5.rst, section 6; runs/top_route_4.rst, section 8 |
| Coverage | 90% of lines and branches | top 99.93% lines, 99.68% branches; slice 99.87%, 99.65% (f846b24) | .ci/run |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table; RAMP_BANKS = 8 after the first synthesis.
- RTL of both levels, frozen at f846b24, and the bit-exact reference model; the self-checking bench and mutants at both levels, and coverage at both levels, in CI.
- The slice from RTL to GDS with the committed flow and its repair stage, under the rebudgeted constraint set, and its whole sign-off run: SIGNOFF PASS, recorded in runs/signoff.csv.
- The top's placement within 5% of the period, its global route with no overflow in the column (R4), and its detailed route and GDS from the committed flow.
- Flat timing of the assembled generator (scripts/run_flat_timing.sh) on the repaired routed top, and the one rebudget of the slice constraint set made from it (scripts/run_rebudget.sh, tested in CI); budgets before and after in runs/top_route_4.rst, section 8, and the specification, section 18.3.
- Scan shift, idle power and the static IR drop split on the repaired routed top: all pass.
- `make signoff`, which rebuilds both levels from a clean checkout and runs both sign-off runs and the project's checks.

Open (each in signoff/pending):
- The top's setup, hold, capacitance, slew, clock-slew and port-skew misses after the repair; the next step is taking out the buffer chains that the repair built on the span inputs.
- Six mutants that survive the top's bench (signoff/pending, row mutant_survivors): four are argued equivalent or to change only outputs that the interface leaves undefined, not proved; two (the arbiter's held_after_now, the AHB read data after a ramp write) change ports only where the specification states no value, and no bench check catches them. Two earlier survivors are killed by the extended latency and gradients runs.
- The top's sign-off record row (runs/signoff.csv), written by a whole run with --record once the top passes.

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
| `make slice-eco` | timing repair on the routed slice on sign-off parasitics, as the flow variant eco (the slice's final database) |
| `make slice-views SLICE_VIEW_SOURCE=6_final` | slice abstract, Liberty per corner and GDS for the top |
| `make top-place`, `make top-grt`, `make top-final` | top through placement, global route or GDS, in build/paint_gen |
| `make top-eco` | timing repair on the routed top as the flow variant eco, with its report and GDS (the top's final database) |
| `make top-views` | top abstract, Liberty per corner and GDS from the eco variant's 6_final database, in build/paint_gen/handoff |
| `make check-xprop`, `make check-ramp-latency` | four-state and ramp latency simulations, in build/checks |
| `make check-scan-shift`, `make check-idle-power`, `make check-flat-timing`, `make check-ir-split` | scan shift through every chain, idle power, flat timing of the assembled generator and the static IR drop split, in build/checks |
| `signoff run signoff/paint_slice.toml` | the slice's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS after build/paint_slice and build/paint_gen are removed, then both sign-off runs (in build/signoff) and every project check. Every step runs even after a failure, and the closing table lists each result, with logs in build/signoff/steps. It takes hours and is not run in CI. |

build/ is a link to a folder under /var/cache on the development machine and
is never committed; a fresh checkout builds into a plain folder.
