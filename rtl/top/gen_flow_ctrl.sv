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
  output logic               xbar_idle
);

  localparam int FRAC_W = $clog2(FRAC_DEPTH + 1);

  logic [FRONT_DEPTH-1:0] front_occupancy;
  logic [BACK_DEPTH-1:0]  back_occupancy;
  logic [FRAC_W-1:0]      frac_count;
  logic                   front_busy;
  logic                   queue_room;
  logic                   frac_room;
  logic                   front_plan;
  logic                   idle_now;

  // ---------------------------------------------------------------------------
  // Front section
  // ---------------------------------------------------------------------------
  // Planned for the edge after next. Up to three more beats can still enter
  // the queue and the fraction FIFOs: the one in flight now and one from each
  // of the next two edges.
  assign front_busy = |front_occupancy[FRONT_DEPTH-2:0]
                    | (front_occupancy[FRONT_DEPTH-1] & ~front_now)
                    | deal_valid;
  assign queue_room = (32'(beat_count) + 32'(beat_push) + 2) <= QUEUE_BEATS;
  assign frac_room  = (32'(frac_count) + 32'(beat_push) + 2) <= FRAC_DEPTH;
  assign front_plan = front_busy & queue_room & frac_room;

  // ---------------------------------------------------------------------------
  // Back section
  // ---------------------------------------------------------------------------
  // Planned two edges ahead so that the return credit knows every enable up
  // to the edge where the data of a new read reaches the port register.
  assign back_plan = ~out_stop & (|back_occupancy | rsp_pending);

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
    end
  end

endmodule
