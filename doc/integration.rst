..
   ---------------------------------------------------------------------------
   integration.rst
   Paint generator integration notes
   ---------------------------------------------------------------------------

#################################
Paint Generator Integration Notes
#################################

========
1 Design
========

The paint generator (paint_gen) is delivered as a hardened block of 3453.60
by 2619.54 um in IHP SG13G2, timed at 135 MHz. It holds four placed copies of
the hardened slice (paint_slice), u_slice0 to u_slice3, and 10 SRAMs, which
are 8 ramp banks (RM_IHPSG13_1P_64x64_c2_bm_bist) and 2 paint stores
(RM_IHPSG13_1P_256x64_c2_bm_bist). It sits between the rasterizer, which
sends span commands, and the compositor, which takes color beats. Both are
on paint_clk. Paint records and ramps are loaded by software over a 32-bit
AHB-Lite slave on fabric_clk. The ports, registers and access rules are
given in the Paint Generator Interface document.

The slice is signed off under its rebudgeted constraint set (SIGNOFF PASS
in the rebuilds of both levels from a clean checkout at e0a84ee, 0a66740
and 0957107; flow runs record "Delay-Cell Trim, Repair on Extracted Wires,
Clean Make Signoff", section 5). The top signs off (SIGNOFF PASS, 30
checks) on its last repair with its antenna passes (eco_post_17), made by
hand with the committed stage on the rebuild at 5885729 (route records,
"Antenna Faults of the Last Repair's New Routes", section 5); no rebuild
from a clean checkout has yet ended with that stage. The hand-off sets are
built from eco_post_17 and the slice it was built on. Section 8 lists every
item still open.

============================
2 Clocks and Timing Margins
============================

2.1 Clocks
==========

The clocks and their sources are given in the following table.

============  =========  ===============================================================
Clock         Frequency  Source and use
============  =========  ===============================================================
paint_clk     135 MHz    the GPU's paint clock, twice the 67.5 MHz panel pixel clock,
                         which times the span and color ports, slices, banks and stores
fabric_clk    100 MHz    the SoC fabric's AHB-Lite HCLK, asynchronous to paint_clk
shift clock   25 MHz     applied on both clock pins in scan shift
============  =========  ===============================================================

paint_clk and fabric_clk are asynchronous to each other and meet only in the
bus crossing. The crossing is a request and acknowledge handshake with
two-flop synchronizers and a payload held stable while it crosses (Paint
Generator Specification, section 12.3). The constraints bound every path
between the two clocks by one paint_clk period, 7.407 ns in functional mode
and 40 ns in shift, with no hold check. In shift both clock pins take the
shift clock, and the two clocks stay asynchronous.

The span and color ports are timed against paint_clk itself. A neighbour that
runs on the pixel clock, which is paint_clk divided by two, must be clocked
from paint_clk with an enable in the pixel clock's phase, or receive paint_clk
at the boundary, so that the port budgets of section 4.3 apply.

The port budgets count from the mean arrival of each clock at the registers
of the generator. ``make handoff`` measures that arrival with the committed
functional constraints and writes it into the hand-off sets
(clock_arrival.txt). The arrivals after the clock pin, from ``make handoff`` on
eco_post_17 and its slice, are given in the following table in ns.

======  ==============  ===============  ================
Corner  paint_clk, top  fabric_clk, top  paint_clk, slice
======  ==============  ===============  ================
slow    5.296           1.235            2.497
typ     3.443           0.785            1.571
fast    2.421           0.530            1.052
======  ==============  ===============  ================

The slice's figure is its insertion delay. The top's tree drives each slice
clock pin that much ahead of the top's mean, so that the boundary registers
on both sides see nearly one arrival (Paint Generator Specification, section
16.1).

2.2 Timing Margins
==================

The margins that both levels are signed off with are given in the following
table. The constraint files of the hand-off sets hold them.

==========================  =======================================  ==================
Margin                      Functional mode                          Shift mode
==========================  =======================================  ==================
Setup uncertainty           0.223 ns on paint_clk, 0.300 ns on       1.2 ns
                            fabric_clk (3% of each period)
Hold uncertainty            0.050 ns                                 0.050 ns
On-chip variation           derates of 0.95 early and 1.05 late on   the same
                            cells and nets
