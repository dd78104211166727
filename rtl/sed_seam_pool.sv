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
  input  record_t            allocate_record,
  input  logic [3:0][2:0]    allocate_lane,
  input  logic [3:0][15:0]   allocate_amplitude,
  output logic [3:0]         allocated,

  // updates from the reduction
  input  logic [7:0]         pending,
  input  logic [7:0]         update_enable,
  input  record_t [7:0]      update_record,

  // closes at the drain
  input  logic [1:0]         close_grant,
  output logic [1:0]         closing_valid,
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
      entry_usable[e] = (state[e] == PREVIOUS) | ((state[e] == OLD) & (matched[e] | pending[e]));
    end
  end

  assign entry_matched = matched;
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

  // Give the n-th free entry the n-th request, selecting by the registered free ranks
  logic [3:0]      requested;
  logic [3:0][1:0] rank_slot;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      requested[r] = 1'b0;
      rank_slot[r] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (allocate[s] & (request_rank[s] == 3'(r))) begin
          requested[r] = 1'b1;
          rank_slot[r] = 2'(s);
        end
      end
    end
    for (int e = 0; e < 8; e++) begin
      logic [3:0] rank;
      rank = free_rank[e];
      take[e] = free[e] & ~rank[3] & ~rank[2] & requested[rank[1:0]];
      take_slot[e] = rank_slot[rank[1:0]];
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

  // Hold the records
  for (genvar e = 0; e < 8; e++) begin : g_entry
    record_t new_record;
    record_t record_d;

    always_comb begin
      new_record = allocate_record;
      new_record.lane = allocate_lane[take_slot[e]];
      new_record.peak = allocate_amplitude[take_slot[e]];
      new_record.sum = {4'd0, allocate_amplitude[take_slot[e]]};
    end

    assign record_d = take[e] ? new_record : update_record[e];

    sed_ring_register #(.WIDTH(64)) u_record (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (take[e] | update_enable[e]),
      .d       (record_d),
      .q       (entry_record[e])
    );

    // Match an entry that passes into the next revolution on its latest lane
    logic [2:0] latest_lane;
    logic [2:0] lane_d;
    logic [2:0] lane_q;

    assign latest_lane = update_enable[e] ? update_record[e].lane : entry_record[e].lane;
    assign lane_d = take[e] ? new_record.lane : latest_lane;
    assign entry_match_lane[e] = (state[e] == OLD) ? latest_lane : lane_q;

    sed_ring_register #(.WIDTH(3)) u_lane (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (take[e] | (state[e] == OLD)),
      .d       (lane_d),
      .q       (lane_q)
    );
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
              if (update_enable[e]) begin
                matched[e] <= 1'b1;
              end
            end
            OLD: begin
              matched[e] <= 1'b0;
              if (matched[e] | pending[e]) begin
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
  for (genvar e = 0; e < 8; e++) begin : g_ahead
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        ahead[e] <= '0;
      end else begin
        for (int j = 0; j < 8; j++) begin
          if (e == j) begin
            ahead[e][j] <= 1'b0;
          end else if (take[e] & take[j]) begin
            ahead[e][j] <= take_slot[e] < take_slot[j];
          end else if (take[e]) begin
            ahead[e][j] <= allocate_record.angle < entry_record[j].angle;
          end else if (take[j]) begin
            ahead[e][j] <= ~(allocate_record.angle < entry_record[e].angle);
          end
        end
      end
    end
  end

endmodule
