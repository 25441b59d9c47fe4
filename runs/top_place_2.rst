..
   ---------------------------------------------------------------------------
   top_place_2.rst
   Top placement on 400 um side channels, clock trunks
   ---------------------------------------------------------------------------

##############################################
Top Placement: Wider Channels and Clock Trunks
##############################################

1 Runs
======

Five runs took paint_gen from synthesis through the clock tree with repair
(make top-cts, four threads each), each in a work folder of its own (G1, G4,
G5, G7 and G8), and two more rebuilt only the clock tree of an earlier
placement (G3 and G6). Each changed the RTL or the flow for a cause that the run before it
showed. G8 ran the RTL of f846b24 (the RTL freeze) with the flow of dced1d4
and the views of the routed slice of 30148f2.

Placed timing was read at slow_1p08V_125C with placement parasitics. Up to G7
it was read with the functional constraints and ideal clocks. G8 was read with
the flow's constraints (constraints/paint_gen/flow.sdc), which add the planned
early clocks of the SRAMs (0.7 ns) and the slice clock pins (2.38 ns) to the
same set. Global route was judged with two FastRoute iterations on the clock
tree database, as in the first record.

2 Causes and Fixes
==================

**Side channels.** With 260 um side channels the flow's 30-iteration global
route had left 5,200 overflow in the column (top_place_1.rst). The return
selects take all 512 bank data bits on each side, and the side channels also
hold most of the crossbar's cells. They were widened to 400 um (G1), which
makes the die 3453.60 um wide.

**Lane start and span control.** G1 gave -3.10 ns at placement in the span
control: the area mapping had turned its 16-bit three-operand admission
counts into ripple chains, and one placement was enough to push them over.

.. code-block:: text

   u_span_ctrl/front_distance[8] -> ... 30 gates ... -> u_span_ctrl/late[14] D   slack -3.10

The counts and the three admission bounds now use pg_add3 (carry-save into a
kept Kogge-Stone tree), and the excess of a served or queued beat is taken
off a cycle later, so that the context compare is registered first (6d022af).
The lane start's row select was split into eight one-hot copies (af94c48), and
the room flag of the color output became a flip-flop, since it crossed the die
on one cell's output into the deal (f846b24, seen on G4 at -0.62 ns).

**Dense strips.** After G1 two global-route hot spots remained, both strips
that the flow itself had made. The north-band modules found below the band
were moved onto its edge (2,811 cells, the span control among them), and
cells cleared from the column were moved to one strip beside it:

.. code-block:: text

   G5, vertical overflow, 100 um squares at y = 1800 um:  730 1079 1011 1103 691
   nets there: u_span_ctrl/u_queued_margin, u_late, u_owed, u_excess, ...

The north-band cells are now reflected about the band's edge, and a cell
cleared from the column goes to where its pins pull it when that lies
outside the column (G7). Placement density went from 0.55 to 0.45.

**Nets over the SRAMs.** The remaining vertical overflow in the column was
on nets between one pair channel and logic straight above or below the
column, chiefly the paint stores' read data (store_rdata, 672 gcells). Such
a net is now cut at a buffer at the channel's end, so that it leaves along the
channel and runs up the side channel (194 nets on G8).

**Clock trunks.** The early pins of the first record were single buffers on
up to 2 mm of unbuffered wire, and u_slice2's tap sat behind the AHB slave's
gated fabric_clk tree (the flat timing and scan shift checks found it; six
SRAM clocks sat behind color-output clock gates as well). Each early pin now
has a trunk of sg13g2_buf_8 every 200 um, from a net of the free paint_clk
tree. A southern slice pin is 2.8 mm from the clock pin, about 2.4 ns of
trunk, so a chain between the clock port and the register tree's root makes
the tree late enough (15 buffers, 1.03 ns on G8). Clock buffers whose loads
all lie in one pair channel stay there; moved out, they had made the bank
registers' clock up to 2.5 ns late.

