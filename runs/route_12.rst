..
   ---------------------------------------------------------------------------
   route_12.rst
   Antenna faults of the last repair's new routes
   ---------------------------------------------------------------------------

###############################################
Antenna Faults of the Last Repair's New Routes
###############################################

1 Why
=====

The last repair on the routed top of the clean ``make signoff`` at 5885729
(eco_post_7, route_11.rst, sections 3 and 4) passed every check at
sign-off but one: the antenna rule, on one net that its route changed
(acc_wdata[58] on Metal4 at place26024/A, ratio 267.99 against 200). Three
rounds of jumpers had not cleared it, and diodes after the route with new
routes of the kept nets at their route faults alone (eco_post_9) had left
route faults. This record finds a repair of such faults that keeps the
route clean, makes it part of the stage, and signs the result off.

All runs start from the same repaired top of that clean run
(``.../paint_gen/eco/6_1_fill.odb``, md5 6f34ecfbe249cc02a42be003cc16e103),
whose build folder survived the change of session, from a clone of the
repository under the commit named in each row, with ``make top-eco-post
TOP_WORK=<clean run>/build/paint_gen SLICE_VIEWS=<clean
run>/build/paint_slice/views TOP_POST_FROM=<source> TOP_POST_VARIANT=<run>``.

2 Runs
======

Fault counts are those of the flow's checker (check_antennas) and of the
detailed router, pass by pass.

===========  ========  =======  =======  ==========================================  ==================================================
Run          Variant   Commit   Source   What changed                                Result
===========  ========  =======  =======  ==========================================  ==================================================
eco_post_10  post4     51b15da  eco      eco_post_7's stage, with the kept nets'     the same figures as eco_post_7: 5 cells sized
                                         guides given back before the write          up, 4 delay cells, 1 diode, 81 nets routed again,
                                                                                     683 faults to 0 in six passes; acc_wdata[58]
                                                                                     left after three jumper rounds. 8 threads,
                                                                                     37 minutes
eco_post_11  post5     fe21195  post4    antenna pass: diodes before the route, in   6 diodes on the two pins of acc_wdata[58], 17 nets
                                         a session of its own                        routed again (16 kept nets beside the diodes),
                                                                                     312 faults to 0; acc_wdata[58] clean, but the kept
                                                                                     net u_ramp_xbar/bank_data[486] now breaks the
                                                                                     rule at hold28588/A (cumulative ratio 319.42 on
                                                                                     Metal3, 329.29 on Metal4); three jumper rounds
                                                                                     changed nothing
eco_post_12  post6     fe21195  post5    a second antenna pass                       4 diodes, 18 nets (17 beside), 427 faults to 0;
                                                                                     one more net over the ratio. Stopped in its jumper
                                                                                     rounds
eco_post_13  post7     014e317  post5    diode rounds after the route in place of    the same first route as eco_post_12 at 7 threads
                                         jumpers, each routing again the faulty      (4 diodes, 18 nets, 427 faults to 0), one net over
                                         nets and the kept nets beside the new       the ratio; one diode round: 2 diodes, 3 nets
                                         diodes                                      (2 beside), 44 faults to 0, no antenna fault left.
                                                                                     Sign-off's antenna check passes (section 3)
eco_post_14  post8     014e317  eco      make top-eco-post as make signoff runs it:  repair pass as eco_post_10 (683 faults to 0), then
                                         repair pass, then antenna pass              two diode rounds: 6 diodes, 15 nets (14 beside),
                                                                                     300 faults to 0; 4 diodes, 16 nets (15 beside),
                                                                                     407 faults to 0; no antenna fault. The antenna
                                                                                     pass found none and kept the database. 7 threads,
                                                                                     41 minutes
===========  ========  =======  =======  ==========================================  ==================================================

The chain of faults: a kept net that is routed again beside a new diode
loses its old route, which met the rule, and its new route can break it.
Each diode round routes again 14 to 17 kept nets beside the new diodes,
and one of them broke the rule after each of the first two rounds. Why the
old routes met the rule (jumpers of the flow's antenna repair, or a luckier
choice of layers) was not checked. Jumpers cleared none of these faults in
any round, and why was not checked either. Diode rounds in the same session
(flow/top/eco_post.tcl, diode_round) ended the chain: in eco_post_13 and
eco_post_14 the route of the last round broke no rule.

