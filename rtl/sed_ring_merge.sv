// Ring merge

module sed_ring_merge
  import sed_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // candidates of one column
  input  logic [3:0]  candidate_valid,
  input  logic [11:0] candidate_lane,
  input  logic [63:0] candidate_amplitude,
  input  logic [19:0] candidate_angle,
  input  logic        candidate_strobe,
  input  settings_t   column_settings,

  // closes to the event path
  output logic [1:0]  close_valid,
  output record_t     close_record_0,
  output record_t     close_record_1,
  input  logic        close_ready,
  output logic [1:0]  close_dropped,

  // loss counters
  output logic [15:0] candidate_lost,
  output logic [15:0] window_lost,
  output logic [15:0] seam_lost,
  output logic [15:0] ring_lost,
  output logic [15:0] strobe_ignored
);

  // Accept a strobe unless a drain still runs
  logic               started_q;
  logic               active_q;
  logic               draining_q;
  logic [ANGLE_W-1:0] tolerance_q;
  logic               swap;
  logic               first_swap;
  logic               strobe_ignore;
  logic               drain_done;
  logic [ANGLE_W-1:0] tolerance_next;

  assign swap = candidate_strobe & (~started_q | ~draining_q);
  assign first_swap = swap & ~started_q;
  assign strobe_ignore = candidate_strobe & started_q & draining_q;
  assign tolerance_next = swap ? column_settings.tolerance : tolerance_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started_q <= 1'b0;
      active_q <= 1'b0;
      draining_q <= 1'b0;
      tolerance_q <= '0;
    end else begin
      tolerance_q <= tolerance_next;
      if (first_swap) begin
        started_q <= 1'b1;
      end else if (swap) begin
        active_q <= ~active_q;
        draining_q <= 1'b1;
      end else if (drain_done) begin
        draining_q <= 1'b0;
      end
    end
  end

  logic       draining_bank;
  logic       active_next;
  logic [1:0] bank_active;
  logic [1:0] bank_draining;
  logic [1:0] become_active;
  logic [1:0] become_draining;

  assign draining_bank = ~active_q;
  assign active_next = (swap & ~first_swap) ? ~active_q : active_q;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      become_active[e] = swap & (first_swap ? (e == 0) : (active_q != 1'(e)));
      become_draining[e] = swap & ~first_swap & (active_q == 1'(e));
    end
  end

  // Keep the bank roles in their own flip-flops, because they fan out to most of each bank.
  // Each bank also keeps its own copy of the drain role beside its loads.
  logic [1:0] draining_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (swap & ~first_swap) begin
        draining_next[e] = become_draining[e];
      end else if (drain_done) begin
        draining_next[e] = 1'b0;
      end else begin
        draining_next[e] = bank_draining[e];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_active <= '0;
      bank_draining <= '0;
    end else begin
      bank_draining <= draining_next;
      for (int e = 0; e < 2; e++) begin
        if (swap) begin
          bank_active[e] <= become_active[e];
        end
      end
    end
  end

  // Register the slots at the edge of the merge
  logic [3:0]         column_valid;
  logic [3:0][2:0]    column_lane;
  logic [3:0][15:0]   column_amplitude;
  logic [ANGLE_W-1:0] column_angle;
  logic [ANGLE_W:0]   column_reach;

  // Find the reach and the lowest record angle in reach of the next column, so that every
  // angle test is a set of parallel compares. The reach wraps at the index, and the low bound
  // is then taken one revolution down.
  localparam logic signed [22:0] REVOLUTION = 23'sd1048576;

  logic [ANGLE_W:0]   reach_next;
  logic signed [22:0] difference_next;
  logic signed [22:0] low_next;

  logic signed [22:0] wrap_low_next;

  // Work out the bounds for the kept tolerance and for the new one, and let the strobe pick
  // afterwards, because the accepted strobe fans out widely and arrives late
  logic [1:0][ANGLE_W:0] reach_for;
  logic [1:0][22:0]      difference_for;
  logic [1:0][22:0]      low_for;
  logic [1:0][22:0]      wrap_low_for;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [ANGLE_W-1:0] tolerance;
      logic [ANGLE_W:0]   reach;
      logic signed [22:0] difference;
      logic signed [22:0] low;
      tolerance = (k == 1) ? column_settings.tolerance : tolerance_q;
      reach = {1'b0, candidate_angle} + {1'b0, tolerance};
      difference = $signed({3'd0, candidate_angle}) - $signed({3'd0, tolerance});
      low = difference - (reach[ANGLE_W] ? REVOLUTION : 23'sd0);
      reach_for[k] = reach;
      difference_for[k] = difference;
      low_for[k] = low;
      wrap_low_for[k] = low + REVOLUTION;
    end
  end

  assign reach_next = swap ? reach_for[1] : reach_for[0];
  assign difference_next = swap ? difference_for[1] : difference_for[0];
  assign low_next = swap ? low_for[1] : low_for[0];
  assign wrap_low_next = swap ? wrap_low_for[1] : wrap_low_for[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= '0;
      column_lane <= '0;
      column_amplitude <= '0;
      column_angle <= '0;
      column_reach <= '0;
    end else begin
      column_valid <= candidate_valid & {4{started_q | swap}};
      column_lane <= candidate_lane;
      column_amplitude <= candidate_amplitude;
      column_angle <= candidate_angle;
      column_reach <= reach_next;
    end
  end

  // Registered updates per entry, the window's copied for each bank
  logic [7:0][15:0]      apply_peak_window;
  logic [7:0][17:0]      apply_sum_window;
  logic [7:0][2:0]       apply_lane_window;
  logic [2:1][7:0][15:0] apply_peak;
  logic [2:1][7:0][17:0] apply_sum;
  logic [2:1][7:0][2:0]  apply_lane;

  // Window banks
  logic [1:0][2:0]       bank_head;
  record_t [1:0][7:0]    bank_record;
  logic [1:0][7:0][2:0]  bank_match_lane;
  logic [1:0][7:0]       bank_usable;
  logic [1:0][7:0]       bank_load;
  logic [1:0][7:0]       bank_load_second;
  logic [1:0][1:0][ANGLE_W-1:0] bank_fill_angle;
  logic [1:0][7:0]       bank_update_enable;
  logic [1:0][7:0]       bank_pending;
  logic [1:0][1:0]       bank_new_valid;
  record_t [1:0][1:0]    bank_new_record;
  logic [1:0][1:0]       bank_new_take;
  logic [2:0][1:0]       running_slots_for_q;
  logic [1:0][1:0]       bank_close_valid;
  record_t [1:0][1:0]    bank_close_record;
  logic [1:0][1:0]       bank_close_demand;
  logic                  close_stage_free;
  logic [1:0][1:0]       bank_read_request;
  logic [1:0][1:0][8:0]  bank_read_address;
  record_t [1:0][1:0]    ring_read_data;
  logic [1:0][1:0]       bank_write_request;
  logic [1:0][1:0][8:0]  bank_write_address;
  record_t [1:0][1:0]    bank_write_data;
  record_t [1:0][1:0]    ring_written_record;
  logic [1:0][10:0]      bank_write_count;
  logic [1:0][10:0]      bank_read_pointer;
  logic [1:0]            bank_reads_issued;
  logic [1:0]            bank_drain_empty;
  logic [1:0]            bank_write_backlog;
  logic [1:0][1:0]       bank_window_lost;
  logic [1:0][1:0]       bank_ring_lost;
  logic [1:0][1:0]       bank_close_dropped;

  for (genvar e = 0; e < 2; e++) begin : g_bank
    sed_window_bank u_bank (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .active              (bank_active[e]),
      .draining_next       (draining_next[e]),
      .become_active       (become_active[e]),
      .become_draining     (become_draining[e]),
      .reach_next          (reach_next),
      .expiry_bound_next   (difference_next[ANGLE_W:0]),
      .column_angle_next   (candidate_angle),
      .column_candidates_next (|candidate_valid),
      .other_write_count   (bank_write_count[1-e]),
      .other_draining      (bank_draining[1-e]),
      .other_read_pointer  (bank_read_pointer[1-e]),
      .other_reads_issued  (bank_reads_issued[1-e]),
      .other_write_backlog (bank_write_backlog[1-e]),
      .head                (bank_head[e]),
      .entry_record        (bank_record[e]),
      .entry_match_lane    (bank_match_lane[e]),
      .entry_usable        (bank_usable[e]),
      .entry_load          (bank_load[e]),
      .entry_load_second   (bank_load_second[e]),
      .fill_angle          (bank_fill_angle[e]),
      .update_enable       (bank_update_enable[e]),
      .update_peak         (apply_peak_window),
      .update_sum          (apply_sum_window),
      .update_lane         (apply_lane_window),
      .pending             (bank_pending[e]),
      .new_valid           (bank_new_valid[e]),
      .new_record          (bank_new_record[e]),
      .new_take            (bank_new_take[e]),
      .running_slots_for   (running_slots_for_q),
      .other_close_demand  (bank_close_demand[1-e]),
      .close_stage_load    (close_stage_free),
      .close_valid         (bank_close_valid[e]),
      .close_record        (bank_close_record[e]),
      .close_demand        (bank_close_demand[e]),
      .read_request        (bank_read_request[e]),
      .read_address        (bank_read_address[e]),
      .read_data           (ring_read_data[e]),
      .write_blocked       (bank_read_request[1-e]),
      .write_request       (bank_write_request[e]),
      .write_address       (bank_write_address[e]),
      .write_data          (bank_write_data[e]),
      .other_write_request (bank_write_request[1-e]),
      .other_write_address (bank_write_address[1-e]),
      .copy_record         (ring_written_record[e]),
      .write_count         (bank_write_count[e]),
      .read_pointer        (bank_read_pointer[e]),
      .reads_issued        (bank_reads_issued[e]),
      .drain_empty         (bank_drain_empty[e]),
      .write_backlog       (bank_write_backlog[e]),
      .window_lost_pulse   (bank_window_lost[e]),
      .ring_lost_pulse     (bank_ring_lost[e]),
      .close_dropped_pulse (bank_close_dropped[e])
    );
  end

  // Seam entries
  logic [3:0][15:0]     assigned_amplitude;
  logic [3:0][2:0]      assigned_lane;
  logic [ANGLE_W-1:0]   new_angle;
  logic [1:0][3:0]      seam_allocate;
  logic [1:0][3:0]      seam_allocated;
  logic [1:0][7:0]      seam_free;
  logic [1:0][7:0]      seam_pending;
  logic [1:0][7:0][2:0] seam_pending_lane;
  logic [1:0][7:0]      seam_update_enable;
  record_t [1:0][7:0]   seam_update;
  logic [1:0][1:0]      seam_close_grant;
  logic [1:0][1:0]      seam_closing_valid;
  logic [1:0][1:0]      seam_closing_next;
  record_t [1:0][1:0]   seam_closing_record;
  record_t [1:0][7:0]   seam_record;
  logic [1:0][7:0][2:0] seam_match_lane;
  logic [1:0][7:0]      seam_usable;
  logic [1:0][7:0]      seam_matched;
  logic [1:0][7:0][7:0] seam_ahead;
  logic [1:0]           seam_busy;

  for (genvar side = 0; side < 2; side++) begin : g_seam
    sed_seam_pool u_pool (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .swap               (swap & ~first_swap),
      .allocate           (seam_allocate[side]),
      .allocate_angle     (column_angle),
      .allocated          (seam_allocated[side]),
      .entry_free         (seam_free[side]),
      .fill_angle         (new_angle),
      .fill_lane          (assigned_lane),
      .fill_amplitude     (assigned_amplitude),
      .pending            (seam_pending[side]),
      .pending_lane       (seam_pending_lane[side]),
      .update_enable      (seam_update_enable[side]),
      .update_record      (seam_update[side]),
      .close_grant        (seam_close_grant[side]),
      .closing_valid      (seam_closing_valid[side]),
      .closing_next       (seam_closing_next[side]),
      .closing_record     (seam_closing_record[side]),
      .entry_record       (seam_record[side]),
      .entry_match_lane   (seam_match_lane[side]),
      .entry_usable       (seam_usable[side]),
      .entry_matched      (seam_matched[side]),
      .ahead              (seam_ahead[side]),
      .busy               (seam_busy[side])
    );
  end

  // Test the next column's angle against every entry one cycle ahead, as the entries will
  // hold it at the next edge, so that the match starts from registered flags. A free seam
  // entry is tested as if this column took it, since only a taken one is ever used.
  logic [7:0]       window_near;
  logic [1:0][7:0]  seam_near;
  function automatic logic angle_near(logic [ANGLE_W-1:0] reach, logic signed [22:0] low,
                                      logic signed [22:0] wrap_low, logic [ANGLE_W-1:0] b);
    logic signed [22:0] angle;
    angle = $signed({3'd0, b});
    return (b <= reach) ? (angle >= low) : (angle >= wrap_low);
  endfunction

  logic [7:0]      window_near_next;
  logic [1:0][7:0] seam_near_next;

  always_comb begin
    logic [1:0][ANGLE_W-1:0] fills;
    logic [7:0]              loads;
    logic [7:0]              seconds;
    record_t [7:0]           records;
    logic [1:0]              fill_near;
    logic                    column_near;
    fills = bank_fill_angle[active_next];
    loads = bank_load[active_next];
    seconds = bank_load_second[active_next];
    records = bank_record[active_next];
    for (int k = 0; k < 2; k++) begin
      fill_near[k] = angle_near(reach_next[ANGLE_W-1:0], low_next, wrap_low_next, fills[k]);
    end
    for (int e = 0; e < 8; e++) begin
      if (loads[e]) begin
        window_near_next[e] = fill_near[seconds[e]];
      end else begin
        window_near_next[e] = angle_near(reach_next[ANGLE_W-1:0], low_next, wrap_low_next, records[e].angle);
      end
    end
    column_near = angle_near(reach_next[ANGLE_W-1:0], low_next, wrap_low_next, column_angle);
    for (int side = 0; side < 2; side++) begin
      logic [7:0]    free;
      record_t [7:0] entries;
      logic [7:0]    near;
      free = seam_free[side];
      entries = seam_record[side];
      for (int e = 0; e < 8; e++) begin
        if (free[e]) begin
          near[e] = column_near;
        end else begin
          near[e] = angle_near(reach_next[ANGLE_W-1:0], low_next, wrap_low_next, entries[e].angle);
        end
      end
      seam_near_next[side] = near;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_near <= '0;
      seam_near <= '0;
    end else begin
      window_near <= window_near_next;
      seam_near <= seam_near_next;
    end
  end

  // Match every slot against the window and the seam entries
  function automatic logic lane_reaches(logic [2:0] record_lane, logic [2:0] slot_lane);
    logic [3:0] difference;
    difference = {1'b0, record_lane} - {1'b0, slot_lane};
    return (difference == 4'd3) | (difference == 4'd4) | (difference == 4'd5);
  endfunction

  logic [3:0]           slot_hit;
  logic [3:0][2:0][7:0] slot_choice;

  // Select the running window for the match by an inverted copy of the role of its own,
  // because the role fans out across the merge and the match leads into the seam allocation.
  // Held with the same value, synthesis would merge it into the role register.
  logic match_idle_bank_q;
  logic match_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      match_idle_bank_q <= 1'b1;
    end else begin
      match_idle_bank_q <= ~active_next;
    end
  end

  assign match_bank = ~match_idle_bank_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [7:0]      window_usable;
      logic [7:0][2:0] window_match_lane;
      logic [7:0]      window_match;
      logic [7:0]      window_first;
      logic [1:0][7:0] seam_match;
      logic [1:0][7:0] seam_first;
      logic            window_found;
      logic [1:0]      seam_found;
      logic [2:0]      use_group;

      // Find the candidates of this slot
      window_usable = bank_usable[match_bank];
      window_match_lane = bank_match_lane[match_bank];
      for (int e = 0; e < 8; e++) begin
        window_match[e] = column_valid[s] & window_usable[e] & window_near[e]
                        & lane_reaches(window_match_lane[e], column_lane[s]);
      end
      for (int side = 0; side < 2; side++) begin
        logic [7:0]      usable;
        logic [7:0]      near;
        logic [7:0][2:0] match_lane;
        logic [7:0]      match;
        usable = seam_usable[side];
        near = seam_near[side];
        match_lane = seam_match_lane[side];
        for (int e = 0; e < 8; e++) begin
          match[e] = column_valid[s] & usable[e] & near[e] & lane_reaches(match_lane[e], column_lane[s]);
        end
        seam_match[side] = match;
      end

      // Take the window entry nearest the head, each entry testing the ones between
      for (int e = 0; e < 8; e++) begin
        logic [7:0] between;
        for (int j = 0; j < 8; j++) begin
          between[j] = (3'(j) - bank_head[match_bank]) < (3'(e) - bank_head[match_bank]);
        end
        window_first[e] = window_match[e] & ~|(window_match & between);
      end
      window_found = |window_match;

      // Take the seam entry with no matching entry ahead of it
      for (int side = 0; side < 2; side++) begin
        logic [7:0]      match;
        logic [7:0][7:0] ahead;
        logic [7:0]      first;
        match = seam_match[side];
        ahead = seam_ahead[side];
        for (int e = 0; e < 8; e++) begin
          logic [7:0] rivals;
          for (int j = 0; j < 8; j++) begin
            logic [7:0] behind;
            behind = ahead[j];
            rivals[j] = match[j] & behind[e];
          end
          first[e] = match[e] & ~|rivals;
        end
        seam_first[side] = first;
        seam_found[side] = |match;
      end

      // Order the groups by age for this half of the revolution. A slot hits when any entry
      // matches, because the seam entries are totally ordered and one of them always wins.
      slot_hit[s] = window_found | seam_found[0] | seam_found[1];
      if (!column_angle[ANGLE_W-1]) begin
        use_group[2] = 1'b1;
        use_group[1] = ~seam_found[1];
        use_group[0] = ~seam_found[1] & ~seam_found[0];
      end else begin
        use_group[0] = 1'b1;
        use_group[2] = ~window_found;
        use_group[1] = ~window_found & ~seam_found[1];
      end
      slot_choice[s] = {seam_first[1] & {8{use_group[2]}}, seam_first[0] & {8{use_group[1]}},
                        window_first & {8{use_group[0]}}};
    end
  end

  // Classify the column for seam records
  logic             column_head_seam;
  logic             column_tail_seam;

  assign column_head_seam = {1'b0, column_angle} <= {1'b0, tolerance_q};
  assign column_tail_seam = column_reach[ANGLE_W] & ~column_head_seam;

  // Open new seam records beside the window at once, so that the first column of the next
  // revolution can match them
  logic [3:0] slot_new;
  logic [3:0] seam_taken;

  assign slot_new = column_valid & ~slot_hit;
  assign seam_allocate[0] = slot_new & {4{column_head_seam}};
  assign seam_allocate[1] = slot_new & {4{column_tail_seam}};
  assign seam_taken = seam_allocated[0] | seam_allocated[1];

  // Hold the assignments and the other new records for one cycle
  logic [3:0]           assigned;
  logic [3:0][2:0][7:0] assigned_choice;
  logic             assigned_bank;
  logic [3:0]         new_slots;

  // Compare and add the amplitudes of the column ahead of the assignment register, so that the
  // groups only pick among registered results. A leader's group holds the leader and some of
  // the later slots, so each slot keeps the sums of itself and every set of later slots.
  logic [3:0][3:0]  not_less_next;
  logic [3:0][3:0]  not_less;
  logic [7:0][17:0] later_sum_next [4];
  logic [7:0][17:0] later_sum [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [3:0] row;
      for (int u = 0; u < 4; u++) begin
        row[u] = column_amplitude[t] >= column_amplitude[u];
      end
      not_less_next[t] = row;
    end
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < 8; m++) begin
        logic [17:0] total;
        total = 18'(column_amplitude[s]);
        for (int k = 0; k < 3; k++) begin
          if (m[k] && s + 1 + k < 4) begin
            total = total + 18'(column_amplitude[(s + 1 + k) % 4]);
          end
        end
        later_sum_next[s][m] = total;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      assigned <= '0;
      assigned_choice <= '0;
      assigned_amplitude <= '0;
      assigned_lane <= '0;
      assigned_bank <= 1'b0;
      new_slots <= '0;
      new_angle <= '0;
      not_less <= '1;
      for (int s = 0; s < 4; s++) begin
        later_sum[s] <= '0;
      end
    end else begin
      new_slots <= slot_new & ~seam_taken;
      new_angle <= column_angle;
      assigned <= slot_hit & column_valid;
      assigned_choice <= slot_choice;
      assigned_amplitude <= column_amplitude;
      assigned_lane <= column_lane;
      assigned_bank <= active_q;
      not_less <= not_less_next;
      for (int s = 0; s < 4; s++) begin
        later_sum[s] <= later_sum_next[s];
      end
    end
  end

  // Queue the other new records from registers
  logic [1:0][1:0]              queue_head_valid;
  logic [1:0][1:0][2:0]         queue_head_lane;
  logic [1:0][1:0][ANGLE_W-1:0] queue_head_angle;
  logic [1:0][1:0][15:0]        queue_head_amplitude;
  logic [3:0]                   queue_push;
  logic [3:0]                   queue_accepted;

  assign queue_push = new_slots;

  sed_ring_queue u_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (queue_push),
    .push_angle     (new_angle),
    .push_lane      (assigned_lane),
    .push_amplitude (assigned_amplitude),
    .push_bank      (assigned_bank),
    .accepted       (queue_accepted),
    .swap           (swap),
    .swap_bank      (active_q),
    .head_valid     (queue_head_valid),
    .head_lane      (queue_head_lane),
    .head_angle     (queue_head_angle),
    .head_amplitude (queue_head_amplitude),
    .pop            (bank_new_take)
  );

  // Build each bank's head records
  function automatic record_t new_record(logic [15:0] amplitude, logic [2:0] lane, logic [ANGLE_W-1:0] angle);
    record_t record;
    record.closed = 1'b0;
    record.count = 4'd1;
    record.sum = {4'd0, amplitude};
    record.peak = amplitude;
    record.lane = lane;
    record.angle = angle;
    return record;
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_new_record
    assign bank_new_valid[e] = queue_head_valid[e];
    for (genvar i = 0; i < 2; i++) begin : g_slot
      assign bank_new_record[e][i] = new_record(queue_head_amplitude[e][i], queue_head_lane[e][i],
                                                queue_head_angle[e][i]);
    end
  end

  // Gather the slots that share one entry
  logic [3:0][3:0]  same_entry;
  logic [3:0]       leader;
  logic [3:0][15:0] group_peak;
  logic [3:0][17:0] group_sum;
  logic [3:0][2:0]  group_lane;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [3:0] same;
      for (int t = 0; t < 4; t++) begin
        same[t] = |(assigned_choice[s] & assigned_choice[t]);
      end
      same_entry[s] = same;
    end
    for (int s = 0; s < 4; s++) begin
      leader[s] = assigned[s];
      for (int t = 0; t < s; t++) begin
        logic [3:0] earlier;
        earlier = same_entry[t];
        leader[s] = leader[s] & ~earlier[s];
      end
    end
  end

  // Find each group's peak from the registered compares, and its sum by the later slots that
  // share the entry. The sum is exact for a leader, the only group that is reduced.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [3:0]       same;
      logic [3:0]       top;
      logic [2:0]       later;
      logic [7:0][17:0] sums;
      same = same_entry[s];
      group_peak[s] = 16'd0;
      group_lane[s] = assigned_lane[s];
      for (int t = 0; t < 4; t++) begin
        logic [3:0] beats;
        beats = not_less[t];
        top[t] = same[t] & &(beats | ~same);
        group_peak[s] = group_peak[s] | (assigned_amplitude[t] & {16{top[t]}});
        if (same[t]) begin
          group_lane[s] = assigned_lane[t];
        end
      end
      for (int k = 0; k < 3; k++) begin
        later[k] = (s + 1 + k < 4) ? same[(s + 1 + k) % 4] : 1'b0;
      end
      sums = later_sum[s];
      group_sum[s] = sums[later];
    end
  end

  // Reduce the leaders' groups onto the entries they point at, and register the result per
  // entry, so that the updates start from flip-flops beside the entries. The match reads only
  // the loaded angle and lane, which an update never changes, so the match may run ahead.
  logic [2:0][7:0]       reduce_hit;
  logic [2:0][7:0][15:0] reduce_peak;
  logic [2:0][7:0][17:0] reduce_sum;
  logic [2:0][7:0][2:0]  reduce_lane;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [7:0]       hit;
      logic [7:0][15:0] peak;
      logic [7:0][17:0] sum;
      logic [7:0][2:0]  lane;
      for (int e = 0; e < 8; e++) begin
        hit[e] = 1'b0;
        peak[e] = '0;
        sum[e] = '0;
        lane[e] = '0;
        for (int t = 0; t < 4; t++) begin
          logic [2:0][7:0] choice;
          logic [7:0]      row;
          choice = assigned_choice[t];
          row = choice[g];
          if (row[e] & leader[t]) begin
            hit[e] = 1'b1;
            peak[e] = peak[e] | group_peak[t];
            sum[e] = sum[e] | group_sum[t];
            lane[e] = lane[e] | group_lane[t];
          end
        end
      end
      reduce_hit[g] = hit;
      reduce_peak[g] = peak;
      reduce_sum[g] = sum;
      reduce_lane[g] = lane;
    end
  end

  // Register the reduction, with the window enables split by bank
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      apply_peak <= '0;
      apply_sum <= '0;
      apply_lane <= '0;
      bank_update_enable <= '0;
      seam_update_enable <= '0;
    end else begin
      apply_peak <= reduce_peak[2:1];
      apply_sum <= reduce_sum[2:1];
      apply_lane <= reduce_lane[2:1];
      for (int b = 0; b < 2; b++) begin
        bank_update_enable[b] <= reduce_hit[0] & {8{assigned_bank == 1'(b)}};
      end
      for (int side = 0; side < 2; side++) begin
        seam_update_enable[side] <= reduce_hit[side+1];
      end
    end
  end

  // Register the window's updates once for both banks
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      apply_peak_window <= '0;
      apply_sum_window <= '0;
      apply_lane_window <= '0;
    end else begin
      apply_peak_window <= reduce_peak[0];
      apply_sum_window <= reduce_sum[0];
      apply_lane_window <= reduce_lane[0];
    end
  end

  // Update the seam entries from the registered reduction. Each window bank updates its own
  // entries.
  for (genvar e = 0; e < 8; e++) begin : g_update
    for (genvar side = 0; side < 2; side++) begin : g_side
      sed_ring_update u_seam (
        .record_in  (seam_record[side][e]),
        .matched    (seam_matched[side][e]),
        .group_peak (apply_peak[side+1][e]),
        .group_sum  (apply_sum[side+1][e]),
        .group_lane (apply_lane[side+1][e]),
        .record_out (seam_update[side][e])
      );
    end
  end

  // Register the entries with an update in the reduction beside the assignments, from the
  // same choices, which keeps the leader chain and the assignment fanout off the retire and
  // seam paths
  logic [2:0][7:0]      pending_next;
  logic [1:0][7:0][2:0] seam_pending_lane_next;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [7:0] pending_row;
      pending_row = 8'd0;
      for (int e = 0; e < 8; e++) begin
        for (int s = 0; s < 4; s++) begin
          logic [2:0][7:0] choice;
          logic [7:0]      row;
          choice = slot_choice[s];
          row = choice[g];
          pending_row[e] = pending_row[e] | row[e];
        end
      end
      pending_next[g] = pending_row;
    end
    for (int side = 0; side < 2; side++) begin
      logic [7:0][2:0] lane_row;
      lane_row = '0;
      for (int e = 0; e < 8; e++) begin
        for (int s = 0; s < 4; s++) begin
          logic [2:0][7:0] choice;
          logic [7:0]      row;
          choice = slot_choice[s];
          row = choice[side+1];
          if (row[e]) begin
            lane_row[e] = column_lane[s];
          end
        end
      end
      seam_pending_lane_next[side] = lane_row;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_pending <= '0;
      seam_pending <= '0;
      seam_pending_lane <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_pending[b] <= (active_q == 1'(b)) ? pending_next[0] : 8'd0;
      end
      for (int side = 0; side < 2; side++) begin
        seam_pending[side] <= pending_next[side+1];
      end
      seam_pending_lane <= seam_pending_lane_next;
    end
  end

  // Share the close port by the closes waiting in registers, the drain first, then the
  // seam entries that close, then the running revolution. A close is carried into the ring
  // while the event path has no room. Seam entries have no ring to go to, so they wait for
  // the port, also after the drain has ended.
  logic [1:0] drain_share;
  logic [1:0] seam_share;
  logic [2:0] seam_total;
  logic [1:0] seam_waiting;
  logic [1:0] head_closes;
  logic [1:0] tail_closes;

  // Stage the closes in output registers, which the event path takes whole
  logic [1:0] close_dropped_next;

  logic [1:0] stage_valid;
  logic       stage_second;
  record_t    stage_record_0;
  record_t    stage_record_1;

  // Fill the stage slots from the shares and the valid bits of the sources
  function automatic logic [1:0] offer_valid(logic [1:0] drain, logic [1:0] seam,
                                             logic [1:0] draining_valid, logic [1:0] running_valid);
    logic [1:0] offer;
    if (drain != 2'd0) begin
      offer[0] = draining_valid[0];
    end else if (seam != 2'd0) begin
      offer[0] = 1'b1;
    end else begin
      offer[0] = running_valid[0];
    end
    if (drain == 2'd2) begin
      offer[1] = draining_valid[1];
    end else if ((drain == 2'd1) & (seam != 2'd0)) begin
      offer[1] = 1'b1;
    end else if (drain == 2'd1) begin
      offer[1] = running_valid[0];
    end else if (seam == 2'd2) begin
      offer[1] = 1'b1;
    end else if (seam == 2'd1) begin
      offer[1] = running_valid[0];
    end else begin
      offer[1] = running_valid[1];
    end
    return offer;
  endfunction

  // Register the shares, the bank roles and the seam closes here and the bank closes in their
  // banks, and fill the slots after the registers, so that the walk of each bank ends at a
  // register beside it
  logic [1:0]    stage_drain_share_q;
  logic [1:0]    stage_seam_share_q;
  logic          stage_active_q;
  logic          stage_draining_bank;
  record_t [1:0] seam_offer;
  record_t [1:0] seam_stage;

  assign stage_draining_bank = ~stage_active_q;
  assign stage_valid = offer_valid(stage_drain_share_q, stage_seam_share_q, bank_close_valid[stage_draining_bank],
                                   bank_close_valid[stage_active_q]);

  // Fill the stage slots with the records of the sources that own them
  always_comb begin
    record_t [1:0] draining_record;
    record_t [1:0] running_record;
    draining_record = bank_close_record[stage_draining_bank];
    running_record = bank_close_record[stage_active_q];
    if (stage_drain_share_q != 2'd0) begin
      stage_record_0 = draining_record[0];
    end else if (stage_seam_share_q != 2'd0) begin
      stage_record_0 = seam_stage[0];
    end else begin
      stage_record_0 = running_record[0];
    end
    if (stage_drain_share_q == 2'd2) begin
      stage_record_1 = draining_record[1];
    end else if ((stage_drain_share_q == 2'd1) & (stage_seam_share_q != 2'd0)) begin
      stage_record_1 = seam_stage[0];
    end else if (stage_drain_share_q == 2'd1) begin
      stage_record_1 = running_record[0];
    end else if (stage_seam_share_q == 2'd2) begin
      stage_record_1 = seam_stage[1];
    end else if (stage_seam_share_q == 2'd1) begin
      stage_record_1 = running_record[0];
    end else begin
      stage_record_1 = running_record[1];
    end
  end

  assign stage_second = stage_valid == 2'b10;

  // Find an empty stage from flags loaded with it, which mark the banks whose first close
  // valid bit fills a slot. A seam close always fills a slot, and a drain share of two
  // leaves the running bank out. This keeps the role selects off the free flag that every
  // walk waits for.
  logic       stage_quiet_q;
  logic [1:0] stage_watch_q;
  logic [1:0] stage_watch;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stage_watch[e] = (active_q == 1'(e)) ? (drain_share != 2'd2) : (drain_share != 2'd0);
    end
  end

  assign close_stage_free = close_ready
                          | (stage_quiet_q & ~(stage_watch_q[0] & bank_close_valid[0][0])
                                           & ~(stage_watch_q[1] & bank_close_valid[1][0]));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_drain_share_q <= 2'd0;
      stage_seam_share_q <= 2'd0;
      stage_active_q <= 1'b0;
      stage_quiet_q <= 1'b1;
      stage_watch_q <= 2'b01;
      close_dropped <= 2'b00;
    end else begin
      close_dropped <= close_dropped_next;
      if (close_stage_free) begin
        stage_drain_share_q <= drain_share;
        stage_seam_share_q <= seam_share;
        stage_active_q <= active_q;
        stage_quiet_q <= seam_share == 2'd0;
        stage_watch_q <= stage_watch;
      end
    end
  end

  // Present a single close on port 0, selected by the second flag so that port 0 needs no
  // record of its own

  assign close_valid = {&stage_valid, |stage_valid};
  assign close_record_0 = stage_second ? stage_record_1 : stage_record_0;
  assign close_record_1 = stage_record_1;

  sed_ring_register #(.WIDTH(128)) u_seam_stage (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .enable  (close_stage_free),
    .d       (seam_offer),
    .q       (seam_stage)
  );

  // Split the two slots a cycle ahead as if the stage were free, from the closes that will
  // wait at the next edge, and apply the stage state last. Only the slot counts and the
  // grants then wait for the port. The banks register their close demand, and the seam share
  // is registered for each drain share, so that only picks by the roles and the drain share
  // follow the registers.
  logic [2:0][1:0] seam_share_for;
  logic [2:0][1:0] seam_share_for_q;

  logic [2:0][1:0] running_slots_for;

  always_comb begin
    seam_total = 3'(seam_closing_next[0]) + 3'(seam_closing_next[1]);
    seam_waiting = (seam_total >= 3'd2) ? 2'd2 : seam_total[1:0];
    for (int d = 0; d < 3; d++) begin
      seam_share_for[d] = (seam_waiting < 2'(2 - d)) ? seam_waiting : 2'(2 - d);
      running_slots_for[d] = 2'(2 - d) - seam_share_for[d];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seam_share_for_q <= '0;
      running_slots_for_q <= {2'd0, 2'd1, 2'd2};
    end else begin
      seam_share_for_q <= seam_share_for;
      running_slots_for_q <= running_slots_for;
    end
  end

  // Take the drain's demand by the bank roles, of which at most one bank drains
  assign drain_share = (bank_draining[0] ? bank_close_demand[0] : 2'd0)
                     | (bank_draining[1] ? bank_close_demand[1] : 2'd0);

  always_comb begin
    case (drain_share)
      2'd0: seam_share = seam_share_for_q[0];
      2'd1: seam_share = seam_share_for_q[1];
      default: seam_share = seam_share_for_q[2];
    endcase
  end

  // Grant the seam closes their share
  always_comb begin
    head_closes = (seam_share < 2'(seam_closing_valid[0][0]) + 2'(seam_closing_valid[0][1]))
                ? seam_share : 2'(seam_closing_valid[0][0]) + 2'(seam_closing_valid[0][1]);
    tail_closes = seam_share - head_closes;
    seam_close_grant[0] = {head_closes == 2'd2, head_closes != 2'd0} & {2{close_stage_free}};
    seam_close_grant[1] = {tail_closes == 2'd2, tail_closes != 2'd0} & {2{close_stage_free}};
  end

  // Order the seam closes for the stage
  always_comb begin
    seam_offer[0] = (head_closes != 2'd0) ? seam_closing_record[0][0] : seam_closing_record[1][0];
    case (head_closes)
      2'd0: seam_offer[1] = seam_closing_record[1][1];
      2'd1: seam_offer[1] = seam_closing_record[1][0];
      default: seam_offer[1] = seam_closing_record[0][1];
    endcase
  end

  // Finish the drain once the finished revolution has left every store
  assign drain_done = draining_q & bank_drain_empty[draining_bank]
                    & ~(draining_bank ? queue_head_valid[1][0] : queue_head_valid[0][0])
                    & ~seam_busy[0] & ~seam_busy[1]
                    & ~((new_slots != 4'd0) & (assigned_bank == draining_bank));

  // Drive the ring SRAMs from registers, reads before writes
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write_enable;
  logic [3:0][8:0]   sram_address;
  record_t [3:0]     sram_write_data;
  record_t [3:0]     sram_read_data;

  for (genvar ring = 0; ring < 2; ring++) begin : g_ring
    for (genvar b = 0; b < 2; b++) begin : g_port
      logic read;
      logic write;

      assign read = bank_read_request[ring][b];
      assign write = bank_write_request[1-ring][b];

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          sram_enable[ring*2+b] <= 1'b0;
          sram_write_enable[ring*2+b] <= 1'b0;
          sram_address[ring*2+b] <= '0;
        end else begin
          sram_enable[ring*2+b] <= read | write;
          sram_write_enable[ring*2+b] <= ~read & write;
          sram_address[ring*2+b] <= read ? bank_read_address[ring][b] : bank_write_address[1-ring][b];
        end
      end

      // Load the write data in every cycle. The SRAM takes it only under its write enable, and the
      // reading bank copies it only in the cycle after a write, so the register needs no enable.
      // A clock gate here put the late write decision on an enable timed against the gate's own
      // clock, about 1 ns ahead of the registers.
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          sram_write_data[ring*2+b] <= '0;
        end else begin
          sram_write_data[ring*2+b] <= bank_write_data[1-ring][b];
        end
      end

      assign ring_read_data[ring][b] = sram_read_data[ring*2+b];

      // Let the reading bank copy the write data from the SRAM input registers, which cuts the
      // path from one bank's merge into the other bank's entries
      assign ring_written_record[ring][b] = sram_write_data[ring*2+b];
    end
  end

  sed_sram_1p_512x64 u_ring_a_even (
    .clk          (clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write_enable[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  sed_sram_1p_512x64 u_ring_a_odd (
    .clk          (clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write_enable[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  sed_sram_1p_512x64 u_ring_b_even (
    .clk          (clk),
    .enable       (sram_enable[2]),
    .write_enable (sram_write_enable[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  sed_sram_1p_512x64 u_ring_b_odd (
    .clk          (clk),
    .enable       (sram_enable[3]),
    .write_enable (sram_write_enable[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  // Report closed records lost at a full ring
  logic [2:0] dropped_total;

  assign dropped_total = 3'(bank_close_dropped[0][0]) + 3'(bank_close_dropped[0][1])
                       + 3'(bank_close_dropped[1][0]) + 3'(bank_close_dropped[1][1]);
  assign close_dropped_next = {dropped_total >= 3'd2, dropped_total != 3'd0};

  // Count the losses
  logic [3:0] queue_refused;

  assign queue_refused = queue_push & ~queue_accepted;

  // Register the lost records one by one and add them up after the register, so that the
  // counters and their adders sit off the paths that cause the losses
  logic [3:0]      candidate_lost_q;
  logic [1:0][1:0] window_lost_q;
  logic            seam_column_q;
  logic [3:0]      seam_missed;
  logic [1:0][1:0] ring_lost_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate_lost_q <= '0;
      window_lost_q <= '0;
      seam_column_q <= 1'b0;
      ring_lost_q <= '0;
    end else begin
      candidate_lost_q <= queue_refused;
      window_lost_q <= bank_window_lost;
      seam_column_q <= column_head_seam | column_tail_seam;
      ring_lost_q <= bank_ring_lost;
    end
  end

  // Take the seam records without an entry from the registered new records, since in a seam
  // column every new record that goes to the queue found no entry
  assign seam_missed = new_slots & {4{seam_column_q}};

  logic [2:0] candidate_lost_late;
  logic [2:0] window_lost_late;
  logic [2:0] seam_lost_late;
  logic [2:0] ring_lost_late;

  assign candidate_lost_late = 3'(candidate_lost_q[0]) + 3'(candidate_lost_q[1]) + 3'(candidate_lost_q[2])
                             + 3'(candidate_lost_q[3]);
  assign window_lost_late = 3'(window_lost_q[0][0]) + 3'(window_lost_q[0][1]) + 3'(window_lost_q[1][0])
                          + 3'(window_lost_q[1][1]);
  assign seam_lost_late = 3'(seam_missed[0]) + 3'(seam_missed[1]) + 3'(seam_missed[2]) + 3'(seam_missed[3]);
  assign ring_lost_late = 3'(ring_lost_q[0][0]) + 3'(ring_lost_q[0][1]) + 3'(ring_lost_q[1][0])
                        + 3'(ring_lost_q[1][1]);

  sed_ring_counter u_candidate_lost (
    .clk     (clk),
    .reset_n (reset_n),
    .step    (candidate_lost_late),
    .count   (candidate_lost)
  );

  sed_ring_counter u_window_lost (
    .clk     (clk),
    .reset_n (reset_n),
    .step    (window_lost_late),
    .count   (window_lost)
  );

  sed_ring_counter u_seam_lost (
    .clk     (clk),
    .reset_n (reset_n),
    .step    (seam_lost_late),
    .count   (seam_lost)
  );

  sed_ring_counter u_ring_lost (
    .clk     (clk),
    .reset_n (reset_n),
    .step    (ring_lost_late),
    .count   (ring_lost)
  );

  sed_ring_counter u_strobe_ignored (
    .clk     (clk),
    .reset_n (reset_n),
    .step    (3'(strobe_ignore)),
    .count   (strobe_ignored)
  );

endmodule
