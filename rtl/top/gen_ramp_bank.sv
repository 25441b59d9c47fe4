// ---------------------------------------------------------------------------
// gen_ramp_bank.sv
// One ramp bank: address select, SRAM and data register
// ---------------------------------------------------------------------------
module gen_ramp_bank #(
  parameter  int BANK     = 0,
  parameter  int BANK_W   = 4,
  localparam int REQUESTS = 8
) (
  input  logic                            paint_clk,
  input  logic                            rst_n,
  input  logic                            sram_block,
  input  logic                            scan_en,
  input  logic [REQUESTS-1:0]             read_first,
  input  logic [REQUESTS-1:0][BANK_W-1:0] req_bank,
  input  logic [REQUESTS-1:0][5:0]        req_word,
  input  logic                            acc_take,
  input  logic                            acc_write,
  input  logic [BANK_W-1:0]               acc_bank,
  input  logic [5:0]                      acc_word,
  input  logic [63:0]                     acc_wdata,
  output logic [63:0]                     bank_data
);

  logic [REQUESTS-1:0] read_select;
  logic                acc_here;
  logic                beat_read;
  logic [5:0]          read_word;
  logic                blocked;
  logic                mem_enable;
  logic                write_enable;
  logic                read_enable;
  logic [5:0]          address;
  logic [63:0]         read_data;
  logic                read_done;

  // ---------------------------------------------------------------------------
  // Address select
  // ---------------------------------------------------------------------------
  always_comb begin
    read_word = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      read_select[i] = read_first[i] & (req_bank[i] == BANK_W'(BANK));
      read_word      = read_word | (req_word[i] & {6{read_select[i]}});
    end
  end

  assign acc_here  = acc_take & (acc_bank == BANK_W'(BANK));
  assign beat_read = |read_select & ~acc_here;
  assign address   = acc_here ? acc_word : read_word;

  // ---------------------------------------------------------------------------
  // SRAM enables
  // ---------------------------------------------------------------------------
  // Forced low during scan shift and by sram_block, which rises a cycle ahead
  // of the paint reset and falls at its release. The asynchronous clear of the
  // control state behind these enables therefore never reaches a pin.
  assign blocked      = sram_block | scan_en;
  assign mem_enable   = (acc_here | beat_read) & ~blocked;
  assign write_enable = acc_here & acc_write & ~blocked;
  assign read_enable  = (beat_read | (acc_here & ~acc_write)) & ~blocked;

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
