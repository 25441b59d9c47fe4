..
   ---------------------------------------------------------------------------
   top_place_1.rst
   Top placement, clock tree and global route, SRAM column
   ---------------------------------------------------------------------------

##############################################
Top Placement: Cells and Wires in the Column
##############################################

1 Runs
======

Both runs took paint_gen from synthesis through floorplan, placement, clock
tree with repair and global route, with the slice as the black box of its
views in build/paint_slice/views. The earlier run ran the flow of commit
6d6b3ed on the RTL of commit a1f76ea. The later run ran the committed flow of
commit f28fec3 (make top-grt) on the RTL of commit 8304e05, with the views of
the routed slice written at 03:52 UTC.

Timing was read at slow_1p08V_125C and fast_1p32V_m40C with the sign-off
functional constraints (5% OCV, scan_en held low), placement parasitics, an
ideal clock at placement and propagated clocks after the tree. The earlier
run's databases were read again with the same views and constraints, so that
the two columns of each table compare alike. Global route was judged with
two FastRoute iterations on the placed and on the clock-tree database (the
flow's settings otherwise), because the flow's own stage had never finished.

2 Earlier Run
=============

The earlier run left 4,558 overflow after two iterations of global route,
4,447 of it vertical over the SRAMs, where Metal2 and Metal4 have no
capacity. The router's report named the nets:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:net28906 net:net28569 net:color_data[27] net:clknet_5_24_0_paint_clk_regs ...
     comment: capacity:0 usage:1 overflow:1

Every one of them had its pins within the column's width on both sides of a
SRAM. Three causes were found in the database:

* Only the banks' own cells were held in the pair channels. The repeaters of
  each pair instance (g_pair[k].u_pair) were placed south of the column
  (net28569 runs from u_lane_start in the north band to repeat_wdata[37] of
  pairs 0 and 1 at y = 731 um).
* The channels were opened after global placement, so repair, the tree and
  hold repair used their free rows: 275 foreign cells in the column after
  placement and 838 after the tree, 445 of them clock buffers. color_data[27]
  was driven by a repair buffer at (1678, 1437) um, inside pair channel 2.
* Global route restarted its iterations for every clock net whose
  non-default rule it dropped (GRT-0273, about 2,300 clock nets), so the
  flow's stage ran for 1 h 40 min without an end.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ramp_xbar\/g_bank\[7\].u_bank\/_145_
   [INFO GRT-0102] Start extra iteration 1/5

3 Fix
=====

Commit 1b73654 changes placement:

* Each pair channel holds its whole pair instance. Bank cells start beside the
  SRAM pins they serve, the mouth cells beside their placed neighbours.
* The synchronizers (u_paint_reset, u_ahb_slave/u_sync, u_ahb_target/u_sync)
  are set in the top row above the column's centre, beside the clock and
  reset pins, and held there through global placement. After global
  placement, cells of the north-band modules (the synchronizers, u_ahb_slave,
  u_ahb_target, u_span_ctrl) that lie below the band are moved to its lower
  edge (115 cells). A placement region does not serve: global placement
  counts every macro of the die against a region's area (GPL-0302 and then
  GPL-0304 on a north band region), and the legalizer did not finish in ten
  minutes with the band as an inclusive region.
* flow/top/channels_clear.tcl runs after the flow's legalization and after
  each legalization of the clock-tree stage. It moves every cell in the column
  that is not of a channel's own hierarchy just beyond the nearer side of the
  column, then legalizes with the channels closed, since the legalizer and the
  placement improver otherwise refill their free rows from the side channels.
  Buffers that repair puts on a pair's own nets carry its prefix and stay.

Commit f28fec3 changes the clock tree:

* The tree is built with -apply_ndr none, so global route has no rule to
  drop and ends after its 30 iterations.
* The slice clock pins are tapped early by the slice's insertion delay, read
  from the max_clock_tree_path of the slice's slow view (2.39 ns; 1.08 ns in
  the fast view). The slow figure applies because cts_post.tcl picks its taps
  from slow-corner arrivals.

A third change, the pair's mouth cells started at the channel's west end as
the crossbar's notes suggest, was tried at placement and rejected. It put
every command and write-data wire of a pair along its channel, and two
iterations of global route on the placed database left 12,565 overflow
(Metal3 4,963), against 3,607 without it.

4 Later Run
===========

The following table compares the two runs.

===============================================  ==================  ==================
Figure                                           Earlier (final6)    Later (final)
===============================================  ==================  ==================
Top logic cells at floorplan, without ties       32,053              33,474
Flip-flops / clock gates                         5,887 / 86          5,897 / 86
Placed setup WNS / TNS, slow                     -0.975 / -31.8      -0.943 / -27.9
After tree, setup WNS / TNS, slow                -3.049 / -33.1      -1.076 / -95.6
After tree, hold WNS / TNS                       -0.022 / -0.04      -0.402 / -9.53
Hold cells (dlygate and buffers named hold)      3,679               3,088
Cells after the tree / area, um2                 53,857 / 895,000    55,100 / 910,200
Foreign cells in the column, placed / tree       275 / 838           0 / 0
Nets across the column within its width, tree    378                 171
Overflow, 2 iterations, placed database          4,269               3,607
Overflow, 2 iterations, tree database            4,558               10,309
Flow's global route, 30 iterations               no end              5,200
===============================================  ==================  ==================

