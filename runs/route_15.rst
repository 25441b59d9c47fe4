..
   ---------------------------------------------------------------------------
   route_15.rst
   Clean make signoff with the column corridor
   ---------------------------------------------------------------------------

##############################################
Clean Make Signoff with the Column Corridor
##############################################

1 Why
=====

Every route of the top's repairs on the current RTL left faults at the west
mouths of the pair channels, most of them at the corner where pair 1's
channel meets the top edge of its lower SRAM (route_14.rst, section 12).
In a 75 by 40 um window at that corner the cells covered about 70% of the
area, against the placement's target density of 0.45, and several faults
lay within 3.5 um of the via stacks of the TopMetal1 VSS strap at x 1317.86
to 1320.06 um, 14.5 um west of the SRAM. Moving cells in the last repair
made its first route worse in two trials, so the change is made in the
floorplan, and a new clean run builds both levels from it.

2 Change (a3a4d61)
==================

- A placement blockage of TOP_COLUMN_CORRIDOR (10 um) runs along the
  column's west and east edges, from the halo below the lowest SRAM to the
  halo above the highest (rows.tcl). It stays in the database, so every
  later legalization keeps it. It also covers the 2.6 um beside the SRAMs
  that rule NW.b1 wants free of cells, which the repair stage used to clear
  after the route (98 cells moved in the run at 619d013).
- The channel buffers of fences_release.tcl stand 4 um beyond the corridor
  (14 um from the column), and channels_clear.tcl moves foreign cells 2 um
  beyond it.
- The TopMetal1 offset is 5.6 um instead of 13.6 um (pdn.tcl), so the
  straps nearest the column are the VSS straps at x 1309.86 and 2141.46 um,
  22.5 um from its west edge and 22.4 um from its east edge. VDD and VSS
  straps alternate every 37.8 um, and the column is 784.48 um wide, so no
  offset puts both nearest straps further out.
- 3b50896 is back (886cf3e): endpoint_hold_cells lists its path ends by
  name before it asks for setup slacks.

