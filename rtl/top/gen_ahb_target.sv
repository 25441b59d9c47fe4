// ---------------------------------------------------------------------------
// gen_ahb_target.sv
// Paint side of the bus crossing: record and ramp accesses
// ---------------------------------------------------------------------------
module gen_ahb_target (
  input  logic        paint_clk,
  input  logic        rst_n,
  input  logic        sram_block,

  // crossing, paint half (request and payload from the fabric domain)
  input  logic        cmd_req,
  input  logic        cmd_ramp,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_ack,
  output logic [63:0] cmd_rdata,
  input  logic        fabric_rst_n,
  output logic        paint_in_reset,

  // paint stores
  output logic        bus_req,
  output logic        bus_write,
  output logic        bus_store,
  output logic [7:0]  bus_addr,
  output logic [63:0] bus_wdata,
  input  logic        bus_grant,
  input  logic [1:0][63:0] store_rdata,

  // ramp access through the crossbar
  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_entry,
  output logic [63:0] acc_wdata,
  input  logic        acc_done,
  input  logic [63:0] acc_rdata,

  // record writes seen by the span control
  output logic        record_write,
  output logic [5:0]  record_id,

  // ramp access pacing
  input  logic        beats_owed
);

  // While beats are owed, ramp accesses reach the crossbar at most once in
  // this many cycles. The admission rule counts one access per span.
  localparam int PACE_CYCLES = 48;

  localparam logic [1:0] EXEC_IDLE  = 2'd0;
  localparam logic [1:0] EXEC_STORE = 2'd1;
  localparam logic [1:0] EXEC_READ  = 2'd2;
  localparam logic [1:0] EXEC_RAMP  = 2'd3;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic req_sync;
  logic fabric_run_sync;
  logic fabric_reset_sync;

  pg_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk (paint_clk),
    .d   ({cmd_req, fabric_rst_n}),
    .q   ({req_sync, fabric_run_sync})
  );

  assign fabric_reset_sync = ~fabric_run_sync;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // A request is taken only after it has been seen low since the last reset
  // (armed), so a request left high across a paint reset is not run twice.
  // A request that drops while its command runs is not acknowledged.
  logic       armed;
  logic       dropped;
  logic [1:0] exec_state;
  logic       read_wait;
  logic [5:0] pace;
  logic       pace_ok;
  logic       take;
  logic       complete;
  logic       ramp_write_taken;

  assign pace_ok  = (pace == 6'd0) | ~beats_owed;
  assign take     = req_sync & ~cmd_ack & armed & (exec_state == EXEC_IDLE)
                  & ~fabric_reset_sync & (~cmd_ramp | pace_ok);
  // A ramp write takes effect at the edge where the crossbar takes it, which
  // is the first cycle of acc_valid outside the SRAM block, and completes
  // there, so that a paint reset arriving before acc_done cannot turn a write
  // that took effect into an ERROR.
  assign ramp_write_taken = (exec_state == EXEC_RAMP) & acc_write & acc_valid & ~sram_block;
  assign complete = ((exec_state == EXEC_STORE) & bus_grant & bus_write)
                  | ((exec_state == EXEC_READ) & ~read_wait)
                  | ramp_write_taken
                  | ((exec_state == EXEC_RAMP) & ~acc_write & acc_done);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      paint_in_reset <= 1'b1;
      armed          <= 1'b0;
      dropped        <= 1'b0;
      exec_state     <= EXEC_IDLE;
      read_wait      <= 1'b0;
      acc_valid      <= 1'b0;
      pace           <= '0;
    end else begin
      paint_in_reset <= 1'b0;

      if (!req_sync) begin
        armed <= 1'b1;
      end

      if (take) begin
        dropped <= 1'b0;
      end else if (!req_sync) begin
        dropped <= 1'b1;
      end

      if (take && cmd_ramp) begin
        pace <= 6'(PACE_CYCLES - 1);
      end else if (pace != 6'd0) begin
        pace <= pace - 6'd1;
      end

      case (exec_state)
        EXEC_STORE: begin
          if (bus_grant) begin
            exec_state <= bus_write ? EXEC_IDLE : EXEC_READ;
            read_wait  <= 1'b1;
          end
        end
        EXEC_READ: begin
          read_wait <= 1'b0;
          if (!read_wait) begin
            exec_state <= EXEC_IDLE;
          end
        end
        EXEC_RAMP: begin
          if (acc_done) begin
            exec_state <= EXEC_IDLE;
            acc_valid  <= 1'b0;
          end else if (ramp_write_taken) begin
            acc_valid <= 1'b0;
          end
        end
        default: begin
          if (take) begin
            exec_state <= cmd_ramp ? EXEC_RAMP : EXEC_STORE;
            acc_valid  <= cmd_ramp;
          end
        end
      endcase
    end
  end

  // The acknowledge has no reset: one given for a command that completed
  // just before a paint reset still reaches the fabric side, which then
  // reports OKAY for an access that took effect. It clears with the request.
  always_ff @(posedge paint_clk) begin
    if (!req_sync || fabric_reset_sync) begin
      cmd_ack <= 1'b0;
    end else if (complete) begin
      cmd_ack <= ~dropped;
    end
  end

  // ---------------------------------------------------------------------------
  // Command copy and read data
  // ---------------------------------------------------------------------------
  // Copied when taken, since the fabric side may reload its payload after its
  // own reset while this side still runs the command.
  logic [9:0] addr_q;

  always_ff @(posedge paint_clk) begin
    if (take) begin
      addr_q    <= cmd_addr;
      bus_write <= cmd_write;
      acc_write <= cmd_write;
      bus_wdata <= cmd_wdata;
    end
    if ((exec_state == EXEC_READ) && !read_wait) begin
      cmd_rdata <= store_rdata[bus_store];
    end else if ((exec_state == EXEC_RAMP) && acc_done && !acc_write) begin
      cmd_rdata <= acc_rdata;
    end
  end

  assign bus_req   = (exec_state == EXEC_STORE);
  assign bus_store = addr_q[2];
  assign bus_addr  = {addr_q[8:3], addr_q[1:0]};
  assign acc_entry = addr_q;
  assign acc_wdata = bus_wdata;

  // ---------------------------------------------------------------------------
  // Record write notice
  // ---------------------------------------------------------------------------
  // Registered, to keep the store grant off the span control's paths. The bus
  // sees the write's acknowledge two cycles later at the earliest, so no span
  // sent after it can miss the notice.
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= bus_req & bus_grant & bus_write;
    end
  end

  always_ff @(posedge paint_clk) begin
    record_id <= addr_q[8:3];
  end

endmodule
