..
   ---------------------------------------------------------------------------
   route_14.rst
   Clean make signoff of the mended admission and scan enable timing
   ---------------------------------------------------------------------------

##################################################
Clean Make Signoff of the Mended Admission
##################################################

1 Why
=====

The span admission was mended at 897b611 (admission_1.rst), which changes
the top's RTL, and sign-off's shift mode now leaves scan_en free at both
levels, with the top's flow constraints timing its fabric_clk branch too
(5285059, scan_enable_1.rst). Both change the laid-out top, so both levels
are rebuilt and signed off again by ``make signoff`` from a clean clone
(build folder empty, SIGNOFF_CORES 8, nice 5) on a machine of the same kind
as before with the same tools.

2 First Run, 6907c47
====================

Started at 23:03 UTC on 2026-12-25. Its slice steps passed:

::

   PASS  slice-synth               44 s
   PASS  slice-floorplan           22 s
   PASS  slice-place              296 s
   PASS  slice-cts                 69 s
   PASS  slice-grt                205 s
   PASS  slice-route              952 s
   PASS  slice-final              178 s
   PASS  slice-eco                860 s
   PASS  slice-views               49 s
   PASS  slice-check                2 s

Its slice is byte for byte that of the clean run at 5885729, as the slice's
RTL and flow constraints are unchanged but for a comment:

=================================================  ================================
File                                               md5
=================================================  ================================
paint_slice/base/6_1_fill.odb                      9c4c695f4ff1527e51eaba7daf9e6c97
paint_slice/eco/6_final.odb                        f2d2b2f7d9c8ae01a2e2dc553f9ee6e1
views/paint_slice.lef                              77eea37e00a33684d79c225a39e96675
views/paint_slice_slow.lib                         bf8ef399986fb416e156fea202056f96
views/paint_slice_typ.lib                          321740972cf3ce7685d0d2a4fc875807
views/paint_slice_fast.lib                         1a05afef098bfe359d2fdf512e1a7194
=================================================  ================================

The slice steps take about a third of their time on the earlier machine
(slice-route 952 s against 2,510 s).

