..
   ---------------------------------------------------------------------------
   top_route_4.rst
   Both levels routed from the committed flow, the top's first sign-off run,
   its repair on the routed database, and the first flat timing
   ---------------------------------------------------------------------------

##############################################################
Routed Top, Its Repair and the First Flat Timing (RTL f846b24)
##############################################################

1 Why
=====

The build folder was lost with its machine again, so both levels were rebuilt
from the committed sources on a new machine. This time the top was started
only from the routed slice's views, so that its abstract matches the routed
slice, and was taken through detailed route, GDS and a whole sign-off run.

2 Runs
======

* Slice: ``make slice-final SLICE_ARGS=NUM_CORES=8`` (slice sources unchanged
  since 30148f2, flow unchanged since f2a0ba2), then ``make slice-views
  SLICE_VIEW_SOURCE=6_final`` (one session per corner). The whole flow took
  23 minutes on this machine (synthesis 35 s, placement 3.5 min, clock tree
  67 s, global route 169 s, detailed route 756 s). Slow, typical and fast
  insertion delays 2.381, 1.547 and 1.091 ns, as before.
* Slice sign-off: ``signoff run signoff/paint_slice.toml -j 3 --out
  build/signoff/slice_3``: SIGNOFF PASS, 28 checks passed, setup +0.301 ns,
  hold +0.023 ns, the same figures as slice_signoff_2.rst.
* Top: ``make top-final TOP_CORES=8`` on the routed slice views (flow as of
  ea74f23). Synthesis 28 s, placement 5 min, clock tree 3 min, global route
  4 min, detailed route 37 min (0 violations after the antenna rounds).
* A trial top (views from the slice's floorplan database, build folder
  paint_gen_trial, six threads) was routed in detail alongside, only to learn
  whether detailed routing of the top converges and how long its pin access
  takes: it reached 0 violations, and pin access took 3 minutes. Its timing
  means nothing and it was stopped before its reports.

3 The Flow's Top Before Repair
==============================

================================================  ======================================================
Figure                                            Value
================================================  ======================================================
Global route overflow, column / channels / rest   0 / 0 / 0 (173,877 gcells)
Clock tree repair (flow constraints)              setup met; hold -0.649 ns left (RSZ-0064), 74 hold buffers
Detailed route                                    0 violations, 37 min 22 s at 8 threads
================================================  ======================================================

The hold that the clock tree's repair could not mend is on the arbiter's scan
inputs. The report of that path (4_cts.odb, fast corner) shows why: the
arbiter's clock gate (u_ramp_xbar/u_arbiter/_3666_, a sg13g2_slgcp_1) drives
its first tree buffer, which stands at the centroid of the arbiter's
registers spread over the column, across 889 um; its branch arrives 1.24 ns
after the lane queues that feed the arbiter's scan inputs.

4 Sign-off of the Unrepaired Top
================================

``signoff run signoff/paint_gen.toml -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/base -j 4 --out
build/signoff/top_base`` on the flow's routed top (commit ea74f23 for the
configuration): SIGNOFF FAIL, 24 checks passed, failed rtl, structure, drc,
slack, clocks, electrical and record.

