// ---------------------------------------------------------------------------
// ramp_side_queue.sv
// One side's queue control with its lane 0 queue
// ---------------------------------------------------------------------------
module ramp_side_queue (
  input  logic       paint_clk,
  input  logic       rst_n,
  input  logic       front_now,
  input  logic       in_valid,
  input  logic [9:0] in_entry0,
  input  logic [9:0] in_entry1,
  input  logic       pop_request,
  output logic       front_taken,
  output logic       slot_room,
  output logic       store_empty,
  output logic       head_full,
  output logic [3:0] beat_count,
  output logic       head_valid,
  output logic [8:0] head_entry0,
  output logic [8:0] head_entry1
);

  logic reset_n;
  logic booted = 1'b0;

  // the paint domain is reset before it runs
  always_ff @(posedge paint_clk) booted <= 1'b1;
  assign reset_n = rst_n & booted;

  logic       fill_slot;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       head_slot;

  // The arbiter pops only a full head (complete needs head_full).
  gen_ramp_queue_ctrl #(
    .STORE_DEPTH (6)
  ) u_queue_ctrl (
    .paint_clk     (paint_clk),
    .rst_n         (reset_n),
    .front_now     (front_now),
    .in_valid      (in_valid),
    .pop           (pop_request & head_full),
    .front_taken   (front_taken),
    .slot_room     (slot_room),
    .store_empty   (store_empty),
    .fill_slot     (fill_slot),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .head_slot     (head_slot),
    .head_full     (head_full),
    .beat_count    (beat_count)
  );

  gen_ramp_queue #(
    .STORE_DEPTH (6),
    .ENTRY_W     (9)
  ) u_queue (
    .paint_clk     (paint_clk),
    .in_valid      (in_valid),
    .in_entry0     (in_entry0),
    .in_entry1     (in_entry1),
    .front_taken   (front_taken),
    .slot_room     (slot_room),
    .store_empty   (store_empty),
    .fill_slot     (fill_slot),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .head_slot     (head_slot),
    .head_valid    (head_valid),
    .head_entry0   (head_entry0),
    .head_entry1   (head_entry1)
  );

endmodule