In top-final, the top's clock-tree stage left setup at -5.58 ns
(``make top-timing TOP_STAGE=4_cts`` on the run's database) and the global
route's repair at -5.08 ns, 13 endpoints, all at u_span_ctrl/peek_ok_q, the
new admission path (admission_1.rst, section 5). The run was stopped there
at 00:14 UTC, since no later repair closes 5 ns.

3 Second Run, e8f908a
=====================

The path was shortened at e8f908a, and a new run from a clean clone of
e8f908a started at 00:16 UTC on 2026-12-26.
Its table so far:

::

   PASS  slice-synth               46 s
   PASS  slice-floorplan           23 s
   PASS  slice-place              279 s
   PASS  slice-cts                 69 s
   PASS  slice-grt                207 s
   PASS  slice-route              931 s
   PASS  slice-final              188 s
   PASS  slice-eco                907 s
   PASS  slice-views               56 s
   PASS  slice-check                3 s
   FAIL  top-final               3164 s
   PASS  top-check                  7 s
   FAIL  top-eco                    0 s
   FAIL  top-eco-post               0 s
   FAIL  top-views                  2 s

The slice is again byte for byte 5885729's. A top placed and clock-tree
built from the same commit in a work folder of its own (``make top-cts``
with TOP_WORK outside the build and the slice's views of the first run)
had setup -0.65 ns at u_lane_start/_22665_/GATE and hold -1.02 ns at the
arbiter's served_bank after its tree, with peek_ok_q no longer among the
worst paths.

top-final failed in the global route. The first route, with congestion
allowed, ended with an overflow of 10 (2 on Metal3 and 8 on Metal5), all
horizontal and one track over in gcells beside pair channel 0, at x = 1354
to 1361 um and 2110 to 2117 um, y = 792 to 871 um:

::

   Metal3          810068        283688           35.02%             1 /  0 /  2
   Metal5          995757        167029           16.77%             2 /  0 /  8
   Total          3325904        845469           25.42%             3 /  0 / 10

The design repair then added 298 buffers, and the incremental route after
it stopped:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The nets in those gcells are pair 0's bank data to the four lanes' return
selects, its write data repeaters and their channel buffers, scan
connections between the bank data registers (one with a hold delay cell,
hold28144) and clock leaves. The clean runs at 0957107 and 5885729 passed
the same global route (route_9.rst, route_10.rst). The same failure came in
the separate work folder. The two changes since then are
the admission logic in the span control and the crossbar (a few hundred
cells) and the flow's timing of scan_en to the fabric_clk registers, which
adds hold repair on that branch; which of them tips the column over is
being separated by two placements, one with the earlier functional
constraints and one with the earlier RTL (section 4).

4 Which Change Tips the Column
==============================

Two tops were built to global route in work folders of their own (``make
top-grt`` with the slice views of the first run, 7 threads), each with one of
the two changes taken back:

===================================================  ==========  ==============
Top                                                  Demand      First route
                                                                 overflow
===================================================  ==========  ==============
RTL of e8f908a, functional constraints of 6ef84c0    813,700     0
RTL of 6ef84c0, functional constraints of e8f908a    793,064     0
both of e8f908a (the clean run)                      845,469     10
===================================================  ==========  ==============

Neither change alone overflows the first route, and both of those tops pass
the whole stage, the design repair's incremental route and the flow's
congestion check included (nothing over capacity in the column, the side
channels or elsewhere). Together they add about
32,000 units of demand over the first and 52,000 over the second, and the
column's edges beside pair channel 0, already at 23 or 24 of 23 or 24
tracks, go one over. The margin there was thin before these changes, and
the next step is to give those edges room at the cause (the pair channel's
horizontal wires leaving the column on Metal3 and Metal5) rather than to
take back either mend.

5 The Slice's Sign-Off with scan_en Free
========================================

The clean run's own signoff-slice step (e8f908a) failed only on record, since
the bench figures moved with the admission (3.495 pixels per cycle against
3.577 recorded, workload latency 42 against 44); every other check passed.
After the bench figures of both levels were recorded (1f7a84b), ``signoff
run signoff/paint_slice.toml -D slice=<clean clone>/build/paint_slice -j 4``
from the development checkout gave, 02:24 to 02:50 UTC:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS paint_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.009101 ns and hold +0.038679 ns, 21,840 timed endpoints, with
scan_en timed in shift mode. The slice is signed off with the current
constraints.

6 More Horizontal Room at the Column's Edges
============================================

The top of the clean run, its clock tree built (the copy in its own work
folder), was routed again with Metal3 adjusted by 0.25 and Metal5 by 0.10
instead of 0.3 and 0.15, set in the global route's session (layer
adjustments are stored at the floorplan, so a change of fastroute.tcl alone
reaches only a new floorplan). The stage passed in 738 s:

::

   Total          3470656        816966           23.54%             0 /  0 /  0
   over capacity, column         0
   over capacity, side channels  0
   over capacity, elsewhere      0

After its repairs setup was -0.074 ns at one endpoint
(u_lane_start/setup_data[343]) and hold -0.501 ns at the arbiter's
served_bank scan input, which the later repair stages address. Metal5 is
used to 17% and Metal3 to 35% over the die, so the extra capacity is taken
where the column needs it. fastroute.tcl now sets these values, so that the
floorplan, the routes and the repair stages agree, and a new clean run
starts from it. Its placement sees the new capacity too, so this section
forecasts it rather than repeating it.

7 Third Run, 619d013
====================

A clean ``make signoff`` from a clone of 619d013 started at 03:04 UTC on
2026-12-26, in /var/cache/hythe-pg/ms4 on the development machine; it goes
on after a cut-off with ``make signoff SIGNOFF_RESUME=1`` there.

Its slice steps passed, with the slice byte for byte as before. In
top-final the global route stage passed in 1,061 s with nothing over
capacity:

::

   Total          3470656        828168           23.86%             0 /  0 /  0
   over capacity, column         0
   over capacity, side channels  0
   over capacity, elsewhere      0

After the stage's repairs setup was -0.198 ns at 5 endpoints, the worst at
u_ramp_xbar/u_flow_ctrl/front_gaps[0] (the empty-place count of the
admission, from the occupancy copy through its prefix and sum), and hold
-0.700 ns at the arbiter's cmd_lanes[1]. The detailed route had started at
04:43 UTC; the repair stages follow. Should the repair not close the
empty-place count, its sum can take one more register stage, which the
bound allows for with one more empty place.

8 Third Run Resumed: the Routed Top and Its Repair
===================================================

The session that started the run ended in its detailed route. ``make
signoff SIGNOFF_RESUME=1`` in the same folder went on at 04:59 UTC on
2026-12-26. It kept the ten slice steps. top-final ran again from the
global-route database that was already there, so the global route was not
repeated.

Routed top
----------

top-final passed in 4,083 s:

- The detailed route took 1,965 s and ended with no violations.
- The flow's antenna rounds then found 97, 8, 1, 1 and 0 faulty nets.
- top-check passed.

The routed top before repair is ``paint_gen/base/6_final.odb``. Sign-off's
slack check was run on it from the clone: ``signoff run
signoff/paint_gen.toml -D results=build/paint_gen/results/ihp-sg13g2/paint_gen/base
--only slack -j 3``, in a folder of its own under /var/cache (SIGNOFF
PARTIAL; slack fails):

========================  ===============  ================================================
Item                      Slack            Worst path, endpoints missing
========================  ===============  ================================================
setup, func, slow         -2.1431 ns       bank_data[25] of pair 3, bank 1, to
                                           u_access/acc_rdata[25]; 274 of 13,752 miss,
                                           88.39 ns in all
hold, func, typ           -0.58832 ns      g_side[0].u_queue_ctrl/head_slot to
                                           u_arbiter/cmd_lanes[1]; 33 miss
hold, func, fast          -0.51913 ns      the same; 65 miss
output hold, func, fast   -0.043117 ns     u_color_out/port_beat[0][90] to
                                           color_data[90]; 31 of 317 miss
setup, shift, slow        +11.242 ns       scan_en to u_ahb_slave/cmd_wdata[12]/SCE
hold, shift               as in func       the same cmd_lanes[1] paths
========================  ===============  ================================================

This is the first top whose sign-off times scan_en. Its setup in shift
mode passes at every corner; this report gives no figure for scan_en's
hold. The earlier routed top before repair read -2.486 ns setup and
-1.396 ns hold (top_route_4.rst, section 7), so the repair stages start
from about where they did before.

The worst setup path was read in the repair's own timer (flow constraints,
the extraction of the repair stage, both corners loaded). Three things add
up on it:

- place24942, a buf_1 from placement, drives six loads spread over about
  400 by 460 um, at 0.63 pF and 3.9 ns of slew. At global route it
  already drove 0.50 pF at 3.09 ns.
- The launching bank register's clock, behind its bank's clock gate,
  arrives at 7.38 ns. The capturing acc_rdata register's clock arrives at
  4.93 ns.
- The next path, into a clock gate of u_lane_start, ends in a nand3_1
  that drives 0.29 pF over 1,030 um.

