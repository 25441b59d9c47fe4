..
   ---------------------------------------------------------------------------
   route_9.rst
   Delay-cell trim, setup repair on extracted wires, clean make signoff at
   0957107
   ---------------------------------------------------------------------------

###############################################################
Delay-Cell Trim, Repair on Extracted Wires, Clean Make Signoff
###############################################################

1 Why
=====

eco_6f, the best repaired top of route_8.rst, missed setup by 0.028 ns on
one endpoint, a ramp bank's read data into the ramp access registers,
through four delay cells of the flow's hold repair. Its delay-cell step had
sized down one cell only, since the repair's timer, which reads every net
that the repair changed from placement, kept the path outside the 0.35 ns
setup margin. The build folder of route_8.rst was still on the machine, so
this session started from eco_6f's routed database and the clean run's
routed top (build/paint_gen/results/ihp-sg13g2/paint_gen/base, a copy of the
clean run at 0a66740).

2 The Path's Delay Cells on the Routed Timer
============================================

The flow's own timer on eco_6f's routed and extracted database
(build/probe2/probe_path.tcl, a probe script that is not committed, with the
repair stage's corner scaling) read the same setup slack as sign-off,
-0.028 ns, and showed how much hold slack the delay cells left unused at
fast_1p32V_m40C:

==============  ===================  =========  =========
Cell            Master               Setup, ns  Hold, ns
==============  ===================  =========  =========
hold27923       dlygate4sd3_1        -0.028     +0.726
hold27924       dlygate4sd3_1        -0.028     +1.236
hold27925       dlygate4sd3_1        -0.028     +0.965
hold27926       dlygate4sd3_1        -0.028     +0.555
==============  ===================  =========  =========

Other runs of the flow's delay cells on the return lanes showed the same
(hold27818 to hold27822 at +0.342 ns of setup and +0.64 to +1.29 ns of
hold; hold28019 to hold28022 at +0.588 ns and +0.75 to +1.29 ns). The cells
were placed for hold at an earlier stage, on clock arrivals that the tree
and the repair later moved.

3 Delay-Cell Trim on the Setup Side (eco_7, 0957107)
====================================================

0957107 widens the repair's delay-cell step: a delay cell is sized down,
one step a round, on any path within 1.0 ns of setup (TOP_ECO_TRIM_SETUP)
while the hold slack through it keeps 0.25 ns (TOP_ECO_TRIM_HOLD), the hold
margin plus twice the repair's largest hold error seen so far (0.134 ns,
eco_6d), rounded up. It also times the repaired top on its own extracted
wires at the end of the stage, so that the stage's log gives a figure to
set beside sign-off's. ``make top-eco-round TOP_ECO_FROM=base
TOP_ECO_VARIANT=eco_7 TOP_CORES=6`` ran it on the clean run's routed top
from 00:59 to 02:33 UTC.

The step sized down 49 delay cells, 41 of them dlygate4sd3_1 to
dlygate4sd2_1 and 8 of these on to dlygate4sd1_1, hold27923 and hold27924
of the failing path among them. Antenna rounds left 1 and then 0 nets. The
stage's own routed timer read setup -0.000 ns and the sign-off subset
(``signoff run signoff/paint_gen.toml -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/eco_7 --only
antenna,parasitics,electrical,slack,clocks -j 4 --out
build/signoff/top_7_timing``) passed antenna, parasitics, electrical and
clocks, with hold +0.009 ns, and left one setup miss on a new endpoint:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 126 s
         fail setup/func/slow_1p08V_125C: -8.7e-05 ns (at least 0), u_paint_reset/reset_n_q$_DFF_P_/Q
           to u_ramp_xbar/g_pair[3].u_pair/repeat_acc[1]$_DFF_P_/D; 1 of 13742 endpoints miss, by 8.7e-05 ns in all

The bank read data path of eco_6f is no longer among the stage timer's
five worst endpoints, the fifth of which has +0.078 ns. The new path
runs from the paint reset's register through the ramp access logic, where
an inv_1 drives 91 fF at 0.64 ns of slew, then through two buf_1 from
placement on 106 fF and 166 fF (0.77 ns and 0.95 ns, the second at 1.05 ns
of slew) and a channel buffer into the pair. The repair stage had read it
above its 0.35 ns margin: on the nets that it changes it reads placement
estimates, and the paths that it leaves near its margin come out up to
0.35 ns worse once routed. A repair on the stage's own routed database,
where every net is extracted, removes that error.

4 Setup Repair on Extracted Wires, Whole Top Routed Again (eco_7p)
==================================================================

00ae06d adds a stage that starts from the repaired routed top, times every
net on its own extracted wires (with the repair stage's corner scaling),
resizes cells and swaps pins on the paths within 0.15 ns of setup, repairs
hold within 0.05 ns, and routes the top again from the incremental global
route (flow/top/eco_post.tcl, ``make top-eco-post``). Two faults stopped its
first tries, both on the repaired database only: the repair stopped with
EST-0104 ("inconsistent parasitics state") whenever the fillers were taken
out after the parasitics had been estimated, the fault that had stopped a
second repair round in route_6.rst, section 5; and with the fillers taken
out first but no incremental global route started, the sizing move crashed
in the global router's callback (signal 11 in
grt::GlobalRouter::addDirtyNet). With the fillers out first and the
incremental global route started, ``make top-eco-post TOP_POST_FROM=eco_7
TOP_POST_VARIANT=eco_7p TOP_CORES=7`` ran from 03:08 to 04:30 UTC.

