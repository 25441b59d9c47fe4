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
with the straps on Metal5 and above hidden: the signed-off top eco_post_17
(runs/route_12.rst), the last repair with its antenna passes by hand on the
routed top of the clean `make signoff` at 5885729, made by `make
top-pictures TOP_ECO_VARIANT=post11` at 1cd1b7f: the four slices west and
east, the column of ramp banks and paint stores in the middle, span and AHB
pins on the north edge and the color port on the south.

## Status

Each figure below names the run and commit it comes from; the newest, from
the clean run at 1a6ef4c resumed at a63ac8e and the last repair's trials at
a5292df, are as read at 08:00 UTC on 2026-12-27.

The RTL changed at 897b611 and e8f908a, after its freeze at f846b24 and
the span port change of d32541c: the span admission was mended so that the 56-cycle
latency bound holds with beats held at the front section's exit, and
its added path was shortened once the first top of it was placed
(runs/admission_1.rst, runs/route_14.rst). The slice's RTL is unchanged. Sign-off's shift mode
now times scan_en at both levels (5285059, runs/scan_enable_1.rst).

The top of the current RTL is routed and repaired once, but not signed
off. The clean `make signoff` runs from clones of 619d013 and abf8086 built
the same slice and the same routed and repaired top, byte for byte
(top-final and top-eco passed in both). Sign-off's checks read on that
repaired top:

- setup -0.487 ns at the paint store's read data into cmd_rdata, hold
  -0.032 ns, and output hold -0.040 ns at the scan ports; scan_en's setup
  in shift mode passes;
- 6 Metal2 faults left by the repair stage's router;
- clocks and electrical misses: port-register skew, clock slew at 8 pins
  and one clock buffer's fanout of 16.

The last repair (flow/top/eco_post.tcl) is meant to close these on that
database. Its trials on a copy of it (post18 to post23) closed every
register in the stage's own timer but never ended clean; sign-off read
setup -0.114 ns and hold -0.121 ns on post23's repair pass, with the
clocks and electrical misses unchanged (runs/route_14.rst, section 11).
From 3eb5f71 the last repair begins with a clock pass that sizes the slow
clock drivers, splits the fanout and moves the late clock branches, and it
times hold after the setup repair. The resumed clean run at abf8086 with
it was cut off in that clock pass's route when its machine was replaced;
the clock pass was measured in the run at 1a6ef4c below
(runs/route_14.rst, section 12).