The empty-place count front_gaps no longer leads the list.

The hold misses at cmd_lanes[1] come from the arbiter's gated branch:

- It arrives 1.2 ns after the lane queue control that drives the
  register, at the fast corner alone.
- The flow's hold repair left the miss (RSZ-0064).
- The repair stage's endpoint_hold_cells is there for such endpoints.

Repair (top-eco)
----------------

top-eco began at about 06:05 UTC. In order:

- Its timer read the same -2.143 ns and -88.41 ns TNS as sign-off.
- It buffered 4 far clock gates and one enable net of 1,030 um, and
  buffered 50 clock sinks.
- Its port-register balance found 615 paint_clk port registers, the
  earliest 0.746 ns early, and put in 941 port delay buffers.
- 86 loads moved ahead of hold cells.
- repair_design found 1,096 slew, 38 fanout and 4 capacitance misses. It
  resized 738 cells and put in 444 buffers.
- The setup repair resized 974 cells and swapped pins on 257.

After the trim of delay cells, the stage printed ``worst slack max
-9.751``. In the same session, report_checks showed nothing near that:
the worst paint_clk endpoint was -0.56 ns (u_ahb_target/cmd_rdata[23]),
and front_gaps[3] was at -0.36 ns. This was seen in a copy of the stage's
first half, run by hand on the same database, which repeated the stage's
figures.

A new session read the saved database with the same parasitics and gave
-1.718 ns. That session puts the old extraction on the changed nets too,
so its figure is pessimistic.

So the -9.751 ns comes from the stage's own incremental timer and is not a
path that report_checks shows. Where it comes from is not found.

The stage then continued:

- The hold repair put in 22 buffers and 2 endpoint delay cells.
- Its own hold read +0.120 ns and setup -8.482 ns.
- 98 cells moved out of the SRAM strips.
- 9,058 nets changed. The wires of 54,313 nets were taken out for a new
  detailed route.
- That route ran its 24 passes and ended with 6 violations.
- The first antenna round found 204 faulty nets. The route after it also
  ended with 6 violations, and no antenna fault was left.

The step passed in 11,174 s, at about 09:13 UTC.

The 6 route faults left in the database are on Metal2, in lane 3's return
logic, at x 1,290 to 1,319 um and y 998 to 1,006 um (eco_route_drc.rpt):

- three spacing faults;
- three shorts, one of them between net26210 and VSS.

The last repair routes again the kept nets that its own routes name in a
fault (clear_faults). Whether its first route names these 6 is not known
yet.

The stage's own timer on the new extracted wires read setup -0.487 ns,
hold -0.032 ns and a setup TNS of -5.31 ns. Sign-off's slack check on
``eco/6_final.odb`` (``--only slack -j 3``, a folder of its own) read:

========================  ===============  ================================================
Item                      Slack            Worst path, endpoints missing
========================  ===============  ================================================
setup, func, slow         -0.48692 ns      u_paint_store1 A_DOUT[23] to
                                           u_ahb_target/cmd_rdata[23]; 29 of 13,752 miss,
                                           5.306 ns in all
hold, func, fast          -0.032391 ns     u_slice2 ramp_req_entry0[2] to lane 2's
                                           store_entry0[0][2]; 14 miss
output hold, func, fast   -0.039692 ns     u_scan_stage1/port_scan_out[1] to scan_out[5];
                                           16 of 317 miss
output hold, func, typ    -0.020972 ns     port_scan_out[3] to scan_out[7]; 15 miss
shift                     as in func       the same hold and output-hold paths
========================  ===============  ================================================

The three worst setup structures in sign-off's report:

- cmd_rdata[23], -0.487 ns: an a22oi_1 drives 79 fF at 1.05 ns of slew
  into the register.
- front_gaps[3], -0.445 ns; front_gaps[2], -0.389 ns:
  - The sum has 28 levels of logic, about 4.6 ns.
  - The launching occupancy registers, behind their clock gate, are
    clocked at 7.10 ns. front_gaps is clocked at 4.81 ns: 2.3 ns of
    negative skew.
  - The last nand2_2 drives 85 fF into the register.
- address_held[42] of the arbiter, -0.346 ns: 1.0 ns of slew at its
  input.

The make signoff's own top-eco-post step (the last repair at 619d013)
started at about 09:13 UTC.

9 Useful Skew in the Last Repair (e54b6da)
==========================================

The last repair sizes cells for setup and adds no buffers on data paths.
front_gaps has 2.3 ns of negative skew and 0.6 ns or more of slack at its
outputs, so a later clock at front_gaps is the direct remedy.

e54b6da adds skew_short_captures to the repair pass, after the setup
sizing. Every register that still misses setup at its data input and is no
port register is a candidate. It gets a chain of TOP_PORT_CELL (buf_2)
buffers on its clock pin, placed at the register, only if both hold after
the chain:

- its outputs keep TOP_POST_SETUP_MARGIN of setup;
- its input keeps TOP_POST_HOLD_MARGIN of hold.

The chain has one buffer per TOP_PORT_STAGE (0.10 ns) of the shortfall plus
TOP_POST_SKEW_MARGIN (0.05 ns).

Trial session
-------------

A trial session ran the procedure on ``eco/6_final.odb`` with the stage's
extracted wires, before any sizing, at both corners. It clocked 25
registers later with 65 buffers, and reported each register's slack as it
went:

