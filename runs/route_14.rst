..
   ---------------------------------------------------------------------------
   route_14.rst
   Clean make signoff of the mended admission and scan enable timing
   ---------------------------------------------------------------------------

##################################################
Clean Make Signoff of the Mended Admission
##################################################

1 Why
=====

The span admission was mended at 897b611 (admission_1.rst), which changes
the top's RTL, and sign-off's shift mode now leaves scan_en free at both
levels, with the top's flow constraints timing its fabric_clk branch too
(5285059, scan_enable_1.rst). Both change the laid-out top, so both levels
are rebuilt and signed off again by one ``make signoff`` from a clean clone
of 6907c47 (build folder empty, SIGNOFF_CORES 8, nice 5), started at 23:03
UTC on 2026-12-25 on a machine of the same kind as before with the same
tools. The flat timing change of 3dac2b6 came after the clone and runs on
the clone's databases afterwards.

2 Steps
=======

The steps so far, from the run's own table:

::

   PASS  slice-synth               44 s
   PASS  slice-floorplan           22 s
   PASS  slice-place              296 s
   PASS  slice-cts                 69 s
   PASS  slice-grt                205 s
   PASS  slice-route              952 s
   PASS  slice-final              178 s

The slice's RTL and flow constraints are unchanged but for a comment, and a
slice rebuilt from 6ef84c0 on this machine gave the same base 6_1_fill.odb
and eco 6_final.odb, byte for byte, as the clean run at 5885729
(9c4c695f... and f2d2b2f7...). The slice steps take about a third of their
time on the earlier machine (slice-route 952 s against 2,510 s).
