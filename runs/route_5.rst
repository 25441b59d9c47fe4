..
   ---------------------------------------------------------------------------
   route_5.rst
   Repair stages on sign-off parasitics, slice and top
   ---------------------------------------------------------------------------

###########################################################
Repair on Sign-off Parasitics, Slice and Top (RTL f846b24)
###########################################################

1 Why
=====

After the one rebudget the slice was rebuilt under the new constraint set and
missed sign-off by 0.022 ns of output setup and 0.021 ns of hold
(top_route_4.rst, section 9). The flow had seen neither miss. The sign-off
parasitics check (``signoff help timing``) extracts with the kit's rules and
then times the slow corner with 12% more capacitance and the fast corner with
12% less; the SPEFs it writes carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``.
The flow's repair after global route and the earlier repair stage of the top
read nominal parasitics.

On the repaired top of top_route_4.rst the same mismatch was larger. The 287
pins over the capacitance limit were mostly buffers from timing-driven global
placement (``placeNNNNN``) and the return lanes, on nets that cross the SRAM
column or a slice. Their routed length was 1.4 to 3 times the bounding box
that the placement estimate works from (read from the routed database and
the sign-off SPEF, build/checks/probe), while the capacitance per micron
matched the flow's wire model (0.179 against 0.173 fF/um):

===============================  ==========  ==========  ======================
Net (driver)                     Routed      Bounding    Sign-off capacitance
                                 length      box         at slow_1p08V_125C
===============================  ==========  ==========  ======================
net25793 (place25799)            2,709 um    1,220 um    640 fF
net23095 (place23101)            2,206 um    1,613 um    545 fF
===============================  ==========  ==========  ======================

net23095 was estimated at 283 fF from placement, under the 300 fF limit, so
no repair touched it.

2 Changes
=========

* Both repair stages on the routed database (flow/slice/eco.tcl, new, and
  flow/top/eco.tcl) extract once and read a copy of the SPEF per corner with
  its capacitance unit set to 1.12 (slow) or 0.88 (fast).
* The slice's timing views read such copies too, 1.0 for typical.
* Cells are no longer locked during the repair: with the scaled parasitics
  the repair moved a locked port buffer of the slice and stopped with
  ODB-0359. Legalization moves only overlapping cells, and every wire is
  routed again anyway.
* The top repairs after global route on the routed guides
  (SKIP_INCREMENTAL_REPAIR = 0) with 20% cap and slew margins, and its repair
  stage splits clock nets longer than 400 um (one tree buffer of the access
  unit drove four registers over 1,090 um with 224.5 ps of clock slew at
  typ_1p20V_25C).

3 Slice
=======

``make slice-eco SLICE_ARGS=NUM_CORES=8`` on the routed slice of the
rebudgeted set (base variant built at 45321b4), then ``make slice-views
SLICE_VIEW_SOURCE=6_final`` and ``signoff run signoff/paint_slice.toml -j 5
--record --out build/signoff/slice_eco2``. The stage took 22 minutes, 8.5 of
them in detailed route (0 violations after 7 passes, 0 antenna faults).

The stage's own timer, before repair, agreed with the sign-off run of the
unrepaired slice on hold exactly and on setup within 0.018 ns:

==========================================  ==========  ==========
Figure                                      Setup       Hold
==========================================  ==========  ==========
Sign-off, before repair (slice_rb)          -0.022 ns   -0.021 ns
Repair stage timer, before repair           -0.039 ns   -0.021 ns
Repair stage timer, after repair            +0.054 ns   +0.056 ns
Sign-off, after repair (slice_eco2)         +0.009 ns   +0.039 ns
==========================================  ==========  ==========

The repair upsized 22 cells on the ramp request outputs and added 12 hold
buffers. The slice is signed off under the rebudgeted set: **SIGNOFF PASS**,
27 checks passed (slice_eco2), and its figures are recorded in
runs/signoff.csv. The setup margin left at sign-off is small (9 ps, on the
ramp request outputs, whose budget grew to 5.936 ns in the rebudget). An
earlier full run (slice_eco) had the same figures and failed only because the
pending rows of the slice's slack and record were still listed.

Insertion delays of the new views: 2.500 ns slow, 1.597 ns typical, 1.126 ns
fast (2.381, 1.547 and 1.091 ns before, from nominal parasitics and the first
constraint set).

4 Top Flow
==========

