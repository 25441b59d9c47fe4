// ---------------------------------------------------------------------------
// gen_flow_ctrl.sv
// Slice section enables and occupancy copies
// ---------------------------------------------------------------------------
module gen_flow_ctrl #(
  parameter int FRONT_DEPTH = 30,
  parameter int BACK_DEPTH  = 2,
  parameter int QUEUE_BEATS = 8,
  parameter int FRAC_DEPTH  = 16,
  parameter int COUNT_W     = 4
) (
  input  logic               paint_clk,
  input  logic               rst_n,
  input  logic               deal_valid,
  input  logic               out_stop,
  input  logic [COUNT_W-1:0] beat_count,
  input  logic               beat_push,
  input  logic               beat_capture,
  input  logic               rsp_pending,
  output logic [3:0]         front_enable,
  output logic [3:0]         back_enable,
  output logic               front_now,
  output logic               front_taken,
  output logic               back_now,
  output logic               back_next,
  output logic               back_plan,
  output logic               xbar_idle,
  output logic [4:0]         front_gaps
);

  localparam int FRAC_W = $clog2(FRAC_DEPTH + 1);

  logic [FRONT_DEPTH-1:0] front_occupancy;
  logic [BACK_DEPTH-1:0]  back_occupancy;
  logic [FRAC_W-1:0]      frac_count;
  logic                   front_busy;
  logic [1:0]             arriving;
  logic                   queue_room;
  logic                   frac_room;
  logic                   front_plan;
  logic                   idle_now;

  // ---------------------------------------------------------------------------
  // Front section
  // ---------------------------------------------------------------------------
  // Planned for the edge after next. A beat leaves the last stage at an
  // enabled edge and enters the queue and the fraction FIFOs in the next
  // cycle, so the beats still to arrive are the one in flight now and those
  // that the next two edges take from the last stage. The section stops only
  // when one of those would not fit, because a stop also holds every beat
  // behind it.
  assign front_busy = |front_occupancy[FRONT_DEPTH-2:0]
                    | (front_occupancy[FRONT_DEPTH-1] & ~front_now)
                    | deal_valid;
  assign arriving   = 2'(front_now & front_occupancy[FRONT_DEPTH-1])
                    + 2'(front_now ? front_occupancy[FRONT_DEPTH-2] : front_occupancy[FRONT_DEPTH-1]);
  assign queue_room = (32'(beat_count) + 32'(beat_push) + 32'(arriving)) <= QUEUE_BEATS;
  assign frac_room  = (32'(frac_count) + 32'(beat_push) + 32'(arriving)) <= FRAC_DEPTH;
  assign front_plan = front_busy & queue_room & frac_room;

  // ---------------------------------------------------------------------------
  // Back section
  // ---------------------------------------------------------------------------
  // Planned two edges ahead so that the return credit knows every enable up
  // to the edge where the data of a new read reaches the port register.
  assign back_plan = ~out_stop & (|back_occupancy | rsp_pending);

  // ---------------------------------------------------------------------------
  // Empty places behind the oldest beat in flight
  // ---------------------------------------------------------------------------
  // Empty stages below the oldest beat in the front section, the deal
  // register included, for the span admission
  logic [FRONT_DEPTH-1:0] beat_above;
  logic [4:0]             gaps_now;

  assign beat_above[FRONT_DEPTH-1] = 1'b0;
  for (genvar i = FRONT_DEPTH - 2; i >= 0; i--) begin : g_above
    assign beat_above[i] = beat_above[i+1] | front_occupancy[i+1];
  end

  always_comb begin
    gaps_now = 5'(~deal_valid & |front_occupancy);
    for (int i = 0; i < FRONT_DEPTH; i++) begin
      gaps_now = gaps_now + 5'(beat_above[i] & ~front_occupancy[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Enable registers and occupancy copies
  // ---------------------------------------------------------------------------
  assign idle_now = ~|front_occupancy
                  & (beat_count == '0)
                  & ~beat_push
                  & ~rsp_pending
                  & ~|back_occupancy;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_now       <= 1'b0;
      front_enable    <= '0;
      front_taken     <= 1'b0;
      front_occupancy <= '0;
      frac_count      <= '0;
      back_next       <= 1'b0;
      back_now        <= 1'b0;
      back_enable     <= '0;
      back_occupancy  <= '0;
      xbar_idle       <= 1'b0;
      front_gaps      <= '0;
    end else begin
      front_now    <= front_plan;
      front_enable <= {4{front_plan}};
      front_taken  <= front_now;
      if (front_now) begin
        front_occupancy <= FRONT_DEPTH'({front_occupancy, deal_valid});
      end
      frac_count  <= frac_count + FRAC_W'(beat_push) - FRAC_W'(beat_capture);
      back_next   <= back_plan;
      back_now    <= back_next;
      back_enable <= {4{back_next}};
      if (back_now) begin
        back_occupancy <= BACK_DEPTH'({back_occupancy, beat_capture});
      end
      xbar_idle <= idle_now;
      front_gaps <= gaps_now;
    end
  end

endmodule
