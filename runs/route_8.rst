..
   ---------------------------------------------------------------------------
   route_8.rst
   Clean make signoff at 0a66740 and the repair eco_6f
   ---------------------------------------------------------------------------

################################################
Clean Make Signoff at 0a66740 and Repair eco_6f
################################################

1 Why
=====

The machine was new and its build folder empty, so nothing from the runs
of route_7.rst was left to read. One ``make signoff`` from a clean checkout
of 0a66740 was started first, since it is the only run that can sign both
levels off and 41d4f3c's repair had never been through it. The repair's two
remaining misses on eco_6e, setup through in-line delay cells and one
antenna net (route_7.rst, section 6), were worked on beside it, on a copy of
the clean run's routed top.

2 Make Signoff from a Clean Checkout (0a66740)
==============================================

A fresh clone of 0a66740 in /work/clean, its build/ a link to an empty
folder, ran ``make signoff`` (flow steps and sign-off runs at 8 cores) from
19:02 to 00:13 UTC, 5 h 11 min, longer than the 4 h 15 min of route_7.rst
because the repair and other runs shared the machine. Its step table:

.. code-block:: text

   PASS  slice-synth              37 s
   PASS  slice-floorplan          19 s
   PASS  slice-place             252 s
   PASS  slice-cts                67 s
   PASS  slice-grt               178 s
   PASS  slice-route             793 s
   PASS  slice-final             170 s
   PASS  slice-eco               847 s
   PASS  slice-views              49 s
   PASS  slice-check               2 s
   PASS  top-final              4161 s
   PASS  top-check                 3 s
   PASS  top-eco                7160 s
   PASS  top-views                84 s
   PASS  signoff-slice          1244 s
   FAIL  signoff-top            2879 s
   PASS  check-xprop               3 s
   PASS  check-ramp-latency        8 s
   PASS  check-scan-shift         52 s
   PASS  check-idle-power        139 s
   FAIL  check-flat-timing       195 s
   PASS  check-ir-split          332 s

   20 passed, 2 failed

The slice signed off again with 29 checks passed, setup +0.009 ns and hold
+0.039 ns. The top's sign-off step failed on its verdict, as the step now
reads it:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 60 s
         fail nets: 1 nets break an antenna rule: u_ramp_xbar/_039_ on Metal2 at
         u_ramp_xbar/u_access/acc_rdata[45]$_DFFE_PP_/D (ratio 390.99, at most 200.00)
   OPEN  slack        35 of 36 items passed, 113 s
         fail setup/func/slow_1p08V_125C: -0.14382 ns (at least 0), .../g_bank[1].u_bank/bank_data[31]$_DFFE_PP_/Q
         to u_ramp_xbar/u_access/acc_rdata[31]$_DFFE_PP_/D; 1 of 13742 endpoints miss
   SIGNOFF OPEN paint_gen (not signed off): 28 passed; open: antenna, slack, record; not applicable: frozen, rebuilt, faults

Every other check of the top passed, DRC and LVS among them, with hold
+0.019 ns at the fast corner. These are eco_6e's figures to the picosecond
and its antenna net, built this time at 8 cores where eco_6e ran at 6: the
flow and the repair repeat. The project's checks gave idle power 14.80% of
the busy floor (9.04% of busy), the IR split at top 0.535% and 0.233% worst
and 0.235% and 0.193% summed at the feeds, scan shift through every chain,
ramp read latency 6 on every slice and a clean four-state run. Flat timing
failed on the top's own setup alone, -0.144 ns as sign-off reads it; every
slice copy and boundary path passed in both modes at both corners. The bench
gave 3.577 pixels per cycle and a worst span latency of 53 cycles
(bench_max_span_latency_cycles).

3 Release Run of the Slice
==========================

On the clean run's slice databases, once its slice steps had ended,
``signoff run signoff/paint_slice.toml --release -j 4 --out
build/signoff/paint_slice_release`` in the same clone gave SIGNOFF PASS with
29 checks passed, setup +0.009 ns and hold +0.039 ns, the figures of
route_7.rst to the picosecond:

.. code-block:: text

   figures: ... setup_slack_ns=0.009101 hold_slack_ns=0.038679 timed_endpoints=17503 ...
   SIGNOFF PASS paint_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

4 Repair eco_6f (7e7bee5)
=========================

