..
   ---------------------------------------------------------------------------
   interface.rst
   Paint generator ports, registers and access rules
   ---------------------------------------------------------------------------

#########################
Paint Generator Interface
#########################

============
1 Interfaces
============

The paint generator (paint_gen) takes span commands from the rasterizer and
returns color beats to the compositor, both on paint_clk. A 32-bit AHB-Lite
slave on fabric_clk loads the paint records and ramps and reports the
configuration and status. Every signal is active high except the two resets.
The field layouts of the span command, the color beat, the paint record and
the ramp entries are given in the Paint Generator Specification, sections 3 to
6, and the formats of the gradient constants in its section 7.5.

===================
2 Top-Level Ports
===================

2.1 Span Input
==============

The span port faces the rasterizer, which is adjacent. Its ports are given in
the following table. The budget is the input or output delay against
paint_clk in functional mode.

===============  =====  =====  ======  ============================================
Port             Dir    Width  Budget  Description
===============  =====  =====  ======  ============================================
span_valid       in     1      3.0 ns  a span command is offered
span_data        in     64     3.0 ns  span command
span_ready       out    1      3.0 ns  the generator takes the offered command
===============  =====  =====  ======  ============================================

2.2 Color Output
================

The color port faces the compositor across the GPU. Its ports are given in the
following table.

===============  =====  =====  ======  ============================================
Port             Dir    Width  Budget  Description
===============  =====  =====  ======  ============================================
color_valid      out    1      3.7 ns  a color beat is offered
color_mask       out    4      3.7 ns  bit k marks lane k as a pixel of the span
color_data       out    256    3.7 ns  four RGBA16 colors, lane k in bits 64k+63:64k
color_ready      in     1      3.7 ns  the compositor takes the offered beat
===============  =====  =====  ======  ============================================

2.3 AHB-Lite Slave
==================

The AHB-Lite slave runs on fabric_clk. Its ports carry the usual AHB-Lite
signal names with the prefix ``ahb_``, as given in the following table.

===============  =====  =====  ======  ============================================
Port             Dir    Width  Budget  Description
===============  =====  =====  ======  ============================================
ahb_hsel         in     1      4.5 ns  slave select
ahb_haddr        in     16     4.5 ns  byte address
ahb_htrans       in     2      4.5 ns  IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite       in     1      4.5 ns  1 for a write
ahb_hsize        in     3      4.5 ns  transfer size, only 2 (32 bits) is supported
ahb_hburst       in     3      4.5 ns  ignored, every beat is a single transfer
ahb_hprot        in     4      4.5 ns  ignored
ahb_hwdata       in     32     4.5 ns  write data, in the data phase
ahb_hready       in     1      4.5 ns  the previous transfer has completed
ahb_hreadyout    out    1      4.5 ns  low for a wait state
ahb_hresp        out    1      4.5 ns  0 OKAY, 1 ERROR
ahb_hrdata       out    32     4.5 ns  read data
===============  =====  =====  ======  ============================================

2.4 Clocks and Resets
=====================

The clock and reset ports are given in the following table.

===============  =====  =====  =============  ====================================
Port             Dir    Width  Timing         Description
===============  =====  =====  =============  ====================================
paint_clk        in     1      7.407 ns       span, color, slices, banks, stores
fabric_clk       in     1      10.0 ns        AHB-Lite HCLK, asynchronous
paint_rst_n      in     1      asynchronous   paint domain reset, active low
fabric_rst_n     in     1      50% of period  AHB-Lite HRESETn, active low
===============  =====  =====  =============  ====================================

paint_rst_n may change at any time. Both its edges pass a two-flop
synchronizer. It must be held low for at least 4 paint_clk cycles and 2
fabric_clk cycles, with both clocks running. fabric_rst_n is released
synchronously to fabric_clk by the system.

2.5 Test
========

