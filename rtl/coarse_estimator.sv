// Coarse estimator

module coarse_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bind clears the bank's sums
  input  logic        bind_valid,
  input  logic        bind_bank,

  // Calibrated tones
  input  logic        cal_valid,
  input  logic        cal_bank,
  input  logic [4:0]  cal_user,
  input  logic [23:0] cal_x0,
  input  logic [23:0] cal_x1,
  input  logic        cal_pair,

  // Fit engine read
  input  logic        coarse_rd_bank,
  input  logic [4:0]  coarse_rd_user,
  output logic [27:0] coarse_rd_i,
  output logic [27:0] coarse_rd_q
);

  localparam int USERS = 18;

  // Reduce three operands to a sum and a carry vector
  function automatic logic [41:0] carry_save_21(input logic [20:0] first, input logic [20:0] second,
                                                input logic [20:0] third);
    carry_save_21[20:0] = first ^ second ^ third;
    carry_save_21[41:21] = {(first[19:0] & second[19:0]) | (first[19:0] & third[19:0]) |
                            (second[19:0] & third[19:0]), 1'b0};
  endfunction

  // Add five operands through a carry-save tree and one adder
  function automatic logic [26:0] tree_sum_27(input logic [26:0] first, input logic [26:0] second,
                                              input logic [26:0] third, input logic [26:0] fourth,
                                              input logic [26:0] fifth);
    logic [26:0] sum_a;
    logic [26:0] carry_a;
    logic [26:0] sum_b;
    logic [26:0] carry_b;
    logic [26:0] sum_c;
    logic [26:0] carry_c;
    sum_a = first ^ second ^ third;
    carry_a = {(first[25:0] & second[25:0]) | (first[25:0] & third[25:0]) |
               (second[25:0] & third[25:0]), 1'b0};
    sum_b = fourth ^ fifth ^ sum_a;
    carry_b = {(fourth[25:0] & fifth[25:0]) | (fourth[25:0] & sum_a[25:0]) |
               (fifth[25:0] & sum_a[25:0]), 1'b0};
    sum_c = sum_b ^ carry_b ^ carry_a;
    carry_c = {(sum_b[25:0] & carry_b[25:0]) | (sum_b[25:0] & carry_a[25:0]) |
               (carry_b[25:0] & carry_a[25:0]), 1'b0};
    tree_sum_27 = sum_c + carry_c;
  endfunction

  // Input stage
  logic signed [11:0] input_real [2];
  logic signed [11:0] input_imag [2];

  // Current and previous tone
  logic               tone_valid;
  logic               tone_pair;
  logic               tone_bank;
  logic [4:0]         tone_user;
  logic signed [11:0] current_real [2];
  logic signed [11:0] current_imag [2];
  logic signed [12:0] current_sum [2];
  logic signed [12:0] input_difference [2];
  logic        [12:1] current_difference [2];
  logic               previous_clk;
  logic signed [11:0] previous_real [2];
  logic signed [12:0] previous_sum [2];
  logic        [12:1] previous_difference [2];

  // Partial products
  logic               partial_valid;
  logic               partial_bank;
  logic [4:0]         partial_user;
  logic signed [18:0] shared_high [2];
  logic signed [17:0] shared_low [2];
  logic signed [18:0] real_high [2];
  logic signed [17:0] real_low [2];
  logic signed [18:0] imag_high [2];
  logic signed [17:0] imag_low [2];
  logic        [26:0] real_terms [2][5];
  logic        [26:0] imag_terms [2][5];
  logic signed [26:0] product_real [2];
  logic signed [26:0] product_imag [2];

  // Rounded products
  logic               rounded_valid;
  logic               rounded_bank;
  logic [4:0]         rounded_user;
  logic signed [18:0] rounded_real [2];
  logic signed [18:0] rounded_imag [2];
  logic signed [19:0] tone_step_real;
  logic signed [19:0] tone_step_imag;
  logic               chained;
  logic               rounded_chained;
  logic [USERS-1:0]   target [2];
  logic [1:0]         rounded_reading;
  logic [USERS-1:0]   rounded_target [2];
  logic        [41:0] step_vectors_real;
  logic        [41:0] step_vectors_imag;
  logic signed [20:0] merged_step_real;
  logic signed [20:0] merged_step_imag;

  // Sums and their update
  logic [27:0]        sum_real [2][USERS];
  logic [27:0]        sum_imag [2][USERS];
  logic [27:0]        bank_real [2];
  logic [27:0]        bank_imag [2];
  logic               update_valid;
  logic               update_bank;
  logic [4:0]         update_user;
  logic signed [19:0] update_tone_real;
  logic signed [19:0] update_tone_imag;
  logic signed [20:0] update_step_real;
  logic signed [20:0] update_step_imag;
  logic [27:0]        update_old_real;
  logic [27:0]        update_old_imag;
  logic [27:0]        updated_real;
  logic [27:0]        updated_imag;

  // Split the samples
  assign input_real[0] = cal_x0[23:12];
  assign input_imag[0] = cal_x0[11:0];
  assign input_real[1] = cal_x1[23:12];
  assign input_imag[1] = cal_x1[11:0];

  // Form the differences
  // Bit 0 of a difference equals bit 0 of the sum, so only the sum holds it.
  assign input_difference[0] = 13'(input_real[0]) - 13'(input_imag[0]);
  assign input_difference[1] = 13'(input_real[1]) - 13'(input_imag[1]);

  // Register the tone with its pre-additions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tone_valid <= 1'b0;
    else
      tone_valid <= cal_valid;
  end

  always_ff @(posedge clk) begin
    tone_pair <= cal_pair;
    tone_bank <= cal_bank;
    tone_user <= cal_user;
    for (int a = 0; a < 2; a++) begin
      current_real[a] <= input_real[a];
      current_imag[a] <= input_imag[a];
      current_sum[a] <= 13'(input_real[a]) + 13'(input_imag[a]);
      current_difference[a] <= input_difference[a][12:1];
    end
  end

  // Keep the tone as the next tone's previous one
  clock_gate previous_gate (
    .clk(clk),
    .enable(tone_valid),
    .test_enable(scan_en),
    .gclk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int a = 0; a < 2; a++) begin
      previous_real[a] <= current_real[a];
      previous_sum[a] <= current_sum[a];
      previous_difference[a] <= current_difference[a];
    end
  end

  // Multiply by the upper seven and lower six bits of each pre-added term
  // x * conj(p) takes three products: shared = pI (xI + xQ), real = shared - xQ (pI - pQ),
  // imaginary = shared - xI (pI + pQ). A product with the lower six bits fits in 18 bits.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      shared_high[a] <= previous_real[a] * $signed(current_sum[a][12:6]);
      shared_low[a] <= previous_real[a] * $signed({1'b0, current_sum[a][5:0]});
      real_high[a] <= current_imag[a] * $signed(previous_difference[a][12:6]);
      real_low[a] <= current_imag[a] * $signed({1'b0, previous_difference[a][5:1], previous_sum[a][0]});
      imag_high[a] <= current_real[a] * $signed(previous_sum[a][12:6]);
      imag_low[a] <= current_real[a] * $signed({1'b0, previous_sum[a][5:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= tone_valid & tone_pair;
  end

  always_ff @(posedge clk) begin
    partial_bank <= tone_bank;
    partial_user <= tone_user;
  end

  // Sum the partial products and round
  // The subtracted products enter complemented, and the ones that complete their negation join
  // the rounding constant (128 + 64 + 1). A carry-save tree takes the five terms to one adder,
  // because synthesis chains the adders of a written sum.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      real_terms[a][0] = 27'(shared_high[a]) << 6;
      real_terms[a][1] = 27'(shared_low[a]);
      real_terms[a][2] = ~(27'(real_high[a]) << 6) & ~27'd63;
      real_terms[a][3] = ~27'(real_low[a]);
      real_terms[a][4] = 27'd193;
      imag_terms[a][0] = real_terms[a][0];
      imag_terms[a][1] = real_terms[a][1];
      imag_terms[a][2] = ~(27'(imag_high[a]) << 6) & ~27'd63;
      imag_terms[a][3] = ~27'(imag_low[a]);
      imag_terms[a][4] = 27'd193;
      product_real[a] = tree_sum_27(real_terms[a][0], real_terms[a][1], real_terms[a][2],
                                    real_terms[a][3], real_terms[a][4]);
      product_imag[a] = tree_sum_27(imag_terms[a][0], imag_terms[a][1], imag_terms[a][2],
                                    imag_terms[a][3], imag_terms[a][4]);
    end
  end

  // Find a step that will still be in flight to the same sum
  assign chained = rounded_valid & (rounded_bank == partial_bank) & (rounded_user == partial_user);

  // Decode the sum to read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int u = 0; u < USERS; u++)
        target[b][u] = partial_valid & (partial_bank == 1'(b)) & (partial_user == 5'(u));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_chained <= 1'b0;
      rounded_reading <= '0;
      for (int b = 0; b < 2; b++)
        rounded_target[b] <= '0;
    end else begin
      rounded_valid <= partial_valid;
      rounded_chained <= partial_valid & chained;
      rounded_reading <= {partial_valid & partial_bank, partial_valid & ~partial_bank};
      for (int b = 0; b < 2; b++)
        rounded_target[b] <= target[b];
    end
  end

  always_ff @(posedge clk) begin
    rounded_bank <= partial_bank;
    rounded_user <= partial_user;
    for (int a = 0; a < 2; a++) begin
      rounded_real[a] <= product_real[a][26:8];
      rounded_imag[a] <= product_imag[a][26:8];
    end
  end

  // Add the antennas
  assign tone_step_real = 20'(rounded_real[0]) + 20'(rounded_real[1]);
  assign tone_step_imag = 20'(rounded_imag[0]) + 20'(rounded_imag[1]);

  // Fold in the step still being written to the same sum
  // The sum read in this stage misses the update of the tone one ahead, so that
  // tone's step is added again here.
  // An explicit carry-save stage leads to one adder, because synthesis shares the antenna sum
  // above and chains a second adder behind it.
  assign step_vectors_real = carry_save_21(21'(rounded_real[0]), 21'(rounded_real[1]),
                                           rounded_chained ? 21'(update_tone_real) : 21'sd0);
  assign step_vectors_imag = carry_save_21(21'(rounded_imag[0]), 21'(rounded_imag[1]),
                                           rounded_chained ? 21'(update_tone_imag) : 21'sd0);
  assign merged_step_real = step_vectors_real[20:0] + step_vectors_real[41:21];
  assign merged_step_imag = step_vectors_imag[20:0] + step_vectors_imag[41:21];

  // Read the sums
  // The update and the fit engine never address the same bank, because the fit
  // of a bank starts only after its last update.
  for (genvar b = 0; b < 2; b++) begin : bank_read
    logic [USERS-1:0] selected;

    for (genvar u = 0; u < USERS; u++) begin : user_select
      assign selected[u] = rounded_reading[b] ? rounded_target[b][u] : (coarse_rd_user == 5'(u));
    end

    always_comb begin
      bank_real[b] = '0;
      bank_imag[b] = '0;
      for (int u = 0; u < USERS; u++) begin
        bank_real[b] = bank_real[b] | ({28{selected[u]}} & sum_real[b][u]);
        bank_imag[b] = bank_imag[b] | ({28{selected[u]}} & sum_imag[b][u]);
      end
    end
  end

  // Register the fit engine's read
  always_ff @(posedge clk) begin
    coarse_rd_i <= bank_real[coarse_rd_bank];
    coarse_rd_q <= bank_imag[coarse_rd_bank];
  end

  // Advance to the update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= rounded_valid;
  end

  always_ff @(posedge clk) begin
    update_bank <= rounded_bank;
    update_user <= rounded_user;
    update_tone_real <= tone_step_real;
    update_tone_imag <= tone_step_imag;
    update_step_real <= merged_step_real;
    update_step_imag <= merged_step_imag;
    update_old_real <= bank_real[rounded_bank];
    update_old_imag <= bank_imag[rounded_bank];
  end

  // Accumulate with 28-bit wrap
  // Prefix adders keep the carry short, because the sum still has to reach all 36 user sums.
  prefix_adder #(.WIDTH(28)) update_adder_real (
    .first    (update_old_real),
    .second   (28'(update_step_real)),
    .carry_in (1'b0),
    .carry    (),
    .sum      (updated_real)
  );

  prefix_adder #(.WIDTH(28)) update_adder_imag (
    .first    (update_old_imag),
    .second   (28'(update_step_imag)),
    .carry_in (1'b0),
    .carry    (),
    .sum      (updated_imag)
  );

  // Write one sum, or clear a bank at bind
  for (genvar b = 0; b < 2; b++) begin : bank_sums
    logic        clear;
    logic [27:0] write_real;
    logic [27:0] write_imag;

    assign clear = bind_valid & (bind_bank == 1'(b));
    assign write_real = clear ? 28'd0 : updated_real;
    assign write_imag = clear ? 28'd0 : updated_imag;

    for (genvar u = 0; u < USERS; u++) begin : user_sum
      logic        sum_clk;
      logic [27:0] total_real;
      logic [27:0] total_imag;

      clock_gate sum_gate (
        .clk(clk),
        .enable(clear | (update_valid & (update_bank == 1'(b)) & (update_user == 5'(u)))),
        .test_enable(scan_en),
        .gclk(sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        total_real <= write_real;
        total_imag <= write_imag;
      end

      assign sum_real[b][u] = total_real;
      assign sum_imag[b][u] = total_imag;
    end
  end

endmodule
