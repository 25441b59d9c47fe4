// ---------------------------------------------------------------------------
// gen_ramp_return.sv
// Return select and port registers of one slice
// ---------------------------------------------------------------------------
module gen_ramp_return #(
  parameter  int BANK_W = 4,
  localparam int BANKS  = 1 << BANK_W
) (
  input  logic                   paint_clk,
  input  logic                   rst_n,
  input  logic [1:0]             served,
  input  logic [1:0][BANK_W-1:0] served_bank,
  input  logic [BANKS-1:0][63:0] bank_data,
  output logic [63:0]            rsp_data0,
  output logic [63:0]            rsp_data1
);

  logic [1:0]             load_issue;
  logic [1:0][BANK_W-1:0] bank_issue;
  logic [1:0]             load_port;
  logic [1:0][BANKS-1:0]  select_port;
  logic [1:0][63:0]       selected;

  // ---------------------------------------------------------------------------
  // Select pipeline
  // ---------------------------------------------------------------------------
  // The bank number is decoded one cycle early, so the select is one-hot and
  // registered when the bank data arrives.
  always_ff @(posedge paint_clk) begin
    if (!rst_n) begin
      load_issue <= '0;
      load_port  <= '0;
    end else begin
      load_issue <= served;
      load_port  <= load_issue;
    end
  end

  always_ff @(posedge paint_clk) begin
    for (int j = 0; j < 2; j++) begin
      if (served[j]) begin
        bank_issue[j] <= served_bank[j];
      end
      if (load_issue[j]) begin
        for (int b = 0; b < BANKS; b++) begin
          select_port[j][b] <= (bank_issue[j] == BANK_W'(b));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return select
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      selected[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected[j] = selected[j] | (bank_data[b] & {64{select_port[j][b]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // Each entry loads when its own read returns. A conflicting beat fills its
  // entries over several cycles, and the credit keeps the previous beat safe.
  always_ff @(posedge paint_clk) begin
    if (load_port[0]) begin
      rsp_data0 <= selected[0];
    end
    if (load_port[1]) begin
      rsp_data1 <= selected[1];
    end
  end

endmodule