Setup corner                slow_1p08V_125C                          slow_1p08V_125C
Hold corners                slow_1p08V_125C and fast_1p32V_m40C      the same
==========================  =======================================  ==================

Sign-off extracts its own parasitics and times the slow corner with 12% more
wire capacitance and the fast corner with 12% less. The Liberty views of the
hand-off sets hold no derate and no uncertainty (section 4.2), so the chip's
own constraints must add both.

===========
3 Resets
===========

3.1 Each Domain Alone
=====================

Each clock domain has its own reset. Either may be applied alone at any time,
and the two may be released in either order. The resets are given in the
following table.

============  ==========  =============================  =============================  ===========================
Reset         Domain      Assertion                      Release                        Timing at the pin
============  ==========  =============================  =============================  ===========================
paint_rst_n   paint_clk   any time, low for at least 4   any time, through a two-flop   asynchronous, bounded by
                          paint_clk cycles and 2         synchronizer, which scan_mode  one paint_clk period from
                          fabric_clk cycles with both    bypasses                       the pin, no hold check
                          clocks running
fabric_rst_n  fabric_clk  any time (AHB-Lite HRESETn)    synchronous to fabric_clk      5.0 ns input budget (50%
                                                                                        of the period)
============  ==========  =============================  =============================  ===========================

With paint_rst_n low alone, span_ready and color_valid are low, the spans and
beats in flight are dropped, and the SRAM contents are kept. AHB accesses
that need the paint domain get ERROR, while low-half writes and register
reads are served and STATUS bit 1 reads 1. The compositor must discard the
partial span that it was receiving. An access that got ERROR can be repeated
once STATUS bit 1 reads 0.

With fabric_rst_n low alone, spans and beats continue. The AHB-Lite slave
takes no transfer and clears its staging register. A command that has
reached the paint-side synchronizer completes whole, and an earlier one is
dropped whole. A transfer in the first cycle after the release is served
normally. The behaviour at the ports during and after each reset is given in
the Paint Generator Interface, section 7.

Neither reset clears the memories, and the SRAM contents are undefined at
power-up. In scan shift both resets are held inactive.

3.2 Start-Up
============

A start-up sequence is the following:

1. Start both clocks, hold both resets low for at least 4 paint_clk cycles
   and 2 fabric_clk cycles, and release them.
2. Poll STATUS until bit 1 (paint domain in reset) reads 0.
3. Load every record and ramp that the first spans use, each 64-bit word as a
   low half followed by its high half.
4. Offer the first span. The rasterizer raises span_valid with span_data and
   holds both until the transfer, the edge at which span_ready is high
   (section 4.4).

==========================
4 Hard Macro Integration
==========================

4.1 Hand-Off Sets
=================

``make handoff`` builds the views of both levels from their final databases,
the repaired routed database of each level (flow variant eco), into
build/handoff/paint_slice and build/handoff/paint_gen. Every OpenROAD session
runs at 3 threads (HANDOFF_CORES), the slice first and then the top, and a
check of each set closes the run. The files of a set are given in the
following table, with LEVEL standing for paint_slice or paint_gen.

=================================================  ====================================================
File                                               Content
=================================================  ====================================================
LEVEL.gds                                          layout, the top's with the slices and SRAMs merged
LEVEL.lef                                          abstract with signal pins, supply pins on their
                                                   layers and an obstruction on every layer
LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib      timing view of each corner (section 4.2)
LEVEL.v                                            netlist without filler, tap and decap cells, the
                                                   same as the flow's final netlist
LEVEL_supply.v                                     netlist with VDD and VSS ports and every cell with
                                                   its supply pins, for integration LVS
LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef   parasitics of each corner, with the wire capacitance
                                                   scale in ``*C_UNIT``
func.sdc, shift.sdc                                constraints by mode, as committed
clock_arrival.txt                                  mean register arrival of each clock at each corner,
                                                   and the register that the budgets then reference
manifest.txt                                       source databases, commit, and every file with its
                                                   size and checksum
paint_slice/ (top only)                            the slice's LEF, GDS and Liberty views that the top
                                                   was built on
=================================================  ====================================================

