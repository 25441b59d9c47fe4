..
   ---------------------------------------------------------------------------
   route_17.rst
   The last repair's stop in the timer, the antenna margin, the clock
   tree's idle power, and the clean make signoff at 1e940a7
   ---------------------------------------------------------------------------

###########################################################################
The Last Repair's Timer Stop, the Antenna Margin, and the Clock's Idle Power
###########################################################################

1 Where it stood
================

No layout of the top of the current RTL (the span admission of 897b611 and
e8f908a, scan_en free in shift mode since 5285059) was signed off. The last
one that finished is the clean ``make signoff`` from a clone of 19dec80,
resumed into the last repair of 205ceea (runs/route_15.rst): its
signoff-top gave SIGNOFF FAIL on four record figures alone, its idle power
check read 15.95% of the busy floor against 15%, and it has none of the
antenna diodes of 8e4c5fd, 12a962c and d5006fa. The last signed-off top is
eco_post_17, on the RTL before 897b611 (runs/route_12.rst). With the
diodes, the last repair's first antenna pass stopped in the timer
(ORD-2018, "Pin is not ITerm or BTerm or modITerm", in
enqueueRefPinInputDelays), and the GDS of the repair stage and of the last
repair's repair pass broke the antenna rule in the project's antenna check
(runs/route_16.rst, sections 3 and 4).

2 A clean make signoff at 22a66f5, cut off
==========================================

A clean clone of 22a66f5 (the repair stage's antenna rounds with
``repair_antennas -ratio_margin 10``) ran ``make signoff SIGNOFF_CORES=8``
on 2026-12-29 from 06:37 UTC. Its steps and times: slice-synth 61 s,
slice-floorplan 32 s, slice-place 353 s, slice-cts 68 s, slice-grt 194 s,
slice-route 1013 s, slice-final 174 s, slice-eco 1584 s, slice-views 41 s,
slice-check 1 s, top-final 2570 s, top-check 4 s; the session ended during
top-eco's detailed route (26 violations in its iterations at 09:05). Its
build is not kept. What was read on it:

- The slice's GDS: the project's antenna check passes it (447 s, 4
  threads). The slice's flow put 262, 233 and 211 input diodes at its
  three calls (FLW-0933).
- The top before its repair (base/6_final.gds): the antenna check fails on
  4 gates of 2 nets (1736 s). One is u_slice1's hold cell on
  setup_data[69] at (893.9, 1185.7), ratio 203.9 (192.5 of it on Metal3),
  as on the development build of runs/route_16.rst: the slice's diode for
  that net stands more than 10 um from the hold cell and joins its wire only
  above Metal3, and the top's diode outside the slice pin joins it only
  above Metal3 too. The other is the clock gate
  u_ramp_xbar/g_lane[3].u_return/_4076_ (sg13g2_slgcp_1) at (1994.5,
  633.7), ratio 200.2 (194.0 on Metal3), most likely on its CLK input,
  which no top diode covers (boundary_diodes leaves clock nets out). The
  run did not reach the repair stage, whose antenna rounds hold a net to
  10% under the ratio, so whether they see that net was not shown.
- top-final's global route repaired 680 antenna nets to 0 in its rounds
  and its detailed route ended with no fault; its slice and SRAM diodes
  (FLW-0935): 1060 at slice inputs, 665 beside top gates on slice outputs,
  734 at SRAM inputs and 651 beside top gates on SRAM outputs.

3 The timer stop (ORD-2018)
===========================

Trials in a development session of 2026-12-29, on copies of that run's
databases:

- The last repair's antenna-pass sequence, on the run's routed top before
  its repair, with the database's own SDC then the project's SDC read over
  it, ran through, with the same reference pins in both and with the
  reference pins of the first deliberately changed. A small design (gcd)
  under valgrind with a changed reference pin showed no invalid access.
  The stop was not reproduced.
- The databases are flat in the timer (OPENROAD_HIERARCHICAL is 0), so no
  hierarchical pin was involved.

Sign-off's constraint helper (at_mean_arrival, which the project's
constraint sets use for their port budgets) states that OpenSTA crashes
some time after an input delay that had a reference pin is deleted, and
wraps set_input_delay to refuse a replacement of one. The repair stages
loaded each database with the SDC that the stage before had written, whose
input delays carry a reference pin, before the wrapper was installed, and
then read the project's SDC, which set the same input delays again with a
reference pin: a replacement that the wrapper could not see. That matches
the stop: in enqueueRefPinInputDelays, with a pin that the database does not
know, or signal 11, in a pass whose first timing update came after many
edits, and not in the trials above, where the freed memory may still have
held the old input delay. Since 1e940a7 each repair stage of both levels
(flow/slice/eco.tcl, flow/top/eco.tcl, flow/top/eco_post.tcl) loads its
database with an empty SDC and reads the project's SDC once. Whether the
stop is gone shows only in a run that reaches the last repair's antenna
passes (section 6).

