// Fit lane

module fit_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_slot,
  input  logic               segment_load,
  input  logic               issue_window,
  input  logic         [7:0] segment_word,
  input  logic        [15:0] segment_phase,
  input  logic signed  [9:0] segment_tone,
  input  logic               segment_odd,
  input  logic        [15:0] ramp,
  input  logic        [15:0] cfo_phase,
  input  logic               dc_gap,
  output logic               read_request,
  output logic         [7:0] read_address,
  input  logic       [191:0] read_data,
  output logic         [7:0] sine_index0,
  output logic         [7:0] sine_index1,
  input  logic signed  [9:0] cos0,
  input  logic signed [10:0] negative_sum0,
  input  logic signed [10:0] difference0,
  input  logic signed  [9:0] cos1,
  input  logic signed [10:0] negative_sum1,
  input  logic signed [10:0] difference1,
  output logic               segment_done,
  output logic  [3:0] [27:0] segment_sums
);

  logic                     gated_clock;
  logic                     active;
  logic               [2:0] frame_count;
  logic              [15:0] start_phase;
  logic signed        [9:0] start_tone;
  logic                     odd_segment;
  logic              [15:0] ramp_six;

  logic                     address_stage;
  logic                     read_stage;
  logic                     capture_stage;
  logic                     address_first;
  logic                     address_last;
  logic                     address_skip_even;
  logic                     address_skip_odd;

  logic                     phase_valid;
  logic               [1:0] phase_sample;
  logic                     phase_first;
  logic                     phase_last;
  logic                     phase_skip_even;
  logic                     phase_skip_odd;
  logic                     phase_use;
  logic                     phase_clear;
  logic                     phase_end;
  logic              [15:0] phase;
  logic signed        [9:0] tone;
  logic               [7:0] symbol1_index;

  logic                     index_valid;
  logic               [1:0] index_sample;
  logic                     index_use;
  logic                     index_clear;
  logic                     index_end;

  logic                     rotate_valid;
  logic               [1:0] rotate_sample;
  logic                     rotate_use;
  logic                     rotate_clear;
  logic                     rotate_end;
  logic signed        [9:0] rotation_cos [2];
  logic             [10:1] rotation_negative_sum [2];
  logic signed       [10:0] rotation_difference [2];
  logic        [3:0] [47:0] frame_samples;
  logic        [3:0] [47:0] transport;
  logic              [47:0] next_sample;
  logic signed       [12:0] transport_sum [2];
  logic signed       [11:0] sample_i [2];
  logic signed       [11:0] sample_q [2];

  logic                     multiply_valid;
  logic               [1:0] multiply_sample;
  logic                     multiply_use;
  logic                     multiply_clear;
  logic                     multiply_end;
  logic signed       [21:0] shared_product [2];
  logic signed       [21:0] real_product [2];
  logic signed       [21:0] imag_product [2];

  logic                     derotate_valid;
  logic                     derotate_first;
  logic               [1:0] derotate_sample;
  logic                     derotate_use;
  logic                     derotate_clear;
  logic                     derotate_end;
  logic signed       [22:0] derotate_real [2];
  logic signed       [22:0] derotate_imag [2];
  logic signed       [12:0] derotated_i [2];
  logic signed       [12:0] derotated_q [2];

  logic signed       [16:0] sum_i [2][2];
  logic signed       [16:0] sum_q [2][2];
  logic                     finish_pending;
  logic signed       [16:0] rounded_i [2][2];
  logic signed       [16:0] rounded_q [2][2];

  // Gate the lane clock
  // The issue window stands in for the late segment load. The extra edges it opens in another
  // lane's load cycles only reload stages whose valid flags are clear.
  clock_gate lane_gate (
    .clk         (clk),
    .enable      (issue_window | active | address_stage | capture_stage | phase_valid | index_valid |
                  rotate_valid | multiply_valid | derotate_valid | finish_pending),
    .test_enable (scan_en),
    .gclk        (gated_clock)
  );

  // Issue one read per frame in this lane's slot
  assign read_request = active & frame_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      frame_count <= '0;
    end else if (segment_load) begin
      active <= 1'b1;
      frame_count <= '0;
    end else if (read_request) begin
      active <= (frame_count != 3'd6);
      frame_count <= frame_count + 3'd1;
    end
  end

  // Take the segment
  always_ff @(posedge gated_clock) begin
    if (segment_load) begin
      start_phase <= segment_phase;
      start_tone <= segment_tone;
      odd_segment <= segment_odd;
    end
    ramp_six <= (ramp << 2) + (ramp << 1);
  end

  // Step the word address
  always_ff @(posedge gated_clock) begin
    if (segment_load) begin
      read_address <= segment_word;
    end else if (read_request) begin
      read_address <= read_address + 8'd1;
    end
  end

  // Mark the first and last frame of the segment
  always_ff @(posedge gated_clock) begin
    if (read_request) begin
      address_first <= (frame_count == 3'd0);
      address_last <= (frame_count == 3'd6);
      address_skip_even <= (frame_count == 3'd0) & odd_segment;
      address_skip_odd <= (frame_count == 3'd6) & ~odd_segment;
    end
  end

  // Follow the read through the buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_stage <= 1'b0;
      read_stage <= 1'b0;
      capture_stage <= 1'b0;
    end else begin
      address_stage <= read_request;
      read_stage <= address_stage;
      capture_stage <= read_stage;
    end
  end

  // Count the four samples of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_sample <= '0;
    end else if (address_stage) begin
      phase_valid <= 1'b1;
      phase_sample <= '0;
    end else if (phase_valid) begin
      phase_valid <= (phase_sample != 2'd3);
      phase_sample <= phase_sample + 2'd1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (address_stage) begin
      phase_first <= address_first;
      phase_last <= address_last;
      phase_skip_even <= address_skip_even;
      phase_skip_odd <= address_skip_odd;
    end
  end

  // Drop the tone that belongs to the neighbouring segment
  assign phase_use = phase_sample[1] ? ~phase_skip_odd : ~phase_skip_even;
  assign phase_clear = phase_first & ~phase_sample[1];
  assign phase_end = phase_last & (phase_sample == 2'd3);

  // Accumulate the ramp phase along the true tone index
  // The phase carries half a table step so that the top byte is the rounded table index.
  always_ff @(posedge gated_clock) begin
    if (address_stage && address_first) begin
      phase <= start_phase + 16'd128;
      tone <= start_tone;
    end else if (phase_valid && phase_sample[0]) begin
      if (dc_gap && tone == -10'sd3) begin
        phase <= phase + ramp_six;
        tone <= tone + 10'sd6;
      end else begin
        phase <= phase + ramp;
        tone <= tone + 10'sd1;
      end
    end
  end

  // Index the sine tables
  assign symbol1_index = 8'((phase + cfo_phase) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= phase_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    sine_index0 <= phase[15:8];
    sine_index1 <= symbol1_index;
    index_sample <= phase_sample;
    index_use <= phase_use;
    index_clear <= phase_clear;
    index_end <= phase_end;
  end

  // Register the phasor terms
  // The table holds the sum and difference terms, so that no adder follows its lookup. Bit 0 of
  // the negative sum equals bit 0 of the difference, so only the difference holds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= index_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    rotation_cos[0] <= cos0;
    rotation_negative_sum[0] <= negative_sum0[10:1];
    rotation_difference[0] <= difference0;
    rotation_cos[1] <= cos1;
    rotation_negative_sum[1] <= negative_sum1[10:1];
    rotation_difference[1] <= difference1;
    rotate_sample <= index_sample;
    rotate_use <= index_use;
    rotate_clear <= index_clear;
    rotate_end <= index_end;
  end

  // Order the frame's four words by sample
  // Samples 0 and 1 are antennas 0 and 1 of the even tone, samples 2 and 3 those of the odd tone,
  // each with symbol 1 over symbol 0. The entries shift down one place per cycle, so the
  // multipliers always take entry 0 and no select lies before them.
  assign frame_samples[0] = {read_data[71:48], read_data[23:0]};
  assign frame_samples[1] = {read_data[167:144], read_data[119:96]};
  assign frame_samples[2] = {read_data[95:72], read_data[47:24]};
  assign frame_samples[3] = {read_data[191:168], read_data[143:120]};
  assign next_sample = capture_stage ? frame_samples[0] : transport[1];

  // Transport the frame and pre-add its next sample
  always_ff @(posedge gated_clock) begin
    if (capture_stage) begin
      transport <= frame_samples;
    end else begin
      transport <= {48'd0, transport[3:1]};
    end
    for (int n = 0; n < 2; n++) begin
      transport_sum[n] <= 13'(signed'(next_sample[n*24+12 +: 12])) + 13'(signed'(next_sample[n*24 +: 12]));
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      sample_i[n] = transport[0][n*24+12 +: 12];
      sample_q[n] = transport[0][n*24 +: 12];
    end
  end

  // Multiply by the conjugate phasor with three products per symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= rotate_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int n = 0; n < 2; n++) begin
      shared_product[n] <= rotation_cos[n] * transport_sum[n];
      imag_product[n] <= sample_i[n] * $signed({rotation_negative_sum[n], rotation_difference[n][0]});
      real_product[n] <= sample_q[n] * rotation_difference[n];
    end
    multiply_sample <= rotate_sample;
    multiply_use <= rotate_use;
    multiply_clear <= rotate_clear;
    multiply_end <= rotate_end;
  end

  // Sum and round the derotated sample
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      derotate_real[n] = 23'(shared_product[n]) - 23'(real_product[n]) + 23'sd256;
      derotate_imag[n] = 23'(shared_product[n]) + 23'(imag_product[n]) + 23'sd256;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotate_valid <= 1'b0;
    end else begin
      derotate_valid <= multiply_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int n = 0; n < 2; n++) begin
      derotated_i[n] <= 13'(derotate_real[n] >>> 9);
      derotated_q[n] <= 13'(derotate_imag[n] >>> 9);
    end
    derotate_sample <= multiply_sample;
    derotate_use <= multiply_use;
    derotate_clear <= multiply_clear;
    derotate_end <= multiply_end;
  end

  // Accumulate the segment sums
  always_ff @(posedge gated_clock) begin
    if (derotate_valid) begin
      for (int n = 0; n < 2; n++) begin
        sum_i[derotate_sample[0]][n] <= (derotate_clear ? 17'sd0 : sum_i[derotate_sample[0]][n]) +
                                      (derotate_use ? 17'(derotated_i[n]) : 17'sd0);
        sum_q[derotate_sample[0]][n] <= (derotate_clear ? 17'sd0 : sum_q[derotate_sample[0]][n]) +
                                      (derotate_use ? 17'(derotated_q[n]) : 17'sd0);
      end
    end
  end

  // Check seven stages from address to accumulator
  // The accumulator takes a frame's first sample five cycles after the address stage, so the
  // sum holds it in the seventh stage.
  assign derotate_first = derotate_valid && derotate_sample == 2'd0;

  first_sample_latency: assert property (@(posedge clk) !derotate_first || $past(address_stage, 5));

  // Round the sums once the last sample is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      finish_pending <= derotate_valid && derotate_end;
      segment_done <= finish_pending;
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 2; n++) begin
        rounded_i[a][n] = (sum_i[a][n] + 17'sd4) >>> 3;
        rounded_q[a][n] = (sum_q[a][n] + 17'sd4) >>> 3;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (finish_pending) begin
      for (int a = 0; a < 2; a++) begin
        for (int n = 0; n < 2; n++) begin
          segment_sums[{1'(a), 1'(n)}] <= {rounded_i[a][n][13:0], rounded_q[a][n][13:0]};
        end
      end
    end
  end

endmodule