==================================  ===============  ==============  =======
Register                            Setup before     Setup after     Buffers
==================================  ===============  ==============  =======
front_gaps[3]                       -0.445 ns        +0.001 ns       5
front_gaps[2]                       -0.389 ns        +0.059 ns       5
address_held[42]                    -0.346 ns        +0.010 ns       4
front_gaps[0]                       -0.275 ns        +0.084 ns       4
slot_count[0] of queue side 0       -0.232 ns        +0.038 ns       3
==================================  ===============  ==============  =======

The outputs of front_gaps[1] kept +0.585 ns. Four registers were left as
they were:

- cmd_rdata[23], repeat_address[11], slot_count[1] and address_held[47]
  did not have the hold to give.
- cmd_rdata[23] is left to the sizing.

In that session the procedure moved neither the session's worst setup
(-0.924 ns at the colour port's slot_enable, a port register that it
leaves out) nor its worst hold (-1.037 ns at scan_out). Both are port
paths. This session times port paths with the flow constraints and reads
the parasitics after them, so those two figures are not sign-off's: the
same database read -0.487 ns and -0.040 ns there.

A first version walked the path objects of find_timing_paths while it
added buffers. It crashed (signal 11) after the first change, so the
procedure now lists the ends by name first.

Runs
----

``make top-eco-post TOP_WORK=<619d013 clone>/build/paint_gen
SLICE_VIEWS=<619d013 clone>/build/paint_slice/views TOP_POST_FROM=eco
TOP_POST_VARIANT=post15 TOP_CORES=6``, from a clone of e54b6da.

- It started at 09:20 UTC on a copy of the eco database (09:08), beside
  the make signoff's own last repair.
- Its database went to the flow variant post15. The make signoff works in
  place on eco and was not touched.

Its repair pass, in order:

- The sizing read setup -0.873 ns and hold -1.037 ns in its timer (port
  paths, as above).
- After the sizing, front_gaps[3] stood at -0.348 ns and cmd_rdata[23] at
  -0.481 ns.
- skew_short_captures then clocked 15 registers later with 31 buffers:
  front_gaps[0], [1], [2], [3] and [4], and ten bits of cmd_rdata, each
  to between +0.024 and +0.143 ns in the stage's own reading.
- cmd_rdata[23] was left: 6 buffers at 0.10 ns of hold each would have
  left it 0.027 ns of its 0.627 ns.

The 0.10 ns per buffer was too coarse, so both constants were measured on
``eco/6_final.odb`` with the stage's extracted wires. Buffers were added
one at a time on the clock pins of front_gaps[3] and cmd_rdata[23]. Each
buf_2 gave 0.089 ns of setup at the slow corner and took 0.042 ns of hold
at the fast corner:

=====  ===============================  ===============================
Chain  front_gaps[3] setup / hold (ns)  cmd_rdata[23] setup / hold (ns)
=====  ===============================  ===============================
0      -0.4449 / 1.3079                 -0.4869 / 0.6299
1      -0.3550 / 1.2648                 -0.3983 / 0.5876
3      -0.1768 / 1.1800                 -0.2201 / 0.5028
5      +0.0013 / 1.0952                 -0.0420 / 0.4180
6      +0.0904 / 1.0528                 +0.0471 / 0.3756
=====  ===============================  ===============================

ccbf350 counts with these two figures (TOP_POST_SKEW_STAGE and
TOP_POST_SKEW_HOLD). With them, cmd_rdata[23] at -0.481 ns gets a chain
of 6 and keeps about 0.37 ns of hold.

Neither last repair at hand could close the top:

- The make signoff's own step has no useful skew, and front_gaps[3]
  stands at -0.348 ns after the sizing, which that step shares with
  post15.
- post15 would leave cmd_rdata[23] at -0.481 ns.

So both were stopped at 09:29 UTC, the make signoff with them; its table
ends at top-eco (PASS, 11,174 s).

``make top-eco-post ... TOP_POST_FROM=eco14 TOP_POST_VARIANT=post16
TOP_CORES=8`` from a clone of ccbf350 started at 09:30 UTC. eco14 holds a
copy of the eco database, with the same md5 as eco/6_1_fill.odb
(821fcb00…).

10 Output Hold at the Scan Ports (9691fe1) and the Runs at the Stop
====================================================================

post16's repair pass did what ccbf350 counts. In its own reading:

- The sizing took front_gaps[3] to -0.348 ns and cmd_rdata[23] to
  -0.481 ns.
- skew_short_captures clocked 16 registers later with 41 buffers.
  cmd_rdata[23] got a chain of 6, to +0.115 ns. front_gaps[3] got a chain
  of 5, to +0.117 ns. The others got 1 to 4 buffers, to between +0.064
  and +0.168 ns.

Its hold lists, timed one corner at a time as sign-off does, named 16
scan_out ports at the fast corner, from -0.0397 ns (scan_out[5]) to
-0.0250 ns. Sign-off's slack check had read the same misses on the eco
database (section 8). The stage gave delay cells to endpoints only and
skipped every port, so post16 keeps these misses.

9691fe1 gives each output port under the hold margin a TOP_POST_HOLD_CELL
between its driver and the port, when the port is its net's only load. In a trial
session on the eco database, one dlygate4sd1_1 on scan_out[5] took its
hold up by 0.083 ns and its setup down by 0.2 ns, of 3.9 ns.

``make top-eco-post ... TOP_POST_FROM=eco14 TOP_POST_VARIANT=post17
TOP_CORES=6``, from a clone of 9691fe1, started at 09:42 UTC beside
post16.

Left for the next session:

- Read post16 and post17 when they end:
  - the route faults, including whether the eco route's 6 Metal2 faults
    were cleared;
  - the antenna passes;
  - sign-off's slack check.
