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
placed (place rows) or clock-tree (clock tree rows) database.
A dash marks a figure that the run did not produce.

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
==================  =======  =====  ===============  =========  ========  =========  ========  =====  ====================  =======================
