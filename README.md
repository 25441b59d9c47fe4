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

<img src="runs/top_layout.png" width="400" alt="routed paint_gen, the whole generator">

The picture is the whole routed generator from its GDS, slices included,
with the straps on Metal5 and above hidden (the top of the clean `make
signoff` run at e0a84ee, runs/route_7.rst, made by `make top-pictures`): the four slices west and east, the column of ramp banks and
paint stores in the middle, span and AHB pins on the north edge and the color
port on the south.

## Status

The RTL has one change since its freeze at f846b24: the span port registers
every input before any logic (d32541c; specification, section 19.1). The
figures below come from one `make signoff` from a clean checkout at commit
e0a84ee (runs/route_7.rst, section 2), unless a row names eco_6e, the best
repaired top, built by the step targets at 41d4f3c (runs/route_7.rst,
sections 5 and 6).

Signed off: **paint_slice**, SIGNOFF PASS with 29 checks passed in the clean
run, setup +0.009 ns and hold +0.039 ns under its rebudgeted constraint set,
recorded in runs/signoff.csv.

Not signed off: **paint_gen**. In the clean run its sign-off ends SIGNOFF
OPEN with 27 checks passed: setup -0.187 ns on 14 of 13,742 endpoints, hold
-0.016 ns at the fast corner on one scan input, capacitance on 3 paint store
outputs, one net of 9 loads, the typical-corner clock slew on 4 pins and
port-register skew 0.565 ns on 3 of 614 registers are open, with the record.
The repair of 41d4f3c (eco_6e) closes electrical and clocks at every corner
and hold everywhere. Its whole sign-off run ends SIGNOFF FAIL with 26 checks
passed: setup -0.144 ns on one endpoint (a ramp bank's read data into the
ramp access registers, through four of the flow's delay cells) is open, one
net over the antenna ratio (391 against 200) fails, and electrical and
clocks failed only because their pending rows covered nothing any more.
Those rows are removed and an antenna row added; with them, its electrical,
clocks and antenna checks read PASS, PASS and OPEN. eco_6e has not yet come
out of a `make signoff` run.
Each miss stands in signoff/pending with its cause.

The clean run's step table listed the top's sign-off step as PASS on an open
verdict, since the steps read only the exit status; they now read the
verdict line. Its flat timing check failed on the top's own setup and hold,
with the figures that sign-off reads; every other project check passed.

Release 1.0 (tag v1.0, 904553c) was made with the top not signed off. The
release runs repeated on the clean run's databases give SIGNOFF PASS for
paint_slice (29 checks) and SIGNOFF FAIL for paint_gen (27 checks passed;
slack, clocks, electrical and record failed), runs/route_7.rst, section 3.
CI (`env HOME=$(mktemp -d) CI=true bash .ci/run`) passed with 22 passed and
0 failed from a fresh clone of 8545b42.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Paint clock, slice | 7.407 ns (135 MHz), setup at slow_1p08V_125C, hold at every corner, 5% OCV, func and shift | setup +0.009 ns, hold +0.039 ns (SIGNOFF PASS, 29 checks) | clean make signoff, runs/route_7.rst, section 2 (e0a84ee) |
| Paint clock, top, placed | WNS no worse than -0.37 ns (5% of the period) | -0.363 ns with the planned early SRAM and slice clocks (G8) | runs/top_place_2.rst, row top_place_2d (f846b24) |
| Paint clock, top, routed | 7.407 ns at every corner and mode | clean run: setup -0.187 ns (14 endpoints), hold -0.016 ns at fast (1 scan input), recovery met. eco_6e: setup -0.144 ns on 1 endpoint, hold met at every corner | runs/route_7.rst, sections 2 (e0a84ee) and 6 (41d4f3c) |
| Global route of the top column (review finding R4) | no overflow | 0 in the column, the side channels and elsewhere (173,877 gcells) | runs/route_6.rst, section 3 |
| Throughput, sustained workload | 3.2 pixels per cycle with 8 banks | 3.577 | sign-off bench, workload run (bench figure bench_pixels_per_cycle) |
| Span accepted to first color | at most 56 cycles | 53, the worst over the bench runs (bench figure bench_max_span_latency_cycles, reset_paint run); 44 in the workload run | sign-off bench, clean run (e0a84ee) |
| Ramp read, request to data at the slice | at most 7 cycles, equal for all slices | 6 on every slice | `make check-ramp-latency`, clean run (e0a84ee) and CI |
| Slice routing, DRC, LVS, antennas, IR | clean, 1.5% drop | clean | slice sign-off, clean run (e0a84ee) |
| Top DRC, LVS, routing, antennas, grid, IR (sign-off checks) | clean | all pass in the clean run; on eco_6e all but one net over the antenna ratio (391 against 200) | runs/route_7.rst, sections 2 and 6 |
| Static IR drop split | 1.5% in the top and 1.5% in the slice, 3% summed | top 0.536% (VDD) and 0.228% (VSS) worst, slice 0.163% and 0.112%, summed at the feeds 0.235% and 0.193%: PASS (eco_6e: top 0.535% and 0.233%, same sums) | `make check-ir-split`, clean run (e0a84ee) |
| Idle power | at most 15% of full load | 14.65% of the busy floor (8.94% of busy): PASS; eco_6e 14.80% (9.04%), 0.2 points under the limit | `make check-idle-power`, clean run (e0a84ee); runs/route_7.rst, section 6 |
| Scan shift through every chain | every chain shifts a pattern | all 4 slice chains and all 21 chains at the top's ports pass, in the clean run and on eco_6e | `make check-scan-shift`, clean run (e0a84ee) |
| Flat timing, one slice constraint set in all four placements | every instance and boundary path, func and shift, slow and fast | FAIL on the top's own paths only: every slice copy setup +0.009 ns and hold +0.056 ns, every boundary path passes; the top -0.187 ns setup and -0.017 ns hold in the clean run, -0.144 ns setup and hold met on eco_6e, as sign-off reads them | `make check-flat-timing`, clean run (e0a84ee); runs/route_7.rst, section 6 |
| Die areas | slice at most 1,165,000 um2, top at most 9,047,000 um2 | 1,164,817 um2 and 9,046,843 um2, the outlines at RTL freeze | sign-off goals check, clean run (e0a84ee) |
| Coverage | 90% of lines and branches | pass at both levels | sign-off coverage check, clean run (e0a84ee) and CI |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table; RAMP_BANKS = 8 after the first synthesis.
- RTL of both levels (frozen at f846b24, with the span port change of d32541c) and the bit-exact reference model; the self-checking bench, coverage and mutants at both levels, in CI.
- The slice from RTL to GDS with the committed flow and its repair stage, and its whole sign-off run: SIGNOFF PASS in the clean `make signoff` run and in its release run, recorded in runs/signoff.csv.
- The top from RTL to GDS with the committed flow and its repair stage; DRC, LVS, routing, grid and IR pass at sign-off; on eco_6e also slew, capacitance, fanout, clock slew, port-register skew and hold at every corner.
- One `make signoff` from a clean checkout (e0a84ee), with the release runs of both levels on its databases (runs/route_7.rst).
- Scan shift, four-state simulation, ramp read latency, idle power and the static IR drop split.
- Hand-off views of both levels (`make handoff`, last built on eco_6e) and the integration notes.

Open (each in signoff/pending):
- The top's setup, -0.144 ns on one endpoint on eco_6e, and one net over the antenna ratio there; its record row, which only a passing run writes.
- Flat timing, which fails on the top's own setup only.
- A `make signoff` run of the current repair (41d4f3c); the clean run at e0a84ee predates it.
- Three mutant survivors that no port-level test can show, with their reasons; three more are proved equivalent by scripts/prove_survivor.py.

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
| `make top-eco` | timing repair on the routed top as the flow variant eco, with its report, its fanout-one buffer report and GDS (the top's final database) |
| `make top-views` | top abstract, Liberty per corner and GDS from the eco variant's 6_final database, in build/paint_gen/handoff |
| `make handoff` | hand-off sets of both levels (GDS, abstract, Liberty per corner, netlists, scaled SPEF per corner, SDC by mode), in build/handoff |
| `make top-pictures` | pictures of the repaired routed top into runs/ |
| `bash scripts/run_clock_groups.sh` | the top's clock insertion delay, spread and slew by group at each corner, from the sign-off parasitics |
| `python3 scripts/prove_survivor.py NAME` | equivalence proof of a mutant survivor against the RTL |
| `make check-xprop`, `make check-ramp-latency` | four-state and ramp latency simulations, in build/checks |
| `make check-scan-shift`, `make check-idle-power`, `make check-flat-timing`, `make check-ir-split` | scan shift through every chain, idle power, flat timing of the assembled generator and the static IR drop split, in build/checks |
| `signoff run signoff/paint_slice.toml` | the slice's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS after build/paint_slice and build/paint_gen are removed (flow steps and sign-off runs at SIGNOFF_CORES, 8), then both sign-off runs (in build/signoff) and every project check. Every step runs even after a failure, and the closing table lists each result, with logs in build/signoff/steps. It takes hours and is not run in CI. |

build/ is a link to a folder under /var/cache on the development machine and
is never committed; a fresh checkout builds into a plain folder.
