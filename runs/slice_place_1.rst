..
   ---------------------------------------------------------------------------
   slice_place_1.rst
   Slice placement, the reciprocal's first stage
   ---------------------------------------------------------------------------

#########################################
Slice Placement: Reciprocal's First Stage
#########################################

1 Runs
======

Both runs took the slice from synthesis through scan replacement, floorplan,
power grid, pin placement, global and detailed placement and repair_design,
with the committed flow (make slice-place, flow/slice/config.mk). Timing was
read by flow/slice/report_timing.tcl at slow_1p08V_125C with placement
parasitics, an ideal clock and the sign-off functional constraints (5% OCV,
0.223 ns setup uncertainty). Hold was read at fast_1p32V_m40C.

The bar for this stage is a placed WNS no worse than -0.37 ns, 5% of the
7.407 ns period.

2 First Placement
=================

The placement of the revision 2 slice at commit d09d159 missed the bar.

=====================  =========
Figure                 Value
=====================  =========
Setup WNS, slow        -0.423 ns
Setup TNS, slow        -2.96 ns
Failing endpoints      9
Hold WNS, fast         +0.019 ns
Cell area              665,400 um2
Utilization            58.1%
=====================  =========

All nine failing endpoints were the seed register of the perspective's
reciprocal (u_perspective/u_recip/seed_1). The path started at
u_stepper/out_divisor, one flop that drove about 0.29 pF of leading-zero
tree and shifter (1.24 ns clock to output), and then ran through the
leading-zero count, the 64-bit normalizing shift and the six levels of the
seed table in one stage: about 5.8 ns of logic.

3 Fix
=====

The reciprocal registers the leading-zero count and a copy of its input, and
the shift and seed lookup run in the next stage (commit 0bebf04). The
reciprocal grows from 3 to 4 stages and the front section from 22 to 23; the
top's admission constants follow the package. The slice grows by 132 logic
cells to 42,754. A split inside the stepper was rejected, because the
stepper's own divisor stage had only 0.53 ns of placed slack.

4 Second Placement
==================

The placement at commit 6f25fbe meets the bar.

=====================  =========  =========
Figure                 Before     After
=====================  =========  =========
Setup WNS, slow        -0.423 ns  +0.054 ns
Setup TNS, slow        -2.96 ns   0.000 ns
Failing endpoints      9          0
Hold WNS, fast         +0.019 ns  +0.019 ns
Utilization            58.1%      59.0%
=====================  =========  =========

The worst path is now the first stage of the square root, from the
discriminant register to the root's third node::

   Startpoint: u_sweep/discriminant_3[0]$_SDFF_PN0_
   Endpoint: u_sweep/u_isqrt/node[3].rem[1]$_DFF_P_
        6.736   data arrival time
        6.790   data required time
        0.054   slack (MET)

The next paths are the interpolator's products (+0.084 to +0.133 ns). The
project's floorplan and scan check passed all 12 items on this database:
the die is 914.40 x 1273.86 um (aspect 1.393), 356 signal pins lie on the
east edge on Metal3, no signal net is above Metal4, all 30 clock gates have
SCE on scan_en, and 4,307 flops form 4 chains of 1,076 and 1,077.

The picture runs/slice_placed.png shows this placement with cells coloured by
unit.

5 Not Checked
=============

This run stops at placement. The clock tree, routing and sign-off of this
slice are outside it. An earlier run of the flow on the 3-stage reciprocal
reached +0.199 ns after the clock tree and +0.002 ns after repair at global
route, with no global-route overflow (Metal2 70.6%, Metal3 31.3%, Metal4
23.4% of the adjusted capacity).
