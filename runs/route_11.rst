..
   ---------------------------------------------------------------------------
   route_11.rst
   Last repair of the routed top with a route of the changed nets alone
   ---------------------------------------------------------------------------

####################################################################
Last Repair of the Routed Top with a Route of the Changed Nets Alone
####################################################################

1 Why
=====

The clean ``make signoff`` at 5885729 (route_10.rst, section 5) left the
top with three kinds of miss at sign-off: setup -0.066 ns on two endpoints,
hold -0.018 ns at the span port register u_span_ctrl/peek[26], and one
antenna fault (acc_wdata[50] on Metal2, ratio 270.58 against 200). Each
repair so far routed the whole top again, and each new route moved paths
that the repair had not touched by up to 0.24 ns (eco_7p), so the last
hundredths could not be closed that way. The way that an ECO closes such
misses is a repair of the few cells concerned and a route of the nets that
it changes, with every other wire kept. The one earlier try (eco_7q) failed
in the router; this record finds why, and builds that stage.

All runs here start from the repaired top of the clean ``make signoff`` at
5885729 (``.../paint_gen/eco/6_1_fill.odb`` of that run, md5 in section 3),
whose build folder survived the change of session.

2 Why the Router Could Not Keep Wires
=====================================

Test 1 (a script outside the flow, 7 threads): the top's database read
alone, the wire of one net (acc_wdata[50]) taken out, the guides taken off
every other net, ``detailed_route -droute_end_iter 2``. The router read
all 58,853 routed nets without complaint, its first pass ended at 27
violations (shorts and spacing of the one new route on Metal2 to Metal4),
and the total wire length went from 5,716,636 um to 5,716,641 um: the kept
wires stayed and were seen as obstacles. The test was stopped in its second
pass; it wrote nothing.

eco_post_1 and eco_post_2 (the stage of section 4, as first written) did
the same after a repair, and both stopped at 20% of the router's first
pass with DRT-1010, "unsupported non-orthogonal wire", on kept nets at the
slice pins (setup_data[276] and [332] in the first; ten others, among them
setup_data[149], slice_scan_in[3] and ramp_rsp_data1[72], in the second).
A guess that such nets could be known from their wires alone and routed
again with the changed ones (eco_post_2: 27 nets within 100 um) did not
hold: the nets that stopped it were elsewhere.

The difference between the test and the stage is the extraction that the
stage ran in its own session before the repair. Test 2 (a script outside
the flow) decoded three of the nets that stopped the router, before and
after ``extract_parasitics`` in one session: the extraction rewrites every
wire in memory, joining each net's short paths into long ones, with the
extended end point at the block pin in their middle. slice_scan_in[3]
before: a path from the extended point (934.56, 1355.14) at the slice pin
to (935.04, 1355.14), then one to (935.04, 1355.34), each a path of its
own; after: one path ... (935.04, 1355.34), (935.04, 1355.14), extended
(934.56, 1355.14), ... The router's error on that net was "begin=(934.56,
1355.14) end=(935.04, 1355.34)": it pairs the extended point with the
point two steps back. The same rewrite explains the minimum-area faults of
0957107, whose database was written after its closing extraction
(route_9.rst, section 5). Whether the DRT-1010 stops of the first repair
stage (top_route_4.rst, section 5) had the same cause was not checked.

The stage therefore extracts in a process of its own
(read_extracted_apart in flow/top/eco_common.tcl): the child reads the
database file, extracts and writes the SPEF, and the stage reads the SPEF
scaled per corner as before, so that its own wires are never rewritten.

3 The Last Repair Stage (eco_post.tcl)
======================================

``make top-eco-post TOP_WORK=<clean run>/build/paint_gen
SLICE_VIEWS=<clean run>/build/paint_slice/views TOP_POST_FROM=eco
TOP_POST_VARIANT=post TOP_CORES=8``, each run from the same database
(md5 6f34ecfbe249cc02a42be003cc16e103). Every run's setup repair was the
same: 5 cells sized up (u_lane_start/place22885 buf_2 to buf_4,
u_lane_start/place22886 buf_4 to buf_8, u_ramp_xbar/u_arbiter/_3482_ mux2_1
to mux2_2, place22229 and place22296 buf_2 to buf_4) and 5 pin swaps, which
took the stage's worst setup slack from -0.066 ns to +0.074 ns.

