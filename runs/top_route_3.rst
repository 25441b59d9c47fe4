..
   ---------------------------------------------------------------------------
   top_route_3.rst
   Top rebuilt with the SRAM grid's extra VDD strap, through global route
   ---------------------------------------------------------------------------

################################################
Top Rebuild Through Global Route (flow f2a0ba2)
################################################

1 Why
=====

The build folder of the earlier runs was lost with its machine, so both levels
were rebuilt from the committed sources. The top's grid script had changed
since G9: each SRAM's macro grid has one more VDD strap on Metal5 at 50 um
(commit 9bb1337), since the IR drop split check had found a ramp bank's
VDDARRAY! pins (45.5 um up in an R0 macro) crossed by no strap.

2 Run
=====

* Slice: make slice-final on the committed flow (slice sources unchanged since
  30148f2), eight threads; views per corner from 6_final in sessions of their
  own. Slow-corner insertion delay 2.381 ns, as in slice_signoff_2.rst.
* Top: RTL f846b24, flow f2a0ba2 (TOP_CORES 8 through the clock tree, 12 in
  routing). To start the top before the slice was routed, synthesis,
  placement and the clock tree read the slice's views written from its
  clock-tree database (slow insertion 2.227 ns, not the routed 2.381 ns).
  Their abstract equals the routed one except the top edge of the
  obstructions, 1270.3 um against 1271.065 um of the slice's 1273.86 um
  height; a top wire in that 0.765 um strip would touch the slice's own
  shapes, so the routed top must be checked there (DRC and LVS of sign-off)
  or rebuilt with the routed views, as make signoff does.

3 Figures
=========

The rebuilt slice was judged by 'signoff run signoff/paint_slice.toml -j 3'
(4,607 s): SIGNOFF PASS, 28 checks passed (frozen, macros, rebuilt, levels,
goals and faults not applicable), setup +0.301 ns, hold +0.023 ns, cell area
741,520 um2, the same slack as slice_signoff_2.rst.


=================================================  =====================================
Figure                                             Value
=================================================  =====================================
Setup after the flow's repair at the clock tree    -0.139 ns, 3 endpoints (flow constraints)
Hold after the flow's repair at the clock tree     +0.030 ns (375 hold buffers)
Mean paint_clk register arrival (FLW-0948)         5.543 ns
Global route overflow, column / channels / rest    0 / 0 / 0 (173,877 gcells)
Global route time                                  10 min 9 s
=================================================  =====================================

The figures are read from the flow's logs (4_1_cts.log, 5_1_grt.log,
congestion_summary.txt); the functional constraints were not read on this
database. Review finding R4 (no overflow in the column) holds with the extra
strap.

4 Not Met or Not Run
====================

* Detailed route started at 14:27 UTC and had not ended when this record was
  written; there is no routed top, no GDS, no ECO (make top-eco) and no
  sign-off run of paint_gen.
* The first attempt stopped at global route with FLW-0960: the plain
  'make top-final' ran global route without the GUI that the congestion hook
  needs. Commit f2a0ba2 runs it with the GUI first.
