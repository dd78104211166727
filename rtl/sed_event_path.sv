// Event path

module sed_event_path
  import sed_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_port_n,
  input  logic        scan_en,

  // settings
  input  logic        candidate_strobe,
  input  settings_t   column_settings,

  // closing records
  input  logic [1:0]  close_valid,
  input  record_t     close_record_0,
  input  record_t     close_record_1,
  output logic        close_ready,
  input  logic [1:0]  close_dropped,

  // size-table access
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_write_data,
  output logic        table_done,
  output logic [15:0] table_read_data,

  // status
  output logic [15:0] event_lost,

  // event stream
  output logic        evt_tvalid,
  input  logic        evt_tready,
  output logic [63:0] evt_tdata
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SKID_DEPTH = 3;
  localparam int PREFETCH_DEPTH = SKID_DEPTH + 1;
  localparam logic [3:0] SIZE_SHIFT_RESET = 4'd4;

  // event word without its constant zero bits
  typedef struct packed {
    logic [15:0]            size;
    logic [AMPLITUDE_W-1:0] peak;
    logic [COUNT_W-1:0]     count;
    logic [2:0]             lane;
    logic [ANGLE_W-1:0]     angle;
  } event_t;

  // count lost events
  logic        lost_clk;
  logic [1:0]  dropped_count;
  logic [16:0] lost_sum;

  assign dropped_count = {1'b0, close_dropped[0]} + {1'b0, close_dropped[1]};
  assign lost_sum = {1'b0, event_lost} + {15'd0, dropped_count};

  sed_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (|close_dropped),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge reset_n) begin
    if (!reset_n) begin
      event_lost <= '0;
    end else if (lost_sum[16]) begin
      event_lost <= '1;
    end else begin
      event_lost <= lost_sum[15:0];
    end
  end

  // copy the size shift at each strobe
  logic       shift_clk;
  logic [3:0] size_shift;

  sed_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (candidate_strobe),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      size_shift <= SIZE_SHIFT_RESET;
    end else begin
      size_shift <= column_settings.size_shift;
    end
  end

  // Close queue pointers carry a wrap bit. An entry stays allocated from its
  // write until its fields move to the FIFO stage, two cycles after its lookup.
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_issue_pointer;
  logic [3:0] queue_release_pointer;
  logic [3:0] queue_write_next;
  logic [3:0] queue_release_next;
  logic [3:0] queue_count_next;
  logic [1:0] close_take;
  logic [2:0] first_slot;
  logic [2:0] second_slot;

  assign close_take = close_valid & {2{close_ready}};
  assign queue_write_next = queue_write_pointer + {3'd0, close_take[0]} + {3'd0, close_take[1]};
  assign first_slot = queue_write_pointer[2:0];
  assign second_slot = first_slot + 3'd1;

  // write up to two closes, record 0 first
  record_t queue_entry [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic    entry_clk;
    logic    entry_load;
    record_t entry_data;
    record_t entry;

    assign entry_load = ((|close_take) && first_slot == i) || ((&close_take) && second_slot == i);
    assign entry_data = (close_take[0] && first_slot == i) ? close_record_0 : close_record_1;

    sed_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= entry_data;
      end
    end

    assign queue_entry[i] = entry;
  end

  // arbitrate the size table
  logic [2:0] table_stage;
  logic [2:0] lookup_stage;
  logic       table_start;
  logic       lookup_issue;
  logic [8:0] fifo_reserved;

  assign table_start = table_request && !table_done && !(|table_stage);
  assign lookup_issue = (queue_issue_pointer != queue_write_pointer) && !table_start && !fifo_reserved[8];

  // derive the size-table index
  record_t     lookup_record;
  logic [19:0] shifted_sum;
  logic [7:0]  lookup_index;

  assign lookup_record = queue_entry[queue_issue_pointer[2:0]];
  assign shifted_sum = lookup_record.sum >> size_shift;
  assign lookup_index = (|shifted_sum[19:8]) ? 8'hFF : shifted_sum[7:0];

  // advance the queue pointers
  assign queue_release_next = queue_release_pointer + {3'd0, lookup_stage[1]};
  assign queue_count_next = queue_write_next - queue_release_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_issue_pointer <= '0;
      queue_release_pointer <= '0;
      close_ready <= 1'b1;
    end else begin
      queue_write_pointer <= queue_write_next;
      queue_issue_pointer <= queue_issue_pointer + {3'd0, lookup_issue};
      queue_release_pointer <= queue_release_next;
      close_ready <= (queue_count_next <= 4'(QUEUE_DEPTH - 2));
    end
  end

  // register the size-table inputs
  logic        table_access_clk;
  logic        table_enable;
  logic        table_write_enable;
  logic [7:0]  table_sram_address;
  logic [15:0] table_sram_data;
  logic [15:0] size_code;

  sed_clock_gate u_table_access_gate (
    .clk         (clk),
    .enable      (lookup_issue || table_start),
    .test_enable (scan_en),
    .gated_clk   (table_access_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_enable <= 1'b0;
    end else begin
      table_enable <= lookup_issue || table_start;
    end
  end

  always_ff @(posedge table_access_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_write_enable <= 1'b0;
      table_sram_address <= '0;
      table_sram_data <= '0;
    end else begin
      table_write_enable <= table_start && table_write;
      table_sram_address <= table_start ? table_address : lookup_index;
      table_sram_data <= table_write_data;
    end
  end

  sed_sram_1p_256x16 u_size_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_sram_address),
    .write_data   (table_sram_data),
    .read_data    (size_code)
  );

  // Track the access and the lookups through the table read. An access whose
  // request drops before it completes is abandoned, so that a stale answer can
  // never complete a later request.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_stage <= '0;
      table_done <= 1'b0;
      lookup_stage <= '0;
    end else begin
      table_stage[0] <= table_start;
      table_stage[1] <= table_stage[0] && table_request;
      table_stage[2] <= table_stage[1] && table_request;
      table_done <= table_request && (table_done || table_stage[2]);
      lookup_stage <= {lookup_stage[1:0], lookup_issue};
    end
  end

  // hold the table answer
  logic table_answer_clk;

  sed_clock_gate u_table_answer_gate (
    .clk         (clk),
    .enable      (table_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (table_answer_clk)
  );

  always_ff @(posedge table_answer_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_read_data <= '0;
    end else begin
      table_read_data <= size_code;
    end
  end

  // move the record fields beside the size code
  logic    release_clk;
  record_t release_record;

  sed_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (lookup_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge reset_n) begin
    if (!reset_n) begin
      release_record <= '0;
    end else begin
      release_record <= queue_entry[queue_release_pointer[2:0]];
    end
  end

  // A word counts as filled only after its write, so the two FIFO ports never
  // meet on one address. The macro has no collision handling.
  logic [7:0]  fifo_write_address;
  logic [7:0]  fifo_read_address;
  logic [8:0]  fifo_filled;
  logic [2:0]  fetch_stage;
  logic        fetch_issue;
  logic [31:0] fifo_low_data;
  logic [31:0] fifo_high_data;

  sed_sram_2p_256x32 u_fifo_low (
    .clk           (clk),
    .write_enable  (lookup_stage[2]),
    .write_address (fifo_write_address),
    .write_data    ({4'd0, release_record.count, 1'b0, release_record.lane, release_record.angle}),
    .read_enable   (fetch_stage[0]),
    .read_address  (fifo_read_address),
    .read_data     (fifo_low_data)
  );

  sed_sram_2p_256x32 u_fifo_high (
    .clk           (clk),
    .write_enable  (lookup_stage[2]),
    .write_address (fifo_write_address),
    .write_data    ({size_code, release_record.peak}),
    .read_enable   (fetch_stage[0]),
    .read_address  (fifo_read_address),
    .read_data     (fifo_high_data)
  );

  // Count FIFO words. A lookup reserves its word when it issues, so a lookup
  // in flight always finds room. The prefetch count covers the three read
  // cycles, the skid buffer and the output slice, so a fetched word always has
  // a place and the stream still takes one word per cycle.
  logic [2:0] prefetch_count;
  logic       slice_valid;
  logic       pop;

  assign pop = slice_valid && evt_tready;
  assign fetch_issue = (fifo_filled != '0) && (prefetch_count != 3'(PREFETCH_DEPTH) || pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_address <= '0;
      fifo_read_address <= '0;
      fifo_reserved <= '0;
      fifo_filled <= '0;
      fetch_stage <= '0;
      prefetch_count <= '0;
    end else begin
      fifo_write_address <= fifo_write_address + {7'd0, lookup_stage[2]};
      fifo_read_address <= fifo_read_address + {7'd0, fetch_stage[0]};
      fifo_reserved <= fifo_reserved + {8'd0, lookup_issue} - {8'd0, fetch_issue};
      fifo_filled <= fifo_filled + {8'd0, lookup_stage[2]} - {8'd0, fetch_issue};
      fetch_stage <= {fetch_stage[1:0], fetch_issue};
      prefetch_count <= prefetch_count + {2'd0, fetch_issue} - {2'd0, pop};
    end
  end

  // steer arriving words to the output or the skid buffer
  event_t     arriving_word;
  event_t     skid_entry [SKID_DEPTH];
  event_t     output_word;
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] skid_count;
  logic       output_free;
  logic       slice_free;
  logic       skid_empty;
  logic       output_load;
  logic       skid_push;
  logic       skid_pop;

  assign arriving_word.size = fifo_high_data[31:16];
  assign arriving_word.peak = fifo_high_data[15:0];
  assign arriving_word.count = fifo_low_data[27:24];
  assign arriving_word.lane = fifo_low_data[22:20];
  assign arriving_word.angle = fifo_low_data[19:0];

  assign output_free = !evt_tvalid || evt_tready;
  assign slice_free = !slice_valid || evt_tready;
  assign skid_empty = skid_count == '0;
  assign output_load = slice_free && (!skid_empty || fetch_stage[2]);
  assign skid_pop = slice_free && !skid_empty;
  assign skid_push = fetch_stage[2] && !(slice_free && skid_empty);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic   entry_clk;
    logic   entry_load;
    event_t entry;

    // Load the tail entry with every arriving word, pushed or not. A word that is not pushed goes
    // straight to the output of an empty skid buffer, so the tail entry holds nothing, and evt_tready
    // then reaches no entry's clock gate.
    assign entry_load = fetch_stage[2] && skid_tail == i;

    sed_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= arriving_word;
      end
    end

    assign skid_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? '0 : skid_head + 2'd1;
      end
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? '0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // load the output slice
  logic output_clk;

  sed_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      output_word <= '0;
    end else if (!skid_empty) begin
      output_word <= skid_entry[skid_head];
    end else begin
      output_word <= arriving_word;
    end
  end

  // drop the stream at once on a core reset
  always_ff @(posedge clk or negedge reset_port_n) begin
    if (!reset_port_n) begin
      evt_tvalid <= 1'b0;
    end else if (output_free) begin
      evt_tvalid <= !skid_empty || fetch_stage[2];
    end
  end

  // Keep a copy of evt_tvalid on the synchronous reset for the pointers and clock gates, because
  // the port flip-flop drops at once on a core reset. Outside a reset the two are equal.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else if (slice_free) begin
      slice_valid <= !skid_empty || fetch_stage[2];
    end
  end

  assign evt_tdata = {output_word.size, output_word.peak, 4'd0, output_word.count, 1'b0, output_word.lane, output_word.angle};

endmodule
