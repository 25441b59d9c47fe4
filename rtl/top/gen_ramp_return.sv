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
  input  logic                   lend,
  input  logic [BANK_W-1:0]      lend_bank,
  input  logic [BANKS-1:0][63:0] bank_data,
  output logic [63:0]            rsp_data0,
  output logic [63:0]            rsp_data1,
  output logic [63:0]            lent_data
);

  logic [1:0]             load_issue;
  logic [1:0][BANK_W-1:0] bank_issue;
  logic [1:0]             load_port;
  logic                   lend_issue;
  logic                   lend_port;
  logic [1:0][BANKS-1:0]  select_port;
  logic [63:0]            selected0;
  logic [63:0]            selected1;

  // ---------------------------------------------------------------------------
  // Select pipeline
  // ---------------------------------------------------------------------------
  // The bank number is decoded one cycle early, so the select is one-hot and
  // registered when the bank data arrives. A bus read borrows the entry 0
  // select in a cycle where the arbiter serves no entry 0 request, and reads
  // its bank through it, to avoid a select of its own.
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_issue <= '0;
      load_port  <= '0;
      lend_issue <= 1'b0;
      lend_port  <= 1'b0;
    end else begin
      load_issue <= served;
      load_port  <= load_issue;
      lend_issue <= lend;
      lend_port  <= lend_issue;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (lend) begin
      bank_issue[0] <= lend_bank;
    end else if (served[0]) begin
      bank_issue[0] <= served_bank[0];
    end
    if (served[1]) begin
      bank_issue[1] <= served_bank[1];
    end
    for (int b = 0; b < BANKS; b++) begin
      if (load_issue[0] | lend_issue) begin
        select_port[0][b] <= (bank_issue[0] == BANK_W'(b));
      end
      if (load_issue[1]) begin
        select_port[1][b] <= (bank_issue[1] == BANK_W'(b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return select
  // ---------------------------------------------------------------------------
  always_comb begin
    selected0 = '0;
    selected1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (select_port[0][b]) begin
        selected0 = selected0 | bank_data[b];
      end
      if (select_port[1][b]) begin
        selected1 = selected1 | bank_data[b];
      end
    end
  end

  assign lent_data = selected0 & {64{lend_port}};

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // Each entry loads when its own read returns. A conflicting beat fills its
  // entries over several cycles, and the credit keeps the previous beat safe.
  always_ff @(posedge paint_clk) begin
    if (load_port[0]) begin
      rsp_data0 <= selected0;
    end
    if (load_port[1]) begin
      rsp_data1 <= selected1;
    end
  end

endmodule
