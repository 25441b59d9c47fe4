// ---------------------------------------------------------------------------
// gen_ramp_queue.sv
// Request queue and head slots of one slice
// ---------------------------------------------------------------------------
module gen_ramp_queue #(
  parameter  int STORE_DEPTH = 6,
  parameter  int ENTRY_W     = 10,
  localparam int POINTER_W   = $clog2(STORE_DEPTH)
) (
  input  logic                 paint_clk,
  input  logic                 in_valid,
  input  logic [9:0]           in_entry0,
  input  logic [9:0]           in_entry1,
  input  logic                 front_taken,
  input  logic                 slot_room,
  input  logic                 store_empty,
  input  logic                 fill_slot,
  input  logic [POINTER_W-1:0] write_pointer,
  input  logic [POINTER_W-1:0] read_pointer,
  input  logic                 head_slot,
  output logic                 head_valid,
  output logic [ENTRY_W-1:0]   head_entry0,
  output logic [ENTRY_W-1:0]   head_entry1
);

  logic               push;
  logic               load;
  logic [1:0]         slot_load;
  logic               store_write;
  logic               store_valid  [STORE_DEPTH];
  logic [ENTRY_W-1:0] store_entry0 [STORE_DEPTH];
  logic               store_step   [STORE_DEPTH];
  logic [ENTRY_W-1:0] store_entry1;
  logic               slot_valid   [2];
  logic [ENTRY_W-1:0] slot_entry0  [2];
  logic [ENTRY_W-1:0] slot_entry1  [2];

  // ---------------------------------------------------------------------------
  // Moves
  // ---------------------------------------------------------------------------
  // The side's queue control makes the same moves from its own slice's valid
  // bit. The slices run in lock step, so the two agree.
  assign push        = front_taken & in_valid;
  assign load        = slot_room & (push | ~store_empty);
  assign slot_load   = {load & fill_slot, load & ~fill_slot};
  assign store_write = push & ~(load & store_empty);

  // ---------------------------------------------------------------------------
  // Store
  // ---------------------------------------------------------------------------
  // entry1 is either entry0 or the next entry of the same ramp (wrapping at
  // 255 under repeat), so the store keeps a single step bit for it.
  always_ff @(posedge paint_clk) begin
    if (store_write) begin
      store_valid[write_pointer]  <= in_valid;
      store_entry0[write_pointer] <= in_entry0[ENTRY_W-1:0];
      store_step[write_pointer]   <= (in_entry1[7:0] != in_entry0[7:0]);
    end
  end

  // both entries of a lane in one ramp, entry1 equal or next
  always_ff @(posedge paint_clk) begin
    if (push) begin
      assert (in_entry1[9:8] == in_entry0[9:8]);
      assert (in_entry1[7:0] == in_entry0[7:0] || in_entry1[7:0] == in_entry0[7:0] + 8'd1);
    end
  end

  assign store_entry1 = {store_entry0[read_pointer][ENTRY_W-1:8],
                         store_entry0[read_pointer][7:0] + 8'(store_step[read_pointer])};

  // ---------------------------------------------------------------------------
  // Head slots
  // ---------------------------------------------------------------------------
  // The lane valid bit is payload here. The side's head_full qualifies it.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge paint_clk) begin
      if (slot_load[s]) begin
        if (!store_empty) begin
          slot_valid[s]  <= store_valid[read_pointer];
          slot_entry0[s] <= store_entry0[read_pointer];
          slot_entry1[s] <= store_entry1;
        end else begin
          slot_valid[s]  <= in_valid;
          slot_entry0[s] <= in_entry0[ENTRY_W-1:0];
          slot_entry1[s] <= in_entry1[ENTRY_W-1:0];
        end
      end
    end
  end

  assign head_valid  = slot_valid[head_slot];
  assign head_entry0 = slot_entry0[head_slot];
  assign head_entry1 = slot_entry1[head_slot];

endmodule