A trial top placed from the placed views of a trial slice (``make
top-place`` in a work folder of its own) had no cell in either corridor
after detailed placement (FLW-0919: "column corridors: 10.00 um wide, y
719.98 to 1896.42 um"), and its floorplan had the straps where pdn.tcl
says. In 20 um squares beside the corridor at pair 1's lower west mouth
(x 1254.6 to 1334.56 um, y 1002 to 1042 um) the placed cells covered 34% to
73% of the area. The densest squares beside the column lie at the paint
stores' channel mouth (y 1702 to 1762 um), at up to 96% on the west side
and 97% on the east side, where the channel buffers and the cells moved out
of the column stand.

CI (``env HOME=$(mktemp -d) CI=true bash .ci/run``) passed from a fresh
clone of a3a4d61: 27 passed, 0 failed.

3 Hold Cells at the Channel Mouth (b3578af)
==========================================

A clean ``make signoff`` from a clone of a3a4d61 started at 14:48 UTC. Its
slice came out byte for byte as in the earlier clean runs (md5 of
paint_slice base/6_1_fill.odb 9c4c695f…, eco/6_final.odb f2d2b2f7…,
paint_slice.lef 77eea37e…), and so did the trial slice built beside it with
7 threads instead of 8.

A trial top of a3a4d61 from that trial slice's views (6 threads) passed
global route with nothing over capacity (demand 811,991, against 828,168 in
the clean run at 619d013):

::

   Total          3467523        811991           23.42%             0 /  0 /  0
   over capacity, column         0
   over capacity, side channels  0
   over capacity, elsewhere      0

The cells at pair 1's lower west mouth were counted at each stage in a
window of 54.5 by 40 um beside the corridor (x 1270 to 1324.5 um, y 1000 to
1040 um, 2,180 um2):

==========  =====  ============  =====================================
Stage       Cells  Area (um2)    Largest groups
==========  =====  ============  =====================================
3_place     132    1,279 (59%)   lane 3's return logic 75, channel
                                 buffers 17
4_cts       145    1,963 (90%)   hold cells 37 (dlygate4sd3_1),
                                 lane 3's return logic 52, clock
                                 buffers 7 (buf_16)
5_1_grt     143    1,954 (90%)   hold cells 39
==========  =====  ============  =====================================

The hold cells come from the tree step's hold repair, and each of the six
read in the trial's timer lies on a path from pair 1's write data repeaters
(repeat_wdata) to its bank 0 data registers (bank_data), both inside the
pair channel. Their names carry no pair prefix, so channels_clear.tcl moved
them out of the column, to the channel's mouth at their own height, with
their wires back into the channel. From b3578af a cell in a channel whose
signal nets reach no port and whose other pins all lie in the channel (the
SRAM pins on its edges included) stays there as the channel's own.

The run at a3a4d61 was stopped in top-final's global route at 15:43 UTC,
and the trial top with it.

4 Channel Buffers Spread at the Mouths (19dec80)
================================================

A trial top of b3578af (6 threads, the trial slice's views) was built to the
tree. The hold cells stayed in pair 1's channel, and the west window above
held 137 cells and 1,609 um2 (74%) after the tree, against 1,963 um2.
The same window at the east mouth held 1,945 um2 (89%): 24 channel
buffers, 10 clock buffers (buf_16) and 43 cells of the return logic of
lanes 1 and 3. fences_release.tcl had set every channel buffer of a mouth
at one point, the middle of its channel's height, and legalization spread
each pile around it. From 19dec80 they stand on every second row of the
channel's height, in columns 8 um apart going outward. The trial top of
19dec80, after the tree:

====================================  ===============  ===============
Window (54.5 by 40 um, 2,180 um2)     b3578af (um2)    19dec80 (um2)
====================================  ===============  ===============
pair 1, west, y 1000 to 1040 um       1,609            1,551
pair 1, east, y 1000 to 1040 um       1,945            1,865
paint stores, west, y 1690 to 1730    1,568            1,814
paint stores, east, y 1690 to 1730    1,312            1,631
====================================  ===============  ===============

In 20 um squares within 120 um of the column, 26 are over 90% of cell area,
against 33 before. The lower halves of the paint stores' mouths took more,
since the buffers there now reach the channel's lower edge. Cells of the
return logic, which global placement puts beside the pair channels, and
clock buffers are most of what stays.

The run at b3578af was stopped in its slice steps at 16:00 UTC.

5 The Clean Run, 19dec80
========================

A clean ``make signoff`` (SIGNOFF_CORES 8, nice 5) from a clone of 19dec80
started at 16:00 UTC on 2026-12-27, on sources a8580d65… (4fe80ebd…
without the last repair's files), in a build folder under /var/cache on the
development machine. The trial top of 19dec80 goes on ahead of it (``make
top-final`` and ``make top-eco`` in a work folder of its own, 6 threads).

Its steps up to top-check:

::

   PASS  slice-synth              38 s
   PASS  slice-floorplan          18 s
   PASS  slice-place             276 s
   PASS  slice-cts                68 s
   PASS  slice-grt               207 s
   PASS  slice-route             766 s
   PASS  slice-final             146 s
   PASS  slice-eco               703 s
   PASS  slice-views              41 s
   PASS  slice-check               2 s
   PASS  top-final              3155 s
   PASS  top-check                 3 s

The slice is byte for byte that of the earlier clean runs (md5 of
eco/6_final.odb f2d2b2f7…, of paint_slice.lef 77eea37e…). The routed top
before repair is byte for byte the trial top's, built with 6 threads
instead of 8 (md5 of base/6_1_fill.odb 0ddd0c12…, of base/6_final.odb
b4254c06…), so the trial's later steps forecast the run's.

Routed top before repair
------------------------

Global route ended with nothing over capacity at a demand of 791,152
(811,991 on the trial top of a3a4d61, 828,168 at 619d013):

::

   Total          3467523        791152           22.82%             0 /  0 /  0

The detailed route of the whole top ended with no violation, and the
flow's antenna rounds cleared their faults. In the window of section 1
(x 1270 to 1345 um, y 980 to 1020 um, the corridor included) the routed
top has 125 cells and 1,370 um2 of them, against 189 cells and 1,943 um2
on the routed top of 619d013.

Sign-off's slack, clocks and electrical checks on the trial's copy of it
(``signoff run signoff/paint_gen.toml --only slack,clocks,electrical -j 2
-D results=<trial>/base -D final=6_final ...``, a folder of its own):

========================  ===============  ================================================
Item                      Slack            Worst path, endpoints missing
========================  ===============  ================================================
setup, func, slow         -2.8272 ns       bank_data[29] of pair 1, bank 1, to
                                           u_access/acc_rdata[29]; 123 of 13,752 miss,
                                           31.11 ns in all
hold, func, slow          -0.35415 ns      repeat_address[4] of pair 2 to its bank 0's
                                           bank_data[33]/SCD; 58 miss
hold, func, typ           -0.16549 ns      the same; 41 miss
hold, func, fast          -0.062045 ns     the same; 27 miss
output hold, func, fast   -0.012663 ns     port_scan_out[1] to scan_out[1]; 15 of 317 miss
========================  ===============  ================================================

The clocks check failed on port-register skew (1.05 ns in func mode,
1.75 ns in shift mode) and clock slew (566 ps at the arbiter's
address_held[13]), and the electrical check on slew, capacitance and the
fanout of 16 at lane 1's return gate clkbuf_0, as on the routed top of
619d013. The repair stage (top-eco) and the last repair are there for
these.

Repair stage (top-eco), on the trial top
----------------------------------------

The trial's ``make top-eco`` (6 threads) began at 16:58 UTC and passed at
18:23 UTC, in 1 h 25 min; the repair stages of 619d013 and 1a6ef4c took
11,174 and 14,354 s. In order, from its log:

- 13 clock gates, 154 clock sinks and 81 SRAM outputs buffered, 10 port
  delay buffers, 7 loads moved ahead of hold cells, 20 delay cells sized
  down, 8 buffers for fanout;
- no cell in the strips beside the SRAMs (FLW-0986: 0, against 98 at
  619d013), since the corridor holds none;
- 6,576 nets changed, and the wires of 52,215 nets taken out for a new
  detailed route.

That route ended with no violation, and so did the route after its antenna
round:

::

   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ...
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

Its eco_route_drc.rpt lists no fault, where the repaired top of the runs
at 619d013 to 1a6ef4c had 6 at the corner of pair 1's channel. The stage's
own timer read setup -0.144 ns, hold +0.006 ns and a setup TNS of
-1.15 ns.

Sign-off's slack, clocks and electrical checks on it (``--only
slack,clocks,electrical -j 4``, a folder of its own; md5 of
eco/6_final.odb bf872c89…):

========================  ===============  ================================================
Item                      Slack            Worst path, endpoints missing
========================  ===============  ================================================
setup, func, slow         -0.14376 ns      u_span_ctrl/left[0] to undealt[10];
                                           9 of 13,752 miss, 0.827 ns in all
output setup, func, slow  -0.05492 ns      u_color_out/port_select to color_data[118];
                                           2 of 317 miss
hold, func, fast          -0.033582 ns     span_data[37] to u_span_ctrl/peek[37];
                                           6 miss
hold, shift, fast         as in func       the same
========================  ===============  ================================================

The clocks check failed on port-register skew (bank_data[3] of pair 0,
bank 0, 1.151 ns after the mean in func mode at slow, 0.654 ns at typical;
27 registers over 1.2 ns in shift mode, worst 1.378 ns) and the electrical
check on the fanout of 16 at lane 1's return gate clkbuf_0, at every
corner and mode. Output hold at the scan ports, a miss of eco14, passes.
The eco14 misses of the same kind (setup -0.487 ns, hold -0.032 ns, output
hold -0.040 ns, the same clock misses) were what the last repair's clock
and repair passes were written for.

Last repair (top-eco-post of 1e1180b), on the trial top
-------------------------------------------------------

``make top-eco-post TOP_POST_FROM=eco TOP_POST_VARIANT=post TOP_POST_INTO=
TOP_CORES=6`` on the trial's repaired top began at 18:30 UTC and ended at
18:58 UTC with its report and GDS. Its passes:

- clock_repair: 1 clock buffer sized for slew, 1 copy of lane 1's return
  gate clkbuf_0 for its fanout of 16, no buffer moved, and bank_data[3] of
  pair 0's bank 0 clocked from its bank's gate output; 29 buffers at slow
  stages; 21 delay cells for hold; 454 nets routed, with no fault;
- repair: 3 cells resized, 39 nets routed, with no fault;
- four antenna passes: no antenna fault, so each kept the database.

Sign-off's slack, clocks and electrical checks on its 6_final.odb (a folder
of its own):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
         setup/func/slow_1p08V_125C: -0.090759 ns, u_span_ctrl/left[0] to
           u_span_ctrl/undealt[10]; 1 of 13752 endpoints miss
   FAIL  clocks       13 of 16 items passed
         slew/func and shift/typ_1p20V_25C: 857.47 ps (at most 150),
           pair 0 bank 0 bank_data[3]/CLK; 1 of 5966 pins over
         port_skew/shift/slow_1p08V_125C/paint_clk: 1.3491 ns (at most 1.2),
           pair 0 bank 0 bank_data[32]/CLK; 27 of 5780 port registers over

Hold passes at every corner (+0.051 ns), and so do output setup and
output hold. The three misses, read in sessions of the flow's timer on the
trial's databases:

- undealt[10]: the stage read it at +0.115 ns after the sizing of its
  first repair pass, on estimated wires for the changed nets, and at
  -0.054 ns after the route; the setup margin of 0.10 ns did not cover
  that error.
- bank_data[3]: its new clock net is the output of the bank's clock gate,
  an sg13g2_slgcp_1, which then drove 0.208 pF at 1.065 ns of slew.
- bank_data[32] and the rest of that bank: on the repaired top the gate
  already drove 0.213 pF of wire to its tree's first buffer
  (clkbuf_0_..._u_bank/_0_) at 1.092 ns of slew, which took 1.001 ns
  through the gate and 0.477 ns through that buffer. The clock pass sizes
  buffers from the register pins up and never looked at the gate, since
  the pins' own slew was 0.040 ns.

The last repair now buffers every clock gate whose output slew is over
TOP_POST_CLOCK_SLEW (buffer_slow_clock_gates, a buf_16 beside the gate
that takes all its loads), takes a port register's clock only from a
buffer's net, and repairs setup to 0.25 ns.

Last repair of 205ceea, on the trial top
----------------------------------------

``make top-eco-post ... TOP_POST_VARIANT=post2 TOP_CORES=6`` on the same
repaired top, 19:09 to 19:44 UTC:

- clock_repair: buffer_slow_clock_gates buffered pair 0 bank 0's gate
  (1.49 ns of output slew at slow in the stage's timer) and the arbiter's
  gate _3640_ (0.29 ns); 1 buffer sized for slew, 1 copy for the fanout
  of 16; bank_data[3] was left (FLW-0914, no buffer net up its branch
  within the target, read before the route); 63 buffers at slow stages,
  21 delay cells for hold; 812 nets routed, with no fault;
- repair: 4 cells resized, 106 nets routed, with no fault;
- antenna: one pass routed 4 nets; the next three found no antenna fault.

Sign-off's slack, clocks and electrical checks on its 6_1_fill.odb (a
folder of its own):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.407 setup_slack_ns=0.020663 hold_slack_ns=0.056034

The clean run at 19dec80, whose repaired top is the trial's (md5 of
eco/6_1_fill.odb bf872c89… in both), had resumed at 18:48 UTC into the
last repair of 1e1180b (``git pull`` in its clone, then ``make signoff
SIGNOFF_RESUME=1``); that last repair passed in 1,565 s, and signoff-slice
passed in 1,007 s. It was stopped at 19:44 UTC in signoff-top and resumed
with 205ceea, which keeps slice-synth to top-eco and signoff-slice and runs
the last repair and the steps after it again.

