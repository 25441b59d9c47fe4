..
   ---------------------------------------------------------------------------
   route_16.rst
   Antenna diodes at the macro pins, and the antenna check on the GDS
   ---------------------------------------------------------------------------

##################################################################
Antenna Diodes at the Macro Pins, and the Antenna Check on the GDS
##################################################################

1 Why
=====

The top GDS of a clean checkout of 4e8d384 (eco/6_final.gds) breaks the
kit's antenna rule on one net that sign-off's antenna check passes:
u_slice0/ramp_rsp_data0[63] (net31900), ratio 237 on Metal3 against 200.
The router's antenna check (check_antennas) sees the slice and the SRAMs
through their abstracts alone, so the top's wire into a slice input and the
slice's wire behind the pin add up on the gates behind it only in the GDS.
The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
passes most such nets, since it holds a net to the looser "with diode"
ratio once any diffusion is joined to its gates, even one that only a
higher metal joins.

2 Changes
=========

- 61b1fde: ``make check-antenna-gds`` runs a copy of the kit's deck, made
  at run time, in which a diffusion joined to a gate by the layers up to a
  metal zeroes that metal's area in the gate's sum, and every gate is held
  to the ratio without a diode (Ant.b, 200). It fails on any item
  (scripts/run_antenna_gds.sh, scripts/antenna_gds.py), on the repaired
  slice's and the repaired top's GDS. It is a step of ``make signoff``.
  ``make check-antenna-cases`` (in CI) shows it failing a small layout whose
  diode only Metal3 joins (Ant.b at Metal2, ratio 501.2; the kit's own deck
  gives no item) and passing one whose diode Metal1 joins.
- 8e4c5fd: the slice puts a diode beside each cell input on a signal
  input's net (port_diodes.tcl): after the global placement, so that the
  legalizer places them with the other cells (global_placed.tcl), and again
  for the loads that the global route's repair and the repair on the
  routed slice add. The repair on the routed slice leaves buffer removal
  out (RSZ-0074 on net4631 otherwise).
- 12a962c: the top puts a diode just outside each slice signal input, one
  beside each top cell input on a slice output's net, and one in the row
  outside the pin edge of each SRAM signal input that no tie cell drives
  (diodes.tcl), before the global route and again in the repair stage and
  every pass of the last repair.

3 Slice (dev build at 8e4c5fd)
==============================

Built from the sources of 8e4c5fd in the development build folder (six
threads; synthesis and floorplan from the same files at 4e8d384), stage by
stage from placement to the views.

- After the global placement 262 diodes were added (FLW-0933); the
  detailed placement moved cells by at most 18.8 um. The global route's
  hook added 233 more and its global route ended with nothing over
  capacity (Metal2 at 71.3%). The detailed route ended with 0 faults.
- The clock tree stage's hold repair puts a delay cell between most inputs
  and their input buffer, at the east core edge behind the pins, and the
  diodes added for these cells were legalized far from them: on the
  repaired slice (eco/6_final.odb), of the 265 cells that the signal
  inputs drive, 9 have a diode of their net within 5 um, 16 within 10 um,
  49 within 30 um, 153 within 60 um, and the farthest nearest diode is
  127.2 um away. The earlier diodes stay on the inputs' nets: 712 diodes
  in all.
