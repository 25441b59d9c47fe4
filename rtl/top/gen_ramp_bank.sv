// ---------------------------------------------------------------------------
// gen_ramp_bank.sv
// One ramp bank: SRAM and data register
// ---------------------------------------------------------------------------
module gen_ramp_bank (
  input  logic        paint_clk,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] bank_data
);

  logic [63:0] read_data;
  logic        read_done;

  pg_ramp_bank_ram u_ram (
    .paint_clk    (paint_clk),
    .mem_enable   (mem_enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Bank data register
  // ---------------------------------------------------------------------------
  // Loaded straight from the macro pins with no logic in between, because the
  // macro's clock-to-output leaves little of the period. read_done has no
  // reset, so that no reset net runs into the pair channel. read_enable is
  // held low through the paint reset, so read_done is defined after one edge.
  always_ff @(posedge paint_clk) begin
    read_done <= read_enable;
    if (read_done) begin
      bank_data <= read_data;
    end
  end

endmodule