A clean `make signoff` from a clone of 1a6ef4c (SIGNOFF_CORES 8) rebuilt
the slice, the routed top before repair and the repaired top (eco14) byte
for byte as the earlier runs did; its repair stage (top-eco) stopped once
with signal 11 in the timer and passed when resumed. Resumed again on
2026-12-27 into the last repair of a63ac8e, its clock pass passed
sign-off's clocks (16 of 16) and electrical (19 of 19) checks, read on
its database; setup (-0.483 ns at cmd_rdata[23]), hold (-0.021 ns) and
output hold (-0.037 ns) were left to the repair pass. Every route of the
last repair leaves faults at one corner, where the west side channel meets
the top edge of pair 1's SRAM: the clock pass ended with 11, and each of
its rounds added faults. The nets there are long nets of the lanes' return
logic that cross the SRAM column through the pair channel, and the
corner's logic density is about 70% against a target of 0.45; a fix is
expected before the last repair (the placement there, or the TopMetal1
strap 14.5 um from the SRAM's edge), is untried and needs a new run.
Spreading the cells at the faults made the route worse in a trial. The
setup miss at cmd_rdata[23] comes from an a22oi_1 that drives 237 um of
wire at 1.05 ns of slew; from a5292df the repair pass buffers such stages
(buffer_slow_stages). Tried on the clock pass's database, its first route
ended with 4 faults, none at that corner but all at the west mouths of
the channels of pairs 1 and 2 (x 1318 to 1323 um); sign-off has not read
it yet. Moving the cells out of the corner in the last repair
made its first route worse in a second trial too (8 faults against 1).
The run was still in its repair pass when this was written, so the top
has no sign-off result. Its table and results are in runs/route_14.rst, section 12. Until a top of the current RTL passes
sign-off, the latency and scan enable mends are closed in RTL, bench,
constraints and the slice only. The rows below that name an older run
stay until then.

**paint_slice: signed off.** SIGNOFF PASS with 29 checks passed, setup
+0.009 ns and hold +0.039 ns under its rebudgeted constraint set, in the
clean runs at e0a84ee, 0a66740, 0957107 and 5885729, with the same figures
in each, and in the release run on the slice of the clean run at 5cecf2b
(runs/route_13.rst, section 3); recorded in runs/signoff.csv. The slice
rebuilt on this machine, at 6ef84c0 and in the clean run at e8f908a, is
byte for byte 5885729's. With scan_en free in shift mode, its whole sign-off
run on the slice of the clean run at e8f908a gives SIGNOFF PASS, 29 checks,
record 20 of 20 (runs/route_14.rst, section 5), and scan_en has setup
+20.394 ns at slow and hold +0.377 ns at fast (runs/scan_enable_1.rst).

**paint_gen: not signed off on the current RTL.** The top signed off before
(SIGNOFF PASS, 30 checks, on eco_post_17, runs/route_12.rst, section 5, and
its release run, runs/route_13.rst, section 10) has the admission that broke
the latency bound and the shift constraints that left scan_en untimed. Its
figures stay in the table as the last laid-out top, marked as such.

**Span admission mended (897b611, e8f908a).** The front section now stops only for a
beat that would not fit in the request queue, and the admission rule allows
for a beat held at the front's exit ahead of a new span's first beat
(Paint Generator Specification, sections 9 and 10). The bench run
latency_sweep, which gave 57 cycles with one ramp read and 56 without it,
gives 45 in both; the latency stress check (`make -f scripts/checks.mk
check-latency-stress`, random mixes with paced ramp reads) gives 54 where it
gave 57. The sustained workload falls from 3.577 to 3.495 pixels per cycle,
against the 3.2 required with 8 banks, because the rule holds some spans
back behind costly ones; a stream of cost-1 spans keeps the peak rate.

**Scan enable timed in shift mode (5285059).** The shift mode of both
levels' sign-off and of the flat timing leaves scan_en free, so its tree to
the SCE pin of every scan flip-flop and clock gate is checked for setup and
hold against each shift clock, and the top's flow now repairs hold on its
fabric_clk branch too. The top's sign-off and flat timing with it wait for
the rebuilt top.

Earlier tops and why they failed are in runs/route_7.rst to
runs/route_13.rst and in the runs table (runs/runs.rst). Release 1.0 (tag
v1.0, 904553c) was made with the top not signed off; its release runs gave
SIGNOFF PASS for paint_slice (29 checks) and SIGNOFF FAIL for paint_gen
(runs/route_7.rst, section 3). CI (`env HOME=$(mktemp -d) CI=true bash
.ci/run`) passed with 27 passed and 0 failed from fresh clones of abf8086, ac57c86, 1a6ef4c, 527c8bf and 1fc989d, and with
25 passed and 0 failed from fresh clones of ccbf350, d906dba, 2dbe09a and
d4a39c0, on the mended RTL (before it 24 of 24 from 2082750, 1cd1b7f,
b87e370, e8622b4 and 43255f5).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Paint clock, slice | 7.407 ns (135 MHz), setup at slow_1p08V_125C, hold at every corner, 5% OCV, func and shift | setup +0.009 ns, hold +0.039 ns (SIGNOFF PASS, 29 checks) | clean make signoff, runs/route_9.rst, section 5 (0957107) |
| Paint clock, top, placed | WNS no worse than -0.37 ns (5% of the period) | -0.363 ns with the planned early SRAM and slice clocks (G8) | runs/top_place_2.rst, row top_place_2d (f846b24) |
| Paint clock, top, routed (RTL before 897b611) | 7.407 ns at every corner and mode | every timing item passes (slack 36 of 36), setup +0.0065 ns at slow and hold +0.0572 ns at fast (flat timing's figures of the top) | sign-off run of eco_post_17 (SIGNOFF PASS), the last repair with its antenna passes by hand on the clean run at 5885729, runs/route_12.rst, section 5 (stage of 62d94c6); sign-off's own figures setup +0.0065 ns, hold +0.0564 ns |
| Global route of the top column (review finding R4) | no overflow | 0 in the column, the side channels and elsewhere (173,877 gcells) | runs/route_6.rst, section 3 |
| Throughput, sustained workload | 3.2 pixels per cycle with 8 banks | 3.495 (3.577 before the admission mend) | sign-off bench, workload run (bench figure bench_pixels_per_cycle), on the RTL of e8f908a |
| Span accepted to first color | at most 56 cycles | 45, the worst over the bench runs (bench figure bench_max_span_latency_cycles), 45 in latency_sweep with and without its ramp read, 42 in the workload run; 54 in the latency stress check, seeds 1 to 4 | sign-off bench on the RTL of e8f908a; `make -f scripts/checks.mk check-latency-stress` at e8f908a (seeds 1 to 8) |
| Ramp read, request to data at the slice | at most 7 cycles, equal for all slices | 6 on every slice | `make check-ramp-latency`, clean run (0957107) and CI |
| Slice routing, DRC, LVS, antennas, IR | clean, 1.5% drop | clean | slice sign-off, clean run (0957107) |
| Top DRC, LVS, routing, antennas, grid, IR (sign-off checks, RTL before 897b611) | clean | eco_post_17: DRC, LVS, routing, antenna, grid, IR and parasitics pass (SIGNOFF PASS); eco_post_7: DRC, LVS, routing, grid and IR pass, antenna fails on one net (acc_wdata[58], ratio 267.99 against 200) | sign-off runs of eco_post_17 (runs/route_12.rst, section 5) and eco_post_7 (runs/route_11.rst, section 4) |
| Static IR drop split | 1.5% in the top and 1.5% in the slice, 3% summed | top 0.548% (VDD) and 0.232% (VSS) worst, slice 0.163% and 0.112%, summed at the feeds 0.235% and 0.193%: PASS | `make check-ir-split`, clean run (0957107) |
| Idle power | at most 15% of full load | 14.80% of the busy floor (9.04% of busy): PASS, 0.2 points under the limit | `make check-idle-power`, clean run (0957107) |
| Scan shift through every chain | every chain shifts a pattern | all 4 slice chains and all 21 chains at the top's ports pass | `make check-scan-shift`, clean run (0957107) |
| Flat timing, one slice constraint set in all four placements (RTL and shift constraints before 897b611) | every instance and boundary path, func and shift, slow and fast | PASS: every slice copy setup +0.0091 ns and hold +0.0557 ns, the top setup +0.0065 ns and hold +0.0572 ns, every boundary path passes (hold at least +0.1034 ns) | scripts/run_flat_timing.sh on eco_post_17, runs/route_12.rst, section 5 |
| Die areas | slice at most 1,165,000 um2, top at most 9,047,000 um2 | 1,164,817 um2 and 9,046,843 um2, the outlines at RTL freeze | sign-off goals check, clean run (0957107) |
| Coverage | 90% of lines and branches | pass at both levels | sign-off coverage check, clean run (0957107) and CI |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table; RAMP_BANKS = 8 after the first synthesis.
- RTL of both levels (frozen at f846b24, with the span port change of d32541c) and the bit-exact reference model; the self-checking bench, coverage and mutants at both levels, in CI.
- The slice from RTL to GDS with the committed flow and its repair stage, and its whole sign-off run: SIGNOFF PASS in the clean `make signoff` runs at e0a84ee, 0a66740, 0957107 and 5885729, and in release runs on the slices of the clean runs at e0a84ee, 0957107, 5885729 (the slice of eco_post_17) and 5cecf2b; recorded in runs/signoff.csv.
- The top's whole sign-off run: SIGNOFF PASS (30 checks) on eco_post_17, the committed last repair stage run by hand on the clean run at 5885729, recorded in runs/signoff.csv; the flat timing of the assembled generator passes on it (runs/route_12.rst); its release run passes too (runs/route_13.rst, section 10).
- The top from RTL to GDS with the committed flow and its repair stage; in the clean run at 0957107 LVS, antennas, grid, IR, hold, slew, capacitance, fanout, clock slew and port-register skew pass at every corner (DRC and routing passed in the clean run at 0a66740).
- `make signoff` from a clean checkout (0a66740 and 0957107), which rebuilt both levels from committed files; the slice and the top's routed database before repair came out byte for byte the same in both (runs/route_9.rst, section 5).
- Scan shift, four-state simulation, ramp read latency, idle power and the static IR drop split.
- `make signoff` resumes a run that was cut off, on the same sources only (43255f5), or with only the last repair's own files changed, keeping the steps before it (abf8086); its keep, its refusal on a changed checkout and both cases of a changed last repair are in CI.
- Hand-off views of both levels (`make handoff`), built on the signed-off top eco_post_17 and the slice it was built on, and the integration notes (runs/route_13.rst, section 4).

Open (the first and last in signoff/pending as make_signoff and mutant_survivors):
- The top of the current RTL is routed and repaired once, but not signed off (see Status): the repaired top misses setup, hold, output hold, clock port skew, clock slew and one fanout at sign-off, and its router left 6 Metal2 faults; the clean run from 1a6ef4c was in its last repair when this was written; its clock pass (3eb5f71) passed sign-off's clocks and electrical checks on the real input, and its repair pass had not ended.
  - In the last repair's trials one Metal3 short at an SRAM corner stood through rounds at 1, 3 and 9 um (runs/route_14.rst, section 11).
  - The repair stage's timer printed a worst setup of -9.751 ns that report_checks in the same session does not show; its cause is not found.
  - The last repair's useful skew puts delay cells on leaf clock nets.
  - The repair stage (eco.tcl) crashed once in the timer (signal 11), which did not happen on the same inputs when run again. The likely cause, read from the code and not traced, is that endpoint_hold_cells (eco_common.tcl) uses path objects while it asks for setup slacks that can time the design again. The fix (3b50896, listing the ends by name first) was taken back at b86759b, since it changes a file that the steps before the last repair read and would stop the clean run at 1a6ef4c from being resumed into a changed last repair; it comes back when a clean run starts anew (runs/route_14.rst, section 12).
  - Every route of the last repair leaves faults at the corner of pair 1's SRAM and the west side channel (11 after the clock pass of the clean run at 1a6ef4c), on long return-logic nets that cross the SRAM column; mending it needs a change to the placement and a new run (runs/route_14.rst, section 12).
- The top's sign-off and flat timing with scan_en free in shift mode, on the rebuilt top (runs/scan_enable_1.rst, section 3); the flat timing change (3dac2b6) came after the clone and runs on its databases afterwards.
- No release tag after v1.0: the release waits for the clean run's databases.
- The workload's throughput fell by 2.3% with the admission mend (3.495 against 3.577), still above the 3.2 required; the derivation of the mend is read from the RTL and not proved formally, and the 16-bank build was run only on an uncommitted copy of the RTL with its default set to 16, where the latency sweep's paints do not conflict and so do not reach the bound (runs/admission_1.rst, section 6).
- The last repair's antenna passes cleared the forecast top's last fault only in their fourth and last antenna pass (eco_post_18); a per-pin diode trial did not end the churn (runs/route_13.rst, sections 5 and 6).
- Sign-off's rtl check gave a failing verdict on eco_post_17 under a heavily loaded machine and a passing one alone on the same database (runs/route_13.rst, section 8).
- The repair stage before the last repair (eco.tcl) reads the constraints before the parasitics, so it times the port budgets from another register than sign-off; the last repair corrects for it.
- Mutant survivors that no port-level test can show, with their arguments; three more are proved equivalent by scripts/prove_survivor.py. A mutants run on the RTL of 897b611 adds one in the empty-place count of the admission (runs/admission_1.rst, section 5).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: pg_pkg.sv, common/ (clock gate, synchronizers, SRAM wrappers), slice/, top/ |
| model/ | bit-exact reference model (paint_model.py) and its floating-point geometry check |
| tb/ | self-checking top-level testbench (twelve runs) |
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
| `make top-eco-post` | last repair on the repaired top's extracted wires, a step of `make signoff` after top-eco: sizing for setup, useful skew by delay cells on the clock pins of registers still short, delay cells for hold timed one corner at a time as sign-off times it and for output hold at the ports, then a route of the changed nets and of the nets at the repair stage's route faults around every kept wire (repair pass), and up to four antenna passes for the new routes' antenna faults, each in an OpenROAD session of its own with its diodes put in before its route (runs/route_11.rst to runs/route_14.rst). It works on a copy of the repair stage's database in the flow variant post and copies its final files (6_final.*) into the variant eco, so it can run again from the same database (TOP_POST_FROM, TOP_POST_VARIANT, TOP_POST_INTO) |
| `make top-views` | top abstract, Liberty per corner and GDS from the eco variant's 6_final database, in build/paint_gen/handoff |
| `make handoff` | hand-off sets of both levels (GDS, abstract, Liberty per corner, netlists, scaled SPEF per corner, SDC by mode), in build/handoff |
| `make top-pictures` | pictures of the repaired routed top into runs/ |
| `bash scripts/run_clock_groups.sh` | the top's clock insertion delay, spread and slew by group at each corner, from the sign-off parasitics |
| `python3 scripts/prove_survivor.py NAME` | equivalence proof of a mutant survivor against the RTL |
| `make check-xprop`, `make check-ramp-latency` | four-state and ramp latency simulations, in build/checks |
| `make check-latency-stress` | random mixes of steep and cost-1 spans with paced ramp reads, one run per seed (seeds 1 to 12 by default), four at a time, in build/checks; fails on a first beat more than 56 cycles after its span |
| `make check-latency-sweep` | the latency_sweep run over every length of its long span from 120 to 189 pixels and every read offset from 0 to 110 cycles, four runs at a time, in build/checks (the bench run takes a coarser grid) |
| `make check-scan-shift`, `make check-idle-power`, `make check-flat-timing`, `make check-ir-split` | scan shift through every chain, idle power, flat timing of the assembled generator and the static IR drop split, in build/checks |
| `signoff run signoff/paint_slice.toml` | the slice's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS after build/paint_slice and build/paint_gen are removed (flow steps and sign-off runs at SIGNOFF_CORES, 8), then both sign-off runs (in build/signoff) and every project check. Every step runs even after a failure, and the closing table lists each result, with logs in build/signoff/steps. It takes hours and is not run in CI. A run that was cut off goes on with `make signoff SIGNOFF_RESUME=1`: steps that passed are kept (KEPT) and the others run again. It refuses unless the checkout's content, less the last repair's own files (flow/top/eco_post.tcl, post.mk, post_rules.mk) and the run records, is what it was when the run began (scripts/sources_hash.sh); if those files changed, the steps from top-eco-post on run again on them and the steps before are kept. |

build/ is a link to a folder under /var/cache on the development machine and
is never committed; a fresh checkout builds into a plain folder.
