..
   ---------------------------------------------------------------------------
   budget_record.rst
   Slice constraint set and flat slack per instance
   ---------------------------------------------------------------------------

########################################
Slice Budget Record (RTL f846b24)
########################################

========
1 Design
========

The slice partition paint_slice is hardened once and placed four times in
paint_gen, as u_slice0 to u_slice3. One constraint set serves all four
copies: the clock, the port budgets and the clock latency at the ports. Every
boundary path runs from a register of one level to a register of the other,
and each budget counts from the mean clock arrival at the slice registers.
The Paint Generator Specification (section 18.3) allows one revision of the
budgets after the first flat timing run. This record holds the set before
and after that revision and the worst slack of each instance in the flat
runs.

=================================
2 Constraint Set Before and After
=================================

The first set came with the slice constraints at 965c198 and gave each side
of every boundary path half of the 7.407 ns period. The one rebudget is
commit 45321b4, which changed the functional constraint set and the port
entries of the slice's sign-off configuration together. The shift mode set
was not changed, and its budgets stay at 10.0 ns for every port. The
rebudget came from scripts/run_rebudget.sh on the flat run of the repaired
top (flow runs, "Routed Top, Its Repair and the First Flat Timing", section
8). Each budget moved by half the difference between the slice's and the
top's worst share of the flat slack over the four copies at
slow_1p08V_125C and fast_1p32V_m40C.

The functional budgets of the two sets, as -max and -min delay in ns, are
given in the following table.

==================================  ======================  ================  ===============
Ports                               Kind                    Before (965c198)  After (45321b4)
==================================  ======================  ================  ===============
setup_* and deal_*                  input                   3.704 / 0.000     4.171 / -0.020
front_enable, back_enable           input, to clock gates   3.704 / 0.000     3.286 / -0.069
ramp_req_*                          output                  3.704 / 0.000     5.936 / -0.097
ramp_rsp_*                          input                   3.704 / 0.000     4.044 / -0.068
pix_*                               output                  3.704 / 0.000     5.226 / -0.188
paint_rst_n                         input                   3.704 / 0.000     4.289 / 0.273
scan_in*                            input                   3.704 / 0.000     3.699 / -0.022
scan_out*                           output                  3.704 / 0.000     4.444 / -0.250
==================================  ======================  ================  ===============

The sign-off configuration checks these budgets as port entries, each -max
rounded down to 10 ps. They are given in the following table.

==========================================  ===============  ===============
Entry (func), min / max bound, ns           Before           After
==========================================  ===============  ===============
setup_* and deal_*, input                   0.0 / 3.70       -0.020 / 4.17
ramp_rsp_*, input                           0.0 / 3.70       -0.068 / 4.04
ramp_req_*, output                          0.0 / 3.70       -0.097 / 5.93
pix_*, output                               0.0 / 3.70       -0.188 / 5.22
other inputs (enables, reset, scan)         0.0 / 3.70       0.273 / 3.28
other outputs (scan)                        0.0 / 3.70       0.0 / 4.44
==========================================  ===============  ===============

No later commit changed a budget of the slice. The only later change to the
set, 7ac04d9, rewrote a comment so that it cites the flow runs' record by
title.

===========================
3 Flat Slack per Instance
===========================

Each flat run (scripts/run_flat_timing.sh) times the assembled generator in
OpenSTA with each slice copy's parasitics, in func and shift at
slow_1p08V_125C and fast_1p32V_m40C. The runs made so far are listed in the
following table, with the databases they read.

========  ====================================================  ==========================  ====================
Run       Record                                                Top                         Slice and its set
========  ====================================================  ==========================  ====================
first     "Routed Top, Its Repair and the First Flat Timing",   routed, unrepaired          slice_final_4, first
          section 6 (build/checks/flat_timing_base)             (top_final_4, ea74f23)      set
repaired  "Routed Top, Its Repair and the First Flat Timing",   repaired (top_eco_4,        slice_final_4, first
          section 8                                             89ec4e2)                    set
5b        "Repair on Sign-off Parasitics, Slice and Top",       repaired on scaled          slice_eco_5,
          section 6                                             parasitics (top_eco_5b,     rebudgeted set
                                                                5b4c55c)
