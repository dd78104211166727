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

  // head of the queue
  output logic [1:0]         head_valid,
  output logic [1:0]         head_bank,
  output logic [1:0][15:0]   head_amplitude,
  input  logic [1:0]         pop,

  // order fields that the head takes at the next edge
  output logic [1:0]         next_bank,
  output logic [1:0][2:0]    next_lane,
  output logic [1:0][ANGLE_W-1:0] next_angle
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic               bank;
    logic [15:0]        amplitude;
    logic [2:0]         lane;
    logic [ANGLE_W-1:0] angle;
  } queue_entry_t;

  queue_entry_t [ENTRIES-1:0] entries;
  logic [1:0][ENTRIES-1:0]    read_select_q;
  logic [3:0]                 write_q;
  logic [4:0]                 count_q;

  // Rank the pushes against the free entries
  logic [3:0][2:0] rank;
  logic [2:0]      pushed;
  logic [4:0]      room;

  assign room = 5'(ENTRIES) - count_q;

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

  // Write each accepted record behind the tail
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         load;
    queue_entry_t entry_d;

    always_comb begin
      load = 1'b0;
      entry_d = '0;
      for (int s = 0; s < 4; s++) begin
        if (accepted[s] & (write_q + 4'(rank[s]) == 4'(k))) begin
          load = 1'b1;
          entry_d.bank = push_bank;
          entry_d.amplitude = push_amplitude[s];
          entry_d.lane = push_lane[s];
          entry_d.angle = push_angle;
        end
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

  // Keep the order fields of the two oldest records in head registers, loaded for each pop
  // count from the stored entries and the pushes of this cycle, so that only a pick by the
  // pop count follows the ring writer. The amplitudes are needed late and are read through
  // the one-hot read pointers.
  typedef struct packed {
    logic               bank;
    logic [2:0]         lane;
    logic [ANGLE_W-1:0] angle;
  } head_t;

  head_t [3:0]      stored;
  head_t [3:0]      pushed_head;
  head_t [2:0][1:0] head_for;
  head_t [1:0]      head_next;
  head_t [1:0]      head_q;

  // The two oldest stored records are the head registers themselves, so only the third and
  // the fourth are read through the one-hot pointers
  always_comb begin
    stored[0] = head_q[0];
    stored[1] = head_q[1];
    for (int m = 2; m < 4; m++) begin
      logic [ENTRIES-1:0] select;
      select = read_select_q[m % 2];
      stored[m] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        queue_entry_t entry;
        entry = entries[(k + (m / 2) * 2) % ENTRIES];
        stored[m] = stored[m] | ({entry.bank, entry.lane, entry.angle} & {$bits(head_t){select[k]}});
      end
    end
    for (int r = 0; r < 4; r++) begin
      head_t item;
      item = '0;
      for (int s = 0; s < 4; s++) begin
        if (accepted[s] & (rank[s] == 3'(r))) begin
          item = {push_bank, push_lane[s], push_angle};
        end
      end
      pushed_head[r] = item;
    end
    for (int p = 0; p < 3; p++) begin
      head_t [1:0] pair;
      for (int j = 0; j < 2; j++) begin
        if (count_q > 5'(p + j)) begin
          pair[j] = stored[p + j];
        end else begin
          pair[j] = pushed_head[2'(5'(p + j) - count_q)];
        end
      end
      head_for[p] = pair;
    end
  end

  // Pick the next head by the pop count
  always_comb begin
    case ({pop[1], pop[0]})
      2'b01, 2'b10: head_next = head_for[1];
      2'b11: head_next = head_for[2];
      default: head_next = head_for[0];
    endcase
    for (int i = 0; i < 2; i++) begin
      next_bank[i] = head_next[i].bank;
      next_lane[i] = head_next[i].lane;
      next_angle[i] = head_next[i].angle;
    end
  end

  // The merge copies the head for each window bank with the same next state. The head carries
  // keep like its copies, because synthesis merges equal registers.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_q <= '0;
    end else begin
      head_q <= head_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [ENTRIES-1:0] select;
      logic [15:0]        amplitude;
      select = read_select_q[i];
      amplitude = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        amplitude = amplitude | (entries[k].amplitude & {16{select[k]}});
      end
      head_valid[i] = count_q > 5'(i);
      head_bank[i] = head_q[i].bank;
      head_amplitude[i] = amplitude;
    end
  end

  // Count the entries for each pop count before the pops arrive from the ring writer
  logic [2:0][4:0] count_for;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      count_for[p] = count_q + 5'(pushed) - 5'(p);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + 4'(pushed);
      case ({pop[1], pop[0]})
        2'b01, 2'b10: count_q <= count_for[1];
        2'b11: count_q <= count_for[2];
        default: count_q <= count_for[0];
      endcase
    end
  end

  // Rotate the one-hot copies of the read pointer
  for (genvar i = 0; i < 2; i++) begin : g_read_select
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_select_q[i] <= ENTRIES'(1) << i;
      end else begin
        case ({pop[1], pop[0]})
          2'b01: read_select_q[i] <= {read_select_q[i][ENTRIES-2:0], read_select_q[i][ENTRIES-1]};
          2'b11: read_select_q[i] <= {read_select_q[i][ENTRIES-3:0], read_select_q[i][ENTRIES-1:ENTRIES-2]};
          default: read_select_q[i] <= read_select_q[i];
        endcase
      end
    end
  end

endmodule
