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
  logic        [39:0] significant;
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
  logic         [3:0] first_step;
  logic         [3:0] second_step;
  logic signed [20:0] middle_x;
  logic signed [20:0] middle_y;
  logic        [15:0] middle_z;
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

  // Clock gate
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
      end
    end
  end

  // Find the shift that brings both parts into 16 bits
  always_comb begin
    significant = (vector_i ^ {40{vector_i[39]}}) | (vector_q ^ {40{vector_q[39]}});
    leading_shift = '0;
    for (int b = 15; b < 39; b++) begin
      if (significant[b]) begin
        leading_shift = 5'(b - 14);
      end
    end
  end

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
  always_comb begin
    first_step = {rotation_count, 1'b0};
    second_step = {rotation_count, 1'b1};
    if (!y[20]) begin
      middle_x = x + (y >>> first_step);
      middle_y = y - (x >>> first_step);
      middle_z = z + arctangent(first_step);
    end else begin
      middle_x = x - (y >>> first_step);
      middle_y = y + (x >>> first_step);
      middle_z = z - arctangent(first_step);
    end
    if (!middle_y[20]) begin
      next_x = middle_x + (middle_y >>> second_step);
      next_y = middle_y - (middle_x >>> second_step);
      next_z = middle_z + arctangent(second_step);
    end else begin
      next_x = middle_x - (middle_y >>> second_step);
      next_y = middle_y + (middle_x >>> second_step);
      next_z = middle_z - arctangent(second_step);
    end
  end

  // Rotation registers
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