The test ports are given in the following table. In shift mode (scan_mode and
scan_en high, 25 MHz) every port has 10 ns of input and output delay against
the 40 ns clock.

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
scan_en          in     1      shift enable, also the test enable of every
                               clock gate
scan_mode        in     1      test mode, bypasses the reset synchronizers
scan_in          in     21     chain inputs
scan_out         out    21     chain outputs
===============  =====  =====  ===============================================

Bit 4s + c of scan_in and scan_out is chain c of u_slice\ *s* (s and c are 0
to 3). Bits 16 to 19 are the top's paint_clk chains and bit 20 its fabric_clk
chain. In functional mode scan_en and scan_mode are 0.

===========================
3 Span and Color Handshakes
===========================

3.1 Span Command
================

A span command transfers on a paint_clk edge at which span_valid and
span_ready are both high. span_ready is a register output and does not depend
on span_valid or span_data in the same cycle. The rasterizer holds span_valid
and span_data from the cycle it raises span_valid until the transfer.
span_valid and span_data land in registers before any logic of the
generator.

span_ready is high only when the paint domain is out of reset and the span
admission rule (Paint Generator Specification, section 10) allows the span.
The generator registers a waiting span and checks it, and span_ready then
rises for exactly one cycle, so that the span transfers at the next edge. A
span transfers four edges after the edge that raised span_valid at the
earliest.
span_ready is never high while span_valid is low, and it is low while the
paint domain is in reset. The rasterizer keeps holding an offered span for 3
paint_clk edges after paint_rst_n falls, until the reset reaches the span
port through its synchronizer. The edge at which a span transfers is the one from
which its latency is counted.

3.2 Color Beat
==============

A color beat transfers on a paint_clk edge at which color_valid and
color_ready are both high. While color_ready is low, color_valid, color_mask
and color_data hold. color_ready may change in any cycle, and the compositor
may hold it low for any number of cycles. Each beat is delivered once, in span
order, and the beats of one span follow each other with no beat of another
span between them. color_valid is low while the paint domain is in reset.
color_mask is 0 while color_valid is low, and color_data is then not defined.

With color_ready high at every edge since the generator last had no accepted
span undelivered, the first beat of a span transfers at most 56 cycles after
the edge that accepted the span, provided that the beat costs of the records
in use are truthful. While color_ready is low, the generator fills its
buffers and then holds span_ready low.

=========================
4 AHB-Lite Address Map
=========================

4.1 Regions
===========

The slave decodes a 16-bit byte address into the regions given in the
following table. Records and ramps are stored as 64-bit words, each seen as a
low half (bits 31:0) at offset 0 and a high half (bits 63:32) at offset 4.

=================  ==================================================  ===========
Address            Contents                                            Access
=================  ==================================================  ===========
0x0000 to 0x0FFF   record p, word i at 0x0000 + 64p + 8i               read, write
0x1000 to 0x1FFF   unmapped                                            ERROR
0x2000 to 0x2FFF   ramp r (0 or 1), entry e at 0x2000 + 2048r + 8e     read, write
0x3000 to 0x3FFF   unmapped with 8 banks, ramps 2 and 3 with 16        ERROR
0x4000             CONFIG                                              read only
0x4004             STATUS                                              read only
0x4008 to 0xFFFF   unmapped                                            ERROR
=================  ==================================================  ===========

The low half of a ramp entry holds R (bits 15:0) and G (bits 31:16), and the
high half B (bits 15:0) and A (bits 31:16). The generator is built with
RAMP_BANKS = 8, so only ramps 0 and 1 exist. A build with 16 banks maps ramps 2
and 3 at 0x3000 to 0x3FFF in the same way.

4.2 CONFIG Register
===================

CONFIG (0x4000) is read only and reports the build. Its fields are given in
the following table.

