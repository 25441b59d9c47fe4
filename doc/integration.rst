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

The paint generator (paint_gen) is delivered as a hardened top level that
contains four placed copies of the hardened slice (paint_slice) and 10 SRAMs.
It sits between the rasterizer, which sends span commands, and the
compositor, which takes color beats. Both are on paint_clk. Paint records and
ramps are loaded by software over a 32-bit AHB-Lite slave on fabric_clk. The
ports, registers and access rules are given in the Paint Generator Interface
document.

==========
2 Clocks
==========

The clocks and their sources are given in the following table.

============  =========  ===============================================================
Clock         Frequency  Source and use
============  =========  ===============================================================
paint_clk     135 MHz    the GPU's paint clock, twice the 67.5 MHz panel pixel clock;
                         times the span and color ports, the slices, banks and stores
fabric_clk    100 MHz    the SoC fabric's AHB-Lite HCLK, asynchronous to paint_clk
shift clock   25 MHz     applied on both clock pins in scan shift
============  =========  ===============================================================

Both clock pins are on the north edge. The span and color ports are timed
against paint_clk itself. A neighbour that runs on the pixel clock, which is
paint_clk divided by two, must be clocked from paint_clk with an enable in the
pixel clock's phase, or receive paint_clk at the boundary, so that the port
budgets (span 3.0 ns, color 3.7 ns) apply. The generator's own clock latency
at its clock pins is given with its Liberty views.

================================
3 Reset Sequencing
================================

paint_clk must run while paint_rst_n is low, and paint_rst_n must stay low for
at least 4 paint_clk cycles. fabric_rst_n is released synchronously to
fabric_clk, as AHB-Lite requires of HRESETn. Either reset may be applied alone
at any time, and they may be released in either order.

The resets do not clear the memories, and the SRAM contents are undefined at
power-up. A start-up sequence is the following:

1. Start both clocks, hold both resets low for at least 4 paint_clk cycles,
   and release them.
2. Poll STATUS until bit 1 (paint domain in reset) reads 0.
3. Load every record and ramp that the first spans use, each 64-bit word as a
   low half followed by its high half.
4. Send spans once span_ready is high. The rasterizer must wait for
   span_ready, which rises a few cycles after the paint reset ends.

A paint reset drops the spans and color beats in flight, so the compositor
must discard the partial span that it was receiving. An AHB access that needs
the paint domain while it is in reset gets ERROR and can be repeated once
STATUS bit 1 reads 0.

=====================================
4 Slice Abstract and Hand-Off Views
=====================================

The slice is hardened once and placed four times, twice at R0 on the west
and twice mirrored (MY) on the east. Its abstract is a LEF view with all
signal pins on the east edge on Metal3 and its supply pins on Metal5, and a
Liberty view for each corner (slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C), each written in a session of its own. One slice constraint
set (clock, port budgets and clock latency at the ports) serves all four
copies. It is revised once, after the first flat timing run, and then stays
unchanged. The budgets before and after are recorded with the flow runs.

The Makefile builds the hand-off views of both levels from a clean checkout:
GDS, LEF, Liberty, the final netlist, SPEF and SDC. The top's views contain
the slice copies, so chip integration uses only the top's views. The top's
supply pins are its TopMetal2 straps. The generator uses the 3% of static
drop per rail that the specification gives it, 1.5% in the top and 1.5% in
the slice, counted from those pins. The drop of the chip grid adds to it and
is budgeted by the chip.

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
  still owed. The generator sustains 3.589 pixels per cycle on the workload
  run against the 3.2 required with 8 banks (Paint Generator Specification,
  section 11).
- Where a paint is steep only in a small region, such as the centre of a
  conical gradient or the focus of a radial one, software loads the paint
  into two records that differ only in the beat cost, and points only the
  spans that cross the steep region at the costlier record.

With truthful costs the first color of a span follows its acceptance within
41 cycles when nothing waits at the crossbar and its record must be read (42
when span_ready was already open). The largest latency seen over the
testbench runs is 53 cycles (Paint Generator Specification, section 8.4).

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
