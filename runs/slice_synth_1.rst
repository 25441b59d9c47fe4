..
   ---------------------------------------------------------------------------
   slice_synth_1.rst
   First slice synthesis and the lean arithmetic
   ---------------------------------------------------------------------------

###################################
Slice Synthesis: First RTL and Lean
###################################

1 Runs
======

Both runs used the project's synthesis script (flow/scripts/synth.tcl through
flow/slice/config.mk: hierarchy kept, Booth multipliers, ABC area script at
slow_1p08V_125C, inferred clock gates on sg13g2_slgcp_1). Counts leave out the
ABC buffers and ties, as the size check does.

2 First RTL
===========

The first complete slice, with the per-pixel function of definition revision 1
(24-bit coordinates, general dot product, multiplies by a and 1/a, a 24-bit
reciprocal), synthesized to the counts below.

============================  ===========  =====  ===========
Unit                          Logic cells  Flops  Area (um2)
============================  ===========  =====  ===========
slice_sweep, own logic        39,798       1,489  447,700
sweep's recip, isqrt, atan    16,646       1,330  199,300
slice_perspective, own logic  14,710       775    167,600
perspective's recip           7,717        271    79,400
interp                        6,661        207    66,900
stepper                       3,324        532    50,700
ramp port, contexts, rest     1,519        979    53,300
Slice                         90,375       5,583  1,065,000
============================  ===========  =====  ===========

Without Booth mapping the slice had 97,564 logic cells. The synthesis bar of
the size check is 1.5 times the specification's 34,000 cells, so 51,000, and
the slice was 77% over it. At 58% utilization the slice would have needed
1197.60 x 1670.76 um, against the plan's 756 x 1070 um.

3 Cause
=======

The kit has no adder cell, so every full adder of a partial-product array maps
to several gates. The first slice came out at about 7 to 10 logic cells per
partial-product bit, and the sweep alone held about 5,500 partial-product bits.
The plan's 17,000 cells per slice could not hold the function at those widths.

4 Fix
=====

The per-pixel function was narrowed to what a 256-entry ramp with an 8-bit
fraction needs (definition revision 2, in the specification's section on the
per-pixel function). Software now folds rotation and scale into the paint
transform, so that the sweep needs no general dot product and no multiply by a
or 1/a. The reciprocal became 16 bits with a 64-entry seed. The RTL then
registers every product in carry-save form, uses squarer rows for u*u, v*v
and b*b, and Brent-Kung adders where a stage has slack.

============================  ===========  =====
Unit (revision 2)             Logic cells  Flops
============================  ===========  =====
sweep, own logic              13,862       767
square root                   5,061        1,000
sweep's reciprocal and seed   2,068        80
conical angle and table       1,352        102
perspective, own logic        6,479        516
perspective's reciprocal      2,230        80
Slice                         42,622       4,263
============================  ===========  =====

The slice passes the synthesis bar by 16% and its front section fell from 36
to 22 stages. The slice floorplan was re-derived from this synthesis: 664,900
um2 after scan replacement at 58% and 1:1.40 gives a die of 914.40 x 1273.86
um. The specification's planned slice size was corrected to about 43,000
cells.

5 Not Checked
=============

The counts are from synthesis only. The timing of each stage was checked with
OpenSTA on the synthesized slice (ideal clocks, no wires, slow corner, 5%
derate): the worst stage, in the square root, had 2.03 ns of slack.