=======  ==============  ======================================================
Bits     Field           Value
=======  ==============  ======================================================
4:0      ramp_banks      RAMP_BANKS, 16 or 8
7:5      reserved        0
10:8     ramp_count      resident ramps, 4 with 16 banks, 2 with 8 banks
15:11    reserved        0
21:16    record_last     number of records less one, 63
31:22    reserved        0
=======  ==============  ======================================================

CONFIG reads 0x003F0208 with the 8 banks of this build (0x003F0410 with 16).

4.3 STATUS Register
===================

STATUS (0x4004) is read only. Its fields are given in the following table.

=======  ==============  ======================================================
Bits     Field           Meaning when 1
=======  ==============  ======================================================
0        idle            no accepted span is undelivered and nothing is queued,
                         and a span offered and not yet accepted does not
                         clear it
1        paint_reset     the paint domain is in reset
2        staged          a low half is staged
31:3     reserved        0
=======  ==============  ======================================================

Bit 0 rises in the paint domain one paint_clk cycle after the last beat
transfers. Bits 0 and 1 come from the paint domain through a two-flop
synchronizer, so they show a change in the paint domain 2 to 3 fabric_clk
cycles late. Bit 0 reads 1 while the paint domain is in reset. A STATUS read
shows bit 2 after every earlier write, also one whose data phase ends at the
read's address phase. Bit 2 is cleared by fabric_rst_n.

========================
5 AHB-Lite Transfers
========================

5.1 Supported Transfers
=======================

A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are high at a
fabric_clk edge. Only single 32-bit transfers (ahb_hsize = 2) at word-aligned
addresses are supported. Bursts are taken as a sequence of single transfers.
The response to each kind of transfer is given in the following table. An
ERROR response takes two cycles, with ahb_hreadyout low in the first, and has
no side effect.

.. list-table::
   :header-rows: 1
   :widths: 34 10 9 34

   * - Transfer
     - Wait states
     - Response
     - Effect
   * - IDLE or BUSY, or ahb_hsel low
     - 0
     - OKAY
     - none
   * - read of CONFIG or STATUS
     - 0
     - OKAY
     - register value
   * - write to CONFIG or STATUS
     - 1
     - ERROR
     - none
   * - ahb_hsize other than 2, or an address that is not word-aligned
     - 1
     - ERROR
     - none
   * - unmapped address
     - 1
     - ERROR
     - none
   * - write of a low half (offset 0)
     - 0
     - OKAY
     - stages the data and the word address
   * - write of a high half that completes a word
     - crossing
     - OKAY
     - writes the 64-bit word, clears the staging
   * - write of a high half that does not match
     - 1
     - ERROR
     - memory and staging unchanged
   * - read of a record or ramp half
     - crossing
     - OKAY
     - the addressed half of the stored word
   * - access that needs the paint domain while it is in reset
     - 1
     - ERROR
     - memory and staging unchanged

A crossing access waits while its command crosses to paint_clk, is served,
and its acknowledge returns. A ramp access may also wait for the pacing of
section 6.3. Every crossing access ends, with OKAY, or with ERROR if the paint
domain enters reset meanwhile. ahb_hrdata is defined only in the last cycle of
an OKAY read.

5.2 Write Staging
=================

The memories are written in whole 64-bit words, low half first. The rules are
the following:

- A write to a low half stores the data and the word address in the staging
  register and marks it valid, with OKAY and no wait state.
- A later low-half write, to the same or any other word, replaces the staged
  data and address. The memory is unchanged.
- A write to a high half whose word address equals the staged one, while the
  staging is valid, writes the whole word in one SRAM write, clears the valid
  mark and returns OKAY once the write is done.
- A write to a high half with no valid staging, or with a low half of another
  word staged, returns ERROR. The memory is unchanged, and the staging keeps
  its data, address and valid mark, so that the staged word can still be
  completed.
- A read does not use the staging register. A read of a word whose low half is
  staged returns the stored word.
- fabric_rst_n clears the valid mark. paint_rst_n leaves the staging
  unchanged.