==========  ====================================================  =====================================================
Run         What changed                                          Result
==========  ====================================================  =====================================================
eco_post_1  the stage as first written: extraction in session,    stopped with DRT-1010 at 20% of the first pass
            hold repaired by repair_timing, 85 nets routed        (section 2)
eco_post_2  and 27 kept nets guessed as misread, routed again     stopped the same way on 10 other nets
eco_post_3  extraction in a process of its own                    first route 186 faults, 6 left after 24 passes;
                                                                  one round of diodes after the route: 44. Stopped
eco_post_4  diodes before the route; kept nets with Metal1 or     first pass 682, 37 left after 24 passes; jumper
            Metal2 wires within 1 um of the 40 new, resized or    round: 91. Stopped
            moved cells routed again (144 nets)
eco_post_5  and rounds that route again the kept nets at each     round 1 routed 200 more nets again: 2,272 faults
            fault (200 nets in round 1)                           in its first pass, 37 left; round 2 found none
                                                                  kept to move. Antenna faults grew to 7. Stopped
eco_post_6  hold timed one corner at a time in a child process    the child read peek[26] at -0.538 ns at slow: the
                                                                  constraints were read before the SPEF. Stopped
eco_post_7  the child reads the SPEF first                        see below
eco_post_8  the stage on eco_post_7's database                    stopped at once: the kept nets' guides were lost
eco_post_9  diodes after the route, new routes at their faults    route faults 4 to 6 left, a second antenna net.
                                                                  Stopped (section 5)
==========  ====================================================  =====================================================

Two causes showed on the way:

- The stage's hold repair (repair_timing on the flow's two-corner timer)
  put 32 dlygate4sd3_1 on the span inputs, scan_in[18] and color_ready
  (the repair reported "10 hold buffers"). Its timer read peek[26] at
  -0.468 ns, where sign-off reads -0.014 ns. These 32 cells, in the crowded
  port region, were the faults that the router of eco_post_3 to 5 could not
  clear.
