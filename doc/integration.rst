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
contains four placed copies of the hardened slice (paint_slice) and 18 SRAMs.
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
unchanged. The budgets before and after are recorded in runs/.

The Makefile builds the hand-off views of both levels from a clean checkout:
GDS, LEF, Liberty, the final netlist, SPEF and SDC. The top's views contain
the slice copies, so chip integration uses only the top's views. The top's
supply pins are its TopMetal2 straps. The generator uses the 3% of static
drop per rail that the specification gives it, 1.5% in the top and 1.5% in
the slice, counted from those pins. The drop of the chip grid adds to it and
is budgeted by the chip.

=============================================
5 Software Rules for Beat Cost and Focal Mode
=============================================

Each record declares a beat cost c in control bits 11:8, the number of
crossbar cycles that any beat of a span using the record can take. The top
uses it to hold the 56-cycle latency bound, which is the depth of the
compositor's coverage FIFO. Let s be the steepest ramp slope, in entries per
pixel along x, over all pixels of the spans that use the record (256 times
the largest change of t from one pixel to the next). With 16 ramp banks,

::

   c = min(4, ceil((3 * ceil(s) + 2) / 16))

because the two entries of four adjacent pixels lie within 3s + 2
consecutive entries, and a bank holds at most one of every 16 of them. With
8 banks the divisor is 8. A value of 0 means unknown and counts as 4.

- A cost below the truth can break the latency bound and overflow the
  compositor's coverage FIFO. The hardware does not check it.
- A cost above the truth keeps the bound but costs up to about 36 cycles of
  throughput after each span that declares it. The sustained throughput of
  3.5 pixels per cycle holds while at most about 15% of spans declare a cost
  above 1 (Paint Generator Specification, section 11).
- Where a paint is steep only in a small region, such as the centre of a
  conical gradient or the focus of a radial one, software loads the paint
  into two records that differ only in the beat cost, and points only the
  spans that cross the steep region at the costlier record.

For a two-point radial gradient (sweep 1), software places the start centre
at the origin of gradient space and writes k0 = cdx, k1 = cdy, k2 = r0 * dr,
k3 = r0^2, k4 = a = cdx^2 + cdy^2 - dr^2 and k5 = 1/a. It sets the focal bit
(control bit 7) when the magnitude of a is below 1/64, and must set it when a
is 0. The focal form computes t = c / (b + sqrt(D)) with a per-pixel
reciprocal and does not use k5. For a < 0 without the focal bit, software
negates k0, k1, k2 and k5 so that t is the larger root. For 0 < a < 1/64 the
focal form gives the smaller root, while a canvas takes the larger.

====================================
6 Rewriting Records and Ramps in Use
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
