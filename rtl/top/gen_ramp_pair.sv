// ---------------------------------------------------------------------------
// gen_ramp_pair.sv
// Repeaters, SRAM enables and banks of one pair channel
// ---------------------------------------------------------------------------
module gen_ramp_pair #(
  parameter int PAIR   = 0,
  parameter int BANK_W = 3
) (
  input  logic              paint_clk,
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
  logic [1:0]      beat_enable;
  logic [1:0]      acc_enable;
  logic [1:0]      mem_enable;
  logic [1:0]      write_enable;
  logic [1:0]      read_enable;
  logic [1:0][5:0] address;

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
  // SRAM enables
  // ---------------------------------------------------------------------------
  // Forced low during scan shift. Beat reads are also forced low by
  // sram_block, which rises a cycle ahead of the paint reset and falls at its
  // release, so the asynchronous clear behind go never reaches a pin. A bus
  // access was checked against sram_block at its take and comes from
  // repeaters without reset, so one taken just before sram_block rises still
  // reaches the SRAM.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      beat_enable[j]  = repeat_mem[j] & go & ~(sram_block | scan_en);
      acc_enable[j]   = repeat_acc[j] & ~scan_en;
      mem_enable[j]   = beat_enable[j] | acc_enable[j];
      write_enable[j] = acc_enable[j] & repeat_write;
      read_enable[j]  = mem_enable[j] & ~write_enable[j];
      address[j]      = repeat_acc[j] ? repeat_word : repeat_address[j];
    end
  end

  // bus access and beat never meet in one bank
  always_ff @(posedge paint_clk) begin
    if (|beat_enable) begin
      assert (!(|(repeat_acc & beat_enable)));
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 2; j++) begin : g_bank
    gen_ramp_bank u_bank (
      .paint_clk    (paint_clk),
      .mem_enable   (mem_enable[j]),
      .write_enable (write_enable[j]),
      .read_enable  (read_enable[j]),
      .address      (address[j]),
      .write_data   (repeat_wdata),
      .bank_data    (bank_data[j])
    );
  end

endmodule
