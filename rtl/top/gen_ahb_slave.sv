// ---------------------------------------------------------------------------
// gen_ahb_slave.sv
// AHB-Lite slave, write staging and register file
// ---------------------------------------------------------------------------
module gen_ahb_slave #(
  parameter int RAMP_BANKS = 16
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing, fabric half
  output logic        cmd_req,
  output logic        cmd_ramp,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_ack,
  input  logic [63:0] cmd_rdata,

  // paint domain state, unsynchronized
  input  logic        paint_in_reset,
  input  logic        paint_idle
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          RESIDENT_RAMPS = (RAMP_BANKS == 16) ? 4 : 2;
  localparam logic [31:0] CONFIG_VALUE   = 32'(RAMP_BANKS)
                                         | (32'(RESIDENT_RAMPS) << 8)
                                         | (32'd63 << 16);

  // Cycles after fabric_rst_n ends before the payload may change. A command
  // cut off by the reset may still be captured on the paint side, and this
  // keeps its payload stable until then.
  localparam int RECOVER_CYCLES = 4;

  localparam logic [1:0] STATE_OKAY   = 2'd0;
  localparam logic [1:0] STATE_ERROR1 = 2'd1;
  localparam logic [1:0] STATE_ERROR2 = 2'd2;
  localparam logic [1:0] STATE_CROSS  = 2'd3;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic ack_sync;
  logic paint_reset_sync;
  logic idle_sync;

  pg_sync2 #(
    .WIDTH (3)
  ) u_sync (
    .clk (fabric_clk),
    .d   ({cmd_ack, paint_in_reset, paint_idle}),
    .q   ({ack_sync, paint_reset_sync, idle_sync})
  );

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------
  logic        transfer;
  logic        size_ok;
  logic        in_records;
  logic        in_ramps;
  logic        is_config;
  logic        is_status;
  logic        high_half;
  logic [10:0] word_tag;
  logic        staged_match;
  logic        decode_error;
  logic        needs_paint;

  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok    = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign in_records = (ahb_haddr[15:12] == 4'h0);
  assign in_ramps   = (ahb_haddr[15:13] == 3'b001) & ((RAMP_BANKS == 16) | ~ahb_haddr[12]);
  assign is_config  = (ahb_haddr == 16'h4000);
  assign is_status  = (ahb_haddr == 16'h4004);
  assign high_half  = ahb_haddr[2];
  assign word_tag   = {in_ramps, ahb_haddr[12:3]};

  logic        staged_valid;
  logic [10:0] staged_tag;
  logic [31:0] staged_data;
  logic        low_data_phase;

  assign staged_match = staged_valid & (staged_tag == word_tag);

  // unsupported size, unmapped address, register write, unmatched high half
  assign decode_error = ~size_ok
                      | ~(in_records | in_ramps | is_config | is_status)
                      | (ahb_hwrite & (is_config | is_status))
                      | (ahb_hwrite & (in_records | in_ramps) & high_half & ~staged_match);

  // memory reads and completing high-half writes
  assign needs_paint = (in_records | in_ramps) & (~ahb_hwrite | high_half);

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------
  logic [1:0]  state;
  logic        cross_high;
  logic [2:0]  recover;
  logic        launch_ok;
  logic        cross_done;
  logic        cross_abort;
  logic        launch;
  logic        pending_ramp;
  logic        pending_write;
  logic [9:0]  pending_addr;

  assign launch_ok   = ~cmd_req & ~ack_sync & (recover == 3'd0) & ~paint_reset_sync;
  assign cross_done  = (state == STATE_CROSS) & cmd_req & ack_sync;
  assign cross_abort = (state == STATE_CROSS) & ~cross_done & paint_reset_sync;
  assign launch      = (state == STATE_CROSS) & ~cross_done & ~cross_abort & launch_ok;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      state          <= STATE_OKAY;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
      cmd_req        <= 1'b0;
      staged_valid   <= 1'b0;
      low_data_phase <= 1'b0;
      recover        <= 3'(RECOVER_CYCLES);
    end else begin
      if (recover != 3'd0) begin
        recover <= recover - 3'd1;
      end
      low_data_phase <= 1'b0;

      case (state)
        STATE_CROSS: begin
          if (cross_done) begin
            cmd_req       <= 1'b0;
            state         <= STATE_OKAY;
            ahb_hreadyout <= 1'b1;
            if (pending_write) begin
              staged_valid <= 1'b0;
            end
          end else if (cross_abort) begin
            cmd_req   <= 1'b0;
            state     <= STATE_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            cmd_req <= 1'b1;
          end
        end

        STATE_ERROR1: begin
          state         <= STATE_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state         <= STATE_OKAY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            if (decode_error | (needs_paint & paint_reset_sync)) begin
              state         <= STATE_ERROR1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (needs_paint) begin
              state         <= STATE_CROSS;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_hwrite) begin
              staged_valid   <= 1'b1;
              low_data_phase <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Staging, command payload and read data
  // ---------------------------------------------------------------------------
  // The payload has no reset and changes only at a launch, which waits for
  // the previous handshake to end and for the recovery count after a reset.
  always_ff @(posedge fabric_clk) begin
    if ((state != STATE_CROSS) && transfer && !decode_error) begin
      if (ahb_hwrite && !high_half) begin
        staged_tag <= word_tag;
      end
      cross_high    <= high_half;
      pending_ramp  <= in_ramps;
      pending_write <= ahb_hwrite;
      pending_addr  <= ahb_haddr[12:3];
    end

    if (low_data_phase) begin
      staged_data <= ahb_hwdata;
    end

    if (launch) begin
      cmd_ramp  <= pending_ramp;
      cmd_write <= pending_write;
      cmd_addr  <= pending_addr;
      cmd_wdata <= {ahb_hwdata, staged_data};
    end

    if ((state != STATE_CROSS) && transfer && !ahb_hwrite) begin
      if (is_config) begin
        ahb_hrdata <= CONFIG_VALUE;
      end else if (is_status) begin
        ahb_hrdata <= {29'd0, staged_valid, paint_reset_sync, idle_sync};
      end
    end else if (cross_done) begin
      ahb_hrdata <= cross_high ? cmd_rdata[63:32] : cmd_rdata[31:0];
    end
  end

endmodule
