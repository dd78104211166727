// New-record queue of the merge

module sed_ring_queue
  import sed_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // new records of one column, in slot order
  input  logic [3:0]         push,
  input  logic [ANGLE_W-1:0] push_angle,
  input  logic [3:0][2:0]    push_lane,
  input  logic [3:0][15:0]   push_amplitude,
  input  logic               push_bank,
  output logic [3:0]         accepted,

  // accepted strobe, and the bank that ran up to it
  input  logic               swap,
  input  logic               swap_bank,

  // two oldest records of each bank
  output logic [1:0][1:0]              head_valid,
  output logic [1:0][1:0][2:0]         head_lane,
  output logic [1:0][1:0][ANGLE_W-1:0] head_angle,
  output logic [1:0][1:0][15:0]        head_amplitude,
  input  logic [1:0][1:0]              pop
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [15:0]        amplitude;
    logic [2:0]         lane;
    logic [ANGLE_W-1:0] angle;
  } queue_entry_t;

  typedef struct packed {
    logic [2:0]         lane;
    logic [ANGLE_W-1:0] angle;
  } head_t;

  // The records of the two banks share the entries as two runs in ring order. The bank that
  // ran up to the last strobe keeps the front run, and the running bank's run follows it. The
  // running bank takes its records from the start of its run, and the front run then moves up
  // by as many entries in the next cycle, so that no entry is left unused behind the front.
  queue_entry_t [ENTRIES-1:0]     entries;
  logic [1:0][4:0]                count_q;
  logic [1:0][3:0]                position_q;
  logic [1:0][1:0][ENTRIES-1:0]   select_q;
  logic [3:0]                     write_q;
  logic [1:0]                     gap_q;
  logic                           front_q;

  logic                           front_next;
  logic [1:0]                     back_pop;

  assign front_next = swap ? swap_bank : front_q;
  assign back_pop = front_q ? pop[0] : pop[1];

  // Rank the pushes against the free entries
  logic [3:0][2:0] rank;
  logic [2:0]      pushed;
  logic [4:0]      room;

  assign room = 5'(ENTRIES) - count_q[0] - count_q[1] - 5'(gap_q);

  always_comb begin
    logic [2:0] requests;
    requests = 3'd0;
    for (int s = 0; s < 4; s++) begin
      rank[s] = requests;
      accepted[s] = push[s] & ({2'd0, requests} < room);
      requests = requests + 3'(push[s]);
    end
    pushed = 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
  end

  // Find the entries that the front run moves into
  logic [ENTRIES-1:0] moves;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic [3:0] offset;
      offset = 4'(k) - position_q[front_q] - 4'(gap_q);
      moves[k] = (gap_q != 2'd0) & ({1'b0, offset} < count_q[front_q]);
    end
  end

  // Write each accepted record behind the tail, and move the front run up over the gap. The
  // sources of an entry never meet, so they are merged by AND-OR.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         load;
    logic [3:0]   take_slot;
    logic         take_one;
    logic         take_two;
    queue_entry_t one_back;
    queue_entry_t two_back;
    queue_entry_t entry_d;

    assign one_back = entries[(k + ENTRIES - 1) % ENTRIES];
    assign two_back = entries[(k + ENTRIES - 2) % ENTRIES];
    assign take_one = moves[k] & gap_q[0];
    assign take_two = moves[k] & gap_q[1];

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        take_slot[s] = accepted[s] & (write_q + 4'(rank[s]) == 4'(k));
      end
      load = moves[k] | (|take_slot);
      entry_d.angle = (push_angle & {ANGLE_W{|take_slot}})
                    | (one_back.angle & {ANGLE_W{take_one}})
                    | (two_back.angle & {ANGLE_W{take_two}});
      entry_d.lane = (one_back.lane & {3{take_one}}) | (two_back.lane & {3{take_two}});
      entry_d.amplitude = (one_back.amplitude & {16{take_one}}) | (two_back.amplitude & {16{take_two}});
      for (int s = 0; s < 4; s++) begin
        entry_d.lane = entry_d.lane | (push_lane[s] & {3{take_slot[s]}});
        entry_d.amplitude = entry_d.amplitude | (push_amplitude[s] & {16{take_slot[s]}});
      end
    end

    sed_ring_register #(.WIDTH($bits(queue_entry_t))) u_entry (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (load),
      .d       (entry_d),
      .q       (entries[k])
    );
  end

  // Order the pushes of this cycle by rank
  head_t [3:0] pushed_head;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      head_t item;
      item = '0;
      for (int s = 0; s < 4; s++) begin
        if (accepted[s] & (rank[s] == 3'(r))) begin
          item = {push_lane[s], push_angle};
        end
      end
      pushed_head[r] = item;
    end
  end

  // Keep the order fields of each bank's two oldest records in head registers, loaded for each
  // pop count from the stored entries and the pushes of this cycle, so that only a pick by the
  // pop count follows the ring writer. The amplitudes are needed late and are read through the
  // one-hot positions.
  head_t [1:0][1:0] head_q;
  head_t [1:0][1:0] head_next;

  for (genvar e = 0; e < 2; e++) begin : g_bank
    head_t [3:0]      stored;
    head_t [2:0][1:0] head_for;
    logic  [2:0]      pushes;

    assign pushes = (push_bank == 1'(e)) ? pushed : 3'd0;

    // Read the third and fourth records through the one-hot positions
    always_comb begin
      stored[0] = head_q[e][0];
      stored[1] = head_q[e][1];
      for (int m = 2; m < 4; m++) begin
        logic [ENTRIES-1:0] select;
        select = select_q[e][m % 2];
        stored[m] = '0;
        for (int k = 0; k < ENTRIES; k++) begin
          queue_entry_t entry;
          entry = entries[(k + 2) % ENTRIES];
          stored[m] = stored[m] | ({entry.lane, entry.angle} & {$bits(head_t){select[k]}});
        end
      end
      for (int p = 0; p < 3; p++) begin
        head_t [1:0] pair;
        for (int j = 0; j < 2; j++) begin
          if (count_q[e] > 5'(p + j)) begin
            pair[j] = stored[p + j];
          end else begin
            pair[j] = pushed_head[2'(5'(p + j) - count_q[e])];
          end
        end
        head_for[p] = pair;
      end
    end

    // Pick the next head by the pop count
    always_comb begin
      case (pop[e])
        2'b01: head_next[e] = head_for[1];
        2'b11: head_next[e] = head_for[2];
        default: head_next[e] = head_for[0];
      endcase
    end

    always_comb begin
      for (int i = 0; i < 2; i++) begin
        logic [ENTRIES-1:0] select;
        logic [15:0]        amplitude;
        select = select_q[e][i];
        amplitude = '0;
        for (int k = 0; k < ENTRIES; k++) begin
          amplitude = amplitude | (entries[k].amplitude & {16{select[k]}});
        end
        head_valid[e][i] = count_q[e] > 5'(i);
        head_lane[e][i] = head_q[e][i].lane;
        head_angle[e][i] = head_q[e][i].angle;
        head_amplitude[e][i] = amplitude;
      end
    end

    // Count the bank's entries for each pop count before the pops arrive from the ring writer
    logic [2:0][4:0] count_for;

    always_comb begin
      for (int p = 0; p < 3; p++) begin
        count_for[p] = count_q[e] + 5'(pushes) - 5'(p);
      end
    end

    // Find the start of the run for each pop count. The front run also passes the gap that it
    // moves over. An empty back run starts at the tail.
    logic [2:0][3:0]         position_for;
    logic [2:0][ENTRIES-1:0] select_for;

    always_comb begin
      logic [3:0] base;
      if (front_next == 1'(e)) begin
        base = position_q[e] + ((front_q == 1'(e)) ? 4'(gap_q) : 4'd0);
      end else if (count_q[e] == 5'd0) begin
        base = write_q + ((push_bank != 1'(e)) ? 4'(pushed) : 4'd0);
      end else begin
        base = position_q[e];
      end
      for (int p = 0; p < 3; p++) begin
        position_for[p] = base + 4'(p);
        select_for[p] = ENTRIES'(1) << position_for[p];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count_q[e] <= '0;
        position_q[e] <= '0;
        select_q[e][0] <= ENTRIES'(1);
        select_q[e][1] <= ENTRIES'(2);
      end else begin
        case (pop[e])
          2'b01: begin
            count_q[e] <= count_for[1];
            position_q[e] <= position_for[1];
            select_q[e][0] <= select_for[1];
            select_q[e][1] <= select_for[2];
          end
          2'b11: begin
            count_q[e] <= count_for[2];
            position_q[e] <= position_for[2];
            select_q[e][0] <= select_for[2];
            select_q[e][1] <= {select_for[2][ENTRIES-2:0], select_for[2][ENTRIES-1]};
          end
          default: begin
            count_q[e] <= count_for[0];
            position_q[e] <= position_for[0];
            select_q[e][0] <= select_for[0];
            select_q[e][1] <= select_for[1];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_q <= '0;
    end else begin
      head_q <= head_next;
    end
  end

  // Leave a gap behind the front run for each record that the running bank takes past it, and
  // move the tail by the pushes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_q <= '0;
      gap_q <= '0;
      front_q <= 1'b0;
    end else begin
      write_q <= write_q + 4'(pushed);
      front_q <= front_next;
      if (swap | (count_q[front_q] == 5'd0)) begin
        gap_q <= 2'd0;
      end else begin
        gap_q <= {back_pop[1], back_pop[0] & ~back_pop[1]};
      end
    end
  end

endmodule
