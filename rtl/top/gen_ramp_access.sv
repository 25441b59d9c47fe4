// ---------------------------------------------------------------------------
// gen_ramp_access.sv
// Bus access to the ramp banks
// ---------------------------------------------------------------------------
module gen_ramp_access #(
  parameter  int BANK_W = 4,
  localparam int BANKS  = 1 << BANK_W
) (
  input  logic                   paint_clk,
  input  logic                   rst_n,
  input  logic                   sram_block,
  input  logic                   acc_valid,
  input  logic                   acc_write,
  input  logic [BANK_W+5:0]      acc_entry,
  input  logic [BANKS-1:0][63:0] bank_data,
  output logic                   acc_take,
  output logic [BANK_W-1:0]      acc_bank,
  output logic [5:0]             acc_word,
  output logic                   acc_done,
  output logic [63:0]            acc_rdata
);

  logic              acc_busy;
  logic              read_take;
  logic              read_issue;
  logic              done_issue;
  logic              read_data;
  logic              done_data;
  logic [BANK_W-1:0] bank_issue;
  logic [BANKS-1:0]  select_data;
  logic [63:0]       selected;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // acc_valid stays high until acc_done, so the busy flag keeps the access
  // from being issued twice.
  assign acc_bank = acc_entry[BANK_W-1:0];
  assign acc_word = acc_entry[BANK_W+5:BANK_W];
  assign acc_take = acc_valid & ~acc_busy & ~sram_block;
  assign read_take = acc_take & ~acc_write;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge paint_clk) begin
    if (!rst_n) begin
      acc_busy   <= 1'b0;
      done_issue <= 1'b0;
      read_issue <= 1'b0;
      done_data  <= 1'b0;
      read_data  <= 1'b0;
      acc_done   <= 1'b0;
    end else begin
      acc_busy   <= acc_take | (acc_busy & ~acc_done);
      done_issue <= acc_take;
      read_issue <= read_take;
      done_data  <= done_issue;
      read_data  <= read_issue;
      acc_done   <= done_data;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (read_take) begin
      bank_issue <= acc_bank;
    end
    if (read_issue) begin
      for (int b = 0; b < BANKS; b++) begin
        select_data[b] <= (bank_issue == BANK_W'(b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | (bank_data[b] & {64{select_data[b]}});
    end
  end

  always_ff @(posedge paint_clk) begin
    if (read_data) begin
      acc_rdata <= selected;
    end
  end

endmodule