.. code-block:: text

   [INFO FLW-0944] root delay: 15 buffers, mean register arrival now 5.033 ns (1.033 ns lacking)
   [INFO FLW-0948] mean register arrival after repair 5.429 ns, early pins 4.424 4.423 4.289
                   4.288 4.292 4.291 4.532 4.533 4.575 4.575 2.663 2.919 2.643 3.359

3 Results
=========

The runs are compared in the following table. Setup is at slow_1p08V_125C.
"Tree, flow" is the flow's own repair report on its constraints (scan_en
free). "Tree, functional" is the same database read with the sign-off
functional set (scan_en held low).

====================================  =========  =========  =========  =========  =========
Figure                                G1         G5         G7         G8         F3 (first)
====================================  =========  =========  =========  =========  =========
Side channel / density                400, 0.55  400, 0.45  400, 0.45  400, 0.45  260, 0.55
Placed setup WNS (ns)                 -3.098     -0.228     -0.392     -0.363     -0.943
Placed setup TNS (ns)                 -133.6     -0.62      -0.95      -2.73      -27.9
Tree, flow: setup / hold WNS (ns)     -0.97 /    -0.003 /   -0.010 /   +0.001 /   -
                                      -1.06      -0.71      +0.030     +0.030
Tree, functional: setup / hold (ns)   -1.96 /    -0.558 /   -          -0.736 /   -1.076 /
                                      -1.02      -0.865                -0.261     -0.402
Overflow, 2 iterations, tree          17,611     13,342     5,880      2,598      10,309
====================================  =========  =========  =========  =========  =========

G8's placed worst paths are the address repeaters of pair 0 (-0.36 ns, TNS
-2.73 ns over 16 endpoints). It has 50,907 cells and 776,200 um2 placed, and
55,777 cells and 928,600 um2 after the tree. The floorplan check passed (515
passed, 0 failed), with the north band at 25.0% and the south band at 13.5% of
their 1584 x 750 um.

The early pins arrive within 0.41 ns of their targets after repair (mean less
0.7 ns for the SRAMs, mean less 2.38 ns for the slices). The trunks' own loads
move the register tree's mean by 0.3 ns after the targets are set, and the
repair's legalization by another 0.08 ns, so the pins are built once more
against the moved mean.

The flow's own global route of G8 (make top-grt, eight threads, 30
iterations in 6 min 45 s) ended with 97 overflow, against 5,200 on the first
record's run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          683636        226645           33.15%             0 /  2 /  5
   Metal3          809607        284405           35.13%             2 /  0 / 33
   Metal4          835608        158415           18.96%             0 /  1 /  4
   Metal5          993892        156561           15.75%             3 /  0 / 55
   Total          3322743        826026           24.86%             5 /  3 / 97

All 97 lie in the column: 88 horizontal in the mouths of the pair channels,
the first 20 um inside the column's edges, where every wire of a channel
leaves it, and 9 vertical. The stage then stopped in the flow's power
recovery (GRT-0116), whose incremental route allows no congestion. The
specification's remedy for overflow in the column, pair channels of 80 um
instead of 60 um, is the next run.

4 Not Met or Not Run
====================

* Review finding R4 is not met on G8: 97 overflow in the pair channels'
  mouths after the flow's global route.

* The functional read of G8's tree database misses by -0.736 ns (a reset
  path into pair 3 that hold repair lengthened with two delay cells) and
  -0.261 ns of hold (lane start setup_data between two gated branches 0.54 ns
  apart at the fast corner). The flow's repair saw both met; the last
  legalization and the difference between the two constraint sets are the
  suspects, and neither was traced further here.
* G4's clock tree stage stopped with RSZ-0060 (maximum buffer count in hold
  repair), because a trunk builder's step variable was overwritten by
  channels_clear.tcl, which runs in the same scope, and chains got a buffer
  every 4 um. The variable was renamed.
* The trim of late gated branches found two delay buffers that fed a late
  gate alone on G7 and none on G6 and G8, so it did little on these runs.
* Pictures: top_units_g8.png (G8 placed, cells by unit).
