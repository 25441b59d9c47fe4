..
   ---------------------------------------------------------------------------
   runs.rst
   Table of flow runs of both levels
   ---------------------------------------------------------------------------

############
Flow Runs
############

Each run is listed with the commit it ran on and the stage it reached. Setup
slack is at slow_1p08V_125C and hold slack at fast_1p32V_m40C, with the
sign-off functional constraints (5% OCV, 3% setup uncertainty, 50 ps hold
uncertainty). Placement figures use placement parasitics and an ideal clock;
later figures use propagated clocks. Overflow is the global router's total after two FastRoute iterations on the
placed (place rows) or clock-tree (clock tree rows) database, and after the flow's 30 iterations in global route rows.
The top_place_2d and top_cts_3 rows were read with the flow's constraints, which add the planned early clocks of the SRAMs and slices.
A dash marks a figure that the run did not produce. The top's setup of
-0.000 ns in the rows of 0957107 is -0.000087 ns, one endpoint; top_eco_9
is the repair of 0957107 on a copy of the routed top (eco_7), and
top_signoff_9 the same database rebuilt by the clean make signoff, where
DRC counts the minimum-area faults of route_9.rst, section 6. The
top_post_11 rows are eco_post_1 to eco_post_9 of route_11.rst, section 3,
the last repair on the top of top_eco_10; top_post_11g's figures are its
sign-off run's (setup +0.0065 ns). The top_post_12 rows are eco_post_10 to
eco_post_16 of route_12.rst, the antenna repair of the last repair's new
routes; top_post_12e's sign-off run was stopped after its parasitics check
failed, and top_post_12h (eco_post_17) is the first top with SIGNOFF PASS
(setup +0.0065 ns, hold +0.0564 ns). top_post_13a (eco_post_18) is the last
repair of 5cecf2b in one go on the same repaired top, timed by sign-off's
antenna, routing, slack, electrical, clocks and parasitics checks alone;
top_post_13b (eco_post_19) is a trial antenna pass on its fourth pass's
database from a branch (route_13.rst). top_final_14c is the routed top of
the clean run at 619d013 before repair, read by sign-off's slack check alone
(route_14.rst, section 8); its hold at typ_1p20V_25C is -0.588 ns.
top_eco_14c is its repair stage's database, read by the same check alone;
its router left 6 Metal2 faults, and its output hold at the scan ports is
-0.040 ns. The top_post_14 rows are last repairs on a copy of that
database (eco14), each stopped in its routes (route_14.rst, section 11):
post18 (14a), post19 (14b), post20 (14c), post21 (14d), post22 (14e) and
post23 (14f); their DRC column is the router's
count when stopped. top_final_14d is the routed top of the clean
run at abf8086, byte for byte top_final_14c's database. The 14e rows are
the clean run at 1a6ef4c (route_14.rst, section 12): its slice, routed top
and repaired top are byte for byte those of 619d013 and abf8086.
top_post_14g is its last repair's clock pass (a63ac8e), read by sign-off's
slack, clocks and electrical checks alone (clocks and electrical pass);
its hold figure is the output hold at the scan ports, and its DRC the
router's 11 faults at pair 1's SRAM corner. top_post_14h (spread cells at
the faults), top_post_14i (buffers at slow stages, repair pass on
top_post_14g's database) and top_post_14j (cells kept out of the corner)
are trials of the last repair from a worktree or the working tree.
The 15 rows are the clean run at 19dec80 (route_15.rst): its slice is byte
for byte that of the earlier clean runs, and its routed top before repair
is byte for byte the trial top built beside it with 6 threads. top_eco_15
is that trial top's repair stage, read by sign-off's slack, clocks and
electrical checks alone; its DRC column is the router's faults.
top_post_15a and top_post_15b are the last repairs of 1e1180b and 205ceea
on a copy of that repaired top, read by the same three checks alone (hold
at fast_1p32V_m40C). top_signoff_15 is the clean run's own last repair
(byte for byte top_post_15b) and its whole sign-off run, SIGNOFF FAIL on
record alone.
The 16 rows are development builds (route_16.rst): slice_final_16 is the
slice with its input nets' diodes, read by its whole sign-off run with
--record (SIGNOFF PASS); top_final_16 and top_eco_16 are the top of
12a962c on it, before and after its repair stage, with the router's
figures.

==================  =======  =====  ===============  =========  ========  =========  ========  =====  ====================  =======================
Run                 Commit   Level  Stage reached    Setup WNS  TNS       Hold WNS   Overflow  DRC    Area                  Record
==================  =======  =====  ===============  =========  ========  =========  ========  =====  ====================  =======================
slice_synth_1a      3147b60  slice  synthesis        -          -         -          -         -      1,065,000 um2 cells   slice_synth_1.rst
slice_synth_1b      d09d159  slice  synthesis        -          -         -          -         -      557,200 um2 cells     slice_synth_1.rst
top_synth_1a        f573f80  top    synthesis        -          -         -          -         -      42,208 logic cells    top_synth_1.rst
top_synth_1b        5369359  top    synthesis        -          -         -          -         -      31,132 logic cells    top_synth_1.rst
slice_place_1a      d09d159  slice  placement        -0.423 ns  -2.96 ns  +0.019 ns  -         -      665,400 um2, 58.1%    slice_place_1.rst
slice_cts_1a        d09d159  slice  clock tree       +0.199 ns  0         +0.030 ns  -         -      720,400 um2, 63%      slice_place_1.rst
slice_grt_1a        d09d159  slice  global route     +0.002 ns  0         -          0         -      -                     slice_place_1.rst
slice_place_1b      6f25fbe  slice  placement        +0.054 ns  0         +0.019 ns  -         -      675,900 um2, 59.0%    slice_place_1.rst
slice_final_1       a3d580d  slice  GDS, sign-off    +0.383 ns  0         +0.017 ns  0         0      740,600 um2, 64.6%    slice_signoff_1.rst
top_place_1a        a1f76ea  top    placement        -0.975 ns  -31.8 ns  -          4,269     -      32,053 logic cells    top_place_1.rst
top_cts_1a          a1f76ea  top    clock tree       -3.049 ns  -33.1 ns  -0.022 ns  4,558     -      895,000 um2           top_place_1.rst
top_place_1b        8304e05  top    placement        -0.943 ns  -27.9 ns  -          3,607     -      33,474 logic cells    top_place_1.rst
top_cts_1b          8304e05  top    clock tree       -1.076 ns  -95.6 ns  -0.402 ns  10,309    -      910,200 um2           top_place_1.rst
top_grt_1b          8304e05  top    global route     -          -         -          5,200     -      -                     top_place_1.rst
slice_final_2       30148f2  slice  GDS, sign-off    +0.301 ns  0         +0.023 ns  0         0      741,500 um2, 64.7%    slice_signoff_2.rst
top_place_2a        af94c48  top    placement        -3.098 ns  -134 ns   -          -         -      -                     top_place_2.rst
top_cts_2a          af94c48  top    clock tree       -1.956 ns  -93.6 ns  -1.021 ns  17,611    -      -                     top_place_2.rst
top_place_2b        f846b24  top    placement        -0.228 ns  -0.62 ns  -          -         -      -                     top_place_2.rst
top_cts_2b          f846b24  top    clock tree       -0.558 ns  -3.21 ns  -0.865 ns  13,342    -      -                     top_place_2.rst
top_place_2c        f846b24  top    placement        -0.392 ns  -0.95 ns  -          -         -      -                     top_place_2.rst
top_cts_2c          f846b24  top    clock tree       -          -         -          5,880     -      -                     top_place_2.rst
top_place_2d        f846b24  top    placement        -0.363 ns  -2.73 ns  -          -         -      776,200 um2           top_place_2.rst
top_cts_2d          f846b24  top    clock tree       -0.736 ns  -2.62 ns  -0.261 ns  2,598     -      928,600 um2           top_place_2.rst
top_grt_2d          f846b24  top    global route     -          -         -          97        -      -                     top_place_2.rst
slice_final_3       f2a0ba2  slice  GDS, sign-off    +0.301 ns  0         +0.023 ns  0         0      741,500 um2, 64.7%     top_route_3.rst
top_cts_3           f2a0ba2  top    clock tree       -0.139 ns  -         +0.030 ns  -         -      -                     top_route_3.rst
top_grt_3           f2a0ba2  top    global route     -          -         -          0         -      -                     top_route_3.rst
slice_final_4       ea74f23  slice  GDS, sign-off    +0.301 ns  0         +0.023 ns  0         0      741,500 um2, 64.7%    top_route_4.rst
top_final_4         ea74f23  top    GDS, sign-off    -3.254 ns  -         -1.646 ns  0         1      953,600 um2           top_route_4.rst
top_eco_4           89ec4e2  top    ECO, sign-off    -0.912 ns  -42.7 ns  -0.014 ns  0         0      -                     top_route_4.rst
slice_final_4b      45321b4  slice  GDS, sign-off    -0.022 ns  -         -0.021 ns  0         -      -                     top_route_4.rst
slice_eco_5         050c198  slice  ECO, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_5.rst
top_final_5         1bc911d  top    GDS              -          -         -          0         0      -                     route_5.rst
top_eco_5a          5ae8c02  top    ECO, sign-off    -1.443 ns  -         -0.300 ns  0         0      -                     route_5.rst
top_eco_5b          5b4c55c  top    ECO, sign-off    -1.034 ns  -22.2 ns  -0.007 ns  0         0      -                     route_5.rst
slice_signoff_6     684fca3  slice  sign-off         +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_6.rst
top_final_6         9a87d0b  top    GDS              -          -         -          0         0      -                     route_6.rst
top_eco_6a          42fa9ea  top    ECO, sign-off    -0.742 ns  -12.8 ns  -0.015 ns  0         0      -                     route_6.rst
top_eco_6b          f1862ec  top    ECO, sign-off    -0.359 ns  -2.56 ns  -0.018 ns  0         0      -                     route_6.rst
top_eco_6c          387c0f6  top    ECO, timing      -0.187 ns  -1.06 ns  -0.016 ns  0         -      -                     route_6.rst
slice_signoff_7     e0a84ee  slice  GDS, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_7.rst
top_eco_7           e0a84ee  top    ECO, sign-off    -0.187 ns  -1.06 ns  -0.016 ns  0         0      975,200 um2           route_7.rst
top_eco_6d          tree     top    ECO, timing      -0.443 ns  -5.27 ns  -0.054 ns  0         -      -                     route_7.rst
top_eco_6e          41d4f3c  top    ECO, sign-off    -0.144 ns  -0.14 ns  +0.018 ns  0         0      -                     route_7.rst
slice_signoff_8     0a66740  slice  GDS, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_8.rst
top_eco_8           0a66740  top    ECO, sign-off    -0.144 ns  -0.14 ns  +0.019 ns  0         0      -                     route_8.rst
top_eco_6f          7e7bee5  top    ECO, sign-off    -0.028 ns  -0.03 ns  +0.024 ns  0         -      -                     route_8.rst
top_eco_9           0957107  top    ECO, timing      -0.000 ns  -0.00 ns  +0.009 ns  0         -      -                     route_9.rst
top_post_9a         00ae06d  top    ECO, flow timer  -0.233 ns  -0.49 ns  +0.038 ns  0         -      -                     route_9.rst
top_post_9b         82414bd  top    ECO, stopped     -          -         -          -         -      -                     route_9.rst
slice_signoff_9     0957107  slice  GDS, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_9.rst
top_signoff_9       0957107  top    ECO, sign-off    -0.000 ns  -0.00 ns  +0.009 ns  0         49113  -                     route_9.rst
top_eco_9b          cb276f2  top    ECO, lost        -          -         -          -         -      -                     route_9.rst, route_10.rst
slice_signoff_10    5885729  slice  GDS, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_10.rst
top_final_10        5885729  top    GDS              -          -         -          -         -      -                     route_10.rst
top_eco_10          5885729  top    ECO, sign-off    -0.066 ns  -0.12 ns  -0.014 ns  -         -      -                     route_10.rst
top_post_11a        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11b        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11c        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11d        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11e        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11f        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11g        9a8b449  top    ECO, sign-off    +0.007 ns  0         +0.056 ns  -         0      -                     route_11.rst
top_post_11h        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_11i        tree     top    ECO, stopped     -          -         -          -         -      -                     route_11.rst
top_post_12a        51b15da  top    ECO, GDS         -          -         -          -         -      -                     route_12.rst
top_post_12b        fe21195  top    ECO, GDS         -          -         -          -         -      -                     route_12.rst
top_post_12c        fe21195  top    ECO, stopped     -          -         -          -         -      -                     route_12.rst
top_post_12d        014e317  top    ECO, GDS         -          -         -          -         -      -                     route_12.rst
top_post_12e        014e317  top    ECO, sign-off    -          -         -          -         -      -                     route_12.rst
top_post_12f        134ea02  top    ECO, GDS         -          -         -          -         -      -                     route_12.rst
top_post_12g        134ea02  top    ECO, stopped     -          -         -          -         -      -                     route_12.rst
top_post_12h        62d94c6  top    ECO, sign-off    +0.007 ns  0         +0.056 ns  -         0      -                     route_12.rst
top_post_13a        5cecf2b  top    ECO, partial     +0.007 ns  0         +0.055 ns  -         -      -                     route_13.rst
top_post_13b        39486b3  top    ECO, GDS         -          -         -          -         -      -                     route_13.rst
slice_final_14a     6907c47  slice  GDS, views       -          -         -          -         -      -                     route_14.rst
top_final_14a       6907c47  top    global route     -5.080 ns  -415 ns   -          -         -      -                     route_14.rst
slice_final_14b     e8f908a  slice  GDS, views       -          -         -          -         -      -                     route_14.rst
top_cts_14b         e8f908a  top    clock tree       -0.650 ns  -7.53 ns  -1.020 ns  -         -      -                     route_14.rst
top_final_14b       e8f908a  top    global route     -          -         -          10        -      -                     route_14.rst
slice_signoff_14b   e8f908a  slice  GDS, sign-off    +0.009 ns  0         +0.039 ns  0         0      742,700 um2, 64.8%    route_14.rst
top_final_14c       619d013  top    GDS              -2.143 ns  -88.4 ns  -0.519 ns  0         -      -                     route_14.rst
top_eco_14c         619d013  top    ECO, GDS         -0.487 ns  -5.31 ns  -0.032 ns  -         -      -                     route_14.rst
top_post_14a        eb8fc66  top    ECO, stopped     -          -         -          -         34     -                     route_14.rst
top_post_14b        tree     top    ECO, stopped     -          -         -          -         33     -                     route_14.rst
top_post_14c        tree     top    ECO, stopped     -          -         -          -         -      -                     route_14.rst
top_post_14d        dd9becb  top    ECO, stopped     -          -         -          -         188    -                     route_14.rst
top_post_14e        tree     top    ECO, stopped     -          -         -          -         1      -                     route_14.rst
top_post_14f        b15bd81  top    ECO, stopped     -          -         -          -         -      -                     route_14.rst
slice_final_14d     abf8086  slice  GDS, views       -          -         -          -         -      -                     route_14.rst
top_final_14d       abf8086  top    GDS              -          -         -          -         -      -                     route_14.rst
slice_final_14e     1a6ef4c  slice  GDS, views       -          -         -          -         -      -                     route_14.rst
top_final_14e       1a6ef4c  top    GDS              -          -         -          -         -      -                     route_14.rst
top_eco_14e         1a6ef4c  top    ECO, GDS         -          -         -          -         6      -                     route_14.rst
top_post_14g        a63ac8e  top    ECO, partial     -0.483 ns  -5.24 ns  -0.037 ns  -         11     -                     route_14.rst
top_post_14h        tree     top    ECO, stopped     -          -         -          -         29     -                     route_14.rst
top_post_14i        a5292df  top    ECO, stopped     -          -         -          -         4      -                     route_14.rst
top_post_14j        tree     top    ECO, stopped     -          -         -          -         8      -                     route_14.rst
slice_final_15      19dec80  slice  GDS, views       -          -         -          -         -      -                     route_15.rst
top_final_15        19dec80  top    GDS              -2.827 ns  -31.1 ns  -0.062 ns  0         0      -                     route_15.rst
top_eco_15          19dec80  top    ECO, GDS         -0.144 ns  -0.83 ns  -0.034 ns  -         0      -                     route_15.rst
top_post_15a        1e1180b  top    ECO, partial     -0.091 ns  -0.09 ns  +0.051 ns  -         0      -                     route_15.rst
top_post_15b        205ceea  top    ECO, partial     +0.021 ns  0         +0.056 ns  -         0      -                     route_15.rst
top_signoff_15      205ceea  top    ECO, sign-off    +0.021 ns  0         +0.056 ns  -         0      989,750 um2 cells     route_15.rst
slice_final_16      8e4c5fd  slice  ECO, sign-off    +0.255 ns  0         +0.070 ns  0         0      745,484 um2 cells     route_16.rst
top_final_16        12a962c  top    GDS              -          -         -          0         0      -                     route_16.rst
top_eco_16          12a962c  top    ECO, GDS         -          -         -          -         0      -                     route_16.rst
slice_final_17a     22a66f5  slice  GDS, views       -          -         -          -         -      -                     route_17.rst
top_final_17a       22a66f5  top    GDS              -          -         -          -         0      -                     route_17.rst
slice_final_17b     1e940a7  slice  ECO, GDS         -          -         -          -         0      -                     route_17.rst
slice_final_17c     c8d7ca6  slice  ECO, GDS         +0.255 ns  0         +0.070 ns  -         0      745,484 um2 cells     route_17.rst
top_final_17c       c8d7ca6  top    GDS              -          -         -          0         0      -                     route_17.rst
top_eco_17c         c8d7ca6  top    ECO, GDS         -0.330 ns  -2.52 ns  -0.079 ns  -         0      -                     route_17.rst
top_post_17c        c8d7ca6  top    ECO, stopped     -          -         -          -         51     -                     route_17.rst
==================  =======  =====  ===============  =========  ========  =========  ========  =====  ====================  =======================
