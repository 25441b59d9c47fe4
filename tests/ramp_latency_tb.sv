// ---------------------------------------------------------------------------
// ramp_latency_tb.sv
// Ramp read latency at the slice ports of paint_gen
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ramp_latency_tb;

  localparam real PAINT_PERIOD  = 7.407;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int  WATCHDOG_NS   = 400000;
  localparam int  PENDING_MAX   = 64;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         paint_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         paint_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         span_valid = 1'b0;
  logic [63:0]  span_data = '0;
  logic         span_ready;
  logic         color_valid;
  logic [3:0]   color_mask;
  logic [255:0] color_data;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [20:0]  scan_out;

  paint_gen dut (
    .paint_clk     (paint_clk),
    .fabric_clk    (fabric_clk),
    .paint_rst_n   (paint_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .span_valid    (span_valid),
    .span_data     (span_data),
    .span_ready    (span_ready),
    .color_valid   (color_valid),
    .color_mask    (color_mask),
    .color_data    (color_data),
    .color_ready   (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  always #(PAINT_PERIOD / 2.0) paint_clk = ~paint_clk;

  initial begin
    #1.3;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ===========================================================================
  // Slice ports
  // ===========================================================================

  wire [3:0] req_valid = {dut.u_slice3.ramp_req_valid, dut.u_slice2.ramp_req_valid,
                          dut.u_slice1.ramp_req_valid, dut.u_slice0.ramp_req_valid};
  wire [3:0] req_enable = {dut.u_slice3.front_enable, dut.u_slice2.front_enable,
                           dut.u_slice1.front_enable, dut.u_slice0.front_enable};
  wire [3:0] rsp_valid = {dut.u_slice3.ramp_rsp_valid, dut.u_slice2.ramp_rsp_valid,
                          dut.u_slice1.ramp_rsp_valid, dut.u_slice0.ramp_rsp_valid};
  wire [3:0] rsp_enable = {dut.u_slice3.back_enable, dut.u_slice2.back_enable,
                           dut.u_slice1.back_enable, dut.u_slice0.back_enable};

  // ===========================================================================
  // Latency per slice
  // ===========================================================================
  // A request register loads at an edge with front_enable high, so a valid
  // request seen after such an edge is one new read. The response register
  // loads at an edge with back_enable high and ramp_rsp_valid. Reads return in
  // order, so each response closes the oldest open request of its slice.

  longint cycle = 0;
  logic [3:0] req_enable_q = '0;
  longint pending [4][PENDING_MAX];
  int     pending_head [4];
  int     pending_count [4];
  int     reads [4];
  int     latency_min [4];
  int     latency_max [4];
  int     faults = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      pending_head[s]  = 0;
      pending_count[s] = 0;
      reads[s]         = 0;
      latency_min[s]   = 1 << 30;
      latency_max[s]   = 0;
    end
  end

  always @(posedge paint_clk) begin
    int latency;
    if (paint_rst_n === 1'b1 && dut.rst_n === 1'b1) begin
      // Icarus misreads $isunknown of a concatenation, so each vector is tested alone.
      if ($isunknown(req_enable) || $isunknown(req_valid) || $isunknown(rsp_enable) ||
          $isunknown(rsp_valid)) begin
        faults++;
        if (faults <= 8) begin
          $display("RAMP FAIL unknown handshake at %0.3f ns: front_enable %b ramp_req_valid %b back_enable %b ramp_rsp_valid %b",
                   $realtime, req_enable, req_valid, rsp_enable, rsp_valid);
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (rsp_enable[s] === 1'b1 && rsp_valid[s] === 1'b1) begin
          if (pending_count[s] == 0) begin
            faults++;
            $display("RAMP FAIL slice %0d: response without a request at %0.3f ns", s, $realtime);
          end else begin
            latency = int'(cycle - pending[s][pending_head[s]]);
            pending_head[s]  = (pending_head[s] + 1) % PENDING_MAX;
            pending_count[s] = pending_count[s] - 1;
            reads[s]++;
            if (latency < latency_min[s]) latency_min[s] = latency;
            if (latency > latency_max[s]) latency_max[s] = latency;
          end
        end
        if (req_enable_q[s] === 1'b1 && req_valid[s] === 1'b1) begin
          if (pending_count[s] == PENDING_MAX) begin
            faults++;
            $display("RAMP FAIL slice %0d: more than %0d reads open", s, PENDING_MAX);
          end else begin
            pending[s][(pending_head[s] + pending_count[s]) % PENDING_MAX] = cycle - 1;
            pending_count[s] = pending_count[s] + 1;
          end
        end
      end
    end
    req_enable_q <= req_enable;
    cycle <= cycle + 1;
  end

  // Assertions inside the design count once the synchronized reset has acted.
  initial begin
    wait (dut.rst_n === 1'b0);
    @(posedge paint_clk);
    $display("RAMP judged from %0d ps", longint'($realtime * 1000.0));
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      faults++;
      $display("RAMP FAIL AHB %0s 0x%04h answered ERROR", write ? "write" : "read", address);
    end
  endtask

  task automatic ahb_write64(input logic [15:0] address, input logic [63:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data[31:0], unused);
    ahb_transfer(1'b1, address + 16'd4, data[63:32], unused);
  endtask

  // ===========================================================================
  // Spans
  // ===========================================================================

  int beats_seen = 0;
  int beats_expected = 0;

  always @(posedge paint_clk) begin
    if (color_valid === 1'b1) beats_seen <= beats_seen + 1;
  end

  task automatic send_span(input logic [63:0] command);
    span_valid <= 1'b1;
    span_data  <= command;
    do @(posedge paint_clk); while (span_ready !== 1'b1);
    span_valid <= 1'b0;
    beats_expected += (int'(command[35:24]) + 4) / 4;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [63:0] record_words [0:8];
  logic [63:0] ramp_words   [0:255];
  logic [63:0] span_words   [0:63];
  string       case_dir;

  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("RAMP FAIL watchdog at %0.3f ns: %0d of %0d beats", $realtime, beats_seen, beats_expected);
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/checks";
    $readmemh({case_dir, "/record.hex"}, record_words);
    $readmemh({case_dir, "/ramp.hex"}, ramp_words);
    $readmemh({case_dir, "/spans_latency.hex"}, span_words);
    if ($isunknown(record_words[8]) || $isunknown(ramp_words[255]) || $isunknown(span_words[0])) begin
      $display("RAMP FAIL case files in %0s incomplete", case_dir);
      $finish;
    end

    // reset
    repeat (12) @(posedge paint_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #(PAINT_PERIOD * 0.37);
    paint_rst_n = 1'b1;
    repeat (20) @(posedge paint_clk);

    // one record and ramp 0, then a quiet bus
    @(posedge fabric_clk);
    for (int i = 0; i < 8; i++) begin
      ahb_write64(16'(64 * int'(record_words[0][5:0]) + 8 * i), record_words[i + 1]);
    end
    for (int e = 0; e < 256; e++) begin
      ahb_write64(16'h2000 + 16'(8 * e), ramp_words[e]);
    end

    // spans back to back
    @(posedge paint_clk);
    for (int s = 1; s <= int'(span_words[0]); s++) send_span(span_words[s]);
    while (beats_seen < beats_expected) @(posedge paint_clk);
    repeat (20) @(posedge paint_clk);

    for (int s = 0; s < 4; s++) begin
      if (reads[s] != beats_expected) begin
        faults++;
        $display("RAMP FAIL slice %0d: %0d reads for %0d beats", s, reads[s], beats_expected);
      end
      if (pending_count[s] != 0) begin
        faults++;
        $display("RAMP FAIL slice %0d: %0d reads without a response", s, pending_count[s]);
      end
      $display("RAMP slice %0d reads %0d min %0d max %0d", s, reads[s], latency_min[s], latency_max[s]);
    end
    $display("RAMP beats %0d of %0d, faults %0d", beats_seen, beats_expected, faults);
    if (faults == 0 && beats_seen == beats_expected) $display("RAMP DONE");
    else $display("RAMP FAIL run");
    $finish;
  end

endmodule
