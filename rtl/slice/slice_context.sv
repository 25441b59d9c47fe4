// ---------------------------------------------------------------------------
// slice_context.sv
// One paint context written from the setup bus
// ---------------------------------------------------------------------------
module slice_context (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [1:0]   write_addr,
  input  logic [119:0] write_data,
  output logic [39:0]  step_u,
  output logic [39:0]  step_v,
  output logic [39:0]  step_w,
  output logic [23:0]  k0,
  output logic [23:0]  k1,
  output logic [23:0]  k2,
  output logic [23:0]  k3,
  output logic [23:0]  k4,
  output logic [23:0]  k5,
  output logic [7:0]   control
);

  // steps
  always_ff @(posedge clk) begin
    if (write_valid && write_addr == 2'd0) begin
      step_u <= write_data[39:0];
      step_v <= write_data[79:40];
      step_w <= write_data[119:80];
    end
  end

  // gradient constants k0 to k4
  always_ff @(posedge clk) begin
    if (write_valid && write_addr == 2'd1) begin
      k0 <= write_data[23:0];
      k1 <= write_data[47:24];
      k2 <= write_data[71:48];
      k3 <= write_data[95:72];
      k4 <= write_data[119:96];
    end
  end

  // k5 and control
  always_ff @(posedge clk) begin
    if (write_valid && write_addr == 2'd2) begin
      k5      <= write_data[23:0];
      control <= write_data[31:24];
    end
  end

endmodule
