// ---------------------------------------------------------------------------
// gen_ramp_bank.sv
// One ramp bank: SRAM enables, SRAM and data register
// ---------------------------------------------------------------------------
module gen_ramp_bank (
  input  logic        paint_clk,
  input  logic        rst_n,
  input  logic        sram_block,
  input  logic        scan_en,
  input  logic        go,
  input  logic        beat_mem,
  input  logic [5:0]  beat_address,
  input  logic        acc_here,
  input  logic        acc_write,
  input  logic [5:0]  acc_word,
  input  logic [63:0] acc_wdata,
  output logic [63:0] bank_data
);

  logic        beat_enable;
  logic        acc_enable;
  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [5:0]  address;
  logic [63:0] read_data;
  logic        read_done;

  // ---------------------------------------------------------------------------
  // SRAM enables
  // ---------------------------------------------------------------------------
  // Forced low during scan shift. Beat reads are also forced low by
  // sram_block, which rises a cycle ahead of the paint reset and falls at its
  // release, so the asynchronous clear behind go never reaches a pin. A bus
  // access was checked against sram_block at its take and comes from
  // repeaters without reset, so one taken just before sram_block rises still
  // reaches the SRAM.
  assign beat_enable  = beat_mem & go & ~(sram_block | scan_en);
  assign acc_enable   = acc_here & ~scan_en;
  assign mem_enable   = beat_enable | acc_enable;
  assign write_enable = acc_enable & acc_write;
  assign read_enable  = mem_enable & ~write_enable;
  assign address      = acc_here ? acc_word : beat_address;

  // bus access and beat never meet in one bank
  always_ff @(posedge paint_clk) begin
    if (!scan_en) begin
      assert (!(acc_here && beat_enable));
    end
  end

  pg_ramp_bank_ram u_ram (
    .paint_clk    (paint_clk),
    .mem_enable   (mem_enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (acc_wdata),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Bank data register
  // ---------------------------------------------------------------------------
  // Loaded straight from the macro pins with no logic in between, because the
  // macro's clock-to-output leaves little of the period.
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (read_done) begin
      bank_data <= read_data;
    end
  end

endmodule