- Run sign-off in full on the better one.
- If post16 is the one, its output hold at the scan ports needs one more
  repair pass (``TOP_POST_FROM=post16``).
- A clean make signoff from a commit with both changes is still owed.

State at the stop
-----------------

At 10:34 UTC both runs were in the second route of their repair pass:

- Their first route ended with no violations (post16 kept 752 routed
  nets, post17 793).
- The stage's own check then found 47 nets without wires in each. Among
  them were acc_entry[8] and several acc_wdata bits, the same kind of loss
  as in eco_post_13 and eco_post_14 (route_12.rst).
- The stage routed those 47 nets again. Its router stood at 46 violations
  in post16 and 32 in post17.

The stop will cut both runs; their antenna passes have not started.

A sign-off routing check on the eco database was started at 09:57 UTC to
learn whether its 6 Metal2 faults stand:

``signoff run ... -D results=.../eco -D final=6_final --only routing
-j 2``, in a folder of its own.

It had finished one tile by 10:23 UTC and was stopped so that both repairs
would keep their cores. Its partial files are not read as a verdict, so
whether those faults stand is not known.

11 The Last Repair's Route on the Repaired Top (eb8fc66 and After)
==================================================================

Session of 2026-12-26 from 11:12 UTC. The runs post16 and post17 of
section 10 were cut by the stop; /var/cache kept their logs and the
copy eco14 of the repaired top.

The source route's faults (eb8fc66)
-----------------------------------