The check fails the set when a file is missing or empty, when the abstract
lacks VDD or VSS on the supply layer (Metal5 for the slice, TopMetal2 for the
top), when a pin differs between abstract, netlist and Liberty, when a view
names another corner or a SPEF another scale, when an SDC is not the
committed file, when a source database changed during the run, or when the
slice views in the top's set differ from the slice's own set.

Chip integration uses the top's set. The slices and SRAMs are cells of the
top's netlists, so integration LVS against paint_gen_supply.v also needs
paint_slice_supply.v and the kit's SRAM netlists. The top's sign-off LVS
compared its layout with the slices and SRAMs as black boxes (flow runs
record "Routed Top, Its Repair and the First Flat Timing", section 4), so no
LVS through a slice at the top has been run here.

4.2 Views and Corners
=====================

The corners of the views are given in the following table. Setup is signed
off at the slow corner, hold at the slow and the fast corner, and clock slew,
power and static drop at the typical corner.

======  ================================  =================  ================  ===========
Corner  Standard cells                    SRAM views         Slice view        ``*C_UNIT``
======  ================================  =================  ================  ===========
slow    sg13g2_stdcell_slow_1p08V_125C    slow_1p08V_125C    paint_slice_slow  1.12 PF
typ     sg13g2_stdcell_typ_1p20V_25C      typ_1p20V_25C      paint_slice_typ   1.0 PF
fast    sg13g2_stdcell_fast_1p32V_m40C    fast_1p32V_m55C    paint_slice_fast  0.88 PF
======  ================================  =================  ================  ===========

The kit's SRAM views have no -40 C corner, so the fast views take the SRAMs
at -55 C. The SRAM views inside the top's are the flow's run-time copies,
which state the data outputs' max_capacitance in picofarads (0.064 pF)
instead of the kit's mis-scaled value.

Each Liberty view is written by write_timing_model in an OpenROAD session of
its own, with that corner's libraries alone loaded. With several corners
loaded, the fast view would get the slow corner's clock-to-output and hide
hold misses at the chip. The views scripts of both levels read no SDC. They
create the clocks alone (paint_clk at 7.407 ns, and fabric_clk at 10.0 ns in
the top), so no driving cell, load, port budget, case analysis, derate or
uncertainty enters the models. Without case analysis the arcs of the scan
inputs and of scan_en stand beside the functional arcs. The clocks are
propagated, and each view states its clock tree path (min_clock_tree_path
and max_clock_tree_path of each clock pin). The views list VDD and VSS as
plain input pins without arcs. The inputs that no logic reads have no arc:
deal_last and scan_mode in the slice, and ahb_hburst, ahb_hprot,
ahb_htrans[0] and span_data[63:42] in the top.

Each SPEF is the flow's extraction of the final database, copied once per
corner with ``*C_UNIT`` set to the scale that sign-off applies to the wire
capacitance. The views of a corner read that corner's copy.

The SDC files set a driving cell (sg13g2_buf_4) on every input and loads of
10 fF on the outputs and 20 fF on color_*. These are the conditions of
sign-off, and they are in no view. The files source the sign-off tool's SDC
helpers for at_mean_arrival (section 4.3). A chip flow that reads them needs
a procedure of that name, which returns the clock and, as reference pin, the
register nearest the clock's mean arrival. clock_arrival.txt names the
register that each corner took here.

The runs here that have read each view are given in the following table.

=================================  ==============================================================
View                               Read here by
=================================  ==============================================================
slice GDS, LEF and Liberty views   the top's flow (the slice macro at every corner), the top's
                                   sign-off (as its macro) and the idle power check (typical
                                   view)
slice netlist                      the scan shift check, as the flow's final netlist (the flat
                                   timing reads the slice's final database)
slice SPEF copies                  the slice's own Liberty sessions (sign-off and the flat timing
                                   read sign-off's extraction)
slice and top SDC                  each level's sign-off, and the flat timing for the top's files
top GDS                            the top's sign-off (DRC and LVS)
top netlist                        the scan shift check, as the flow's final netlist
top abstract                       no run here
top Liberty views                  no run here
top SPEF copies                    no run here
supply netlists of both levels     no run here
=================================  ==============================================================

No run here has read the top's abstract, its Liberty views or its SPEF
copies as such, nor either supply netlist. The chip's flow is their first
reader.

4.3 Ports and Budgets
=====================

