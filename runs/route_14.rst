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
are rebuilt and signed off again by ``make signoff`` from a clean clone
(build folder empty, SIGNOFF_CORES 8, nice 5) on a machine of the same kind
as before with the same tools.

2 First Run, 6907c47
====================

Started at 23:03 UTC on 2026-12-25. Its slice steps passed:

::

   PASS  slice-synth               44 s
   PASS  slice-floorplan           22 s
   PASS  slice-place              296 s
   PASS  slice-cts                 69 s
   PASS  slice-grt                205 s
   PASS  slice-route              952 s
   PASS  slice-final              178 s
   PASS  slice-eco                860 s
   PASS  slice-views               49 s
   PASS  slice-check                2 s

Its slice is byte for byte that of the clean run at 5885729, as the slice's
RTL and flow constraints are unchanged but for a comment:

=================================================  ================================
File                                               md5
=================================================  ================================
paint_slice/base/6_1_fill.odb                      9c4c695f4ff1527e51eaba7daf9e6c97
paint_slice/eco/6_final.odb                        f2d2b2f7d9c8ae01a2e2dc553f9ee6e1
views/paint_slice.lef                              77eea37e00a33684d79c225a39e96675
views/paint_slice_slow.lib                         bf8ef399986fb416e156fea202056f96
views/paint_slice_typ.lib                          321740972cf3ce7685d0d2a4fc875807
views/paint_slice_fast.lib                         1a05afef098bfe359d2fdf512e1a7194
=================================================  ================================

The slice steps take about a third of their time on the earlier machine
(slice-route 952 s against 2,510 s).

In top-final, the top's clock-tree stage left setup at -5.58 ns
(``make top-timing TOP_STAGE=4_cts`` on the run's database) and the global
route's repair at -5.08 ns, 13 endpoints, all at u_span_ctrl/peek_ok_q, the
new admission path (admission_1.rst, section 5). The run was stopped there
at 00:14 UTC, since no later repair closes 5 ns.

3 Second Run, e8f908a
=====================

The path was shortened at e8f908a, and a new run from a clean clone of
e8f908a started at 00:16 UTC on 2026-12-26.
