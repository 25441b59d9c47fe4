// ---------------------------------------------------------------------------
// slice_stepper.sv
// Lane start queue and homogeneous coordinate stepping
// ---------------------------------------------------------------------------
module slice_stepper (
  input  logic         paint_clk,
  input  logic         clk_front,
  input  logic         rst_n,
  input  logic         start_push,
  input  logic         start_ctx,
  input  logic [119:0] start_data,
  input  logic         deal_valid,
  input  logic         deal_first,
  input  logic [39:0]  ctx0_step_u,
  input  logic [39:0]  ctx0_step_v,
  input  logic [39:0]  ctx0_step_w,
  input  logic [39:0]  ctx1_step_u,
  input  logic [39:0]  ctx1_step_v,
  input  logic [39:0]  ctx1_step_w,
  output logic         out_valid,
  output logic         out_ctx,
  output logic [39:0]  out_u,
  output logic [39:0]  out_v,
  output logic [39:0]  out_divisor,
  output logic         out_w_positive
);

  // ---------------------------------------------------------------------------
  // Start queue
  // ---------------------------------------------------------------------------
  // The top counts two entries and frees one at the edge that captures
  // deal_first, but the accumulators load it only at the next front edge,
  // which a stopped section can delay. A third entry keeps a new lane start
  // from overwriting it in that gap.
  localparam int START_ENTRIES = 3;

  logic [1:0]   push_ptr;
  logic [1:0]   pop_ptr;
  logic [119:0] start_entry [START_ENTRIES];
  logic         start_entry_ctx [START_ENTRIES];

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr <= 2'd0;
    end else if (start_push) begin
      push_ptr <= (push_ptr == 2'(START_ENTRIES - 1)) ? 2'd0 : push_ptr + 2'd1;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (start_push) begin
      start_entry[push_ptr]     <= start_data;
      start_entry_ctx[push_ptr] <= start_ctx;
    end
  end

  // ---------------------------------------------------------------------------
  // Deal capture
  // ---------------------------------------------------------------------------
  logic deal_valid_q;
  logic deal_first_q;

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      deal_valid_q <= 1'b0;
      deal_first_q <= 1'b0;
    end else begin
      deal_valid_q <= deal_valid;
      deal_first_q <= deal_first;
    end
  end

  logic start_pop;

  assign start_pop = deal_valid_q & deal_first_q;

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      pop_ptr <= 2'd0;
    end else if (start_pop) begin
      pop_ptr <= (pop_ptr == 2'(START_ENTRIES - 1)) ? 2'd0 : pop_ptr + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  logic [39:0] step_u;
  logic [39:0] step_v;
  logic [39:0] step_w;

  assign step_u = out_ctx ? ctx1_step_u : ctx0_step_u;
  assign step_v = out_ctx ? ctx1_step_v : ctx0_step_v;
  assign step_w = out_ctx ? ctx1_step_w : ctx0_step_w;

  logic [39:0] w;
  logic [39:0] w_next;
  logic        w_next_positive;

  assign w_next          = start_pop ? start_entry[pop_ptr][119:80] : w + step_w;
  assign w_next_positive = ~w_next[39] & (|w_next[38:0]);

  always_ff @(posedge clk_front) begin
    if (start_pop) begin
      out_ctx <= start_entry_ctx[pop_ptr];
      out_u   <= start_entry[pop_ptr][39:0];
      out_v   <= start_entry[pop_ptr][79:40];
    end else if (deal_valid_q) begin
      out_u <= out_u + step_u;
      out_v <= out_v + step_v;
    end
  end

  // W is kept whole for stepping, and a divisor of at least 1 is formed here
  // for the reciprocal. A pixel with W not positive is voided downstream.
  always_ff @(posedge clk_front) begin
    if (deal_valid_q) begin
      w              <= w_next;
      out_divisor    <= w_next_positive ? w_next : 40'd1;
      out_w_positive <= w_next_positive;
    end
  end

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= deal_valid_q;
    end
  end

endmodule
