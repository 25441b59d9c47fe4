..
   ---------------------------------------------------------------------------
   slice_signoff_1.rst
   First whole sign-off run of the routed slice
   ---------------------------------------------------------------------------

####################################
Slice Sign-Off: First Whole Run
####################################

1 Run
=====

The slice was built by the committed flow from synthesis to GDS (make
slice-final) on commit a3d580d, whose slice RTL is the same as that of
b4b279b, and then judged by the machine's sign-off command::

   signoff run signoff/paint_slice.toml -j 4

The flow's own final report read setup WNS +0.434 ns at the slow corner, and
detailed routing finished with no violation and no antenna violation.

2 Verdict
=========

The command's verdict was SIGNOFF FAIL, with 26 checks passed and two failed.
Its lines for the two failures were::

   FAIL  electrical   18 of 19 items passed, 358 s
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         scan_out[2], scan_out[3], scan_in[0]
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for paint_slice: run once with
         --record, and commit it

Every other check passed: lock, design, size, structure, placement, equiv,
antenna, crossings, parasitics, corners, slack (36 items, both modes, three
corners), bench, clocks, constrained, exceptions, sdc, routing, grid, power,
coverage, rtl, lvs, gatesim, drc, ir and mutants. Levels, goals, faults,
macros, frozen and rebuilt had nothing to judge.

3 Figures
=========

The main figures of the run are listed below.

=============================  ===================
Figure                         Value
=============================  ===================
Logic cells (synthesis)        42,754
Placed cells                   52,099
Utilization                    64.6%
Setup slack, func, slow        +0.383 ns
Hold slack, func, fast         +0.017 ns
Hold slack, shift, fast        +0.017 ns
Wire length                    1.63 m
Power, workload                27.45 mW
Static drop                    0.09% (1.0 mV)
=============================  ===================

The drop was computed with the supplies fed over the slice's own Metal5 pin
shapes, as the slice is fed at its pins by the top. It is not the share of
the 3% that the slice takes when fed where the top's straps cross its pins.

4 Notes of the Command
======================

The rtl check rested 15 of 13,048 compare points (bits of the conical angle
register) on 20,000 random cycles instead of a proof. The equiv and rtl checks
compared the slice with scan_en held at 0 and did not compare scan_out. DRC
did not check density. Power leaves out glitch power.

5 Follow-Up
===========

The port buffer miss stands in signoff/pending; its cause in the flow is not
diagnosed yet. A second whole run on the same database with --record wrote
18 figures to runs/signoff.csv and repeated the verdict: 26 checks passed and
electrical failed on the same three ports.