The repair stage's route left 6 Metal2 faults in lane 3's return logic
(section 7). The last repair routes only the nets that have a guide, and
none of the 793 nets that post17 routed again was named in them, so those
faults would have stood. From eb8fc66 each pass of the last repair reads the
route fault report of the database it starts from
(TOP_POST_SOURCE_FAULTS: the repair stage's report for the repair pass, the
last pass's for an antenna pass). It stops if the report is missing or lists
a fault it cannot read. The check was run on a scratch copy of the repair
stage's report with one bbox line removed: it stopped with FLW-0973 ("lists
6 faults, of which 5 were read"). A missing file also stopped it. Nets named in a fault, and nets with wires
within TOP_POST_CLEAR (1 um) of one, are routed again with the changed
nets.

post18 (``make top-eco-post ... TOP_POST_FROM=eco14
TOP_POST_VARIANT=post18 TOP_CORES=8`` from a clone of the tree of eb8fc66,
started 11:16 UTC) took every layer from Metal1 to Metal5 at the faults:

- 838 nets routed again, 45 of them at the source route's faults;
- route 1 ended with 5 faults after its 24 passes: three Metal2 shorts at
  (1325.2, 1033.5 to 1034.6) between two nets of lane 1's return logic,
  and two Metal5 shorts over the SRAM of pair 1, bank 0, at x 2087 and
  2094 um;
- round 1 routed 25 kept nets again and ended with 10 faults, the first 5
  among them; round 2 routed 66 again, and its route stood at 34
  violations after 22 passes.

It was stopped at 12:31 UTC. Of the 45 nets, 16 were taken only for Metal4
or Metal5 wires passing over the faults (a scratch session on eco14 with
the stage's own procedures). The faults now take the nets on their own
routing layer and the ones right below and above (a fault on a cut layer:
the two it joins), in the first route and in every round.

The corner of lane 3's return logic at the SRAM column is the densest place
of the top: in the 40 um square at (1290, 1000) um, cells cover 81% of the
area and fillers 4%, with 29 delay cells, against 28% to 59% in the squares
west and south of it. The routed top of top-final (variant base) has the
same square at 82%, with the same 29 delay cells, and its route ended with
no fault.

post19 (the same, layers per fault, TOP_CORES=6, from 12:31 UTC) routed 822
nets, 29 of them at the faults, and its route 1 ended with no fault. Then
the stage's own check found 47 nets without wires, the same 10 names that
it prints as in post16 and post17; their second route stood at 33
violations from its 9th to its 15th pass, and post19 was stopped at 13:44
UTC.

The 47 nets without wires
-------------------------

The 10 nets that the stage names (acc_entry[8], acc_wdata[50], [51], [55],
[57], [63], net8049, cmd_wdata[11], u_ahb_slave/_178_, u_ahb_target/_148_)
all run through x 2120 to 2180 um, y 1900 um, where the registers
cmd_rdata[23], [25], [26], [28], [29] and [31] stand, and those registers got
the clock chains of the useful skew: 6 buffers at cmd_rdata[23] and 2 to 3
at the others, 41 buffers in all at 16 registers.

A scratch session on eco14 took the wires out of those 10 nets alone, kept
every other net's wires without guides and ran the detailed router (3
threads, 8 passes at most): the route ended with no fault and all 10 nets
had wires. So the loss depends on what the last repair adds there, not on
the nets; the router's own cause is not found.

Delay cells for the useful skew
-------------------------------

The useful skew now puts delay cells on a register's clock pin instead of
buf_2 chains (TOP_POST_SKEW_CELLS in flow/top/post.mk). Each cell is
listed with the setup it gives at the slow corner and the hold it takes at
the fast corner. For the delay cells these are the kit's Liberty rise delays
at the smallest input slew and a 1 fF load: dlygate4sd3_1 0.538 and
0.240 ns, dlygate4sd2_1 0.257 and 0.116 ns, dlygate4sd1_1 0.180 and
0.079 ns. For buf_2 they are the measured 0.089 and 0.042 ns; Liberty gives
0.084 and 0.041 ns. The smallest cell that covers the shortfall is taken,
or else the largest, and the register is timed again after each cell, up to
four cells.

post20 (``make top-eco-post ... TOP_POST_FROM=eco14 TOP_POST_VARIANT=post20
TOP_CORES=6`` from a clone of abf8086 with the stage's files of 4af8995
but for the widening rounds, started 13:44 UTC) read, in its own timer:

- the same 16 registers clocked later, each by one cell: dlygate4sd3_1 at
  cmd_rdata[23] (-0.481 to +0.063 ns), front_gaps[3] (-0.348 to +0.199 ns)
  and front_gaps[2]; dlygate4sd2_1 at three, dlygate4sd1_1 at seven and
  buf_2 at three registers;
- 43 delay cells for hold and 16 for output hold, as before; 75 cells
  added in all, against 100;
- 765 nets routed again, 463 of them beside 105 new, resized or moved
  cells and 29 at the source route's faults.

Its route 1 ended with one fault after its 24 passes: a Metal3 short at
(1333.82, 1000.34) to (1334.02, 1000.54) um between two nets of lane 3's
return logic, net33138 and net35769, in the channel between that logic and
the SRAM column (pair 1, bank 0, from x 1334.56 um). net33138 comes from a
buf_8 at (2095, 609) um along Metal5 and runs north on Metal4 at x 1331 to
1332 um beside the SRAM. Rounds 1 to 4 each took the same 10 nets within
1 um of it, and it stood after each. Then the stage's check found 22 nets
without wires, again beside the new cells: u_ahb_target/_220_, _221_,
_236_, _237_, _248_, _249_, u_color_out/beat_count_next[1] and
u_ramp_xbar/u_flow_ctrl/_102_, _216_, _217_ among them. post20 was stopped
at 14:59 UTC in their second route.

From 4af8995 each round takes the nets within TOP_POST_CLEAR times 3 to the
round's power (1, 3, 9 and 27 um). The stage now also says, after each
route, how many of the nets given to it have no wires, and of the nets
without wires at its check, how many no route of the pass was given. post21
(the same on eco14, from a clone of the tree of this commit, TOP_CORES=6)
started at 14:59 UTC.

The clean make signoff (abf8086)
--------------------------------

A clean make signoff from a clone of 461d6a5 (11:13 UTC) was stopped in
its slice steps for eb8fc66, and one from a clone of eb8fc66 (about 11:21
UTC) in top-final at 12:30 UTC for the change below. The run from a clone
of abf8086 (``make signoff``, SIGNOFF_CORES 8) started at 12:30 UTC:

::

   PASS  slice-synth              47 s
   PASS  slice-floorplan          22 s
   PASS  slice-place             308 s
   PASS  slice-cts                91 s
   PASS  slice-grt               270 s
   PASS  slice-route            1007 s
   PASS  slice-final             196 s
   PASS  slice-eco               919 s
   PASS  slice-views              44 s
   PASS  slice-check               1 s
   PASS  top-final              4982 s
   PASS  top-check                 6 s

Its slice and its routed top before repair are byte for byte those of the
run at 619d013 (md5 of paint_slice eco/6_final.odb f2d2b2f7…, of
paint_slice.lef 77eea37e…, of paint_gen base/6_final.odb b568751a…; the
GDS files differ). top-eco was running at the commit of this section.

From abf8086 a resumed run keeps the steps before the last repair when only
the last repair's files changed (flow/top/eco_post.tcl, post.mk and
post_rules.mk, where the stage's settings and rule now stand): the run
keeps two hashes of the checkout, and the steps outside
SIGNOFF_BEFORE_POST lose their passes when only the first changed. So this
run can go on with a later last repair without its five hours of flow
before it. CI passed from a fresh clone of abf8086 with an empty HOME: 27
passed, 0 failed, with the two new resume cases.

post21 and what it shows
------------------------

post21 (started 14:59 UTC, the stage's files of dd9becb) repaired timing as
post20 did (16 cells at 16 registers) and routed the same 765 nets. Its new
counts:

- route 1: "its 765 nets are kept from here on; 0 of them have no wires".
  Every net given to the route got wires, so the nets that post19 and
  post20 found without wires after their first route were nets that the
  route was not given: kept nets (where their wires went is found below,
  with post23).
- Round 1 took 10 nets within 1 um of the Metal3 short beside the SRAM
  column, round 2 took 26 within 3 um, and the short stood after both, at
  the same place between the same two nets. net35769 runs east on Metal3
  at y 1004.6 to 1006.7 um, over the top edge of the SRAM of pair 1, to a
  cell at x 2222 um, and net33138 runs north on Metal4 at x 1331 to 1332 um
  beside its west edge: both pass the SRAM's corner.
- Round 3 took 83 nets within 9 um; its route began at 3,347 violations
  and stood at 188 when post21 was stopped at 16:12 UTC for post22.

So the widening rounds up to 9 um did not clear that short: both nets are
long, and their guides, which the rounds give back as they were, send them
through the same corner. Guides that follow the congestion around the
SRAM's corner are left for the next session.

The last repair works on a copy from here on
--------------------------------------------

make top-eco-post used to work in place on the variant eco, so a run cut
off after a pass had written its database would leave the next run of the
step to start from that database. From this commit it copies the repair
stage's database into the variant post (emptied first), runs its passes
there and copies its final files (6_final.*) back into eco, where sign-off,
the views and the checks read them (flow/top/post_rules.mk). It refuses a
variant equal to its source or its target; a trial with a stand-in flow
command (TOP_ORFS=true) on dummy files copied, kept eco/6_1_fill.odb as it
was and refused TOP_POST_VARIANT=eco. The trials on eco14 give
TOP_POST_INTO= so that nothing is copied back.

The clean run at abf8086 still has abf8086's last repair, which works in
place. A watcher (a shell loop outside the tree) stops that run within
20 s of top-eco passing, before that repair's first pass can write, and
copies the repair stage's database aside. The next session resumes it at a
later commit (``git pull`` in its clone, then ``make signoff
SIGNOFF_RESUME=1``), which keeps the steps up to top-eco. For that the
files outside the last repair must stay as they were at abf8086:
signoff/pending is one of them, so its make_signoff row keeps its text of
abf8086 until the run ends; it was changed in dd9becb and set back here.

The nets without wires: a cause in the stage
--------------------------------------------

post22 (from 16:12 UTC) set every kept net's wire type to FIXED while the
stage routed, to learn whether the router took their wires: its route 1
ended as post21's did, with one fault and 22 nets of the block without
wires, so the type changed nothing, and it was taken out again.

post23 (from 16:38 UTC) counts the nets with pins and no wires around the
incremental global route: 295 before it and 295 after it, so the global
route takes no wires. In the same run 22 nets whose pins are as they were
when the database was read have no wires before the route. So the wires
go in the timing repair before it, not in the route: the lost nets include
pairs at the B1 and B2 inputs of one a22oi_1 (u_ahb_target/_220_ and _221_
at _540_, _236_ and _237_ at _561_, _248_ and _249_ at _576_), which is what
a pin swap of the setup repair that is taken back leaves: the nets end on
the same pins, but their wires are gone. That the swap is the cause is
read from these pairs, not traced in the repair. The stage kept such nets,
since their pins had not changed, and no route was given them.

The stage now routes every net with pins and no wires, like a changed net
(FLW-0972 counts them). In post23 the route was given 787 nets, 22 of them
for this.

post23: a clean repair pass, and sign-off's timing checks on it
-----------------------------------------------------------------

post23's repair pass (the stage of b15bd81 on eco14, TOP_CORES=6) ended
clean in its own checks:

- FLW-0939: 295 nets without wires before and after the incremental
  global route; FLW-0972: 787 nets routed again, 22 of them without wires
  before the route, 463 beside 105 new, resized or moved cells, 29 at the
  source route's faults;
- route 1: no fault after 18 passes, and "0 nets of the block have none"
  (no net without wires); FLW-0962: every net with two or more pins has
  wires;
- 6 antenna faults on the new routes, left to the antenna passes.

Its first antenna pass put in diodes for those 6 nets and routed 56 nets
again (50 beside 14 new cells). Its route 1 left one Metal3 short at
(1308.8, 1000.8) um in lane 1's return logic, again at the corner by the
SRAM of pair 1. Round 1 took 11 nets within 1 um, and its route left 3
faults. Round 2 took 67 nets within 3 um; its route stood at 25
violations at 17:56 UTC.

The repair pass's database (copied to post23r, md5 b227461e…) was read by
sign-off's timing checks alone (``signoff run signoff/paint_gen.toml
--only slack,clocks,electrical -j 2 -D results=.../post23r -D
final=6_1_fill ...``, in a folder of its own, 17:38 UTC):

.. code-block:: text

   FAIL  slack       31 of 36: setup -0.114 ns (u_span_ctrl/cache_record[5] to
                     peek_ok_q, 3 endpoints); hold -0.121 ns at fast
                     (g_side[0] head_slot to g_lane[1] slot_entry0[0][8]/SCD,
                     4 endpoints); hold -0.058 ns at typical in both modes
                     (acc_rdata[43] to cmd_rdata[23]/SCD)
   FAIL  clocks      12 of 16: port skew 0.641 ns (at most 0.5) at
                     u_lane_start/setup_data[114], func, slow; port skew
                     1.361 ns (at most 1.2), 32 registers, shift, slow;
                     clock slew 254 ps (at most 150) at 8 port_beat clock
                     pins, typical, both modes
   FAIL  electrical  13 of 19: fanout 16 (at most 8) at
                     clkbuf_0_u_ramp_xbar/g_lane[1].u_return/_1939_, every
                     corner and mode

The same clocks and electrical checks on eco14, the repair stage's
database (``--only clocks,electrical -j 4``, 17:49 UTC), fail on the same
items with nearly the same figures: port skew 0.642 and 1.361 ns, clock
slew 250.8 ps, and the same fanout of 16. So these misses come from the
stages before the last repair, not from its delay cells; the sign-off
runs of eco14 before this session had been its slack check alone
(section 8). The last repair can mend them on the database it is given
(a later clock for the port register, a stronger or split clock buffer),
without a new run of the stages before it; that is left for the next
session.

The hold miss at cmd_rdata[23]'s scan input follows from the
dlygate4sd3_1 on its clock: the stage weighed the data input's hold alone.
From 22f6f36 it weighs the least hold slack over the register's inputs
other than its clock (not yet run). The setup miss at peek_ok_q and the
hold miss at lane 1's slot_entry0[0][8] are not in the stage's own
readings, which time port paths apart from sign-off (section 8); their
cause was not read this session.

The clean run at abf8086 after top-eco
--------------------------------------

top-eco passed in 11,033 s, and the watcher stopped the run at 17:46:05
UTC. Its eco/6_1_fill.odb has md5 821fcb00…, the same as the repair stage's
database of the run at 619d013 and as eco14, on which every trial above
ran. A copy is in eco_kept. The run's table so far: slice-synth to
slice-check, top-final (4,982 s), top-check (6 s) and top-eco (11,033 s)
passed; top-eco-post and the steps after it have not run.

At 18:09 UTC post23's first antenna pass stood at 16 faults after the
route of round 2 (67 nets within 3 um), and its round 3 took 380 nets
within 9 um. So rounds that widen by 3 added faults at the SRAM corner
instead of clearing them, and TOP_POST_CLEAR_GROWTH is back at 1 from the
commit of this paragraph; at 1 (post20) the one short stood through four
rounds and no round added a fault.

CI (``env HOME=$(mktemp -d) CI=true bash .ci/run``) passed from a fresh
clone of ac57c86: 27 passed, 0 failed.

12 A Clock Pass in the Last Repair (3eb5f71), and a Run Lost with the Machine
=============================================================================

The clocks and electrical misses of section 11 were read on eco14 in
trial sessions of the stage's own timer (which reads about 0.04 to
0.07 ns later than sign-off on these paths):

