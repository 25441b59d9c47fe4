..
   ---------------------------------------------------------------------------
   top_synth_1.rst
   First top synthesis and the ramp bank count
   ---------------------------------------------------------------------------

#######################################
Top Synthesis: First RTL and Bank Count
#######################################

1 Runs
======

The top was synthesized with the project's synthesis script
(flow/scripts/synth.tcl through flow/top/config.mk), with paint_slice as a
black box from its Liberty view and the SRAMs as macros. Counts leave out the
ABC buffers, ties and macros, as the size check does.

2 First RTL at 16 Banks
=======================

The first complete top, at RAMP_BANKS = 16, gave 42,208 logic cells of its own
(6,467 flops, 94 inferred clock gates). The specification plans 13,000, and
the synthesis bar of the size check is 1.5 times 26,000, so 39,000. The top
failed that bar by 8%. The largest units are listed below, with their buffers.

===============================  ==============================
Unit                             Cells, buffers included
===============================  ==============================
gen_ramp_return, 4 copies        16,336
gen_lane_start                   11,781
gen_color_out                    4,938
gen_ramp_bank, 16 copies         about 3,900
gen_span_ctrl                    3,679
AHB slave and target             about 940
gen_ramp_arbiter                 909
===============================  ==============================

A separate Yosys count of the crossbar alone gave about 10,700 cells at 16
banks and 6,650 at 8 banks.

3 Decision
==========

The bank count is 8 or 16, whichever brings the top nearer its planned size.
RAMP_BANKS was set to 8 (commit 5369359). The same script then gave 31,132
logic cells of the top's own (5,359 flops), under the bar. Two ramps are
resident, and the throughput requirement is 3.2 pixels per cycle. The
workload run of the bench measures 3.616 at 8 banks (commit d9e1e97), which
also meets the specification's locked goal of 3.5.

The global route of the first top placements supports the decision: at 16
banks the column overflowed on Metal2 and Metal3 throughout (53 to 58% use
before the overflow), while at 8 banks the overflow is confined to the nets
that cross the SRAMs vertically (runs/top_place_1.rst).

4 Not Checked
=============

The 16-bank count was taken once, before the span control and lane start were
reworked for timing; it was not repeated on the final RTL.
