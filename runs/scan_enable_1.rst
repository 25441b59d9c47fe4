..
   ---------------------------------------------------------------------------
   scan_enable_1.rst
   Scan enable timed in shift mode at both levels
   ---------------------------------------------------------------------------

####################################
Scan Enable Timing in Shift Mode
####################################

1 Cause and Fix
===============

Both levels' functional constraints held scan_en at 0 and both shift
constraints held it at 1. Sign-off names only these two modes, and the flat
timing reads the same files, so no setup or hold check reached the SCE pin of
any scan flip-flop or clock gate. Only the flows timed scan_en, against the
functional clocks with a multicycle, and at the top the crossing rule and a
false path left the fabric_clk branch without any check.

Commit 5285059 leaves scan_en free in shift mode with 10 ns of input delay,
-min 0, against the 40 ns clock, and against both clocks at the top. Each
branch is then timed against the clock of its own registers, and the launch
on the other clock falls under the crossing bound that shift mode already
has. The top's flow gives scan_en a fabric_clk input delay as well and cuts
for setup only the launch on the other clock, so its hold check at both
clocks is the one that sign-off makes in shift mode. The flat timing now
counts the SCE pins of each instance, clock and cell kind, and fails in shift
mode on any that lacks a setup or hold check or misses.

2 Checks
========

The slice was rebuilt by the committed flow and judged by sign-off's timing
checks with the new constraints::

   signoff run signoff/paint_slice.toml --only timing --record -D slice=SLICE_WORK

All eight passed. The worst shift-mode setup path of the slice is now the
scan enable's own::

   Startpoint: scan_en (input port clocked by paint_clk)
   Endpoint: u_front_gate/u_cell
             (rising clock gating-check end-point clocked by paint_clk)
                                          20.3938   slack (MET)

The scan enable's figures were read at each corner on sign-off's parasitics
in sessions of their own. They are given in the following table, with the
committed constraints before the change for comparison.

======================================  ===============  ==========================
Figure                                  Before           After
======================================  ===============  ==========================
Slice SCE pins timed in shift mode      0 of 4,337       4,337 of 4,337
Slice scan_en setup, slow_1p08V_125C    none             +20.394 ns (clock gate)
Slice scan_en hold, fast_1p32V_m40C     none             +0.377 ns (flip-flop)
Slice scan_en hold, typ_1p20V_25C       none             +0.715 ns
Slice setup and hold, all modes         +0.009, +0.039   +0.009, +0.039 ns
Slice timed endpoints (sign-off)        17,503           21,840
Slice exceptions (sign-off)             5                4
Top SCE pins timed in shift mode        0 of 6,003       6,003 of 6,003
Top fabric_clk SCE pins timed in flow   0 of 179         179 of 179
Top timed endpoints (early run)         27,623           34,511
Top exceptions (early run)              16               15
Top excepted endpoints (early run)      494              12,598
======================================  ===============  ==========================

The top has no routed database of these constraints yet. They were checked on
a top synthesized and placed by the committed flow (with slice views written
from the rebuilt slice's clock-tree database): sign-off's early run passes
sdc, constrained and exceptions in both modes, every exception matches a
path, and the crossings check passes. In shift mode all 5,743 paint_clk and
174 fabric_clk scan flip-flops and all 81 and 5 clock gates have a setup and
a hold check from scan_en, and so does the scan_en pin of every slice. The
flow's hold check on scan_en equals sign-off's in shift mode at every one of
them. The excepted endpoints grow because the launch of scan_en on each clock
is a crossing at the other clock's registers.

In the old shift mode 64 write data flip-flops of u_store_port had no clock
at all. With scan_en held at 1 the timer evaluated their clock gate's GATE
input to 0 and its GCLK to a constant, although SCE passes the clock. With
scan_en free they are clocked and timed.

A development run of the flat timing on the placed top without parasitics
(``--no-top-spef``) wrote the new table for every instance, and failed in
shift mode on all 13 groups of SCE pins when given the old shift constraints.

3 Open
======

The top's routed database, its sign-off run and a valid flat timing run with
these constraints are still to come. The scan enable's hold at the fabric_clk
registers was never repaired by the earlier flow, and the top's record
figures (timed endpoints, exceptions and excepted endpoints) will move as in
the table above, to be recorded with that run.
