..
   ---------------------------------------------------------------------------
   slice_signoff_2.rst
   Slice sign-off after the scan port buffers
   ---------------------------------------------------------------------------

####################################
Slice Sign-Off: Scan Port Buffers
####################################

1 Cause and Fix
===============

The first whole run (slice_signoff_1.rst) failed electrical on three scan
ports that met logic with no buffer. The flow's buffer_ports runs ahead of
global placement, when scan_in is still unread and scan_out tied low, so it
skips all eight scan ports, and the chains that scan_stitch.tcl stitches
after placement met their ports directly. Five of them had a buffer by chance
(hold and long-wire buffers); scan_in[0], scan_out[2] and scan_out[3] had none.
Commit 30148f2 puts an sg13g2_buf_1 at each scan pin in the stitch.

2 Run
=====

The slice was rebuilt to GDS by the committed flow of 30148f2 (make
slice-final, four threads, 2,390 s, of which 1,498 s in detailed route) and
judged with the port_buffers row removed from signoff/pending::

   signoff run signoff/paint_slice.toml -j 4 --record

The verdict was SIGNOFF PASS, with 27 checks passed (frozen, macros, rebuilt,
levels, goals, faults and record had nothing to judge). runs/signoff.csv holds
its figures. The bench and mutant checks ran on the RTL of f846b24, the RTL
freeze.

==============================  ===================  ===================
Figure                          First run (a3d580d)  This run (30148f2)
==============================  ===================  ===================
Ports without a buffer          3                    0
Setup slack, slow, func         +0.383 ns            +0.301 ns
Hold slack, fast                +0.017 ns            +0.023 ns
Cell area                       740,633 um2          741,520 um2
Power (typical, workload)       27.45 mW             27.43 mW
Detailed-route violations       0                    0
==============================  ===================  ===================

The views for the top (LEF and one Liberty view a corner, each written in an
OpenROAD session of its own, and the GDS) were written again from this
database with make slice-views SLICE_VIEW_SOURCE=6_final. The slice's
insertion delay in them is 2.381 ns slow, 1.546 ns typical and 1.091 ns fast.
