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
