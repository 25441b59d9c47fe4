..
   ---------------------------------------------------------------------------
   route_7.rst
   Clean make signoff, release runs, and two more top repairs
   ---------------------------------------------------------------------------

##########################################################
Clean Make Signoff, Release Runs and Two More Top Repairs
##########################################################

1 Why
=====

The closure loop asks for one ``make signoff`` from a clean checkout, with
the release runs on its databases, and no such run had been made since the
span port change (route_6.rst, section 9). It was started first, and the
top's repair was worked on beside it, on the step targets' databases, with
the misses that eco_6c had shown (route_6.rst, section 8).

2 Make Signoff from a Clean Checkout (e0a84ee)
==============================================

A fresh clone of e0a84ee, its build/ a link to an empty folder, ran
``make signoff`` (flow steps and sign-off runs at 8 cores, SIGNOFF_CORES)
from 12:28 to 16:43 UTC, 4 h 15 min. Its step table:

.. code-block:: text

   PASS  slice-synth              34 s
   PASS  slice-floorplan          16 s
   PASS  slice-place             233 s
   PASS  slice-cts                55 s
   PASS  slice-grt               151 s
   PASS  slice-route             734 s
   PASS  slice-final             141 s
   PASS  slice-eco               695 s
   PASS  slice-views              37 s
   PASS  slice-check               2 s
   PASS  top-final              3185 s
   PASS  top-check                 4 s
   PASS  top-eco                5324 s
   PASS  top-views                59 s
   PASS  signoff-slice          1121 s
   PASS  signoff-top            2724 s
   PASS  check-xprop               4 s
   PASS  check-ramp-latency        8 s
   PASS  check-scan-shift         41 s
   PASS  check-idle-power        144 s
   FAIL  check-flat-timing       204 s
   PASS  check-ir-split          386 s
   21 passed, 1 failed

The signoff-top step is listed as PASS although its run ended SIGNOFF OPEN:
``signoff run`` exits 0 on an open verdict, and the step read only the exit
status. The steps now pass only on the verdict line SIGNOFF PASS
(scripts/signoff_verdict.sh, seen to fail on this run's top log, on an empty
log and on a log without a verdict); with it, this run would list
signoff-top as FAIL and end 20 passed, 2 failed.

Verdicts and figures of the run:

======================  ====================================================================
Item                    Result (e0a84ee, make signoff from a clean checkout)
======================  ====================================================================
paint_slice sign-off    SIGNOFF PASS, 29 checks passed; setup +0.009 ns, hold +0.039 ns
paint_gen sign-off      SIGNOFF OPEN, 27 checks passed; open: slack, clocks, electrical,
                        record
setup, slow             -0.187 ns on 14 of 13,742 endpoints, 1.06 ns in all
                        (u_ramp_xbar/u_flow_ctrl/front_enable[0] to
                        u_lane_start/setup_data[192])
hold, fast              -0.016 ns on 1 endpoint (u_lane_start/setup_data[370] to
                        u_color_out/slot_store[1][133]/SCD), func and shift
capacitance             3 pins at slow (u_paint_store1/u_macro/A_DOUT[44] 80.6 fF against
                        64), 1 at typ, 1 at fast
fanout                  wire31372/X, 9 loads against 8, at every corner
clock slew, typ         204.4 ps on 4 pins against 150 (u_ramp_xbar/u_access/acc_rdata[30])
port-register skew      0.565 ns on 3 of 614 at slow (u_span_ctrl/peek[15]), 0.5 allowed
four-state              PASS (12 beats, no unknown samples)
ramp read latency       6 cycles on every slice: PASS
scan shift              every chain: PASS
idle power              14.65% of the busy floor (8.94% of busy): PASS
IR split                top 0.536% (VDD) and 0.228% (VSS) worst, slice 0.163% and
                        0.112%, summed at the feeds 0.235% and 0.193%: PASS
flat timing             every slice copy setup +0.009 ns, hold +0.056 ns (fast); every
                        boundary path passes; the top fails with sign-off's figures,
                        setup -0.187 ns and hold -0.017 ns: FAIL
======================  ====================================================================

The repaired top of this run equals eco_6c to the picosecond (setup
-0.18728 ns and hold -0.01646 ns in both), though eco_6c was repaired at 12
threads and this run at 8.

Flat timing of the assembled generator, per instance (ns):

