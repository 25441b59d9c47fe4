// ---------------------------------------------------------------------------
// paint_gen_tb.sv
// Self-checking top-level testbench of the paint generator
// ---------------------------------------------------------------------------
module paint_gen_tb;

  // ===========================================================================
  // Case file formats
  // ===========================================================================

  localparam int AHB_MAX  = 8192;
  localparam int SPAN_MAX = 4096;
  localparam int BEAT_MAX = 32768;

  // run.hex words
  localparam int P_AHB_COUNT     = 0;
  localparam int P_SPAN_COUNT    = 1;
  localparam int P_BEAT_COUNT    = 2;
  localparam int P_BANKS         = 3;
  localparam int P_READY_MODE    = 4;
  localparam int P_READY_PERCENT = 5;
  localparam int P_SEED          = 6;
  localparam int P_FLAGS         = 7;
  localparam int P_IDLE_CYCLES   = 8;
  localparam int P_WATCHDOG      = 9;
  localparam int P_STALL         = 10;

  localparam int FLAG_WORKLOAD = 1;

  // ahb.hex operations
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_IDLE          = 8'h03;
  localparam logic [7:0] OP_BUSY          = 8'h04;
  localparam logic [7:0] OP_WAIT          = 8'h05;
  localparam logic [7:0] OP_SYNC          = 8'h06;
  localparam logic [7:0] OP_WAIT_BEATS    = 8'h07;
  localparam logic [7:0] OP_FABRIC_RESET  = 8'h08;
  localparam logic [7:0] OP_PAINT_RESET   = 8'h09;
  localparam logic [7:0] OP_POLL          = 8'h0A;
  localparam logic [7:0] OP_FILL          = 8'h0B;
  localparam logic [7:0] OP_CHECK_FILL    = 8'h0C;
  localparam logic [7:0] OP_PAINT_RELEASE = 8'h0D;
  localparam logic [7:0] OP_FOREIGN       = 8'h0E;
  localparam logic [7:0] OP_END           = 8'h0F;
  localparam logic [7:0] OP_WAIT_SPAN     = 8'h10;  // until aux paint_clk edges after span line addr transferred

  // expected responses: 0 OKAY, 1 ERROR, 2 either
  localparam logic [7:0] RESP_OKAY  = 8'd0;
  localparam logic [7:0] RESP_ERROR = 8'd1;

  localparam logic [7:0] MODE_CHECK        = 8'h01;
  localparam logic [7:0] MODE_ALT          = 8'h02;
  localparam logic [7:0] MODE_BY_TAG       = 8'h04;
  localparam logic [7:0] MODE_SET_TAG      = 8'h08;
  localparam logic [7:0] MODE_FABRIC_RESET = 8'h10;  // aux[15:8] cycles into the data phase
  localparam logic [7:0] MODE_PAINT_RESET  = 8'h20;  // aux[15:8] ns into the data phase
  localparam logic [7:0] MODE_SEQ          = 8'h40;
  localparam logic [7:0] MODE_HSEL_LOW     = 8'h80;

  // spans.hex operations
  localparam logic [3:0] SPAN_SEND = 4'd0;
  localparam logic [3:0] SPAN_SYNC = 4'd1;
  localparam logic [3:0] SPAN_END  = 4'd3;

  // beats.hex flags
  localparam int BEAT_LAST        = 1;
  localparam int BEAT_CONSISTENT  = 2;
  localparam int BEAT_ALTERNATIVE = 4;
  localparam int BEAT_MARKER      = 8;

  // beats.hex marker data: phase number in bits 31:0, phase checks from bit 32
  localparam int MARKER_BACK_TO_BACK = 32;  // with color_ready high, each span's beats on consecutive cycles
  localparam int MARKER_GROUP        = 36;  // bits 39:36, latency group of the phase, 0 for none
  localparam int GROUPS              = 16;
  localparam int NO_ACCESS           = -1000;

  // reset holds of writes that carry a reset, in fabric_clk cycles
  localparam int FABRIC_RESET_HOLD = 4;
  localparam int PAINT_RESET_HOLD  = 8;

  // AHB-Lite
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam int AHB_WAIT_LIMIT = 4000;

  // span port timing, in paint_clk edges
  localparam int SPAN_OFFER_EDGES = 4;  // from the edge that raises span_valid to the earliest transfer
  localparam int RESET_EDGES      = 3;  // paint_rst_n low until the domain is in reset: two flops, SRAM block
  localparam int RELEASE_EDGES    = 8;  // boot wait after the release, with no span offered

  // cycles after the last beat or paint reset before the output clock gates are off
  localparam int IDLE_SETTLE = 8;

  // acceptance to first color beat with color_ready high, for truthful beat costs
  localparam int LATENCY_BOUND = 56;

  // workload throughput limits in pixels per cycle, by ramp banks
  localparam real THROUGHPUT_16_BANKS = 3.5;
  localparam real THROUGHPUT_8_BANKS  = 3.2;

  // Crossing accesses: the request and acknowledge synchronizers and the SRAM take about a dozen
  // fabric_clk cycles. With beats owed, a ramp access may also wait one pacing interval of 48
  // paint_clk cycles.
  localparam int CROSSING_WAIT_LIMIT = 20;
  localparam int PACING_CYCLES       = 48;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         paint_clk;
  logic         fabric_clk;
  logic         paint_rst_n;
  logic         fabric_rst_n;
  logic         span_valid;
  logic [63:0]  span_data;
  logic         span_ready;
  logic         color_valid;
  logic [3:0]   color_mask;
  logic [255:0] color_data;
  logic         color_ready;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // another slave answers the data phase of a foreign transfer
  bit foreign_phase = 0;
  bit foreign_ready = 1;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ===========================================================================
  // Run setup
  // ===========================================================================

  string        test_name;
  real          paint_period;
  logic [31:0]  params    [0:15];
  logic [127:0] ahb_ops   [0:AHB_MAX-1];
  logic [79:0]  span_ops  [0:SPAN_MAX-1];
  logic [263:0] beat_lines[0:BEAT_MAX-1];
  int           ahb_count = 0;
  int           span_count = 0;
  int           beat_count = 0;

  bit           started = 0;
  bit           failed = 0;
  int           error_count = 0;
  int           latency_misses = 0;
  bit           show_latency = 0;

  task automatic fail(input string message);
    error_count++;
    failed = 1'b1;
    if (error_count <= 12) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // A first beat past the latency bound leaves the checking intact, so it does not count
  // towards the early end of the run and a sweep goes on to its last trial.
  task automatic miss_latency(input string message);
    latency_misses++;
    failed = 1'b1;
    if (latency_misses <= 12) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failed) $display("BENCH FAIL %0s: %0d errors", test_name, error_count + latency_misses);
    else $display("BENCH PASS");
    $finish;
  endtask

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string dir;
    string names[4];
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    dir = {dir, "/", test_name, "/"};
    names = '{"run.hex", "ahb.hex", "spans.hex", "beats.hex"};
    foreach (names[i]) begin
      if (!file_exists({dir, names[i]})) begin
        $display("BENCH FAIL missing case file %0s%0s", dir, names[i]);
        $finish;
      end
    end
    for (int i = 0; i < 16; i++) params[i] = '0;
    $readmemh({dir, "run.hex"}, params);
    $readmemh({dir, "ahb.hex"}, ahb_ops);
    $readmemh({dir, "spans.hex"}, span_ops);
    $readmemh({dir, "beats.hex"}, beat_lines);
    ahb_count  = params[P_AHB_COUNT];
    span_count = params[P_SPAN_COUNT];
    beat_count = params[P_BEAT_COUNT];
    if (ahb_count < 1 || ahb_count > AHB_MAX || span_count < 1 || span_count > SPAN_MAX ||
        beat_count > BEAT_MAX) begin
      $display("BENCH FAIL case %0s: counts %0d %0d %0d out of range", test_name, ahb_count,
               span_count, beat_count);
      $finish;
    end
    if ($isunknown(ahb_ops[ahb_count-1]) || ahb_ops[ahb_count-1][127:120] != OP_END ||
        $isunknown(span_ops[span_count-1]) || span_ops[span_count-1][79:76] != SPAN_END ||
        (beat_count > 0 && $isunknown(beat_lines[beat_count-1]))) begin
      $display("BENCH FAIL case %0s: files do not match run.hex", test_name);
      $finish;
    end
  endtask

  // ===========================================================================
  // Clocks and boot
  // ===========================================================================

  initial begin
    paint_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", paint_period)) paint_period = 7.407;
    forever #(paint_period / 2.0) paint_clk = ~paint_clk;
  end

  // fabric_clk is offset so that its edges drift against paint_clk
  initial begin
    fabric_clk = 1'b0;
    #1.3;
    forever #5.0 fabric_clk = ~fabric_clk;
  end

  longint paint_cycle = 0;

  always @(posedge paint_clk) paint_cycle <= paint_cycle + 1;

  // paint reset requests from the control stream
  bit  paint_reset_go = 0;
  bit  paint_release_go = 0;
  real paint_reset_delay = 0.0;

  always @(posedge paint_reset_go) begin
    #(paint_reset_delay);
    paint_rst_n = 1'b0;
  end

  always @(posedge paint_release_go) paint_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    load_case();
    show_latency = $test$plusargs("show_latency");
    void'($urandom(params[P_SEED]));
    $display("run %0s: %0d AHB operations, %0d span lines, %0d beat lines, %0d ramp banks, paint_clk %0.3f ns",
             test_name, ahb_count, span_count, beat_count, params[P_BANKS], paint_period);

    // Both resets fall after time 0 so that every asynchronous clear sees an edge, also in
    // sections whose clocks are gated off. The paint reset passes the synchronizer's scan-mode
    // bypass first, then the synchronizer itself.
    paint_rst_n  = 1'b1;
    fabric_rst_n <= 1'b1;
    scan_mode    = 1'b1;
    #1.0;
    paint_rst_n  = 1'b0;
    fabric_rst_n <= 1'b0;
    repeat (6) @(posedge paint_clk);
    scan_mode    = 1'b0;
    repeat (12) @(posedge paint_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #(paint_period * 0.37);
    paint_rst_n = 1'b1;

    // no span offered yet, so span_ready stays low
    repeat (RELEASE_EDGES) @(posedge paint_clk);
    @(posedge fabric_clk);
    started = 1'b1;
  end

  // ===========================================================================
  // AHB-Lite master and control stream (fabric_clk)
  // ===========================================================================

  typedef struct {
    bit          valid;
    logic [1:0]  trans;
    bit          sel;
    bit          write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] alt;
    logic [7:0]  resp;
    logic [7:0]  mode;
    logic [7:0]  tag;
    logic [7:0]  op;
    int          index;
    bit          foreign;
  } transfer_t;

  transfer_t   addr_phase;
  transfer_t   data_phase;

  int          pc = 0;
  int          sub = 0;
  logic [63:0] fill_state = '0;
  logic [63:0] fill_word = '0;
  bit          ctrl_done = 0;
  int          ctrl_sync = 0;
  int          span_sync = 0;
  int          wait_count = 0;
  int          data_wait = 0;
  bit          hold_issue = 0;
  int          reset_hold = 0;
  bit          fabric_reset_active = 0;
  bit          paint_reset_pending = 0;
  bit          paint_reset_open = 0;
  bit          fabric_reset_armed = 0;
  int          fabric_reset_delay = 0;
  int          foreign_wait = 0;
  bit          data_busy = 0;
  bit          data_reset = 0;
  int          wait_max [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  int          paint_hold = 0;
  bit          error_first = 0;
  int          poll_tries = 0;
  logic [31:0] poll_last = '0;
  bit          poll_waiting = 0;
  int          transfers_done = 0;
  longint      ahb_taken_edge = -1;
  logic [1:0]  tag_state [0:255];
  int          tagged_writes [0:2] = '{0, 0, 0};

  // shared with the checker
  int          phase = 0;
  int          phase_beats = 0;

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [7:0]  op_code(input int index);   return ahb_ops[index][127:120]; endfunction
  function automatic logic [7:0]  op_resp(input int index);   return ahb_ops[index][119:112]; endfunction
  function automatic logic [15:0] op_aux(input int index);    return ahb_ops[index][111:96];  endfunction
  function automatic logic [15:0] op_addr(input int index);   return ahb_ops[index][95:80];   endfunction
  function automatic logic [7:0]  op_tag(input int index);    return ahb_ops[index][79:72];   endfunction
  function automatic logic [7:0]  op_mode(input int index);   return ahb_ops[index][71:64];   endfunction
  function automatic logic [31:0] op_data(input int index);   return ahb_ops[index][63:32];   endfunction
  function automatic logic [31:0] op_alt(input int index);    return ahb_ops[index][31:0];    endfunction

  function automatic bit is_transfer_op(input logic [7:0] code);
    return code == OP_WRITE || code == OP_READ || code == OP_IDLE || code == OP_BUSY ||
           code == OP_POLL || code == OP_FILL || code == OP_CHECK_FILL || code == OP_FOREIGN;
  endfunction

  // number of address phases an operation issues (a poll issues one at a time)
  function automatic int transfer_total(input int index);
    case (op_code(index))
      OP_IDLE, OP_BUSY:        return int'(op_aux(index));
      OP_FILL, OP_CHECK_FILL:  return 2 * int'(op_aux(index));
      default:                 return 1;
    endcase
  endfunction

  task automatic make_transfer(input int index, input int part, output transfer_t t);
    logic [7:0] code;
    code = op_code(index);
    t.valid = 1'b1;
    t.trans = HTRANS_NONSEQ;
    t.sel   = 1'b1;
    t.write = 1'b0;
    t.size  = 3'd2;
    t.addr  = op_addr(index);
    t.data  = op_data(index);
    t.alt   = op_alt(index);
    t.resp  = op_resp(index);
    t.mode  = op_mode(index);
    t.tag   = op_tag(index);
    t.op    = code;
    t.index = index;
    t.foreign = 1'b0;
    if ((t.mode & MODE_SEQ) != 0) t.trans = HTRANS_SEQ;
    if ((t.mode & MODE_HSEL_LOW) != 0) t.sel = 1'b0;
    case (code)
      OP_WRITE: begin
        t.write = 1'b1;
        t.size  = op_aux(index)[2:0];
      end
      OP_READ: t.size = op_aux(index)[2:0];
      OP_FOREIGN: begin
        t.sel     = 1'b0;
        t.foreign = 1'b1;
        t.write   = (t.mode & MODE_SET_TAG) == 0;
      end
      OP_IDLE: t.trans = HTRANS_IDLE;
      OP_BUSY: t.trans = HTRANS_BUSY;
      OP_POLL: begin
        t.resp = RESP_OKAY;
        t.mode = 8'h00;
      end
      OP_FILL, OP_CHECK_FILL: begin
        if (part == 0) fill_state = {op_data(index), op_alt(index)};
        if (part % 2 == 0) begin
          fill_state = xorshift64(fill_state);
          fill_word  = fill_state;
        end
        t.write = (code == OP_FILL);
        t.addr  = op_addr(index) + 16'(8 * (part / 2) + 4 * (part % 2));
        t.data  = (part % 2 == 0) ? fill_word[31:0] : fill_word[63:32];
        t.resp  = RESP_OKAY;
        t.mode  = (code == OP_CHECK_FILL) ? MODE_CHECK : 8'h00;
      end
      default: ;
    endcase
  endtask

  // a data phase ends: check its response and data
  task automatic complete_transfer(input transfer_t t, input logic resp, input logic [31:0] rdata);
    bit   okay;
    bit   read_ok;
    logic [1:0] tag_value;
    okay = (resp == 1'b0);
    transfers_done++;
    if (!t.sel || !t.trans[1]) begin
      if (resp !== 1'b0) fail($sformatf("AHB op %0d: ERROR on an unselected, IDLE or BUSY transfer", t.index));
      return;
    end
    if (t.resp == RESP_OKAY && !okay)
      fail($sformatf("AHB op %0d: %0s 0x%04h got ERROR, expected OKAY", t.index,
                     t.write ? "write" : "read", t.addr));
    if (t.resp == RESP_ERROR && okay)
      fail($sformatf("AHB op %0d: %0s 0x%04h got OKAY, expected ERROR", t.index,
                     t.write ? "write" : "read", t.addr));
    if (t.write && (t.mode & MODE_SET_TAG) != 0) begin
      tag_state[t.tag] = okay ? 2'd1 : 2'd0;
      tagged_writes[okay ? 1 : 0]++;
    end
    if (t.op == OP_POLL) begin
      poll_waiting = 1'b0;
      if (!okay) fail($sformatf("AHB op %0d: poll read got ERROR", t.index));
      else if ((rdata & t.data) == t.alt) poll_tries = -1;
      poll_last = rdata;
      return;
    end
    if (t.write || !okay || (t.mode & MODE_CHECK) == 0) return;
    if ($isunknown(rdata)) begin
      fail($sformatf("AHB op %0d: read 0x%04h returned unknown data %h", t.index, t.addr, rdata));
      return;
    end
    if ((t.mode & MODE_BY_TAG) != 0) begin
      tag_value = tag_state[t.tag];
      if (tag_value == 2'd1) read_ok = (rdata == t.data);
      else if (tag_value == 2'd0) read_ok = (rdata == t.alt);
      else read_ok = (rdata == t.data) || (rdata == t.alt);
    end else begin
      read_ok = (rdata == t.data) || ((t.mode & MODE_ALT) != 0 && rdata == t.alt);
    end
    if (!read_ok)
      fail($sformatf("AHB op %0d: read 0x%04h got %08h, expected %08h%0s", t.index, t.addr, rdata,
                     t.data, ((t.mode & (MODE_ALT | MODE_BY_TAG)) != 0) ?
                     $sformatf(" or %08h", t.alt) : ""));
  endtask

  task automatic drive_address(input transfer_t t);
    ahb_hburst <= (t.trans == HTRANS_SEQ) ? 3'b001 : 3'b000;
    ahb_hsel   <= t.sel;
    ahb_htrans <= t.trans;
    ahb_haddr  <= t.addr;
    ahb_hwrite <= t.write;
    ahb_hsize  <= t.size;
  endtask

  task automatic drive_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
  endtask

  initial begin
    ahb_hsel     = 1'b0;
    ahb_htrans   = HTRANS_IDLE;
    ahb_haddr    = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hburst   = 3'd0;
    ahb_hprot    = 4'b0011;
    ahb_hwdata   = '0;
    addr_phase.valid = 1'b0;
    data_phase.valid = 1'b0;
    for (int i = 0; i < 256; i++) tag_state[i] = 2'd2;
  end

  always @(posedge fabric_clk) begin
    transfer_t next;
    bit        accepted;
    logic [7:0] code;

    if (started && !ctrl_done) begin
      accepted = 1'b0;

      // -------------------------------------------------------------------
      // bus phases
      // -------------------------------------------------------------------
      if (fabric_reset_active) begin
        // the slave is in reset and the master stays idle
      end else begin
        if (foreign_phase) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("AHB op %0d: unselected slave drives a wait state or ERROR", data_phase.index));
        end else begin
          if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
            fail("AHB ERROR response not two cycles long");
          error_first = data_phase.valid && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
          if (data_phase.valid && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 &&
              (!data_phase.sel || !data_phase.trans[1]))
            fail($sformatf("AHB op %0d: wait state on an unselected, IDLE or BUSY transfer", data_phase.index));
          if (data_phase.valid && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && data_phase.sel &&
              !data_phase.write && data_phase.addr[15:12] == 4'h4 && data_phase.size == 3'd2 &&
              data_phase.addr[1:0] == 2'b00 && data_phase.addr[11:0] < 12'h008)
            fail($sformatf("AHB op %0d: wait state on a register read", data_phase.index));
        end

        // the foreign slave counts down its wait states
        if (foreign_phase && !foreign_ready) begin
          if (foreign_wait > 1) foreign_wait--;
          else foreign_ready <= 1'b1;
        end

        if (data_phase.valid && traffic_busy) data_busy = 1'b1;
        if (data_phase.valid && paint_rst_n !== 1'b1) data_reset = 1'b1;
        if (ahb_hready === 1'b1) begin
          if (data_phase.valid) begin
            if (data_phase.foreign) transfers_done++;
            else begin
              complete_transfer(data_phase, ahb_hresp, ahb_hrdata);
              if (ahb_hresp === 1'b0 && data_phase.sel && data_phase.trans[1] &&
                  data_phase.addr < 16'h4000) begin
                int region;
                region = (data_phase.addr < 16'h1000) ? 0 : 1;
                if (data_wait > wait_max[region][data_busy]) wait_max[region][data_busy] = data_wait;
                if (!data_reset && data_wait > CROSSING_WAIT_LIMIT +
                    (data_busy ? int'(PACING_CYCLES * paint_period / 10.0) : 0))
                  fail($sformatf("AHB op %0d: %0s 0x%04h took %0d wait states%0s", data_phase.index,
                                 data_phase.write ? "write" : "read", data_phase.addr, data_wait,
                                 data_busy ? " with spans in flight" : " with no span in flight"));
              end
            end
            data_phase.valid = 1'b0;
          end
          data_busy = traffic_busy;
          data_reset = (paint_rst_n !== 1'b1);
          foreign_phase <= 1'b0;
          data_wait = 0;
          if (addr_phase.valid) begin
            data_phase = addr_phase;
            addr_phase.valid = 1'b0;
            accepted = 1'b1;
            if (data_phase.sel && data_phase.trans[1]) ahb_taken_edge = paint_cycle - 1;
            if (data_phase.foreign) begin
              foreign_phase <= 1'b1;
              foreign_ready <= (op_aux(data_phase.index) == 0);
              foreign_wait  = int'(op_aux(data_phase.index));
            end
            if (data_phase.write) ahb_hwdata <= data_phase.data;
            if ((data_phase.mode & MODE_FABRIC_RESET) != 0 && data_phase.write) begin
              fabric_reset_armed = 1'b1;
              fabric_reset_delay = int'(op_aux(data_phase.index) >> 8);
            end
            if ((data_phase.mode & MODE_PAINT_RESET) != 0 && data_phase.write) begin
              paint_reset_delay   = real'(op_aux(data_phase.index) >> 8);
              paint_reset_go      <= 1'b1;
              paint_reset_pending = 1'b1;
              paint_hold          = PAINT_RESET_HOLD;
            end
          end
        end else if (data_phase.valid) begin
          data_wait++;
          if (data_wait > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB op %0d: no response to 0x%04h within %0d cycles", data_phase.index,
                           data_phase.addr, AHB_WAIT_LIMIT));
            finish_run();
          end
        end
      end

      // a write that carries fabric_rst_n is cut this many cycles into its data phase
      if (fabric_reset_armed) begin
        if (fabric_reset_delay > 0) fabric_reset_delay--;
        else begin
          fabric_reset_armed  = 1'b0;
          fabric_rst_n        <= 1'b0;
          fabric_reset_active = 1'b1;
          reset_hold          = FABRIC_RESET_HOLD;
          error_first         = 1'b0;
          if (data_phase.valid) begin
            // the outcome of a cut write is unknown: memory holds the old or the new word
            if ((data_phase.mode & MODE_SET_TAG) != 0) tag_state[data_phase.tag] = 2'd2;
            tagged_writes[2]++;
            data_phase.valid = 1'b0;
          end
        end
      end

      // -------------------------------------------------------------------
      // reset holds
      // -------------------------------------------------------------------
      if (fabric_reset_active) begin
        if (reset_hold > 0) reset_hold--;
        else begin
          fabric_rst_n        <= 1'b1;
          fabric_reset_active = 1'b0;
          hold_issue          = 1'b0;
        end
      end

      if (paint_reset_pending) begin
        if (paint_rst_n === 1'b0) begin
          paint_reset_go <= 1'b0;
          if (paint_hold > 0) paint_hold--;
          else if (!data_phase.valid && !addr_phase.valid) begin
            paint_release_go    <= 1'b1;
            paint_reset_pending = 1'b0;
            hold_issue          = 1'b0;
          end
        end
      end else begin
        paint_release_go <= 1'b0;
      end
      if (paint_reset_open && paint_rst_n === 1'b0) paint_reset_go <= 1'b0;

      // an open paint reset ends here, and the next transfer starts in the same cycle
      if (!fabric_reset_active && !hold_issue && pc < ahb_count && op_code(pc) == OP_PAINT_RELEASE &&
          !addr_phase.valid && !data_phase.valid) begin
        if (paint_rst_n !== 1'b0) begin
          fail($sformatf("AHB op %0d: paint reset release without an open reset", pc));
          finish_run();
        end
        paint_release_go <= 1'b1;
        paint_reset_open = 1'b0;
        pc++;
      end

      // -------------------------------------------------------------------
      // next operation
      // -------------------------------------------------------------------
      if (!fabric_reset_active && !hold_issue && pc < ahb_count) begin
        code = op_code(pc);
        if (is_transfer_op(code)) begin
          if (!addr_phase.valid && (accepted || !data_phase.valid || ahb_hready === 1'b1)) begin
            if (code == OP_POLL) begin
              if (poll_tries < 0) begin
                poll_tries = 0;
                pc++;
              end else if (!poll_waiting && !data_phase.valid) begin
                if (poll_tries >= int'(op_aux(pc))) begin
                  fail($sformatf("AHB op %0d: 0x%04h read %08h, bits %08h should be %08h after %0d reads",
                                 pc, op_addr(pc), poll_last, op_data(pc), op_alt(pc), poll_tries));
                  // a single masked read goes on; a poll that never matches ends the run
                  if (poll_tries > 1) finish_run();
                  poll_tries = 0;
                  pc++;
                end else begin
                  poll_tries++;
                  poll_waiting = 1'b1;
                  make_transfer(pc, 0, next);
                  addr_phase = next;
                end
              end
            end else begin
              make_transfer(pc, sub, next);
              addr_phase = next;
              if ((next.mode & (MODE_FABRIC_RESET | MODE_PAINT_RESET)) != 0 && next.write)
                hold_issue = 1'b1;
              sub++;
              if (sub >= transfer_total(pc)) begin
                sub = 0;
                pc++;
              end
            end
          end
        end else if (!addr_phase.valid && !data_phase.valid) begin
          case (code)
            OP_WAIT: begin
              if (wait_count >= int'(op_aux(pc))) begin
                wait_count = 0;
                pc++;
              end else wait_count++;
            end
            OP_SYNC: begin
              ctrl_sync = int'(op_aux(pc));
              if (span_sync >= ctrl_sync) pc++;
            end
            OP_WAIT_SPAN: begin
              if (line_taken[op_addr(pc)] >= 0 &&
                  paint_cycle - 1 >= line_taken[op_addr(pc)] + longint'(op_aux(pc)))
                pc++;
            end
            OP_WAIT_BEATS: begin
              if (phase > int'(op_addr(pc)) || (phase == int'(op_addr(pc)) &&
                                                 phase_beats >= int'(op_aux(pc))))
                pc++;
            end
            OP_FABRIC_RESET: begin
              fabric_rst_n        <= 1'b0;
              fabric_reset_active = 1'b1;
              reset_hold          = int'(op_aux(pc)) - 1;
              pc++;
            end
            OP_PAINT_RESET: begin
              // aux 0 leaves the reset open until a release operation
              paint_reset_delay   = 0.0;
              paint_reset_go      <= 1'b1;
              if (op_aux(pc) == 0) paint_reset_open = 1'b1;
              else begin
                paint_reset_pending = 1'b1;
                paint_hold          = int'(op_aux(pc));
                hold_issue          = 1'b1;
              end
              pc++;
            end
            OP_END: ctrl_done = 1'b1;
            default: begin
              fail($sformatf("AHB op %0d: unknown operation %02h", pc, code));
              finish_run();
            end
          endcase
        end
      end

      if (addr_phase.valid) drive_address(addr_phase);
      else drive_idle();
    end
  end

  // ===========================================================================
  // Span driver (paint_clk)
  // ===========================================================================

  typedef enum logic [2:0] {S_FETCH, S_GAP, S_PRESENT, S_SYNC, S_DONE} span_state_t;

  span_state_t span_state;
  int          spc = 0;
  int          gap_left = 0;
  bit          span_reset_seen = 0;
  int          span_hold_edges = 0;
  longint      accept_cycles[$];
  longint      line_taken [0:SPAN_MAX-1];
  logic [63:0] accept_spans[$];
  longint      first_accept_cycle = -1;
  realtime     first_accept_time = 0.0;
  int          spans_accepted = 0;
  int          open_spans = 0;
  wire         traffic_busy = span_valid || open_spans > 0;

  function automatic logic [3:0]  span_op(input int index);   return span_ops[index][79:76]; endfunction
  function automatic logic [11:0] span_gap(input int index);  return span_ops[index][75:64]; endfunction
  function automatic logic [63:0] span_word(input int index); return span_ops[index][63:0];  endfunction

  initial begin
    span_valid = 1'b0;
    span_data  = '0;
    span_state = S_FETCH;
    first_accept_cycle = -1;
    for (int i = 0; i < SPAN_MAX; i++) line_taken[i] = -1;
  end

  always @(posedge paint_clk) begin
    if (started) begin
      if (span_valid && span_ready === 1'b1) begin
        accept_cycles.push_back(paint_cycle);
        accept_spans.push_back(span_data);
        open_spans++;
        spans_accepted++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = paint_cycle;
          first_accept_time  = $realtime;
        end
        line_taken[spc] = paint_cycle;
        spc++;
        if (span_op(spc) == SPAN_SEND && span_gap(spc) == 0) begin
          span_data  <= span_word(spc);
        end else begin
          span_valid <= 1'b0;
          span_state = S_FETCH;
        end
      end

      if (paint_rst_n !== 1'b1) begin
        // The span on offer stays offered until the synchronized reset has reached span_ready,
        // because span_ready may still rise for it until then. The spans of this phase are then
        // dropped with the reset.
        if (span_hold_edges < RESET_EDGES) span_hold_edges++;
        if (span_hold_edges >= RESET_EDGES) begin
          if (!span_reset_seen) begin
            while (spc < span_count - 1 && span_op(spc) == SPAN_SEND) spc++;
            span_reset_seen = 1'b1;
          end
          span_valid <= 1'b0;
          if (span_state != S_DONE) span_state = S_FETCH;
        end
      end else begin
        if (span_hold_edges > 0 && !span_reset_seen)
          fail($sformatf("paint_rst_n released after %0d edges, before the synchronized reset", span_hold_edges));
        span_hold_edges = 0;
        span_reset_seen = 1'b0;
        case (span_state)
          S_FETCH: begin
            case (span_op(spc))
              SPAN_SEND: begin
                if (span_gap(spc) != 0) begin
                  gap_left   = int'(span_gap(spc)) - 1;
                  span_state = S_GAP;
                end else begin
                  span_valid <= 1'b1;
                  span_data  <= span_word(spc);
                  span_state = S_PRESENT;
                end
              end
              SPAN_SYNC: begin
                span_sync  = int'(span_gap(spc));
                span_state = S_SYNC;
              end
              SPAN_END: span_state = S_DONE;
              default: begin
                fail($sformatf("span line %0d: unknown operation", spc));
                finish_run();
              end
            endcase
          end
          S_GAP: begin
            if (gap_left > 0) gap_left--;
            else begin
              span_valid <= 1'b1;
              span_data  <= span_word(spc);
              span_state = S_PRESENT;
            end
          end
          S_SYNC: begin
            if (ctrl_sync >= span_sync) begin
              spc++;
              span_state = S_FETCH;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ===========================================================================
  // Span port monitor
  // ===========================================================================

  int          offer_edges = 0;
  int          ready_edges = 0;
  int          span_reset_edges = 0;
  bit          port_armed = 0;

  // from the boot reset on
  always @(posedge paint_clk) begin
    if (paint_rst_n === 1'b0) begin
      port_armed = 1'b1;
      span_reset_edges++;
    end else span_reset_edges = 0;

    if (port_armed) begin
      if (span_reset_edges > RESET_EDGES && span_ready !== 1'b0)
        fail("span_ready high while the paint domain is in reset");
      if (span_reset_edges == 0 && $isunknown(span_ready))
        fail("span_ready unknown after reset");

      if (span_ready === 1'b1 && span_valid !== 1'b1)
        fail("span_ready high with span_valid low");

      if (span_ready === 1'b1) ready_edges++;
      else ready_edges = 0;
      if (ready_edges > 1) fail($sformatf("span_ready high for %0d cycles in a row", ready_edges));

      // A span that follows a transfer with span_valid kept high is raised at that transfer.
      if (span_valid === 1'b1) offer_edges++;
      else offer_edges = 0;
      if (span_valid === 1'b1 && span_ready === 1'b1) begin
        if (offer_edges < SPAN_OFFER_EDGES)
          fail($sformatf("span %h taken %0d edges after span_valid rose, at least %0d", span_data,
                         offer_edges, SPAN_OFFER_EDGES));
        offer_edges = 0;
      end
    end
  end

  // ===========================================================================
  // Color ready
  // ===========================================================================

  int ready_burst = 0;
  bit ready_level = 0;
  int ready_segment = 0;
  int ready_style = 0;

  initial color_ready = 1'b0;

  always @(posedge paint_clk) begin
    if (!started) color_ready <= 1'b1;
    else begin
      case (params[P_READY_MODE])
        1: color_ready <= ($urandom_range(99) < params[P_READY_PERCENT]);
        2: begin
          if (ready_burst == 0) begin
            ready_level = ($urandom_range(99) < params[P_READY_PERCENT]);
            ready_burst = $urandom_range(24, 1);
          end
          ready_burst--;
          color_ready <= ready_level;
        end
        3: begin
          // segments of 256 cycles: random each cycle, random bursts, or long stalls that fill
          // every buffer up to the span port
          if (ready_segment == 0) begin
            ready_style   = $urandom_range(2);
            ready_segment = 256;
            ready_burst   = 0;
          end
          ready_segment--;
          if (ready_style == 0) color_ready <= ($urandom_range(99) < params[P_READY_PERCENT]);
          else begin
            if (ready_burst == 0) begin
              ready_level = ready_style == 1 ? ($urandom_range(99) < params[P_READY_PERCENT]) : !ready_level;
              ready_burst = ready_style == 1 ? $urandom_range(24, 1) :
                            ready_level ? $urandom_range(12, 1) : $urandom_range(200, 60);
            end
            ready_burst--;
            color_ready <= ready_level;
          end
        end
        default: color_ready <= 1'b1;
      endcase
    end
  end

  // ===========================================================================
  // Color checker
  // ===========================================================================

  int          bpc = 0;
  bit          span_first = 1;
  logic [3:0]  span_alts = 4'hF;
  int          beats_received = 0;
  longint      pixels_received = 0;
  int          spans_completed = 0;
  longint      last_beat_cycle = 0;
  realtime     last_beat_time = 0.0;
  int          latency_max = 0;
  logic [63:0] latency_span = '0;
  int          latency_at = 0;
  int          latency_spans = 0;
  longint      ahead_accept = -1;
  logic [63:0] ahead_span = '0;
  int          latency_group = 0;
  int          group_spans  [0:GROUPS-1];
  int          group_max    [0:GROUPS-1];
  int          group_phase  [0:GROUPS-1];
  logic [63:0] group_span   [0:GROUPS-1];
  logic [63:0] group_ahead  [0:GROUPS-1];
  longint      group_gap    [0:GROUPS-1];
  longint      group_access [0:GROUPS-1];
  bit          prev_valid = 0;
  bit          prev_ready = 0;
  logic [3:0]  prev_mask = '0;
  logic [255:0] prev_data = '0;
  int          reset_low_cycles = 0;
  int          reset_recent = 0;
  bit          flush_armed = 0;
  int          flush_phase = 0;
  longint      progress_cycle = 0;
  int          alternative_lanes = 0;
  int          consistent_spans [0:1] = '{0, 0};
  int          flushes = 0;
  int          flushes_in_flight = 0;
  int          beats_dropped = 0;
  bit          back_to_back = 0;
  longint      release_cycle = 0;
  int          idle_edges = 0;

  function automatic logic [3:0] line_flags(input int index); return beat_lines[index][263:260]; endfunction
  function automatic logic [3:0] line_mask(input int index);  return beat_lines[index][259:256]; endfunction

  initial begin
    span_first = 1'b1;
    span_alts  = 4'hF;
    for (int g = 0; g < GROUPS; g++) begin
      group_spans[g] = 0;
      group_max[g]   = 0;
    end
  end

  function automatic string span_text(input logic [63:0] word);
    return $sformatf("x %0d y %0d length %0d paint %0d", word[11:0], word[23:12], word[35:24] + 1,
                     word[41:36]);
  endfunction

  task automatic skip_markers();
    while (bpc < beat_count && (line_flags(bpc) & BEAT_MARKER) != 0) begin
      phase         = int'(beat_lines[bpc][31:0]);
      back_to_back  = beat_lines[bpc][MARKER_BACK_TO_BACK];
      latency_group = int'(beat_lines[bpc][MARKER_GROUP +: 4]);
      ahead_accept  = -1;
      phase_beats   = 0;
      span_first    = 1'b1;
      span_alts     = 4'hF;
      bpc++;
    end
  endtask

  task automatic check_beat();
    int         alternatives;
    logic [3:0] flags;
    logic [3:0] lane_set;
    logic [63:0] got;
    logic [63:0] want;
    longint     latency;

    skip_markers();
    if (bpc >= beat_count) begin
      fail($sformatf("unexpected beat %0d: mask %b data %h", beats_received, color_mask, color_data));
      return;
    end
    flags = line_flags(bpc);
    alternatives = 0;
    while (bpc + alternatives + 1 < beat_count &&
           (line_flags(bpc + alternatives + 1) & BEAT_ALTERNATIVE) != 0)
      alternatives++;

    if (span_first && accept_cycles.size() > 0) begin
      logic [63:0] span_word_in;
      longint      accept;
      longint      access;
      accept = accept_cycles.pop_front();
      latency = paint_cycle - accept;
      span_word_in = accept_spans.pop_front();
      latency_spans++;
      if (params[P_READY_MODE] == 0 && latency > LATENCY_BOUND)
        miss_latency($sformatf("span %0d (%0s): first beat %0d cycles after acceptance, bound %0d",
                               spans_completed, span_text(span_word_in), latency, LATENCY_BOUND));
      if (int'(latency) > latency_max) begin
        latency_max  = int'(latency);
        latency_span = span_word_in;
        latency_at   = spans_completed;
      end
      // The last AHB address phase is kept as an offset from this span's acceptance, and as
      // NO_ACCESS when it came before the span ahead was accepted.
      access = (ahead_accept < 0 || ahb_taken_edge < ahead_accept) ? NO_ACCESS : ahb_taken_edge - accept;
      if (show_latency)
        $display("span latency %0d cycles, phase %0d (%0s), AHB address phase %0d", latency, phase,
                 span_text(span_word_in), access);
      group_spans[latency_group]++;
      if (int'(latency) > group_max[latency_group]) begin
        group_max[latency_group]    = int'(latency);
        group_phase[latency_group]  = phase;
        group_span[latency_group]   = span_word_in;
        group_ahead[latency_group]  = ahead_span;
        group_gap[latency_group]    = ahead_accept < 0 ? -1 : accept - ahead_accept;
        group_access[latency_group] = access;
      end
      ahead_accept = accept;
      ahead_span   = span_word_in;
    end

    // beats of one crossbar cycle each stream out of the crossbar in order, one per cycle
    if (back_to_back && !span_first && params[P_READY_MODE] == 0 && paint_cycle != last_beat_cycle + 1)
      fail($sformatf("beat %0d (phase %0d beat %0d): %0d cycles after the beat before it in its span, expected 1",
                     beats_received, phase, phase_beats, paint_cycle - last_beat_cycle));

    if ($isunknown(color_mask) || color_mask != line_mask(bpc))
      fail($sformatf("beat %0d (phase %0d beat %0d): mask %b, expected %b", beats_received, phase,
                     phase_beats, color_mask, line_mask(bpc)));
    for (int lane = 0; lane < 4; lane++) begin
      got = color_data[64*lane +: 64];
      lane_set = '0;
      for (int a = 0; a <= alternatives && a < 4; a++)
        if (!$isunknown(got) && got == beat_lines[bpc + a][64*lane +: 64]) lane_set[a] = 1'b1;
      if ((flags & BEAT_CONSISTENT) != 0) span_alts = span_alts & lane_set;
      if (lane_set != 0 && !lane_set[0]) alternative_lanes++;
      want = beat_lines[bpc][64*lane +: 64];
      if (lane_set == 0)
        fail($sformatf("beat %0d (phase %0d beat %0d) lane %0d: expected %h%0s, got %h",
                       beats_received, phase, phase_beats, lane, want,
                       alternatives > 0 ? $sformatf(" or %0d alternatives", alternatives) : "", got));
      else if ((flags & BEAT_CONSISTENT) != 0 && span_alts == 0)
        fail($sformatf("beat %0d (phase %0d beat %0d) lane %0d: %h mixes record versions within a span",
                       beats_received, phase, phase_beats, lane, got));
    end

    beats_received++;
    phase_beats++;
    pixels_received += $countones(color_mask);
    last_beat_cycle = paint_cycle;
    last_beat_time  = $realtime;
    bpc += alternatives + 1;
    span_first = (flags & BEAT_LAST) != 0;
    if (span_first) begin
      spans_completed++;
      open_spans--;
      if ((flags & BEAT_CONSISTENT) != 0) consistent_spans[span_alts[0] ? 0 : 1]++;
      span_alts = 4'hF;
    end
  endtask

  always @(posedge paint_clk) begin
    if (started) begin
      // paint reset window
      if (paint_rst_n !== 1'b1) begin
        reset_low_cycles++;
        reset_recent = 4;
        release_cycle = paint_cycle;
        if (!flush_armed) begin
          flush_armed = 1'b1;
          flush_phase = phase;
        end
        if (reset_low_cycles > RESET_EDGES && color_valid !== 1'b0)
          fail("color_valid high while the paint domain is in reset");
      end else begin
        reset_low_cycles = 0;
        if (flush_armed) begin
          // beats in flight were dropped: go on with the next phase
          flush_armed = 1'b0;
          skip_markers();
          flushes++;
          if (phase == flush_phase && bpc < beat_count && (line_flags(bpc) & BEAT_MARKER) == 0) begin
            flushes_in_flight++;
            while (bpc < beat_count && (line_flags(bpc) & BEAT_MARKER) == 0) begin
              if ((line_flags(bpc) & BEAT_ALTERNATIVE) == 0) beats_dropped++;
              bpc++;
            end
          end
          accept_cycles.delete();
          accept_spans.delete();
          open_spans = 0;
          span_first = 1'b1;
          span_alts  = 4'hF;
        end
      end

      // valid/ready handshake
      if (prev_valid && !prev_ready && reset_recent == 0 && paint_rst_n === 1'b1) begin
        if (color_valid !== 1'b1) fail($sformatf("color_valid fell while beat %0d was stalled", beats_received));
        else if (color_mask !== prev_mask || color_data !== prev_data)
          fail($sformatf("beat %0d changed while stalled", beats_received));
      end
      if (paint_rst_n === 1'b1 && reset_low_cycles == 0 && reset_recent > 0) reset_recent--;
      if ($isunknown(color_valid)) fail("color_valid unknown after reset");

      // While the generator is idle its output registers sit behind clock gates that are off
      // (Specification, section 13), so color_data holds even though it is not defined.
      if (paint_rst_n === 1'b1 && open_spans == 0 && !span_valid && color_valid === 1'b0 &&
          paint_cycle > last_beat_cycle + IDLE_SETTLE && paint_cycle > release_cycle + IDLE_SETTLE) begin
        if (idle_edges > 0 && color_data !== prev_data)
          fail($sformatf("color_data changed after %0d idle cycles", idle_edges));
        idle_edges++;
      end else idle_edges = 0;

      if (color_valid === 1'b1 && color_ready) begin
        check_beat();
        progress_cycle = paint_cycle;
      end
      prev_valid = (color_valid === 1'b1);
      prev_ready = color_ready;
      prev_mask  = color_mask;
      prev_data  = color_data;
    end
  end

  // ===========================================================================
  // Watchdog and end of run
  // ===========================================================================

  int last_transfers = 0;
  int last_spans = 0;

  always @(posedge paint_clk) begin
    if (started) begin
      if (transfers_done != last_transfers || spans_accepted != last_spans) begin
        last_transfers = transfers_done;
        last_spans     = spans_accepted;
        progress_cycle = paint_cycle;
      end
      if (paint_cycle > longint'(params[P_WATCHDOG]) ||
          paint_cycle - progress_cycle > longint'(params[P_STALL])) begin
        fail($sformatf("watchdog: AHB op %0d of %0d (code %02h), span line %0d of %0d, beat line %0d of %0d, phase %0d",
                       pc, ahb_count, op_code(pc < ahb_count ? pc : 0), spc, span_count, bpc,
                       beat_count, phase));
        finish_run();
      end
      if (error_count > 12) finish_run();
    end
  end

  initial begin
    wait (started);
    wait (ctrl_done && span_state == S_DONE);
    @(posedge paint_clk);
    skip_markers();
    while (bpc < beat_count) begin
      @(posedge paint_clk);
      skip_markers();
    end
    repeat (64) @(posedge paint_clk);

    $display("run %0s: %0d spans accepted, %0d completed, %0d beats, %0d pixels, %0d AHB transfers",
             test_name, spans_accepted, spans_completed, beats_received, pixels_received, transfers_done);
    if (latency_spans > 0)
      $display("largest span latency %0d cycles over %0d spans, at span %0d (x %0d y %0d length %0d paint %0d)",
               latency_max, latency_spans, latency_at, latency_span[11:0], latency_span[23:12],
               latency_span[35:24] + 1, latency_span[41:36]);
    if (latency_misses > 0)
      $display("%0d spans over the latency bound of %0d cycles", latency_misses, LATENCY_BOUND);
    for (int g = 1; g < GROUPS; g++) begin
      if (group_spans[g] > 0) begin
        string ahead_text;
        string access_text;
        ahead_text  = group_gap[g] < 0 ? "first in its phase" :
                      $sformatf("%0d cycles after %0s", group_gap[g], span_text(group_ahead[g]));
        access_text = group_access[g] == NO_ACCESS ? "no AHB transfer since the span ahead" :
                      $sformatf("last AHB address phase after edge %0d of the span ahead and %0d of its own",
                                group_access[g] + group_gap[g], group_access[g]);
        $display("latency group %0d: largest %0d cycles over %0d spans, phase %0d, %0s, accepted %0s, %0s",
                 g, group_max[g], group_spans[g], group_phase[g], span_text(group_span[g]), ahead_text,
                 access_text);
      end
    end
    if (alternative_lanes > 0 || consistent_spans[0] + consistent_spans[1] > 0)
      $display("rewrites: %0d lanes saw a rewritten entry, %0d spans the old record, %0d the new one",
               alternative_lanes, consistent_spans[0], consistent_spans[1]);
    if (tagged_writes[0] + tagged_writes[1] + tagged_writes[2] > 0)
      $display("writes under reset: %0d OKAY, %0d ERROR, %0d cut", tagged_writes[1], tagged_writes[0],
               tagged_writes[2]);
    $display("AHB wait states, largest: record %0d idle, %0d with spans; ramp %0d idle, %0d with spans",
             wait_max[0][0], wait_max[0][1], wait_max[1][0], wait_max[1][1]);
    if (flushes > 0)
      $display("paint resets: %0d, %0d with beats in flight, %0d expected beats dropped", flushes,
               flushes_in_flight, beats_dropped);
    // the bound holds with color_ready high, so only such runs give the figure
    if (params[P_READY_MODE] == 0 && latency_spans > 0)
      $display("FIGURE span_latency_cycles %0d", latency_max);
    if ((params[P_FLAGS] & FLAG_WORKLOAD) != 0) begin
      realtime idle_start;
      real     throughput;
      real     throughput_limit;

      // throughput over the whole workload, first acceptance to last beat
      throughput_limit = (params[P_BANKS] == 16) ? THROUGHPUT_16_BANKS :
                         (params[P_BANKS] == 8)  ? THROUGHPUT_8_BANKS : 0.0;
      if (params[P_READY_MODE] != 0)
        fail("workload run without color_ready held high gives no throughput");
      if (throughput_limit == 0.0)
        fail($sformatf("no throughput limit for %0d ramp banks", params[P_BANKS]));
      if (first_accept_cycle < 0 || last_beat_cycle <= first_accept_cycle) begin
        fail("workload run delivered no beat after its first acceptance");
        throughput = 0.0;
      end else begin
        throughput = real'(pixels_received) / real'(last_beat_cycle - first_accept_cycle);
      end
      if (throughput_limit > 0.0 && throughput < throughput_limit)
        fail($sformatf("workload throughput %0.3f pixels per cycle (%0d pixels in %0d cycles), limit %0.1f with %0d ramp banks",
                       throughput, pixels_received, last_beat_cycle - first_accept_cycle,
                       throughput_limit, params[P_BANKS]));
      $display("FIGURE pixels_per_cycle %0.3f", throughput);
      $display("FIGURE busy_start_ns %0d", longint'(first_accept_time));
      $display("FIGURE busy_end_ns %0d", longint'(last_beat_time));
      repeat (200) @(posedge paint_clk);
      idle_start = $realtime;
      repeat (params[P_IDLE_CYCLES]) @(posedge paint_clk);
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    end
    finish_run();
  end

endmodule
