..
   ---------------------------------------------------------------------------
   route_6.rst
   Top closure on the registered span port
   ---------------------------------------------------------------------------

##############################################
Top Closure on the Registered Span Port
##############################################

1 Why
=====

The sign-off run of the repaired top of 5b4c55c (route_5.rst, section 6)
ended SIGNOFF FAIL on slack, electrical and clocks. This record burns those
misses down by class, each at its cause, under the slice constraint set as
rebudgeted at 45321b4 and never changed since. The slice's databases and
views are those of its SIGNOFF PASS (route_5.rst, section 3) and were not
rebuilt.

2 Causes and Changes
====================

2.1 Setup on the span input
---------------------------

The worst path ran from span_valid through the admission logic to
u_span_ctrl/setup_ctx. The span port took a span on an open span_ready
straight from the pins, so span_valid and span_data passed the commit logic
in the cycle of their arrival with 3.0 ns of the period spent outside. At
d32541c every span input lands in a register before any logic, and
span_ready rises only for a span held in that register (specification,
sections 10.1 and 19.1). The bench of 4f4600e checks the new port rules, and
every run passes: the largest latency is 53 cycles (reset_paint, bench figure
bench_max_span_latency_cycles, bound 56) and the workload gives 3.577 pixels
per cycle.

The same path held a chain of ten fanout-one sg13g2_buf_1 (rebufferNNNNN),
1.6 ns of delay. The repair stage times a net that it changes from
placement, beside neighbours that keep their extracted wires. Routed nets
around the column and the slices reach 1.4 to 3 times their placed length,
so splitting an extracted net into placed pieces looks like a gain on every
pass, and the repair's buffering strung up to 23 buf_1 on one path in the
repaired top of 5b4c55c. The repair stage now sizes, swaps and clones only
(repair_timing -skip_buffering), and it writes a report of fanout-one buffer
runs longer than three before and after it (eco_buffer_runs*.txt in the
stage's reports). Taking the flow's chains out of the routed nets with
remove_buffers was tried on the top of 5b4c55c and stopped the incremental
global route (GRT-0703), so those stay and are listed.

=============================  =========================  =========================
Fanout-one buffer runs over 3  Repaired top of 5b4c55c    Registered-port top, eco
=============================  =========================  =========================
runs                           143                        22
longest                        23 (u_store_port,          5
                               rebuffer, sg13g2_buf_1)
kinds                          repair chains, hold delay  hold delay cells, channel
                               cells, channel ends        ends, scan stage, one run
                                                          of 5 in u_lane_start
=============================  =========================  =========================

The logic depth from each input port to its first register, read from the
worst path of each input at slow_1p08V_125C in the synthesized netlist of the
registered-port top (scripts/port_depth.tcl), is given below. Inputs that
case analysis or the scan mode holds have no timed path in func.

===============  ======  ================================================
Input            Cells   First register of the deepest path
===============  ======  ================================================
span_valid       0       u_span_ctrl/span_valid_q
span_data        0       u_span_ctrl/peek
color_ready      9       u_color_out/slot_enable[0]
ahb_hsel         7       u_ahb_slave/ahb_hrdata[16]
ahb_haddr        12      u_ahb_slave/staged_valid
ahb_htrans       7       u_ahb_slave/ahb_hrdata[16]
ahb_hwrite       6       u_ahb_slave/staged_valid
ahb_hsize        8       u_ahb_slave/staged_valid
ahb_hready       7       u_ahb_slave/ahb_hrdata[16]
ahb_hwdata       0       u_ahb_slave/cmd_wdata
fabric_rst_n     0       u_ahb_slave/ahb_hreadyout (reset pin)
paint_rst_n      0       u_paint_reset/u_sync/meta
scan_in          0       the first register of each chain
===============  ======  ================================================

color_ready completes the output register's handshake on the raw input, as
the plan sets it, with 3.7 ns of the period outside. The AHB inputs have 4.5
ns outside on a 10 ns clock. Neither was changed.

2.2 Port registers and hold at the port
---------------------------------------

The port registers' skew (0.551 ns on 3 of 700) and the input hold miss
(span_data[13] to span_y[1]) both sat at the span port. span_y is now loaded
from the port register, not from the pins. After the tree, the flow measures
every register on a functional port path against the mean register arrival
and moves those more than 0.30 ns early behind a chain of sg13g2_buf_2 of
their own, beside them, one chain for each leaf net (cts_post.tcl, "Port
registers"). On the tree of 5b4c55c this took 33 leaf nets and 150 buffers,
at 0.109 ns a stage, to within 0.383 ns. On the registered-port top none of
its 576 port registers was that early, so no chain was built.

2.3 Capacitance
---------------

The design-wide set_max_capacitance 0.300 had been set for the SRAM data
outputs, whose kit limit is stated in the wrong unit. It bound every cell
below its own Liberty limit (sg13g2_buf_16 has 4.8 pF), and 191 pins failed
at slow_1p08V_125C, mostly clock buffers. The limit is now scoped to the
SRAM outputs, at their delay tables' last load of 0.064 pF, as the flow
already held them (func.sdc and shift.sdc, "Drivers and loads"). Run on the
repaired top of 5b4c55c as it stood, the electrical check then left 5 SRAM
outputs at up to 68.8 fF and the 2 pins of one clock-gate enable.

2.4 Slew and clock slew
-----------------------

The enable of u_lane_start/_22665_ came from a sg13g2_nand3_1 over 541 um
and reached 3.0 ns of slew. The pair channels' mouth registers that missed
the clock slew limit (574 ps at typ_1p20V_25C on repeat_wdata[39]) hang from
an upper tree net, 533 um from its buffer. On the top of 5b4c55c, 17 register
clock pins were over 0.15 ns at slow_1p08V_125C, while 425 registers stand
more than 150 um from their tree buffer, so the repair stage buffers only the
registers whose clock slew at the slow corner is over 0.12 ns, one buffer
for the far registers of each net, and a clock-gate enable only near the
slew limit.

2.5 Flat timing reference
-------------------------

The flat run read hold on span_data[13] at -0.107 ns where sign-off read
-0.007 ns. The constraints count the port budgets from the register nearest
the mean register arrival. Sign-off takes that mean over the top's own
registers, the slices being blocks, while the flat run took it over the
slices' registers too, which moved the reference register. The flat run now
takes the mean over the top's registers and fails when it cannot. On the top
of 5b4c55c it then read -0.0078 ns on that endpoint, and with the fix taken
out it failed with "the port budgets' mean was not taken over the top's own
registers" and read -0.107 ns again (build/checks/flat_5b_topmean and
build/checks/flat_bad_mean).

3 Top Flow
==========

``make top-final TOP_CORES=8`` on the registered-port RTL (the run began at
d32541c and was restarted at the clock tree step with the port-register
settings of 9a87d0b) took 63 minutes to GDS. The clock tree step found 576
port registers and none more than 0.30 ns early, so no port delay chain was
built. The SRAM clock pins arrived 0.05 to 0.76 ns after their target of
0.7 ns before the mean, and the slices' pins 0.01 to 0.24 ns before theirs.
The repair after the tree left -0.359 ns; global route had no overflow in
the column, the side channels or elsewhere (173,877 gcells), and the repair
on its guides ended at +0.005 ns of setup. Detailed routing reached 0
violations.

4 First Repair and Its Sign-off (eco_6a)
========================================

``make top-eco TOP_CORES=10`` (42fa9ea) read -0.746 ns of setup and -0.445 ns
of hold on the scaled extraction, buffered 8 clock gates, 18 registers with a
slow clock edge and 7 clock-gate enables, and repaired by sizing, swapping
and cloning to -0.083 ns of setup and +0.050 ns of hold on its own timer
(RSZ-0062). Two antenna rounds left 2 nets over the ratio. Then
``signoff run signoff/paint_gen.toml -j 14 --out build/signoff/paint_gen``:
SIGNOFF FAIL, 25 checks passed, failed antenna and levels, open slack,
clocks, electrical and record.

The worst setup path read -0.742 ns where the stage's timer had read -0.083
ns:

.. code-block:: text

     4   20.5024    0.1324    0.4071    5.5559 v u_span_ctrl/phase[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    3.3622    0.0609    0.6798    6.2357 v hold30983/X (sg13g2_dlygate4sd3_1)
     2   22.4954    0.1622    0.7471    6.9828 v hold29979/X (sg13g2_dlygate4sd3_1)
     ...  the span controller's admission and the store port's enable logic
     1  177.0535    1.1813    1.2126   11.4696 ^ u_store_port/_128_/Y (sg13g2_nor2_2)
     1    4.2797    0.0911    0.5466   12.0163 ^ u_store_port/eco_enable_631072/X (sg13g2_buf_4)
                                       -0.7423   slack (VIOLATED)

Three causes show. Two hold delay cells, 1.43 ns at the slow corner, sit at
phase[0]'s output and feed both the logic and the scan input (SCD) of
u_span_ctrl/cache_record[3], whose gated clock arrives 0.35 ns later; that
scan hold kept 0.46 ns to spare at fast_1p32V_m40C. The enable buffer that
the stage added at 1.18 ns of slew added 0.55 ns. And the stage timed the
nets it had changed from placement, while their routed length was up to
three times that. The stage now moves a load that is no scan input and
misses setup ahead of such hold cells where its hold slack allows (f1862ec),
and buffers an enable only near the slew limit (5e93cc5).

The levels check failed because the slice's sign-off run predated the span
port change, which the slice's bench and sign-off inputs include. The
slice's whole sign-off run was repeated on the same database and views:
SIGNOFF PASS, 28 checks passed, setup +0.009 ns, hold +0.039 ns, recorded
(684fca3).

5 Second Round (withdrawn)
==========================

A second repair round on eco_6a's output, to repair once more on the
parasitics extracted after the first, stopped with EST-0104 ("inconsistent
parasitics state") at its first netlist change, three times: at a clock sink
buffer, and at a load moved ahead of hold cells once the sink buffers were
left to the first round. Scaling the wire estimate of changed nets with
set_wire_rc stopped the stage the same way, in either round, and was
dropped. The same changes on the flow's routed top ran without error, so the
repair stays one round from it (ba8bba9). The cause of EST-0104 on a repaired
database was not found.

6 Repair with Hold Cells Moved (eco_6b)
=======================================

``make top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco3 TOP_CORES=12``
(f1862ec, one round from the flow's routed top, renamed eco_6b) moved 24
loads ahead of hold cells (u_span_ctrl/_1000_/A among them, 0.522 ns of
hold cells at the fast corner, hold slack 0.927 ns), buffered 8 clock gates
and 18 registers with a slow clock edge, and no enable, repaired to -0.111
ns of setup and +0.050 ns of hold on its own timer, and routed with 0
violations; antennas went 12, 1, 0 in four rounds. Its sign-off run
(``signoff run signoff/paint_gen.toml -j 14 --out build/signoff/paint_gen``)
is compared with eco_6a and with the repaired top of 5b4c55c below.

======================  ==================================  ==========================  =====================
Check                   eco_6b                              eco_6a                      5b4c55c
======================  ==================================  ==========================  =====================
setup, slow             -0.359 ns, 21 endpoints, 2.56 ns    -0.742 ns, 91, 12.78 ns     -1.034 ns, 56, 22.2
hold, slow              -0.018 ns, 1 (repeat_wdata[40] to   -0.015 ns, 1                passes
                        the SRAM's A_DIN)
hold, fast              -0.003 ns, 2 (a scan input)         -0.007 ns, 2                -0.007 ns, 2
capacitance             5 pins at slow (paint store         5 pins at slow, 1 at typ    191 pins at slow
                        outputs to 78.9 fF against 64, a
                        buffer at 311.7 fF), 2 at typ
slew                    passes                              passes                      2 pins
clock slew, typ         206.8 ps on 4 pins                  211.4 ps on 4 pins          574.4 ps on 5
                        (u_store_port/write_data[27])
port-register skew      passes                              passes                      0.551 ns on 3 of 700
antenna                 passes                              2 nets                      passes
levels                  passes (slice run repeated)         fails (slice run stale)     passes
======================  ==================================  ==========================  =====================

The worst setup path now runs from u_ahb_target/acc_entry[2] to cmd_rdata
through a tree of sg13g2_buf_1 from placement, two of which drive 230 and
243 fF with 1.45 and 1.53 ns of slew: inside the slew and capacitance
limits less the flow's 20% margins, so neither repair touched them. The
next repair holds slew to 60% under the limit (387c0f6).

The project's checks on eco_6b: scan shift PASS (every chain), idle power
PASS (14.63% of the busy floor, 8.94% of busy, limit 15%), IR split PASS
(top 0.492% VDD and 0.229% VSS worst, slice 0.163% and 0.112%, summed at the
feeds 0.235% and 0.193%), and flat timing: every slice copy passes (setup
+0.009 ns, hold +0.056 ns at fast), every boundary path passes (setup at
least +0.186 ns, u_slice2's req_valid into u_span_ctrl/req_taken), and the
top fails with the figures that sign-off reads, setup -0.359 ns and hold
-0.018 ns, now counted from the same reference register.

The run ended SIGNOFF OPEN, not signed off, with 27 checks passed (lock,
design, size, bench, structure, antenna, placement, parasitics, crossings,
equiv, corners, coverage, gatesim, constrained, exceptions, sdc, grid,
power, macros, rtl, mutants, ir, lvs, routing, drc, levels, goals); open are
slack, clocks, electrical and record.

7 Clock Tree by Group (eco_6b)
==============================

``bash scripts/run_clock_groups.sh`` on eco_6b with the sign-off
parasitics, one corner a session, gives the late rise arrival at each clock
pin (ns) and the worst clock slew (ps) by group. The slice clock pins are
tapped early by the slice's own insertion delay (2.5 ns at the slow corner),
and the SRAM clocks by 0.7 ns as planned, though the SRAM trunks reach their
pins 0.05 to 0.55 ns late of that.

=========================  ====  =====================  =====================  =====================
Group                      Pins  slow: mean, spread,    typ: mean, spread,     fast: mean, spread,
                                 slew                   slew                   slew
=========================  ====  =====================  =====================  =====================
slice clock pins           4     2.926, 0.292, 126      1.822, 0.174, 80       1.234, 0.111, 53
SRAM clocks                10    4.800, 0.613, 240      3.063, 0.430, 170      2.130, 0.313, 131
port registers             576   5.292, 0.430, 110      3.480, 0.375, 67       2.471, 0.304, 42
pair channel mouths        348   5.470, 0.809, 128      3.522, 0.623, 100      2.469, 0.496, 83
other paint_clk registers  4857  5.325, 0.927, 280      3.448, 0.698, 207      2.416, 0.531, 162
fabric_clk registers       180   1.247, 0.171, 45       0.792, 0.101, 29       0.535, 0.078, 19
=========================  ====  =====================  =====================  =====================

The pair channel mouths now stay under 150 ps of clock slew at typ; the
remaining misses are on gated branches of the store port and the ramp
access (u_store_port/write_data[27], 207 ps at typ). The register tree is
deep: 17 root delay buffers and 10 more from the tree builder ahead of it
make the slice trunks' early start possible, and the mean register arrival
is 5.3 ns at the slow corner.

8 Repair with Slew Held (eco_6c, partial)
=========================================

``make top-eco-round TOP_ECO_FROM=base TOP_ECO_VARIANT=eco_6c TOP_CORES=12``
(387c0f6, repair_design at 60% slew margin) fixed 855 slew violations by
607 resizes and 330 buffers, repaired to +0.101 ns of setup and +0.050 ns of
hold on its own timer, and routed with 0 violations (antennas 117, 6, 0). It
was not ready in time for a whole sign-off run in this session. Only
parasitics, slack, electrical and clocks were run on it
(``signoff run ... --only parasitics,slack,electrical,clocks -D
results=.../eco_6c --out build/signoff/top_6c_timing``); DRC, LVS, routing,
antennas, IR and the rest were not:

======================  ===========================================  ==================================
Check                   eco_6c                                       eco_6b
======================  ===========================================  ==================================
setup, slow             -0.187 ns, 14 endpoints, 1.06 ns in all      -0.359 ns, 21, 2.56 ns
                        (front_enable[0] to u_lane_start/
                        setup_data)
hold, slow              passes                                       -0.018 ns, 1
hold, fast              -0.016 ns, 1 (a scan input)                  -0.003 ns, 2
capacitance             3 pins at slow (A_DOUT[44] 80.6 fF), 1 at    5 at slow, 2 at typ
                        typ, 1 at fast
fanout                  1 pin, wire31372 with 9 loads against 8      passes
clock slew, typ         204.4 ps on 4 pins                           206.8 ps on 4 pins
port-register skew      0.565 ns on 3 of 614 (u_span_ctrl/peek[15],  passes
                        0.56 ns early)
======================  ===========================================  ==================================

Setup and slow hold improve, but the repair's new buffers bring a fanout
miss and the span port registers 0.56 ns early again, since the port delay
chains are built only at the clock tree step. eco_6b stays the top's final
database for this session; eco_6c is kept in build/paint_gen as the flow
variant eco_6c for the next repair.

9 Release Runs
==============

``signoff run signoff/paint_slice.toml --release -j 3 --out
build/signoff/paint_slice_release`` on the slice's final database: SIGNOFF
PASS, 29 checks passed. ``signoff run signoff/paint_gen.toml --release -j 3
--out build/signoff/paint_gen_release_6b`` on eco_6b: SIGNOFF FAIL, 27
checks passed, failed slack, clocks, electrical and record, the open items
of section 6 made failures by the release bars. Both runs read the
databases built by the step targets (make slice-final, slice-eco,
slice-views, top-final, top-eco) on the committed scripts, not by one
``make signoff`` from a clean checkout, which has not run since the span
port change.

CI (``env HOME=$(mktemp -d) CI=true bash .ci/run`` in a fresh clone of
5f16b22) passed with 22 passed and 0 failed.