4 Changes
=========

- c1f1215, the clock tree (flow/top/cts_post.tcl, TOP_CLOCK_SMALL_CELL in
  the top's config.mk): on the base database of the run of section 2, the
  project's idle power script (scripts/run_idle_power.sh) read 15.45% of the
  busy floor (idle 36.759 mW, floor 237.991 mW, busy 389.385 mW). Its
  per-cell dump of the top's clock tree (a development script, not kept)
  gave the top's idle power as 29.815 mW, 23.106 mW of it in the clock tree,
  and 20.42 mW of that in 613 toggling sg13g2_buf_16 (12.06 mW internal,
  8.36 mW switching): 219 leaf buffers (clkbuf_leaf_*), 164 branch buffers
  of the ungated register tree, about 145 delay buffers of the tree
  builder's latency chains (102 of them inside a chain, each driving one
  buffer), 38 of the root delay and 16 of the arbiter's branch. The tree
  builder puts a buf_16 at every level (no CTS_BUF_LIST). Swapping only the
  102 chain-interior delay buffers to buf_8 on that database saved 1.138 mW
  (15.04% of the floor) and moved register clock arrivals by -15 to +55 ps
  at the typical corner. So the step now sizes every leaf buffer with no
  more than CTS_CLUSTER_SIZE loads and every delay buffer with one load to
  sg13g2_buf_8 once the tree is built, before the arrivals are measured,
  and the tree's latency steps and the timing repair after it work on the
  smaller cells.
- c1f1215, the last repair's antenna repair (flow/top/eco_post.tcl): every
  pass calls ``repair_antennas -ratio_margin TOP_ANTENNA_MARGIN`` (10, as
  the repair stage) before its route, in place of ``repair_antennas`` behind
  ``check_antennas``; an antenna pass runs also when no net is over the
  ratio itself, ends without writing when no net is within the margin, no
  cell changed and the route before it ended with no fault, and marks the
  database so that the antenna passes after it end at once.
- 1e940a7, the constraints read once (section 3), and make signoff's
  resumed run: the recorded figures (runs/signoff.csv) are out of the flow
  hash, and a resumed run whose recorded figures alone changed runs the
  sign-off steps again and keeps the flow steps ('signoff help project'
  asks for ``signoff run --record`` after a change that moves the figures).
  CI: signoff_resume_record.
- c8d7ca6, a test that fails before the clock sizing: the sizing is a
  procedure of its own (flow/top/clock_sizing.tcl), and
  ``make -f scripts/checks.mk check-clock-sizing`` (CI: clock_sizing) runs
  tests/clock_sizing/sizing.tcl, which links a small netlist of buf_16
  cells named as the tree builder names them, runs the procedure and checks
  each cell's master and the tree step's call. It fails at 22a66f5 (no
  clock_sizing.tcl) and on a copy with the cluster limit one too high (2 of
  10 checks), and passes at c8d7ca6.
- c8d7ca6, the slice's repair on the routed slice runs up to 6 antenna
  rounds (SLICE_ECO_ANTENNA_ROUNDS, 2 before), each a repair_antennas and
  a detailed route, until check_antennas finds no net (section 5).

5 A withdrawn mend: the slice's input diodes within 10 um
=========================================================

c1f1215 had the slice give a gate on an input's net its own diode unless
one of the net's diodes stood within 10 um (30 um before), on the legalized
slice, for the hold cell of section 2. A clean ``make signoff`` from a
clone of 1e940a7 (14 cores) built the slice: slice-synth 34 s,
slice-floorplan 17 s, slice-place 234 s, slice-cts 55 s, slice-grt 135 s,
slice-route 529 s, slice-final 132 s, slice-eco 1025 s, slice-views 37 s,
slice-check 2 s. Its three calls added 262 (at 30 um, on the global
placement), 260 and 246 diodes (FLW-0933). A script of this session (not
kept) measured, on its databases, the distance from each input diode to
the nearest load of its net and from each load to the nearest diode:

- 5_1_grt.odb: 522 diodes, 17 within 10 um of a load, 45 within 30 um, 395
  within 100 um and 65 beyond; 20 of the 265 loads had a diode within 10 um.
- eco/6_final.odb: 768 diodes, 19 within 10 um of a load; 19 of the 265
  loads had one within 10 um, 26 more within 30 um, and 220 none within
  30 um.