- The repair on the routed slice stopped with RSZ-0074 (net4631, a hold
  delay cell's net whose driver and one load share a gcell) in its buffer
  removal, on the database's guides and on a new global route alike; with
  no global route loaded repair_timing crashed (signal 11). With buffer
  removal left out it ended at setup +0.065 ns and hold +0.069 ns on the
  extracted wires, added 211 diodes, and routed with 0 faults and 0
  antenna faults after one antenna round.
- ``scripts/run_antenna_gds.sh`` on eco/6_final.gds (4 threads, 608 s):
  PASS, no item in any of 31 rules.
- ``make signoff-slice`` (SIGNOFF_CORES 4): SIGNOFF FAIL on record alone,
  28 checks passed; setup +0.25492 ns against the recorded +0.009101 ns.
  ``signoff run signoff/paint_slice.toml --record -j 4`` then gave SIGNOFF
  PASS (28 checks; record not applicable while it records): setup
  +0.2549 ns, hold +0.0696 ns, cell area 745,484 um2, wire 1,678,840 um,
  power 27.019 mW (e135623).

4 Top (dev build at 12a962c on that slice)
==========================================

Built from the sources of 12a962c on the slice of section 3, in the
development build folder (six threads): ``make top-final``, ``top-check``,
``top-eco``, then the last repair.

- The global route's hook added 1,060 diodes at slice inputs, 665 beside
  top cells on slice outputs and 734 at SRAM inputs (FLW-0935; 2,044 SRAM
  inputs are driven by tie cells and have none); the legalizer moved cells
  by at most 17.7 um. The global route ended with nothing over capacity,
  the detailed route with 0 faults, and the router's antenna check with 1
  net (cmd_rdata[58]). ``top-check`` passed (515 checks).
- ``scripts/run_antenna_gds.sh`` on base/6_final.gds, the routed top
  before its repair (4 threads, 2,825 s): FAIL, 30 items in the Ant.b rules
  of Metal2 to TopMetal2, which are 6 gates on 3 nets, each gate listed
  once per layer from the one where it first goes over:

  ::

     Ant.b_Metal2: 2 items    Ant.b_Metal3: 4 items    Ant.b_Metal4: 6 items
     Ant.b_Metal5: 6 items    Ant.b_TopMetal1: 6 items Ant.b_TopMetal2: 6 items
     gate (2193.865,1574.54 ...) ratio 293.7, m1 2.4, m2 291.3
     gate (1633.39,1253.63 ...)  ratio 200.7, m1 1.0, m2 1.0, m3 183.6, m4 15.1
     gate (893.9,1185.695 ...)   ratio 203.9, m1 3.9, m2 7.5, m3 192.5

  The gates were found in the databases by their place. The first two
  are of u_store_port/write_data[40]'s flop, whose scan input
  cmd_rdata[58] the router's check also reports at 291.30 on Metal2 and
  the repair stage repairs. The next two are of
  u_ramp_xbar/g_pair[2].u_pair/repeat_wdata[26]'s flop in pair 2's
  channel; of its inputs, only the scan input's net
  (u_ramp_xbar/bank_data[345]) has a driver that is not a top cell, an
  SRAM data output, so that is taken to be the net, which was not traced
  in the GDS. The last two are of hold12853 in u_slice1, the hold cell on
  setup_data[69], whose diode in the slice stands far from it (section 3).
- The repair stage (``top-eco``) added 2 diodes at slice inputs, 49
  beside top cells on slice outputs and 107 at SRAM inputs; it found 49
  diodes of slice outputs' loads on nets that no longer reach a slice
  (FLW-0964) and left them there. Its route ended with 0 faults, and after
  its four antenna rounds the router's check still reported 1 net.
- The last repair ran twice on copies of the repair stage's database, side
  by side: ``post`` with the diodes of 12a962c, and ``post2`` from a
  worktree of d5006fa, which added 642 diodes beside top gates on SRAM
  outputs in its first pass (FLW-0935). After the first pass's four route
  rounds ``post`` had 8 route faults (5 shorts and 3 spacing faults on
  Metal2, at the color port by the south edge, y 28 to 80 um) and
  ``post2`` 12. ``post2``'s repair pass then routed with 0 faults; its
  own timer read setup +0.100 ns and hold +0.043 ns on the extracted
  wires, and the router's antenna check 3 nets. ``post`` was stopped in
  its repair pass (37 faults after its first route round there) to free
  the cores.
- ``post2``'s first antenna pass aborted in the timer at its first
  report_worst_slack (ORD-2018, 'Pin is not ITerm or BTerm or modITerm',
  in enqueueRefPinInputDelays), after it had added 6 diodes through
  boundary_diodes. Run again from ``post2``'s repair pass database (flow
  variant post3) with boundary_diodes taken out of the antenna passes (a
  trial change, not kept), it stopped at the same place (signal 11),
  and so did a run with the SDC of the repair stage in place of the
  one that the repair pass wrote (whose input delays name another
  reference register). The cause is not found; the database loads, and
  only the timer's update stops.
- So the last repair has no antenna pass here. Its repair pass database
  was written to DEF (``write_def`` alone) and to GDS by the flow's
  ``do-gds`` (flow variant post2), without the final report, for the
  antenna check.
- The antenna check on both (scripts/run_antenna_gds.sh):

  ::

     eco/6_final.gds (repair stage, diodes of 12a962c), 4 threads, 2,377 s:
       FAIL, 44 items, 8 gates on 4 nets
       ratio 212.3 (m2 211.3), 201.2 (m4 197.5), 200.2 (m2 199.1), 200.2 (m2 197.8)
     post2/6_final.gds (its repair pass, with d5006fa), 10 threads, 2,323 s:
       FAIL, 66 items, 12 gates on 6 nets
       ratio 929.2 (m3 923.6), 336.6 (m2 336.1), 204.2 (m2 201.7),
       201.2 (m4 197.5), 200.2 (m2 199.1), 200.2 (m2 197.8)

  On the repaired top every fault of the routed top before repair is
  gone, the slice hold cell's and the SRAM output's among them, and the
  8 gates left lie from 200.2 to 212.3, almost all on one layer's wire
  (Metal2 on three nets, Metal4 on one).
  The two highest of post2 are new: the gate at (2429.0, 1758.9 um) is a
  scan input of u_ramp_xbar/g_lane[2].u_return/rsp_data1[23]'s flop
  (ramp_rsp_data1[143]), whose Metal3 wire reaches the rest of its net
  only through a higher layer, and the one at (1493.9, 617.0 um) an
  input of u_color_out/_5010_. The router's check after that pass
  reported 3 nets, for the antenna passes to repair; which nets it
  reported was not compared with these. Which nets these are was read from the databases at the
  gates' places, not traced in the GDS.

5 Misses and weaknesses
=======================

- The antenna check fails on the repaired top of section 4 (eco/6_final.gds)
  with 8 gates on 4 nets from 200.2 to 212.3, and on its last repair's
  repair pass (post2) with 12 gates on 6 nets, worst 929.2.
- The slice's diodes beside the hold cells behind its inputs stand far from
  them (section 3), and u_slice1's hold cell on setup_data[69] reached
  203.9 in the top's GDS before its repair.
- Diodes that a later repair's cell leaves behind stay where they are: on
  the slice's input nets (712 diodes on 265 inputs), and 49 at the top on
  nets that no longer reach a slice.
- The repair on the routed slice runs without buffer removal.
- The last repair's antenna pass stops in the timer on the database of
  its repair pass with the SRAM outputs' diodes (ORD-2018 and signal 11),
  so no top of the committed flow has finished its last repair, and no
  sign-off run has read one.
- The top of section 4 is not a run of one commit: its global route and
  repair stage had the diodes of 12a962c, and the SRAM outputs' diodes of
  d5006fa entered in its last repair. A clean ``make signoff`` at d5006fa
  or later has not been run.