- The port budgets count from the register whose clock arrives nearest the
  mean (at_mean_arrival of the sign-off's SDC helper), which the
  constraints choose when they are read. Sign-off reads the SPEF first. The
  flow and the repair stages read the constraints before any parasitics,
  so they count the port budgets from another register. Timed as sign-off
  times it, in a child process with one corner's libraries, with the SPEF
  read before the constraints, peek[26] read -0.0159 ns at slow_1p08V_125C
  and -0.0138 ns at fast_1p32V_m40C: sign-off's own figures. The repair
  stage (eco.tcl) reads them in the same order as the flow, so its port
  paths were timed against the wrong register as well; this is not fixed
  in this record.

eco_post_7 (19:05 to 19:50 UTC): the hold child found peek[26] (slow and
fast) and three scan inputs of u_color_out/slot_store within the 0.05 ns
margin (-0.0005 to +0.049 ns at fast), and the stage put a dlygate4sd1_1 at
each of the four pins. One antenna fault stood on the wires as they were
(acc_wdata[50]); repair_antennas put 1 diode on it before the route. 81
nets were routed again, 51 of them for their wires beside the 10 new or
resized cells, and 58,836 kept their wires. The router's first pass stood
at 683 faults, then 85, 59, 3, and 0 after its sixth pass. The new route of
acc_wdata[58] (one of the changed nets: it took a delay cell) broke the
antenna rule (cumulative ratio 267.99 and 313.24 against 200 at
u_store_port/write_data[58] and place26024), and three rounds of jumpers
did not clear it. Total wire length went from 5,716,636 um to 5,716,813 um.
The stage's own closing timer read setup +0.006 ns (paint_clk) and, with
the port budgets counted from the other register, hold -0.146 ns at
peek[26].

4 Sign-off of eco_post_7
========================

``signoff run signoff/paint_gen.toml -j 12 --out
build/signoff/paint_gen_post7 -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/post`` from the
clean clone (its build/signoff/paint_slice holds the slice's passing run of
5885729), started 20:02 UTC, one top run alone on the machine:

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, bench, equiv, parasitics,
         electrical (19), corners, coverage, gatesim, clocks (16), exceptions, constrained,
         sdc, power, grid, macros, mutants, rtl, ir
   FAIL  slack        36 of 37 items passed: every timing item passes; the one fail is the
                      pending row paint_gen:slack, which has nothing left to cover
   FAIL  antenna      acc_wdata[58] on Metal4 at place26024/A (ratio 267.99, at most 200)
   PASS  lvs          12 of 12 items passed (the slice's inside check on its passing run)
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed, 5,861 s: every rule passes; the one fail is the
                      pending row paint_gen:drc, which has nothing left to cover
   SIGNOFF FAIL paint_gen (not signed off): 27 passed; failed: antenna, drc, slack;
                open: record; not applicable: frozen, rebuilt, faults

Worst slack of the top at sign-off, from its timing reports:

======  ===============  ==========  =========
Mode    Corner           Setup       Hold
======  ===============  ==========  =========
func    slow_1p08V_125C  +0.0065 ns  +0.1217 ns
func    fast_1p32V_m40C  +1.6869 ns  +0.0563 ns
shift   slow_1p08V_125C  +25.571 ns  +0.2138 ns
shift   fast_1p32V_m40C  +27.526 ns  +0.0563 ns
======  ===============  ==========  =========

The worst setup path is u_span_ctrl/touched to u_span_ctrl/peek_ok_q. This
is the first routed top whose timing passes at sign-off in every mode and
at every corner: before, setup -0.065935 ns on 2 endpoints and hold
-0.017836 ns at peek[26] (route_10.rst, section 5); the best before that,
-0.000087 ns (eco_7 of 0957107).

Flat timing of the assembled generator on this top (``bash
scripts/run_flat_timing.sh --out .../checks/flat_timing_post7
--top-netlist .../post/6_final.odb --top-spef
.../signoff/paint_gen_post7/parasitics/{corner}.spef --slice-netlist
.../paint_slice/eco/6_final.odb --slice-spef
.../signoff/paint_slice/parasitics/{corner}.spef --jobs 2``, 438 s):
**PASS**. Every slice copy setup +0.0091 ns and hold +0.0557 ns at fast
(func), the top setup +0.0065 ns and hold +0.0567 ns, shift passes with
more; the boundary paths pass (hold at least +0.103 ns).

5 Not Done
==========

- The sign-off run of eco_post_7 read the pending list of 3e12189, with the
  rows of slack and DRC that it then asked to remove; no run has read the
  list without them.
- The antenna fault of acc_wdata[58] stays. A run of the stage on
  eco_post_7's database (eco_post_8), which would have put its diode in
  before the route, stopped at once in the incremental global route, since
  that database had lost the kept nets' guides; the stage now gives them
  back before it writes, and no run has tried it since. A run with diodes
  after the route and a new route of the kept nets at their faults
  (eco_post_9, from the same top at 4 cores, 20:17 to 22:07 UTC) had the
  same clean first route, then 63 faults after 6 diodes, 4 left that two
  rounds of new routes of the kept nets (22 nets, then none left to move)
  did not clear, a second antenna net, 3 more diodes and 6 faults; it was
  stopped. The stage keeps the jumper rounds of eco_post_7.
- No ``make signoff`` has run with top-eco-post as a step; the next one
  rebuilds both levels and repeats this repair on the repair stage's new
  top, whose paths may differ.
- The repair stage (eco.tcl) still reads the constraints before the
  parasitics, so it times the port budgets from another register than
  sign-off does; its hold view at the span port was 0.1 to 0.45 ns off.
- The top's release run and record row, the pictures in runs/ and the
  hand-off sets were not made from eco_post_7.

6 CI
====

CI from a fresh clone of e8622b4 (``env -i PATH=$PATH HOME=$(mktemp -d)
CI=true bash .ci/run``, 21:11 to about 21:40 UTC, beside the sign-off run
and eco_post_9): 24 passed, 0 failed.
