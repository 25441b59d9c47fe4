// ---------------------------------------------------------------------------
// gen_ramp_queue.sv
// Request queue and request register of one slice
// ---------------------------------------------------------------------------
module gen_ramp_queue #(
  parameter  int STORE_DEPTH = 7,
  parameter  int ENTRY_W     = 10,
  localparam int POINTER_W   = $clog2(STORE_DEPTH)
) (
  input  logic                 paint_clk,
  input  logic                 in_valid,
  input  logic [9:0]           in_entry0,
  input  logic [9:0]           in_entry1,
  input  logic                 store_write,
  input  logic [POINTER_W-1:0] write_pointer,
  input  logic [POINTER_W-1:0] read_pointer,
  input  logic                 head_load,
  input  logic                 head_from_store,
  output logic                 head_valid,
  output logic [ENTRY_W-1:0]   head_entry0,
  output logic [ENTRY_W-1:0]   head_entry1
);

  logic               store_valid  [STORE_DEPTH];
  logic [ENTRY_W-1:0] store_entry0 [STORE_DEPTH];
  logic               store_step   [STORE_DEPTH];
  logic [ENTRY_W-1:0] store_entry1;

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
    if (in_valid && (store_write || (head_load && !head_from_store))) begin
      assert (in_entry1[9:8] == in_entry0[9:8]);
      assert (in_entry1[7:0] == in_entry0[7:0] || in_entry1[7:0] == in_entry0[7:0] + 8'd1);
    end
  end

  assign store_entry1 = {store_entry0[read_pointer][ENTRY_W-1:8],
                         store_entry0[read_pointer][7:0] + 8'(store_step[read_pointer])};

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  // The lane valid bit is payload here. The shared head_full flag qualifies it.
  always_ff @(posedge paint_clk) begin
    if (head_load) begin
      if (head_from_store) begin
        head_valid  <= store_valid[read_pointer];
        head_entry0 <= store_entry0[read_pointer];
        head_entry1 <= store_entry1;
      end else begin
        head_valid  <= in_valid;
        head_entry0 <= in_entry0[ENTRY_W-1:0];
        head_entry1 <= in_entry1[ENTRY_W-1:0];
      end
    end
  end

endmodule