=======================  ==========================================================================
Check                    Finding
=======================  ==========================================================================
lvs, routing, antenna,   passed (LVS 12 items with the slice and SRAMs as black boxes; IR 2 items)
grid, ir, gatesim,
equiv, crossings
slack                    setup -3.254 ns (arbiter cmd_valid to a ramp bank's A_REN, the arbiter's
                         clock 1.6 ns late behind its gate), hold -1.646 ns at slow, -0.779 ns at
                         fast (the arbiter's scan inputs), recovery -0.210 ns (the reset tree)
electrical               251 slew and 135 capacitance misses at slow (a ramp bank's A_DIN[29] at
                         3.44 ns, a bank data register's Q at 550 fF), 8 fanout 9 pins; the SRAM
                         data outputs need a capacitance limit on the design in the SDC
clocks                   port-register skew 0.880 ns at slow (7 of 700 over 0.5 ns), clock slew
                         221.7 ps at typical on 3 pins
structure                30 unread inputs that the interface ignores were not listed
rtl                      registers that synthesis removed or merged in the color queue and the
                         lane sums were not listed (13 differ, 6 without a partner)
drc                      one NW.b1 fault: a cell 2.08 um beside a ramp bank's side edge
=======================  ==========================================================================

Why the figures were so far from the flow's own: the first ECO script read
the routed parasitics with extract_parasitics alone, which the timer does
not see until a SPEF is written and read again, so its repair ran on wires
of zero length (the flow's report of that database read +0.443 ns setup).
The electrical misses come from routed nets that no repair had seen, since
the flow skips repair at global route.

5 Repair on the Routed Top (make top-eco)
=========================================

Each attempt of the ECO stage, in order, and what it taught:

1. Stopped at once: detailed_route no longer takes layer arguments
   (DRT-0509); the layers now come from the flow's global-route script.
2. Stopped in the detailed router's reading of the database (DRT-1010,
   "unsupported non-orthogonal wire") on 12 nets at SRAM and slice pins:
   the router cannot read back some of its own wires. Every one of the
   5,045 routed nets whose wire holds an extended point (POINT_EXT) touches
   a block pin or a port.
3. Stopped the same way on 3 nets at ports.
4. Taking out the wires of all nets at block pins and ports let the router
   start, but it routes every net that has a guide, so the kept wires were
   doubled: 793,206 violations in the first pass. Stopped.
5. Repair now reads the extracted parasitics through a SPEF, buffers the 9
   clock gates whose output net spans more than 150 um (the arbiter's 889
   um, u_store_port's 605 um, the others about 400 um), and every wire is
   taken out and routed again from the guides. The incremental global route
   stopped with GRT-0232 when the wires came out before it.
6. With the incremental global route first, and 2.6 um strips beside the
   SRAMs' side edges cleared of cells for the NW.b1 fault, the run is
   recorded in section 6.

6 First Flat Timing, on the Unrepaired Top
==========================================

``scripts/run_flat_timing.sh --out build/checks/flat_timing_base
--top-netlist .../base/6_final.odb --top-spef
build/signoff/top_base/parasitics/{corner}.spef --slice-spef
build/signoff/slice_3/parasitics/{corner}.spef`` (201 s, four sta sessions,
267,564 leaf cells): flat-timing FAIL (17 misses). Worst slack of each
instance in func (shift gives the same hold figures):

=================  ========  =========  =========
Corner             Instance  Setup, ns  Hold, ns
=================  ========  =========  =========
slow_1p08V_125C    u_slice0  +0.301     -0.188
slow_1p08V_125C    u_slice1  +0.301     +0.291
slow_1p08V_125C    u_slice2  +0.301     -0.066
slow_1p08V_125C    u_slice3  +0.301     +0.291
slow_1p08V_125C    top       -3.254     -1.646
fast_1p32V_m40C    u_slice0  +4.575     -0.280
fast_1p32V_m40C    u_slice1  +4.575     -0.061
fast_1p32V_m40C    u_slice2  +4.575     -0.282
fast_1p32V_m40C    u_slice3  +4.575     -0.034
fast_1p32V_m40C    top       +1.571     -0.779
=================  ========  =========  =========

Inside each slice copy, setup is the +0.301 ns of the slice alone. Every
slice-instance miss is a hold miss on a boundary path out of the slice, from
the interpolator's out_color registers to the color collector's slot_store,
whose gated clock branches arrived late on this top (their gates were among
the nine buffered in the repair). The mean paint_clk arrival at the slices'
flip-flops was 0.13 ns later (u_slice0) to 0.40 ns earlier (u_slice1) than
at the top's at slow_1p08V_125C.

``scripts/run_rebudget.sh --flat build/checks/flat_timing_base`` then timed
the slice alone with its constraint set and split each boundary path's flat
slack into the slice's and the top's share. The moves it proposed (worst
share over the four copies and both corners, equalized) were:

=======================  ========  =============  ===========  =======  ========
Budget                   Now, ns   Slice share    Top share    Move     Proposed
=======================  ========  =============  ===========  =======  ========
setup, deal in, max      3.704     +1.304         -0.365       +0.835   4.539
front/back enable, max   3.704     +0.660         +1.756       -0.548   3.156
ramp_req out, max        3.704     +2.695         -1.930       +2.312   6.016
ramp_rsp in, max         3.704     +1.660         +0.849       +0.405   4.109
pix out, max             3.704     +2.346         -0.868       +1.607   5.311
pix out, min             0.000     +0.143         -0.756       -0.449   -0.449
paint_rst_n in, max      3.704     +1.224         +0.879       +0.172   3.876
scan_out, max            3.704     +1.435         -0.056       +0.746   4.450
=======================  ========  =============  ===========  =======  ========

The -min budgets' moves lay between -0.26 and +0.23 ns. These moves were not applied: the top's share came from a top whose gated
clock branches were about to change in its repair (the color collector's,
the arbiter's and the lane start's gates were buffered), so the one rebudget
waits for a flat run on the repaired top. Before the proposal was final,
rebudget.py counted the unread input deal_last (slack -6.167 ns alone,
measured from a required time of zero) into the setup and deal group; it now
leaves out ports with no timed path in the assembled generator.

7 The Repair Run That Reached Its Last Step
===========================================

The seventh attempt (``make top-eco TOP_CORES=10``, eco.tcl with the
incremental global route first, 2.6 um strips beside the SRAMs and at most
24 detailed-route passes) ran 90 minutes and stopped in its last step,
check_placement (DPL-0033), before it wrote its database: 52 cells overlap
their neighbours. So there is still no repaired routed top.

================================================  ======================================
Figure (eco's own timer: flow constraints,        Value
nominal extraction)
================================================  ======================================
Routed top, before repair                         setup -2.486 ns, hold -1.396 ns
After buffering 9 far clock gates                 setup -1.249 ns, hold -0.507 ns
After repair_design, setup and hold repair        setup -0.474 ns (3 clock-gate enables
                                                  of u_lane_start), hold +0.050 ns
repair_design                                     58 slew, 49 fanout and 109 capacitance
                                                  misses found; 180 buffers in 214 nets
Cells moved out of the SRAM strips                93
Detailed route, first pass set                    7 violations after 24 passes
Antenna rounds                                    4 (123, 9, 1 nets, then 0)
Detailed route after the last round               26 violations
Overlapping cells at check_placement              52
================================================  ======================================

Why cells overlap, from the list: most are in the arbiter and the wires
that repair_design added. The script sets every placed cell LOCKED before
the repair so that only new cells move in legalization; a cell that the
repair resizes keeps LOCKED, so legalization cannot move it off the
neighbours that its wider master now covers. The next commit frees every
cell whose master the repair changed before detailed_placement (154 cells),
checks placement before the detailed route, and bounds the antenna rounds at
two; its run passed the placement check and was routing when this was
written.

The router's slowness is the other cost of this stage: routing every net
again takes about 30 minutes for the first 24 passes and 10 to 15 minutes
for each antenna round on this machine at ten threads.

8 The Repaired Top, Its Sign-off Run, Flat Timing and the Rebudget
==================================================================

The eighth attempt (commit with resized cells freed, ``make top-eco
TOP_CORES=12``, 35 minutes) passed its placement check, routed with 0
violations after its 24 passes and 0 antenna violations, and wrote the
repaired top (flow variant eco) with its report and GDS. The picture is
runs/top_routed.png (the flow's final image of that database; the pink
blocks are the slices' abstracts).

``signoff run signoff/paint_gen.toml -j 6 --out build/signoff/top_1`` on it
(started 22:36 UTC, 58 minutes): SIGNOFF FAIL, 24 checks passed. The
checks in order of the table below; drc (3,222 s), routing, ir, macros, rtl
and mutants also passed. size, equiv and gatesim could not run, because
files.synth named the repair variant, which holds no synthesized netlist;
with the synthesized netlist named from the base variant, ``--only
size,equiv`` passed (build/signoff/top_equiv) and ``--only gatesim`` passed
22 items (build/signoff/top_gatesim). record fails for want of a
paint_gen row in runs/signoff.csv.

=========================  ==========================================================================
Check                      Result
=========================  ==========================================================================
16 others                  passed: lock, design, structure (with the 30 listed unread inputs),
                           antenna, placement, crossings, bench, parasitics, corners, coverage,
                           constrained, exceptions, sdc, grid, power, lvs
slack                      setup -0.912 ns (span_data[39] port to u_span_ctrl/setup_ctx, 184 of
                           13,744 endpoints), hold -0.014 ns (2 endpoints, a bank data register to
                           a scan input), recovery -0.238 ns (the reset tree, 8 endpoints)
electrical                 capacitance over the design's 300 fF on 287 pins at slow (worst 640 fF;
                           the SDC's design-wide limit, added for the SRAM data outputs, now binds
                           strong cells below their own Liberty limits), slew over 2.507 ns on 72
                           pins at slow
clocks                     clock slew 224.5 ps at typical on 3 pins (limit 150 ps); port-register
                           skew now passes
=========================  ==========================================================================

Flat timing (``scripts/run_flat_timing.sh --top-spef
build/signoff/top_1/parasitics/{corner}.spef --slice-spef
build/signoff/slice_3/parasitics/{corner}.spef``, 209 s): flat-timing FAIL
with 3 misses, all inside the top (the setup and hold paths above). Worst
slack of each instance, func (shift gives the same hold figures):

=================  ========  =========  =========  ==========================
Corner             Instance  Setup, ns  Hold, ns   Worst boundary path
=================  ========  =========  =========  ==========================
slow_1p08V_125C    u_slice0  +0.301     +0.291     setup out +1.723
slow_1p08V_125C    u_slice1  +0.301     +0.291     setup out +1.651
slow_1p08V_125C    u_slice2  +0.301     +0.291     setup out +1.133
slow_1p08V_125C    u_slice3  +0.301     +0.291     setup in +1.279
slow_1p08V_125C    top       -0.879     +0.048
fast_1p32V_m40C    u_slice0  +4.575     +0.023     hold out +0.033
fast_1p32V_m40C    u_slice1  +4.575     +0.023     hold out +0.111
fast_1p32V_m40C    u_slice2  +4.575     +0.023     hold out +0.055
fast_1p32V_m40C    u_slice3  +4.575     +0.023     hold out +0.183
fast_1p32V_m40C    top       +1.545     -0.014
=================  ========  =========  =========  ==========================

The one rebudget (``scripts/run_rebudget.sh --flat build/checks/flat_timing
--slice-spef build/signoff/slice_3/parasitics/{corner}.spef``) came from
this run. Each budget moved by half the difference of the worst shares, and
the constraint set and paint_slice.toml's port entries were changed to the
new values:

========================  ==========  =============  ===============  ===============  ==============
Budget (func), max / min  Before, ns  Slice share    Top share        Move             After, ns
========================  ==========  =============  ===============  ===============  ==============
setup, deal in            3.704 / 0   1.304 / 0.101  0.370 / 0.061    +0.467 / -0.020  4.171 / -0.020
front/back enable in      3.704 / 0   0.660 / 0.406  1.496 / 0.269    -0.418 / -0.069  3.286 / -0.069
ramp_req out              3.704 / 0   2.695 / 0.126  -1.769 / -0.068  +2.232 / -0.097  5.936 / -0.097
ramp_rsp in               3.704 / 0   1.660 / 0.096  0.981 / -0.040   +0.340 / -0.068  4.044 / -0.068
pix out                   3.704 / 0   2.346 / 0.143  -0.698 / -0.232  +1.522 / -0.188  5.226 / -0.188
paint_rst_n in            3.704 / 0   1.224 / 0.213  0.055 / 0.759    +0.585 / +0.273  4.289 / 0.273
scan_in in                3.704 / 0   1.870 / 0.101  1.879 / 0.057    -0.005 / -0.022  3.699 / -0.022
scan_out out              3.704 / 0   1.435 / 0.460  -0.045 / -0.040  +0.740 / -0.250  4.444 / -0.250
========================  ==========  =============  ===============  ===============  ==============

The mean paint_clk arrival at the slices' flip-flops was 0.29
ns later (u_slice0) to 0.23 ns earlier (u_slice1) than at the top's at
slow_1p08V_125C; that clock offset is part of the top's share, so the
rebudget adds no separate latency term. The biggest move gives the top more
of the ramp request path (its share was -1.769 ns: the path into the span
controller's req_taken crosses the column), and the slice keeps 0.46 ns of
share there.

The slice was rebuilt under the new set (make slice-final
SLICE_WORK=build/paint_slice_rb, six threads) alongside the top's sign-off
run; its result and sign-off run are in section 9 if they ended in time.
The top's repaired database and its sign-off run above used the views of the
slice built under the first set.

The project's checks on the repaired top (same session, after its sign-off
run's parasitics): ``make check-scan-shift`` passed every chain (4 in the
slice, 21 at the top's ports: the 16 slice chains passed through, 4 paint_clk
and 1 fabric_clk chain); ``make check-ir-split`` passed (top 0.375% VDD and
0.258% VSS worst, slice 0.109% and 0.120%, summed where the top feeds the
slice 0.181% and 0.201%, 395 s); ``make check-idle-power`` passed (idle
35.4 mW against a busy floor of 242.8 mW, 14.59%, limit 15%; 8.89% of the
398.6 mW busy figure; 179 s). All three read the slice built under the first
constraint set.

9 The Slice Under the Rebudgeted Constraint Set
===============================================

``make slice-final SLICE_WORK=build/paint_slice_rb SLICE_ARGS=NUM_CORES=6``
on the rebudgeted set (34 minutes beside the top's sign-off run): detailed
route 0 violations. ``signoff run signoff/paint_slice.toml -D
slice=build/paint_slice_rb -j 5 --out build/signoff/slice_rb``: slack fails
on output setup at ramp_req_entry0[7], -0.022 ns (the ramp request budget
grew from 3.704 to 5.936 ns, so the slice keeps 1.47 ns for that path), and
on hold at fast_1p32V_m40C, -0.021 ns on 2 scan-input endpoints; electrical,
clocks, routing, LVS, DRC, IR, mutants and the rest passed (SIGNOFF FAIL, 26 checks passed; record failed too, since the recorded setup slack of +0.301 ns no longer holds). Under the
committed constraint set the slice is therefore not signed off, and the top
has not been rebuilt on this slice's views. The mutants check of the top's
run lists 8 survivors (signoff/pending, mutant_survivors).