6b        "Top Closure on the Registered Span Port", section    registered span port,       slice_eco_5,
          6 (make check-flat-timing, build/checks/flat_timing)  repaired (top_eco_6b,       rebudgeted set
                                                                f1862ec)
final     "Delay-Cell Trim, Repair on Extracted Wires, Clean    clean make signoff at       clean make signoff
          Make Signoff", section 5 (make check-flat-timing in   0957107 (its eco variant)   at 0957107,
          the clean make signoff)                                                           rebudgeted set
post_17   "Antenna Faults of the Last Repair's New Routes",     last repair with antenna    clean make signoff
          section 5 (scripts/run_flat_timing.sh on sign-off's   passes, by hand on the      at 5885729,
          parasitics)                                           clean run at 5885729        rebudgeted set
                                                                (eco_post_17, 62d94c6)
========  ====================================================  ==========================  ====================

The worst functional slack of each instance over both corners is given in
the following table, with the corner at which it falls. Shift mode gives
the same hold figures in the first two runs and figures within 0.001 ns of
them in the later ones. The rebudget was made from the repaired run.

========  ========  ==========  ======  =========  ======
Run       Instance  Setup, ns   Corner  Hold, ns   Corner
========  ========  ==========  ======  =========  ======
first     u_slice0  +0.301      slow    -0.280     fast
first     u_slice1  +0.301      slow    -0.061     fast
first     u_slice2  +0.301      slow    -0.282     fast
first     u_slice3  +0.301      slow    -0.034     fast
first     top       -3.254      slow    -1.646     slow
repaired  u_slice0  +0.301      slow    +0.023     fast
repaired  u_slice1  +0.301      slow    +0.023     fast
repaired  u_slice2  +0.301      slow    +0.023     fast
repaired  u_slice3  +0.301      slow    +0.023     fast
repaired  top       -0.879      slow    -0.014     fast
5b        u_slice0  +0.009      slow    +0.056     fast
5b        u_slice1  +0.009      slow    +0.056     fast
5b        u_slice2  +0.009      slow    +0.056     fast
5b        u_slice3  +0.009      slow    +0.056     fast
5b        top       -1.030      slow    -0.107     fast
6b        u_slice0  +0.009      slow    +0.056     fast
6b        u_slice1  +0.009      slow    +0.056     fast
6b        u_slice2  +0.009      slow    +0.056     fast
6b        u_slice3  +0.009      slow    +0.056     fast
6b        top       -0.359      slow    -0.018     slow
final     u_slice0  +0.009      slow    +0.056     fast
final     u_slice1  +0.009      slow    +0.056     fast
final     u_slice2  +0.009      slow    +0.056     fast
final     u_slice3  +0.009      slow    +0.056     fast
final     top       -0.0001     slow    +0.009     fast
post_17   u_slice0  +0.009      slow    +0.056     fast
post_17   u_slice1  +0.009      slow    +0.056     fast
post_17   u_slice2  +0.009      slow    +0.056     fast
post_17   u_slice3  +0.009      slow    +0.056     fast
post_17   top       +0.0065     slow    +0.057     fast
========  ========  ==========  ======  =========  ======

In the first run every slice miss was a hold miss on a path out of the slice
into the color collector, whose gated clock branches arrived late on the
unrepaired top. In the 5b, 6b and final runs every slice copy and every
boundary path passes (boundary setup at least +0.539 ns in 5b, +0.186 ns in
6b and +1.122 ns in the final run, boundary hold at least +0.126 ns at fast
in the final run), and the misses lie inside the top. In the final run the
top's one miss is setup -0.0001 ns (-0.000087 ns at sign-off) from the
paint reset's register into a ramp pair. In the 5b run the top's hold endpoint
span_data[13] to u_span_ctrl/span_y[1] read -0.107 ns where sign-off read
-0.007 ns, because the flat run took the mean register arrival, from which
the port budgets count, over the slices' registers too. The 6b and final
runs take it over the top's own registers, as sign-off does, and read the
top's figures as sign-off reads them. The post_17 run, on the last repair
with its antenna passes (built by hand, not by a make signoff), is the
first in which every instance and every boundary path passes in both modes
at both corners (boundary setup at least +1.230 ns, boundary hold at least
+0.103 ns); it stays a run by hand until a make signoff repeats it.
