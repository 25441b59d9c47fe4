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
with the straps on Metal5 and above hidden: the top of the current RTL
from the clean `make signoff` at 19dec80 with the last repair of 205ceea
(runs/route_15.rst; not signed off, see Status), made by `make
top-pictures TOP_WORK=<that run's build>/paint_gen TOP_ECO_VARIANT=post` at
76dd2b6: the four slices west and east, the column of ramp banks and paint
stores in the middle, span and AHB pins on the north edge and the color
port on the south.

## Status

The figures below come from the runs that each names; the newest are from
the clean `make signoff` at c8d7ca6 of 2027-01-01 (runs/route_17.rst),
read on that day.

**paint_gen: the top of the current RTL is not signed off.** The current
RTL has the span admission mended at 897b611 and e8f908a, and sign-off's
shift mode times scan_en at both levels (5285059). No layout of it has
given SIGNOFF PASS yet:

- The last top of the current RTL that finished its whole flow is the
  clean `make signoff` from a clone of 19dec80, resumed into the last
  repair of 205ceea (runs/route_15.rst, sections 5 and 6). Its
  signoff-top gave SIGNOFF FAIL on record alone (29 checks passed, setup
  +0.0207 ns, hold +0.0560 ns), its idle power check failed (15.95% of
  the busy floor against 15%), and it has none of the antenna diodes.
- The last top that passed sign-off is eco_post_17 (SIGNOFF PASS, 30
  checks, runs/route_12.rst, section 5), on the RTL before 897b611 (frozen
  at f846b24, with the span port change of d32541c). The hand-off views
  and release 1.0 are built on it or before it.
- A clean `make signoff` from a clone of c8d7ca6 (SIGNOFF_CORES=14) is the
  layout of this status (runs/route_17.rst, section 6); where it stands is
  given below.

**The clean run at c8d7ca6.** It carries every mend made so far:

- The repair stages of both levels load their databases with an empty SDC
  and read the project's SDC once (1e940a7). Read over the written SDC,
  the project's SDC replaced input delays that had a reference pin, and
  sign-off's constraint helper (at_mean_arrival) states that OpenSTA
  crashes some time after such an input delay is deleted. That is the
  cause found for the last repair's stop in the timer (ORD-2018 in
  enqueueRefPinInputDelays, or signal 11), which was not reproduced in
  trials (runs/route_17.rst, section 3).
- Every antenna repair of the repair stage (22a66f5) and of the last
  repair (c1f1215) holds each net 10% under the kit's ratio
  (TOP_ANTENNA_MARGIN); the last repair's antenna passes run also when no
  net is over the ratio itself.
- The top's clock tree sizes each leaf buffer of one cluster and each
  delay buffer that drives one buffer to sg13g2_buf_8 (c1f1215,
  flow/top/clock_sizing.tcl), for the idle power miss: the tree builder's
  buf_16 cells in the ungated register tree took 20.4 mW of the top's
  29.8 mW idle power (runs/route_17.rst, section 4).
- The slice's repair runs up to 6 antenna rounds (c8d7ca6).

What it gave, step by step (runs/route_17.rst, section 6):

- The slice: every flow step passed; its repair ended with no antenna net
  (6, 1, then 0). Its sign-off figures, read by a partial sign-off run on
  its databases, equal those recorded at e135623 (wire length, power,
  setup +0.2549 ns, hold +0.0696 ns, endpoints and exceptions).
- The top's tree step sized 685 leaf and 116 delay buffers; top-final and
  the repair stage (top-eco) ended their routes with no fault and their
  antenna rounds with no net. The repair stage left setup at -0.330 ns
  (TNS -2.52 ns) and hold at -0.079 ns (scan_out ports) for the last
  repair.