The legalizer puts a new diode where there is room, and beside the input
loads there is none, so the diodes only added wire to the input nets. The
repair on the routed slice ended with 3 antenna nets after its two rounds
(6, then 4, then 3), on hold cells (sg13g2_dlygate4sd3_1) of input nets:
setup_data[13] at 257.8 on Metal2 and 203.4 cumulative on Metal3,
setup_data[76] at 213.3 cumulative on Metal3, ramp_rsp_data0[29]
(check_antennas on eco/6_final.odb). Sign-off's antenna check is
check_antennas on the routed wires, so the slice would have failed it. The
run was stopped in top-final, and c8d7ca6 takes the reach back to 30 um and
lets the repair run up to 6 antenna rounds. The test of the withdrawn mend
(de6edfc) went with it. A diode beside a hold cell needs a free site there,
which the slice's floorplan does not keep: that mend is not made.

6 The clean make signoff at c8d7ca6
===================================

A clean clone of c8d7ca6 ran ``make signoff SIGNOFF_CORES=14`` from
07:21 UTC on 2027-01-01, in a build folder of its own under /var/cache
(sources 4150fbbb, 12db382f without the last repair's files). Its step
times: slice-synth 35 s, slice-floorplan 17 s, slice-place 231 s, slice-cts
53 s, slice-grt 137 s, slice-route 609 s, slice-final 142 s, slice-eco
1176 s, slice-views 39 s, slice-check 2 s, top-final 3028 s, top-check
5 s, top-eco 6258 s.

- The slice: its three input diode calls added 262, 233 and 211 diodes
  (FLW-0933), as at 22a66f5. The repair on the routed slice ended its
  antenna rounds at 0 nets (6, then 1, then 0 in check_antennas).
- The top's tree step sized 685 leaf buffers and 116 delay buffers with one
  load to sg13g2_buf_8 (FLW-0928), and put 142 port delay buffers in
  (FLW-0952, port registers within 0.302 ns of the mean arrival of
  4.959 ns). top-final's global route put in the slice and SRAM diodes
  (FLW-0935: 1060 at slice inputs, 668 beside top cells on slice outputs,
  734 at SRAM inputs, 651 beside top cells on SRAM outputs), its antenna
  rounds inserted 603, 32, 5, 4 and 4 diodes and ended at 0 nets, and its
  detailed route ended with no fault. Its final report counts 3971 antenna
  cells (21,615 um2) and 2813 clock buffers (103,481 um2).
- The repair stage (top-eco) read, on the extracted wires before its
  repair, setup -1.551 ns (TNS -26.51 ns) and hold -0.294 ns; the clean run
  at 19dec80 read -2.827 ns and -0.062 ns at the same point
  (runs/route_15.rst).
- The slice's GDS: the project's antenna check (scripts/run_antenna_gds.sh,
  run by hand with 4 threads on the run's build) passes it, with no item in
  any of its 31 rules, in 450 s.
- A partial sign-off run of the slice (``signoff run
  signoff/paint_slice.toml --only size,routing,power,constrained,exceptions,slack,record
  --record``, in a scratch clone of c8d7ca6 on the run's build; its
  runs/signoff.csv was not kept) gave synth_cells 44,874, wire_length
  1.6788e+06 um, power 27.019 mW, setup +0.25492 ns, hold +0.06964 ns,
  timed_endpoints 21,840, exceptions 4 and excepted_endpoints 0, each the
  figure recorded at e135623; ``--only placement,goals,macros,record``
  gave the areas, also as recorded. ``--only record`` alone gives no
  figure and fails.
- The repair stage's top: the project's idle power script
  (scripts/run_idle_power.sh --top-db on eco/6_final.odb, by hand, 156 s)
  gave idle 32.884 mW against a busy floor of 233.409 mW, 14.09% (PASS,
  limit 15%), and 8.54% of busy (385.238 mW); the top's idle clock tree
  19.233 mW, where the base database at 22a66f5 gave 23.106 mW.
- The repair stage's route ended with no fault; its first antenna round
  within the 10% margin put in 325 diodes, its second found no net, and
  check_antennas then found none. It took 6258 s, about half of it in
  detailed routes, one of which spent 30 minutes in a single worker of its
  guide-tiles iteration. It left setup -0.330 ns
  (u_lane_start/setup_data[332]), TNS -2.52 ns and hold -0.079 ns (scan_out
  ports) on its new extracted wires.
- The last repair: the clock_repair pass routed 780 nets with no fault,
  and left setup -0.023 ns and hold -0.075 ns, with 7 antenna nets for the
  passes after it; within the margin its own antenna repair found no net
  before its route. The repair pass timed its estimate at setup +0.079 ns
  and hold +0.036 ns, added diodes within the margin, and routed 196 nets:
  49 faults (37 shorts and 12 Metal spacing, all in u_lane_start between
  x 1580 and 1680 um and y 1900 and 1970 um), then 49 again after each of
  its first two rounds of rerouting the kept nets within 1 um of them,
  49 after the third and 51 after the fourth and last. It then wrote its
  database (13:04) and stopped at its final timing: the extraction warned
  that the wires of u_ahb_target/_260_ (from _590_/Y to _593_/B1) and
  u_ahb_target/_262_ start at no pin (RCX-0114), their SPEF entries have an
  empty connection section, and the timer's SPEF reader refused the scaled
  copy at the first of them (STA-1670, 6_post_after_slow.spef line
  520242). top-eco-post failed after 8896 s; its antenna passes, where the
  timer stop used to come, never ran, and its final files were not copied
  into the repair stage's variant.
- top-views passed (50 s) on the repair stage's top, and signoff-slice
  gave SIGNOFF PASS in 740 s: 28 checks passed, 6 not applicable (lock,
  frozen, macros, rebuilt, levels, faults), record 20 of 20 within 2%, with
  the figures of the partial run above. signoff-top then ran on the repair
  stage's top, which has no last repair. By 13:50 its checks had given:
  slack FAIL (35 of 36 items; setup -0.33002 ns at slow_1p08V_125C, from
  u_span_ctrl/deal_valid to u_lane_start/setup_data[332], 23 of 13,752
  endpoints missing by 2.521 ns in all), clocks FAIL (12 of 16: port skew
  0.967 ns at slow and 0.548 ns at typical, against 0.5, at
  u_ramp_xbar/g_pair[0].u_pair/g_bank[0].u_bank/bank_data[3], the port
  register that the last repair's clock pass moves to an earlier tap; clock
  slew 190.87 ps against 150 at u_color_out/port_beat[1][167] at the
  typical corner in both modes), and PASS in design, size, placement,
  bench, structure, antenna (the router's check), parasitics, electrical,
  corners, equiv, crossings, coverage, constrained, exceptions, sdc,
  gatesim, grid, macros, power, rtl, mutants, ir, lvs and routing; then
  drc PASS (2208 s) and record FAIL (19 of 21): power 156.13 mW against
  the recorded 161.42 mW (-3.3%, the clock sizing), and setup -0.330 ns.
  The four figures recorded at 6f96f2a passed: synth_cells 38,906,
  timed_endpoints 34,541, excepted_endpoints 12,608 and exceptions 15; so
  did cell area (977,140 um2, -1.8%), wire length (5.8185e+06 um, +1.8%)
  and hold (+0.0028 ns). Verdict: SIGNOFF FAIL, 27 passed, failed slack,
  clocks and record.
- The project's antenna check, run by hand (4 threads, 1820 s) on the
  repair stage's GDS (eco/6_final.gds, 10:36), failed on 8 gates of 4
  nets, each gate listed at every layer from its worst up (42 items): ratio
  203.0 at (893.9, 1185.7) and (893.9, 1183.7), 191.7 of it on Metal3, the
  hold cell of u_slice1 on setup_data[69] as at 22a66f5; 202.2 at (2426.3,
  1556.0) and (2427.1, 1554.3), 199.8 on Metal2; 201.5 at (2379.5, 1563.9)
  and (2379.5, 1561.9), 197.6 on Metal2; 200.3 at (2420.7, 1703.2) and
  (2420.7, 1701.6), 196.8 on Metal4. The repaired top of 12a962c, without
  the margin, failed on 8 gates of 4 nets up to 212.3. The nets behind the
  three top gates were not looked up.

7 The exceptions count
======================

The top's constraint files, as sign-off reads them (without
TOP_SCAN_FREE), hold in func mode two case analyses (scan_mode, scan_en)
and six exception commands (a set_max_delay and a hold false path from
paint_rst_n, and a set_max_delay and a hold false path each way between
the clocks), and in shift mode three case analyses (scan_mode,
paint_rst_n, fabric_rst_n) and four exception commands (the clock pairs).
Counted together that is 15, sign-off's figure for the run at 19dec80;
before 5285059 shift mode also held scan_en by case analysis, 16, the
figure of eco_post_17. This is a count of the files that matches both
figures; which items sign-off counts was not read from its report.

8 The last repair's route faults
================================

The 49 faults of the repair pass's route in the run at c8d7ca6 (its
eco_post_route_drc_2.rpt, after its second round, the same 49 as after its
first route) lie on four vertical lines, x = 1541.1 to 1541.2, 1591.1 to
1592.8, 1641.5 to 1643.0 and 1690.8 um, between y 1897 and 1981 um: 37
shorts between two signal nets (27 on Metal3, 9 on Metal5, 2 on Metal4)
and 12 Metal spacing faults. A script of this session (not kept) read the
global-route cell grid of the clock_repair pass's database there: its
lines stand every 7.2 um, at 1540.8, 1591.2, 1641.6 and 1692.0 um among
them, so the faults sit on every seventh line, 50.4 um apart, which is
where the detailed router's work regions meet when they span 7 cells. No
power or ground wire and no cell edge shared by the faults stands on those
lines. The rounds that route the kept nets within 1 um of each fault again
left the count at 49 each time. The cause inside the router was not read.
