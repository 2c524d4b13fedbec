// Fit scheduler

module fit_scheduler #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_done,
  input  logic               rx_done_bank,
  input  logic         [4:0] rx_done_users,
  input  logic       [575:0] fit_alloc,
  input  logic         [4:0] fit_num_users,
  input  logic         [3:0] fit_resp_number,
  output logic               fit_bank,
  output logic               fit_active,
  output logic               fit_done,
  output logic               fit_done_bank,
  output logic         [4:0] coarse_rd_user,
  input  logic               stream_en,
  input  logic         [2:0] fifo_count,
  output logic               result_valid,
  output logic               result_bank,
  output logic         [4:0] result_user,
  output logic        [63:0] result_data,
  output logic   [LANES-1:0] frame_slot,
  output logic   [LANES-1:0] segment_load,
  output logic   [LANES-1:0] issue_window,
  output logic         [7:0] segment_word,
  output logic        [15:0] segment_phase,
  output logic signed  [9:0] segment_tone,
  output logic               segment_odd,
  output logic        [15:0] ramp,
  output logic        [15:0] cfo_phase,
  output logic               dc_gap,
  output logic               combine_start,
  output logic         [5:0] segment_count,
  input  logic               combine_done,
  output logic               cordic_start,
  output logic         [1:0] cordic_source,
  input  logic               cordic_done,
  input  logic        [15:0] cordic_angle,
  input  logic        [15:0] cordic_magnitude,
  input  logic         [4:0] cordic_exponent
);

  localparam logic [1:0] FIRST_SLOT = 2'(4 - LANES);
  localparam logic [1:0] SOURCE_COARSE = 2'd0;
  localparam logic [1:0] SOURCE_TIMING = 2'd1;
  localparam logic [1:0] SOURCE_CFO = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    BANK,
    READY,
    ISSUE,
    COMBINE,
    TIMING,
    TIMING_WAIT,
    CFO_WAIT,
    FINISH,
    RESULT
  } state_t;

  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_LOOKUP,
    PREPARE_ANGLE,
    PREPARE_ANGLE_WAIT,
    PREPARE_PRODUCT,
    PREPARE_READY
  } prepare_state_t;

  logic               [3:0] slot_ring;
  logic               [1:0] queue_valid;
  logic               [1:0] queue_bank;
  logic                     push;
  logic                     pop;

  // Keep the binary state code, because synthesis would otherwise recode it one-hot and its
  // state registers would no longer pair with those of the RTL
  (* fsm_encoding = "none" *)
  state_t                   state;
  logic                     second_pass;
  logic               [4:0] user;
  logic               [4:0] user_count;
  logic               [7:0] base;
  logic signed        [8:0] first_tone;
  logic               [4:0] segments;
  logic               [5:0] segment_total;
  logic                     fifo_room;
  logic                     result_write;
  logic                     user_start;
  logic                     second_start;
  logic                     pass_start;

  prepare_state_t           prepare_state;
  logic                     prepare_trigger;
  logic               [4:0] prepare_user;
  logic               [2:0] entry_size;
  logic               [4:0] entry_index;
  logic               [7:0] entry_base;
  logic                     unit_valid;
  logic signed        [9:0] unit_first_tone;
  logic               [5:0] unit_segments;
  logic               [7:0] next_base;
  logic signed        [8:0] next_first_tone;
  logic               [4:0] next_segments;
  logic                     next_gap;
  logic              [15:0] next_ramp;

  logic                     cordic_busy;
  logic                     cordic_free;
  logic                     timing_start;
  logic                     cfo_start;
  logic                     coarse_start;

  logic               [2:0] update_stage;
  logic signed       [22:0] scaled_71;
  logic signed       [28:0] scaled_5041;
  logic              [15:0] rounded_step;

  logic                     product_start;
  logic              [15:0] product_ramp;
  logic               [9:0] product_tone;
  logic              [15:0] product;
  logic               [2:0] product_count;
  logic              [15:0] low_term;
  logic              [15:0] high_term;
  logic                     phase_ready;

  logic               [4:0] group_cycle;
  logic              [15:0] walk_phase;
  logic signed        [9:0] walk_tone;
  logic               [7:0] walk_word;
  logic               [5:0] walk_segment;
  logic                     walk_finished;
  logic                     walk_even;
  logic signed        [9:0] plain_tone;
  logic                     crossing;
  logic signed        [9:0] next_walk_tone;
  logic                     walk_crossing;
  logic              [15:0] phase_step;

  // Count the frame slots
  // The slots restart with every pass, which is safe because the lanes are idle then. Lane k
  // loads its segment in slot 4 - LANES + k and makes its first read LANES cycles later.
  // The slot is kept one-hot, so that each lane's read request comes straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ring <= 4'b0001;
    end else if (pass_start) begin
      slot_ring <= 4'b0001 << FIRST_SLOT;
    end else begin
      slot_ring <= {slot_ring[2:0], slot_ring[3]};
    end
  end

  assign frame_slot = slot_ring[LANES-1:0];

  // Queue banks in the order their responses ended
  // A response without users is never queued, because its bank is freed at once and may be bound again.
  assign push = rx_done && (rx_done_users != 5'd0);
  assign pop = (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_bank <= '0;
    end else if (pop && queue_valid[1]) begin
      queue_bank[0] <= queue_bank[1];
      queue_valid[1] <= push;
      queue_bank[1] <= rx_done_bank;
    end else if (pop) begin
      queue_valid[0] <= push;
      queue_bank[0] <= rx_done_bank;
    end else if (push && queue_valid[0]) begin
      queue_valid[1] <= 1'b1;
      queue_bank[1] <= rx_done_bank;
    end else if (push) begin
      queue_valid[0] <= 1'b1;
      queue_bank[0] <= rx_done_bank;
    end
  end

  assign fit_bank = queue_bank[0];
  assign fit_active = queue_valid[0];

  // Share the CORDIC, passes first
  assign cordic_free = !cordic_busy || cordic_done;
  assign timing_start = ((state == COMBINE && combine_done) || state == TIMING) && cordic_free;
  assign cfo_start = (state == TIMING_WAIT) && cordic_done;
  assign coarse_start = (prepare_state == PREPARE_ANGLE) && cordic_free && !timing_start && !cfo_start;
  assign cordic_start = timing_start | cfo_start | coarse_start;

  always_comb begin
    if (timing_start) begin
      cordic_source = SOURCE_TIMING;
    end else if (cfo_start) begin
      cordic_source = SOURCE_CFO;
    end else begin
      cordic_source = SOURCE_COARSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy <= 1'b0;
    end else if (cordic_start) begin
      cordic_busy <= 1'b1;
    end else if (cordic_done) begin
      cordic_busy <= 1'b0;
    end
  end

  // Start a user only while the FIFO has room for its result
  // The previous user's result has been written, and counted, before the next user can start.
  assign fifo_room = !stream_en || (fifo_count < 3'd4);

  // Write a result once the FIFO has room for it, or while STREAM_EN is 0
  // The write and the push happen in one cycle under one STREAM_EN, so a user started under
  // STREAM_EN 0 waits here if STREAM_EN has been set and the FIFO is full.
  assign result_write = (state == RESULT) && fifo_room;

  // Start a pass
  // The ramp product is ready nine cycles after the timing angle and the CFO angle after ten, so
  // pass 2 starts with the CFO angle.
  assign user_start = (state == READY) && (prepare_state == PREPARE_READY) && fifo_room;
  assign second_start = (state == CFO_WAIT) && cordic_done && !second_pass;
  assign pass_start = user_start || second_start;

  ramp_product_ready: assert property (@(posedge clk) !second_start || phase_ready);

  // Run users and passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_pass <= 1'b0;
      user <= '0;
      user_count <= '0;
      group_cycle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (queue_valid[0]) begin
            state <= BANK;
          end
        end
        BANK: begin
          user <= '0;
          user_count <= (fit_num_users > 5'd18) ? 5'd18 : fit_num_users;
          state <= READY;
        end
        READY: begin
          if (user_start) begin
            second_pass <= 1'b0;
            group_cycle <= '0;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (walk_finished) begin
            state <= COMBINE;
          end else if (group_cycle == 5'd27) begin
            group_cycle <= '0;
          end else begin
            group_cycle <= group_cycle + 5'd1;
          end
        end
        COMBINE: begin
          if (timing_start) begin
            state <= TIMING_WAIT;
          end else if (combine_done) begin
            state <= TIMING;
          end
        end
        TIMING: begin
          if (timing_start) begin
            state <= TIMING_WAIT;
          end
        end
        TIMING_WAIT: begin
          if (cordic_done) begin
            state <= CFO_WAIT;
          end
        end
        CFO_WAIT: begin
          if (second_start) begin
            second_pass <= 1'b1;
            group_cycle <= '0;
            state <= ISSUE;
          end else if (cordic_done) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (result_write && user + 5'd1 == user_count) begin
            state <= FINISH;
          end else if (result_write) begin
            user <= user + 5'd1;
            state <= READY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the user being fitted
  // Every RU starts between tones -244 and 218, so nine bits hold the first tone. The segment
  // count leaves out bit 5, which is set only for the 37 segments of the 484-tone RU, the only
  // odd count, and so equals bit 0.
  always_ff @(posedge clk) begin
    if (user_start) begin
      base <= next_base;
      first_tone <= next_first_tone;
      segments <= next_segments;
      dc_gap <= next_gap;
    end
  end

  // Restore bit 5 of the count
  assign segment_total = {segments[0], segments};

  // Update the ramp and CFO phase
  // The timing angle is scaled by 5041 as 71 times 71, each step a shift and add.
  assign rounded_step = 16'((scaled_5041 + 29'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[1:0], (state == TIMING_WAIT) && cordic_done};
    end
  end

  always_ff @(posedge clk) begin
    if (state == TIMING_WAIT && cordic_done) begin
      scaled_71 <= (23'(signed'(cordic_angle)) <<< 6) + (23'(signed'(cordic_angle)) <<< 3) -
                   23'(signed'(cordic_angle));
    end
    if (update_stage[0]) begin
      scaled_5041 <= (29'(scaled_71) <<< 6) + (29'(scaled_71) <<< 3) - 29'(scaled_71);
    end
    if (user_start) begin
      ramp <= next_ramp;
    end else if (update_stage[1]) begin
      ramp <= ramp + rounded_step;
    end
    if (user_start) begin
      cfo_phase <= '0;
    end else if (state == CFO_WAIT && cordic_done) begin
      cfo_phase <= cfo_phase + cordic_angle;
    end
  end

  // Multiply the ramp by the first tone, two bits per cycle
  // The top digit of the signed tone weighs -2 and 1, the others 2 and 1.
  assign product_start = (update_stage[2] && !second_pass) ||
                         (prepare_state == PREPARE_ANGLE_WAIT && cordic_done);
  assign low_term = product_tone[8] ? product_ramp : 16'd0;
  assign high_term = product_tone[9] ? (product_ramp << 1) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
      phase_ready <= 1'b0;
    end else if (product_start) begin
      product_count <= 3'd5;
      phase_ready <= 1'b0;
    end else if (product_count != 3'd0) begin
      product_count <= product_count - 3'd1;
      phase_ready <= (product_count == 3'd1);
    end else if (state == TIMING_WAIT && cordic_done && !second_pass) begin
      phase_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_start && prepare_state == PREPARE_ANGLE_WAIT) begin
      product_ramp <= cordic_angle;
      product_tone <= 10'(next_first_tone);
      product <= '0;
    end else if (product_start) begin
      product_ramp <= ramp;
      product_tone <= 10'(first_tone);
      product <= '0;
    end else if (product_count == 3'd5) begin
      product <= (product << 2) + low_term - high_term;
      product_tone <= product_tone << 2;
    end else if (product_count != 3'd0) begin
      product <= (product << 2) + low_term + high_term;
      product_tone <= product_tone << 2;
    end
  end

  // Prepare the next user during the current user's second pass
  assign prepare_trigger = (state == BANK) || (second_start && user + 5'd1 != user_count);
  assign prepare_user = (state == BANK) ? 5'd0 : user + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      coarse_rd_user <= '0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          if (prepare_trigger) begin
            coarse_rd_user <= prepare_user;
            prepare_state <= PREPARE_LOOKUP;
          end
        end
        PREPARE_LOOKUP: begin
          prepare_state <= PREPARE_ANGLE;
        end
        PREPARE_ANGLE: begin
          if (coarse_start) begin
            prepare_state <= PREPARE_ANGLE_WAIT;
          end
        end
        PREPARE_ANGLE_WAIT: begin
          if (cordic_done) begin
            prepare_state <= PREPARE_PRODUCT;
          end
        end
        PREPARE_PRODUCT: begin
          if (phase_ready) begin
            prepare_state <= PREPARE_READY;
          end
        end
        default: begin
          if (user_start) begin
            prepare_state <= PREPARE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_trigger) begin
      entry_size <= fit_alloc[32*prepare_user +: 3];
      entry_index <= fit_alloc[32*prepare_user + 4 +: 5];
      entry_base <= fit_alloc[32*prepare_user + 16 +: 8];
    end
    if (prepare_state == PREPARE_LOOKUP) begin
      next_base <= entry_base;
      next_first_tone <= unit_first_tone[8:0];
      next_segments <= unit_valid ? unit_segments[4:0] : 5'd0;
      next_gap <= unit_valid && entry_size == 3'd4;
    end
    if (prepare_state == PREPARE_ANGLE_WAIT && cordic_done) begin
      next_ramp <= cordic_angle;
    end
  end

  // Look up the resource unit
  always_comb begin
    unit_valid = 1'b1;
    case ({entry_size, entry_index})
      {3'd0, 5'd0}:  unit_first_tone = -10'sd243;
      {3'd0, 5'd1}:  unit_first_tone = -10'sd217;
      {3'd0, 5'd2}:  unit_first_tone = -10'sd189;
      {3'd0, 5'd3}:  unit_first_tone = -10'sd163;
      {3'd0, 5'd4}:  unit_first_tone = -10'sd136;
      {3'd0, 5'd5}:  unit_first_tone = -10'sd109;
      {3'd0, 5'd6}:  unit_first_tone = -10'sd83;
      {3'd0, 5'd7}:  unit_first_tone = -10'sd55;
      {3'd0, 5'd8}:  unit_first_tone = -10'sd29;
      {3'd0, 5'd9}:  unit_first_tone = 10'sd4;
      {3'd0, 5'd10}: unit_first_tone = 10'sd30;
      {3'd0, 5'd11}: unit_first_tone = 10'sd58;
      {3'd0, 5'd12}: unit_first_tone = 10'sd84;
      {3'd0, 5'd13}: unit_first_tone = 10'sd111;
      {3'd0, 5'd14}: unit_first_tone = 10'sd138;
      {3'd0, 5'd15}: unit_first_tone = 10'sd164;
      {3'd0, 5'd16}: unit_first_tone = 10'sd192;
      {3'd0, 5'd17}: unit_first_tone = 10'sd218;
      {3'd1, 5'd0}:  unit_first_tone = -10'sd243;
      {3'd1, 5'd1}:  unit_first_tone = -10'sd189;
      {3'd1, 5'd2}:  unit_first_tone = -10'sd109;
      {3'd1, 5'd3}:  unit_first_tone = -10'sd55;
      {3'd1, 5'd4}:  unit_first_tone = 10'sd4;
      {3'd1, 5'd5}:  unit_first_tone = 10'sd58;
      {3'd1, 5'd6}:  unit_first_tone = 10'sd138;
      {3'd1, 5'd7}:  unit_first_tone = 10'sd192;
      {3'd2, 5'd0}:  unit_first_tone = -10'sd243;
      {3'd2, 5'd1}:  unit_first_tone = -10'sd109;
      {3'd2, 5'd2}:  unit_first_tone = 10'sd4;
      {3'd2, 5'd3}:  unit_first_tone = 10'sd138;
      {3'd3, 5'd0}:  unit_first_tone = -10'sd244;
      {3'd3, 5'd1}:  unit_first_tone = 10'sd3;
      {3'd4, 5'd0}:  unit_first_tone = -10'sd244;
      default: begin
        unit_valid = 1'b0;
        unit_first_tone = 10'sd0;
      end
    endcase
    case (entry_size)
      3'd0:    unit_segments = 6'd2;
      3'd1:    unit_segments = 6'd4;
      3'd2:    unit_segments = 6'd8;
      3'd3:    unit_segments = 6'd18;
      default: unit_segments = 6'd37;
    endcase
  end

  // Find whether a segment spans the DC tones
  function automatic logic spans_dc(input logic gap, input logic signed [9:0] tone, input logic even);
    logic signed [9:0] last_tone;
    last_tone = tone + (even ? 10'sd12 : 10'sd14);
    spans_dc = gap && (tone < -10'sd2) && (last_tone > -10'sd3);
  endfunction

  // Walk the segments of a pass
  // The DC crossing of the next segment is found when its first tone is loaded, to keep the tone
  // comparison out of the phase sum.
  assign walk_finished = (walk_segment == segment_total);
  assign walk_even = !walk_segment[0];
  assign plain_tone = walk_tone + (walk_even ? 10'sd12 : 10'sd14);
  assign crossing = walk_crossing;
  assign next_walk_tone = crossing ? plain_tone + 10'sd5 : plain_tone;

  // Step over the five DC tones of the 484-tone RU with the phase
  always_comb begin
    phase_step = walk_even ? (ramp << 3) + (ramp << 2) : (ramp << 4) - (ramp << 1);
    if (crossing) begin
      phase_step = phase_step + (ramp << 2) + ramp;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      segment_load[k] = (state == ISSUE) && !walk_finished && (group_cycle == 5'(k));
    end
  end

  // Open the lane clocks for the whole issue state
  // Each lane takes its own registered copy, kept apart in synthesis, because the load decode
  // arrives too late for a clock gate's enable. It is set exactly while the state is ISSUE.
  for (genvar k = 0; k < LANES; k++) begin : lane_window
    logic issue_window_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_window_copy <= 1'b0;
      end else begin
        issue_window_copy <= pass_start || ((state == ISSUE) && !walk_finished);
      end
    end

    assign issue_window[k] = issue_window_copy;
  end

  always_ff @(posedge clk) begin
    if (user_start) begin
      walk_phase <= product;
      walk_tone <= 10'(next_first_tone);
      walk_crossing <= spans_dc(next_gap, 10'(next_first_tone), 1'b1);
      walk_word <= next_base;
      walk_segment <= '0;
    end else if (second_start) begin
      walk_phase <= product;
      walk_tone <= 10'(first_tone);
      walk_crossing <= spans_dc(dc_gap, 10'(first_tone), 1'b1);
      walk_word <= base;
      walk_segment <= '0;
    end else if (|segment_load) begin
      walk_phase <= walk_phase + phase_step;
      walk_tone <= next_walk_tone;
      walk_crossing <= spans_dc(dc_gap, next_walk_tone, !walk_even);
      walk_word <= walk_word + (walk_even ? 8'd6 : 8'd7);
      walk_segment <= walk_segment + 6'd1;
    end
  end

  assign segment_word = walk_word;
  assign segment_phase = walk_phase;
  assign segment_tone = walk_tone;
  assign segment_odd = walk_segment[0];
  assign combine_start = pass_start;
  assign segment_count = segment_total;

  // Report each user and the end of the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
      fit_done_bank <= 1'b0;
    end else begin
      fit_done <= (state == FINISH);
      if (state == FINISH) begin
        fit_done_bank <= fit_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CFO_WAIT && cordic_done && second_pass) begin
      result_data <= {fit_resp_number, fit_bank, user, 1'b0, cordic_exponent, cordic_magnitude,
                      cfo_phase + cordic_angle, ramp};
    end
  end

  assign result_valid = result_write;

  // Take the bank and user from their fields of the result
  assign result_bank = result_data[59];
  assign result_user = result_data[58:54];

endmodule