- The project's idle power script on the repair stage's top gave 14.09% of
  the busy floor (idle 32.884 mW, the top's clock tree 19.233 mW):
  PASS, where the run at 22a66f5 gave 15.45% before its repair.
- The slice's GDS passes the project's antenna check (no item, 450 s with
  4 threads), run by hand on the run's slice.
- The last repair (top-eco-post) failed. Its clock_repair pass routed with
  no fault and left setup -0.023 ns and hold -0.075 ns on its new wires,
  with 7 antenna nets for the passes after it. Its repair pass sized and
  buffered for setup +0.079 ns and hold +0.036 ns on its estimate and
  added diodes within the margin, but its route left 49 faults (37 shorts
  and 12 Metal spacing in u_lane_start), 51 after its fourth and last
  round of rerouting the kept nets beside them, all on four lines 50.4 um
  apart where the detailed router's work regions meet. It wrote its
  database, and then stopped: the extraction found two nets
  (u_ahb_target/_260_ and _262_) whose wires start at no pin (RCX-0114),
  and the timer's SPEF reader refused the scaled copy of that extraction
  (STA-1670, syntax error at the first such net). So its antenna passes,
  where the timer stop used to come, never ran, and the last repair's
  final files were not copied into the repair stage's variant.
- top-views then passed on the repair stage's top, and signoff-slice gave
  SIGNOFF PASS (28 checks, record 20 of 20 within 2%, 740 s): the slice of
  the current flow is signed off in this clean run. signoff-top then ran
  on the repair stage's top, without the last repair: SIGNOFF FAIL with 27
  checks passed (DRC, LVS, routing and the router's antenna check among
  them) and slack (setup -0.330 ns), clocks (one port register's skew,
  one clock pin's slew, both of which the last repair's clock pass
  mends) and record failing. In record, the four figures recorded at
  6f96f2a now pass; power (156.13 mW against 161.42, -3.3%, from the
  clock sizing) and setup fail.
- The project's antenna check on that top's GDS, run by hand, fails on 8
  gates of 4 nets from 200.3 to 203.0 (the repaired top of 12a962c,
  without the margin: up to 212.3), among them u_slice1's hold cell on
  setup_data[69] at 203.0.

So the timer stop's mend, the antenna check on the top's GDS, the top's
sign-off and the project checks of make signoff on a top of the current
RTL are not shown yet.

**Antenna faults in the GDS.** The router's antenna check and sign-off's
antenna check see the slices and the SRAMs through their abstracts alone,
so the top's wire into a slice or SRAM input and the macro's wire behind
the pin add up on the gates behind it only in the GDS. `make
check-antenna-gds` (a step of `make signoff`) runs the kit's rules on each
level's GDS with a diffusion counting only from the layer that joins it
and every gate held to 200, and fails on any item; `make
check-antenna-cases` (in CI) shows it failing a small layout that the
kit's own deck passes. The slice's GDS passes it (above). No top built
from the committed flow has passed it: the top of the run at 22a66f5
before its repair failed on 4 gates of 2 nets, worst 203.9 on u_slice1's
hold cell on setup_data[69], whose diode the slice's legalizer put far
from it (runs/route_17.rst, section 2). Giving such gates a diode within
10 um (c1f1215) did not work, since the legalizer found no room beside
them, and was withdrawn (runs/route_17.rst, section 5).

**Span admission (897b611, e8f908a).** The front section stops only for a
beat that would not fit in the request queue, and the admission rule allows
for a beat held at the front's exit ahead of a new span's first beat
(Paint Generator Specification, sections 9 and 10). The bench run
latency_sweep gives 45 cycles (57 on the RTL before 897b611), and the
latency stress check (`make -f scripts/checks.mk check-latency-stress`)
gives 54 (57 before). The sustained workload gives 3.495 pixels per cycle
against the 3.2 required with 8 banks (3.577 before), because the rule
holds some spans back behind costly ones.

Release 1.0 (tag v1.0, 904553c) was made with the top not signed off; its
release runs gave SIGNOFF PASS for paint_slice (29 checks) and SIGNOFF FAIL
for paint_gen (runs/route_7.rst, section 3). CI (`env HOME=$(mktemp -d)
CI=true bash .ci/run`) passed with 27 passed and 0 failed from fresh
clones of a3a4d61, 19dec80 and 51a1b79, with 28 passed and 0 failed,
the antenna check's cases among them, from a fresh clone of 888b42b, and
with 30 passed and 0 failed, the clock sizing test and the resumed run's
record case among them, from a fresh clone of c8d7ca6 (2027-01-01).

The targets, with the figure and the run that measured each:

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Paint clock, slice | 7.407 ns (135 MHz), setup at slow_1p08V_125C, hold at every corner, 5% OCV, func and shift | setup +0.2549 ns, hold +0.0696 ns (SIGNOFF PASS, 28 checks); before the input nets' diodes setup +0.009 ns, hold +0.039 ns (SIGNOFF PASS, 29 checks) | signoff-slice of the clean make signoff at c8d7ca6, runs/route_17.rst, section 6 (the same figures as the sign-off run with --record of the development build at 8e4c5fd, runs/route_16.rst, section 3); clean make signoff, runs/route_9.rst, section 5 (0957107) |
| Antenna ratio in the GDS, macros included, a diffusion counting only from the layer that joins it | 200 on every gate | slice: no item (PASS) at c8d7ca6; repaired top: 8 gates on 4 nets, worst 203.0 (FAIL) at c8d7ca6; top before its repair: 4 gates on 2 nets, worst 203.9 (FAIL) at 22a66f5; earlier, at 12a962c, the repaired top 8 gates on 4 nets, worst 212.3, and its last repair's repair pass 12 gates on 6 nets, worst 929.2 | the project's script (scripts/run_antenna_gds.sh) by hand on the slice and the repaired top of the clean run at c8d7ca6 and the top of the clean run at 22a66f5, runs/route_17.rst, sections 2 and 6; `make check-antenna-gds` parts on the development build of 12a962c, runs/route_16.rst, section 4 |
| Paint clock, top, placed | WNS no worse than -0.37 ns (5% of the period) | -0.363 ns with the planned early SRAM and slice clocks (G8) | runs/top_place_2.rst, row top_place_2d (f846b24) |
| Paint clock, top, routed (RTL before 897b611) | 7.407 ns at every corner and mode | every timing item passes (slack 36 of 36), setup +0.0065 ns at slow and hold +0.0572 ns at fast (flat timing's figures of the top) | sign-off run of eco_post_17 (SIGNOFF PASS), the last repair with its antenna passes by hand on the clean run at 5885729, runs/route_12.rst, section 5 (stage of 62d94c6); sign-off's own figures setup +0.0065 ns, hold +0.0564 ns |
| Paint clock, top, routed (current RTL) | 7.407 ns at every corner and mode | setup +0.0207 ns at slow and hold +0.0560 ns at fast, slack 36 of 36 (SIGNOFF FAIL on record alone, 29 checks passed) | signoff-top of the clean run at 19dec80 with the last repair of 205ceea, runs/route_15.rst, section 6 |
| Flat timing (current RTL and constraints) | every instance and boundary path, func and shift, slow and fast | PASS: every slice copy setup +0.0091 ns and hold +0.0557 ns, the top setup +0.0207 ns and hold +0.0556 ns, every boundary path passes (hold at least +0.0886 ns) | check-flat-timing of the clean run at 19dec80, runs/route_15.rst, section 6 |
| Static IR drop split (current RTL) | 1.5% in the top and 1.5% in the slice, 3% summed | top 0.628% (VDD) and 0.441% (VSS) worst, slice 0.163% and 0.112%, summed at the feeds 0.234% and 0.187%: PASS | check-ir-split of the clean run at 19dec80, runs/route_15.rst, section 6 |
| Idle power (current RTL) | at most 15% of full load | 14.09% of the busy floor (8.54% of busy) on the repair stage's top, with the clock sizing: PASS; 15.95% (FAIL) on the last repair of the run at 19dec80, before it | the project's script (scripts/run_idle_power.sh) by hand on the repair stage's top of the clean run at c8d7ca6, runs/route_17.rst, section 6; check-idle-power of the clean run at 19dec80, runs/route_15.rst, section 6 |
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
- RTL of both levels (frozen at f846b24, with the span port change of d32541c and the span admission mend of 897b611 and e8f908a) and the bit-exact reference model; the self-checking bench, coverage and mutants at both levels, in CI.
- The antenna check on the GDS of each level (`make check-antenna-gds`, 61b1fde), seen to fail on a small layout that the kit's own deck passes (`make check-antenna-cases`, in CI).
- The slice with a diode on each signal input's gates, from placement to GDS on the sources of 8e4c5fd in a development build: SIGNOFF PASS (28 checks, recorded in runs/signoff.csv at e135623) and no item in the antenna check on its GDS (runs/route_16.rst, section 3).
- Before the input nets' diodes, the slice from RTL to GDS with the committed flow and its repair stage, and its whole sign-off run: SIGNOFF PASS in the clean `make signoff` runs at e0a84ee, 0a66740, 0957107 and 5885729, and in release runs on the slices of the clean runs at e0a84ee, 0957107, 5885729 (the slice of eco_post_17) and 5cecf2b; recorded in runs/signoff.csv.
- On the RTL before 897b611, the top's whole sign-off run: SIGNOFF PASS (30 checks) on eco_post_17, the committed last repair stage run by hand on the clean run at 5885729, recorded in runs/signoff.csv; the flat timing of the assembled generator passes on it (runs/route_12.rst); its release run passes too (runs/route_13.rst, section 10).
- On the RTL before 897b611, the top from RTL to GDS with the committed flow and its repair stage; in the clean run at 0957107 LVS, antennas, grid, IR, hold, slew, capacitance, fanout, clock slew and port-register skew pass at every corner (DRC and routing passed in the clean run at 0a66740).
- `make signoff` from a clean checkout (0a66740 and 0957107), which rebuilt both levels from committed files; the slice and the top's routed database before repair came out byte for byte the same in both (runs/route_9.rst, section 5).
- On the current RTL, the top from RTL to GDS in a clean `make signoff` (19dec80, last repair of 205ceea) with every route clean, and every sign-off check of the top but record passing on it; the flat timing of the assembled generator passes on it (runs/route_15.rst, section 6).
- Scan shift, four-state simulation, ramp read latency and the static IR drop split (also on the clean run at 19dec80), and idle power (on the RTL before 897b611).
- `make signoff` resumes a run that was cut off, on the same sources only (43255f5), or with only the last repair's own files changed, keeping the steps before it (abf8086), or with only the recorded figures (runs/signoff.csv) changed, running the sign-off steps again (1e940a7); its keep, its refusal on a changed checkout and the cases of a changed last repair and record are in CI.
- The slice of the current flow (c8d7ca6) from RTL to GDS in a clean `make signoff`, with no antenna net at the end of its repair, SIGNOFF PASS in that run's signoff-slice step (28 checks, its figures within 2% of those recorded at e135623) and no item in the antenna check on its GDS, run by hand (runs/route_17.rst, section 6).
- The repair stages of both levels read the constraints once (1e940a7), the cause that sign-off's constraint helper names for the last repair's stop in the timer; the clock tree's leaf and chain buffers sized down for idle power (c1f1215), with its test (`make -f scripts/checks.mk check-clock-sizing`, in CI, seen to fail at 22a66f5 and on a copy with the cluster limit one too high).
- Hand-off views of both levels (`make handoff`), built on the top eco_post_17 (RTL before 897b611) and the slice it was built on, and the integration notes (runs/route_13.rst, section 4).

Open (in signoff/pending as make_signoff, antenna_gds, idle_power and mutant_survivors):
- The top of the current RTL is not signed off (see Status). In the clean run at c8d7ca6 the last repair failed (route faults, and wires that start at no pin on two nets, whose extraction the timer could not read), so no top of that run has the last repair, and the top's sign-off, the project checks and the antenna check on the top's GDS have no top of the current flow to judge.
- The last repair's repair pass in that run left 49 route faults (51 after its last round) that its rounds of rerouting the kept nets did not move; all lie on four lines 50.4 um apart, where the detailed router's work regions of 7 global-route cells meet (runs/route_17.rst, section 8). Two nets there, u_ahb_target/_260_ and _262_, were left with wires that start at no pin. The causes inside the router were not read, and no mend is made.
- Whether reading the constraints once ends the last repair's stop in the timer (ORD-2018) shows only when that run's antenna passes have run; the stop was never reproduced in trials, so the cause is the one that sign-off's constraint helper names, not one traced here.
- Antenna faults in the GDS that sign-off's antenna check does not show (antenna_gds in signoff/pending). No top built from the committed flow has passed `make check-antenna-gds`. In the slice, the clock tree stage's hold cells stand between most inputs and their loads at the crowded east core edge, and the legalizer puts their diodes where there is room: on the slice of the run at c8d7ca6's first clone (1e940a7), 19 of 768 input diodes stood within 10 um of a load of their net (runs/route_17.rst, section 5). A diode beside such a gate needs a site kept free there; that mend is not made.
- The repair on the routed slice leaves buffer removal out, since on this slice it stopped the repair (RSZ-0074, net4631).
- The idle power check of `make signoff` has not run on a top with the clock sizing; the project's script gave 14.09% by hand on the run's repair stage top, 0.9 points under the limit.
- The top's record: the four figures recorded at 6f96f2a pass on the repair stage's top of the run at c8d7ca6, and its power (156.13 mW) lies 3.3% under the recorded 161.42 mW, from the clock sizing; the record is to be renewed with `signoff run --record` once a top with the last repair passes every other check. A count of the constraint files gives the 15 exceptions that sign-off counts if it counts each case analysis as one, and 16 for eco_post_17, whose shift mode also held scan_en by case analysis (runs/route_17.rst, section 7); which items sign-off counts was not read from its report.
  - The repair stage's timer printed a worst setup of -6.605 ns in the run at c8d7ca6 (-9.751 ns at 619d013) that report_checks in the same session does not show; its cause is not found (runs/route_14.rst, section 8).
  - The last repair's useful skew puts delay cells on leaf clock nets.
  - In the clock_repair pass the nets that the clock changes touch keep their old extracted wires until the next pass: after buffer_slow_clock_gates the gate's own net, now a few microns long, is still timed with the 0.213 pF wire that the new buffer drives, so the stage read bank_data[3] 1.133 ns late and left it (FLW-0914), while sign-off found every port register within its skew limit after the route.
  - The repair stage (eco.tcl) crashed once in the timer (signal 11) before 1e940a7, which did not happen on the same inputs when run again; it read the project's SDC over the written one then too, the cause named above.
- No release tag after v1.0, and no hand-off views of the current RTL: both wait for a top that passes sign-off.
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
| `make check-antenna-gds` | the kit's antenna rules on the repaired slice's and top's GDS, with the metal and gates inside the macros, a diode or driver counting only from the layer that joins it and every gate held to the ratio without a diode (200); fails on any item. A copy of the kit's deck is made at run time in build/checks/antenna_gds; on the top it took 47 minutes with 4 threads and on the slice 10 (runs/route_16.rst). A step of `make signoff` |
| `make check-antenna-cases` | the antenna check on two small layouts: it must fail the one whose diode only Metal3 joins, which the kit's own deck passes, and pass the one whose diode Metal1 joins (in CI) |
| `signoff run signoff/paint_slice.toml` | the slice's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS after build/paint_slice and build/paint_gen are removed (flow steps and sign-off runs at SIGNOFF_CORES, 8), then both sign-off runs (in build/signoff) and every project check. Every step runs even after a failure, and the closing table lists each result, with logs in build/signoff/steps. It takes hours and is not run in CI. A run that was cut off goes on with `make signoff SIGNOFF_RESUME=1`: steps that passed are kept (KEPT) and the others run again. It refuses unless the checkout's content, less the last repair's own files (flow/top/eco_post.tcl, post.mk, post_rules.mk) and the run records, is what it was when the run began (scripts/sources_hash.sh); if those files changed, the steps from top-eco-post on run again on them and the steps before are kept; if only runs/signoff.csv changed (after `signoff run --record`), signoff-slice and signoff-top run again and the other steps are kept. |
| `make -f scripts/checks.mk check-clock-sizing` | the clock tree's leaf and chain buffer sizing (flow/top/clock_sizing.tcl) on a small netlist, and the tree step's call of it (in CI) |

build/ is a link to a folder under /var/cache on the development machine and
is never committed; a fresh checkout builds into a plain folder.
