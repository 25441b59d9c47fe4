// ---------------------------------------------------------------------------
// gen_ramp_queue_ctrl.sv
// Queue pointers and head slots of one side
// ---------------------------------------------------------------------------
module gen_ramp_queue_ctrl #(
  parameter  int STORE_DEPTH = 6,
  localparam int POINTER_W   = $clog2(STORE_DEPTH),
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 3)
) (
  input  logic                 paint_clk,
  input  logic                 rst_n,
  input  logic                 front_now,
  input  logic                 in_valid,
  input  logic                 pop,
  output logic                 front_taken,
  output logic                 slot_room,
  output logic                 store_empty,
  output logic                 fill_slot,
  output logic [POINTER_W-1:0] write_pointer,
  output logic [POINTER_W-1:0] read_pointer,
  output logic                 head_slot,
  output logic                 head_full,
  output logic [COUNT_W-1:0]   beat_count
);

  logic               push;
  logic               load;
  logic               store_write;
  logic               store_read;
  logic [1:0]         slot_count;
  logic [COUNT_W-1:0] store_count;
  logic [COUNT_W-1:0] store_count_next;

  // ---------------------------------------------------------------------------
  // Slot and store moves
  // ---------------------------------------------------------------------------
  // Two head slots per lane: the arbiter works on one while the next beat is
  // loaded into the other. A slot loads only on registered state and on a
  // slice's request, so the load enables never wait for the arbitration. A
  // freed slot is refilled one cycle after the pop, which still keeps one
  // beat per cycle. Each lane's queue forms the same moves from its own
  // slice's valid bit, so these are the side's counts of them.
  assign push            = front_taken & in_valid;
  assign slot_room       = (slot_count != 2'd2);
  assign load            = slot_room & (push | ~store_empty);
  assign store_read      = load & ~store_empty;
  assign store_write     = push & ~(load & store_empty);
  assign head_full       = (slot_count != 2'd0);
  assign beat_count      = store_count + COUNT_W'(slot_count);

  assign store_count_next = store_count + COUNT_W'(store_write) - COUNT_W'(store_read);

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_taken   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
      store_empty   <= 1'b1;
      slot_count    <= 2'd0;
      fill_slot     <= 1'b0;
      head_slot     <= 1'b0;
    end else begin
      front_taken <= front_now;
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count_next;
      store_empty <= (store_count_next == '0);
      slot_count  <= slot_count + 2'(load) - 2'(pop);
      fill_slot   <= fill_slot ^ load;
      head_slot   <= head_slot ^ pop;

      // store overflow, pop of an empty head
      if (store_write && !store_read) begin
        assert (store_count != COUNT_W'(STORE_DEPTH));
      end
      if (pop) begin
        assert (slot_count != 2'd0);
      end
    end
  end

endmodule