``make top-final TOP_CORES=8`` on the new slice views (flow as of 1bc911d),
then ``make top-eco TOP_CORES=12`` (repair stage as of 5ae8c02). The flow took
78 minutes: synthesis to placement 5 minutes, clock tree 2 minutes, global
route with its new repair 12 minutes, detailed route 52 minutes (0
violations, 2 antenna nets left, which the repair stage routes again).

The clock tree's root needed 17 delay buffers (FLW-0944: mean register
arrival 3.67 ns before them, 5.18 ns after, 1.21 ns still lacking), because
each slice's clock pin is tapped the slice's own insertion delay (2.500 ns at
slow) before the mean register arrival. The whole top tree is that much
longer, and 5% OCV on its unshared part is part of every top path's miss.

The flow's repair after global route, now on the routed guides:

=========================================  =================================================
Step                                       Result
=========================================  =================================================
repair_design (20% cap and slew margins)   204 capacitance, 117 slew, 18 fanout violations; 337 buffers in 329 nets
repair_timing, setup                       -0.778 ns left (u_store_port/_132_/GATE, 45 endpoints), RSZ-0062
repair_timing, hold                        -0.140 ns left (u_color_out/port_beat), 3 hold buffers, RSZ-0064
Global route overflow                      0 in the column, the side channels and elsewhere
=========================================  =================================================

Two attempts of the repair stage stopped early and are kept here:

