// Tone ingress

module tone_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // Tone stream
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [47:0]  tone_data,
  input  logic [11:0]  tone_tag,

  // Reference store
  output logic         ref_rd_en,
  output logic [7:0]   ref_rd_addr,
  input  logic [31:0]  ref_rd_data,

  // Allocation and banks
  input  logic         alloc_valid,
  input  logic [1:0]   bank_busy,
  input  logic [575:0] rx_alloc,
  input  logic [4:0]   rx_num_users,
  input  logic [4:0]   bind_num_users,
  output logic         bind_valid,
  output logic         bind_bank,
  output logic         overrun,
  output logic         no_alloc,
  output logic         rx_active,
  output logic         rx_bank,
  output logic         rx_done,
  output logic         rx_done_bank,

  // LTF buffer writes
  output logic         buf_wr_en,
  output logic         buf_wr_bank,
  output logic         buf_wr_sym,
  output logic [7:0]   buf_wr_addr,
  output logic [47:0]  buf_wr_data0,
  output logic [47:0]  buf_wr_data1,

  // Calibrated tones
  output logic         cal_valid,
  output logic         cal_bank,
  output logic [4:0]   cal_user,
  output logic [23:0]  cal_x0,
  output logic [23:0]  cal_x1,
  output logic         cal_pair
);

  localparam int USERS = 18;

  // rx_done of a filled response rises with the write of its last coarse sum update,
  // seven stages to the calibrated tone and five more in the coarse estimator.
  localparam int DONE_DELAY = 11;

  // First tone of each RU
  function automatic int low_26(input int index);
    case (index)
      0: return -243;
      1: return -217;
      2: return -189;
      3: return -163;
      4: return -136;
      5: return -109;
      6: return -83;
      7: return -55;
      8: return -29;
      9: return 4;
      10: return 30;
      11: return 58;
      12: return 84;
      13: return 111;
      14: return 138;
      15: return 164;
      16: return 192;
      default: return 218;
    endcase
  endfunction

  function automatic int low_52(input int index);
    case (index)
      0: return -243;
      1: return -189;
      2: return -109;
      3: return -55;
      4: return 4;
      5: return 58;
      6: return 138;
      default: return 192;
    endcase
  endfunction

  function automatic int low_106(input int index);
    case (index)
      0: return -243;
      1: return -109;
      2: return 4;
      default: return 138;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    BOUND,
    DROPPED
  } frame_state_t;

  // Grid index of a tone on the 484-tone grid
  function automatic logic [8:0] grid_of(input int tone);
    return (tone < 0) ? 9'(tone + 244) : 9'(tone + 239);
  endfunction

  // Negate, clamping -2048 to 2047
  function automatic logic signed [11:0] negate_saturated(input logic signed [11:0] value);
    return (value == -12'sd2048) ? 12'sd2047 : -value;
  endfunction

  // Clamp to 12 bits
  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047)
      return 12'sd2047;
    if (value < -15'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  // Arrival stage
  logic                arrival_valid;
  logic [11:0]         arrival_tag;
  logic [47:0]         arrival_data;
  logic signed [9:0]   arrival_index;
  logic                arrival_symbol;
  logic                arrival_last;
  logic                arrival_on_grid;
  logic [8:0]          arrival_grid;

  // Framing
  frame_state_t        frame_state;
  logic [1:0]          bank_released;
  logic [1:0]          bank_taken;
  logic                start_tone;
  logic                start_overrun;
  logic                start_no_alloc;
  logic                start_bind;
  logic                bound_tone;
  logic                end_tone;
  logic                bound_end;
  logic                empty_end;
  logic [4:0]          end_users;
  logic                filled_end;
  logic [DONE_DELAY-1:0] done_line_valid;
  logic [DONE_DELAY-1:0] done_line_bank;
  logic                late_done;
  logic                late_bank;
  logic                waiting_done;
  logic                waiting_bank;

  // Reference read
  logic                reference_read;
  logic [7:0]          cached_address;

  // Grid stage
  logic                grid_bound;
  logic signed [9:0]   grid_index;
  logic                grid_symbol;
  logic                grid_on_grid;
  logic                grid_odd;
  logic [47:0]         grid_data;
  logic                slot_26_valid;
  logic [4:0]          slot_26;
  logic                slot_52_valid;
  logic [2:0]          slot_52;
  logic                slot_106_valid;
  logic [1:0]          slot_106;

  // Lookup stage
  logic                lookup_bound;
  logic                lookup_start;
  logic                lookup_read;
  logic signed [9:0]   lookup_index;
  logic                lookup_symbol;
  logic                lookup_on_grid;
  logic [8:0]          lookup_position;
  logic [47:0]         lookup_data;
  logic                lookup_slot_26_valid;
  logic [4:0]          lookup_slot_26;
  logic                lookup_slot_52_valid;
  logic [2:0]          lookup_slot_52;
  logic                lookup_slot_106_valid;
  logic [1:0]          lookup_slot_106;
  logic [USERS-1:0]    user_match;
  logic [USERS-1:0]    user_first;
  logic [4:0]          found_user;
  logic [7:0]          found_base;
  logic [2:0]          found_size;
  logic [4:0]          found_ru;
  logic                found_code;

  // Offset stage
  logic                offset_bound;
  logic                offset_user_valid;
  logic                offset_start;
  logic                offset_read;
  logic [4:0]          offset_user;
  logic [7:0]          offset_base;
  logic [2:0]          offset_size;
  logic [4:0]          offset_ru;
  logic                offset_code;
  logic                offset_bank;
  logic signed [9:0]   offset_index;
  logic                offset_symbol;
  logic [8:0]          offset_position;
  logic [47:0]         offset_data;
  logic [8:0]          first_position;
  logic                tone_pair;
  logic                previous_user_valid;
  logic [4:0]          previous_user;
  logic                previous_symbol;
  logic signed [9:0]   previous_index;

  // Reference stage
  logic                reference_user_valid;
  logic                reference_start;
  logic                reference_fresh;
  logic [4:0]          reference_user;
  logic [7:0]          reference_base;
  logic [8:0]          reference_offset;
  logic                reference_code;
  logic                reference_bank;
  logic                reference_symbol;
  logic                reference_pair;
  logic                reference_upper;
  logic [47:0]         reference_data;
  logic [31:0]         reference_hold;
  logic [31:0]         reference_word;
  logic [15:0]         reference_entry;
  logic                tone_negate;
  logic                tone_null;
  logic signed [9:0]   cosine [2];
  logic signed [9:0]   sine [2];
  logic signed [11:0]  cleaned_real [2];
  logic signed [11:0]  cleaned_imag [2];

  // Product stage
  logic                product_user_valid;
  logic                product_start;
  logic [4:0]          product_user;
  logic                product_bank;
  logic                product_symbol;
  logic                product_pair;
  logic [7:0]          product_word;
  logic                product_odd;
  logic signed [11:0]  product_real [2];
  logic signed [11:0]  product_imag [2];
  logic signed [9:0]   product_cosine [2];
  logic signed [9:0]   product_sine [2];

  // Partial stage
  logic                partial_user_valid;
  logic                partial_start;
  logic [4:0]          partial_user;
  logic                partial_bank;
  logic                partial_symbol;
  logic                partial_pair;
  logic [7:0]          partial_word;
  logic                partial_odd;
  logic signed [16:0]  real_cosine_high [2];
  logic signed [16:0]  real_cosine_low [2];
  logic signed [16:0]  imag_sine_high [2];
  logic signed [16:0]  imag_sine_low [2];
  logic signed [16:0]  real_sine_high [2];
  logic signed [16:0]  real_sine_low [2];
  logic signed [16:0]  imag_cosine_high [2];
  logic signed [16:0]  imag_cosine_low [2];
  logic signed [23:0]  rotated_real [2];
  logic signed [23:0]  rotated_imag [2];

  // Calibrated stage
  logic                calibrated_start;
  logic [23:0]         held [2];

  // Accept every tone once out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      tone_ready <= 1'b1;
      arrival_valid <= tone_valid & tone_ready;
    end
  end

  // Register the tone
  always_ff @(posedge clk) begin
    arrival_tag <= tone_tag;
    arrival_data <= tone_data;
  end

  assign arrival_index = arrival_tag[9:0];
  assign arrival_symbol = arrival_tag[10];
  assign arrival_last = arrival_tag[11];

  // Place the tone on the grid
  assign arrival_on_grid = ((arrival_index >= -10'sd244) && (arrival_index <= -10'sd3))
                         || ((arrival_index >= 10'sd3) && (arrival_index <= 10'sd244));
  assign arrival_grid = grid_of(int'(arrival_index));

  // Free a bank at once when an empty response ends
  assign bank_taken = bank_busy & ~bank_released;

  // Frame the response
  assign start_tone = arrival_valid & (frame_state == IDLE) & ~arrival_symbol & (arrival_index == -10'sd244);
  assign start_overrun = start_tone & (&bank_taken);
  assign start_no_alloc = start_tone & ~(&bank_taken) & ~alloc_valid;
  assign start_bind = start_tone & ~(&bank_taken) & alloc_valid;
  assign bound_tone = arrival_valid & ((frame_state == BOUND) | start_bind);
  assign end_tone = arrival_valid & (frame_state != IDLE) & arrival_symbol & arrival_last;
  assign bound_end = end_tone & (frame_state == BOUND);

  // Sort the end by the bound user count
  // rx_num_users shows this response from the second cycle after the bind. In the cycle
  // between, while bind_valid copies the table, the count being copied is bind_num_users.
  assign end_users = bind_valid ? bind_num_users : rx_num_users;
  assign empty_end = bound_end & (end_users == 5'd0);
  assign filled_end = bound_end & ~empty_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_state <= IDLE;
    else if (start_bind)
      frame_state <= BOUND;
    else if (start_tone)
      frame_state <= DROPPED;
    else if (end_tone)
      frame_state <= IDLE;
  end

  // Report bind, drop and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_valid <= 1'b0;
      bind_bank <= 1'b0;
      overrun <= 1'b0;
      no_alloc <= 1'b0;
      bank_released <= '0;
    end else begin
      bind_valid <= start_bind;
      if (start_bind)
        bind_bank <= bank_taken[0];
      overrun <= start_overrun;
      no_alloc <= start_no_alloc;
      bank_released <= {empty_end & bind_bank, empty_end & ~bind_bank};
    end
  end

  // Switch the receiving bank once the bound table is copied
  // The lookup stage reads rx_alloc in this same cycle of each tone, so the first
  // tone of a response sees the new table and the last tone of the one before
  // still sees its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_bank <= 1'b0;
    else if (bind_valid)
      rx_bank <= bind_bank;
  end

  // Show an open response, bound or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_active <= 1'b0;
    else
      rx_active <= (rx_active | start_tone) & ~end_tone;
  end

  // Delay a filled response's end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done_line_valid <= '0;
    else
      done_line_valid <= {done_line_valid[DONE_DELAY-2:0], filled_end};
  end

  always_ff @(posedge clk) begin
    done_line_bank <= {done_line_bank[DONE_DELAY-2:0], bind_bank};
  end

  assign late_done = done_line_valid[DONE_DELAY-1];
  assign late_bank = done_line_bank[DONE_DELAY-1];

  // Merge empty and filled ends
  // An empty end goes out at once and a delayed end that meets it waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_done <= 1'b0;
      rx_done_bank <= 1'b0;
      waiting_done <= 1'b0;
      waiting_bank <= 1'b0;
    end else begin
      rx_done <= empty_end | waiting_done | late_done;
      if (empty_end)
        rx_done_bank <= bind_bank;
      else if (waiting_done)
        rx_done_bank <= waiting_bank;
      else if (late_done)
        rx_done_bank <= late_bank;
      waiting_done <= late_done & (empty_end | waiting_done);
      waiting_bank <= late_bank;
    end
  end

  // Read the reference word once per grid pair
  assign reference_read = bound_tone & arrival_on_grid
                        & (~arrival_grid[0] | (arrival_grid[8:1] != cached_address));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_en <= 1'b0;
      cached_address <= '0;
    end else begin
      ref_rd_en <= reference_read;
      if (reference_read)
        cached_address <= arrival_grid[8:1];
    end
  end

  always_ff @(posedge clk) begin
    ref_rd_addr <= arrival_grid[8:1];
  end

  // Advance to the grid stage
  // The read enable, the bind and the read address also serve as this stage's read flag, start
  // flag and upper position bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_bound <= 1'b0;
    end else begin
      grid_bound <= bound_tone;
    end
  end

  always_ff @(posedge clk) begin
    grid_index <= arrival_index;
    grid_symbol <= arrival_symbol;
    grid_on_grid <= arrival_on_grid;
    grid_odd <= arrival_grid[0];
    grid_data <= arrival_data;
  end

  // Find the tone's RU of each size
  always_comb begin
    slot_26_valid = 1'b0;
    slot_26 = '0;
    for (int i = 0; i < 18; i++) begin
      if (int'(grid_index) >= low_26(i) && int'(grid_index) <= low_26(i) + 25) begin
        slot_26_valid = 1'b1;
        slot_26 = slot_26 | 5'(i);
      end
    end
    slot_52_valid = 1'b0;
    slot_52 = '0;
    for (int i = 0; i < 8; i++) begin
      if (int'(grid_index) >= low_52(i) && int'(grid_index) <= low_52(i) + 51) begin
        slot_52_valid = 1'b1;
        slot_52 = slot_52 | 3'(i);
      end
    end
    slot_106_valid = 1'b0;
    slot_106 = '0;
    for (int i = 0; i < 4; i++) begin
      if (int'(grid_index) >= low_106(i) && int'(grid_index) <= low_106(i) + 105) begin
        slot_106_valid = 1'b1;
        slot_106 = slot_106 | 2'(i);
      end
    end
  end

  // Advance to the lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_bound <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      lookup_bound <= grid_bound;
      lookup_start <= bind_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_read <= ref_rd_en;
    lookup_index <= grid_index;
    lookup_symbol <= grid_symbol;
    lookup_on_grid <= grid_on_grid;
    lookup_position <= {ref_rd_addr, grid_odd};
    lookup_data <= grid_data;
    lookup_slot_26_valid <= slot_26_valid;
    lookup_slot_26 <= slot_26;
    lookup_slot_52_valid <= slot_52_valid;
    lookup_slot_52 <= slot_52;
    lookup_slot_106_valid <= slot_106_valid;
    lookup_slot_106 <= slot_106;
  end

  // Match every bound user against the tone's RUs
  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic [2:0] size;
      logic [4:0] ru;
      logic       hit;
      size = rx_alloc[32*u +: 3];
      ru = rx_alloc[32*u + 4 +: 5];
      case (size)
        3'd0: hit = lookup_slot_26_valid & (ru == lookup_slot_26);
        3'd1: hit = lookup_slot_52_valid & (ru == {2'b00, lookup_slot_52});
        3'd2: hit = lookup_slot_106_valid & (ru == {3'b000, lookup_slot_106});
        3'd3: hit = lookup_on_grid & (ru == {4'b0000, lookup_index > 10'sd0});
        3'd4: hit = lookup_on_grid & (ru == 5'd0);
        default: hit = 1'b0;
      endcase
      user_match[u] = hit & (5'(u) < rx_num_users);
    end
  end

  // Keep the lowest-numbered match
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      user_first[u] = user_match[u] & ~earlier;
      earlier = earlier | user_match[u];
    end
  end

  // Select the user's fields
  always_comb begin
    found_user = '0;
    found_base = '0;
    found_size = '0;
    found_ru = '0;
    found_code = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      found_user = found_user | ({5{user_first[u]}} & 5'(u));
      found_base = found_base | ({8{user_first[u]}} & rx_alloc[32*u + 16 +: 8]);
      found_size = found_size | ({3{user_first[u]}} & rx_alloc[32*u +: 3]);
      found_ru = found_ru | ({5{user_first[u]}} & rx_alloc[32*u + 4 +: 5]);
      found_code = found_code | (user_first[u] & rx_alloc[32*u + 10 + int'(lookup_symbol)]);
    end
  end

  // Advance to the offset stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_bound <= 1'b0;
      offset_user_valid <= 1'b0;
      offset_start <= 1'b0;
    end else begin
      offset_bound <= lookup_bound;
      offset_user_valid <= lookup_bound & (|user_match);
      offset_start <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    offset_read <= lookup_read;
    offset_user <= found_user;
    offset_base <= found_base;
    offset_size <= found_size;
    offset_ru <= found_ru;
    offset_code <= found_code;
    offset_bank <= rx_bank;
    offset_index <= lookup_index;
    offset_symbol <= lookup_symbol;
    offset_position <= lookup_position;
    offset_data <= lookup_data;
  end

  // Find the grid index of the RU's first tone
  always_comb begin
    first_position = '0;
    case (offset_size)
      3'd0: begin
        for (int i = 0; i < 18; i++)
          first_position = first_position | ((offset_ru == 5'(i)) ? grid_of(low_26(i)) : 9'd0);
      end
      3'd1: begin
        for (int i = 0; i < 8; i++)
          first_position = first_position | ((offset_ru == 5'(i)) ? grid_of(low_52(i)) : 9'd0);
      end
      3'd2: begin
        for (int i = 0; i < 4; i++)
          first_position = first_position | ((offset_ru == 5'(i)) ? grid_of(low_106(i)) : 9'd0);
      end
      3'd3: first_position = (offset_ru == 5'd1) ? 9'd242 : 9'd0;
      default: first_position = 9'd0;
    endcase
  end

  // Pair with the previous tone of the response
  assign tone_pair = offset_user_valid & previous_user_valid & (previous_user == offset_user)
                   & (previous_symbol == offset_symbol) & (previous_index + 10'sd1 == offset_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_user_valid <= 1'b0;
    else if (offset_bound)
      previous_user_valid <= offset_user_valid;
  end

  always_ff @(posedge clk) begin
    if (offset_bound) begin
      previous_user <= offset_user;
      previous_symbol <= offset_symbol;
      previous_index <= offset_index;
    end
  end

  // Advance to the reference stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_user_valid <= 1'b0;
      reference_start <= 1'b0;
    end else begin
      reference_user_valid <= offset_user_valid;
      reference_start <= offset_start;
    end
  end

  always_ff @(posedge clk) begin
    reference_fresh <= offset_read;
    reference_user <= offset_user;
    reference_base <= offset_base;
    reference_offset <= offset_position - first_position;
    reference_code <= offset_code;
    reference_bank <= offset_bank;
    reference_symbol <= offset_symbol;
    reference_pair <= tone_pair;
    reference_upper <= offset_position[0];
    reference_data <= offset_data;
  end

  // Take the entry from the word just read or the cached word
  assign reference_word = reference_fresh ? ref_rd_data : reference_hold;
  assign reference_entry = reference_upper ? reference_word[31:16] : reference_word[15:0];

  always_ff @(posedge clk) begin
    reference_hold <= reference_word;
  end

  assign tone_negate = reference_entry[0] ^ reference_code;
  assign tone_null = reference_entry[1];

  // Look up each antenna's calibration phasor
  sine_table calibration_0 (
    .index({reference_entry[8:2], 1'b0}),
    .cos_value(cosine[0]),
    .sin_value(sine[0]),
    .negative_sum_value(),
    .difference_value()
  );

  sine_table calibration_1 (
    .index({reference_entry[15:9], 1'b0}),
    .cos_value(cosine[1]),
    .sin_value(sine[1]),
    .negative_sum_value(),
    .difference_value()
  );

  // Remove the LTF sign and P code, then null
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic signed [11:0] sample_real;
      logic signed [11:0] sample_imag;
      sample_real = reference_data[24*a + 12 +: 12];
      sample_imag = reference_data[24*a +: 12];
      if (tone_null) begin
        cleaned_real[a] = '0;
        cleaned_imag[a] = '0;
      end else if (tone_negate) begin
        cleaned_real[a] = negate_saturated(sample_real);
        cleaned_imag[a] = negate_saturated(sample_imag);
      end else begin
        cleaned_real[a] = sample_real;
        cleaned_imag[a] = sample_imag;
      end
    end
  end

  // Advance to the product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_user_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_user_valid <= reference_user_valid;
      product_start <= reference_start;
    end
  end

  always_ff @(posedge clk) begin
    product_user <= reference_user;
    product_bank <= reference_bank;
    product_symbol <= reference_symbol;
    product_pair <= reference_pair;
    product_word <= reference_base + reference_offset[8:1];
    product_odd <= reference_offset[0];
    for (int a = 0; a < 2; a++) begin
      product_real[a] <= cleaned_real[a];
      product_imag[a] <= cleaned_imag[a];
      product_cosine[a] <= cosine[a];
      product_sine[a] <= sine[a];
    end
  end

  // Multiply by the upper and lower five bits of each phasor part
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      real_cosine_high[a] <= product_real[a] * $signed(product_cosine[a][9:5]);
      real_cosine_low[a] <= product_real[a] * $signed({1'b0, product_cosine[a][4:0]});
      imag_sine_high[a] <= product_imag[a] * $signed(product_sine[a][9:5]);
      imag_sine_low[a] <= product_imag[a] * $signed({1'b0, product_sine[a][4:0]});
      real_sine_high[a] <= product_real[a] * $signed(product_sine[a][9:5]);
      real_sine_low[a] <= product_real[a] * $signed({1'b0, product_sine[a][4:0]});
      imag_cosine_high[a] <= product_imag[a] * $signed(product_cosine[a][9:5]);
      imag_cosine_low[a] <= product_imag[a] * $signed({1'b0, product_cosine[a][4:0]});
    end
  end

  // Advance to the partial stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_user_valid <= 1'b0;
      partial_start <= 1'b0;
    end else begin
      partial_user_valid <= product_user_valid;
      partial_start <= product_start;
    end
  end

  always_ff @(posedge clk) begin
    partial_user <= product_user;
    partial_bank <= product_bank;
    partial_symbol <= product_symbol;
    partial_pair <= product_pair;
    partial_word <= product_word;
    partial_odd <= product_odd;
  end

  // Sum the partial products and round
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      rotated_real[a] = (24'(real_cosine_high[a]) <<< 5) + 24'(real_cosine_low[a])
                      - (24'(imag_sine_high[a]) <<< 5) - 24'(imag_sine_low[a]) + 24'sd256;
      rotated_imag[a] = (24'(real_sine_high[a]) <<< 5) + 24'(real_sine_low[a])
                      + (24'(imag_cosine_high[a]) <<< 5) + 24'(imag_cosine_low[a]) + 24'sd256;
    end
  end

  // Advance to the calibrated stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_valid <= 1'b0;
      buf_wr_en <= 1'b0;
      calibrated_start <= 1'b0;
    end else begin
      cal_valid <= partial_user_valid;
      buf_wr_en <= partial_user_valid & partial_odd;
      calibrated_start <= partial_start;
    end
  end

  always_ff @(posedge clk) begin
    cal_user <= partial_user;
    cal_pair <= partial_pair;
    cal_x0 <= {saturate(rotated_real[0][23:9]), saturate(rotated_imag[0][23:9])};
    cal_x1 <= {saturate(rotated_real[1][23:9]), saturate(rotated_imag[1][23:9])};
    buf_wr_bank <= partial_bank;
    buf_wr_sym <= partial_symbol;
    buf_wr_addr <= partial_word;
  end

  // Share the write bank with the calibrated tone
  assign cal_bank = buf_wr_bank;

  // Hold the even tone of each pair
  // A response starts from a zero hold, so an odd tone without its even partner
  // writes zero in the lower half.
  always_ff @(posedge clk) begin
    if (cal_valid & ~buf_wr_en) begin
      held[0] <= cal_x0;
      held[1] <= cal_x1;
    end else if (calibrated_start) begin
      held[0] <= '0;
      held[1] <= '0;
    end
  end

  assign buf_wr_data0 = {cal_x0, held[0]};
  assign buf_wr_data1 = {cal_x1, held[1]};

`ifndef SYNTHESIS
  // Check that no delayed end is lost
  always @(posedge clk) begin
    assert (!(waiting_done === 1'b1 && empty_end === 1'b1))
      else $error("tone_ingress: two response ends in one cycle");
  end
`endif

endmodule