The same database at 7 and 8 threads: eco_post_13's first route had
eco_post_12's fault counts in every pass, and eco_post_14's repair pass
eco_post_10's, so the thread count did not change these routes; the
databases were not compared byte for byte.

eco_post_11's own log ends after its closing extraction, without the
closing timing report, although the process ended without an error and
its database and SPEF were written; eco_post_13 and eco_post_14 printed
the report (setup +0.006 ns, and hold -0.146 ns with the port budgets
counted from the other register, route_11.rst, section 3). The cause was
not found.

3 Nets Left Without Wires
=========================

The whole sign-off run of eco_post_14 (``signoff run
signoff/paint_gen.toml -j 12 --record --out build/signoff/paint_gen_post8
-D results=build/paint_gen/results/ihp-sg13g2/paint_gen/post8``, from
01:27 UTC) passed lock, design, size, structure, crossings, slack (36 of
36) and **antenna** (1 of 1, 135 s), and failed parasitics: 7 of 58,857
nets had no or partial parasitics at every corner
(u_ramp_xbar/g_pair[3].u_pair/repeat_mem[1], net26035, channel_net_129,
channel_end_net_157, net28549, net28582, net31386). It was stopped there,
before DRC.

A script outside the flow read the databases and listed each net of two
or more pins without a wire: eco_post_14, the same 7 (each with its
guides); eco_post_13, 5 others around the same pair channel
(u_ramp_xbar/bank_data[423], g_pair[3].u_pair/repeat_wdata[38], net7089,
net27079 and the clock leaf clknet_leaf_104_paint_clk_regs); eco_post_10
and eco_post_11, none. So the loss comes with the diode rounds. Another
script on eco_post_11's database (repair_antennas on the routed top in a
session of its own) took the wire out of the faulty net alone
(bank_data[486]). In eco_post_13 the route of the diode round read 398
guides where the first route had read 392 for 18 nets: the nets routed
before kept their guides, so the router took them on again, and the total
wire length fell by 1,200 um (5,716,934 to 5,715,727 um) in a route that
ended with no fault. The router counts no open as a fault.

A first fix (134ea02) held the guides of every net that a route had
routed, as the stage holds those of the kept nets, so that each later
route got the guides of the nets whose wires it took out and no others;
and before the fill the stage lists every net of two or more pins without
wires, routes them again once, and stops with an error if any is still
without. Its test is that of the script above, which found the 7 nets on
eco_post_14's database and the 5 on eco_post_13's, where the stage of
014e317 had written them without a word.

The held guides did not cure it:

===========  ========  =======  =======  ==========================================  ==================================================
Run          Variant   Commit   Source   What changed                                Result
===========  ========  =======  =======  ==========================================  ==================================================
eco_post_15  post9     134ea02  post4    antenna pass, diode rounds after the route  pre-route diodes and first route as eco_post_11
                                         with the guides of routed nets held         (312 faults to 0); diode round 1: 4 diodes, 18
                                                                                     nets (406 guides), 417 faults to 0; round 2: 2
                                                                                     diodes, 3 nets (72 guides), 45 to 0; no antenna
                                                                                     fault, but 12 nets without wires: the 7 of
                                                                                     eco_post_14 and the 5 of eco_post_13. Routed
                                                                                     again (194 guides): 2 faults to 0, every net
                                                                                     wired, and one of the 12 then broke the antenna
                                                                                     rule. Written so
eco_post_16  post10    134ea02  eco      make top-eco-post at 134ea02                the same chain one round later; total wire length
                                                                                     fell from 5,716,931 to 5,713,229 um in its second
                                                                                     diode round and to 5,712,032 um in its third.
                                                                                     Stopped
===========  ========  =======  =======  ==========================================  ==================================================

