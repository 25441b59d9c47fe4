..
   ---------------------------------------------------------------------------
   top_route_4.rst
   Both levels routed from the committed flow, the top's first sign-off run,
   its repair on the routed database, and the first flat timing
   ---------------------------------------------------------------------------

############################################################
Routed Top, Its Repair and the First Flat Timing (RTL f846b24)
############################################################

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
(other -min budgets)     0.000     +0.10 to 0.46  +0.01 to 0.68  -0.26 to +0.23
=======================  ========  =============  ===========  =======  ========

These moves were not applied: the top's share came from a top whose gated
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
