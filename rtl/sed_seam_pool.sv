// Seam entries of one end of the revolution

module sed_seam_pool
  import sed_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // revolution change
  input  logic               swap,

  // new seam records of one column, in slot order
  input  logic [3:0]         allocate,
  input  logic [ANGLE_W-1:0] allocate_angle,
  output logic [3:0]         allocated,
  output logic [7:0]         entry_free,

  // the same column one cycle later, which fills the entries taken for it
  input  logic [ANGLE_W-1:0] fill_angle,
  input  logic [3:0][2:0]    fill_lane,
  input  logic [3:0][15:0]   fill_amplitude,

  // updates reduced in this cycle, and the registered ones that land at this edge
  input  logic [7:0]         pending,
  input  logic [7:0][2:0]    pending_lane,
  input  logic [7:0]         update_enable,
  input  record_t [7:0]      update_record,

  // closes at the drain
  input  logic [1:0]         close_grant,
  output logic [1:0]         closing_valid,
  output logic [1:0]         closing_next,
  output record_t [1:0]      closing_record,

  // entries seen by the match
  output record_t [7:0]      entry_record,
  output logic [7:0][2:0]    entry_match_lane,
  output logic [7:0]         entry_usable,
  output logic [7:0]         entry_matched,
  output logic [7:0][7:0]    ahead,
  output logic               busy
);

  typedef enum logic [2:0] {
    FREE,
    NEXT,
    PREVIOUS,
    OLD,
    CLOSING
  } seam_state_t;

  seam_state_t [7:0] state;
  logic [7:0]        matched;
  logic [7:0]        free;
  logic [7:0]        closing;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      free[e] = state[e] == FREE;
      closing[e] = state[e] == CLOSING;
      entry_usable[e] = (state[e] == PREVIOUS) | ((state[e] == OLD) & (matched[e] | update_enable[e] | pending[e]));
    end
  end

  assign entry_matched = matched;
  assign entry_free = free;
  always_comb begin
    busy = 1'b0;
    for (int e = 0; e < 8; e++) begin
      busy = busy | (state[e] == OLD);
    end
  end

  // Rank the requests and the free entries
  logic [3:0][2:0] request_rank;
  logic [7:0][3:0] free_rank;
  logic [3:0]      free_total;
  logic [7:0]      take;
  logic [7:0][1:0] take_slot;

  always_comb begin
    logic [2:0] requests;
    logic [3:0] frees;
    requests = 3'd0;
    for (int s = 0; s < 4; s++) begin
      request_rank[s] = requests;
      requests = requests + 3'(allocate[s]);
    end
    frees = 4'd0;
    for (int e = 0; e < 8; e++) begin
      free_rank[e] = frees;
      frees = frees + 4'(free[e]);
    end
    free_total = frees;
    for (int s = 0; s < 4; s++) begin
      allocated[s] = allocate[s] & ({1'b0, request_rank[s]} < free_total);
    end
  end

  // Give the n-th free entry the n-th request
  logic [7:0][3:0] pick;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [3:0] rank;
      logic [3:0] serves;
      logic [3:0] picked;
      rank = free_rank[e];
      for (int r = 0; r < 4; r++) begin
        serves[r] = free[e] & (rank == 4'(r));
      end
      picked[0] = allocate[0] & serves[0];
      picked[1] = allocate[1] & (allocate[0] ? serves[1] : serves[0]);
      case ({allocate[1], allocate[0]})
        2'b00: picked[2] = allocate[2] & serves[0];
        2'b11: picked[2] = allocate[2] & serves[2];
        default: picked[2] = allocate[2] & serves[1];
      endcase
      case (3'(allocate[0]) + 3'(allocate[1]) + 3'(allocate[2]))
        3'd0: picked[3] = allocate[3] & serves[0];
        3'd1: picked[3] = allocate[3] & serves[1];
        3'd2: picked[3] = allocate[3] & serves[2];
        default: picked[3] = allocate[3] & serves[3];
      endcase
      pick[e] = picked;
      take[e] = |picked;
      take_slot[e] = {picked[3] | picked[2], picked[3] | picked[1]};
    end
  end

  // Pick the two lowest closing entries with one-hot selects
  logic [1:0][7:0] close_select;

  always_comb begin
    logic [7:0] later;
    later = closing;
    for (int k = 0; k < 2; k++) begin
      logic [7:0] lowest;
      record_t    chosen;
      lowest = later & ~(later - 8'd1);
      close_select[k] = lowest;
      later = later & ~lowest;
      closing_valid[k] = |lowest;
      chosen = '0;
      for (int e = 0; e < 8; e++) begin
        chosen = chosen | (entry_record[e] & {64{lowest[e]}});
      end
      chosen.closed = 1'b1;
      closing_record[k] = chosen;
    end
  end

  // Fill a taken entry one cycle later from the registered slot, which keeps the request
  // ranking off the record multiplexers. The angle is passed around the register for that
  // cycle, since the next column may already match the entry.
  logic [7:0]      filling_q;
  logic [7:0][1:0] fill_slot_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      filling_q <= '0;
      fill_slot_q <= '0;
    end else begin
      filling_q <= take;
      fill_slot_q <= take_slot;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    record_t new_record;
    record_t record_d;
    record_t stored;

    always_comb begin
      new_record = '0;
      new_record.count = 4'd1;
      new_record.angle = fill_angle;
      new_record.lane = fill_lane[fill_slot_q[e]];
      new_record.peak = fill_amplitude[fill_slot_q[e]];
      new_record.sum = {4'd0, fill_amplitude[fill_slot_q[e]]};
    end

    // Clear the closed flag, which an entry never holds before it leaves the pool
    always_comb begin
      record_d = filling_q[e] ? new_record : update_record[e];
      record_d.closed = 1'b0;
    end

    sed_ring_register #(.WIDTH(64)) u_record (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (filling_q[e] | update_enable[e]),
      .d       (record_d),
      .q       (stored)
    );

    always_comb begin
      entry_record[e] = stored;
      if (filling_q[e]) begin
        entry_record[e].angle = fill_angle;
      end
    end

    // Match an entry that passes into the next revolution on its latest lane
    logic [2:0] latest_lane;
    logic [2:0] lane_d;
    logic [2:0] lane_q;

    // Take the lane of an update still in the reduction, so that the first column of the
    // next revolution matches on the lane left by the last column of this one
    always_comb begin
      if (pending[e]) begin
        latest_lane = pending_lane[e];
      end else if (update_enable[e]) begin
        latest_lane = update_record[e].lane;
      end else begin
        latest_lane = entry_record[e].lane;
      end
    end

    assign lane_d = filling_q[e] ? new_record.lane : latest_lane;

    always_comb begin
      if (state[e] == OLD) begin
        entry_match_lane[e] = latest_lane;
      end else if (filling_q[e]) begin
        entry_match_lane[e] = new_record.lane;
      end else begin
        entry_match_lane[e] = lane_q;
      end
    end

    sed_ring_register #(.WIDTH(3)) u_lane (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (filling_q[e] | (state[e] == OLD)),
      .d       (lane_d),
      .q       (lane_q)
    );
  end

  // Mark the cycle after an entry leaves OLD, when the last update of the finished
  // revolution lands and must still count against that revolution
  logic old_q;
  logic settle_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      old_q <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      old_q <= swap;
      settle_q <= old_q;
    end
  end

  // Count the entries that will be closing at the next edge, up to two
  logic [3:0] closing_total;

  always_comb begin
    closing_total = 4'd0;
    for (int e = 0; e < 8; e++) begin
      logic granted;
      granted = (close_grant[0] & close_select[0][e]) | (close_grant[1] & close_select[1][e]);
      closing_total = closing_total + 4'(((state[e] == OLD) & ~(matched[e] | update_enable[e] | pending[e]))
                                       | ((state[e] == CLOSING) & ~granted));
    end
    closing_next = (closing_total >= 4'd2) ? 2'd2 : closing_total[1:0];
  end

  // Move the entries between revolutions
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= {8{FREE}};
      matched <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (take[e]) begin
          state[e] <= swap ? PREVIOUS : NEXT;
          matched[e] <= 1'b0;
        end else begin
          case (state[e])
            NEXT: begin
              if (swap) begin
                state[e] <= PREVIOUS;
              end
            end
            PREVIOUS: begin
              if (swap) begin
                state[e] <= OLD;
              end
              if (settle_q) begin
                matched[e] <= 1'b0;
              end else if (update_enable[e]) begin
                matched[e] <= 1'b1;
              end
            end
            OLD: begin
              if (update_enable[e]) begin
                matched[e] <= 1'b1;
              end
              if (matched[e] | update_enable[e] | pending[e]) begin
                state[e] <= PREVIOUS;
              end else begin
                state[e] <= CLOSING;
              end
            end
            CLOSING: begin
              if ((close_grant[0] & close_select[0][e]) | (close_grant[1] & close_select[1][e])) begin
                state[e] <= FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Order the entries by angle, then by age
  // Only the pairs with the lower entry first are stored. Both bits of a pair always load
  // together with opposite values, and a pair is read only once both entries are taken.
  for (genvar e = 0; e < 8; e++) begin : g_ahead
    for (genvar j = 0; j < 8; j++) begin : g_pair
      if (e < j) begin : g_stored
        logic leads;

        always_ff @(posedge clk or negedge reset_n) begin
          if (!reset_n) begin
            leads <= 1'b0;
          end else if (take[e] & take[j]) begin
            leads <= take_slot[e] < take_slot[j];
          end else if (take[e]) begin
            leads <= allocate_angle < entry_record[j].angle;
          end else if (take[j]) begin
            leads <= ~(allocate_angle < entry_record[e].angle);
          end
        end

        assign ahead[e][j] = leads;
      end else if (e == j) begin : g_self
        assign ahead[e][j] = 1'b0;
      end else begin : g_mirror
        assign ahead[e][j] = ~ahead[j][e];
      end
    end
  end

endmodule