- Clock slew of 251 ps at typical: port_delay_3127855, a buf_2 of a port
  delay chain, drives port_beat[0][177]/CLK and two sinks of the repair
  stage (eco_sink_234482 and eco_sink_134481) about 500 um apart; its slew
  at slow is 0.418 ns.
- Fanout 16: clkbuf_0_u_ramp_xbar/g_lane[1].u_return/_1939_, a buf_16,
  drives 16 buffers of the next level.
- Port skew in func mode: u_slice0 setup_data[114] is the last register of
  scan chain 19 (its Q drives scan_out[19]); its clock comes through the
  gated branch of lane_start, about 0.68 ns after the mean.
- Port skew in shift mode: the 32 bank_data[0..31] registers of pair 3,
  bank 1 at +1.43 ns in the stage's timer (+1.361 ns at sign-off, limit
  1.2). That bank's clkbuf_0 stood at x 2141 um, with its driver at x 1711
  and its loads at x 2129 and 1306 um (835 um apart).

From 3eb5f71 the last repair runs a clock pass before its repair pass
(TOP_POST_PASSES: clock repair repair antenna antenna antenna antenna),
on the extracted wires, with its figures in flow/top/post.mk:

- size_slow_clock_drivers: for every register clock pin whose slew is over
  TOP_POST_CLOCK_SLEW (0.20 ns), the first buffer up the tree whose input
  is within the limit is sized up, buf_1 to buf_16, in up to 4 rounds
  (FLW-0903 to FLW-0905);
