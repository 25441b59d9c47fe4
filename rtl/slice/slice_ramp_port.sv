// ---------------------------------------------------------------------------
// slice_ramp_port.sv
// Ramp request, fraction FIFO and response register
// ---------------------------------------------------------------------------
module slice_ramp_port
  import pg_pkg::*;
(
  input  logic        clk_front,
  input  logic        clk_back,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_void,
  input  logic [9:0]  in_entry0,
  input  logic [9:0]  in_entry1,
  input  logic [7:0]  in_fraction,
  output logic        req_valid,
  output logic [9:0]  req_entry0,
  output logic [9:0]  req_entry1,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data0,
  input  logic [63:0] rsp_data1,
  output logic        out_valid,
  output logic        out_void,
  output logic [7:0]  out_fraction,
  output logic [63:0] out_data0,
  output logic [63:0] out_data1
);

  localparam int PTR_W = $clog2(FRAC_FIFO_DEPTH);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_front) begin
    req_entry0 <= in_entry0;
    req_entry1 <= in_entry1;
  end

  // ---------------------------------------------------------------------------
  // Fraction FIFO
  // ---------------------------------------------------------------------------
  // Pushed on clk_front with the request register and popped on clk_back with
  // the response register. Both clocks are gated copies of paint_clk, and the
  // top's credit keeps the FIFO from overflowing, so each side owns its pointer.
  logic [PTR_W-1:0] push_ptr;
  logic [PTR_W-1:0] pop_ptr;
  logic             fifo_void     [FRAC_FIFO_DEPTH];
  logic [7:0]       fifo_fraction [FRAC_FIFO_DEPTH];

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr <= '0;
    end else if (in_valid) begin
      push_ptr <= push_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk_front) begin
    if (in_valid) begin
      fifo_void[push_ptr]     <= in_void;
      fifo_fraction[push_ptr] <= in_fraction;
    end
  end

  always_ff @(posedge clk_back or negedge rst_n) begin
    if (!rst_n) begin
      pop_ptr <= '0;
    end else if (rsp_valid) begin
      pop_ptr <= pop_ptr + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_back or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk_back) begin
    out_void     <= fifo_void[pop_ptr];
    out_fraction <= fifo_fraction[pop_ptr];
    out_data0    <= rsp_data0;
    out_data1    <= rsp_data1;
  end

endmodule