6 The Clean Run's Sign-Off (19dec80, last repair of 205ceea)
============================================================

The resumed run kept slice-synth to top-eco and signoff-slice and ran the
rest again:

::

   KEPT  slice-synth ... top-eco, as in section 5
   PASS  top-eco-post           2080 s
   PASS  top-views                57 s
   KEPT  signoff-slice          1007 s
   FAIL  signoff-top            (record alone)
   PASS  check-xprop               4 s
   PASS  check-ramp-latency       10 s
   PASS  check-scan-shift         75 s
   FAIL  check-idle-power        254 s
   PASS  check-flat-timing       304 s
   PASS  check-ir-split          614 s

   21 passed, 2 failed

Its last repair made the same changes as post2 on the trial copy, and its
database is post2's byte for byte (md5 of 6_1_fill.odb 638f9af4…).
signoff-slice passed in the run's first pass into the last repair
(SIGNOFF PASS, 28 checks; lock is not applicable in the clone, which has
no lock folder beside it).

signoff-top gave SIGNOFF FAIL on record alone; every other check passed,
DRC (0 violations), LVS, routing (0 router violations), antennas, grid,
IR (0.319%), power, bench, coverage, mutants and gatesim among them:

.. code-block:: text

   FAIL  record       17 of 21 items passed, 0 s
         fail excepted_endpoints: 12608, recorded as 494 (within 0.02)
         fail exceptions: 15, recorded as 16 (within 0.02)
         fail synth_cells: 38906, recorded as 38114 (within 762)
         fail timed_endpoints: 34541, recorded as 27623 (within 552)
   figures: ... setup_slack_ns=0.020663 hold_slack_ns=0.056034 timed_endpoints=34541
   SIGNOFF FAIL paint_gen (not signed off): 29 passed; failed: record;
   not applicable: lock, frozen, rebuilt, faults