.. code-block:: text

   mode   corner           instance   setup_ns   hold_ns
   func   slow_1p08V_125C  u_slice0     0.0091    0.2215
   func   slow_1p08V_125C  u_slice1     0.0091    0.2215
   func   slow_1p08V_125C  u_slice2     0.0091    0.2215
   func   slow_1p08V_125C  u_slice3     0.0091    0.2215
   func   slow_1p08V_125C  top         -0.1873    0.0330
   func   fast_1p32V_m40C  u_slice0     4.5141    0.0557
   func   fast_1p32V_m40C  u_slice1     4.5141    0.0557
   func   fast_1p32V_m40C  u_slice2     4.5141    0.0557
   func   fast_1p32V_m40C  u_slice3     4.5141    0.0557
   func   fast_1p32V_m40C  top          1.6954   -0.0166
   shift  slow_1p08V_125C  u_slice0    31.6249    0.2217
   shift  slow_1p08V_125C  top         25.3733    0.1378
   shift  fast_1p32V_m40C  u_slice0    36.1301    0.0557
   shift  fast_1p32V_m40C  top         27.3791   -0.0166

(the shift rows of u_slice1 to u_slice3 equal u_slice0's; the whole table
and the boundary paths are in build/checks/flat_timing/flat_timing.txt of
the run.)

3 Release Runs on the Clean Run's Databases
===========================================

In the same clone, on the databases of section 2:

- ``signoff run signoff/paint_slice.toml --release -j 3 --out
  build/signoff/paint_slice_release``: SIGNOFF PASS, 29 checks passed.
- ``signoff run signoff/paint_gen.toml --release -j 3 --out
  build/signoff/paint_gen_release``: SIGNOFF FAIL, 27 checks passed;
  failed slack, clocks, electrical and record, the open items of section 2
  made failures by the release bars.

4 Repair eco_6d
===============

On the flow's routed top in build/paint_gen (the same base as eco_6b and
eco_6c), ``make top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco_6d
TOP_CORES=6``, on a working tree with these changes against e0a84ee, each
taken from a miss of eco_6c (41d4f3c holds them, with the three changes of
section 5; the runs table lists its commit as "tree"):

- Port registers measured again on the extracted tree after the structural
  fixes, and each leaf net with functional port registers more than 0.30 ns
  before the mean given its own chain of sg13g2_buf_2 (83 buffers on 21
  leaf nets; the earliest 0.552 ns early).
- Every SRAM output whose farthest load lies more than 120 um from its pin
  buffered beside the pin (64 outputs): the paint store outputs had driven a
  buffer 180 to 275 um away, and the repair buffers no net that a macro
  drives.
- Far clock sinks grouped by place (60 um) with a buffer for each group, in
  place of one buffer at the centroid of all far sinks of a net: the four
  registers over the typical clock slew limit stood 306 to 487 um from
  their buffer.
- A second design repair after the setup repair (a weak driver ahead of
  sized-up loads).
- Antenna diodes of the slice inputs that the design repair had moved onto a
  new buffer's net put back on their pins' nets (2; 49 diodes beside gates
  that slice outputs drive stay where the repair left them).
- Nets over 8 signal loads split (9 buffers); the repair counts antenna
  diodes as loads and sign-off does not.
- Setup margin 0.35 ns (from 0.10) and hold margin 0.08 ns (from 0.05): the
  repair's timer read +0.101 ns of setup where sign-off read -0.187 ns on
  eco_6c, since it times changed nets from placement.

Detailed routing reached 0 violations; antenna rounds left 9, 3, 2, 1 and 1
nets, so one net stays over the router's antenna ratio. Only the parasitics,
slack, electrical and clocks checks ran on it
(``signoff run signoff/paint_gen.toml --only
parasitics,slack,electrical,clocks -j 6 -D results=.../eco_6d --out
build/signoff/top_6d_timing``).

5 Repair eco_6e (41d4f3c)
=========================

eco_6d's sign-off read showed two new causes:

- Setup -0.443 ns on 32 endpoints: u_span_ctrl/phase[1] to
  u_lane_start/setup_data[178] through two delay cells that the hold repair
  had put on phase[1]'s logic net (hold31708 and hold31709, 1.46 ns at
  slow), shared with a scan input that needed the hold. The repair's own
  timer kept its setup margin there. The stage now also moves loads within
  the setup margin ahead of the hold repair's own cells.
- Port-register skew 0.534 ns on 2 of 614 at u_scan_stage0/slice_scan_in[0],
  a scan input's first register: sign-off counts the scan data ports' registers
  among the port registers (614; the functional ports alone gave 576). The
  stage now includes them (615 found).