The functional port budgets of the top are given in the following table. A
budget is the external delay that the generator leaves to the chip, as
maximum and minimum in ns. In shift every port has 10.0 ns of input and
output delay, minimum 0, against its clock at 40 ns.

======================================  ==========  ==================  ==================
Ports                                   Clock       Input max / min     Output max / min
======================================  ==========  ==================  ==================
span_valid, span_data                   paint_clk   3.0 / 0.0
span_ready                              paint_clk                       3.0 / 0.0
color_ready                             paint_clk   3.7 / 0.0
color_valid, color_mask, color_data     paint_clk                       3.7 / 0.0
ahb_* inputs                            fabric_clk  4.5 / 0.0
ahb_hreadyout, ahb_hresp, ahb_hrdata    fabric_clk                      4.5 / 0.0
fabric_rst_n                            fabric_clk  5.0 / 0.0
scan_en, scan_mode, scan_in[19:0]       paint_clk   3.704 / 0.0
scan_out[19:0]                          paint_clk                       3.704 / 0.0
scan_in[20], scan_out[20]               fabric_clk  5.0 / 0.0           5.0 / 0.0
======================================  ==========  ==================  ==================

paint_rst_n is asynchronous. Its path from the pin is bounded by one
paint_clk period, 7.407 ns, with no hold check.

Every budget counts from the mean arrival of its clock at the top's
registers, at each corner. The SDC's at_mean_arrival names the clock and, as
reference pin, the register nearest that mean, so an input with a 3.0 ns
budget may reach its pin up to 3.0 ns after the clock reaches that register.
The budgets then hold register to register when the chip clocks the
neighbours' port registers at the generator's mean arrival, about 5.5 ns
after the generator's clock pin at the slow corner (section 2.1). Sign-off
holds the top's port registers within 0.5 ns of the mean, which 3 of 700
miss on the repaired top (section 8, row paint_gen:clocks). Sign-off drives
every input with sg13g2_buf_4 and loads the outputs as the SDC states.

The slice's budgets count from the mean arrival at the slice registers. The
slice's set before and after its one rebudget is in the flow runs record
"Slice Budget Record", section 2.

4.4 Span Port
=============

span_valid and span_data land in registers before any logic of the
generator, so the 3.0 ns input budget ends at those registers. span_ready is
a register output. It rises for exactly one cycle, only for a span held in
the port register, and the span transfers at the next edge. A span
transfers four edges after the edge that raised span_valid at the earliest,
and span_ready is never high while span_valid is low (Paint Generator
Interface, section 3.1). The rasterizer must therefore raise span_valid
without waiting for span_ready, and hold span_valid and span_data until the
transfer. A rasterizer that waits for span_ready before it offers a span
never sends one.

4.5 Pin Plan
============

All 473 signal pins of the top lie on Metal4, 0.20 by 0.72 um at a pitch of
0.96 um, on the north and south edges between the slice columns. The pin
groups of the abstract from ``make handoff`` on eco_post_17 (the same as on
the repaired top of f1862ec) are given in the following table, with x from the die's lower left corner.

================================================  =====  ==================  ====
Group                                             Edge   x, um               Pins
================================================  =====  ==================  ====
scan_en, scan_mode, scan_in[20:0]                 north  1013.28 to 1034.40  23
span_valid, span_ready, span_data[63:0]           north  1497.12 to 1559.52  66
paint_clk, paint_rst_n, fabric_clk, fabric_rst_n  north  1753.44 to 1756.32  4
ahb_*                                             north  2030.88 to 2123.04  97
scan_out[20:0]                                    north  2429.28 to 2448.48  21
color_valid, color_ready, color_data, color_mask  south  1600.80 to 1851.36  262
================================================  =====  ==================  ====

The clock and reset pins stand above the SRAM column's centre, the span
group to their west and the AHB-Lite group to their east. The flow places
the groups by region and order (Paint Generator Specification, section 15.1),
so a rebuilt top keeps the sides and the order of the groups.

The slice's 356 signal pins lie on its east edge on Metal3, four tracks
(1.68 um) apart. Setup and deal lie to the north, the ramp request group,
the clock, the reset and the ramp response group in the middle, the pixel
group to the south and the test pins at the south end. The west copies are
placed R0 and the east copies MY, so one pin plan faces the SRAM column in
all four (Paint Generator Interface, section 8.1).