To change part of a word, software writes both halves.

5.3 Reads
=========

A read of a record word or ramp entry reads the 64-bit word from its SRAM and
returns the addressed half. It returns the word as it stands after every
write that completed before the read's address phase.

===========================================
6 Requests That Meet on One Resource
===========================================

6.1 Ramp Banks
==============

The outcomes when requests meet on a ramp bank are given in the following
table. A beat is the eight ramp requests (two per lane) of one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - several requests for one word of a bank in one beat
     - one read, whose data goes to every request for that word (broadcast)
   * - requests for different words of one bank in one beat
     - the beat takes one more cycle per extra word in the busiest bank, in an order that is free, and the colors are the same for every order
   * - an AHB ramp access and a beat that needs the same bank in the same cycle
     - the AHB access takes the bank one cycle ahead, and the beat waits one cycle (stall)
   * - an AHB ramp write and a pixel that reads the written entry at about the same time
     - the pixel sees the whole old or the whole new 64-bit entry, each of its two entries independently
   * - an AHB ramp read and span reads of the same entry
     - the AHB read takes the bank one cycle ahead, and both return the whole stored entry

A span accepted after the OKAY of a ramp write uses the new entry.

6.2 Paint Stores and the Paint Cache
====================================

The outcomes when requests meet on a paint record are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - an AHB access to a paint store and a record read for a span
     - the AHB access takes place before or after the four-cycle record read, never between its cycles, and the order is free
   * - an AHB write to the record that the top holds as its cached paint
     - the cache is invalidated, and the next span with that paint reads the record again
   * - an AHB write to a record while spans that use it are in flight
     - each span uses the record as read at the start of its record read, or as held in the cache
   * - a span accepted after the OKAY of a record write
     - the span uses the new word

Software must not rely on more than these rules when it rewrites a record or
ramp in use. A span accepted before the OKAY may use the old or the new word.

6.3 AHB Ramp Access Pacing
==========================

While the crossbar owes any beat, the paint side passes at most one AHB ramp
access to the crossbar in any 48 paint_clk cycles, and the AHB transfer waits
meanwhile. With no beat owed, ramp accesses are passed at once. At most two
accesses then fall between a span's admission and the last read of its first
beat, and the admission rule allows for both.

=====================
7 Resets at the Ports
=====================

The behaviour of the ports during and just after each reset is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Condition
     - Span and color ports
     - AHB-Lite slave
   * - paint_rst_n asserted
     - span_ready and color_valid low, spans and beats in flight dropped, SRAM contents kept
     - record and ramp reads and completing high halves get ERROR, low-half writes and register reads are served, STATUS bit 1 reads 1
   * - the first cycles after paint_rst_n rises
     - span_ready stays low until a span is offered after the synchronized release, and the first span offered is then taken
     - while STATUS bit 1 still reads 1, accesses that need the paint domain get ERROR; from the first cycle in which it reads 0, every access is served normally
   * - fabric_rst_n asserted
     - spans and beats continue
     - ahb_hreadyout high, ahb_hresp OKAY, no transfer taken, staging cleared; a command that reached the paint-side synchronizer completes whole, and an earlier one is dropped whole
   * - the first cycle after fabric_rst_n rises
     - no effect
     - a transfer in the first cycle is taken and served normally

STATUS bit 1 falls within 4 paint_clk cycles and 3 fabric_clk cycles of the
rise of paint_rst_n, at any ratio of the two clocks. A crossing access in
flight when paint_rst_n is asserted ends with OKAY or ERROR. After OKAY the
addressed word holds the new value, and after ERROR its whole old or whole new
value.

===============================
8 Slice Partition Interface
===============================

8.1 Ports
=========

The slice (paint_slice) is hardened once and placed four times. One pin plan
serves all four copies, on the east edge on Metal3 for the R0 copies and
mirrored for the MY copies. Its ports are given in the following table, all on
paint_clk.

