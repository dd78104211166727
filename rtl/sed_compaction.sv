// Peak compaction

module sed_compaction
  import sed_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic [7:0]   peak_mask,
  input  logic [127:0] peak_data,
  input  logic [19:0]  peak_angle,
  input  logic         peak_strobe,
  output logic [3:0]   candidate_valid,
  output logic [11:0]  candidate_lane,
  output logic [63:0]  candidate_amplitude,
  output logic [19:0]  candidate_angle,
  output logic         candidate_strobe
);

  logic [2:0]             below [LANES];
  logic [SLOTS-1:0]       slot_valid;
  logic [2:0]             slot_lane [SLOTS];
  logic [AMPLITUDE_W-1:0] slot_amplitude [SLOTS];

  // count the peaks below each lane
  always_comb begin
    below[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] + 3'(peak_mask[lane-1]);
    end
  end

  // Peaks never sit in adjacent lanes, so slot s can only hold lane 2s or above.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_lane[slot] = '0;
      slot_amplitude[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= 2 * slot && peak_mask[lane] && below[lane] == 3'(slot)) begin
          slot_valid[slot] = 1'b1;
          slot_lane[slot] = slot_lane[slot] | 3'(lane);
          slot_amplitude[slot] = slot_amplitude[slot] | peak_data[AMPLITUDE_W*lane +: AMPLITUDE_W];
        end
      end
    end
  end

  // register the slots with the column
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate_valid <= '0;
      candidate_lane <= '0;
      candidate_amplitude <= '0;
      candidate_angle <= '0;
      candidate_strobe <= 1'b0;
    end else begin
      candidate_valid <= slot_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        candidate_lane[3*slot +: 3] <= slot_lane[slot];
        candidate_amplitude[AMPLITUDE_W*slot +: AMPLITUDE_W] <= slot_amplitude[slot];
      end
      candidate_angle <= peak_angle;
      candidate_strobe <= peak_strobe;
    end
  end

endmodule