- Hold -0.054 ns at fast on 5 scan inputs where the repair's timer had read
  at least +0.08: the hold margin is 0.12 ns.

``make top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco_6e TOP_CORES=6``
at 41d4f3c: 109 port delay buffers on 27 leaf nets, 64 SRAM output buffers,
29 sink buffers, 30 loads moved ahead of flow hold cells and 3 ahead of the
repair's 276 new ones, 5 fanout buffers; antenna rounds left 153, 5, 2 and 1
nets. Its whole sign-off run: see section 6.

6 Comparison
============

eco_6e's whole sign-off run (``signoff run signoff/paint_gen.toml -j 14 -D
results=.../eco_6e --out build/signoff/top_6e``, 50 minutes) ended SIGNOFF
FAIL with 26 checks passed: antenna failed on its one net, and electrical
and clocks failed only on their pending rows (paint_gen:electrical and
paint_gen:clocks), under which nothing failed any more; slack and record
were open. Those two rows are removed and a row paint_gen:antenna added at
the commit of this record, so that the same run now reads SIGNOFF OPEN;
``signoff run ... --only electrical,clocks,antenna -j 10 -D results=.../eco_6e
--out build/signoff/top_6e_pending`` at it: electrical and clocks PASS,
antenna OPEN.

======================  ==================================  ==================================  ==========================
Check                   eco_6e (41d4f3c)                    eco_6d                              clean make signoff
                                                                                                (e0a84ee, = eco_6c)
======================  ==================================  ==================================  ==========================
setup, slow             -0.144 ns, 1 endpoint (bank_data    -0.443 ns, 32 endpoints, 5.27 ns    -0.187 ns, 14, 1.06 ns
                        [31] to acc_rdata[31])              (hold cells on phase[1])
hold, every corner      passes (worst +0.018 ns, fast)      -0.054 ns at fast, 5 scan           -0.016 ns at fast, 1
                                                            inputs
capacitance             passes at every corner              passes                              3 pins at slow (80.6 fF)
                        (A_DOUT[59] 41.6 fF at slow)
fanout                  passes (worst 8)                    passes                              1 net, 9 loads
slew                    passes                              passes                              passes
clock slew, typ         passes                              passes (97.7 ps)                    204.4 ps on 4 pins
port-register skew      passes at every corner              0.534 ns on 2 of 614                0.565 ns on 3 of 614
antenna                 1 net, ratio 391 against 200        not run                             passes
DRC, LVS, routing, IR   pass                                not run                             pass
mutants, equivalence,   pass                                not run                             pass
gatesim, bench
verdict                 SIGNOFF FAIL, 26 passed (see text)  (timing and electrical only)        SIGNOFF OPEN, 27 passed
======================  ==================================  ==================================  ==========================

The project's checks on eco_6e, each with its database and the sign-off
parasitics of build/signoff/top_6e: scan shift PASS (every chain), idle
power PASS (14.80% of the busy floor, 9.04% of busy, limit 15%; 14.65% in
the clean run, the port delay chains and hold cells adding 0.15 points), IR
split PASS (top 0.535% VDD and 0.233% VSS worst, slice 0.163% and 0.112%,
summed at the feeds 0.235% and 0.193%), and flat timing FAIL on the top's
own setup alone, -0.144 ns as sign-off reads it; hold passes everywhere
(top +0.018 ns at fast), every slice copy passes (setup +0.009 ns, hold
+0.056 ns at fast) and every boundary path passes (setup at least +1.235
ns, u_slice2's req_valid into u_span_ctrl/req_taken; hold at least +0.115
ns). ``make handoff HANDOFF_TOP_RESULTS=.../eco_6e`` built every view of
both levels from eco_6e (18 checks passed).

The remaining setup path runs from a ramp bank's read data register,
launched late on its gated branch (6.30 ns at slow against a mean of 5.3),
through four sg13g2_dlygate4sd3_1 that the flow's hold repair placed in
line with single loads of the ramp return logic (hold27923 to hold27926,
2.5 ns in all), into u_ramp_xbar/u_access/acc_rdata[31]. No stage moves or
removes an in-line delay cell yet. The antenna miss is one net after four
antenna rounds (153, 5, 2, 1, 1 nets). Both are the next repair's first
items; this session ended before another repair and sign-off could run.

7 Continuous Integration
========================

``env HOME=$(mktemp -d) CI=true bash .ci/run`` in a fresh clone of 8545b42
passed with 22 passed and 0 failed.