The recorded figures were those of eco_post_17, the top of the RTL before
897b611 and the shift constraints before 5285059. scan_en is timed in
shift mode since 5285059, which adds its tree to the 6,003 SCE pins to the
timed endpoints, and its launch on each shift clock reaches the other
clock's SCE pins under the crossing bounds, which adds them to the
excepted endpoints. The admission mend adds 2.1% of cells. The constraint
files hold 14 exception commands against 13 at eco_post_17, and why
sign-off counts 15 against 16 was not found; its exceptions check passes.
These four figures were written to runs/signoff.csv by ``signoff run
signoff/paint_gen.toml --record --only size,constrained,exceptions`` on the
run's own databases (6f96f2a). No sign-off run of the top has read them
yet, and a clean run from that commit is owed.

The flat timing of the assembled generator passes in both modes at both
corners, with scan_en free in shift mode:

================  ======  ==============  ==============
Mode, corner      Level   Setup (ns)      Hold (ns)
================  ======  ==============  ==============
func, slow        slices  +0.0091         +0.2215
func, slow        top     +0.0207         +0.1137
func, fast        slices  +4.5141         +0.0557
func, fast        top     +1.6444         +0.0556
shift, slow       top     +14.6935        +0.1137
shift, fast       top     +24.1693        +0.0556
================  ======  ==============  ==============

