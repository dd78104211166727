// Column to candidate latency

`timescale 1ns/1ps

module latency_tb;

  import sed_model::*;

  localparam int COLUMNS = 4000;
  localparam int LIMIT = 13;
  localparam int TAPS = 5;

  int seed = 1;
  int gap_percent = 30;
  int unsigned cycle = 0;
  int errors = 0;

  logic        clk_core = 1'b0;
  wire         axil_aclk;
  logic        rst_core_n = 1'b1;
  logic        rst_axil_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic [19:0] smp_angle = '0;
  logic        smp_revolution = 1'b0;
  wire         evt_tvalid;
  wire  [63:0] evt_tdata;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire  [7:0]  scan_out;

  ilion_sed dut (
    .clk_core       (clk_core),
    .axil_aclk      (axil_aclk),
    .rst_core_n     (rst_core_n),
    .rst_axil_n     (rst_axil_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_angle      (smp_angle),
    .smp_revolution (smp_revolution),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (1'b1),
    .evt_tdata      (evt_tdata),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // candidates seen at the compaction outputs, by cycle
  typedef struct {
    logic [3:0]  valid;
    logic [11:0] lane;
    logic [63:0] amplitude;
    logic [19:0] angle;
  } slots_t;

  slots_t seen [int unsigned];
  int unsigned column_cycle [$];
  sed_reference model;

  initial begin
    forever begin
      #4.1665;
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Sample the compaction outputs in the middle of each cycle
  always @(negedge clk_core) begin
    slots_t slots;
    slots.valid = dut.u_compaction.candidate_valid;
    slots.lane = dut.u_compaction.candidate_lane;
    slots.amplitude = dut.u_compaction.candidate_amplitude;
    slots.angle = dut.u_compaction.candidate_angle;
    if (rst_core_n && slots.valid != 0) begin
      seen[cycle] = slots;
    end
  end

  // Pack the model's candidates of one column the way compaction fills its slots
  function automatic slots_t expected_slots(int first, int count);
    slots_t slots;
    slots.valid = '0;
    slots.lane = '0;
    slots.amplitude = '0;
    slots.angle = model.candidates[first].angle;
    for (int i = 0; i < count && i < 4; i++) begin
      slots.valid[i] = 1'b1;
      slots.lane[3*i +: 3] = model.candidates[first + i].lane;
      slots.amplitude[16*i +: 16] = model.candidates[first + i].amplitude;
    end
    return slots;
  endfunction

  function automatic bit same_slots(slots_t a, slots_t b);
    if (a.valid != b.valid || a.angle != b.angle) return 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (a.valid[i] && (a.lane[3*i +: 3] != b.lane[3*i +: 3] || a.amplitude[16*i +: 16] != b.amplitude[16*i +: 16])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int latency_count [int];
    int expected_latency;
    int found;
    int columns_with_candidates;
    int next;
    int unsigned claimed [int unsigned];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($urandom(seed));
    model = new();
    model.taps = TAPS;
    $display("latency: seed %0d, %0d columns, %0d%% blank, %0d taps", seed, COLUMNS, gap_percent, TAPS);

    // Reset both domains
    repeat (4) @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (8) @(posedge clk_core);

    // Drive random columns with random gaps
    for (int t = 0; t < COLUMNS + 64; t++) begin
      bit valid;
      bit [95:0] data;
      @(posedge clk_core);
      #1;
      valid = (t < COLUMNS) && ($urandom_range(99) >= gap_percent || t == 0);
      data = '0;
      for (int n = 0; n < 8; n++) begin
        if ($urandom_range(99) < 30) data[12*n +: 12] = 12'($urandom_range(4095));
      end
      smp_valid = valid;
      smp_data = valid ? data : {$urandom, $urandom, $urandom};
      smp_angle = valid ? 20'(t * 37) : 20'($urandom);
      smp_revolution = valid ? (t == 0) : 1'($urandom);
      model.add_column(valid, data, 20'(t * 37), t == 0, 1'b0, RESET_SETTINGS);
      column_cycle.push_back(cycle);
      if (t % 1000 == 0) $display("latency: column %0d", t);
    end
    repeat (40) @(posedge clk_core);
    model.front_end();

    // Find each column's candidates at the compaction outputs
    expected_latency = 8 + (model.taps - 1) / 2;
    columns_with_candidates = 0;
    next = 0;
    while (next < model.candidates.size()) begin
      int count;
      int column;
      slots_t slots;
      column = model.candidates[next].column;
      count = 0;
      while (next + count < model.candidates.size() && model.candidates[next + count].column == column) count++;
      slots = expected_slots(next, count);
      found = -1;
      for (int latency = 1; latency <= 24; latency++) begin
        int unsigned at;
        at = column_cycle[column] + latency;
        if (seen.exists(at) && same_slots(seen[at], slots) && !claimed.exists(at)) begin
          found = latency;
          claimed[at] = 1;
          break;
        end
      end
      latency_count[found]++;
      if (found != expected_latency && errors < 10) begin
        $display("latency: column %0d with %0d candidates found after %0d cycles, expected %0d", column, count, found,
                 expected_latency);
      end
      if (found != expected_latency) errors++;
      columns_with_candidates++;
      next += count;
    end
    foreach (seen[at]) begin
      if (!claimed.exists(at)) begin
        if (errors < 10) $display("latency: candidates at cycle %0d that no column explains", at);
        errors++;
      end
    end

    foreach (latency_count[latency]) begin
      $display("latency: %0d columns after %0d cycles", latency_count[latency], latency);
    end
    $display("latency: %0d columns with candidates, expected latency %0d, the specification's limit %0d",
             columns_with_candidates, expected_latency, LIMIT);
    if (columns_with_candidates < 100) begin
      $display("latency: too few columns with candidates");
      errors++;
    end
    if (expected_latency > LIMIT) errors++;
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d", errors);
    $finish;
  end

endmodule
