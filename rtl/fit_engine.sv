// Fit engine

module fit_engine #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rx_done,
  input  logic               rx_done_bank,
  input  logic         [4:0] rx_done_users,
  input  logic       [575:0] fit_alloc,
  input  logic         [4:0] fit_num_users,
  input  logic         [3:0] fit_resp_number,
  output logic               fit_bank,
  output logic               fit_active,
  output logic               coarse_rd_bank,
  output logic         [4:0] coarse_rd_user,
  input  logic signed [27:0] coarse_rd_i,
  input  logic signed [27:0] coarse_rd_q,
  output logic               buf_rd_req,
  output logic               buf_rd_bank,
  output logic         [7:0] buf_rd_addr,
  input  logic       [191:0] buf_rd_data,
  input  logic               stream_en,
  input  logic         [2:0] fifo_count,
  output logic               result_valid,
  output logic               result_bank,
  output logic         [4:0] result_user,
  output logic        [63:0] result_data,
  output logic               fit_done,
  output logic               fit_done_bank
);

  logic               [LANES-1:0] frame_slot;
  logic               [LANES-1:0] segment_load;
  logic               [LANES-1:0] issue_window;
  logic                     [7:0] segment_word;
  logic                    [15:0] segment_phase;
  logic signed              [9:0] segment_tone;
  logic                           segment_odd;
  logic                    [15:0] ramp;
  logic                    [15:0] cfo_phase;
  logic                           dc_gap;
  logic               [LANES-1:0] lane_request;
  logic               [LANES-1:0] [7:0] lane_address;
  logic               [LANES-1:0] lane_done;
  logic   [LANES-1:0] [3:0] [27:0] lane_sums;

  logic                           combine_start;
  logic                     [5:0] segment_count;
  logic                           combine_done;
  logic signed             [39:0] cfo_sum_i;
  logic signed             [39:0] cfo_sum_q;
  logic signed             [39:0] timing_sum_i;
  logic signed             [39:0] timing_sum_q;

  logic                           cordic_start;
  logic                     [1:0] cordic_source;
  logic signed             [39:0] cordic_i;
  logic signed             [39:0] cordic_q;
  logic                           cordic_done;
  logic                    [15:0] cordic_angle;
  logic                    [15:0] cordic_magnitude;
  logic                     [4:0] cordic_exponent;

  // Schedule users, passes and segments
  fit_scheduler #(
    .LANES (LANES)
  ) scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_done          (rx_done),
    .rx_done_bank     (rx_done_bank),
    .rx_done_users    (rx_done_users),
    .fit_alloc        (fit_alloc),
    .fit_num_users    (fit_num_users),
    .fit_resp_number  (fit_resp_number),
    .fit_bank         (fit_bank),
    .fit_active       (fit_active),
    .fit_done         (fit_done),
    .fit_done_bank    (fit_done_bank),
    .coarse_rd_user   (coarse_rd_user),
    .stream_en        (stream_en),
    .fifo_count       (fifo_count),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .result_user      (result_user),
    .result_data      (result_data),
    .frame_slot       (frame_slot),
    .segment_load     (segment_load),
    .issue_window     (issue_window),
    .segment_word     (segment_word),
    .segment_phase    (segment_phase),
    .segment_tone     (segment_tone),
    .segment_odd      (segment_odd),
    .ramp             (ramp),
    .cfo_phase        (cfo_phase),
    .dc_gap           (dc_gap),
    .combine_start    (combine_start),
    .segment_count    (segment_count),
    .combine_done     (combine_done),
    .cordic_start     (cordic_start),
    .cordic_source    (cordic_source),
    .cordic_done      (cordic_done),
    .cordic_angle     (cordic_angle),
    .cordic_magnitude (cordic_magnitude),
    .cordic_exponent  (cordic_exponent)
  );

  assign coarse_rd_bank = fit_bank;
  assign buf_rd_bank = fit_bank;

  // Derotate in the lanes
  for (genvar k = 0; k < LANES; k++) begin : lanes
    logic        [7:0] sine_index0;
    logic        [7:0] sine_index1;
    logic signed  [9:0] cos0;
    logic signed [10:0] negative_sum0;
    logic signed [10:0] difference0;
    logic signed  [9:0] cos1;
    logic signed [10:0] negative_sum1;
    logic signed [10:0] difference1;

    sine_table symbol0_table (
      .index              (sine_index0),
      .cos_value          (cos0),
      .sin_value          (),
      .negative_sum_value (negative_sum0),
      .difference_value   (difference0)
    );

    sine_table symbol1_table (
      .index              (sine_index1),
      .cos_value          (cos1),
      .sin_value          (),
      .negative_sum_value (negative_sum1),
      .difference_value   (difference1)
    );

    fit_lane lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .frame_slot    (frame_slot[k]),
      .segment_load  (segment_load[k]),
      .issue_window  (issue_window[k]),
      .segment_word  (segment_word),
      .segment_phase (segment_phase),
      .segment_tone  (segment_tone),
      .segment_odd   (segment_odd),
      .ramp          (ramp),
      .cfo_phase     (cfo_phase),
      .dc_gap        (dc_gap),
      .read_request  (lane_request[k]),
      .read_address  (lane_address[k]),
      .read_data     (buf_rd_data),
      .sine_index0   (sine_index0),
      .sine_index1   (sine_index1),
      .cos0          (cos0),
      .negative_sum0 (negative_sum0),
      .difference0   (difference0),
      .cos1          (cos1),
      .negative_sum1 (negative_sum1),
      .difference1   (difference1),
      .segment_done  (lane_done[k]),
      .segment_sums  (lane_sums[k])
    );
  end

  // Merge the slotted read requests
  // Each lane reads only in its own slot, so at most one request is set in a cycle.
  always_comb begin
    buf_rd_req = 1'b0;
    buf_rd_addr = '0;
    for (int k = 0; k < LANES; k++) begin
      buf_rd_req = buf_rd_req | lane_request[k];
      buf_rd_addr = buf_rd_addr | ({8{lane_request[k]}} & lane_address[k]);
    end
  end

  // Combine the segment sums
  fit_combiner #(
    .LANES (LANES)
  ) combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (combine_start),
    .segment_count (segment_count),
    .lane_done     (lane_done),
    .lane_sums     (lane_sums),
    .pass_done     (combine_done),
    .cfo_sum_i     (cfo_sum_i),
    .cfo_sum_q     (cfo_sum_q),
    .timing_sum_i  (timing_sum_i),
    .timing_sum_q  (timing_sum_q)
  );

  // Select the CORDIC input
  always_comb begin
    case (cordic_source)
      2'd0: begin
        cordic_i = 40'(coarse_rd_i);
        cordic_q = 40'(coarse_rd_q);
      end
      2'd1: begin
        cordic_i = timing_sum_i;
        cordic_q = timing_sum_q;
      end
      default: begin
        cordic_i = cfo_sum_i;
        cordic_q = cfo_sum_q;
      end
    endcase
  end

  cordic angle_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .vector_i  (cordic_i),
    .vector_q  (cordic_q),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude),
    .exponent  (cordic_exponent)
  );

endmodule
