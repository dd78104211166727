// Window bank with its ring reader and writer

module sed_window_bank
  import sed_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // revolution control
  input  logic                     active,
  input  logic                     draining_next,
  input  logic                     become_active,
  input  logic                     become_draining,
  input  logic [ANGLE_W:0]         reach_next,
  input  logic [ANGLE_W:0]         expiry_bound_next,
  input  logic [ANGLE_W-1:0]       column_angle_next,
  input  logic                     column_candidates_next,

  // the other bank, which writes the ring this bank reads and reads the ring it writes
  input  logic [10:0]              other_write_count,
  input  logic                     other_draining,
  input  logic [10:0]              other_read_pointer,
  input  logic                     other_reads_issued,
  input  logic                     other_write_backlog,

  // entries seen by the match
  output logic [2:0]               head,
  output record_t [7:0]            entry_record,
  output logic [7:0][2:0]          entry_match_lane,
  output logic [7:0]               entry_usable,
  output logic [7:0]               entry_load,
  output logic [7:0]               entry_load_second,
  output logic [1:0][ANGLE_W-1:0]  fill_angle,

  // registered updates that land at this edge, and the hits still in the reduction
  input  logic [7:0]               update_enable,
  input  logic [7:0][15:0]         update_peak,
  input  logic [7:0][17:0]         update_sum,
  input  logic [7:0][2:0]          update_lane,
  input  logic [7:0]               pending,

  // new records at the head of the queue
  input  logic [1:0]               new_valid,
  input  record_t [1:0]            new_record,
  output logic [1:0]               new_take,

  // closes
  input  logic [2:0][1:0]          running_slots_for,
  input  logic [1:0]               other_close_demand,
  input  logic                     close_stage_load,
  output logic [1:0]               close_valid,
  output record_t [1:0]            close_record,
  output logic [1:0]               close_demand,

  // read ring, one port per bank
  output logic [1:0]               read_request,
  output logic [1:0][8:0]          read_address,
  input  record_t [1:0]            read_data,

  // write ring, one port per bank
  input  logic [1:0]               write_blocked,
  output logic [1:0]               write_request,
  output logic [1:0][8:0]          write_address,
  output record_t [1:0]            write_data,

  // writes into the ring this bank reads, one per bank, as requested by the other bank and
  // as registered for the SRAM
  input  logic [1:0]               other_write_request,
  input  logic [1:0][8:0]          other_write_address,
  input  record_t [1:0]            copy_record,

  // status and losses
  output logic [10:0]              write_count,
  output logic [10:0]              read_pointer,
  output logic                     reads_issued,
  output logic                     drain_empty,
  output logic                     write_backlog,
  output logic [1:0]               window_lost_pulse,
  output logic [1:0]               ring_lost_pulse,
  output logic [1:0]               close_dropped_pulse
);

  // A read takes five cycles from issue to intake, so five records per bank keep one per cycle
  localparam int DEPTH = 5;
  localparam int COPIES = 8 + 2 * DEPTH;
  localparam int RETIRE_DEPTH = 6;
  localparam int HELD_DEPTH = 4;
  localparam int YIELD_LEVEL = 3;

  // Compare two angles through a tree of bit pairs, because the ripple form that the area
  // mapping keeps is too deep for the ring writer's walk
  function automatic logic angle_below(logic [ANGLE_W:0] a, logic [ANGLE_W:0] b);
    logic [31:0] below;
    logic [31:0] equal;
    below = '0;
    equal = '1;
    for (int i = 0; i <= ANGLE_W; i++) begin
      below[i] = ~a[i] & b[i];
      equal[i] = a[i] ~^ b[i];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i + span < 32; i = i + 2 * span) begin
        below[i] = below[i+span] | (equal[i+span] & below[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return below[0];
  endfunction

  // Compare two ring indices through the same tree
  function automatic logic index_below(logic [10:0] a, logic [10:0] b);
    return angle_below((ANGLE_W+1)'(a), (ANGLE_W+1)'(b));
  endfunction

  // Keep the drain role inverted in a flip-flop beside its loads, because the role fans out to
  // most of the bank and leads into the copy and the retirement. Held with the same value,
  // synthesis would merge it into the merge's role register.
  logic draining;
  logic not_draining_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      not_draining_q <= 1'b1;
    end else begin
      not_draining_q <= ~draining_next;
    end
  end

  assign draining = ~not_draining_q;

  // window state
  record_t [7:0]    entries;
  record_t [7:0]    entry_next;
  logic [1:0][7:0]  head_select_q;
  logic [1:0][7:0]  due_select_q;
  logic [7:0][2:0]  match_lanes;
  logic [7:0]       unmatchable;
  logic [7:0]       matched;
  logic [7:0]       expired;
  logic [2:0]       head_q;
  logic [3:0]       count_q;
  logic [3:0]       drain_left_q;
  logic [1:0]       window_has_q;
  logic [1:0]       window_short_q;
  logic [ANGLE_W-1:0] head_angle_q;

  // reader state
  logic [10:0]              read_pointer_q;
  logic [10:0]              read_limit_q;
  logic [10:0]              read_index_q;
  logic [10:0]              write_index_q;
  logic                     intake_parity_q;
  logic                     intake_even_q;
  logic [1:0]               issue_stage1;
  logic [1:0]               issue_stage2;
  logic [1:0]               issue_stage3;
  record_t [1:0][DEPTH-1:0] fifo;
  logic [1:0][DEPTH-1:0]    fifo_read_q;
  logic [1:0][ANGLE_W-1:0]  fifo_head_angle_q;
  logic [1:0][2:0]          fifo_head_lane_q;
  logic [1:0]               fifo_head_closed_q;
  logic [1:0][ANGLE_W-1:0]  fifo_head_angle_d;
  logic [1:0][2:0]          fifo_head_lane_d;
  logic [1:0]               fifo_head_closed_d;
  logic [1:0][ANGLE_W-1:0]  next_angle_q;
  logic [1:0][2:0]          next_lane_q;
  logic [1:0]               next_closed_q;
  logic [1:0]               next_unmatchable_q;
  logic [1:0][2:0]          fifo_write_q;
  logic [1:0][2:0]          fifo_count_q;

  // retired records waiting for the writer, in ring order
  record_t [RETIRE_DEPTH-1:0] retired;
  logic [RETIRE_DEPTH-1:0]    retired_matched;
  logic [RETIRE_DEPTH-1:0]    retired_unread;
  logic [1:0][7:0]            retired_source_q;
  logic [1:0]                 late_q;
  logic [1:0]                 late_counted_q;
  logic [1:0][RETIRE_DEPTH-1:0] late_slot_q;
  logic [RETIRE_DEPTH-1:0]    unsettled;
  logic [7:0]                 moved_q;
  logic [7:0]                 apply;
  logic [1:0][RETIRE_DEPTH-1:0] retired_write_q;
  logic [3:0][RETIRE_DEPTH-1:0] retired_select_q;
  logic [1:0][RETIRE_DEPTH-1:0] retired_skip_q;
  logic [RETIRE_DEPTH-1:0]    retired_matched_d;
  logic [2:0]                 retired_count_q;

  // unmatchable records waiting for the close port
  logic [1:0]               hold_any;
  record_t [1:0]            hold_record;
  record_t [HELD_DEPTH-1:0] held;
  logic [1:0]               held_read_q;
  logic [1:0][HELD_DEPTH-1:0] held_select_q;
  logic [2:0]               held_count_q;
  logic [HELD_DEPTH-1:0][3:0] held_ahead_q;
  logic                     held_first_q;
  logic                     held_one_q;
  logic [1:0]               slot_held_q;
  logic [1:0]               slot_due_q;
  logic [1:0]               from_window_q;
  logic                     second_from_head_q;
  logic [1:0]               pick_window_q;
  logic                     pick_held_head_q;
  logic                     pick_tail_q;
  logic [1:0]               held_due_q;
  logic [HELD_DEPTH-1:0]    held_expires;
  record_t [1:0]            held_head;

  // writer state
  logic [10:0]      write_count_q;
  logic [4:0]       copy_count_q;
  logic             copy_even_q;

  assign head = head_q;
  assign entry_record = entries;
  assign entry_match_lane = match_lanes;

  // Drop the update of an entry that retired at the last edge, because the update belongs
  // to the retired copy and the entry may hold a new record
  assign apply = update_enable & ~moved_q;
  assign write_count = write_count_q;
  assign read_pointer = read_pointer_q;

  // Mark the entries inside the window
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [2:0] position;
      position = 3'(e) - head_q;
      entry_usable[e] = active & ({1'b0, position} < count_q) & ~unmatchable[e];
    end
  end

  // Issue reads while the read-ahead has room
  logic [10:0]     read_limit;
  logic [1:0][2:0] reserved;
  logic [10:0]     read_index_1;
  logic            issue_0;
  logic            issue_1;

  // Steer the reader and the copy by a copy of the role of their own, because the role itself
  // fans out to most of the bank and the read limit leads into the ring writer's walk
  logic reader_active_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reader_active_q <= 1'b0;
    end else begin
      reader_active_q <= become_active | (active & ~become_draining);
    end
  end

  assign read_limit = reader_active_q ? other_write_count : read_limit_q;
  assign read_index_1 = read_index_q;

  // Count the reads that each bank's read-ahead has taken or will take
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reserved[b] = fifo_count_q[b] + 3'(issue_stage1[b]) + 3'(issue_stage2[b]) + 3'(issue_stage3[b]);
    end
  end

  // Hold the drain's reads while the running revolution's retired records wait for a write,
  // unless that write waits for this read pointer. The drain would otherwise read its ring in
  // every cycle, and the running revolution's retirement would stall behind it.
  logic drain_yield;

  assign write_backlog = retired_count_q >= 3'(RETIRE_DEPTH - 2);
  assign drain_yield = draining & other_write_backlog & index_below(other_write_count, read_pointer_q);

  // Decide the reads against both limits and pick by the role afterwards, so that the role
  // register does not lead into the compares. The second read needs only an equality test,
  // because the first one already lies below the limit.
  logic [1:0] issue_0_for;
  logic [1:0] issue_1_for;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [10:0] limit;
      logic [1:0]  room;
      logic        start;
      limit = (r == 1) ? other_write_count : read_limit_q;
      start = (r == 1) | draining;
      // Leave a bank to the late writes of the drain while the read-ahead of that bank is
      // comfortable, because at two records a column the reads would otherwise take every cycle
      for (int b = 0; b < 2; b++) begin
        room[b] = (reserved[b] < 3'(DEPTH)) & ~((r == 1) & other_draining & (reserved[b] >= 3'(YIELD_LEVEL)));
      end
      issue_0_for[r] = start & index_below(read_pointer_q, limit) & room[read_pointer_q[0]] & ~drain_yield;
      issue_1_for[r] = issue_0_for[r] & (read_index_1 != limit) & room[read_index_1[0]];
    end
  end

  assign issue_0 = reader_active_q ? issue_0_for[1] : issue_0_for[0];
  assign issue_1 = reader_active_q ? issue_1_for[1] : issue_1_for[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_request[b] = (issue_0 & (read_pointer_q[0] == 1'(b))) | (issue_1 & (read_index_1[0] == 1'(b)));
      read_address[b] = (read_pointer_q[0] == 1'(b)) ? read_pointer_q[9:1] : read_index_1[9:1];
    end
  end

  assign reads_issued = read_pointer_q == read_limit;

  // Present the next two records of the read-ahead in ring order
  logic [1:0]      next_valid;
  record_t [1:0]   next_record;
  logic [1:0]      next_unmatchable;
  logic            reads_empty;
  logic            previous_exhausted;

  assign next_valid[0] = fifo_count_q[intake_parity_q] != 3'd0;
  assign next_valid[1] = next_valid[0] & (fifo_count_q[~intake_parity_q] != 3'd0);
  // Read each bank's oldest record through its one-hot pointer, then order the two banks
  record_t [1:0] fifo_head;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      record_t [DEPTH-1:0] slots;
      logic [DEPTH-1:0]    read_select;
      record_t             oldest;
      slots = fifo[b];
      read_select = fifo_read_q[b];
      oldest = '0;
      for (int k = 0; k < DEPTH; k++) begin
        oldest = oldest | (slots[k] & {64{read_select[k]}});
      end
      fifo_head[b] = oldest;
    end
  end

  // Order the records by an inverted copy of the parity, because the record multiplexers load
  // it heavily and the parity itself leads into the ring writer's walk. The angle, lane and
  // closed bit come from registers that are already in ring order, so that no decision waits
  // for the record multiplexers.
  always_comb begin
    record_t first;
    record_t second;
    first = intake_even_q ? fifo_head[0] : fifo_head[1];
    second = intake_even_q ? fifo_head[1] : fifo_head[0];
    first.angle = next_angle_q[0];
    first.lane = next_lane_q[0];
    first.closed = next_closed_q[0];
    second.angle = next_angle_q[1];
    second.lane = next_lane_q[1];
    second.closed = next_closed_q[1];
    next_record[0] = first;
    next_record[1] = second;
  end

  assign next_unmatchable = next_unmatchable_q;

  assign reads_empty = (issue_stage1 == 2'b00) & (issue_stage2 == 2'b00) & (issue_stage3 == 2'b00)
                     & (fifo_count_q[0] == 3'd0) & (fifo_count_q[1] == 3'd0);
  assign previous_exhausted = reads_issued & reads_empty & ~(reader_active_q & other_draining);
  assign drain_empty = (drain_left_q == 4'd0) & reads_issued & reads_empty
                     & (retired_count_q == 3'd0) & (held_count_q == 3'd0);

  // Retire expired records from the head on registered flags alone, through one-hot copies
  // of the head and the entry behind it
  logic [1:0]      retire_ready;
  logic [1:0]      retire_from_window;
  logic [1:0]      retire;
  record_t [1:0]   retire_record;
  logic [1:0]      retire_matched;
  logic [1:0]      retire_counted;
  logic [1:0]      retire_pending;
  logic [1:0]      retire_unread;
  logic [1:0]      window_retired;
  logic [1:0]      held_retired;
  logic [1:0]      fifo_retired;
  logic [2:0]      retired_room;

  assign retired_room = 3'(RETIRE_DEPTH) - retired_count_q;

  // A held record whose predecessors have all left the window retires in their place once the
  // column has passed it, so that the writer carries it in ring order when the port has no
  // room. Slot 0 takes the held head when no entry is ahead of it, and slot 1 takes the held
  // record that follows slot 0 in ring order. The window never retires past a held record, and
  // the read-ahead waits for all of them. A record that can never match also waits for its
  // expiry in the window, because a record carried early would be written ahead of new records
  // of smaller angle.
  logic [1:0][7:0] slot_select;
  logic [1:0][7:0] due_select;
  record_t [1:0]   window_record;

  always_comb begin
    retire_from_window = from_window_q;
    slot_select[0] = head_select_q[0];
    slot_select[1] = second_from_head_q ? head_select_q[0] : head_select_q[1];
    due_select[0] = due_select_q[0];
    due_select[1] = second_from_head_q ? due_select_q[0] : due_select_q[1];
    for (int i = 0; i < 2; i++) begin
      if (slot_held_q[i]) begin
        retire_ready[i] = slot_due_q[i];
      end else if (retire_from_window[i]) begin
        retire_ready[i] = draining | (|(expired & due_select[i]));
      end else if (draining & (held_count_q == 3'd0)) begin
        retire_ready[i] = (i == 0) ? next_valid[0] : (window_has_q[0] ? next_valid[0] : next_valid[1]);
      end else begin
        retire_ready[i] = 1'b0;
      end
    end
    retire[0] = retire_ready[0] & (retired_room >= 3'd1);
    retire[1] = retire[0] & retire_ready[1] & (retired_room >= 3'd2);
    window_retired = 2'(retire[0] & retire_from_window[0]) + 2'(retire[1] & retire_from_window[1]);
    held_retired = 2'(retire[0] & slot_held_q[0]) + 2'(retire[1] & slot_held_q[1]);
    fifo_retired = 2'(retire[0]) + 2'(retire[1]) - window_retired - held_retired;
    for (int i = 0; i < 2; i++) begin
      retire_unread[i] = draining & ~slot_held_q[i] & ~retire_from_window[i];
    end
  end

  // Forward the update that lands at this edge into the retired copy, by selecting the next
  // value of the entry. Every entry has adders of its own, so the select follows them and its
  // fanout stays off the adders.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [7:0] select;
      select = head_select_q[i];
      window_record[i] = '0;
      for (int e = 0; e < 8; e++) begin
        window_record[i] = window_record[i] | (entry_next[e] & {64{select[e]}});
      end
    end
    for (int i = 0; i < 2; i++) begin
      logic [7:0] select;
      select = slot_select[i];
      if (!pick_window_q[i]) begin
        retire_record[i] = (i == 1 && !pick_held_head_q) ? held_head[1] : held_head[0];
      end else if (i == 1 && !pick_tail_q) begin
        retire_record[i] = window_record[0];
      end else if (window_short_q[i]) begin
        retire_record[i] = (i == 1 && window_short_q[0]) ? next_record[1] : next_record[0];
      end else begin
        retire_record[i] = window_record[i];
      end
      if (retire_from_window[i]) begin
        retire_counted[i] = |((matched | apply) & select);
        retire_pending[i] = |(pending & select);
      end else begin
        retire_counted[i] = 1'b0;
        retire_pending[i] = 1'b0;
      end
      retire_matched[i] = retire_counted[i] | retire_pending[i];
    end
  end

  // Note the retiring entries
  logic [7:0] retiring;

  always_comb begin
    retiring = '0;
    for (int i = 0; i < 2; i++) begin
      retiring = retiring | (slot_select[i] & {8{retire[i] & retire_from_window[i]}});
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      moved_q <= '0;
      retired_source_q <= '0;
    end else begin
      moved_q <= retiring;
      retired_source_q <= slot_select;
    end
  end

  // Take read-ahead records into freed entries, holding unmatchable ones for the close port
  logic [3:0]      count_after;
  logic [2:0]      tail;
  logic [1:0]      intake;
  logic [1:0]      hold;

  assign count_after = count_q - 4'(window_retired);
  assign tail = head_q + count_q[2:0];

  // Decide the intake for each retire count
  logic [2:0][1:0]      intake_for;
  logic [2:0][1:0]      hold_for;
  logic [2:0][1:0][1:0] enter_offset_for;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      logic            stop;
      logic [1:0]      entered;
      logic [2:0]      held_after;
      logic [3:0]      room;
      logic [1:0]      intake_row;
      logic [1:0]      hold_row;
      logic [1:0][1:0] offset_row;
      intake_row = 2'b00;
      hold_row = 2'b00;
      offset_row = '0;
      entered = 2'd0;
      held_after = held_count_q;
      room = 4'd8 - count_q + 4'(w);
      stop = ~active;
      for (int k = 0; k < 2; k++) begin
        if (stop | ~next_valid[k]) begin
          stop = 1'b1;
        end else if (next_unmatchable[k] & (held_after < 3'(HELD_DEPTH))) begin
          hold_row[k] = 1'b1;
          held_after = held_after + 3'd1;
        end else if ({2'd0, entered} < room) begin
          intake_row[k] = 1'b1;
          offset_row[k] = entered;
          entered = entered + 2'd1;
        end else begin
          stop = 1'b1;
        end
      end
      intake_for[w] = intake_row;
      hold_for[w] = hold_row;
      enter_offset_for[w] = offset_row;
    end
  end

  always_comb begin
    case (window_retired)
      2'd1: begin
        intake = intake_for[1];
        hold = hold_for[1];
      end
      2'd2: begin
        intake = intake_for[2];
        hold = hold_for[2];
      end
      default: begin
        intake = intake_for[0];
        hold = hold_for[0];
      end
    endcase
  end

  // Find the previous record that follows the retired ones
  logic               beyond_valid;
  logic [ANGLE_W-1:0] beyond_angle;

  always_comb begin
    if (!pick_window_q[0]) begin
      beyond_valid = 1'b1;
      beyond_angle = held_head[0].angle;
    end else if (window_has_q[0]) begin
      beyond_valid = 1'b1;
      beyond_angle = head_angle_q;
    end else begin
      beyond_valid = next_valid[0];
      beyond_angle = next_record[0].angle;
    end
  end

  // Compare queued new records with the previous records ahead of them, reading the retired
  // records through one-hot copies of the read pointer. The angles and lanes that the walk
  // decides on have copies of their own, and the records that it only moves are read through
  // inverse copies, which keeps the wide record multiplexers off the start of the walk.
  logic [2:0]               retired_valid;
  logic [2:0][ANGLE_W-1:0]  retired_angle;
  logic [1:0][2:0]          retired_lane;
  record_t [1:0]            retired_head;
  logic [2:0]               retired_head_matched;
  logic [2:0]               retired_head_unread;
  logic [1:0]               retired_ready;
  logic [1:0][2:0]          new_before;
  logic                     unread_beyond;
  logic [ANGLE_W:0]         expiry_bound_q;
  logic                     nothing_matched;
  logic [1:0]               new_due;
  logic [5:0]               new_passes;

  // A previous record that the drain takes without ever having read it into the window can
  // only close, so the finished revolution's new records are written ahead of it. Otherwise
  // they would hold their queue entries for as long as the drain runs, and the running
  // revolution's candidates would find the queue full. When such a record is carried, its
  // closed bit stands for it in the ring, and no record is ever matched against it.
  assign unread_beyond = draining & pick_window_q[0] & ~window_has_q[0];

  // A running revolution's new record that the column has passed by the tolerance can no
  // longer be matched, and neither can any previous record of smaller angle. While no window
  // entry or retired record carries an update, every such previous record can only close, so
  // the new record is written ahead of those that are not yet retired, and ahead of a retired
  // one that closes in the same cycle. A jump of angle that brings many previous records due at
  // once would otherwise hold the revolution's new records in the queue up to the strobe and
  // past it, where they take the next revolution's room. A retired record that must be carried
  // keeps its turn at the write slots, so the window keeps retiring.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expiry_bound_q <= {1'b1, ANGLE_W'(0)};
    end else begin
      expiry_bound_q <= expiry_bound_next;
    end
  end

  assign nothing_matched = active & ~|(matched | apply | pending) & ~|retired_matched;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      new_due[j] = nothing_matched & ~expiry_bound_q[ANGLE_W] & (new_record[j].angle < expiry_bound_q[ANGLE_W-1:0]);
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [RETIRE_DEPTH-1:0] skip;
      skip = retired_skip_q[i];
      retired_head[i] = '0;
      for (int k = 0; k < RETIRE_DEPTH; k++) begin
        retired_head[i] = retired_head[i] | (retired[k] & {64{~skip[k]}});
      end
    end
    for (int i = 0; i < 3; i++) begin
      logic [RETIRE_DEPTH-1:0] select;
      logic [ANGLE_W-1:0]      angle;
      logic [2:0]              lane;
      select = retired_select_q[i];
      retired_valid[i] = retired_count_q > 3'(i);
      angle = '0;
      lane = '0;
      for (int k = 0; k < RETIRE_DEPTH; k++) begin
        angle = angle | (retired[k].angle & {ANGLE_W{select[k]}});
        lane = lane | (retired[k].lane & {3{select[k]}});
      end
      retired_angle[i] = angle;
      if (i < 2) begin
        retired_lane[i] = lane;
      end
      retired_head_matched[i] = |(retired_matched & select);
      retired_head_unread[i] = draining & |(retired_unread & select);
      if (i < 2) begin
        retired_ready[i] = retired_valid[i] & ~|(unsettled & select);
      end
    end
    for (int j = 0; j < 2; j++) begin
      logic [2:0] earlier;
      for (int i = 0; i < 3; i++) begin
        if (retired_valid[i]) begin
          earlier[i] = retired_head_unread[i] | angle_below({1'b0, new_record[j].angle}, {1'b0, retired_angle[i]});
        end else if (unread_beyond | new_due[j]) begin
          earlier[i] = 1'b1;
        end else if (beyond_valid) begin
          earlier[i] = angle_below({1'b0, new_record[j].angle}, {1'b0, beyond_angle});
        end else begin
          earlier[i] = previous_exhausted & ~window_has_q[0];
        end
      end
      new_before[j] = earlier;
      for (int i = 0; i < 3; i++) begin
        new_passes[3 * j + i] = new_due[j] & retired_valid[i] & ~retired_head_matched[i];
      end
    end
  end

  // Find the write slots that the banks and the reader leave free
  logic [10:0] write_index_1;
  logic [1:0]  write_full;
  logic [1:0]  write_free;
  logic [1:0]  slot_free;

  assign write_index_1 = write_index_q;

  // Prepare the next write counts ahead of the merge, and the index behind each of them
  logic [3:0][10:0] write_step;
  logic [3:0][10:0] write_index_step;

  assign write_step[0] = write_count_q;
  assign write_step[1] = write_index_1;
  assign write_step[2] = write_index_1;
  assign write_step[3] = write_count_q + 11'd2;
  assign write_index_step[0] = write_index_1;
  assign write_index_step[1] = write_step[3];
  assign write_index_step[2] = write_step[3];
  assign write_index_step[3] = write_count_q + 11'd3;
  assign write_full[0] = write_count_q[10];
  assign write_full[1] = write_index_1[10];
  assign write_free[0] = ~write_blocked[write_count_q[0]]
                       & (~other_draining | other_reads_issued | index_below(write_count_q, other_read_pointer));
  assign write_free[1] = ~write_blocked[write_index_1[0]]
                       & (~other_draining | other_reads_issued | index_below(write_index_1, other_read_pointer));
  assign slot_free[0] = write_full[0] | write_free[0];
  assign slot_free[1] = slot_free[0] & (write_full[1] | write_free[1]);

  // Find this bank's close slots from registers. A running bank picks its share by the
  // draining bank's demand, and the drain takes its own demand. The running revolution carries
  // its closes while the drain and the seam entries hold both slots and its retired records
  // back up, so that its retirement does not wait for the whole drain.
  logic [1:0] running_slots;
  logic [1:0] close_slots;
  logic       close_defer;

  always_comb begin
    case (other_draining ? other_close_demand : 2'd0)
      2'd0: running_slots = running_slots_for[0];
      2'd1: running_slots = running_slots_for[1];
      default: running_slots = running_slots_for[2];
    endcase
    if (!close_stage_load) begin
      close_slots = 2'd0;
    end else if (draining) begin
      close_slots = close_demand;
    end else if (active) begin
      close_slots = running_slots;
    end else begin
      close_slots = 2'd0;
    end
    close_defer = ~close_stage_load | (active & write_backlog & (running_slots == 2'd0));
  end

  // Leave the merge the close slots that the held records do not take
  logic [1:0] held_closed;
  logic [1:0] merge_slots;

  always_comb begin
    if ((held_first_q | held_one_q) & held_due_q[0]) begin
      held_closed = 2'd0;
    end else if (held_count_q >= 3'(close_slots)) begin
      held_closed = close_slots;
    end else begin
      held_closed = held_count_q[1:0];
    end
    merge_slots = close_slots - held_closed;
  end

  // Merge retired and new records, up to two writes and two closes per cycle. The merge is a
  // walk over the states (new records taken, retired records taken, closes used). Every state
  // decides its step in parallel, and a one-hot reach vector then follows the walk, so the
  // depth is four small AND-OR stages instead of four chained priority steps.
  logic [1:0]    taken;
  logic [1:0]    new_count;
  logic [1:0]    write_used;
  logic [1:0]    close_used;
  record_t [1:0] slot_record;
  record_t [1:0] merge_close;

  logic [1:0]  new_low;
  logic [1:0]  retired_low;
  logic [26:0] close_new;

  // Number the states in the step and reach vectors
  function automatic logic [4:0] state_bit(int n, int t, int c);
    return 5'(9 * n + 3 * t + c);
  endfunction

  // A record left in lanes 0 to 2 can never be matched again, so it closes here when the
  // port has room instead of taking a write now and a read in the next revolution
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      new_low[k] = new_record[k].lane < 3'd3;
      retired_low[k] = retired_lane[k] < 3'd3;
    end
  end

  // Walk once for each number of free write slots and pick the walk by the free slots last.
  // The free slots wait for the other bank's read decision, which is the latest input.
  logic [2:0][26:0] end_for;
  logic [2:0][26:0] close_new_for;
  logic [2:0][26:0] write_new_for;
  logic [2:0][26:0] close_old_for;
  logic [2:0][26:0] write_old_for;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 3; c++) begin
          logic       new_here;
          logic       close_free;
          logic [4:0] s;
          s = state_bit(n, t, c);
          new_here = (n < 2) && new_valid[n % 2];
          close_free = 2'(c) < merge_slots;
          close_new[s] = new_here & new_low[n % 2] & close_free;
        end
      end
    end
    for (int f = 0; f < 3; f++) begin
      logic [26:0] write_new;
      logic [26:0] close_old;
      logic [26:0] write_old;
      logic [26:0] rest;
      logic [26:0] reach;

      // Decide the step of every state
      for (int n = 0; n < 3; n++) begin
        for (int t = 0; t < 3; t++) begin
          for (int c = 0; c < 3; c++) begin
            logic       new_here;
            logic       old_here;
            logic       close_free;
            logic       write_free_here;
            logic [2:0] earlier;
            int         w;
            logic [4:0] s;
            w = n + t - c;
            s = state_bit(n, t, c);
            earlier = new_before[n % 2];
            new_here = (n < 2) && new_valid[n % 2];
            old_here = (t < 2) && retired_ready[t % 2];
            close_free = 2'(c) < merge_slots;
            write_free_here = (w >= 0) && (w < f);
            write_new[s] = new_here & ~close_new[s] & (earlier[t] | (new_passes[3 * (n % 2) + t] & close_free))
                         & write_free_here;
            rest[s] = ~close_new[s] & ~write_new[s] & old_here;
            if (retired_head_matched[t % 2]) begin
              close_old[s] = rest[s] & retired_low[t % 2] & close_free;
              write_old[s] = rest[s] & ~close_old[s] & write_free_here;
            end else begin
              close_old[s] = rest[s] & close_free;
              write_old[s] = rest[s] & ~close_free & close_defer & write_free_here;
            end
          end
        end
      end

      // Follow the walk from the empty state
      for (int n = 0; n < 3; n++) begin
        for (int t = 0; t < 3; t++) begin
          for (int c = 0; c < 3; c++) begin
            logic [4:0] s;
            logic [4:0] from_close_new;
            logic [4:0] from_write_new;
            logic [4:0] from_close_old;
            logic [4:0] from_write_old;
            s = state_bit(n, t, c);
            from_close_new = state_bit((n+2)%3, t, (c+2)%3);
            from_write_new = state_bit((n+2)%3, t, c);
            from_close_old = state_bit(n, (t+2)%3, (c+2)%3);
            from_write_old = state_bit(n, (t+2)%3, c);
            reach[s] = (n == 0) && (t == 0) && (c == 0);
            if (n > 0 && c > 0) begin
              reach[s] = reach[s] | (reach[from_close_new] & close_new[from_close_new]);
            end
            if (n > 0) begin
              reach[s] = reach[s] | (reach[from_write_new] & write_new[from_write_new]);
            end
            if (t > 0 && c > 0) begin
              reach[s] = reach[s] | (reach[from_close_old] & close_old[from_close_old]);
            end
            if (t > 0) begin
              reach[s] = reach[s] | (reach[from_write_old] & write_old[from_write_old]);
            end
          end
        end
      end

      end_for[f] = reach & ~close_new & ~write_new & ~close_old & ~write_old;
      close_new_for[f] = reach & close_new;
      write_new_for[f] = reach & write_new;
      close_old_for[f] = reach & close_old;
      write_old_for[f] = reach & write_old;
    end
  end

  // Pick the walk by the free write slots
  logic [2:0]  free_count;
  logic [26:0] end_step;
  logic [26:0] close_new_step;
  logic [26:0] write_new_step;
  logic [26:0] close_old_step;
  logic [26:0] write_old_step;

  assign free_count = {slot_free[1], slot_free[0] & ~slot_free[1], ~slot_free[0]};

  always_comb begin
    end_step = '0;
    close_new_step = '0;
    write_new_step = '0;
    close_old_step = '0;
    write_old_step = '0;
    for (int f = 0; f < 3; f++) begin
      end_step = end_step | (end_for[f] & {27{free_count[f]}});
      close_new_step = close_new_step | (close_new_for[f] & {27{free_count[f]}});
      write_new_step = write_new_step | (write_new_for[f] & {27{free_count[f]}});
      close_old_step = close_old_step | (close_old_for[f] & {27{free_count[f]}});
      write_old_step = write_old_step | (write_old_for[f] & {27{free_count[f]}});
    end
  end

  // Read the counts and the records off the states passed
  always_comb begin
    taken = 2'd0;
    new_count = 2'd0;
    write_used = 2'd0;
    close_used = 2'd0;
    slot_record = '0;
    merge_close = '0;
    for (int n = 0; n < 3; n++) begin
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 3; c++) begin
          int         w;
          logic [4:0] s;
          record_t    old_record;
          w = n + t - c;
          s = state_bit(n, t, c);
          old_record = retired_head[t % 2];
          old_record.closed = ~retired_head_matched[t % 2];
          if (end_step[s]) begin
            taken = taken | 2'(t);
            new_count = new_count | 2'(n);
            close_used = close_used | 2'(c);
            write_used = write_used | 2'(w);
          end
          if (c < 2) begin
            if (close_new_step[s]) begin
              merge_close[c % 2] = merge_close[c % 2] | new_record[n % 2];
            end
            if (close_old_step[s]) begin
              merge_close[c % 2] = merge_close[c % 2] | retired_head[t % 2];
            end
          end
          if (w >= 0 && w < 2) begin
            if (write_new_step[s]) begin
              slot_record[w % 2] = slot_record[w % 2] | new_record[n % 2];
            end
            if (write_old_step[s]) begin
              slot_record[w % 2] = slot_record[w % 2] | old_record;
            end
          end
        end
      end
    end
    merge_close[0].closed = 1'b1;
    merge_close[1].closed = 1'b1;
  end

  assign new_take = {new_count == 2'd2, new_count != 2'd0};

  // Close held records first, so that their count is known before the merge runs
  logic [1:0]    all_closes;
  logic [1:0]    close_valid_next;
  record_t [1:0] all_close_record;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [HELD_DEPTH-1:0] select;
      select = held_select_q[i];
      held_head[i] = '0;
      for (int k = 0; k < HELD_DEPTH; k++) begin
        held_head[i] = held_head[i] | (held[k] & {64{select[k]}});
      end
    end
  end

  always_comb begin
    all_closes = held_closed + close_used;
    all_close_record[0] = (held_closed != 2'd0) ? held_head[0] : merge_close[0];
    case (held_closed)
      2'd0: all_close_record[1] = merge_close[1];
      2'd1: all_close_record[1] = merge_close[0];
      default: all_close_record[1] = held_head[1];
    endcase
    all_close_record[0].closed = 1'b1;
    all_close_record[1].closed = 1'b1;
  end

  assign close_valid_next = {all_closes == 2'd2, all_closes != 2'd0};

  // Count the closes that will wait at the next edge for each count the merge can take, so
  // that only a pick by that count follows the merge
  logic [2:0]      retired_filled;
  logic [2:0]      retired_count_d;
  logic [2:0]      held_count_d;
  logic [2:0][1:0] demand_for;
  logic [1:0]      close_demand_next;

  assign retired_filled = retired_count_q + 3'(retire[0]) + 3'(retire[1]);
  assign retired_count_d = retired_filled - 3'(taken);
  assign held_count_d = held_count_q + 3'(hold_any[0]) + 3'(hold_any[1]) - 3'(held_closed) - 3'(held_retired);

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [1:0] closing;
      logic [2:0] waiting;
      for (int j = 0; j < 2; j++) begin
        closing[j] = (retired_filled > 3'(t + j)) & ~|(retired_matched_d & retired_select_q[t + j]);
      end
      waiting = 3'(closing[0]) + 3'(closing[1]) + held_count_d;
      demand_for[t] = (waiting >= 3'd2) ? 2'd2 : waiting[1:0];
    end
  end

  assign close_demand_next = demand_for[taken];

  // Stage the closes and their demand beside the walk, so that only flip-flop outputs cross
  // to the close port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      close_valid <= 2'b00;
      close_demand <= 2'd0;
    end else begin
      close_demand <= close_demand_next;
      if (close_stage_load) begin
        close_valid <= close_valid_next;
      end
    end
  end

  sed_ring_register #(.WIDTH(128)) u_close_stage (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .enable  (close_stage_load),
    .d       (all_close_record),
    .q       (close_record)
  );

  // Drive the write ports and report drops at a full ring
  logic [1:0] slot_used;
  logic [1:0] slot_write;

  always_comb begin
    slot_used = {write_used == 2'd2, write_used != 2'd0};
    slot_write = slot_used & ~write_full;
    write_request = 2'b00;
    write_address = '0;
    write_data = '0;
    for (int b = 0; b < 2; b++) begin
      if (write_count_q[0] == 1'(b)) begin
        write_request[b] = slot_write[0];
        write_address[b] = write_count_q[9:1];
        write_data[b] = slot_record[0];
      end else begin
        write_request[b] = slot_write[1];
        write_address[b] = write_index_1[9:1];
        write_data[b] = slot_record[1];
      end
    end
    for (int w = 0; w < 2; w++) begin
      ring_lost_pulse[w] = slot_used[w] & write_full[w] & ~slot_record[w].closed;
      close_dropped_pulse[w] = slot_used[w] & write_full[w] & slot_record[w].closed;
    end
  end

  // Take copies of the first records written into the ring that this bank reads next,
  // the first eight into entries and the next ones into the read-ahead
  logic [1:0]      copy_take;
  logic [1:0]      copy_to_window;
  logic [1:0]      copy_push;
  record_t [1:0]   copy_push_record;

  logic [1:0]    copy_hold;
  logic [1:0]    copy_enter;
  record_t [1:0] copy_ordered;

  // Note the other bank's writes into this ring as the SRAM input registers take them. The valid
  // bits are kept inverted, since synthesis would otherwise merge them into the SRAM write enables.
  logic [1:0] copy_valid;
  logic [1:0] copy_idle_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_idle_q <= 2'b11;
    end else begin
      copy_idle_q <= read_request | ~other_write_request;
    end
  end

  assign copy_valid = ~copy_idle_q;

  // Compare the other bank's write addresses with the two records that the copy expects next
  // before they are registered, for each count that the copy can take in this cycle, and keep
  // only the two results. The addresses come from the other bank's far side, and a registered
  // address left the compare, the take chain and the entry loads on one path of 1,000 um.
  logic [1:0]      copy_hit_q;
  logic [1:0]      copy_hit_d;
  logic [3:0]      copy_match;
  logic [1:0]      copy_taken;
  logic [1:0]      copy_restart_match;
  logic            copy_restart;

  function automatic logic copy_expects(logic [1:0][8:0] address, logic [5:0] index);
    return address[index[0]] == {4'd0, index[5:1]};
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      copy_match[j] = copy_expects(other_write_address, {1'b0, copy_count_q} + 6'(j));
    end
    for (int k = 0; k < 2; k++) begin
      copy_restart_match[k] = copy_expects(other_write_address, 6'(k));
    end
    copy_taken = 2'(copy_take[0]) + 2'(copy_take[1]);
    copy_restart = become_draining & ~become_active;
    for (int k = 0; k < 2; k++) begin
      copy_hit_d[k] = copy_restart ? copy_restart_match[k] : copy_match[copy_taken + 2'(k)];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_hit_q <= 2'b11;
    end else begin
      copy_hit_q <= copy_hit_d;
    end
  end

  // Order the copied records by an inverted copy of the copy count's low bit, which keeps the
  // record multiplexers off the count. The take decisions read the closed bit and lane through
  // the count itself.
  logic [1:0] copy_unmatchable;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      copy_unmatchable[b] = copy_record[b].closed | (copy_record[b].lane < 3'd3);
    end
    copy_ordered[0] = copy_even_q ? copy_record[0] : copy_record[1];
    copy_ordered[1] = copy_even_q ? copy_record[1] : copy_record[0];
  end

  always_comb begin
    logic       chain;
    logic [3:0] window_room;
    logic [2:0] held_after;
    logic [1:0] fifo_room;
    chain = ~reader_active_q;
    window_room = 4'd8 - count_q;
    held_after = held_count_q;
    fifo_room[0] = ~draining & (fifo_count_q[0] < 3'(DEPTH));
    fifo_room[1] = ~draining & (fifo_count_q[1] < 3'(DEPTH));
    copy_push = 2'b00;
    copy_hold = 2'b00;
    copy_enter = 2'b00;
    copy_push_record = copy_record;
    for (int k = 0; k < 2; k++) begin
      logic [10:0] expected;
      expected = {6'd0, copy_count_q} + 11'(k);
      copy_to_window[k] = expected < 11'd8;
      copy_take[k] = 1'b0;
      if (chain & copy_valid[expected[0]] & copy_hit_q[k]) begin
        if (copy_to_window[k] & ~draining & copy_unmatchable[expected[0]] & (held_after < 3'(HELD_DEPTH))) begin
          copy_take[k] = 1'b1;
          copy_hold[k] = 1'b1;
          held_after = held_after + 3'd1;
        end else if (copy_to_window[k] & (window_room > 4'(copy_enter[0]))) begin
          copy_take[k] = 1'b1;
          copy_enter[k] = 1'b1;
        end else if (~copy_to_window[k] & (expected < 11'(COPIES)) & fifo_room[expected[0]]) begin
          copy_take[k] = 1'b1;
          copy_push[expected[0]] = 1'b1;
          copy_push_record[expected[0]] = copy_ordered[k];
        end
      end
      chain = copy_take[k];
    end
  end

  // Load the entries
  logic [1:0]      fill;
  record_t [1:0]   fill_record;
  logic [7:0]      load;
  record_t [7:0]   load_record;
  record_t [7:0]   entry_d;

  // Select the record sources by a copy of the role of their own, because the role itself
  // fans out to most of the bank
  logic copying_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copying_q <= 1'b1;
    end else begin
      copying_q <= ~become_active & (~active | become_draining);
    end
  end

  assign fill = active ? intake : copy_enter;
  assign fill_record = copying_q ? copy_ordered : next_record;

  logic [7:0] load_second;

  // Place the loads for each retire count ahead of the count, so that only a pick by the
  // count follows the retirement
  logic [2:0][7:0] load_for;
  logic [2:0][7:0] load_second_for;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      logic [1:0]      intake_row;
      logic [1:0][1:0] offset_row;
      logic [7:0]      load_row;
      logic [7:0]      second_row;
      intake_row = intake_for[w];
      offset_row = enter_offset_for[w];
      load_row = 8'd0;
      second_row = 8'd0;
      for (int e = 0; e < 8; e++) begin
        for (int k = 0; k < 2; k++) begin
          logic       fill_here;
          logic [1:0] offset;
          fill_here = active ? intake_row[k] : copy_enter[k];
          offset = active ? offset_row[k] : ((k == 1) ? 2'(copy_enter[0]) : 2'd0);
          if (fill_here & (tail + 3'(offset) == 3'(e))) begin
            load_row[e] = 1'b1;
            second_row[e] = k == 1;
          end
        end
      end
      load_for[w] = load_row;
      load_second_for[w] = second_row;
    end
  end

  always_comb begin
    case (window_retired)
      2'd1: begin
        load = load_for[1];
        load_second = load_second_for[1];
      end
      2'd2: begin
        load = load_for[2];
        load_second = load_second_for[2];
      end
      default: begin
        load = load_for[0];
        load_second = load_second_for[0];
      end
    endcase
    for (int e = 0; e < 8; e++) begin
      load_record[e] = load_second[e] ? fill_record[1] : fill_record[0];
    end
  end

  // Update each entry from its own record, which keeps the adders beside the entries and off
  // the other bank
  record_t [7:0] update_record;

  for (genvar e = 0; e < 8; e++) begin : g_update
    sed_ring_update u_entry (
      .record_in  (entries[e]),
      .matched    (matched[e]),
      .group_peak (update_peak[e]),
      .group_sum  (update_sum[e]),
      .group_lane (update_lane[e]),
      .record_out (update_record[e])
    );
  end

  // Open the entry clock gates at the tail and the entry behind it, where a load can land,
  // and pick the load in the data. This keeps the retire count off the gate enables.
  logic [7:0]    may_load;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      may_load[e] = (tail == 3'(e)) | (tail + 3'd1 == 3'(e));
      entry_next[e] = apply[e] ? update_record[e] : entries[e];
    end
  end

  assign entry_load = load;
  assign entry_load_second = load_second;
  assign fill_angle[0] = fill_record[0].angle;
  assign fill_angle[1] = fill_record[1].angle;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [3:0] flags_d;
    logic [3:0] flags_q;

    assign entry_d[e] = load[e] ? load_record[e] : entry_next[e];
    assign flags_d = load[e] ? {load_record[e].closed | (load_record[e].lane < 3'd3), load_record[e].lane} : flags_q;

    sed_ring_register #(.WIDTH(64)) u_record (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (may_load[e] | apply[e]),
      .d       (entry_d[e]),
      .q       (entries[e])
    );

    sed_ring_register #(.WIDTH(4)) u_flags (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (may_load[e]),
      .d       (flags_d),
      .q       (flags_q)
    );

    assign unmatchable[e] = flags_q[3];
    assign match_lanes[e] = flags_q[2:0];
  end

  // Test expiry against the next column for the kept and the incoming records alike. The
  // tolerance is taken off the column once, so each record needs only a compare.
  logic [ANGLE_W:0] expiry_bound;
  logic [7:0]       expires_held;
  logic [1:0]       expires_fill;

  assign expiry_bound = expiry_bound_next;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      expires_held[e] = ~expiry_bound[ANGLE_W] & (entries[e].angle < expiry_bound[ANGLE_W-1:0]);
    end
    for (int k = 0; k < 2; k++) begin
      expires_fill[k] = ~expiry_bound[ANGLE_W] & (fill_record[k].angle < expiry_bound[ANGLE_W-1:0]);
    end
  end

  // Track the match flags and expiry one column ahead
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      matched <= '0;
      expired <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        expired[e] <= load[e] ? expires_fill[load_second[e]] : expires_held[e];
        if (load[e]) begin
          matched[e] <= 1'b0;
        end else if (apply[e]) begin
          matched[e] <= 1'b1;
        end
      end
    end
  end

  // Count the window entries that the next cycle retires from, and flag the first two apart
  // from the count. The inverse flags select the retired records, which keeps the record
  // multiplexers off the flags that the retirement decisions use.
  logic [3:0] window_records_d;

  always_comb begin
    if (draining) begin
      window_records_d = drain_left_q - 4'(window_retired);
    end else if (active | become_active) begin
      window_records_d = count_after + 4'(fill[0]) + 4'(fill[1]);
    end else begin
      window_records_d = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_q <= '0;
      count_q <= '0;
      drain_left_q <= '0;
      window_has_q <= '0;
      window_short_q <= '1;
    end else begin
      head_q <= head_q + 3'(window_retired);
      count_q <= count_after + 4'(fill[0]) + 4'(fill[1]);
      if (become_draining) begin
        drain_left_q <= count_after + 4'(fill[0]) + 4'(fill[1]);
      end else if (draining) begin
        drain_left_q <= drain_left_q - 4'(window_retired);
      end
      window_has_q <= {window_records_d > 4'd1, window_records_d != 4'd0};
      window_short_q <= {window_records_d <= 4'd1, window_records_d == 4'd0};
    end
  end

  // Keep the angle of the head entry in a register, taken from the entry that is the head after
  // the edge, because the entries' multiplexer runs across the bank into the ring writer's walk.
  // An update never changes an angle, so the head takes a fill angle when it is loaded and
  // its stored angle otherwise, which keeps the loads off the wide entry multiplexers.
  logic [7:0]         head_select_d;
  logic [ANGLE_W-1:0] head_angle_d;
  logic [ANGLE_W-1:0] head_kept_angle;
  logic               head_loaded;
  logic               head_second;

  always_comb begin
    case (window_retired)
      2'd1: head_select_d = {head_select_q[0][6:0], head_select_q[0][7]};
      2'd2: head_select_d = {head_select_q[0][5:0], head_select_q[0][7:6]};
      default: head_select_d = head_select_q[0];
    endcase
    head_kept_angle = '0;
    for (int e = 0; e < 8; e++) begin
      head_kept_angle = head_kept_angle | (entries[e].angle & {ANGLE_W{head_select_d[e]}});
    end
    head_loaded = |(head_select_d & load);
    head_second = |(head_select_d & load_second);
    if (!head_loaded) begin
      head_angle_d = head_kept_angle;
    end else if (head_second) begin
      head_angle_d = fill_angle[1];
    end else begin
      head_angle_d = fill_angle[0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_angle_q <= '0;
    end else begin
      head_angle_q <= head_angle_d;
    end
  end

  // Rotate the one-hot copies of the head and the entry behind it. The retire decision reads
  // its own copy, because the record multiplexers load the other one heavily.
  for (genvar i = 0; i < 2; i++) begin : g_head_select
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        head_select_q[i] <= 8'b0000_0001 << i;
        due_select_q[i] <= 8'b0000_0001 << i;
      end else begin
        case (window_retired)
          2'd1: begin
            head_select_q[i] <= {head_select_q[i][6:0], head_select_q[i][7]};
            due_select_q[i] <= {due_select_q[i][6:0], due_select_q[i][7]};
          end
          2'd2: begin
            head_select_q[i] <= {head_select_q[i][5:0], head_select_q[i][7:6]};
            due_select_q[i] <= {due_select_q[i][5:0], due_select_q[i][7:6]};
          end
          default: begin
            head_select_q[i] <= head_select_q[i];
            due_select_q[i] <= due_select_q[i];
          end
        endcase
      end
    end
  end

  // Finish the records retired at the last edge with an update still in the reduction. The
  // writer does not take them before.
  logic [1:0][15:0]             late_peak;
  logic [1:0][17:0]             late_sum;
  logic [1:0][2:0]              late_lane;
  record_t [1:0]                late_record;
  record_t [1:0]                settled_record;

  // Keep a copy of each retired record for one cycle, which saves reading it back out of
  // the retired records
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_q <= '0;
      late_counted_q <= '0;
      late_slot_q <= '0;
      late_record <= '0;
    end else begin
      late_q <= retire & retire_pending;
      late_counted_q <= retire_counted;
      late_slot_q <= retired_write_q;
      late_record <= retire_record;
    end
  end

  always_comb begin
    unsettled = (late_slot_q[0] & {RETIRE_DEPTH{late_q[0]}}) | (late_slot_q[1] & {RETIRE_DEPTH{late_q[1]}});
    for (int i = 0; i < 2; i++) begin
      logic [7:0]              source;
      logic [15:0]             peak;
      logic [17:0]             sum;
      logic [2:0]              lane;
      source = retired_source_q[i];
      peak = '0;
      sum = '0;
      lane = '0;
      for (int e = 0; e < 8; e++) begin
        peak = peak | (update_peak[e] & {16{source[e]}});
        sum = sum | (update_sum[e] & {18{source[e]}});
        lane = lane | (update_lane[e] & {3{source[e]}});
      end
      late_peak[i] = peak;
      late_sum[i] = sum;
      late_lane[i] = lane;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_late
    sed_ring_update u_settle (
      .record_in  (late_record[i]),
      .matched    (late_counted_q[i]),
      .group_peak (late_peak[i]),
      .group_sum  (late_sum[i]),
      .group_lane (late_lane[i]),
      .record_out (settled_record[i])
    );
  end

  // Keep the retired records in ring order
  for (genvar k = 0; k < RETIRE_DEPTH; k++) begin : g_retired
    logic    load_retired;
    logic    first;
    record_t retired_d;

    assign first = retire[0] & retired_write_q[0][k];
    assign load_retired = first | (retire[1] & retired_write_q[1][k]);

    always_comb begin
      if (load_retired) begin
        retired_d = first ? retire_record[0] : retire_record[1];
      end else begin
        retired_d = (late_q[0] & late_slot_q[0][k]) ? settled_record[0] : settled_record[1];
      end
    end

    sed_ring_register #(.WIDTH(64)) u_record (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (load_retired | unsettled[k]),
      .d       (retired_d),
      .q       (retired[k])
    );

    assign retired_matched_d[k] = load_retired ? (first ? retire_matched[0] : retire_matched[1]) : retired_matched[k];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        retired_matched[k] <= 1'b0;
        retired_unread[k] <= 1'b0;
      end else begin
        retired_matched[k] <= retired_matched_d[k];
        if (load_retired) begin
          retired_unread[k] <= first ? retire_unread[0] : retire_unread[1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      retired_count_q <= '0;
    end else begin
      retired_count_q <= retired_count_d;
    end
  end

  // Rotate the one-hot copies of the write slot and the slot behind it
  for (genvar i = 0; i < 2; i++) begin : g_retired_write
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        retired_write_q[i] <= RETIRE_DEPTH'(1) << i;
      end else begin
        case (2'(retire[0]) + 2'(retire[1]))
          2'd1: retired_write_q[i] <= {retired_write_q[i][RETIRE_DEPTH-2:0], retired_write_q[i][RETIRE_DEPTH-1]};
          2'd2: retired_write_q[i] <= {retired_write_q[i][RETIRE_DEPTH-3:0], retired_write_q[i][RETIRE_DEPTH-1:RETIRE_DEPTH-2]};
          default: retired_write_q[i] <= retired_write_q[i];
        endcase
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_retired_select
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        retired_select_q[i] <= RETIRE_DEPTH'(1) << i;
      end else begin
        case (taken)
          2'd1: retired_select_q[i] <= {retired_select_q[i][RETIRE_DEPTH-2:0], retired_select_q[i][RETIRE_DEPTH-1]};
          2'd2: retired_select_q[i] <= {retired_select_q[i][RETIRE_DEPTH-3:0], retired_select_q[i][RETIRE_DEPTH-1:RETIRE_DEPTH-2]};
          default: retired_select_q[i] <= retired_select_q[i];
        endcase
      end
    end
  end

  // Rotate the inverse copies that read the records out
  for (genvar i = 0; i < 2; i++) begin : g_retired_skip
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        retired_skip_q[i] <= ~(RETIRE_DEPTH'(1) << i);
      end else begin
        case (taken)
          2'd1: retired_skip_q[i] <= {retired_skip_q[i][RETIRE_DEPTH-2:0], retired_skip_q[i][RETIRE_DEPTH-1]};
          2'd2: retired_skip_q[i] <= {retired_skip_q[i][RETIRE_DEPTH-3:0], retired_skip_q[i][RETIRE_DEPTH-1:RETIRE_DEPTH-2]};
          default: retired_skip_q[i] <= retired_skip_q[i];
        endcase
      end
    end
  end

  // Hold unmatchable records until the port has room or their place in the ring comes

  assign hold_any = active ? hold : copy_hold;
  assign hold_record = copying_q ? copy_ordered : next_record;

  // Compare the incoming records with the column before they are placed, which keeps the
  // compare off the hold decision
  logic [1:0] hold_passed;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      hold_passed[j] = hold_record[j].angle < column_angle_next;
    end
  end

  for (genvar k = 0; k < HELD_DEPTH; k++) begin : g_held
    logic       load_held;
    record_t    held_d;
    logic       passed;
    logic [1:0] write_slot;

    assign write_slot = held_read_q + held_count_q[1:0];

    always_comb begin
      load_held = 1'b0;
      held_d = hold_record[0];
      passed = held[k].angle < column_angle_next;
      if (hold_any[0] & (write_slot == 2'(k))) begin
        load_held = 1'b1;
        held_d = hold_record[0];
        passed = hold_passed[0];
      end
      if (hold_any[1] & (write_slot + 2'(hold_any[0]) == 2'(k))) begin
        load_held = 1'b1;
        held_d = hold_record[1];
        passed = hold_passed[1];
      end
    end

    sed_ring_register #(.WIDTH(64)) u_record (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .enable  (load_held),
      .d       (held_d),
      .q       (held[k])
    );

    assign held_expires[k] = passed;
  end

  // Count the window entries ahead of each held record, by its place in the buffer
  logic [1:0]                 held_out;
  logic [2:0]                 held_kept;
  logic [HELD_DEPTH-1:0][3:0] held_ahead_d;

  assign held_out = held_closed + held_retired;
  assign held_kept = held_count_q - 3'(held_out);

  always_comb begin
    for (int j = 0; j < HELD_DEPTH; j++) begin
      logic [3:0] ahead;
      ahead = 4'd0;
      for (int k = j; k < HELD_DEPTH; k++) begin
        if (2'(k - j) == held_out) begin
          ahead = held_ahead_q[k];
        end
      end
      held_ahead_d[j] = (ahead > 4'(window_retired)) ? ahead - 4'(window_retired) : 4'd0;
      if (hold_any[0] & (held_kept == 3'(j))) begin
        held_ahead_d[j] = count_after;
      end
      if (hold_any[1] & (held_kept + 3'(hold_any[0]) == 3'(j))) begin
        held_ahead_d[j] = count_after + 4'(fill[0]);
      end
    end
  end

  // Find whether the next two held records will have expired, or drain. A bank that neither
  // reads nor drains never retires them, because its writer is idle.
  logic       held_first_d;
  logic [1:0] held_due_d;
  logic       held_second_d;
  logic       held_one_d;
  logic [1:0] slot_held_d;
  logic [1:0] window_has_d;

  assign held_first_d = (held_count_d != 3'd0) & (held_ahead_d[0] == 4'd0);
  assign held_second_d = held_first_d & (held_count_d >= 3'd2) & (held_ahead_d[1] == 4'd0);
  assign held_one_d = (held_count_d != 3'd0) & (held_ahead_d[0] == 4'd1);
  assign slot_held_d = {held_first_d ? held_second_d : held_one_d, held_first_d};
  assign window_has_d = {window_records_d > 4'd1, window_records_d != 4'd0};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [1:0] slot;
      slot = held_read_q + held_out + 2'(i);
      held_due_d[i] = held_expires[slot] | become_draining | draining;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_read_q <= '0;
      held_count_q <= '0;
      held_ahead_q <= '0;
      held_first_q <= 1'b0;
      held_one_q <= 1'b0;
      slot_held_q <= '0;
      slot_due_q <= '0;
      from_window_q <= '0;
      second_from_head_q <= 1'b0;
      pick_window_q <= '1;
      pick_held_head_q <= 1'b1;
      pick_tail_q <= 1'b1;
      held_due_q <= '0;
    end else begin
      held_read_q <= held_read_q + held_out;
      held_count_q <= held_count_d;
      held_ahead_q <= held_ahead_d;
      held_first_q <= held_first_d;
      held_one_q <= held_one_d;
      slot_held_q <= slot_held_d;
      slot_due_q <= {held_first_d ? held_due_d[1] : held_due_d[0], held_due_d[0]}
                  & {2{become_active | become_draining | active | draining}};
      from_window_q[0] <= window_has_d[0] & ~held_first_d;
      from_window_q[1] <= held_first_d ? (window_has_d[0] & ~held_second_d) : (window_has_d[1] & ~held_one_d);
      second_from_head_q <= held_first_d & ~held_second_d;
      pick_window_q <= ~slot_held_d;
      pick_held_head_q <= ~held_first_d;
      pick_tail_q <= ~(held_first_d & ~held_second_d);
      held_due_q <= held_due_d;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_held_select
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        held_select_q[i] <= HELD_DEPTH'(1) << i;
      end else begin
        case (held_out)
          2'd1: held_select_q[i] <= {held_select_q[i][HELD_DEPTH-2:0], held_select_q[i][HELD_DEPTH-1]};
          2'd2: held_select_q[i] <= {held_select_q[i][HELD_DEPTH-3:0], held_select_q[i][HELD_DEPTH-1:HELD_DEPTH-2]};
          default: held_select_q[i] <= held_select_q[i];
        endcase
      end
    end
  end

  // Advance the reader and the writer
  logic [1:0] fifo_pop;
  logic [4:0] copy_count_next;

  // Find whether the first and the second read-ahead record leave, for each retire count and
  // straight from the flags, so that the pops do not wait for the intake rows. A record leaves
  // when it is held, or when it enters the window while the window has room for it.
  logic [2:0] first_leaves_for;
  logic [2:0] second_leaves_for;
  logic       first_leaves;
  logic       second_leaves;

  always_comb begin
    logic first_held;
    logic second_held;
    first_held = next_unmatchable[0] & (held_count_q < 3'(HELD_DEPTH));
    second_held = next_unmatchable[1] & (held_count_q < 3'(HELD_DEPTH - 1));
    for (int w = 0; w < 3; w++) begin
      logic room_one;
      logic room_two;
      logic first_enters;
      room_one = count_q < 4'(8 + w);
      room_two = count_q < 4'(7 + w);
      first_enters = ~first_held & room_one;
      first_leaves_for[w] = next_valid[0] & (first_held | room_one);
      if (first_held) begin
        second_leaves_for[w] = next_valid[1] & (second_held | room_one);
      end else begin
        second_leaves_for[w] = next_valid[1] & first_enters
                             & ((next_unmatchable[1] & (held_count_q < 3'(HELD_DEPTH))) | room_two);
      end
    end
    if (active) begin
      case (window_retired)
        2'd1: begin
          first_leaves = first_leaves_for[1];
          second_leaves = second_leaves_for[1];
        end
        2'd2: begin
          first_leaves = first_leaves_for[2];
          second_leaves = second_leaves_for[2];
        end
        default: begin
          first_leaves = first_leaves_for[0];
          second_leaves = second_leaves_for[0];
        end
      endcase
    end else begin
      first_leaves = draining & (fifo_retired != 2'd0);
      second_leaves = draining & (fifo_retired == 2'd2);
    end
  end

  // Count a matchable record once as it leaves the read-ahead when a column matched before it
  // entered had it in reach, and either that column had candidates or the window was full after
  // its intake. The reaches of those columns are kept as stretches of angle, one for each run of
  // overlapping reaches, until every record outside the window lies beyond them. With more
  // separate stretches than registers, the two oldest are merged, and a record in the gap between
  // them is counted as well.
  localparam int STRETCHES = 6;

  logic                              column_valid_q;
  logic                              column_candidates_q;
  logic [ANGLE_W:0]                  column_low_q;
  logic [ANGLE_W:0]                  column_high_q;
  logic                              column_counts;
  logic                              judged_counts_q;
  logic                              judged_extends_q;
  logic [ANGLE_W:0]                  judged_low_q;
  logic [ANGLE_W:0]                  judged_high_q;
  logic [STRETCHES-1:0]              stretch_needed_q;
  logic [STRETCHES-1:0][ANGLE_W:0]   stretch_low_q;
  logic [STRETCHES-1:0][ANGLE_W:0]   stretch_high_q;
  logic [STRETCHES-1:0]              stretch_valid;
  logic [STRETCHES-1:0][ANGLE_W:0]   stretch_low;
  logic [STRETCHES-1:0][ANGLE_W:0]   stretch_high;
  logic [STRETCHES-1:0]              stretch_needed;
  logic                              stretch_extends;
  logic [1:0][STRETCHES-1:0]         above_low;
  logic [1:0][STRETCHES-1:0]         below_high;
  logic [1:0]                        leaves;

  // Compare an angle with a low bound whose top bit marks a bound below zero
  function automatic logic at_or_above(logic [ANGLE_W-1:0] angle, logic [ANGLE_W:0] low);
    return low[ANGLE_W] | ~angle_below({1'b0, angle}, {1'b0, low[ANGLE_W-1:0]});
  endfunction

  function automatic logic at_or_below(logic [ANGLE_W-1:0] angle, logic [ANGLE_W:0] high);
    return ~angle_below(high, {1'b0, angle});
  endfunction

  function automatic logic in_stretch(logic [ANGLE_W-1:0] angle, logic [ANGLE_W:0] low, logic [ANGLE_W:0] high);
    return at_or_above(angle, low) & at_or_below(angle, high);
  endfunction

  // Note the column of this cycle, and judge it once its intake is known
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_valid_q <= 1'b0;
      column_candidates_q <= 1'b0;
      column_low_q <= '0;
      column_high_q <= '0;
    end else begin
      column_valid_q <= become_active | (active & ~become_draining);
      column_candidates_q <= column_candidates_next;
      column_low_q <= expiry_bound_next;
      column_high_q <= reach_next;
    end
  end

  assign column_counts = column_valid_q & (column_candidates_q | count_q[3]);
  assign leaves = {second_leaves, first_leaves};

  // Fold the judged column into the stretches on registered decisions alone. The stretch
  // registers hold the stretches of the cycle before, and the drops that were decided then, so
  // that neither the count of a column nor its extend compare selects a stretch flop.
  always_comb begin
    stretch_valid = stretch_needed_q;
    stretch_low = stretch_low_q;
    stretch_high = stretch_high_q;
    if (judged_counts_q & judged_extends_q) begin
      stretch_valid[0] = 1'b1;
      stretch_high[0] = judged_high_q;
    end else if (judged_counts_q) begin
      stretch_valid = {stretch_needed_q[STRETCHES-1] | stretch_needed_q[STRETCHES-2], stretch_needed_q[STRETCHES-3:0],
                       1'b1};
      stretch_low = {stretch_low_q[STRETCHES-2:0], judged_low_q};
      stretch_high = {stretch_high_q[STRETCHES-2:0], judged_high_q};
      if (stretch_needed_q[STRETCHES-1]) begin
        stretch_low[STRETCHES-1] = stretch_low_q[STRETCHES-1];
      end
    end
  end

  // Compare the next two records with the registered bounds and fold the results like the
  // bounds, so that the count and the drops do not wait for the fold
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [STRETCHES-1:0] above_registered;
      logic [STRETCHES-1:0] below_registered;
      logic                 above_judged;
      logic                 below_judged;
      logic [STRETCHES-1:0] above;
      logic [STRETCHES-1:0] below;

      for (int i = 0; i < STRETCHES; i++) begin
        above_registered[i] = at_or_above(next_angle_q[k], stretch_low_q[i]);
        below_registered[i] = at_or_below(next_angle_q[k], stretch_high_q[i]);
      end
      above_judged = at_or_above(next_angle_q[k], judged_low_q);
      below_judged = at_or_below(next_angle_q[k], judged_high_q);

      above = above_registered;
      below = below_registered;
      if (judged_counts_q & judged_extends_q) begin
        below[0] = below_judged;
      end else if (judged_counts_q) begin
        above = {above_registered[STRETCHES-2:0], above_judged};
        below = {below_registered[STRETCHES-2:0], below_judged};
        if (stretch_needed_q[STRETCHES-1]) begin
          above[STRETCHES-1] = above_registered[STRETCHES-1];
        end
      end
      above_low[k] = above;
      below_high[k] = below;
    end
  end

  // Drop a stretch once the first record outside the window lies beyond it
  assign stretch_needed = stretch_valid & ~({STRETCHES{next_valid[0]}} & ~below_high[0]);

  // Extend the youngest stretch by a column that overlaps it
  assign stretch_extends = stretch_valid[0]
                         & (column_low_q[ANGLE_W] | ~angle_below(stretch_high[0], {1'b0, column_low_q[ANGLE_W-1:0]}));

  // Register the judged column and its decisions, and start afresh with each revolution
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      judged_counts_q <= 1'b0;
      judged_extends_q <= 1'b0;
      judged_low_q <= '0;
      judged_high_q <= '0;
      stretch_needed_q <= '0;
      stretch_low_q <= '0;
      stretch_high_q <= '0;
    end else begin
      judged_low_q <= column_low_q;
      judged_high_q <= column_high_q;
      stretch_low_q <= stretch_low;
      stretch_high_q <= stretch_high;
      if (become_active) begin
        judged_counts_q <= 1'b0;
        judged_extends_q <= 1'b0;
        stretch_needed_q <= '0;
      end else begin
        judged_counts_q <= column_counts;
        judged_extends_q <= stretch_extends;
        stretch_needed_q <= stretch_needed;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic counted;
      counted = (column_counts & in_stretch(next_angle_q[k], column_low_q, column_high_q))
              | |(stretch_valid & above_low[k] & below_high[k]);
      window_lost_pulse[k] = leaves[k] & next_valid[k] & ~next_unmatchable[k] & counted;
    end
  end

  assign copy_count_next = copy_count_q + 5'(copy_take[0]) + 5'(copy_take[1]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fifo_pop[b] = (intake_parity_q == 1'(b)) ? first_leaves : second_leaves;
    end
  end

  // Keep the indices one past the read pointer and the write count in registers of their own,
  // because their increments lie on the paths into the reads and the ring writer's walk
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_index_q <= 11'd1;
      write_index_q <= 11'd1;
    end else if (become_active) begin
      read_index_q <= {6'd0, copy_count_next} + 11'd1;
      write_index_q <= 11'd1;
    end else begin
      read_index_q <= read_index_q + 11'(issue_0) + 11'(issue_1);
      write_index_q <= write_index_step[slot_write];
    end
  end

  logic       intake_parity_d;
  logic [4:0] copy_count_d;

  always_comb begin
    if (become_active) begin
      intake_parity_d = copy_count_next[0] & ~copy_count_next[4] & ~copy_count_next[3];
      copy_count_d = copy_count_next;
    end else begin
      intake_parity_d = intake_parity_q ^ (first_leaves & ~second_leaves);
      copy_count_d = become_draining ? 5'd0 : copy_count_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer_q <= '0;
      read_limit_q <= '0;
      intake_parity_q <= 1'b0;
      intake_even_q <= 1'b1;
      issue_stage1 <= '0;
      issue_stage2 <= '0;
      issue_stage3 <= '0;
      write_count_q <= '0;
      copy_count_q <= '0;
      copy_even_q <= 1'b1;
    end else begin
      issue_stage1 <= read_request;
      issue_stage2 <= issue_stage1;
      issue_stage3 <= issue_stage2;
      intake_parity_q <= intake_parity_d;
      intake_even_q <= ~intake_parity_d;
      copy_count_q <= copy_count_d;
      copy_even_q <= ~copy_count_d[0];
      if (become_active) begin
        read_pointer_q <= {6'd0, copy_count_next};
        write_count_q <= '0;
      end else begin
        read_pointer_q <= read_pointer_q + 11'(issue_0) + 11'(issue_1);
        write_count_q <= write_step[slot_write];
      end
      if (become_draining) begin
        read_limit_q <= other_write_count;
      end
    end
  end

  // Keep the read-ahead queues, one per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             push;
    record_t          fifo_in;
    logic [DEPTH-1:0] read_after;
    logic [DEPTH-1:0] write_select;
    logic             push_after;
    logic             push_here;
    record_t          fifo_second;

    assign push = issue_stage3[b] | copy_push[b];
    assign fifo_in = copy_push[b] ? copy_push_record[b] : read_data[b];

    // Keep the angle, lane and closed bit of the oldest record in registers, loaded from the
    // slot that is oldest after this edge, so that the walk starts from flops. The pop picks
    // last, between the loads for a pop and those without one.
    assign read_after = {fifo_read_q[b][DEPTH-2:0], fifo_read_q[b][DEPTH-1]};
    assign push_after = push & |(write_select & read_after);
    assign push_here = push & |(write_select & fifo_read_q[b]);

    always_comb begin
      fifo_second = '0;
      for (int k = 0; k < DEPTH; k++) begin
        write_select[k] = fifo_write_q[b] == 3'(k);
        fifo_second = fifo_second | (fifo[b][k] & {64{read_after[k]}});
      end
    end

    always_comb begin
      if (fifo_pop[b] & push_after) begin
        fifo_head_angle_d[b] = fifo_in.angle;
        fifo_head_lane_d[b] = fifo_in.lane;
        fifo_head_closed_d[b] = fifo_in.closed;
      end else if (fifo_pop[b]) begin
        fifo_head_angle_d[b] = fifo_second.angle;
        fifo_head_lane_d[b] = fifo_second.lane;
        fifo_head_closed_d[b] = fifo_second.closed;
      end else if (push_here) begin
        fifo_head_angle_d[b] = fifo_in.angle;
        fifo_head_lane_d[b] = fifo_in.lane;
        fifo_head_closed_d[b] = fifo_in.closed;
      end else begin
        fifo_head_angle_d[b] = fifo_head_angle_q[b];
        fifo_head_lane_d[b] = fifo_head_lane_q[b];
        fifo_head_closed_d[b] = fifo_head_closed_q[b];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        fifo_head_angle_q[b] <= '0;
        fifo_head_lane_q[b] <= '0;
        fifo_head_closed_q[b] <= 1'b0;
      end else begin
        fifo_head_angle_q[b] <= fifo_head_angle_d[b];
        fifo_head_lane_q[b] <= fifo_head_lane_d[b];
        fifo_head_closed_q[b] <= fifo_head_closed_d[b];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        fifo_read_q[b] <= DEPTH'(1);
        fifo_write_q[b] <= '0;
        fifo_count_q[b] <= '0;
      end else begin
        if (fifo_pop[b]) begin
          fifo_read_q[b] <= {fifo_read_q[b][DEPTH-2:0], fifo_read_q[b][DEPTH-1]};
        end
        if (push) begin
          fifo_write_q[b] <= (fifo_write_q[b] == 3'(DEPTH - 1)) ? 3'd0 : fifo_write_q[b] + 3'd1;
        end
        fifo_count_q[b] <= fifo_count_q[b] + 3'(push) - 3'(fifo_pop[b]);
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      sed_ring_register #(.WIDTH(64)) u_slot (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .enable  (push & (fifo_write_q[b] == 3'(k))),
        .d       (fifo_in),
        .q       (fifo[b][k])
      );
    end
  end

  // Load the fields of the next two records in ring order from the heads and the parity after
  // this edge
  logic [1:0] fifo_head_unmatchable_d;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fifo_head_unmatchable_d[b] = fifo_head_closed_d[b] | (fifo_head_lane_d[b] < 3'd3);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_angle_q <= '0;
      next_lane_q <= '0;
      next_closed_q <= '0;
      next_unmatchable_q <= '1;
    end else begin
      for (int k = 0; k < 2; k++) begin
        next_angle_q[k] <= fifo_head_angle_d[intake_parity_d ^ 1'(k)];
        next_lane_q[k] <= fifo_head_lane_d[intake_parity_d ^ 1'(k)];
        next_closed_q[k] <= fifo_head_closed_d[intake_parity_d ^ 1'(k)];
        next_unmatchable_q[k] <= fifo_head_unmatchable_d[intake_parity_d ^ 1'(k)];
      end
    end
  end

endmodule