- split_clock_fanout: a clock net with more than TOP_POST_FANOUT (8) loads,
  driven by a buffer, gets copies of that buffer on the same input, and the
  loads are split by x (FLW-0906, FLW-0907);
- center_late_branches: for registers more than TOP_POST_LATE_SKEW
  (1.25 ns) after the mean clock arrival, the branching buffers on their
  clock path move to the centre of the box of their driver and loads, where
  that brings the farthest pin more than TOP_POST_CENTER_GAIN (200 um)
  nearer (FLW-0908, FLW-0909);
- pull_late_port_registers: a port register more than TOP_POST_PORT_LATE
  (0.40 ns) after the mean takes its clock from the lowest net up its tree
  whose driver arrives within TOP_POST_PORT_TARGET (0.25 ns) of the mean
  and which has room under the fanout limit (FLW-0914, FLW-0915).

The repair pass now writes 6_post_mid.odb after its setup repair and skew,
and times hold (slow, then fast) on that database instead of the one it was
given, so hold is read after the setup repair's changes. skew_short_captures
refuses a cell that would put a clock more than TOP_POST_SKEW_LATE (1.0 ns)
after the mean, which keeps the shift-mode port skew.

In a trial session of the clock pass on eco14 (stage's timer, not
sign-off), the sizing took port_delay_3127855 to buf_8, with 5 other
buffers (port_delay_3527859, eco_port_delay_51235043, 76935300 and
78735318, early_clkbuf_111 from buf_8 to buf_16), and no clock pin was
left over 0.20 ns; the fanout split made one copy of _1939_'s buffer; the
centring moved that bank's clkbuf_0 by 422 um and clkbuf_4_4__f and
clkbuf_4_5__f by 212 and 215 um; setup_data[114] took its clock from
clknet_3_3_0_u_lane_start/_10346_ (estimated +0.195 ns after the mean).
The arbiter's gated registers, at +1.21 ns in the stage's timer (about
1.15 ns at sign-off, limit 1.2), were left alone: a 1.15 ns threshold
would move 3 arbiter buffers by 370 to 430 um beside a setup path at
-0.35 ns in the same timer.

The run at abf8086 resumed with it
----------------------------------

The clean run from a clone of abf8086 (stopped after top-eco, section 11)
was resumed at 18:59 UTC with ``git pull`` to 3eb5f71 and ``make signoff
SIGNOFF_RESUME=1``; it kept slice-synth to top-eco and began top-eco-post.
In the clock pass's log, FLW-0939 counted 1 net without wires before the
incremental global route and 22 after it (the changed nets), and FLW-0972
routed 115 nets again (64 beside the 10 changed cells, 29 at the 6 source
faults). Its route stood at 46 violations at 80% of its first pass at
19:09 UTC. The machine was then replaced, the run ended with it, and its
build folder (eco14 with it) was lost, so the clock pass has no measured
result: no sign-off check has read a database of it.

The clean run at 1a6ef4c
------------------------

A clean ``make signoff`` (SIGNOFF_CORES 8) from a clone of 1a6ef4c
started at 19:23 UTC on 2026-12-26, on sources b6a2e90a… (62034d5a…
without the last repair's files). Its steps before the last repair have
the files of abf8086 but for the documents of the paint reset's minimum and
signoff/pending, which no flow step reads, so its repaired top is expected
to be eco14 again; that is checked by md5 when top-eco passes.
