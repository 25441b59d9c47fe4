// ---------------------------------------------------------------------------
// gen_ramp_access.sv
// Bus access to the ramp banks
// ---------------------------------------------------------------------------
module gen_ramp_access #(
  parameter int BANK_W = 4
) (
  input  logic              paint_clk,
  input  logic              rst_n,
  input  logic              sram_block,
  input  logic              acc_valid,
  input  logic              acc_write,
  input  logic [9:0]        acc_entry,
  input  logic [63:0]       lent_data,
  output logic              acc_take,
  output logic              acc_read,
  output logic [BANK_W-1:0] acc_bank,
  output logic [5:0]        acc_word,
  output logic              lend,
  output logic [BANK_W-1:0] lend_bank,
  output logic              acc_done,
  output logic [63:0]       acc_rdata
);

  logic acc_busy;
  logic acc_issue;
  logic done_issue;
  logic read_issue;
  logic done_data;
  logic read_data;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // acc_valid may stay high until acc_done, so the busy flag keeps an access
  // from being taken twice. The pair channels' repeaters take the access at
  // the take edge and present it to its bank at the next one.
  assign acc_bank = acc_entry[BANK_W-1:0];
  assign acc_word = acc_entry[BANK_W+5:BANK_W];
  assign acc_take = acc_valid & ~acc_busy & ~sram_block;
  assign acc_read = acc_take & ~acc_write;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_busy   <= 1'b0;
      acc_issue  <= 1'b0;
      lend       <= 1'b0;
      done_issue <= 1'b0;
      read_issue <= 1'b0;
      done_data  <= 1'b0;
      read_data  <= 1'b0;
      acc_done   <= 1'b0;
    end else begin
      acc_busy   <= acc_take | (acc_busy & ~acc_done);
      acc_issue  <= acc_take;
      lend       <= acc_read;
      done_issue <= acc_issue;
      read_issue <= lend;
      done_data  <= done_issue;
      read_data  <= read_issue;
      acc_done   <= done_data;

      // only resident ramps are mapped
      if (acc_take) begin
        assert (32'(acc_entry) < (1 << (BANK_W + 6)));
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (acc_take) begin
      lend_bank <= acc_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The bank data comes through the borrowed lane 0 return select.
  always_ff @(posedge paint_clk) begin
    if (read_data) begin
      acc_rdata <= lent_data;
    end
  end

endmodule