The clean run's routed top was copied into build/paint_gen as the base
variant, and ``make top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco_6f
TOP_CORES=6`` ran on it with two changes to the repair (7e7bee5; the run
started on the same code before the commit's comment edits):

- A delay cell (dlygate4sd3_1 or dlygate4sd2_1) whose setup slack on the
  repair's timer is under the setup margin is sized down one step at a time
  while the hold slack through it keeps the hold margin, up to four rounds.
  eco_6e's last setup path ran through four dlygate4sd3_1 of the flow's hold
  repair, and no stage sized or moved an in-line delay cell.
- Antenna rounds after the second call repair_antennas with
  -allow_congestion, so that jumpers may go into congested gcells: eco_6e's
  last net kept its violation through three rounds of the default repair.

The structural fixes came out exactly as on eco_6e (109 port delay buffers,
64 SRAM output buffers, 29 sink buffers, 30 loads moved ahead of the flow's
delay cells and 3 ahead of the repair's own, 5 fanout buffers), which shows
that the clean run's routed top is the same as the base of eco_6e. The new
step sized down one cell only (hold27816): on the repair's timer, the delay
cells of the remaining path did not stand within the setup margin. The
antenna rounds left 154, 10, 1 and 0 nets; the round that cleared the last
net was the first with -allow_congestion, but it inserted a diode, so this
run does not show which of the two options cleared it.

Sign-off's timing subset on eco_6f (``signoff run signoff/paint_gen.toml
--only parasitics,slack,electrical,clocks,antenna -j 6 -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/eco_6f --out
build/signoff/top_6f_timing``) passed electrical and clocks at every
corner, hold at every corner (worst +0.024 ns) and the antenna rule (the
check failed only on its pending row, which the commit of this record
removes), and left one setup miss, on the endpoint of eco_6e:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.028344 ns (at least 0), u_ramp_xbar/g_pair[0].u_pair/g_bank[1].u_bank/bank_data[31]$_DFFE_PP_/Q
     to u_ramp_xbar/u_access/acc_rdata[31]$_DFFE_PP_/D; 1 of 13742 endpoints miss, by 0.02834 ns in all

The path, read from the slow corner's setup report:

.. code-block:: text

     5  319.7749  1.0206  1.0515   7.3723 ^ .../g_bank[1].u_bank/bank_data[31]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     2  228.6622  0.2076  0.6603   8.0326 ^ u_ramp_xbar/wire31477/X (sg13g2_buf_8)
     1    6.1392  0.0736  0.6203   9.3340 ^ u_ramp_xbar/g_lane[3].u_return/hold27923/X (sg13g2_dlygate4sd3_1)
     1    4.8000  0.0669  0.6335  10.0392 v u_ramp_xbar/g_lane[3].u_return/hold27924/X (sg13g2_dlygate4sd3_1)
     1    3.2608  0.0583  0.6348  10.7856 ^ u_ramp_xbar/hold27925/X (sg13g2_dlygate4sd3_1)
     1   96.8565  0.6146  0.5311  11.3167 ^ u_ramp_xbar/place23194/X (sg13g2_buf_1)
     1   32.7812  0.2290  0.7871  12.4955 ^ hold27926/X (sg13g2_dlygate4sd3_1)
                                  12.7748   data arrival time
                                  12.7465   data required time

The launch clock reaches the bank register at 6.32 ns through eleven of the
tree's delay buffers and the bank's gate, and the capture register at 13.13
ns (5.73 ns after the edge). Three causes add up: the bank register drives
320 fF of wire at 1.02 ns of slew, the four delay cells of the flow's hold
repair give 2.68 ns, and a buf_1 drives 97 fF. The repair's timer, which
reads every net that the repair changed from placement, kept this path
outside its 0.35 ns setup margin, so neither the sizing step nor the new
delay-cell step touched it. A second repair round on eco_6f's own routed
database, whose nets are then all extracted, is the next step; it takes
about two hours with its detailed route and could not end inside this
session.

5 Whole Sign-off and Project Checks of eco_6f
=============================================

``signoff run signoff/paint_gen.toml -j 6 -D
results=build/paint_gen/results/ihp-sg13g2/paint_gen/eco_6f --out
build/signoff/top_6f`` started at 22:48. At about 23:27, with the clean
run's top sign-off and a CI run beside it, the kernel's out-of-memory killer
stopped its main process (``Out of memory: Killed process 20140 (python3)
... anon-rss:6791612kB``, in the kernel log). By then 26 checks had
reported: lock, design, size, placement, structure, antenna, bench,
crossings, equiv, parasitics, electrical, corners, grid, coverage, clocks,
exceptions, constrained, sdc, routing, power, macros, gatesim, rtl and ir
passed, slack was open (the setup miss above), and LVS stopped with an
error because build/signoff held no sign-off run of paint_slice on that
machine copy:

.. code-block:: text

   ERROR lvs          12 of 13 items passed, 1191 s
         error inside/paint_slice: nothing shows that this macro is clean: give its SPICE as netlist,
         or give its gds and sign that off first

With the clean run's slice sign-off folder copied into build/signoff,
``signoff run signoff/paint_gen.toml --only lvs,levels -j 4 -D
results=.../eco_6f --out build/signoff/top_6f_lvs`` passed both. DRC,
mutants, goals and record never reported, and there was no time left in the
session to run DRC again (48 minutes in the clean run), so eco_6f's DRC is
unchecked. Its routing check (the router's own DRC) and the antenna check
pass. The mutants check is of the RTL, which is the clean run's, where it
passed.

The project's checks on eco_6f, with the clean run's slice databases and
the sign-off parasitics of build/signoff/top_6f and of the slice's release
run:

======================  ======================================================================
Check                   Result
======================  ======================================================================
scan shift              PASS, every chain (``scripts/run_scan_shift.sh --out build/checks/scan_shift_6f``)
idle power              PASS, 14.80% of the busy floor (9.04% of busy), limit 15%
IR split                PASS, top 0.544% (VDD) and 0.233% (VSS) worst, slice 0.163% and 0.112%,
                        summed at the feeds 0.235% and 0.193%
flat timing             FAIL on the top's own setup, -0.028 ns on the same endpoint as sign-off;
                        every slice copy setup +0.009 ns and hold +0.056 ns, the top's hold
                        +0.024 ns, boundary paths setup at least +1.220 ns (u_slice2's req_valid
                        into u_span_ctrl/req_taken) and hold at least +0.094 ns (u_slice1's
                        req_entry0[1] into a lane queue, fast); shift mode passes everywhere
======================  ======================================================================

The comparison with eco_6e and the clean runs:

======================  =====================================  =====================================  ===============================
Check                   eco_6f (7e7bee5)                       clean make signoff (0a66740)           eco_6e (41d4f3c, earlier
                                                                                                      machine)
======================  =====================================  =====================================  ===============================
setup, slow             -0.028 ns, 1 endpoint                  -0.144 ns, 1 endpoint                  -0.144 ns, 1 endpoint
hold, every corner      passes (worst +0.024 ns, fast)         passes (worst +0.019 ns, fast)         passes (worst +0.018 ns)
electrical, clocks      pass at every corner                   pass at every corner                   pass at every corner
antenna                 passes                                 1 net, ratio 391 against 200           1 net, ratio 391 against 200
DRC                     not reported (run stopped)             passes                                 passes
LVS, routing, IR        pass                                   pass                                   pass
idle power              14.80%                                 14.80%                                 14.80%
flat timing             FAIL, top setup -0.028 ns              FAIL, top setup -0.144 ns              FAIL, top setup -0.144 ns
verdict                 none (run stopped, see text)           SIGNOFF OPEN, 28 passed                SIGNOFF FAIL, 26 passed
======================  =====================================  =====================================  ===============================

6 Mutant Survivors
==================

The three survivors that the pending row argues were worked through again
at 0a66740. The bench was run by hand under Verilator on mutated copies of
the RTL (Icarus cannot build the bench), with logs of the ports; none of
this is committed. The arbiter's held_after_now with back_now stuck at 0
first activates with color_ready random in every cycle, and then delays a
ramp read by one cycle and color_valid and span_ready with it, which the
specification leaves free while color_ready is low or has just been low.
acc_write stuck at 0 changes ahb_hrdata only where the interface leaves it
undefined, and all 4,678 OKAY reads of four bench runs returned the same
data; a formal proof across both clock domains found a counterexample with
free clocks that was not traced and did not end with fixed clocks, so it
proves nothing. u_slice3.setup_valid_q never reset writes one stale context
word that the next miss overwrites before any pixel reads it. No new bench
check came of this, since each difference lies where the specification
sets no value; the arguments stand in the pending row. ``signoff run
signoff/paint_gen.toml --only lock,design,bench,coverage,mutants -j 3`` at
0a66740 passed mutants with 28 of 30 and 16 of 20.

7 Not Done
==========

- eco_6f's DRC. ``signoff run signoff/paint_gen.toml --only drc,goals -j 14
  -D results=.../eco_6f --out build/signoff/top_6f_drc`` was started at
  00:14 and stopped unfinished at 00:45, for the end of the session.
- A ``make signoff`` at 7e7bee5, which would carry eco_6f into the record.
- The top's release run on the clean run's databases (its bars fail on any
  open item, and the run would not have ended inside the session).
- ``make handoff`` on eco_6f; the hand-off views were last built on eco_6e on
  the earlier machine.
- A second repair round on eco_6f for its last setup path (section 4).

8 Continuous Integration
========================

``env HOME=$(mktemp -d) CI=true bash .ci/run`` in a fresh clone of 52b0207
passed with 22 passed and 0 failed.