On eco_7's extracted wires the stage found 19 endpoints within its setup
margin, resized 11 cells (place23578 of the failing path from buf_1 to
buf_2 among them), swapped pins on 6 and added 6 hold buffers; before the
route its timer read setup +0.098 ns and hold +0.047 ns. After the whole
top had been routed again (antenna rounds left 65, 2 and then 0 nets), the
timer on the new extracted wires read:

.. code-block:: text

   worst slack max -0.233
   worst slack min 0.038
   u_lane_start/setup_data[323]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.891   12.124   -0.233 (VIOLATED)
   u_lane_start/setup_data[443]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.921   12.080   -0.159 (VIOLATED)
   u_lane_start/setup_data[83]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    11.928   12.021   -0.093 (VIOLATED)

The new route of every net moved paths that the stage had not touched by up
to 0.24 ns, more than the setup margin, so the stage made the top worse and
left make signoff (dad8d7d). Sign-off was not run on eco_7p. The route of
every net is the repair stage's own way (route records, "Routed Top, Its
Repair and the First Flat Timing", section 5: the detailed router reroutes
every net that has a guide and cannot read back some of its own wires at
block pins and ports), so the repair stage's own margin has to cover the
same kind of movement.

A second try routed again only the nets that the stage changed and the
nets at block pins and ports, 5,037 in all, and took the guides off the
other 53,784 nets so that the router would keep their wires (``make
top-eco-post TOP_POST_FROM=eco_7 TOP_POST_VARIANT=eco_7q TOP_CORES=4`` with
TOP_POST_SETUP_MARGIN = 0.10 and TOP_POST_ROUTE = changed, 4 cells
resized). The router's first pass stood at 675,419 violations at 90%, and
the run was stopped at 04:47 UTC.

5 Make Signoff from a Clean Checkout (0957107)
==============================================

A fresh clone of 0957107 in a folder of its own, its build/ a link to an
empty folder, ran ``make signoff`` (flow steps and sign-off runs at 8
cores) from 01:01 to 05:22 UTC, 4 h 21 min. Its step table:

.. code-block:: text

   PASS  slice-synth              37 s
   PASS  slice-floorplan          19 s
   PASS  slice-place             234 s
   PASS  slice-cts                57 s
   PASS  slice-grt               152 s
   PASS  slice-route             752 s
   PASS  slice-final             144 s
   PASS  slice-eco               805 s
   PASS  slice-views              38 s
   PASS  slice-check               2 s
   PASS  top-final              3378 s
   PASS  top-check                 3 s
   PASS  top-eco                5017 s
   PASS  top-views                53 s
   PASS  signoff-slice          1043 s
   FAIL  signoff-top            3038 s
   PASS  check-xprop               4 s
   PASS  check-ramp-latency        8 s
   PASS  check-scan-shift         68 s
   PASS  check-idle-power        160 s
   FAIL  check-flat-timing       246 s
   PASS  check-ir-split          417 s

   20 passed, 2 failed

The slice's routed database and the top's routed database before repair
(base) are byte for byte those of the clean run at 0a66740, and the
repaired top (eco) is byte for byte eco_7 (the same checksum of
6_1_fill.odb and 6_final.def). The slice signed off again: SIGNOFF PASS,
29 checks passed, setup +0.009 ns, hold +0.039 ns. Its release run on the
same databases (``signoff run signoff/paint_slice.toml --release -j 4 --out
build/signoff/paint_slice_release``) gave SIGNOFF PASS with 29 checks
passed.

The top's sign-off ended SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 140 s
         fail setup/func/slow_1p08V_125C: -8.7e-05 ns (at least 0), u_paint_reset/reset_n_q$_DFF_P_/Q
           to u_ramp_xbar/g_pair[3].u_pair/repeat_acc[1]$_DFF_P_/D; 1 of 13742 endpoints miss, by 8.7e-05 ns in all
   FAIL  routing      5 of 11 items passed, 1494 s
         fail rules/Metal_Spacing/Metal2: 19
         fail rules/Min_Area/Metal2: 8253
         fail rules/Min_Area/Metal3: 1112
         fail rules/Min_Area/Metal4: 180
         fail rules/NS_Metal/Metal2: 2
         fail rules/NS_Metal/Metal4: 1
   FAIL  drc          3 of 9 items passed, 3031 s
         fail rule/M2.a: 15    fail rule/M2.b: 18    fail rule/M2.d: 41003
         fail rule/M3.d: 6041  fail rule/M4.a: 2     fail rule/M4.d: 2069
   OPEN  record       0 of 1 items passed
   figures: setup_slack_ns=-8.7e-05 hold_slack_ns=0.009236 timed_endpoints=27623

