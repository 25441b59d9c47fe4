// ---------------------------------------------------------------------------
// gen_ramp_queue_ctrl.sv
// Shared pointers and head control of the request queues
// ---------------------------------------------------------------------------
module gen_ramp_queue_ctrl #(
  parameter  int STORE_DEPTH = 7,
  localparam int POINTER_W   = $clog2(STORE_DEPTH),
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 2)
) (
  input  logic                 paint_clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic                 pop,
  output logic                 store_write,
  output logic [POINTER_W-1:0] write_pointer,
  output logic [POINTER_W-1:0] read_pointer,
  output logic                 head_load,
  output logic                 head_from_store,
  output logic                 head_full,
  output logic [COUNT_W-1:0]   beat_count
);

  logic               head_free;
  logic               store_empty;
  logic               store_read;
  logic [COUNT_W-1:0] store_count;
  logic [COUNT_W-1:0] store_count_next;

  // ---------------------------------------------------------------------------
  // Head and store moves
  // ---------------------------------------------------------------------------
  // A beat goes straight into the head (request) register when the store is
  // empty, so an uncontended request spends a single edge in the queue.
  assign head_free       = ~head_full | pop;
  assign head_load       = head_free & (push | ~store_empty);
  assign head_from_store = ~store_empty;
  assign store_read      = head_free & ~store_empty;
  assign store_write     = push & ~(head_free & store_empty);
  assign beat_count      = store_count + COUNT_W'(head_full);

  assign store_count_next = store_count + COUNT_W'(store_write) - COUNT_W'(store_read);

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------
  // store_empty is kept as a flop of its own because it selects the source of
  // every request register bit.
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
      store_empty   <= 1'b1;
      head_full     <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count_next;
      store_empty <= (store_count_next == '0);
      head_full   <= head_load | (head_full & ~pop);

      // store overflow
      assert (!(store_write && !store_read && store_count == COUNT_W'(STORE_DEPTH)));
    end
  end

endmodule
