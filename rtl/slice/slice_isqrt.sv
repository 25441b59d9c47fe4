// ---------------------------------------------------------------------------
// slice_isqrt.sv
// Pipelined integer square root plus addend
// ---------------------------------------------------------------------------
module slice_isqrt #(
  parameter int                 RAD_W        = 54,
  parameter int                 ADD_W        = 32,
  // bit j-1 set: a register follows result bit j (the top bit is the output register)
  parameter logic [RAD_W/2-1:0] CUT          = 27'b010_1010_1010_1010_1010_0100_0100,
  // register stages whose addend can be replaced from a load port
  parameter int                 LOAD_A_STAGE = 4,
  parameter int                 LOAD_B_STAGE = 8
) (
  input  logic             clk,
  input  logic [RAD_W-1:0] in_radicand,
  input  logic [ADD_W-1:0] in_addend,
  // zero result, taken at the first register
  input  logic             in_clear,
  input  logic             in_load_a,
  input  logic [ADD_W-1:0] in_load_a_value,
  input  logic             in_load_b,
  input  logic [ADD_W-1:0] in_load_b_value,
  output logic [ADD_W-1:0] out_sum
);

  localparam int ROOT_W = RAD_W / 2;
  localparam int WIDTH  = ROOT_W + 3;

  // register stage that follows result bit j
  function automatic int stage_of(input int result_bit);
    int stage;
    stage = 0;
    for (int bit_index = 0; bit_index < result_bit; bit_index++) begin
      stage += int'(CUT[bit_index]);
    end
    return stage;
  endfunction

  // first result bit of the output stage
  function automatic int last_start();
    int start;
    start = 1;
    for (int bit_index = 0; bit_index < ROOT_W - 1; bit_index++) begin
      if (CUT[bit_index]) begin
        start = bit_index + 2;
      end
    end
    return start;
  endfunction

  localparam int LAST_FIRST = last_start();
  localparam int LAST_STEPS = ROOT_W - LAST_FIRST + 1;

  // ---------------------------------------------------------------------------
  // Digit recurrence, one result bit per step
  // ---------------------------------------------------------------------------
  // Node n holds the state after n result bits. The root carries a constant zero
  // on top, so every step has the same shape.
  for (genvar step = 0; step < ROOT_W; step++) begin : node
    logic [step:0]           root;
    logic [step:0]           rem;
    logic [RAD_W-2*step-1:0] rad;
    logic [ADD_W-1:0]        addend;
    logic                    clear;

    if (step == 0) begin : start
      assign root   = '0;
      assign rem    = '0;
      assign rad    = in_radicand;
      assign addend = in_addend;
      assign clear  = in_clear;
    end else begin : recur
      logic [step+1:0] shifted;
      logic [step+1:0] trial;
      logic [step:0]   root_next;
      logic [step:0]   rem_next;

      assign shifted   = {node[step-1].rem, node[step-1].rad[RAD_W-2*step+1 -: 2]};
      assign trial     = (step + 2)'(add(WIDTH'(shifted), WIDTH'({~node[step-1].root, 2'b10}),
                                     1'b1, step + 2));
      assign root_next = {node[step-1].root, ~trial[step+1]};
      assign rem_next  = trial[step+1] ? shifted[step:0] : trial[step:0];

      if (CUT[step-1]) begin : stage
        logic [ADD_W-1:0] addend_next;

        if (stage_of(step) == LOAD_A_STAGE) begin : load_a
          assign addend_next = in_load_a ? in_load_a_value : node[step-1].addend;
        end else if (stage_of(step) == LOAD_B_STAGE) begin : load_b
          assign addend_next = in_load_b ? in_load_b_value : node[step-1].addend;
        end else begin : carry
          assign addend_next = node[step-1].addend;
        end

        always_ff @(posedge clk) begin
          root   <= root_next;
          rem    <= rem_next;
          rad    <= node[step-1].rad[RAD_W-2*step-1:0];
          addend <= addend_next;
          clear  <= node[step-1].clear;
        end
      end else begin : chain
        assign root   = root_next;
        assign rem    = rem_next;
        assign rad    = node[step-1].rad[RAD_W-2*step-1:0];
        assign addend = node[step-1].addend;
        assign clear  = node[step-1].clear;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage: root plus addend
  // ---------------------------------------------------------------------------
  // The last result bits enter the sum at its low end, where the adder's
  // carry network takes them last.
  logic [ROOT_W+1:0]     last_shifted;
  logic [ROOT_W+1:0]     last_trial;
  logic [LAST_STEPS-1:0] low_bits;
  logic [ROOT_W-1:0]     last_root;

  assign last_shifted = {node[ROOT_W-1].rem, node[ROOT_W-1].rad};
  assign last_trial   = last_shifted - {node[ROOT_W-1].root, 2'b01};

  if (LAST_STEPS == 1) begin : one_low
    assign low_bits = ~last_trial[ROOT_W+1];
  end else begin : more_low
    assign low_bits = {node[ROOT_W-1].root[LAST_STEPS-2:0], ~last_trial[ROOT_W+1]};
  end

  assign last_root = (ROOT_W'(node[LAST_FIRST-1].root) << LAST_STEPS) | ROOT_W'(low_bits);

  always_ff @(posedge clk) begin
    out_sum <= node[ROOT_W-1].clear ? '0 : node[ROOT_W-1].addend + ADD_W'(last_root);
  end

  // Brent-Kung sum of the low width bits of two values and a carry, the carry
  // out landing at bit width. The trial subtractions use it, since it takes
  // about half the cells of the default adder for a few more levels.
  function automatic logic [WIDTH-1:0] add(input logic [WIDTH-1:0] left,
                                           input logic [WIDTH-1:0] right,
                                           input logic             carry,
                                           input int               width);
    logic [WIDTH-1:0] generated;
    logic [WIDTH-1:0] propagated;
    logic [WIDTH-1:0] half_sum;
    int               top;

    half_sum      = left ^ right;
    propagated    = half_sum;
    generated     = left & right;
    generated[0]  = generated[0] | (propagated[0] & carry);
    top           = 1;
    for (int distance = 1; distance < width; distance = distance * 2) begin
      top = distance;
      for (int i = 2 * distance - 1; i < width; i = i + 2 * distance) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    for (int distance = top; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < width; i = i + 2 * distance) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    add        = '0;
    add[0]     = half_sum[0] ^ carry;
    for (int i = 1; i < width; i++) begin
      add[i] = half_sum[i] ^ generated[i - 1];
    end
    add[width] = generated[width - 1];
  endfunction

endmodule