A script outside the flow ran repair_antennas on eco_post_11's routed
database, once as it stood and once after an incremental global route
with every net's guides taken off, as in the stage: each time it took the
wire out of the faulty net alone. So the loss comes from the router, in a
route that follows another in the same session, and the router then
counts no fault where it left a net without wires. The first route of a
session lost no wire in any run: eco_post_7, eco_post_10 and eco_post_11
(no net without wires; eco_post_7's parasitics passed at sign-off), and
eco_post_13, whose 5 nets without wires are those that eco_post_15 lost
in the same diode round after a route. Why the router does so was not
found.

So the stage now leaves antenna faults of its routes to the antenna pass,
which starts in a session of its own, and ``make top-eco-post`` runs it up
to four times after the repair pass (62d94c6); a pass with no fault
writes nothing. The check for nets without wires stays in both passes.

4 The Antenna Passes (62d94c6)
==============================

eco_post_17 (variant post11): ``make top-eco-post ... TOP_POST_FROM=post9
TOP_POST_VARIANT=post11 TOP_POST_PASSES="antenna antenna antenna"
TOP_CORES=8`` at 62d94c6, on eco_post_15's database (every net wired, one
antenna fault). Its first pass put 2 diodes in before the route, routed 5
nets again (4 kept nets beside the diodes), 38 faults to 0 in two passes,
total wire length 5,716,942 um; every net of two or more pins had wires,
and the flow's checker found no antenna fault. Its second and third passes
found no fault and wrote nothing. Its closing timer read setup +0.006 ns
(and hold -0.146 ns, counted from the other register). The passes wrote
over one another's log; each pass has a log of its own since 5cecf2b. The
database so comes from eco_post_10 (the repair pass of 51b15da, as
eco_post_7), eco_post_11 (one antenna pass of fe21195), eco_post_15 (one
antenna pass of 134ea02, with its diode rounds and the new route of its
12 nets without wires) and this pass: 14 new diodes in all after the
repair pass's own one.

Its ``make top-eco-post`` was cut after the flow's final report, before
the GDS: a command that stopped eco_post_15's own report matched the
source name (post9) on this run's command line. The GDS was then made by
the flow's own target alone (``make -C $FLOW_HOME ... FLOW_VARIANT=post11
do-gds``, 27 s of merge). Database md5 c0f46ef31de022cbb13b64ca2c5d8c29
(6_final.odb, equal to 6_1_fill.odb), GDS md5
5b82752edd7d8e74319944cf9862cc62.

5 Sign-off and Flat Timing of eco_post_17
=========================================

``signoff run signoff/paint_gen.toml -j 12 --record --out
build/signoff/paint_gen_post11 -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/post11`` from the
clean clone at 62d94c6 (its build/signoff/paint_slice holds the slice's
passing run of 5885729), with the pending rows paint_gen:antenna,
paint_gen:record and top_signoff taken out of its copy of the list,
started 03:15 UTC. Checks as they ended:

.. code-block:: text

   PASS  lock, design, size, bench (15), structure, antenna (1 of 1, 113 s), crossings,
         placement, equiv, parasitics (3 of 3), electrical (19 of 19), slack (36 of 36),
         coverage, corners, gatesim, clocks (16 of 16), exceptions, constrained, sdc,
         power, grid, macros, rtl, mutants, ir, lvs (12 of 12, 1,756 s),
         routing (6 of 6, 2,383 s), drc (3 of 3, 5,050 s), levels, goals
   N/A   frozen, rebuilt, faults; record (19 figures written to runs/signoff.csv, not
         compared)
   SIGNOFF PASS paint_gen: 30 passed; not applicable: frozen, rebuilt, faults, record

The run wrote the top's row of runs/signoff.csv (--record):

.. code-block:: text

   setup_slack_ns=0.006529 hold_slack_ns=0.056422 power_mw=161.417 wire_length_um=5.71694e+06 timed_endpoints=27623

This is the first top that signs off; the run ended at 04:39 UTC (1 h 24 min). The
rows top_signoff, paint_gen:antenna and paint_gen:record leave the pending
list, since nothing is left under them; make_signoff stays, since this
database was built by hand (section 4) and no make signoff has ended with
the stage. The top's sign-off hold figure (+0.0564 ns) and the flat run's
(+0.0572 ns) differ by 0.8 ps; setup is the same +0.0065 ns.