4.6 Supply Pins, Straps and IR Drop
===================================

The supply pins of the top are its grid's straps, as given in the following
table from the abstract of ``make handoff`` on eco_post_17 (the same as on
the repaired top of f1862ec).

=====  =========  ===========  ======  ===========  ===============  ==========================
Net    Layer      Direction    Straps  Width, um    Pitch, um        Extent, um
=====  =========  ===========  ======  ===========  ===============  ==========================
VDD    TopMetal2  horizontal   34      2.2          75.6             x 20.16 to 3433.44, first
                                                                     at y 72.98
VSS    TopMetal2  horizontal   34      2.2          75.6             the same, first at y 35.18
VDD    TopMetal1  vertical     45      2.2          75.6             y 22.46 to 2597.08, first
                                                                     at x 70.46
VSS    TopMetal1  vertical     45      2.2          75.6             the same, first at x 32.66
=====  =========  ===========  ======  ===========  ===============  ==========================

The abstract obstructs every layer from Metal1 to TopMetal2 over x 20.16 to
3433.44 um at the full height, so no chip wire crosses the generator and its
supply pins are reached only on their own shapes. Inside, the cell rails on
Metal1 join TopMetal1, Metal5 straps over the SRAMs join TopMetal1, and the
top's TopMetal1 straps drop vias onto the slices' Metal5 supply pins. The
slice's own supply pins are Metal5 straps of 4.0 um at a pitch of 30.24 um,
42 per net, over Metal4 straps of 2.0 um at 50.4 um (Paint Generator
Specification, section 16.3).

The specification's 3% of static drop per rail is shared out between the
levels as given in the following table.

=====  ======================  ====================================  ==========================================
Level  Share                   Counted from                          Result
=====  ======================  ====================================  ==========================================
top    1.5% (18 mV at 1.20 V)  its TopMetal2 pins                    sign-off ir passes on the repaired top,
                                                                     and the split check finds a worst drop of
                                                                     0.548% on VDD and 0.232% on VSS
slice  1.5%                    the crossings of the top's TopMetal1  the slice's sign-off passes, and the top's
                               straps with its Metal5 pins           drop at the slice feeds and the slice's
                                                                     own sum to 0.235% on VDD and 0.193% on VSS
=====  ======================  ====================================  ==========================================

