// CORDIC vectoring unit

module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [39:0] vector_i,
  input  logic signed [39:0] vector_q,
  output logic               done,
  output logic        [15:0] angle,
  output logic        [15:0] magnitude,
  output logic         [4:0] exponent
);

  logic               gated_clock;
  logic               shift_pending;
  logic               rotating;
  logic         [2:0] rotation_count;
  logic         [7:0] step_select;
  logic         [7:0] shift_select_x;
  logic         [7:0] shift_select_y;
  logic         [7:0] combine_select_x;
  logic         [7:0] combine_select_y;
  logic        [23:0] significant;
  logic         [4:0] leading_shift;
  logic signed [39:0] held_i;
  logic signed [39:0] held_q;
  logic               zero_input;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;
  logic        [15:0] start_z;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic        [15:0] z;
  logic               y_negative;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic signed [20:0] second_x;
  logic signed [20:0] second_y;
  logic signed [20:0] combined_x;
  logic signed [20:0] combined_y;
  logic        [15:0] first_carry_x;
  logic               carry_x;
  logic               carry_y;
  logic signed [20:0] term_x;
  logic signed [20:0] term_y;
  logic signed [20:0] term_middle_x;
  logic signed [20:0] term_middle_y;
  logic        [20:0] middle_carry;
  logic        [20:0] middle_sum;
  logic               middle_negative;
  logic        [41:0] positive_x_vectors;
  logic        [41:0] negative_x_vectors;
  logic        [41:0] positive_y_vectors;
  logic        [41:0] negative_y_vectors;
  logic signed [20:0] positive_x;
  logic signed [20:0] positive_y;
  logic signed [20:0] negative_x;
  logic signed [20:0] negative_y;
  logic        [15:0] pair_sum;
  logic        [15:0] pair_difference;
  logic        [15:0] positive_z;
  logic        [15:0] negative_z;
  logic signed [20:0] next_x;
  logic signed [20:0] next_y;
  logic        [15:0] next_z;

  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  // Count the bits of a value by halving
  function automatic logic [4:0] bit_length(input logic [23:0] value);
    logic [15:0] half16;
    logic  [7:0] half8;
    logic  [3:0] half4;
    logic  [1:0] half2;
    logic  [4:0] position;
    position[4] = (value[23:16] != '0);
    half16 = position[4] ? {8'd0, value[23:16]} : value[15:0];
    position[3] = (half16[15:8] != '0);
    half8 = position[3] ? half16[15:8] : half16[7:0];
    position[2] = (half8[7:4] != '0);
    half4 = position[2] ? half8[7:4] : half8[3:0];
    position[1] = (half4[3:2] != '0);
    half2 = position[1] ? half4[3:2] : half4[1:0];
    position[0] = half2[1];
    bit_length = position + 5'(half2[1] | half2[0]);
  endfunction

  // Reduce four operands and two low bits to a sum and a carry vector
  function automatic logic [41:0] carry_save(input logic [20:0] first, input logic [20:0] second,
                                             input logic [20:0] third, input logic [20:0] fourth,
                                             input logic first_bit, input logic second_bit);
    logic [20:0] partial_sum;
    logic [20:0] partial_carry;
    partial_sum = first ^ second ^ third;
    partial_carry = {(first[19:0] & second[19:0]) | (first[19:0] & third[19:0]) |
                     (second[19:0] & third[19:0]), first_bit};
    carry_save[20:0] = partial_sum ^ partial_carry ^ fourth;
    carry_save[41:21] = {(partial_sum[19:0] & partial_carry[19:0]) | (partial_sum[19:0] & fourth[19:0]) |
                         (partial_carry[19:0] & fourth[19:0]), second_bit};
  endfunction

  // Gate the rotation clock
  clock_gate rotation_gate (
    .clk         (clk),
    .enable      (start | shift_pending | rotating),
    .test_enable (scan_en),
    .gclk        (gated_clock)
  );

  // Sequence normalization and eight double rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      rotating <= 1'b0;
      rotation_count <= '0;
      step_select <= 8'd1;
      shift_select_x <= 8'd1;
      shift_select_y <= 8'd1;
      combine_select_x <= 8'd1;
      combine_select_y <= 8'd1;
      done <= 1'b0;
    end else begin
      shift_pending <= start;
      done <= rotating && rotation_count == 3'd7;
      if (shift_pending) begin
        rotating <= 1'b1;
      end else if (rotating && rotation_count == 3'd7) begin
        rotating <= 1'b0;
      end
      if (rotating) begin
        rotation_count <= rotation_count + 3'd1;
        step_select <= {step_select[6:0], step_select[7]};
        shift_select_x <= {shift_select_x[6:0], shift_select_x[7]};
        shift_select_y <= {shift_select_y[6:0], shift_select_y[7]};
        combine_select_x <= {combine_select_x[6:0], combine_select_x[7]};
        combine_select_y <= {combine_select_y[6:0], combine_select_y[7]};
      end
    end
  end

  // Find the shift that brings both parts into 16 bits
  assign significant = (vector_i[38:15] ^ {24{vector_i[39]}}) | (vector_q[38:15] ^ {24{vector_q[39]}});
  assign leading_shift = bit_length(significant);

  // Hold the input vector
  always_ff @(posedge gated_clock) begin
    if (start) begin
      held_i <= vector_i;
      held_q <= vector_q;
      exponent <= leading_shift;
      zero_input <= (vector_i == '0) && (vector_q == '0);
    end
  end

  // Normalize and fold into the right half-plane
  always_comb begin
    shifted_i = 16'(held_i >>> exponent);
    shifted_q = 16'(held_q >>> exponent);
    if (shifted_i[15]) begin
      start_x = -17'(shifted_i);
      start_y = -17'(shifted_q);
      start_z = 16'h8000;
    end else begin
      start_x = 17'(shifted_i);
      start_y = 17'(shifted_q);
      start_z = 16'h0000;
    end
  end

  // Rotate twice per cycle
  // The second micro-rotation needs the middle vector shifted right. A shifted sum equals the sum
  // of the shifted parts plus the carry out of their low bits, so both micro-rotations reduce to
  // one multi-operand sum per result, and the sign of the middle y only picks the candidate.
  // The shifts are selected by registered one-hot values that follow rotation_count, to keep its
  // decoding out of the datapath. Each shifter has its own copy of the one-hot select, kept apart
  // in synthesis, so that no select bit drives more than one 21-bit mux. Every carry-propagate sum
  // of x and y is a prefix_adder, whose tree synthesis keeps.
  always_comb begin
    y_negative = y[20];
    shifted_x = '0;
    shifted_y = '0;
    combined_x = '0;
    combined_y = '0;
    for (int k = 0; k < 8; k++) begin
      if (shift_select_x[k]) shifted_x |= x >>> (2 * k);
      if (shift_select_y[k]) shifted_y |= y >>> (2 * k);
      if (combine_select_x[k]) combined_x |= x >>> (4 * k + 1);
      if (combine_select_y[k]) combined_y |= y >>> (4 * k + 1);
    end
    second_x = shifted_x >>> 1;
    second_y = shifted_y >>> 1;

    // Negate terms by complement and offset
    if (y_negative) begin
      term_x = shifted_x;
      term_y = ~shifted_y;
      term_middle_x = ~combined_y;
      term_middle_y = combined_x;
    end else begin
      term_x = ~shifted_x;
      term_y = shifted_y;
      term_middle_x = combined_y;
      term_middle_y = ~combined_x;
    end

    // Form candidates for either middle sign
    positive_x_vectors = carry_save(x, term_y, second_y, term_middle_y, y_negative, 1'b0);
    negative_x_vectors = carry_save(x, term_y, ~second_y, ~term_middle_y, y_negative, 1'b1);
    positive_y_vectors = carry_save(y, term_x, ~second_x, ~term_middle_x, !y_negative, 1'b1);
    negative_y_vectors = carry_save(y, term_x, second_x, term_middle_x, !y_negative, 1'b0);

    // Look up both angle steps of the pair
    pair_sum = '0;
    pair_difference = '0;
    for (int k = 0; k < 8; k++) begin
      pair_sum |= {16{step_select[k]}} & (arctangent(4'(2 * k)) + arctangent(4'(2 * k + 1)));
      pair_difference |= {16{step_select[k]}} & (arctangent(4'(2 * k)) - arctangent(4'(2 * k + 1)));
    end
  end

  // Add the first micro-rotation
  // Only the sign of the middle y and the carries into the bits that the second shift drops are used.
  prefix_adder #(.WIDTH(16)) first_adder_x (
    .first    (16'(x)),
    .second   (16'(term_y)),
    .carry_in (y_negative),
    .carry    (first_carry_x),
    .sum      ()
  );

  prefix_adder #(.WIDTH(21)) middle_adder (
    .first    (y),
    .second   (term_x),
    .carry_in (!y_negative),
    .carry    (middle_carry),
    .sum      (middle_sum)
  );

  assign middle_negative = middle_sum[20];

  // Take the carries out of the low bits
  always_comb begin
    carry_x = 1'b0;
    carry_y = 1'b0;
    for (int k = 0; k < 8; k++) begin
      carry_x |= step_select[k] & first_carry_x[2 * k + 1];
      carry_y |= step_select[k] & middle_carry[2 * k + 1];
    end
  end

  // Add the candidates with the late carries
  prefix_adder #(.WIDTH(21)) positive_adder_x (
    .first    (positive_x_vectors[20:0]),
    .second   (positive_x_vectors[41:21]),
    .carry_in (carry_y),
    .carry    (),
    .sum      (positive_x)
  );

  prefix_adder #(.WIDTH(21)) negative_adder_x (
    .first    (negative_x_vectors[20:0]),
    .second   (negative_x_vectors[41:21]),
    .carry_in (!carry_y),
    .carry    (),
    .sum      (negative_x)
  );

  prefix_adder #(.WIDTH(21)) positive_adder_y (
    .first    (positive_y_vectors[20:0]),
    .second   (positive_y_vectors[41:21]),
    .carry_in (!carry_x),
    .carry    (),
    .sum      (positive_y)
  );

  prefix_adder #(.WIDTH(21)) negative_adder_y (
    .first    (negative_y_vectors[20:0]),
    .second   (negative_y_vectors[41:21]),
    .carry_in (carry_x),
    .carry    (),
    .sum      (negative_y)
  );

  // Step the angle for either middle sign
  assign positive_z = y_negative ? z - pair_difference : z + pair_sum;
  assign negative_z = y_negative ? z - pair_sum : z + pair_difference;

  // Pick the candidates by the middle sign
  assign next_x = ({21{middle_negative}} & negative_x) | ({21{!middle_negative}} & positive_x);
  assign next_y = ({21{middle_negative}} & negative_y) | ({21{!middle_negative}} & positive_y);
  assign next_z = ({16{middle_negative}} & negative_z) | ({16{!middle_negative}} & positive_z);

  // Load and rotate the vector
  always_ff @(posedge gated_clock) begin
    if (shift_pending) begin
      x <= 21'(start_x) <<< 2;
      y <= 21'(start_y) <<< 2;
      z <= start_z;
    end else if (rotating) begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
    end
  end

  // Report angle and level
  // A zero vector would leave the sum of all arctangent steps in z, so its angle is forced to 0.
  assign angle = zero_input ? 16'd0 : z;
  assign magnitude = (x[20:18] != 3'd0) ? 16'hFFFF : x[17:2];

endmodule
