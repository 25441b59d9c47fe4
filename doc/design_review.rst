..
   ---------------------------------------------------------------------------
   design_review.rst
   Design review findings, fixes and covering tests
   ---------------------------------------------------------------------------

#############################
Paint Generator Design Review
#############################

========
1 Scope
========

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock, reset and power plans, and
the design's own hazards. Only faults shown by a failing case were recorded.
Findings R1 to R12 come from the first pass over the plan. Findings S1 to S4
come from a second pass over the revised plan, and their fixes are in the
specification.

Testbench runs (tb/paint_gen_tb.sv) are named as the signoff command names
them, after their plusargs (test=NAME). Physical findings are covered by the
recorded flow runs and by the project's floorplan checks.

===========
2 Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - A linear repeat gradient that crosses its ramp in 32 pixels needs two
       crossbar cycles per beat. A fixed delay line for the fraction then
       blends each beat's entries with a later beat's fraction.
     - In-order fraction FIFO of 16 entries in the slice, pushed at the
       request and popped at the response (specification 8.2). It covers
       the 6-cycle ramp read with the repeaters at the pair channels'
       mouths and the queueing ahead of it (specification 8.3).
     - test=conflict (beats of up to four crossbar cycles under random
       color_ready), test=latency (the repeat gradient of this case). The
       ramp latency check (scripts/run_ramp_latency.sh) measures 6 cycles
       on every slice.
   * - R2
     - high
     - With two crossbar cycles per beat, a span queued behind about 33 beats
       gives its first color 81 to 83 cycles after acceptance (150 with 8
       banks), against the bound of 56.
     - Span admission on beat costs, and the latency budget recounted from
       the measured depths to 41 cycles without wait, with a front section
       of 23 cycles and a ramp read of 6 (specification 8.4, 10).
     - test=latency and test=latency_sweep (a cost-4 span behind a cost-2
       span with a ramp read swept over their transfers), and the latency
       stress check outside the bench. Every run with color_ready high fails
       on a first beat later than 56 cycles, and the largest is 45. test=workload fails below the
       specification's throughput, which catches an admission that holds
       spans back.
   * - R3
     - high
     - fabric_rst_n released through a synchronizer leaves the slave's
       address-phase registers cleared at the edge of the master's first
       NONSEQ, which then completes OKAY and is lost.
     - fabric_rst_n resets the slave directly as a timed input. Only its
       paint-domain copy is synchronized (specification 12.2).
     - test=reset_fabric (an access in the first cycle after the release),
       test=reset_paint
   * - R4
     - high
     - A 40 um pair channel holds 680 pins, 128 bank data flip-flops and the
       hold buffers of 274 SRAM inputs at 48 to 61% before repair. The side
       channels need about 600 vertical wires, more than 208 um can carry.
     - 60 um pair channels, 260 um side channels and early SRAM clocks
       (specification 15.3, 15.4, 16.2), and 8 ramp banks since the first
       synthesis (specification 19). The arbitration stands in the west
       side channel, and each pair channel is its own instance with
       repeaters at its mouth, so that the bank commands run down the side
       channel rather than over the SRAMs and the channel holds only the
       repeaters, enable gates, address select and bank data registers
       (specification 8.3, 15.3). The side channels became 400 um and the
       pair channels 80 um, the planned fallback, after the top's global
       route overflowed on the narrower ones.
     - The top floorplan check (scripts/check_floorplan_top.tcl) holds the
       pair and side channel widths and the keep-outs. Top Synthesis: First
       RTL and Bank Count gives the bank count. The run record Top Placement:
       Cells and Wires in the Column gives the first global route of the top
       (5,200 overflow over the SRAMs on 260 um side channels). The record Top
       Placement: Wider Channels and Clock Trunks gives the runs that followed:
       400 um side channels, channel-end buffers on nets that leave a channel
       above or below the column, and then the fallback of 80 um pair
       channels. The flow's global route of run G9 ends with no overflow, in
       the column or elsewhere.
   * - R5
     - medium
     - A clock gate inferred with its test enable tied low holds its
       registers on some shift cycles and corrupts every chain through them.
     - Every gate is sg13g2_slgcp_1 with SCE on scan_en, connected by a query
       script before scan insertion (specification 16.1).
     - The slice floorplan and scan check (scripts/check_floorplan.tcl)
       fails on a clock gate whose SCE is not on scan_en and checks the four
       stitched chains.
   * - R6
     - medium
     - paint_rst_n asserted just before an edge that writes a ramp entry
       clears the SRAM enable, write enable and address registers inside the
       SRAM's setup window and corrupts a word of a ramp in use.
     - No reset on registers that drive SRAM pins or hold crossing payload or
       read data. A command that reached the paint-side synchronizer
       completes whole (specification 12).
     - test=reset_paint, test=reset_fabric, each with ramp and record writes
       cut at swept points and readback of every word
   * - R7
     - medium
     - For paints P, Q and R on consecutive short shapes, R's constants
       arrive before Q's first pixel reaches the spread stage, and Q is drawn
       with R's spread and ramp.
     - Two paint contexts per slice, a context number with every pixel, and a
       context freed after its last beat is served (specification 8.1).
     - test=shapes
   * - R8
     - medium
     - A ramp entry written as two halves about 7 cycles apart is read half
       new, for example (FFFF, 0, 0, 0). A record rewritten in use is read
       part new or stays cached.
     - 64-bit staging with one SRAM write per word, cache invalidation, and
       rules for rewriting records and ramps in use (interface 5.2, 6).
     - test=rewrite, test=ahb
   * - R9
     - medium
     - Bands of 90 um hold 62,600 um2 of cells at 58%, while the north band
       needs about 104,000 um2 and the south band about 107,000 um2.
     - Bands of at least 150 um, sized from their cell area (specification
       15.4). With the slices of 1273.86 um the bands are about 750 um.
     - The top floorplan check (scripts/check_floorplan_top.tcl) fails on a
       band below 150 um and gives each band's utilization (specification
       15.4). In the placement of Top Placement: Cells and Wires in the
       Column the north band holds 284,200 um2 of cells (29.1%) and the south
       band 192,100 um2 (19.6%).
   * - R10
     - medium
     - A 660 by 920 um slice at 58% allows 20.7 um2 per cell, which holds only
       up to 18.5% flip-flops. At 25% the slice starts at 67%.
     - Slice sized from its synthesized cell area with scan flip-flops at
       58%, 914.40 by 1273.86 um (specification 15.2).
     - Slice Synthesis: First RTL and Lean, and Slice Placement:
       Reciprocal's First Stage. The slice floorplan check
       (scripts/check_floorplan.tcl) fails above 70% utilization.
   * - R11
     - low
     - Under pad at t >= 1, entry1 = {r, 255} + 1 = {r + 1, 0}, an entry of the
       next ramp, beyond the bank for r = 3.
     - entry1 stays in its ramp under every spread mode, and the top asserts
       it (specification 7.7).
     - test=ramp_ends (the last resident ramp, ramp 1 with 8 banks, with its
       neighbour unloaded)
   * - R12
     - low
     - If the output register advances only on a registered color_ready, a
       beat is delivered twice after each rise of color_ready.
     - Two port registers take turns on the color port behind a 2:1 select,
       with a FIFO of three slots behind them. The raw color_ready reaches
       only control flip-flops (port select, beat counts, color_valid,
       out_stop and the enable flip-flops), and every clock-gate enable of
       the color output comes from a flip-flop (specification 9).
     - test=ready (random color_ready with long stalls, every beat delivered
       once)
   * - S1
     - high
     - The crossbar has served one beat per cycle when span B (24 beats)
       starts a gradient that conflicts in every beat. Span C is accepted on
       the past rate, B holds the crossbar for 48 cycles, and C's first color
       leaves after 72 cycles.
     - Admission on the beat cost that each record declares, bounding the
       owed cycles of queued beats and the excess of beats still to arrive,
       with the first beat at cost 4 and two paced AHB accesses
       (specification 10).
     - test=latency (bursts from idle that start with the conflicting
       gradient), test=conflict
   * - S2
     - high
     - A radial gradient with its focus on the end circle has a = 0, so 1/a
       does not exist. The correct t = c/(2b) needs a division per pixel,
       and a model with the same method agrees with the wrong colors.
     - Focal form t = c / (b + sqrt(b^2)), which is c / (2b), with a
       per-pixel reciprocal, chosen by software when the magnitude of a is
       below 1/64 (specification 7.5, 7.9).
     - test=gradients (a = 0 focal and every sweep), and the model's check
       against floating-point geometry (model/check_geometry.py)
   * - S3
     - medium
     - paint_rst_n falling just before an edge, while an AHB ramp write is
       being issued, lets the SRAM pin registers capture a mix of old and new
       enable and address, so a wrong word is written.
     - Assertion synchronized as well as release. The synchronized request
       blocks every SRAM enable one cycle before the reset clears the
       control registers (specification 12.1).
     - test=reset_paint, with the reset swept over the data phase of ramp and
       record writes and readback of every word
   * - S4
     - medium
     - A single 32-bit write to the high half of one ramp entry is paired with
       a low half staged for another entry, which writes the wrong red and
       green, or stays staged and pairs with a later write.
     - Low half first, then high half of the same word. A high half without
       its staged low half gets ERROR and changes nothing (interface 5.2).
     - test=ahb (a high half without its low half, and a mismatched one)

=======================
3 Checked Without Fault
=======================

The first pass also worked through the following and found no fault: the
5-cycle ramp read for the farthest slice (6 cycles on every slice since the
pair channel repeaters, against the bound of 7), the bank data register at
the SRAM outputs (about 1.2 ns of slack at the slow corner with OCV), the bank
mapping for 16 and 8 banks, the throughput estimate of about 3.9 pixels per
cycle with 16 banks (the workload run gives 3.495 with 8 banks on the current
RTL, and gave 3.863 with 16 banks on an earlier one), the boundary paths of
the single slice constraint set in all four placements, the IR drop split of 1.5% and 1.5%, the idle power estimate of 3
to 5% of full load, the span of length 1, and the resets held inactive in
shift.
