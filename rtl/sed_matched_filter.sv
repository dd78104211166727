// Matched filter

module sed_matched_filter
  import sed_pkg::*;
#(
  parameter int TAPS = 7
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [95:0]  sample_data,
  input  logic [19:0]  sample_angle,
  input  logic         sample_strobe,
  input  settings_t    column_settings,
  output logic [127:0] filtered_data,
  output logic [19:0]  filtered_angle,
  output logic         filtered_strobe
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int GROUPS = HALF / 2 + 1;
  localparam int PAIR_W = SAMPLE_W + 1;
  localparam int TRIPLE_W = SAMPLE_W + 3;
  localparam int COEFFICIENT_W = 6;
  localparam int ROUND_W = 15;
  localparam int GROUP_W = $clog2(2 * 63 * 8190 + 2 ** 14 + 1);
  localparam int RAW_W = $clog2(63 * 4095 * TAPS + 2 ** 14 + 1);
  localparam logic [29:0] COEFFICIENT_RESET = 30'h0229EDFF;
  localparam logic [3:0] SHIFT_RESET = 4'd8;

  logic [ANGLE_W-1:0]       centre_angle [HALF];
  logic                     centre_strobe [HALF];
  logic [ANGLE_W-1:0]       pair_angle;
  logic                     pair_strobe;
  logic [ANGLE_W-1:0]       sum_angle;
  logic                     sum_strobe;
  logic [3:0]               shift;
  logic                     shift_clk;
  logic [ROUND_W-1:0]       round;
  logic                     round_clk;

  // delay angle and strobe to the centre column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < HALF; i++) begin
        centre_angle[i] <= '0;
        centre_strobe[i] <= 1'b0;
      end
    end else begin
      centre_angle[0] <= sample_angle;
      centre_strobe[0] <= sample_strobe;
      for (int i = 1; i < HALF; i++) begin
        centre_angle[i] <= centre_angle[i-1];
        centre_strobe[i] <= centre_strobe[i-1];
      end
    end
  end

  // carry angle and strobe along the arithmetic stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_angle <= '0;
      pair_strobe <= 1'b0;
      sum_angle <= '0;
      sum_strobe <= 1'b0;
      filtered_angle <= '0;
      filtered_strobe <= 1'b0;
    end else begin
      pair_angle <= centre_angle[HALF-1];
      pair_strobe <= centre_strobe[HALF-1];
      sum_angle <= pair_angle;
      sum_strobe <= pair_strobe;
      filtered_angle <= sum_angle;
      filtered_strobe <= sum_strobe;
    end
  end

  // Take the rounding constant when the strobe column is the centre. One register serves every
  // lane, since each of its bits feeds a single adder input in a lane.
  sed_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (centre_strobe[HALF-1]),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk or negedge reset_n) begin
    if (!reset_n) begin
      round <= ROUND_W'((16'd1 << SHIFT_RESET) >> 1);
    end else begin
      round <= ROUND_W'((16'd1 << column_settings.filter_shift) >> 1);
    end
  end

  // take the shift one stage later, with the strobe column's sums
  sed_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (pair_strobe),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      shift <= SHIFT_RESET;
    end else begin
      shift <= column_settings.filter_shift;
    end
  end

  // Weigh a pair by a coefficient in base-4 digits, each of which picks a multiple of the pair
  function automatic logic [GROUP_W-1:0] weigh(logic [PAIR_W-1:0] single, logic [TRIPLE_W-1:0] triple,
                                               logic [COEFFICIENT_W-1:0] weight);
    logic [GROUP_W-1:0] product;
    product = '0;
    for (int d = 0; d < COEFFICIENT_W / 2; d++) begin
      logic [GROUP_W-1:0] row;
      case (weight[2*d +: 2])
        2'd1: row = GROUP_W'(single);
        2'd2: row = GROUP_W'(single) << 1;
        2'd3: row = GROUP_W'(triple);
        default: row = '0;
      endcase
      product = product + (row << (2 * d));
    end
    return product;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SAMPLE_W-1:0] history [2*HALF];
    logic [SAMPLE_W-1:0] newest;
    logic [PAIR_W-1:0]   pair [HALF+1];
    logic [TRIPLE_W-1:0] pair_triple [HALF+1];
    logic [TRIPLE_W-1:0] oldest_triple;
    logic [GROUP_W-1:0]  group_next [GROUPS];
    logic [GROUP_W-1:0]  group_sum [GROUPS];
    logic [RAW_W-1:0]    raw;
    logic [RAW_W-1:0]    scaled;

    assign newest = sample_data[SAMPLE_W*lane +: SAMPLE_W];

    // Take the coefficients in each lane when the strobe column is the centre. Each lane keeps
    // its own registers behind its own gate, because one shared set fans out across the whole
    // filter and arrives late at the far lanes.
    logic [COEFFICIENT_W-1:0] coefficient [HALF+1];
    logic                     coefficient_clk;

    sed_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (centre_strobe[HALF-1]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    for (genvar j = 0; j <= HALF; j++) begin : g_coefficient
      always_ff @(posedge coefficient_clk or negedge reset_n) begin
        if (!reset_n) begin
          coefficient[j] <= COEFFICIENT_RESET[COEFFICIENT_W*j +: COEFFICIENT_W];
        end else begin
          coefficient[j] <= column_settings.coefficients[COEFFICIENT_W*j +: COEFFICIENT_W];
        end
      end
    end

    // shift the column history, oldest column last
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int i = 0; i < 2 * HALF; i++) begin
          history[i] <= '0;
        end
      end else begin
        history[0] <= newest;
        for (int i = 1; i < 2 * HALF; i++) begin
          history[i] <= history[i-1];
        end
      end
    end

    // Triple the oldest column apart from the newest, so that the newest pair needs only one more
    // adder row for its triple
    assign oldest_triple = TRIPLE_W'(history[2*HALF-1]) + (TRIPLE_W'(history[2*HALF-1]) << 1);

    // add the symmetric pairs around the centre column, and their triples
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int j = 0; j <= HALF; j++) begin
          pair[j] <= '0;
          pair_triple[j] <= '0;
        end
      end else begin
        pair[0] <= PAIR_W'(history[HALF-1]);
        pair_triple[0] <= TRIPLE_W'(history[HALF-1]) + (TRIPLE_W'(history[HALF-1]) << 1);
        pair[HALF] <= PAIR_W'(newest) + PAIR_W'(history[2*HALF-1]);
        pair_triple[HALF] <= (TRIPLE_W'(newest) + (TRIPLE_W'(newest) << 1)) + oldest_triple;
        for (int j = 1; j < HALF; j++) begin
          logic [TRIPLE_W-1:0] sum;
          sum = TRIPLE_W'(history[HALF-1-j]) + TRIPLE_W'(history[HALF-1+j]);
          pair[j] <= PAIR_W'(sum);
          pair_triple[j] <= sum + (sum << 1);
        end
      end
    end

    // Weight the pairs and sum them two by two, so that no stage holds both the
    // multiplier trees and the full carry chain. The last group takes the rounding.
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_next[g] = (g == GROUPS - 1) ? GROUP_W'(round) : '0;
      end
      for (int j = 0; j <= HALF; j++) begin
        group_next[j/2] = group_next[j/2] + weigh(pair[j], pair_triple[j], coefficient[j]);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_sum[g] <= '0;
        end
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          group_sum[g] <= group_next[g];
        end
      end
    end

    // add the groups and scale
    always_comb begin
      raw = '0;
      for (int g = 0; g < GROUPS; g++) begin
        raw = raw + RAW_W'(group_sum[g]);
      end
    end

    assign scaled = raw >> shift;

    // saturate to 16 bits
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        filtered_data[AMPLITUDE_W*lane +: AMPLITUDE_W] <= '0;
      end else if (scaled[RAW_W-1:AMPLITUDE_W] != '0) begin
        filtered_data[AMPLITUDE_W*lane +: AMPLITUDE_W] <= '1;
      end else begin
        filtered_data[AMPLITUDE_W*lane +: AMPLITUDE_W] <= scaled[AMPLITUDE_W-1:0];
      end
    end
  end

endmodule