Flat timing of the assembled generator on eco_post_17 (``bash
scripts/run_flat_timing.sh --out .../checks/flat_timing_post11
--top-netlist .../post11/6_final.odb --top-spef
.../signoff/paint_gen_post11/parasitics/{corner}.spef --slice-netlist
.../paint_slice/eco/6_final.odb --slice-spef
.../signoff/paint_slice/parasitics/{corner}.spef --jobs 2``, 479 s):
**PASS**. Worst slack by instance, as the script prints it:

.. code-block:: text

   mode   corner           instance   setup_ns   hold_ns  seconds
   func   slow_1p08V_125C  u_slice0     0.0091    0.2215      234
   func   slow_1p08V_125C  u_slice1     0.0091    0.2215      234
   func   slow_1p08V_125C  u_slice2     0.0091    0.2215      234
   func   slow_1p08V_125C  u_slice3     0.0091    0.2215      234
   func   slow_1p08V_125C  top          0.0065    0.1248      234
   func   fast_1p32V_m40C  u_slice0     4.5141    0.0557      245
   func   fast_1p32V_m40C  u_slice1     4.5141    0.0557      245
   func   fast_1p32V_m40C  u_slice2     4.5141    0.0557      245
   func   fast_1p32V_m40C  u_slice3     4.5141    0.0557      245
   func   fast_1p32V_m40C  top          1.6869    0.0572      245
   shift  slow_1p08V_125C  u_slice0    31.6249    0.2217      233
   shift  slow_1p08V_125C  u_slice1    31.6249    0.2217      233
   shift  slow_1p08V_125C  u_slice2    31.6249    0.2217      233
   shift  slow_1p08V_125C  u_slice3    31.6249    0.2217      233
   shift  slow_1p08V_125C  top         25.5709    0.2161      233
   shift  fast_1p32V_m40C  u_slice0    36.1301    0.0557      234
   shift  fast_1p32V_m40C  u_slice1    36.1301    0.0557      234
   shift  fast_1p32V_m40C  u_slice2    36.1301    0.0557      234
   shift  fast_1p32V_m40C  u_slice3    36.1301    0.0557      234
   shift  fast_1p32V_m40C  top         27.5265    0.0572      234

Every boundary path passes: the worst hold out of a slice +0.1034 ns
(u_slice0, func, fast_1p32V_m40C), into a slice +0.3540 ns (u_slice3), the
worst setup across a boundary +1.2303 ns (out of u_slice2, func,
slow_1p08V_125C).

6 A Clean Make Signoff with the Antenna Passes
==============================================

``make signoff`` from a fresh clone of 5cecf2b under /var/cache, with an
empty build folder, started at 02:46 UTC at nice 10 beside the runs above
(earlier starts at fe21195, 014e317 and 62d94c6 were stopped as each of
those commits was found wanting). Its slice steps so far: slice-synth
101 s, slice-floorplan 43 s, slice-place 592 s, slice-cts 138 s,
slice-grt 371 s, slice-route 2,510 s, slice-final 298 s, slice-eco
1,970 s, slice-views 85 s, slice-check 3 s, each PASS; at 04:49 UTC it was
in top-final. At the step times of route_10.rst it takes 9
to 12 hours, longer than this session; a cut-off run goes on with ``make
signoff SIGNOFF_RESUME=1`` in the same clone.

7 Not Done
==========

- The router's loss of wires in a second route of one session is not
  understood; the stage avoids it (one route per session for antenna
  repairs) and checks for it (nets without wires), but a net left only
  partly wired would pass that check and be found by sign-off's
  parasitics, routing and LVS checks alone.
- eco_post_17's database was built by four runs of the stage under three
  commits (section 4), not by the ``make top-eco-post`` of 5cecf2b in one
  go; only the running ``make signoff`` builds it so.
- The repair stage before the last repair (eco.tcl) still reads the
  constraints before the parasitics (route_11.rst, section 3).
- No release run was made on eco_post_17, and the hand-off sets were not
  rebuilt from it.
- CI was run at b87e370 and 1cd1b7f only (24 passed, 0 failed, each from a
  fresh clone with an empty HOME).