Every boundary path passes, the worst at +2.4976 ns of setup and
+0.0886 ns of hold.

The static IR drop split passes: the top 0.628% (VDD) and 0.441% (VSS)
worst, the slice 0.163% and 0.112%, summed at the feeds 0.234% and
0.187% (0.548%, 0.232%, 0.235% and 0.193% in the clean run at 0957107,
with the straps 8 um further east).

check-idle-power fails. The idle power is 15.95% of the busy floor (the
busy sequential and clock-tree power with the idle combinational power),
against 15%, and 9.76% of the busy power; the clean run at 0957107 read
14.80%. The top's idle power is 30.438 mW, of which its clock tree takes
23.727 mW. The cause of the 1.15 points has not been read: the current
RTL, the repair stage's and the last repair's clock buffers (two buf_16
at clock gates among them) and the new placement all changed since.

A whole sign-off run of the same databases from the development checkout
at 8f93c23, with the recorded figures of 6f96f2a (``signoff run
signoff/paint_gen.toml -j 12 -D results=<run>/eco ...``, a folder of its
own), started at 21:27 UTC. At 22:15 UTC every check that had ended had
passed (lock, design, size, placement, bench, structure, antenna, equiv,
parasitics, electrical, slack, corners, crossings, coverage, gatesim,
clocks, constrained, exceptions, sdc, power, grid, macros, rtl, ir,
mutants and routing), and DRC, LVS and record were still running; the
session's end stops it, so it has no verdict. A CI run from a fresh clone
of 8f93c23 was stopped at 21:55 UTC, with the machine's memory nearly
full beside that run's DRC, and is no result.
