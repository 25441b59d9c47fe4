// ---------------------------------------------------------------------------
// paint_gen.sv
// Paint generator top level
// ---------------------------------------------------------------------------
module paint_gen #(
  parameter int RAMP_BANKS = 8
) (
  // clocks and resets
  input  logic         paint_clk,
  input  logic         fabric_clk,
  input  logic         paint_rst_n,
  input  logic         fabric_rst_n,

  // span input
  input  logic         span_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  span_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         span_ready,

  // color output
  output logic         color_valid,
  output logic [3:0]   color_mask,
  output logic [255:0] color_data,
  input  logic         color_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Latency and admission
  // ---------------------------------------------------------------------------
  // Cycles from the deal register to the transfer of the first color beat
  // with no wait at the crossbar: one to the stepper, the front section, the
  // ramp read, the back section and two to the color port. The span control
  // adds the deal delay and the waits to this and holds the sum to 56.
  localparam int PORT_CYCLES  = 2;
  localparam int DEAL_TO_PORT = 1 + pg_pkg::SLICE_FRONT_DEPTH + pg_pkg::RAMP_READ_DEPTH
                              + pg_pkg::SLICE_BACK_DEPTH + PORT_CYCLES;
  localparam int ADMIT_BUDGET = 56 - DEAL_TO_PORT;

  // Top chains are stitched after synthesis.
  assign scan_out[20:16] = 5'd0;

  // ---------------------------------------------------------------------------
  // Paint reset
  // ---------------------------------------------------------------------------
  logic rst_n;
  logic sram_block;

  pg_reset_sync u_paint_reset (
    .clk        (paint_clk),
    .rst_n_in   (paint_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (rst_n),
    .sram_block (sram_block)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave and crossing
  // ---------------------------------------------------------------------------
  logic        cmd_req;
  logic        cmd_ramp;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [63:0] cmd_wdata;
  logic        cmd_ack;
  logic [63:0] cmd_rdata;
  logic        paint_in_reset;
  logic        paint_idle;

  gen_ahb_slave #(
    .RAMP_BANKS (RAMP_BANKS)
  ) u_ahb_slave (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .cmd_req        (cmd_req),
    .cmd_ramp       (cmd_ramp),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_rdata      (cmd_rdata),
    .paint_in_reset (paint_in_reset),
    .paint_idle     (paint_idle)
  );

  logic             bus_req;
  logic             bus_write;
  logic             bus_store;
  logic [7:0]       bus_addr;
  logic [63:0]      bus_wdata;
  logic             bus_grant;
  logic [1:0][63:0] store_rdata;
  logic             acc_valid;
  logic             acc_write;
  logic [9:0]       acc_entry;
  logic [63:0]      acc_wdata;
  logic             acc_done;
  logic [63:0]      acc_rdata;
  logic             record_write;
  logic [5:0]       record_id;
  logic [3:0]       record_cost;
  logic             beats_owed;

  gen_ahb_target u_ahb_target (
    .paint_clk      (paint_clk),
    .rst_n          (rst_n),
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

  // ---------------------------------------------------------------------------
  // Span control
  // ---------------------------------------------------------------------------
  logic        fetch_start;
  logic        fetch_claim;
  logic [5:0]  fetch_record;
  logic [11:0] span_x;
  logic [11:0] span_y;
  logic        row_u;
  logic        row_w;
  logic        row_v;
  logic        setup_control;
  logic        setup_steps;
  logic        setup_gradient;
  logic        setup_start;
  logic        setup_ctx;
  logic        deal_valid;
  logic        deal_first;
  logic        deal_last;
  logic        lanes_push;
  logic [1:0]  lanes_code;
  logic        lanes_room;
  logic [3:0]  front_enable;
  logic [3:0]  back_enable;
  logic [3:0]  ramp_req_valid;
  logic        beat_served;
  logic [4:0]  front_gaps;
  logic        ctrl_idle;

  gen_span_ctrl #(
    .ADMIT_BUDGET (ADMIT_BUDGET)
  ) u_span_ctrl (
    .paint_clk      (paint_clk),
    .rst_n          (rst_n),
    .sram_block     (sram_block),
    .span_valid     (span_valid),
    .span_data      (span_data[41:0]),
    .span_ready     (span_ready),
    .record_write   (record_write),
    .record_id      (record_id),
    .record_cost    (record_cost),
    .fetch_start    (fetch_start),
    .fetch_claim    (fetch_claim),
    .fetch_record   (fetch_record),
    .span_x         (span_x),
    .span_y         (span_y),
    .row_u          (row_u),
    .row_w          (row_w),
    .row_v          (row_v),
    .setup_control  (setup_control),
    .setup_steps    (setup_steps),
    .setup_gradient (setup_gradient),
    .setup_start    (setup_start),
    .setup_ctx      (setup_ctx),
    .front_enable   (front_enable[0]),
    .deal_valid     (deal_valid),
    .deal_first     (deal_first),
    .deal_last      (deal_last),
    .lanes_push     (lanes_push),
    .lanes_code     (lanes_code),
    .lanes_room     (lanes_room),
    .req_any        (|ramp_req_valid),
    .beat_served    (beat_served),
    .front_gaps     (front_gaps),
    .beats_owed     (beats_owed),
    .ctrl_idle      (ctrl_idle)
  );

  // ---------------------------------------------------------------------------
  // Paint stores
  // ---------------------------------------------------------------------------
  logic             fetch_word_valid;
  logic [1:0]       fetch_word_index;
  logic [1:0]       store_mem_enable;
  logic [1:0]       store_write_enable;
  logic [1:0]       store_read_enable;
  logic [1:0][7:0]  store_address;
  logic [63:0]      store_write_data;

  gen_store_port u_store_port (
    .paint_clk        (paint_clk),
    .rst_n            (rst_n),
    .sram_block       (sram_block),
    .scan_en          (scan_en),
    .fetch_start      (fetch_start),
    .fetch_claim      (fetch_claim),
    .fetch_record     (fetch_record),
    .fetch_word_valid (fetch_word_valid),
    .fetch_word_index (fetch_word_index),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_store        (bus_store),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_grant        (bus_grant),
    .mem_enable       (store_mem_enable),
    .write_enable     (store_write_enable),
    .read_enable      (store_read_enable),
    .address          (store_address),
    .write_data       (store_write_data)
  );

  pg_paint_store_ram u_paint_store0 (
    .paint_clk    (paint_clk),
    .mem_enable   (store_mem_enable[0]),
    .write_enable (store_write_enable[0]),
    .read_enable  (store_read_enable[0]),
    .address      (store_address[0]),
    .write_data   (store_write_data),
    .read_data    (store_rdata[0])
  );

  pg_paint_store_ram u_paint_store1 (
    .paint_clk    (paint_clk),
    .mem_enable   (store_mem_enable[1]),
    .write_enable (store_write_enable[1]),
    .read_enable  (store_read_enable[1]),
    .address      (store_address[1]),
    .write_data   (store_write_data),
    .read_data    (store_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Lane start and setup bus
  // ---------------------------------------------------------------------------
  logic [3:0]        setup_valid;
  logic [3:0]        setup_ctx_slice;
  logic [3:0][1:0]   setup_addr;
  logic [3:0][119:0] setup_data;

  gen_lane_start #(
    .RAMP_BANKS (RAMP_BANKS)
  ) u_lane_start (
    .paint_clk        (paint_clk),
    .rst_n            (rst_n),
    .fetch_word_valid (fetch_word_valid),
    .fetch_word_index (fetch_word_index),
    .store_rdata      (store_rdata),
    .span_x           (span_x),
    .span_y           (span_y),
    .row_u            (row_u),
    .row_w            (row_w),
    .row_v            (row_v),
    .setup_control    (setup_control),
    .setup_steps      (setup_steps),
    .setup_gradient   (setup_gradient),
    .setup_start      (setup_start),
    .setup_ctx        (setup_ctx),
    .record_cost      (record_cost),
    .setup_valid      (setup_valid),
    .setup_ctx_out    (setup_ctx_slice),
    .setup_addr       (setup_addr),
    .setup_data       (setup_data)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [3:0][9:0]  ramp_req_entry0;
  logic [3:0][9:0]  ramp_req_entry1;
  logic [3:0]       ramp_rsp_valid;
  logic [3:0][63:0] ramp_rsp_data0;
  logic [3:0][63:0] ramp_rsp_data1;
  logic [3:0]       pix_valid;
  logic [3:0][63:0] pix_data;

  // ---------------------------------------------------------------------------
  // Slice scan chain stages
  // ---------------------------------------------------------------------------
  logic [3:0][3:0] slice_scan_in;
  logic [3:0][3:0] slice_scan_out;

  gen_scan_stage u_scan_stage0 (
    .paint_clk      (paint_clk),
    .port_scan_in   (scan_in[3:0]),
    .slice_scan_in  (slice_scan_in[0]),
    .slice_scan_out (slice_scan_out[0]),
    .port_scan_out  (scan_out[3:0])
  );

  gen_scan_stage u_scan_stage1 (
    .paint_clk      (paint_clk),
    .port_scan_in   (scan_in[7:4]),
    .slice_scan_in  (slice_scan_in[1]),
    .slice_scan_out (slice_scan_out[1]),
    .port_scan_out  (scan_out[7:4])
  );

  gen_scan_stage u_scan_stage2 (
    .paint_clk      (paint_clk),
    .port_scan_in   (scan_in[11:8]),
    .slice_scan_in  (slice_scan_in[2]),
    .slice_scan_out (slice_scan_out[2]),
    .port_scan_out  (scan_out[11:8])
  );

  gen_scan_stage u_scan_stage3 (
    .paint_clk      (paint_clk),
    .port_scan_in   (scan_in[15:12]),
    .slice_scan_in  (slice_scan_in[3]),
    .slice_scan_out (slice_scan_out[3]),
    .port_scan_out  (scan_out[15:12])
  );

  paint_slice u_slice0 (
    .paint_clk       (paint_clk),
    .paint_rst_n     (rst_n),
    .setup_valid     (setup_valid[0]),
    .setup_ctx       (setup_ctx_slice[0]),
    .setup_addr      (setup_addr[0]),
    .setup_data      (setup_data[0]),
    .deal_valid      (deal_valid),
    .deal_first      (deal_first),
    .deal_last       (deal_last),
    .front_enable    (front_enable[0]),
    .back_enable     (back_enable[0]),
    .ramp_req_valid  (ramp_req_valid[0]),
    .ramp_req_entry0 (ramp_req_entry0[0]),
    .ramp_req_entry1 (ramp_req_entry1[0]),
    .ramp_rsp_valid  (ramp_rsp_valid[0]),
    .ramp_rsp_data0  (ramp_rsp_data0[0]),
    .ramp_rsp_data1  (ramp_rsp_data1[0]),
    .pix_valid       (pix_valid[0]),
    .pix_data        (pix_data[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (slice_scan_in[0]),
    .scan_out        (slice_scan_out[0])
  );

  paint_slice u_slice1 (
    .paint_clk       (paint_clk),
    .paint_rst_n     (rst_n),
    .setup_valid     (setup_valid[1]),
    .setup_ctx       (setup_ctx_slice[1]),
    .setup_addr      (setup_addr[1]),
    .setup_data      (setup_data[1]),
    .deal_valid      (deal_valid),
    .deal_first      (deal_first),
    .deal_last       (deal_last),
    .front_enable    (front_enable[1]),
    .back_enable     (back_enable[1]),
    .ramp_req_valid  (ramp_req_valid[1]),
    .ramp_req_entry0 (ramp_req_entry0[1]),
    .ramp_req_entry1 (ramp_req_entry1[1]),
    .ramp_rsp_valid  (ramp_rsp_valid[1]),
    .ramp_rsp_data0  (ramp_rsp_data0[1]),
    .ramp_rsp_data1  (ramp_rsp_data1[1]),
    .pix_valid       (pix_valid[1]),
    .pix_data        (pix_data[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (slice_scan_in[1]),
    .scan_out        (slice_scan_out[1])
  );

  paint_slice u_slice2 (
    .paint_clk       (paint_clk),
    .paint_rst_n     (rst_n),
    .setup_valid     (setup_valid[2]),
    .setup_ctx       (setup_ctx_slice[2]),
    .setup_addr      (setup_addr[2]),
    .setup_data      (setup_data[2]),
    .deal_valid      (deal_valid),
    .deal_first      (deal_first),
    .deal_last       (deal_last),
    .front_enable    (front_enable[2]),
    .back_enable     (back_enable[2]),
    .ramp_req_valid  (ramp_req_valid[2]),
    .ramp_req_entry0 (ramp_req_entry0[2]),
    .ramp_req_entry1 (ramp_req_entry1[2]),
    .ramp_rsp_valid  (ramp_rsp_valid[2]),
    .ramp_rsp_data0  (ramp_rsp_data0[2]),
    .ramp_rsp_data1  (ramp_rsp_data1[2]),
    .pix_valid       (pix_valid[2]),
    .pix_data        (pix_data[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (slice_scan_in[2]),
    .scan_out        (slice_scan_out[2])
  );

  paint_slice u_slice3 (
    .paint_clk       (paint_clk),
    .paint_rst_n     (rst_n),
    .setup_valid     (setup_valid[3]),
    .setup_ctx       (setup_ctx_slice[3]),
    .setup_addr      (setup_addr[3]),
    .setup_data      (setup_data[3]),
    .deal_valid      (deal_valid),
    .deal_first      (deal_first),
    .deal_last       (deal_last),
    .front_enable    (front_enable[3]),
    .back_enable     (back_enable[3]),
    .ramp_req_valid  (ramp_req_valid[3]),
    .ramp_req_entry0 (ramp_req_entry0[3]),
    .ramp_req_entry1 (ramp_req_entry1[3]),
    .ramp_rsp_valid  (ramp_rsp_valid[3]),
    .ramp_rsp_data0  (ramp_rsp_data0[3]),
    .ramp_rsp_data1  (ramp_rsp_data1[3]),
    .pix_valid       (pix_valid[3]),
    .pix_data        (pix_data[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (slice_scan_in[3]),
    .scan_out        (slice_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Ramp crossbar
  // ---------------------------------------------------------------------------
  logic out_stop;
  logic xbar_idle;

  gen_ramp_xbar #(
    .RAMP_BANKS (RAMP_BANKS)
  ) u_ramp_xbar (
    .paint_clk        (paint_clk),
    .rst_n            (rst_n),
    .sram_block       (sram_block),
    .scan_en          (scan_en),
    .slice_req_valid  (ramp_req_valid),
    .slice_req_entry0 (ramp_req_entry0),
    .slice_req_entry1 (ramp_req_entry1),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_entry        (acc_entry),
    .acc_wdata        (acc_wdata),
    .deal_valid       (deal_valid),
    .out_stop         (out_stop),
    .slice_rsp_valid  (ramp_rsp_valid),
    .slice_rsp_data0  (ramp_rsp_data0),
    .slice_rsp_data1  (ramp_rsp_data1),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .front_enable     (front_enable),
    .back_enable      (back_enable),
    .beat_served      (beat_served),
    .xbar_idle        (xbar_idle),
    .front_gaps       (front_gaps)
  );

  // ---------------------------------------------------------------------------
  // Color output
  // ---------------------------------------------------------------------------
  logic out_idle;

  gen_color_out u_color_out (
    .paint_clk   (paint_clk),
    .rst_n       (rst_n),
    .lanes_push  (lanes_push),
    .lanes_code  (lanes_code),
    .lanes_room  (lanes_room),
    .back_enable (back_enable[0]),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .out_stop    (out_stop),
    .color_valid (color_valid),
    .color_mask  (color_mask),
    .color_data  (color_data),
    .color_ready (color_ready),
    .out_idle    (out_idle)
  );

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------
  // Registered, since it crosses to the fabric domain.
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      paint_idle <= 1'b1;
    end else begin
      paint_idle <= ctrl_idle & out_idle & xbar_idle;
    end
  end

endmodule
