// ---------------------------------------------------------------------------
// paint_slice.sv
// Paint generator slice, one pixel lane
// ---------------------------------------------------------------------------
module paint_slice
  import pg_pkg::*;
(
  input  logic         paint_clk,
  input  logic         paint_rst_n,
  input  logic         setup_valid,
  input  logic         setup_ctx,
  input  logic [1:0]   setup_addr,
  input  logic [119:0] setup_data,
  input  logic         deal_valid,
  input  logic         deal_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         deal_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         front_enable,
  input  logic         back_enable,
  output logic         ramp_req_valid,
  output logic [9:0]   ramp_req_entry0,
  output logic [9:0]   ramp_req_entry1,
  input  logic         ramp_rsp_valid,
  input  logic [63:0]  ramp_rsp_data0,
  input  logic [63:0]  ramp_rsp_data1,
  output logic         pix_valid,
  output logic [63:0]  pix_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------
  logic clk_front;
  logic clk_back;

  pg_clock_gate u_front_gate (
    .clk       (paint_clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_front)
  );

  pg_clock_gate u_back_gate (
    .clk       (paint_clk),
    .enable    (back_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_back)
  );

  // ---------------------------------------------------------------------------
  // Setup bus
  // ---------------------------------------------------------------------------
  // Every setup word is registered at the port and written one edge later, so
  // a lane start must arrive at least one cycle ahead of its deal_first.
  localparam logic [1:0] SETUP_LANE_START = 2'd3;

  logic         setup_valid_q;
  logic         setup_ctx_q;
  logic [1:0]   setup_addr_q;
  logic [119:0] setup_data_q;

  always_ff @(posedge paint_clk or negedge paint_rst_n) begin
    if (!paint_rst_n) begin
      setup_valid_q <= 1'b0;
    end else begin
      setup_valid_q <= setup_valid;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (setup_valid) begin
      setup_ctx_q  <= setup_ctx;
      setup_addr_q <= setup_addr;
      setup_data_q <= setup_data;
    end
  end

  logic constant_write;
  logic context0_write;
  logic context1_write;
  logic start_push;

  assign constant_write = setup_valid_q & (setup_addr_q != SETUP_LANE_START);
  assign context0_write = constant_write & ~setup_ctx_q;
  assign context1_write = constant_write & setup_ctx_q;
  assign start_push     = setup_valid_q & (setup_addr_q == SETUP_LANE_START);

  // ---------------------------------------------------------------------------
  // Paint contexts
  // ---------------------------------------------------------------------------
  logic [39:0] ctx0_step_u;
  logic [39:0] ctx0_step_v;
  logic [39:0] ctx0_step_w;
  logic [23:0] ctx0_k0;
  logic [23:0] ctx0_k1;
  logic [23:0] ctx0_k2;
  logic [23:0] ctx0_k3;
  logic [23:0] ctx0_k4;
  logic [23:0] ctx0_k5;
  logic [7:0]  ctx0_control;

  logic [39:0] ctx1_step_u;
  logic [39:0] ctx1_step_v;
  logic [39:0] ctx1_step_w;
  logic [23:0] ctx1_k0;
  logic [23:0] ctx1_k1;
  logic [23:0] ctx1_k2;
  logic [23:0] ctx1_k3;
  logic [23:0] ctx1_k4;
  logic [23:0] ctx1_k5;
  logic [7:0]  ctx1_control;

  slice_context u_context0 (
    .clk         (paint_clk),
    .write_valid (context0_write),
    .write_addr  (setup_addr_q),
    .write_data  (setup_data_q),
    .step_u      (ctx0_step_u),
    .step_v      (ctx0_step_v),
    .step_w      (ctx0_step_w),
    .k0          (ctx0_k0),
    .k1          (ctx0_k1),
    .k2          (ctx0_k2),
    .k3          (ctx0_k3),
    .k4          (ctx0_k4),
    .k5          (ctx0_k5),
    .control     (ctx0_control)
  );

  slice_context u_context1 (
    .clk         (paint_clk),
    .write_valid (context1_write),
    .write_addr  (setup_addr_q),
    .write_data  (setup_data_q),
    .step_u      (ctx1_step_u),
    .step_v      (ctx1_step_v),
    .step_w      (ctx1_step_w),
    .k0          (ctx1_k0),
    .k1          (ctx1_k1),
    .k2          (ctx1_k2),
    .k3          (ctx1_k3),
    .k4          (ctx1_k4),
    .k5          (ctx1_k5),
    .control     (ctx1_control)
  );

  // ---------------------------------------------------------------------------
  // Front section
  // ---------------------------------------------------------------------------
  logic        step_valid;
  logic        step_ctx;
  logic [39:0] step_u;
  logic [39:0] step_v;
  logic [39:0] step_divisor;
  logic        step_w_positive;

  slice_stepper u_stepper (
    .paint_clk      (paint_clk),
    .clk_front      (clk_front),
    .rst_n          (paint_rst_n),
    .start_push     (start_push),
    .start_ctx      (setup_ctx_q),
    .start_data     (setup_data_q),
    .deal_valid     (deal_valid),
    .deal_first     (deal_first),
    .ctx0_step_u    (ctx0_step_u),
    .ctx0_step_v    (ctx0_step_v),
    .ctx0_step_w    (ctx0_step_w),
    .ctx1_step_u    (ctx1_step_u),
    .ctx1_step_v    (ctx1_step_v),
    .ctx1_step_w    (ctx1_step_w),
    .out_valid      (step_valid),
    .out_ctx        (step_ctx),
    .out_u          (step_u),
    .out_v          (step_v),
    .out_divisor    (step_divisor),
    .out_w_positive (step_w_positive)
  );

  logic        coord_valid;
  logic        coord_void;
  logic        coord_ctx;
  logic [23:0] coord_u;
  logic [23:0] coord_v;

  slice_perspective u_perspective (
    .clk             (clk_front),
    .rst_n           (paint_rst_n),
    .in_valid        (step_valid),
    .in_ctx          (step_ctx),
    .in_u            (step_u),
    .in_v            (step_v),
    .in_divisor      (step_divisor),
    .in_w_positive   (step_w_positive),
    .ctx0_projective (ctx0_control[6]),
    .ctx1_projective (ctx1_control[6]),
    .out_valid       (coord_valid),
    .out_void        (coord_void),
    .out_ctx         (coord_ctx),
    .out_u           (coord_u),
    .out_v           (coord_v)
  );

  logic        sweep_valid;
  logic        sweep_void;
  logic        sweep_ctx;
  logic [31:0] sweep_t;

  slice_sweep u_sweep (
    .clk        (clk_front),
    .rst_n      (paint_rst_n),
    .in_valid   (coord_valid),
    .in_void    (coord_void),
    .in_ctx     (coord_ctx),
    .in_u       (coord_u),
    .in_v       (coord_v),
    .ctx0_k0    (ctx0_k0),
    .ctx0_k1    (ctx0_k1),
    .ctx0_k2    (ctx0_k2),
    .ctx0_k3    (ctx0_k3),
    .ctx0_k4    (ctx0_k4),
    .ctx0_k5    (ctx0_k5),
    .ctx0_sweep (ctx0_control[1:0]),
    .ctx0_focal (ctx0_control[7]),
    .ctx1_k0    (ctx1_k0),
    .ctx1_k1    (ctx1_k1),
    .ctx1_k2    (ctx1_k2),
    .ctx1_k3    (ctx1_k3),
    .ctx1_k4    (ctx1_k4),
    .ctx1_k5    (ctx1_k5),
    .ctx1_sweep (ctx1_control[1:0]),
    .ctx1_focal (ctx1_control[7]),
    .out_valid  (sweep_valid),
    .out_void   (sweep_void),
    .out_ctx    (sweep_ctx),
    .out_t      (sweep_t)
  );

  logic [9:0] spread_entry0;
  logic [9:0] spread_entry1;
  logic [7:0] spread_fraction;

  slice_spread u_spread (
    .in_void     (sweep_void),
    .in_ctx      (sweep_ctx),
    .in_t        (sweep_t),
    .ctx0_spread (ctx0_control[3:2]),
    .ctx0_ramp   (ctx0_control[5:4]),
    .ctx1_spread (ctx1_control[3:2]),
    .ctx1_ramp   (ctx1_control[5:4]),
    .entry0      (spread_entry0),
    .entry1      (spread_entry1),
    .fraction    (spread_fraction)
  );

  // ---------------------------------------------------------------------------
  // Ramp port
  // ---------------------------------------------------------------------------
  logic        response_valid;
  logic        response_void;
  logic [7:0]  response_fraction;
  logic [63:0] response_data0;
  logic [63:0] response_data1;

  slice_ramp_port u_ramp_port (
    .clk_front    (clk_front),
    .clk_back     (clk_back),
    .rst_n        (paint_rst_n),
    .in_valid     (sweep_valid),
    .in_void      (sweep_void),
    .in_entry0    (spread_entry0),
    .in_entry1    (spread_entry1),
    .in_fraction  (spread_fraction),
    .req_valid    (ramp_req_valid),
    .req_entry0   (ramp_req_entry0),
    .req_entry1   (ramp_req_entry1),
    .rsp_valid    (ramp_rsp_valid),
    .rsp_data0    (ramp_rsp_data0),
    .rsp_data1    (ramp_rsp_data1),
    .out_valid    (response_valid),
    .out_void     (response_void),
    .out_fraction (response_fraction),
    .out_data0    (response_data0),
    .out_data1    (response_data1)
  );

  // ---------------------------------------------------------------------------
  // Back section
  // ---------------------------------------------------------------------------
  slice_interp u_interp (
    .clk         (clk_back),
    .rst_n       (paint_rst_n),
    .in_valid    (response_valid),
    .in_void     (response_void),
    .in_fraction (response_fraction),
    .in_data0    (response_data0),
    .in_data1    (response_data1),
    .out_valid   (pix_valid),
    .out_color   (pix_data)
  );

endmodule