* With the global route held open across the repair (as on the earlier top)
  and cells unlocked, repair_timing stopped with GRT-0703 ("No segment was
  found in the routing that connects to the pin position") on a moved
  driver. The stage now runs the repair with no incremental global route.
* Re-routing globally only the 785 nets without wires ended with 4 overflows
  (GRT-0116). The stage now takes every wire out first and routes all
  59,599 nets globally: 0 overflow.

The repair stage, on its own timer with the scaled parasitics:

=========================================  ==============  ==============
Point                                      Setup           Hold
=========================================  ==============  ==============
Extracted, before repair                   -1.633 ns       -0.414 ns
After the clock gate buffers (7) and       -1.603 ns       -0.211 ns
clock nets over 800 um (44 buffers)
After repair_design, setup and hold        -0.716 ns       +0.050 ns
repair (183 + 67 buffers, 153 resized,
323 hold buffers), RSZ-0062
=========================================  ==============  ==============

121 cells moved out of the strips beside the SRAMs, and 5,231 nets changed.
Detailed route reached 0 violations; the antenna rounds took the antenna
nets from 441 to 33 to 6, and with TOP_ECO_ANTENNA_ROUNDS = 2 six are left.
The first repaired top had none left, because its repair re-routed only
the nets it changed in global route; here every net was routed globally
again, and the flow's antenna repair after global route
(repair_antennas before detailed route) is not in the stage yet.

5 Sign-off of the First Repair (eco_5a)
=======================================

``signoff run signoff/paint_gen.toml -j 10 --out build/signoff/paint_gen`` on
the stage of 5ae8c02. It was stopped during DRC, once the timing groups had
shown a regression, to free the machine for the next repair; DRC, LVS,
routing, IR, rtl and mutants did not finish on this database. What had
finished:

======================  ===========================================================  ==========================================
Check                   eco_5a                                                       Repaired top of top_route_4.rst (top_1)
======================  ===========================================================  ==========================================
setup, slow             -1.443 ns, span_valid to u_store_port/read_enable[1], 110    -0.912 ns, 184 endpoints
                        endpoints
hold                    -0.300 ns at slow, -0.214 ns at fast, 44 endpoints           -0.014 ns at fast, 2 endpoints
                        (repeat_wdata to the bank registers and SRAM A_DIN)
capacitance, slow       203 pins over 300 fF (worst 573.5 fF)                        287 pins (640 fF)
slew, slow              12 pins over 2.507 ns                                        72 pins
clock slew, typ         549.2 ps on 2 pins (repeat_wdata[39])                        224.5 ps on 3 pins
port-register skew      0.844 ns at slow on 88 of 700 port registers (0.5 ns         passed
                        allowed)
antenna                 6 nets over the ratio (worst 357 against 200)                passed
bench, gatesim, equiv,  pass                                                         pass
crossings, grid,
macros, power
======================  ===========================================================  ==========================================

The repair after global route and the margins cut the capacitance and slew
misses, but the repair stage as run here made timing worse: every net was
routed again from a new global route after the repair, so every net's
parasitics changed under a repair that had been made on the extracted ones.
Hold, repaired to +0.050 ns on the stage's timer, came out at -0.300 ns. The
stage went back to the locked cells and incremental global route of the
first repaired top, where nets the repair did not change keep their guides
(5b4c55c), and the long clock net split was dropped with it, since it is a
likely cause of the new clock slew and port-register skew misses and its
benefit was not shown.

The project's checks on eco_5a, run beside the sign-off: scan shift PASS
(every chain), IR split PASS (top 0.447% VDD and 0.277% VSS worst, slice
0.163% and 0.112%), idle power PASS (14.91% of the busy floor, limit 15%).

6 Sign-off of the Second Repair (eco_5b)
========================================

``make top-eco TOP_CORES=12`` on the stage of 5b4c55c (locked cells,
incremental global route, scaled parasitics, cap and slew margins) took 47
minutes: repair to -0.825 ns setup and +0.051 ns hold on its own timer
(RSZ-0062), 119 cells out of the strips, 161 resized cells freed, 1,455 nets
changed, detailed route to 0 violations, antenna nets 120, then 6, then 0.
Then ``signoff run signoff/paint_gen.toml -j 14 --out build/signoff/paint_gen``:

======================  =================================================  =====================  =====================
Check                   eco_5b                                             eco_5a                 top_1
======================  =================================================  =====================  =====================
setup, slow             -1.034 ns, 56 endpoints, 22.2 ns in all            -1.443 ns, 110         -0.912 ns, 184, 42.7
hold, fast              -0.007 ns, 2 endpoints                             -0.214 ns, 44          -0.014 ns, 2
recovery, slow          passes                                             passes                 -0.238 ns, 8
capacitance, slow       191 pins (worst 663 fF, clkbuf_0_paint_clk)        203                    287
slew, slow              2 pins (3.023 ns, u_lane_start/_22665_/GATE)       12                     72
clock slew, typ         574.4 ps on 5 pins                                 549.2 ps on 2          224.5 ps on 3
port-register skew      0.551 ns on 3 of 700 (0.5 ns allowed)              0.844 ns on 88         passes
antenna                 passes                                             6 nets                 passes
======================  =================================================  =====================  =====================

The run ended SIGNOFF FAIL with 27 checks passed (lock, design, size, bench,
structure, antenna, placement, crossings, equiv, parasitics, corners,
coverage, gatesim, exceptions, constrained, sdc, power, grid, macros, rtl,
mutants, ir, lvs, routing, drc, levels, goals); record failed, since the
top has no row in runs/signoff.csv yet. The clock slew miss did not come from the
dropped clock net split: it is larger here, without it.

The worst setup path (span_valid to u_span_ctrl/setup_ctx) reads:

.. code-block:: text

     2   13.1314    0.2645    0.3292   11.1856 ^ u_span_ctrl/_1795_/Y (sg13g2_nor4_2)
     1    5.8234    0.0592    0.2035   11.3891 ^ u_span_ctrl/rebuffer32054/X (sg13g2_buf_1)
     ...   eight more sg13g2_buf_1, each with one load of 3 to 17 fF
     2   24.7770    0.0403    0.1240   12.8479 ^ u_span_ctrl/rebuffer27973/X (sg13g2_buf_8)
     1    4.0646    0.0606    0.2539   13.1018 v u_span_ctrl/_2170_/X (sg13g2_mux2_1)
                                      -1.0343   slack (VIOLATED)

A chain of fanout-one buffers with small loads is delay, not drive: about
1.6 ns between the admission logic and the setup_ctx mux, built by the
repair's buffering moves (names rebufferNNNNN, from the flow's repair after
global route and from the repair stage). Without it the path would pass by
about 0.5 ns. The capture register's gated branch also arrives 0.55 ns
before the mean register arrival that the 3.0 ns input budget counts from.
Not done yet, for want of time in this session: taking such chains out
(remove_buffers on them, or a repair sequence without BufferMove on the span
controller) before the repair, and a look at why it builds them.

The project's checks on eco_5b: scan shift PASS (all 4 slice chains and all
21 chains at the top's ports), IR split PASS (top 0.428% VDD and 0.277% VSS
worst; summed at the feeds 0.235% and 0.193%), idle power PASS (14.76% of the busy floor, 9.00% of busy; limit 15%), and flat timing
(make check-flat-timing with the slice's sign-off SPEFs of slice_eco2): the
slices pass in every copy (setup +0.009 ns, hold +0.056 ns at fast), the
boundary paths pass (setup at least +0.539 ns, hold at least +0.230 ns), and
the top fails with setup -1.030 ns and hold -0.107 ns (span_data[13] to
u_span_ctrl/span_y[1], which sign-off reads at -0.007 ns; the flat run counts
the input budgets from one register near the mean arrival).
