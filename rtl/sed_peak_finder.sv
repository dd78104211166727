// Peak finder

module sed_peak_finder
  import sed_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [127:0] filtered_data,
  input  logic [19:0]  filtered_angle,
  input  logic         filtered_strobe,
  input  settings_t    column_settings,
  output logic [7:0]   peak_mask,
  output logic [127:0] peak_data,
  output logic [19:0]  peak_angle,
  output logic         peak_strobe
);

  localparam logic [AMPLITUDE_W-1:0] THRESHOLD_RESET = 16'h0400;

  logic [AMPLITUDE_W-1:0] next [LANES];
  logic [AMPLITUDE_W-1:0] current [LANES];
  logic [ANGLE_W-1:0]     current_angle;
  logic                   current_strobe;
  logic [AMPLITUDE_W-1:0] threshold;
  logic                   threshold_clk;
  logic [LANES-2:0]       rises;
  logic [LANES-1:0]       is_peak;

  // Each comparison of the next column with the current one is made once. Its
  // complement is the test of a current lane against a later neighbour, and one
  // cycle later its registered value is the strict test against an earlier one.
  logic next_above [LANES][3];
  logic beats_previous [LANES][3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_next
    assign next[lane] = filtered_data[AMPLITUDE_W*lane +: AMPLITUDE_W];
  end

  // hold the column under decision
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        current[lane] <= '0;
      end
      current_angle <= '0;
      current_strobe <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        current[lane] <= next[lane];
      end
      current_angle <= filtered_angle;
      current_strobe <= filtered_strobe;
    end
  end

  // take the threshold as the strobe column enters
  sed_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (filtered_strobe),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= column_settings.threshold;
    end
  end

  // compare across columns, neighbour lane is lane + offset - 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_across
    for (genvar offset = 0; offset < 3; offset++) begin : g_offset
      if (lane + offset >= 1 && lane + offset <= LANES) begin : g_inside
        assign next_above[lane][offset] = next[lane] > current[lane+offset-1];

        always_ff @(posedge clk or negedge reset_n) begin
          if (!reset_n) begin
            beats_previous[lane][offset] <= 1'b0;
          end else begin
            beats_previous[lane][offset] <= next_above[lane][offset];
          end
        end
      end else begin : g_edge
        assign next_above[lane][offset] = 1'b0;
        assign beats_previous[lane][offset] = 1'b1;
      end
    end
  end

  // compare neighbours within the current column
  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_within
    assign rises[lane] = current[lane+1] > current[lane];
  end

  // apply the peak rule per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rule
    logic above_threshold;
    logic above_lower;
    logic not_below_upper;
    logic beats_earlier;
    logic holds_later;

    assign above_threshold = current[lane] > threshold;
    assign beats_earlier = beats_previous[lane][0] & beats_previous[lane][1] & beats_previous[lane][2];

    if (lane == 0) begin : g_first
      assign above_lower = 1'b1;
      assign not_below_upper = ~rises[lane];
      assign holds_later = ~next_above[lane][1] & ~next_above[lane+1][0];
    end else if (lane == LANES - 1) begin : g_last
      assign above_lower = rises[lane-1];
      assign not_below_upper = 1'b1;
      assign holds_later = ~next_above[lane-1][2] & ~next_above[lane][1];
    end else begin : g_middle
      assign above_lower = rises[lane-1];
      assign not_below_upper = ~rises[lane];
      assign holds_later = ~next_above[lane-1][2] & ~next_above[lane][1] & ~next_above[lane+1][0];
    end

    assign is_peak[lane] = above_threshold & above_lower & not_below_upper & beats_earlier & holds_later;
  end

  // register the decision with the column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      peak_mask <= '0;
      peak_data <= '0;
      peak_angle <= '0;
      peak_strobe <= 1'b0;
    end else begin
      peak_mask <= is_peak;
      for (int lane = 0; lane < LANES; lane++) begin
        peak_data[AMPLITUDE_W*lane +: AMPLITUDE_W] <= current[lane];
      end
      peak_angle <= current_angle;
      peak_strobe <= current_strobe;
    end
  end

endmodule
