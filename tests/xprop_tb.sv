// ---------------------------------------------------------------------------
// xprop_tb.sv
// Four-state reset and control output check of paint_gen
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam real PAINT_PERIOD  = 7.407;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  WATCHDOG_NS   = 400000;

  // The paint reset needs two synchronizer stages and the reset register
  // before it clears anything, the fabric reset acts at once.
  localparam int PAINT_ACT_EDGES  = 4;
  localparam int FABRIC_ACT_EDGES = 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         paint_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         paint_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         span_valid = 1'b0;
  logic [63:0]  span_data = '0;
  logic         span_ready;
  logic         color_valid;
  logic [3:0]   color_mask;
  logic [255:0] color_data;
  logic         color_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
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
    .color_ready   (color_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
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
  // Unknown output monitor
  // ===========================================================================

  int  error_count = 0;
  int  paint_edges = 0;
  int  fabric_edges = 0;
  bit  paint_judged = 0;
  bit  fabric_judged = 0;
  bit  seen [0:6];

  // Counted from the edge at which the bench applies each reset, so that a
  // reset left out by DROP_PAINT_RESET or DROP_FABRIC_RESET is still judged.
  bit paint_reset_applied = 0;
  bit fabric_reset_applied = 0;

  task automatic report_unknown(input int index, input string name, input string value);
    error_count++;
    if (!seen[index]) begin
      seen[index] = 1'b1;
      $display("XPROP FAIL %0s = %0s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge paint_clk) begin
    if (paint_reset_applied) paint_edges <= paint_edges + 1;
    if (paint_edges >= PAINT_ACT_EDGES) paint_judged <= 1'b1;
    if (paint_judged) begin
      if ($isunknown(span_ready))      report_unknown(0, "span_ready", $sformatf("%b", span_ready));
      if ($isunknown(color_valid))     report_unknown(1, "color_valid", $sformatf("%b", color_valid));
      if ($isunknown(color_mask))      report_unknown(2, "color_mask", $sformatf("%b", color_mask));
      if ($isunknown(scan_out[19:0]))  report_unknown(3, "scan_out[19:0]", $sformatf("%b", scan_out[19:0]));
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_reset_applied) fabric_edges <= fabric_edges + 1;
    if (fabric_edges >= FABRIC_ACT_EDGES) fabric_judged <= 1'b1;
    if (fabric_judged) begin
      if ($isunknown(ahb_hreadyout))   report_unknown(4, "ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))       report_unknown(5, "ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(scan_out[20]))    report_unknown(6, "scan_out[20]", $sformatf("%b", scan_out[20]));
    end
  end

  // Assertions inside the design count from here on. All of them are in the
  // paint domain.
  initial begin
    wait (paint_judged);
    $display("XPROP judged from %0d ps", longint'($realtime * 1000.0));
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  int ahb_errors = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      ahb_errors++;
      $display("XPROP FAIL AHB %0s 0x%04h answered ERROR at %0.3f ns", write ? "write" : "read",
               address, $realtime);
    end
  endtask

  task automatic ahb_write64(input logic [15:0] address, input logic [63:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data[31:0], unused);
    ahb_transfer(1'b1, address + 16'd4, data[63:32], unused);
  endtask

  // ===========================================================================
  // Spans and color beats
  // ===========================================================================

  int beats_seen = 0;
  int beats_expected = 0;

  always @(posedge paint_clk) begin
    if (color_valid === 1'b1 && color_ready === 1'b1) beats_seen <= beats_seen + 1;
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
    $display("XPROP FAIL watchdog at %0.3f ns: %0d of %0d beats", $realtime, beats_seen, beats_expected);
    $finish;
  end

  initial begin
    logic [31:0] config_word;

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/checks";
    $readmemh({case_dir, "/record.hex"}, record_words);
    $readmemh({case_dir, "/ramp.hex"}, ramp_words);
    $readmemh({case_dir, "/spans_xprop.hex"}, span_words);
    if ($isunknown(record_words[8]) || $isunknown(ramp_words[255]) || $isunknown(span_words[0])) begin
      $display("XPROP FAIL case files in %0s incomplete", case_dir);
      $finish;
    end

    // Both resets with the clocks running. The paint reset is released
    // asynchronously, the fabric reset on its clock as HRESETn is.
    repeat (3) @(posedge paint_clk);
    paint_reset_applied = 1'b1;
`ifndef DROP_PAINT_RESET
    paint_rst_n = 1'b0;
`endif
    @(posedge fabric_clk);
    fabric_reset_applied <= 1'b1;
`ifndef DROP_FABRIC_RESET
    fabric_rst_n <= 1'b0;
`endif
    repeat (RESET_CYCLES) @(posedge paint_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #(PAINT_PERIOD * 0.37);
    paint_rst_n = 1'b1;
    if (!paint_judged || !fabric_judged) begin
      error_count++;
      $display("XPROP FAIL outputs not judged during reset (paint %0d, fabric %0d edges)",
               paint_edges, fabric_edges);
    end

    // idle after reset
    repeat (40) @(posedge paint_clk);
    @(posedge fabric_clk);
    ahb_transfer(1'b0, 16'h4000, 32'd0, config_word);
    $display("XPROP CONFIG 0x%08h", config_word);

    // one record and ramp 0
    for (int i = 0; i < 8; i++) begin
      ahb_write64(16'(64 * int'(record_words[0][5:0]) + 8 * i), record_words[i + 1]);
    end
    for (int e = 0; e < 256; e++) begin
      ahb_write64(16'h2000 + 16'(8 * e), ramp_words[e]);
    end
    $display("XPROP loaded record %0d and ramp 0 at %0.3f ns", record_words[0][5:0], $realtime);

    // short spans
    @(posedge paint_clk);
    for (int s = 1; s <= int'(span_words[0]); s++) send_span(span_words[s]);
    while (beats_seen < beats_expected) @(posedge paint_clk);
    repeat (60) @(posedge paint_clk);

    if (beats_seen != beats_expected) begin
      error_count++;
      $display("XPROP FAIL %0d color beats, expected %0d", beats_seen, beats_expected);
    end
    $display("XPROP beats %0d, unknown samples %0d, AHB errors %0d", beats_seen, error_count, ahb_errors);
    if (error_count == 0 && ahb_errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL summary");
    $finish;
  end

endmodule