=================  =====  =====  ============================================================
Port               Dir    Width  Description
=================  =====  =====  ============================================================
paint_clk          in     1      clock, gated inside into clk_front and clk_back
paint_rst_n        in     1      synchronized reset from the top, clears control flip-flops
setup_valid        in     1      one setup word this cycle, on the ungated clock
setup_ctx          in     1      context written (constants) or named (lane start)
setup_addr         in     2      kind of setup word, see section 8.2
setup_data         in     120    setup word
deal_valid         in     1      a beat is dealt, captured at an edge with front_enable 1
deal_first         in     1      first beat of a span, pops the start queue
deal_last          in     1      last beat of a span
front_enable       in     1      enable of the front root clock gate
back_enable        in     1      enable of the back root clock gate
ramp_req_valid     out    1      a ramp request, from the front section's last register
ramp_req_entry0    out    10     {ramp, e}
ramp_req_entry1    out    10     {ramp, e1}
ramp_rsp_valid     in     1      a ramp response, captured at an edge with back_enable 1
ramp_rsp_data0     in     64     entry0
ramp_rsp_data1     in     64     entry1
pix_valid          out    1      a color, from the back section's last register
pix_data           out    64     RGBA16 color
scan_en            in     1      shift enable
scan_mode          in     1      test mode
scan_in            in     4      chain inputs
scan_out           out    4      chain outputs, tied to 0 in the RTL
=================  =====  =====  ============================================================

8.2 Setup Words
===============

The setup bus carries four kinds of word, given in the following table. The
steps are four times the first transform column, sign-extended to s15.24.

==========  ====================================================  ================================
setup_addr  setup_data                                            Use
==========  ====================================================  ================================
0           {step_w[39:0], step_v[39:0], step_u[39:0]}            steps 4*m20, 4*m10, 4*m00
1           {k4, k3, k2, k1, k0}, 24 bits each                    gradient constants
2           {88'b0, control[7:0], k5[23:0]}                       k5 and control bits 7:0
3           {W[39:0], V[39:0], U[39:0]}                           lane start, pushed into the
                                                                  start queue with setup_ctx
==========  ====================================================  ================================

Words 0 to 2 write the context that setup_ctx names. The top writes only a
free context. A lane start waits in the start queue until a beat with
deal_first pops it, and the pixels of that span then use the context that the
start names. A setup word captured at an edge is written at the next edge, so
a lane start must be captured at an edge before the one that captures the
deal_first of its span. The top keeps at most two lane starts waiting. The
slice holds three, so that a start pushed in the cycle that pops another is
kept while the front section is stopped.

8.3 Boundary Rules
==================

The rules at the slice boundary are the following:

- No combinational path crosses the boundary. Every output comes from a
  register, and every input goes to a register or a clock gate.
- The slice never checks for overflow. The top keeps at most two lane starts
  waiting and keeps the fraction FIFO (16 entries) from overflowing.
- The top holds deal and response inputs until an edge with the matching
  enable at 1.
- All four copies share one constraint set: the clock, the port budgets and
  the clock latency at the ports.

8.4 Section Enable Contract
===========================

The top's copy of the slice occupancy relies on two fixed depths, kept in the
package pg_pkg:

- SLICE_FRONT_DEPTH is the number of enabled front edges from the edge that
  captures deal_valid to the edge that loads ramp_req_valid for that pixel.
  It is the same for every paint type.
- SLICE_BACK_DEPTH is the number of enabled back edges from the edge that
  captures ramp_rsp_valid to the edge that loads pix_valid for that pixel.

The top counts an output once. It takes ramp_req_* in the cycle after an edge
at which front_enable was 1, and pix_* in the cycle after an edge at which
back_enable was 1. The fraction FIFO is pushed when the request register loads
a valid pixel and popped when the response register loads a valid response,
in order.
