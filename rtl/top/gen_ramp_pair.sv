// ---------------------------------------------------------------------------
// gen_ramp_pair.sv
// Repeaters and banks of one pair channel
// ---------------------------------------------------------------------------
module gen_ramp_pair #(
  parameter int PAIR   = 0,
  parameter int BANK_W = 3
) (
  input  logic              paint_clk,
  input  logic              rst_n,
  input  logic              sram_block,
  input  logic              scan_en,
  input  logic              go,
  input  logic [1:0]        cmd_mem,
  input  logic [1:0][5:0]   cmd_address,
  input  logic              acc_take,
  input  logic              acc_write,
  input  logic [BANK_W-1:0] acc_bank,
  input  logic [5:0]        acc_word,
  input  logic [63:0]       acc_wdata,
  output logic [1:0][63:0]  bank_data
);

  logic [1:0]      repeat_mem;
  logic [1:0][5:0] repeat_address;
  logic [1:0]      repeat_acc;
  logic            repeat_write;
  logic [5:0]      repeat_word;
  logic [63:0]     repeat_wdata;

  // ---------------------------------------------------------------------------
  // Repeaters at the channel mouth
  // ---------------------------------------------------------------------------
  // Loaded every cycle, with no enable. The arbiter resends a held command,
  // and a bus access is caught at its take edge.
  always_ff @(posedge paint_clk) begin
    repeat_mem     <= cmd_mem;
    repeat_address <= cmd_address;
    for (int j = 0; j < 2; j++) begin
      repeat_acc[j] <= acc_take & (acc_bank == BANK_W'(2 * PAIR + j));
    end
    repeat_write   <= acc_write;
    repeat_word    <= acc_word;
    repeat_wdata   <= acc_wdata;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 2; j++) begin : g_bank
    gen_ramp_bank u_bank (
      .paint_clk    (paint_clk),
      .rst_n        (rst_n),
      .sram_block   (sram_block),
      .scan_en      (scan_en),
      .go           (go),
      .beat_mem     (repeat_mem[j]),
      .beat_address (repeat_address[j]),
      .acc_here     (repeat_acc[j]),
      .acc_write    (repeat_write),
      .acc_word     (repeat_word),
      .acc_wdata    (repeat_wdata),
      .bank_data    (bank_data[j])
    );
  end

endmodule
