// Fit combiner

module fit_combiner #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pass_start,
  input  logic                    [5:0] segment_count,
  input  logic              [LANES-1:0] lane_done,
  input  logic [LANES-1:0] [3:0] [27:0] lane_sums,
  output logic                          pass_done,
  output logic signed            [39:0] cfo_sum_i,
  output logic signed            [39:0] cfo_sum_q,
  output logic signed            [39:0] timing_sum_i,
  output logic signed            [39:0] timing_sum_q
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic                    pending;
  logic              [5:0] segment;
  logic    [LANE_BITS-1:0] lane;
  logic        [LANES-1:0] ready;
  logic        [LANES-1:0] consumed;
  logic              [2:0] operation;
  logic        [LANES-1:0] available;
  logic                    issue;
  logic                    last_operation;
  logic                    last_segment;
  logic      [3:0] [27:0]  current;
  logic      [3:0] [27:0]  previous;
  logic             [27:0] left;
  logic             [27:0] right;
  logic signed      [13:0] left_i;
  logic signed      [13:0] left_q;
  logic signed      [13:0] right_i;
  logic signed      [13:0] right_q;
  logic signed      [14:0] right_negative_sum;

  logic                    operand_valid;
  logic                    operand_timing;
  logic signed      [13:0] operand_right_i;
  logic signed      [14:0] operand_left_sum;
  logic signed      [13:0] operand_left_i;
  logic             [14:1] operand_right_negative_sum;
  logic signed      [13:0] operand_left_q;
  logic signed      [14:0] operand_right_difference;

  logic                    operand_last;

  logic                    partial_valid;
  logic                    partial_timing;
  logic                    partial_last;
  logic signed      [21:0] shared_high;
  logic signed      [20:0] shared_low;
  logic signed      [21:0] imag_high;
  logic signed      [20:0] imag_low;
  logic signed      [21:0] real_high;
  logic signed      [20:0] real_low;

  logic                    product_valid;
  logic                    product_timing;
  logic                    product_last;
  logic signed      [28:0] shared_product;
  logic signed      [28:0] imag_product;
  logic signed      [28:0] real_product;
  logic signed      [39:0] residual_i;
  logic signed      [39:0] residual_q;
  logic signed      [39:0] total_i;
  logic signed      [39:0] total_q;
  logic                    clear_cfo_i;
  logic                    clear_cfo_q;
  logic                    clear_timing_i;
  logic                    clear_timing_q;

  // Take the segments in order, one lane after the other
  assign available = ready | lane_done;
  assign issue = pending && (segment != segment_count) && available[lane];
  assign last_operation = (segment == 6'd0) ? (operation == 3'd1) : (operation == 3'd5);
  assign last_segment = (segment + 6'd1 == segment_count);
  assign current = lane_sums[lane];

  always_comb begin
    consumed = '0;
    consumed[lane] = issue && last_operation;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      segment <= '0;
      lane <= '0;
      ready <= '0;
      operation <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        pending <= 1'b1;
        segment <= '0;
        lane <= '0;
        ready <= '0;
        operation <= '0;
      end else begin
        ready <= available & ~consumed;
        if (issue && last_operation) begin
          segment <= segment + 6'd1;
          lane <= (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
          operation <= '0;
        end else if (issue) begin
          operation <= operation + 3'd1;
        end
        if ((pending && segment_count == 6'd0) || (product_valid && product_last)) begin
          pending <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  // Keep the previous segment for the timing residual
  always_ff @(posedge clk) begin
    if (issue && last_operation) begin
      previous <= current;
    end
  end

  // Pick the operand pair
  // Operations 0 and 1 pair the symbols of antennas 0 and 1 (CFO). Operations 2 to 5 pair each
  // antenna and symbol with the previous segment (timing).
  always_comb begin
    if (operation[2:1] == 2'd0) begin
      left = current[{operation[0], 1'b1}];
      right = current[{operation[0], 1'b0}];
    end else begin
      left = current[2'(operation - 3'd2)];
      right = previous[2'(operation - 3'd2)];
    end
    left_i = left[27:14];
    left_q = left[13:0];
    right_i = right[27:14];
    right_q = right[13:0];
  end

  // Form the pre-additions
  // Segment sums stay within +-4700, so the 15-bit pre-additions cannot overflow. Bit 0 of the
  // negative sum equals bit 0 of the difference, so only the difference holds it.
  assign right_negative_sum = -15'(right_q) - 15'(right_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_timing <= (operation[2:1] != 2'd0);
    operand_last <= last_segment && last_operation;
    operand_right_i <= right_i;
    operand_left_sum <= 15'(left_i) + 15'(left_q);
    operand_left_i <= left_i;
    operand_right_negative_sum <= right_negative_sum[14:1];
    operand_left_q <= left_q;
    operand_right_difference <= 15'(right_i) - 15'(right_q);
  end

  // Multiply left by the conjugate of right with three products
  // Each product is split at bit 7 of its 15-bit factor and summed a cycle later, to keep the
  // multiplier out of the cycle that adds the halves. A product with the lower seven bits fits
  // in 21 bits.
  always_ff @(posedge clk) begin
    partial_timing <= operand_timing;
    partial_last <= operand_last;
    shared_high <= operand_right_i * $signed(operand_left_sum[14:7]);
    shared_low <= operand_right_i * $signed({1'b0, operand_left_sum[6:0]});
    imag_high <= operand_left_i * $signed(operand_right_negative_sum[14:7]);
    imag_low <= operand_left_i * $signed({1'b0, operand_right_negative_sum[6:1], operand_right_difference[0]});
    real_high <= operand_left_q * $signed(operand_right_difference[14:7]);
    real_low <= operand_left_q * $signed({1'b0, operand_right_difference[6:0]});
  end

  // Join the halves
  always_ff @(posedge clk) begin
    product_timing <= partial_timing;
    product_last <= partial_last;
    shared_product <= (29'(shared_high) <<< 7) + 29'(shared_low);
    imag_product <= (29'(imag_high) <<< 7) + 29'(imag_low);
    real_product <= (29'(real_high) <<< 7) + 29'(real_low);
  end

  // Sum the products into the residuals
  // The residual is selected before the sum, so each component takes one three-operand adder.
  assign residual_i = product_timing ? timing_sum_i : cfo_sum_i;
  assign residual_q = product_timing ? timing_sum_q : cfo_sum_q;
  assign total_i = residual_i + 40'(shared_product) - 40'(real_product);
  assign total_q = residual_q + 40'(shared_product) + 40'(imag_product);

  // Clear the residuals a cycle after the pass starts
  // pass_start comes late from the scheduler's FIFO check, so each residual takes its own
  // registered copy, kept apart in synthesis. The first product of a pass arrives three cycles
  // later, and a pass without segments starts its CORDIC angle a cycle after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_cfo_i <= 1'b0;
      clear_cfo_q <= 1'b0;
      clear_timing_i <= 1'b0;
      clear_timing_q <= 1'b0;
    end else begin
      clear_cfo_i <= pass_start;
      clear_cfo_q <= pass_start;
      clear_timing_i <= pass_start;
      clear_timing_q <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_cfo_i) begin
      cfo_sum_i <= '0;
    end else if (product_valid && !product_timing) begin
      cfo_sum_i <= total_i;
    end
    if (clear_cfo_q) begin
      cfo_sum_q <= '0;
    end else if (product_valid && !product_timing) begin
      cfo_sum_q <= total_q;
    end
    if (clear_timing_i) begin
      timing_sum_i <= '0;
    end else if (product_valid && product_timing) begin
      timing_sum_i <= total_i;
    end
    if (clear_timing_q) begin
      timing_sum_q <= '0;
    end else if (product_valid && product_timing) begin
      timing_sum_q <= total_q;
    end
  end

endmodule
