// ---------------------------------------------------------------------------
// slice_spread.sv
// Spread mode and ramp entry pair
// ---------------------------------------------------------------------------
module slice_spread (
  input  logic        in_void,
  input  logic        in_ctx,
  input  logic [31:0] in_t,
  input  logic [1:0]  ctx0_spread,
  input  logic [1:0]  ctx0_ramp,
  input  logic [1:0]  ctx1_spread,
  input  logic [1:0]  ctx1_ramp,
  output logic [9:0]  entry0,
  output logic [9:0]  entry1,
  output logic [7:0]  fraction
);

  localparam logic [1:0] SPREAD_REPEAT  = 2'd1;
  localparam logic [1:0] SPREAD_REFLECT = 2'd2;

  logic [1:0] spread;
  logic [1:0] ramp;

  assign spread = in_ctx ? ctx1_spread : ctx0_spread;
  assign ramp   = in_ctx ? ctx1_ramp : ctx0_ramp;

  // ramp position
  logic [15:0] position;

  always_comb begin
    case (spread)
      SPREAD_REPEAT: begin
        position = in_t[15:0];
      end
      SPREAD_REFLECT: begin
        position = in_t[16] ? ~in_t[15:0] : in_t[15:0];
      end
      // pad, and mode 3 taken as pad
      default: begin
        if (in_t[31]) begin
          position = 16'h0000;
        end else if (|in_t[30:16]) begin
          position = 16'hffff;
        end else begin
          position = in_t[15:0];
        end
      end
    endcase
  end

  // entry pair
  logic [7:0] entry;
  logic [7:0] entry_next;

  always_comb begin
    entry      = position[15:8];
    entry_next = entry + 8'd1;
    if (entry == 8'hff && spread != SPREAD_REPEAT) begin
      entry_next = 8'hff;
    end
    fraction = position[7:0];
    if (in_void) begin
      entry      = 8'd0;
      entry_next = 8'd1;
      fraction   = 8'd0;
    end
  end

  assign entry0 = {ramp, entry};
  assign entry1 = {ramp, entry_next};

endmodule