Hold, electrical, clocks, antenna, LVS, IR, grid, mutants and the rest
passed. The routing and DRC faults are new: eco_6f's routing check passed
(route_8.rst, section 5) and the clean run at 0a66740 passed DRC. The one
change to the stage's writing between them is 0957107's timing of the
repaired top on its extracted wires at the end of the stage, which ran
extract_parasitics on the finished database before it was written.

6 Cause of the Routing and DRC Faults
=====================================

The faults are short wire ends under the minimum area (0.144 um2) on
Metal2 to Metal4, on clock and signal nets alike, with a few spacing and
width faults beside them. To test whether the closing extraction caused
them, eco_6f's final database, clean in its own routing check, was loaded,
extracted with extract_parasitics alone, and written again
(build/probe2/rcx_test.tcl, a probe script that is not committed); sign-off's
routing check on it (``--only routing -j 2``) reported 10,000 minimum-area
faults in its tile 37 alone (the report's cap; 3 NS_Metal and 24 spacing
faults beside them) before it was stopped, as the clean run's tile 37 did.
The extraction rewrites the routed wires in the database, so the stage now
writes its database before it extracts (cb276f2), and the stage's closing
timing report is read from a database that is no longer written. eco_7 and
eco_7p carry the fault; sign-off's figures of eco_7 are those of the
faulted layout that it read.

7 Repair with a Setup Margin of 0.5 ns (eco_8, cb276f2)
=======================================================

The repair's timer has now read three paths above its 0.35 ns setup margin
that sign-off read below zero: eco_6c by 0.288 ns, eco_6f by at least
0.378 ns and eco_7 by at least 0.35 ns. 82414bd sets the margin to 0.5 ns.
A first run (eco_8 at 82414bd) found 721 endpoints within the margin
against 393 at 0.35 ns, resized 411 cells against 212, and sized down 40
delay cells; it was stopped by mistake 30 minutes in, during its detailed
route, together with the routing probe of section 6. ``make
top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco_8 TOP_CORES=14`` was
started again at 05:41 UTC on cb276f2, which also writes the database before
the closing extraction.

8 Project Checks and Hand-Off on the Clean Run (0957107)
========================================================

==================  =========================================================================
Check               Result in the clean make signoff at 0957107
==================  =========================================================================
four-state          PASS
ramp read latency   PASS, 6 cycles on every slice
scan shift          PASS, all 4 slice chains and all 21 chains at the top's ports
idle power          PASS, 14.80% of the busy floor (9.04% of busy), limit 15%
flat timing         FAIL (1): top setup -0.0001 ns at slow_1p08V_125C, the sign-off endpoint;
                    slices setup +0.009 ns and hold +0.056 ns at fast; boundary setup at
                    least +1.122 ns and hold at least +0.126 ns; top hold +0.009 ns at fast
IR split            PASS, top 0.548% (VDD) and 0.232% (VSS), slice 0.163% and 0.112%, summed
                    at the feeds 0.235% and 0.193%
==================  =========================================================================

``make handoff HANDOFF_SLICE_RESULTS=<clean run>/paint_slice/...`` built
the slice's set from the clean run's slice (17 passed, 0 failed) and ``make handoff-top
HANDOFF_TOP_RESULTS=<clean run>/eco`` the top's set from the clean run's
repaired top and slice views (18 passed, 0 failed). A first try of the
top's set read the top from eco_7 with the development folder's slice
views, and its check failed on "slice views differ from the slice's set:
paint_slice.gds", since the two slice GDS files, with the same content,
were written at different times. The clock arrivals in the top's set are
5.278, 3.430 and 2.409 ns (paint_clk) and 1.232, 0.784 and 0.530 ns
(fabric_clk) at slow, typ and fast.

9 Before and After, by Class
============================

=====================  ========================  =========================  ==========================
Class                  Clean run 0a66740         eco_6f (7e7bee5)           Clean run 0957107 (eco_7)
=====================  ========================  =========================  ==========================
setup, slow            -0.144 ns, 1 endpoint     -0.028 ns, 1 endpoint      -0.000087 ns, 1 endpoint
hold, every corner     +0.019 ns                 +0.024 ns                  +0.009 ns
antenna                1 net (391)               pass                       pass
routing, DRC           pass                      routing pass, DRC not run  fail (closing extraction)
electrical, clocks     pass                      pass                       pass
idle power             14.80%                    14.80%                     14.80%
flat timing, top       -0.144 ns                 -0.028 ns                  -0.0001 ns
=====================  ========================  =========================  ==========================

10 Not Done
===========

- No sign-off run has read a top built at cb276f2, and no ``make signoff``
  has run at 82414bd or cb276f2; eco_8 was running when this record was
  written.
- The top's release run was not repeated on the clean run at 0957107: its
  bars fail on any open item.
- A route of the changed nets alone, keeping every other wire, was tried
  once (eco_7q) and failed in the router; how the router takes a database
  with kept wires and no guides was not worked out.
- The pictures in runs/ are still those of eco_6f.