The top's figures come from ``make check-ir-split`` in the rebuild at
0957107 (flow runs record "Delay-Cell Trim, Repair on Extracted Wires, Clean
Make Signoff", section 5), at the typical corner's power. That check fed each rail at all
1,530 crossings of its 34 TopMetal2 and 45 TopMetal1 straps, held at the
supply, and sign-off feeds the top at its TopMetal2 pins. The chip grid must
therefore hold VDD and VSS at every TopMetal2 strap along its length, and the
drop of the chip grid up to those pins adds to the generator's 3%, within
the chip's own budget. TopMetal2 is the kit's top metal and the abstract
obstructs it over the core, so a chip that reaches the straps only at their
ends, 20.16 um inside the west and east die edges, draws the whole current
along straps of 3.41 mm. No run here has analysed that case.

4.7 SRAM BIST Pins
==================

Each of the 10 SRAMs stands behind a wrapper (pg_ramp_bank_ram,
pg_paint_store_ram) that ties its test and configuration inputs as given in
the following table.

==========================================================  =========
Pins                                                        Tied to
==========================================================  =========
A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN   0
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM                          all zeros
A_DLY                                                       1
A_BM (functional bit mask)                                  all ones
==========================================================  =========

The BIST ports are therefore inactive and have no path to the generator's
ports, and the chip cannot reach the SRAMs through them. Every write is a
whole 64-bit word (Paint Generator Specification, section 14).

4.8 Scan Chains
===============

Scan is full, with the kit's scan flip-flops. The chains at the top's ports
are given in the following table, with the flip-flops counted by
``make check-scan-shift`` on the repaired top of f1862ec (flow runs record
"Top Closure on the Registered Span Port", section 6), which shifted a
pattern through every chain.

===================  ======================================  ==========  ===========
scan_in, scan_out    Chain                                   Clock       Length
===================  ======================================  ==========  ===========
4s (s = 0 to 3)      chain 0 of u_slice\ *s*                 paint_clk   1,078
4s + 1 to 4s + 3     chains 1 to 3 of u_slice\ *s*           paint_clk   1,079
16 to 19             the top's paint_clk chains              paint_clk   1,436, 1,435
20                   the top's fabric_clk chain              fabric_clk  174
===================  ======================================  ==========  ===========

Inside the slice the chains are 1,076, 1,077, 1,077 and 1,077 flip-flops
long. Each slice chain passes a plain flip-flop of the top at each end, so it
is two longer at the top's ports. Shift runs with scan_en and scan_mode at 1,
both resets held at 1 and both clock pins at 25 MHz, and every port then has
10 ns of input and output delay. scan_en is also the test enable of every
clock gate, and scan_mode bypasses the reset synchronizers. In functional
mode scan_en and scan_mode are 0. No chain crosses a clock domain (Paint
Generator Specification, section 17).

Capture runs at the shift rate. scan_en must change within 0 to 10 ns after
an edge of the shift clock, and the next edge at either clock pin must come
a full 40 ns period after the last one. In the shift mode of both levels'
sign-off and of the flat timing, scan_en has these delays against each clock
that it reaches and no case analysis, so its tree to every scan flip-flop and
clock gate (the SCE pins) and to the top's SRAM blocking is checked for setup
and hold as it changes into capture and back into shift. The flows of both
levels time the same tree against the functional clocks, with five periods
for setup and the hold check at the launch edge.

=========================
5 Building Paint Records
=========================

5.1 Transform and Gradient Space
================================

A paint is given by its transform M and its gradient geometry. M maps the
pixel centre (x + 0.5, y + 0.5, 1) to (U, V, W), and the pixel's point in the
gradient space of the geometry is (U / W, V / W). An affine paint has the third
row (0, 0, 1) and the projective bit clear. The sweep works in a canonical
gradient space (Paint Generator Specification, section 7.5), so the driver
composes M with a translation by (du, dv), a rotation by the angle theta and a
uniform scale g, and writes the result as m00 to m22. Row by row, coefficient
by coefficient, the composition is

::

   U1 = U - du * W
   V1 = V - dv * W
   U2 = g * ( cos(theta) * U1 + sin(theta) * V1)       # rows m00 to m02
   V2 = g * (-sin(theta) * U1 + cos(theta) * V1)       # rows m10 to m12
   W2 = W                                              # rows m20 to m22

Each coefficient is rounded to s7.24 and must lie within plus or minus 128.
The slice saturates u and v at plus or minus 128, so the paint's pixels must
map within that range of the canonical space. A value that does not fit its
field is an error for the driver to report, never to wrap. The limits that
follow from the format are listed in the Paint Generator Specification,
section 7.9.

5.2 Linear Gradient
===================

A linear gradient runs from p0 (t = 0) to p1 (t = 1). With d = p1 - p0 and
L = \|d\|, the driver builds the record as follows:

- write k0 = round(4096 * s) in f9 bits 15:0 (s3.12, 4096 for s = 1), and
  take s = k0 / 4096 from then on;
- translate by p0, rotate by theta with (cos(theta), sin(theta)) = d / L, and
  scale by g = 1 / (L * s), so that t = s * u;
- write k2 = 0 in f11 bits 23:0, unless the U row's constant is out of range;
- write sweep 0 in the control field.

The scale s is 1 unless the paint needs another. A scale above 1 extends t
beyond the plus or minus 128 of u, and a scale below 1 gives finer steps of t
in a projective paint, whose u has steps of 2^-12.

When the constant c_U of the U row lies beyond plus or minus 127 after
rotation and scale, the driver takes a multiple h of the W row off the U row
and adds it back through k2. The reference model takes half of the constant:

::

   h  = c_U / (2 * c_W)                 # c_W, the W row's constant, must not be 0
   k2 = round(65536 * h * s)            # s7.16
   U row = U row - (k2 / (65536 * s)) * W row

The rounded k2 is used in the last step, so t is unchanged. The V row is not
used by the linear sweep. Its constant may be reduced in the same way, with no
constant added, or the row may be written as zero.

5.3 Two-Point Radial Gradient
=============================

A two-point radial gradient runs from the start circle (c0, r0) at t = 0 to
the end circle (c1, r1) at t = 1. With cd = c1 - c0, L = \|cd\|, dr = r1 - r0
and a = L^2 - dr^2, all in the gradient space of the geometry, the driver
chooses the form, the scale g and the sign sigma as given in the following
table.

==========  ========================  ===================  =====  ==========  =========
Form        Condition                 Scale g              sigma  k4          Focal bit
==========  ========================  ===================  =====  ==========  =========
a = +1      a >= 1/64                 1 / sqrt(a)          +1     0           0
a = -1      a <= -1/64                1 / sqrt(-a)         -1     0x800000    0
focal       \|a\| < 1/64              1 / max(L, \|dr\|)   +1     0           1
==========  ========================  ===================  =====  ==========  =========

a is compared with 1/64 in the units of the geometry. Small circles, such as
concentric circles with \|dr\| below 1/8, have a small a without being
near-focal, and the focal form draws them wrong. The driver therefore scales
the geometry first, together with M, so that the larger of L and \|dr\| is 1.
The record is the same apart from rounding, and only the choice of the focal
form changes.

The driver translates by c0, rotates by theta with (cos(theta), sin(theta)) = cd / L
(no rotation when L = 0), scales by g, and writes the fields below:

::

   k0 = round(4096 * sigma * g * L)              # f9 bits 15:0, s3.12
   k2 = round(65536 * sigma * g^2 * r0 * dr)     # f11 bits 23:0, s7.16
   k3 = round(65536 * g^2 * r0^2)                # f12 bits 23:0, s7.16
   k4 = 0x800000 for sigma = -1, else 0          # f13 bits 23:0

The control field holds sweep 1 and, for the focal form, bit 7. Negating k0
and k2 for a < 0 makes the sweep's b + sqrt(D) the larger root in both
ordinary forms.

The driver rejects the following cases, for which no exact record exists:

- two equal circles (L = 0 and dr = 0);
- an ordinary form with L >= 8 sqrt(\|a\|), for which k0 does not fit s3.12;
- k2 or k3 out of s7.16;
- a row constant beyond plus or minus 128 after rotation and scale, since the
  radial sweep has no free term to take the excess.

For 0 < \|a\| < 1/64 the focal form gives c / (2b) and leaves the region
behind the focal point void, where a 2D canvas paints it with the colors of
large t (Paint Generator Specification, section 7.9).

5.4 Conical Gradient
====================

A conical gradient around a centre, with a start angle theta0 and a turns
scale S, both in turns, has t = (angle - theta0) * S. The angle counts from +u
toward +v in [0, 1). The driver builds the record as follows:

- translate by the centre;
- write k0 = round(65536 * (theta0 mod 1)) mod 65536 in f9 bits 15:0 (u0.16);
- write k1 = round(256 * S) in f10 bits 15:0 (s7.8);
- write sweep 2 in the control field.

The angle is not reduced after the start angle is taken off, so t steps on
the +u axis. To place the step at the start angle, the driver also rotates by
theta0 and writes k0 = 0. A uniform scale may be added to keep the paint's
pixels within plus or minus 128 of the centre, because the angle does not
depend on it.

5.5 Field Positions and Control
===============================

Field n of record p lies at the AHB address 64p + 4n, in the low half of word
floor(n / 2) for even n and in its high half for odd n. Each word is written low half
first (section 7). The gradient fields are placed as given in the following
table. Bits that the table does not name are ignored, and the reference model
writes them as 0.

=====  =======  =================  =================  ==================
Field  Offset   Linear             Radial             Conical
=====  =======  =================  =================  ==================
f9     0x24     k0, 15:0           k0, 15:0           start angle, 15:0
f10    0x28     not used           not used           turns scale, 15:0
f11    0x2C     k2, 23:0           k2, 23:0           not used
f12    0x30     not used           k3, 23:0           not used
f13    0x34     not used           a < 0, bit 23      not used
f14    0x38     not used           not used           not used
f15    0x3C     control            control            control
=====  =======  =================  =================  ==================

The control field (f15) holds the bits given in the following table.

=======  ==========  =========================================================
Bits     Name        Value written
=======  ==========  =========================================================
1:0      sweep       0 linear, 1 radial, 2 conical
3:2      spread      0 pad, 1 repeat, 2 reflect
5:4      ramp        ramp number, 0 or 1 with 8 banks
6        projective  1 when the third transform row is not (0, 0, 1)
7        focal       1 for the focal radial form
11:8     beat cost   section 6
=======  ==========  =========================================================

==============
6 Beat Cost
==============

Each record declares a beat cost c in control bits 11:8, the number of
crossbar cycles that any beat of a span using the record can take. The top
uses it to hold the 56-cycle latency bound, which is the depth of the
compositor's coverage FIFO. Let s be the steepest ramp slope, in entries per
pixel along x, over all pixels of the spans that use the record (256 times
the largest change of t from one pixel to the next). With the 8 ramp banks of
this build,

::

   c = min(4, ceil((3 * ceil(s) + 2) / 8))

because the two entries of four adjacent pixels lie within 3s + 2
consecutive entries, and a bank holds at most one of every 8 of them. With
16 banks the divisor is 16. A value of 0 means unknown and counts as 4. The
lanes of a partial last beat compute the pixels that continue the span, so
the slope is taken over those pixels too.

- A cost below the truth can break the latency bound and overflow the
  compositor's coverage FIFO. The hardware does not check it.
- A cost above the truth keeps the bound but lets the crossbar idle before
  the next span, for the declared cycles beyond the true ones of the beats
  still owed. The generator sustains 3.495 pixels per cycle on the workload
  run against the 3.2 required with 8 banks (Paint Generator Specification,
  section 11).
- Where a paint is steep only in a small region, such as the centre of a
  conical gradient or the focus of a radial one, software loads the paint
  into two records that differ only in the beat cost, and points only the
  spans that cross the steep region at the costlier record.

With truthful costs the first color of a span follows its acceptance within
41 cycles when nothing waits at the crossbar and its record must be read. The
largest latency seen over the testbench runs is 45 cycles (Paint Generator
Specification, section 8.4).

====================================
7 Rewriting Records and Ramps in Use
====================================

Each 64-bit record word or ramp entry changes in one SRAM write, when its high
half is written after its low half. A pixel sees the whole old or the whole
new entry, and a span uses each record word either as it was before a write
or after it. The rules for software are the following:

- Write the low half and then the high half of the same word, with no other
  low-half write between them. Another master or an interrupt routine that
  writes a low half in between replaces the staged half, and the high half
  then gets ERROR and changes nothing. Software repeats both halves after an
  ERROR.
- A span accepted after the OKAY of the high-half write uses the new word. A
  span accepted before it may use the old or the new word.
- To change several words of a record or ramp together for a set of spans,
  wait until STATUS bit 0 (idle) reads 1, or load a free record or ramp and
  point the following spans at it.
- While spans run, AHB ramp accesses are paced to one in 48 paint_clk cycles
  to hold the latency bound. Bulk loads are fastest while the generator is
  idle.
- Only 32-bit, word-aligned transfers are supported. Byte and halfword
  writes, writes to CONFIG and STATUS, and unmapped addresses get ERROR.

===============
8 Open Items
===============

The top signs off (SIGNOFF PASS, 30 checks) on its last repair with its
antenna passes (eco_post_17), made by hand on the rebuild of both levels
from a clean checkout at 5885729 (route records, "Antenna Faults of the
Last Repair's New Routes", sections 4 and 5). The items still open are the
rows of the sign-off pending list, given in the following table by key.

====================  ==========================================================================
Row                   Open item
====================  ==========================================================================
make_signoff          no rebuild from a clean checkout has ended with the last repair and its
                      antenna passes as its step; one started at 5cecf2b outlasts a session,
                      resumes since 43255f5, and has passed both levels' flow steps to the last repair
mutant_survivors      3 mutants survive the top's bench that no port shows, each argued; 3 more
                      are proved equivalent by an equivalence check of the design with and
                      without the mutation
====================  ==========================================================================

The flat timing of the assembled generator passes on eco_post_17: every
slice copy, every boundary path and the top, in both modes at slow and
fast (every slice copy setup +0.0091 ns and hold +0.0557 ns, the top
+0.0065 ns and +0.0572 ns, boundary hold at least +0.1034 ns).

Beyond those rows, the following has not been run here. No LVS through a slice at the top,
no timing of the top's Liberty views in a chip context and no analysis of
the straps fed from their ends have been made (sections 4.1, 4.2 and 4.6).
