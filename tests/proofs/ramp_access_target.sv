// ---------------------------------------------------------------------------
// ramp_access_target.sv
// Bus target and crossbar access, every reader of acc_done
// ---------------------------------------------------------------------------
module ramp_access_target (
  input  logic             paint_clk,
  input  logic             rst_n,
  input  logic             sram_block,
  input  logic             cmd_req,
  input  logic             cmd_ramp,
  input  logic             cmd_write,
  input  logic [9:0]       cmd_addr,
  input  logic [63:0]      cmd_wdata,
  output logic             cmd_ack,
  output logic [63:0]      cmd_rdata,
  input  logic             fabric_rst_n,
  output logic             paint_in_reset,
  output logic             bus_req,
  output logic             bus_write,
  output logic             bus_store,
  output logic [7:0]       bus_addr,
  output logic [63:0]      bus_wdata,
  input  logic             bus_grant,
  input  logic [1:0][63:0] store_rdata,
  output logic             record_write,
  output logic [5:0]       record_id,
  input  logic             beats_owed,
  input  logic [63:0]      lent_data,
  output logic             acc_valid,
  output logic             acc_write,
  output logic [9:0]       acc_entry,
  output logic [63:0]      acc_wdata,
  output logic             acc_take,
  output logic             acc_read,
  output logic [2:0]       acc_bank,
  output logic [5:0]       acc_word,
  output logic             lend,
  output logic [2:0]       lend_bank,
  output logic [63:0]      acc_rdata
);

  logic reset_n;
  logic booted = 1'b0;

  // the paint domain is reset before it runs
  always_ff @(posedge paint_clk) booted <= 1'b1;
  assign reset_n = rst_n & booted;

  logic acc_done;

  gen_ahb_target u_ahb_target (
    .paint_clk      (paint_clk),
    .rst_n          (reset_n),
    .sram_block     (sram_block),
    .cmd_req        (cmd_req),
    .cmd_ramp       (cmd_ramp),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_rdata      (cmd_rdata),
    .fabric_rst_n   (fabric_rst_n),
    .paint_in_reset (paint_in_reset),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_store      (bus_store),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_grant      (bus_grant),
    .store_rdata    (store_rdata),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_entry      (acc_entry),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .record_write   (record_write),
    .record_id      (record_id),
    .beats_owed     (beats_owed)
  );

  gen_ramp_access #(
    .BANK_W (3)
  ) u_access (
    .paint_clk  (paint_clk),
    .rst_n      (reset_n),
    .sram_block (sram_block),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_entry  (acc_entry),
    .lent_data  (lent_data),
    .acc_take   (acc_take),
    .acc_read   (acc_read),
    .acc_bank   (acc_bank),
    .acc_word   (acc_word),
    .lend       (lend),
    .lend_bank  (lend_bank),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

endmodule