The earlier run's tree figures are those of its database read with the slice
views of 03:52 (the slice's scan_out paths dominate its setup WNS). As it
was reported at the time, with the views of 02:47, it gave -1.78 ns setup.

The placed worst paths are logic depth in the north band:

.. code-block:: text

   u_lane_start/select_v -> ... -> u_lane_start/lane_carry_q[161] D  7.77 ns, required 6.83, slack -0.94
   span_valid (3.0 ns input) -> u_span_ctrl -> u_store_port -> u_ahb_target/cmd_ack D  slack -0.61

After the tree and repair:

.. code-block:: text

   u_ramp_xbar/u_arbiter/address_held[42]$_DFF_P_/D                  -1.08
   u_ramp_xbar/g_side[0].u_queue_ctrl/head_slot$_DFF_PN0_/D          -0.92
   u_ramp_xbar/g_pair[3].u_pair/repeat_address[10]$_DFF_P_/D         -0.91
   u_lane_start/lane_sum_q[162]$_DFFE_PP_/D                             -0.80
   scan_out[6] (output)                                                 -0.66
   hold: u_span_ctrl/span_x[4]$_DFFE_PP_/D -0.40, u_ramp_xbar/u_arbiter/cmd_served[6]$_DFFE_PN0P_/SCD -0.39
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 263 hold buffers.

The early taps miss their targets. The mean register arrival is 3.18 ns, the
SRAM clock pins arrive at 3.00 to 3.42 ns against 2.48 ns, and the slice clock
pins at 1.18 to 2.15 ns against 0.79 ns. Each tap is one buffer at the pin,
fed from a tree net up to 2 mm away by an unbuffered wire.

The floorplan check passed on the placed database (515 passed, 0 failed). The
bands hold 284,200 um2 of cells in the north (29.1% of 1305 x 750 um) and
192,100 um2 in the south (19.6%). Pictures: top_placed.png (placed database),
top_congestion.png (router's usage after two iterations on the tree database
of a second run of the same commits, which gave the same tap and repair
figures).

5 Global Route
==============

At placement the fix lowered the overflow from 4,269 to 3,607 (Metal4 3,434 to
3,111, Metal2 808 to 414). On the tree database it rose from 4,558 to 10,309:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)             Max H / Max V / Total Overflow
   Metal2          552862        197531           35.73%             1 /  3 / 1459
   Metal3          651242        245958           37.77%             7 /  1 / 3094
   Metal4          677120        142317           21.02%             1 /  4 / 4209
   Metal5          798708        135817           17.00%             8 /  1 / 1547
   Total          2679932        721623           26.93%            17 /  9 / 10309

The flow's own stage now ends. Its 30 iterations took 24 minutes, without
GRT-0273, and left 5,200 overflow (Metal2 1,605, Metal3 1,478, Metal4 1,659,
Metal5 458), 3,247 of it vertical and 1,945 horizontal in the column (322
nets). The stage then fails in the flow's power recovery, whose incremental
route does not allow congestion:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:23:53
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

After two iterations, in the column it is 5,398 vertical and 4,607 horizontal overflow (the router's
report, 7.2 um gcells), against 4,447 and 42 before. Counted by layer as
routing guides over SRAM interiors, where Metal2 to Metal4 have no capacity,
the earlier run had 375 gcells on Metal2 and 3,207 on Metal4 (202 nets); the
later run has 1,930 on Metal3 and 3,334 on Metal4 (412 nets). The worst nets
are the arbiter's command bits: u_arbiter was placed in the south band under
the column, and its address and memory-select registers drive the mouth
repeaters of pair 3 through repair buffers at the column's north edge
(net23196 from address_held[36] at y = 739 um to repeat_address[0] at
y = 1442 um). The horizontal overflow lies in the gcells along both sides of
the column, where the moved cells stand in one strip. Both appear only with
the tree's buffers and hold cells.

Moving the arbiter, access and flow control (2,357 cells) into the west side
channel at the column's mid-height after global placement was tried on the
same placed database. Two iterations on its tree database left 61,893
overflow, and setup fell to -2.59 ns (queue control and arbiter paths), so the
move was not kept. The arbiter's place has to come from global placement
itself, and the cells moved out of the column should be spread over the side
channel's width instead of one strip.

6 Not Run or Failed
===================

* The flow's global route stage (make top-grt) routed with 5,200 overflow and
  then failed (GRT-0116 in the power recovery's incremental route), so there
  is no 5_1_grt database, congestion map or timing at global route.
* Setup and hold are not met after the tree (-1.076 ns, hold -0.402 ns), and
  the early clock taps miss their targets by 0.5 to 1.4 ns.
* Global-route overflow on the tree database is higher than before after two
  iterations (10,309 against 4,558). The column requirement is not met.
* No detailed route was run.
