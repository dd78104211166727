// ILION-SED top-level testbench

`timescale 1ns/1ps

module sed_tb;

  import sed_model::*;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h010;
  localparam logic [11:0] TOLERANCE_ADDRESS = 12'h014;
  localparam logic [11:0] COEFFICIENTS_ADDRESS = 12'h018;
  localparam logic [11:0] SHIFTS_ADDRESS = 12'h01C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] CANDIDATE_LOST_ADDRESS = 12'h030;
  localparam logic [11:0] WINDOW_LOST_ADDRESS = 12'h034;
  localparam logic [11:0] SEAM_LOST_ADDRESS = 12'h038;
  localparam logic [11:0] RING_LOST_ADDRESS = 12'h03C;
  localparam logic [11:0] STROBE_IGNORED_ADDRESS = 12'h040;
  localparam logic [11:0] EVENT_LOST_ADDRESS = 12'h044;
  localparam logic [11:0] TABLE_ADDRESS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h53454401;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // run control
  real period_ns;
  string test_name;
  int seed;
  int errors = 0;
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 100000;
  bit trace = 1'b0;

  // ports
  logic        clk_core = 1'b0;
  wire         axil_aclk;
  logic        rst_core_n = 1'b0;
  logic        rst_axil_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic [19:0] smp_angle = '0;
  logic        smp_revolution = 1'b0;
  wire         evt_tvalid;
  logic        evt_tready = 1'b1;
  wire  [63:0] evt_tdata;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .evt_tready     (evt_tready),
    .evt_tdata      (evt_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reporting

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("[%0d] BENCH FAIL %s", cycle, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  // Clock and cycle count

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Step to the drive point of the next core cycle
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    #1;
  endtask

  // Step to the drive point of the next register clock cycle
  task automatic axil_cycle();
    @(posedge axil_aclk);
    #1;
  endtask

  // Port monitor, sampled in the middle of each core cycle

  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        held_rvalid = 1'b0;
  logic [33:0] held_read = '0;
  logic        held_bvalid = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic        held_event = 1'b0;
  logic [63:0] held_data = '0;
  logic        core_reset_seen = 1'b0;
  logic        axil_reset_seen = 1'b0;
  int          core_reset_age = 0;
  int          write_outstanding = 0;
  int          read_outstanding = 0;
  bit [63:0]   received [$];
  int unsigned events_total = 0;
  int unsigned last_event_cycle = 0;
  int unsigned axil_edges = 0;
  int write_accept_edge = -1;
  int read_accept_edge = -1;
  bit monitor_armed = 1'b0;

  always @(posedge axil_aclk) begin
    axil_edges <= axil_edges + 1;
  end

  // Register clock period, two core periods between rising edges while the check is on
  bit axil_period_on = 1'b0;
  bit axil_rise_seen = 1'b0;
  string axil_period_label = "";
  int axil_period_misses = 0;
  realtime core_rise_time = 0.0;
  realtime core_period_seen = 0.0;
  realtime axil_rise_time = 0.0;

  always @(posedge clk_core) begin
    core_period_seen = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  always @(posedge axil_aclk) begin
    realtime gap;
    realtime expected;
    gap = $realtime - axil_rise_time;
    expected = 2.0 * core_period_seen;
    if (axil_period_on && axil_rise_seen && (gap > expected + 0.002 || gap < expected - 0.002)) begin
      axil_period_misses++;
      if (axil_period_misses <= 4) begin
        fail($sformatf("%s: axil_aclk rises %0.3f ns after the previous rise, expected %0.3f ns", axil_period_label,
                       gap, expected));
      end
    end
    axil_rise_time = $realtime;
    axil_rise_seen = axil_period_on;
  end

  function automatic void start_axil_period(string label);
    axil_period_label = label;
    axil_period_misses = 0;
    axil_rise_seen = 1'b0;
    axil_period_on = 1'b1;
  endfunction

  function automatic void stop_axil_period();
    axil_period_on = 1'b0;
    note($sformatf("%s: %0d register clock periods other than two core periods", axil_period_label,
                   axil_period_misses));
    check(axil_period_misses == 0, $sformatf("%s: register clock not divided by two throughout",
                                             axil_period_label));
  endfunction

  always @(negedge clk_core) begin
    if (monitor_armed) begin
      sample_ports();
    end
  end

  task automatic sample_ports();
    // register port
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    if (!rst_axil_n) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("register port handshake high during the register reset");
      end
      axil_reset_seen = 1'b1;
    end
    if (s_axil_awready && !s_axil_awvalid) fail("awready without awvalid");
    if (s_axil_wready && !s_axil_wvalid) fail("wready without wvalid");
    if (s_axil_arready && !s_axil_arvalid) fail("arready without arvalid");
    if (s_axil_awready != s_axil_wready) fail("awready and wready differ");
    if (s_axil_bvalid && write_outstanding == 0) fail("bvalid without a write");
    if (s_axil_rvalid && read_outstanding == 0) fail("rvalid without a read");
    if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR) fail($sformatf("bresp %b", s_axil_bresp));
    if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR) fail($sformatf("rresp %b", s_axil_rresp));
    if (held_rvalid && !axil_reset_seen && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != held_read)) begin
      fail("read response changed before rready");
    end
    if (held_bvalid && !axil_reset_seen && (!s_axil_bvalid || s_axil_bresp != held_bresp)) begin
      fail("write response changed before bready");
    end
    if (!rst_core_n) begin
      core_reset_age++;
    end else begin
      core_reset_age = 0;
    end
    if (core_reset_age > 5 && s_axil_awready && s_axil_awaddr >= TABLE_ADDRESS && s_axil_awaddr < 12'h800) begin
      fail("size-table write accepted during the core reset");
    end
    if (core_reset_age > 5 && s_axil_arready && s_axil_araddr >= TABLE_ADDRESS && s_axil_araddr < 12'h800) begin
      fail("size-table read accepted during the core reset");
    end
    held_rvalid = s_axil_rvalid && !s_axil_rready;
    held_read = {s_axil_rresp, s_axil_rdata};
    held_bvalid = s_axil_bvalid && !s_axil_bready;
    held_bresp = s_axil_bresp;
    axil_reset_seen = !rst_axil_n;

    // event stream
    if (!rst_core_n) begin
      if (evt_tvalid) fail("evt_tvalid high during the core reset");
      core_reset_seen = 1'b1;
    end
    if (held_event && !core_reset_seen) begin
      if (!evt_tvalid) fail("evt_tvalid dropped before evt_tready");
      else if (evt_tdata != held_data) fail("evt_tdata changed while waiting for evt_tready");
    end
    if (evt_tvalid && evt_tready && rst_core_n) begin
      if (trace) note($sformatf("event %s", describe_event(evt_tdata)));
      received.push_back(evt_tdata);
      events_total++;
    end
    if (evt_tvalid) begin
      last_event_cycle = cycle;
    end
    held_event = evt_tvalid && !evt_tready;
    held_data = evt_tdata;
    core_reset_seen = !rst_core_n;
    if (s_axil_awvalid && s_axil_awready) write_accept_edge = int'(axil_edges);
    if (s_axil_arvalid && s_axil_arready) read_accept_edge = int'(axil_edges);
  endtask

  // AXI4-Lite master

  bit axil_random_ready = 1'b0;
  bit axil_manual = 1'b0;
  bit write_idle = 1'b1;
  bit read_idle = 1'b1;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axil_request_t;

  axil_request_t write_requests [$];
  axil_request_t read_requests [$];
  int write_issued = 0;
  int write_finished = 0;
  int read_issued = 0;
  int read_finished = 0;
  logic [1:0] write_response_log [int];
  bit write_completed_log [int];
  logic [1:0] read_response_log [int];
  logic [31:0] read_data_log [int];
  bit read_completed_log [int];

  function automatic logic random_ready();
    return axil_random_ready ? logic'($urandom_range(0, 1)) : 1'b1;
  endfunction

  // Serve the write requests in order; a register reset abandons one
  initial begin
    axil_request_t request;
    int waited;
    logic ready_before;
    logic [1:0] response;
    bit completed;
    forever begin
      wait (write_requests.size() != 0 && !axil_manual);
      write_idle = 1'b0;
      request = write_requests.pop_front();
      completed = 1'b0;
      response = 2'bxx;
      axil_cycle();
      s_axil_awaddr = request.address;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      write_outstanding++;
      waited = 0;
      forever begin
        axil_cycle();
        if (!rst_axil_n || (seen_awready && seen_wready) || waited > 4000) break;
        waited++;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (waited > 4000) fail($sformatf("write to 0x%03h not accepted", request.address));
      if (rst_axil_n && waited <= 4000) begin
        s_axil_awaddr = 12'($urandom);
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
        s_axil_bready = random_ready();
        waited = 0;
        forever begin
          ready_before = s_axil_bready;
          axil_cycle();
          if (!rst_axil_n) break;
          if (seen_bvalid && ready_before) begin
            response = seen_bresp;
            completed = 1'b1;
            break;
          end
          s_axil_bready = random_ready();
          waited++;
          if (waited > 4000) begin
            fail($sformatf("no write response for 0x%03h", request.address));
            break;
          end
        end
      end
      write_outstanding--;
      s_axil_bready = 1'b1;
      write_response_log[write_finished] = response;
      write_completed_log[write_finished] = completed;
      write_finished++;
      write_idle = 1'b1;
    end
  end

  // Serve the read requests in order; a register reset abandons one
  initial begin
    axil_request_t request;
    int waited;
    logic ready_before;
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    forever begin
      wait (read_requests.size() != 0 && !axil_manual);
      read_idle = 1'b0;
      request = read_requests.pop_front();
      completed = 1'b0;
      response = 2'bxx;
      data = 'x;
      axil_cycle();
      s_axil_araddr = request.address;
      s_axil_arvalid = 1'b1;
      read_outstanding++;
      waited = 0;
      forever begin
        axil_cycle();
        if (!rst_axil_n || seen_arready || waited > 4000) break;
        waited++;
      end
      s_axil_arvalid = 1'b0;
      if (waited > 4000) fail($sformatf("read of 0x%03h not accepted", request.address));
      if (rst_axil_n && waited <= 4000) begin
        s_axil_araddr = 12'($urandom);
        s_axil_rready = random_ready();
        waited = 0;
        forever begin
          ready_before = s_axil_rready;
          axil_cycle();
          if (!rst_axil_n) break;
          if (seen_rvalid && ready_before) begin
            data = seen_rdata;
            response = seen_rresp;
            completed = 1'b1;
            break;
          end
          s_axil_rready = random_ready();
          waited++;
          if (waited > 4000) begin
            fail($sformatf("no read response for 0x%03h", request.address));
            break;
          end
        end
      end
      read_outstanding--;
      s_axil_rready = 1'b1;
      read_response_log[read_finished] = response;
      read_data_log[read_finished] = data;
      read_completed_log[read_finished] = completed;
      read_finished++;
      read_idle = 1'b1;
    end
  end

  // Queue requests without waiting, so that both channels can start together
  function automatic int issue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_requests.push_back('{address: address, data: data, strobe: strobe});
    return write_issued++;
  endfunction

  function automatic int issue_read(logic [11:0] address);
    read_requests.push_back('{address: address, data: '0, strobe: '0});
    return read_issued++;
  endfunction

  // Write one word; completed is low when a register reset abandons it
  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output bit completed);
    int id;
    id = write_issued++;
    write_requests.push_back('{address: address, data: data, strobe: strobe});
    wait (write_finished > id);
    response = write_response_log[id];
    completed = write_completed_log[id];
  endtask

  // Read one word; completed is low when a register reset abandons it
  task automatic axil_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit completed);
    int id;
    id = read_issued++;
    read_requests.push_back('{address: address, data: '0, strobe: '0});
    wait (read_finished > id);
    data = read_data_log[id];
    response = read_response_log[id];
    completed = read_completed_log[id];
  endtask

  // Take the register port for a hand-driven sequence
  task automatic take_register_port();
    wait (write_requests.size() == 0 && read_requests.size() == 0 && write_idle && read_idle);
    axil_manual = 1'b1;
  endtask

  // Register file as the specification defines it

  logic [31:0] register_value [logic [11:0]];
  logic [15:0] table_value [256];
  bit          table_known [256];

  function automatic logic [31:0] writable_mask(logic [11:0] address);
    case (address)
      THRESHOLD_ADDRESS:    return 32'h0000FFFF;
      TOLERANCE_ADDRESS:    return 32'h0000FFFF;
      COEFFICIENTS_ADDRESS: return 32'h3FFFFFFF;
      SHIFTS_ADDRESS:       return 32'h00000F0F;
      default:              return 32'h00000000;
    endcase
  endfunction

  function automatic bit is_register(logic [11:0] address);
    case (address)
      ID_ADDRESS, CONFIG_ADDRESS, THRESHOLD_ADDRESS, TOLERANCE_ADDRESS, COEFFICIENTS_ADDRESS, SHIFTS_ADDRESS,
      STATUS_ADDRESS, CANDIDATE_LOST_ADDRESS, WINDOW_LOST_ADDRESS, SEAM_LOST_ADDRESS, RING_LOST_ADDRESS,
      STROBE_IGNORED_ADDRESS, EVENT_LOST_ADDRESS:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit is_table(logic [11:0] address);
    return address >= TABLE_ADDRESS && address < 12'h800;
  endfunction

  function automatic void reset_registers();
    register_value[THRESHOLD_ADDRESS] = 32'h00000400;
    register_value[TOLERANCE_ADDRESS] = 32'h00000040;
    register_value[COEFFICIENTS_ADDRESS] = 32'h0229EDFF;
    register_value[SHIFTS_ADDRESS] = 32'h00000408;
  endfunction

  function automatic model_settings_t register_settings();
    model_settings_t settings;
    settings.threshold = register_value[THRESHOLD_ADDRESS][15:0];
    settings.tolerance = register_value[TOLERANCE_ADDRESS][15:0];
    settings.coefficients = register_value[COEFFICIENTS_ADDRESS][29:0];
    settings.filter_shift = register_value[SHIFTS_ADDRESS][3:0];
    settings.size_shift = register_value[SHIFTS_ADDRESS][11:8];
    return settings;
  endfunction

  // Apply a completed write to the expected register file
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    logic [31:0] bytes;
    word = {address[11:2], 2'b00};
    if (writable_mask(word) != 0) begin
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      register_value[word] = ((register_value[word] & ~bytes) | (data & bytes)) & writable_mask(word);
    end else if (is_table(word) && strobe[1:0] == 2'b11) begin
      table_value[(word - TABLE_ADDRESS) >> 2] = data[15:0];
      table_known[(word - TABLE_ADDRESS) >> 2] = 1'b1;
    end
  endfunction

  function automatic logic [1:0] expected_write_response(logic [11:0] address, logic [3:0] strobe);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (is_register(word)) return OKAY;
    if (is_table(word)) return (strobe[1:0] == 2'b11) ? OKAY : SLVERR;
    return SLVERR;
  endfunction

  // Check a finished write and apply it to the expected register file
  function automatic void check_write(int id, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    response = write_response_log[id];
    if (!write_completed_log[id]) begin
      fail($sformatf("write to 0x%03h abandoned", address));
      return;
    end
    if (response !== expected_write_response(address, strobe)) begin
      fail($sformatf("write to 0x%03h strobe %b: bresp %b, expected %b", address, strobe, response,
                     expected_write_response(address, strobe)));
    end
    apply_write(address, data, strobe);
  endfunction

  // Write and check the response
  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'b1111);
    int id;
    id = issue_write(address, data, strobe);
    wait (write_finished > id);
    check_write(id, address, data, strobe);
  endtask

  // Check a finished read against the expected register file
  function automatic void check_read(int id, logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] word;
    data = read_data_log[id];
    response = read_response_log[id];
    if (!read_completed_log[id]) begin
      fail($sformatf("read of 0x%03h abandoned", address));
      return;
    end
    word = {address[11:2], 2'b00};
    if (is_register(word) || is_table(word)) begin
      if (response !== OKAY) fail($sformatf("read of 0x%03h: rresp %b", address, response));
    end else begin
      if (response !== SLVERR) fail($sformatf("read of unmapped 0x%03h: rresp %b", address, response));
      if (data !== 32'h0) fail($sformatf("read of unmapped 0x%03h: data 0x%08h", address, data));
    end
    if (writable_mask(word) != 0 && data !== register_value[word]) begin
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, data, register_value[word]));
    end
    if (is_table(word) && table_known[(word - TABLE_ADDRESS) >> 2] && data !== {16'h0, table_value[(word - TABLE_ADDRESS) >> 2]}) begin
      fail($sformatf("read of size table 0x%03h: 0x%08h, expected 0x%04h", address, data,
                     table_value[(word - TABLE_ADDRESS) >> 2]));
    end
    if (word == ID_ADDRESS && data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
  endfunction

  // Read and check against the expected register file
  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = issue_read(address);
    wait (read_finished > id);
    check_read(id, address);
    data = read_data_log[id];
  endtask

  function automatic void expect_value(int id, logic [31:0] expected, string what);
    if (read_data_log[id] !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, read_data_log[id], expected));
    end
  endfunction

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Write every size-table entry with a random code
  task automatic fill_table();
    for (int i = 0; i < 256; i++) begin
      axil_write(TABLE_ADDRESS + 12'(4 * i), $urandom, 4'b1111);
    end
    for (int i = 0; i < 256; i++) begin
      model.size_table[i] = table_value[i];
    end
  endtask

  task automatic write_settings(int threshold, int tolerance, logic [29:0] coefficients, int filter_shift,
                                int size_shift);
    axil_write(THRESHOLD_ADDRESS, 32'(threshold));
    axil_write(TOLERANCE_ADDRESS, 32'(tolerance));
    axil_write(COEFFICIENTS_ADDRESS, 32'(coefficients));
    axil_write(SHIFTS_ADDRESS, {20'h0, 4'(size_shift), 4'h0, 4'(filter_shift)});
  endtask

  function automatic logic [29:0] pack_coefficients(int c0, int c1, int c2, int c3, int c4);
    return {6'(c4), 6'(c3), 6'(c2), 6'(c1), 6'(c0)};
  endfunction

  // Sample driver

  typedef struct {
    bit        valid;
    bit [95:0] data;
    bit [19:0] angle;
    bit        revolution;
    bit        ignored;
  } stimulus_t;

  sed_reference model;
  stimulus_t column_queue [$];
  int unsigned columns_driven = 0;
  int reported = 0;
  int last_strobe_index = -1;
  bit hold_columns = 1'b0;
  int hold_release = 0;
  int unsigned last_strobe_cycle = 0;

  function automatic void push_column(bit valid, bit [95:0] data, bit [19:0] angle, bit revolution, bit ignored = 0);
    stimulus_t column;
    column.valid = valid;
    column.data = data;
    column.angle = angle;
    column.revolution = revolution;
    column.ignored = ignored;
    column_queue.push_back(column);
  endfunction

  initial begin
    stimulus_t column;
    model = new();
    forever begin
      @(posedge clk_core);
      #1;
      if (hold_release > 0) begin
        hold_release--;
        if (hold_release == 0) hold_columns = 1'b0;
      end
      if (column_queue.size() > 0 && !hold_columns) begin
        column = column_queue.pop_front();
      end else begin
        column.valid = 1'b0;
        column.ignored = 1'b0;
      end

      // Drive noise on a blank column, which the block must ignore
      if (!column.valid) begin
        column.data = {$urandom, $urandom, $urandom};
        column.angle = 20'($urandom);
        column.revolution = 1'($urandom);
      end
      smp_valid = column.valid;
      smp_data = column.data;
      smp_angle = column.angle;
      smp_revolution = column.revolution;
      columns_driven++;
      if (rst_core_n) begin
        model.add_column(column.valid, column.data, column.angle, column.revolution, column.ignored,
                         register_settings());
        if (column.valid && column.revolution) begin
          if (trace) note($sformatf("strobe at angle %0d%s", column.angle, column.ignored ? ", to be ignored" : ""));
          last_strobe_index = model.columns.size() - 1;
          last_strobe_cycle = cycle;
        end
      end
    end
  end

  task automatic wait_columns();
    while (column_queue.size() != 0) begin
      core_cycles(1);
    end
    core_cycles(1);
  endtask

  // Column plan of one revolution
  int plan_amplitude [];
  bit plan_blank [];
  int plan_length = 0;

  function automatic void plan_start(int length);
    plan_length = length;
    plan_amplitude = new[length * 8];
    plan_blank = new[length];
    foreach (plan_amplitude[i]) plan_amplitude[i] = 0;
    foreach (plan_blank[i]) plan_blank[i] = 1'b0;
  endfunction

  function automatic void plan_put(int column, int lane, int value);
    if (column >= 0 && column < plan_length && lane >= 0 && lane < 8) begin
      plan_amplitude[column * 8 + lane] = value;
    end
  endfunction

  function automatic bit [95:0] plan_data(int column);
    bit [95:0] data;
    for (int n = 0; n < 8; n++) begin
      data[12*n +: 12] = 12'(plan_amplitude[column * 8 + n]);
    end
    return data;
  endfunction

  // Queue the plan as one revolution with its strobe on the first column
  function automatic void plan_push(int step, int base, bit strobe = 1'b1, int ignored_column = -1);
    for (int i = 0; i < plan_length; i++) begin
      push_column(!plan_blank[i], plan_data(i), 20'(base + i * step), (strobe && i == 0) || i == ignored_column,
                  i == ignored_column);
    end
  endfunction

  // Queue revolutions without signal
  function automatic void push_empty(int length, int step, int base);
    for (int i = 0; i < length; i++) begin
      push_column(1'b1, '0, 20'(base + i * step), i == 0);
    end
  endfunction

  // Events against the model

  // Wait until the stream has been idle for a while
  task automatic wait_drain(int quiet = 300);
    int unsigned start;
    wait_columns();
    start = cycle;
    while (cycle - last_event_cycle < quiet || column_queue.size() != 0) begin
      core_cycles(1);
      if (cycle - start > 20000) begin
        fail("the event stream does not drain");
        break;
      end
    end
  endtask

  // Count the differences between the model's new closes and the events received
  function automatic void diff_events(string label, bit report, output int missing, output int extra, output int total);
    int expected_count [bit [63:0]];
    total = 0;
    for (int i = reported; i < model.closes.size(); i++) begin
      expected_count[model.close_word(model.closes[i])]++;
      total++;
    end
    foreach (received[i]) begin
      expected_count[received[i]]--;
    end
    missing = 0;
    extra = 0;
    foreach (expected_count[word]) begin
      if (expected_count[word] > 0) begin
        if (report && missing < 5) fail($sformatf("%s: missing event %s", label, describe_event(word)));
        missing += expected_count[word];
      end else if (expected_count[word] < 0) begin
        if (report && extra < 5) fail($sformatf("%s: unexpected event %s", label, describe_event(word)));
        extra -= expected_count[word];
      end
    end
  endfunction

  function automatic void settle_events();
    reported = model.closes.size();
    received.delete();
  endfunction

  function automatic void check_scenario(string label);
    if (model.promise_misses != 0) begin
      fail($sformatf("%s: scenario outside the stated limits:%s", label, model.promise_report));
    end
    if (model.open_records() != 0) begin
      fail($sformatf("%s: %0d records still open, flush too short", label, model.open_records()));
    end
  endfunction

  // Compare the events received since the last check with the model's closes
  function automatic void compare_events(string label);
    int missing;
    int extra;
    int total;
    model.evaluate();
    diff_events(label, 1'b1, missing, extra, total);
    note($sformatf("%s: %0d events expected, %0d received, %0d missing, %0d unexpected", label, total,
                   received.size(), missing, extra));
    if (missing != 0 || extra != 0) begin
      fail($sformatf("%s: events differ from the model", label));
    end
    check_scenario(label);
    settle_events();
  endfunction

  // Report the events of a run that exceeds the stated limits
  function automatic void count_events(string label, output int missing, output int extra);
    int total;
    model.evaluate();
    diff_events(label, trace, missing, extra, total);
    note($sformatf("%s: %0d events from the unlimited model, %0d received, %0d missing, %0d unexpected", label,
                   total, received.size(), missing, extra));
    settle_events();
  endfunction

  // Compare when a strobe may have copied either of two settings
  function automatic void compare_events_either(string label, int strobe_index, model_settings_t other);
    int missing;
    int extra;
    int total;
    model_settings_t recorded;
    model.evaluate();
    diff_events(label, 1'b0, missing, extra, total);
    if (missing == 0 && extra == 0) begin
      note($sformatf("%s: %0d events as the model with the settings seen at the strobe", label, total));
      check_scenario(label);
      settle_events();
      return;
    end
    recorded = model.columns[strobe_index].settings;
    model.columns[strobe_index].settings = other;
    model.evaluate();
    diff_events(label, 1'b0, missing, extra, total);
    if (missing == 0 && extra == 0) begin
      note($sformatf("%s: %0d events as the model with the other settings at the strobe", label, total));
      check_scenario(label);
      settle_events();
      return;
    end
    model.columns[strobe_index].settings = recorded;
    model.evaluate();
    diff_events(label, 1'b1, missing, extra, total);
    fail($sformatf("%s: events match neither the old nor the reset settings at the strobe", label));
    settle_events();
  endfunction

  // Check the events received before a core reset cut the segment
  function automatic void check_cut(string label);
    int possible_count [bit [63:0]];
    int early_count [bit [63:0]];
    int extra;
    int early;
    model.cut(reported);
    foreach (model.possible_closes[i]) begin
      possible_count[model.close_word(model.possible_closes[i])]++;
    end
    foreach (model.early_closes[i]) begin
      early_count[model.close_word(model.early_closes[i])]++;
    end
    extra = 0;
    early = 0;
    foreach (received[i]) begin
      if (possible_count.exists(received[i]) && possible_count[received[i]] > 0) begin
        possible_count[received[i]]--;
      end else if (early_count.exists(received[i]) && early_count[received[i]] > 0) begin
        early_count[received[i]]--;
        early++;
      end else begin
        if (extra < 5) fail($sformatf("%s: event that no record could give %s", label, describe_event(received[i])));
        extra++;
      end
    end
    note($sformatf("%s: %0d events before the core reset, %0d possible, %0d closed early, %0d unexplained", label,
                   received.size(), model.possible_closes.size(), early, extra));
    received.delete();
    reported = 0;
  endfunction

  task automatic read_losses(output int losses [6]);
    logic [31:0] data;
    for (int i = 0; i < 6; i++) begin
      axil_read(CANDIDATE_LOST_ADDRESS + 12'(4 * i), data);
      if (data[31:16] != 0) fail($sformatf("loss counter %0d has bits above 15: 0x%08h", i, data));
      losses[i] = int'(data[15:0]);
    end
  endtask

  task automatic expect_losses(string label, int candidate, int window, int seam, int ring, int strobe, int event_lost);
    int losses [6];
    int expected [6];
    string names [6];
    names = '{"CANDIDATE_LOST", "WINDOW_LOST", "SEAM_LOST", "RING_LOST", "STROBE_IGNORED", "EVENT_LOST"};
    expected = '{candidate, window, seam, ring, strobe, event_lost};
    read_losses(losses);
    for (int i = 0; i < 6; i++) begin
      if (losses[i] != expected[i]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", label, names[i], losses[i], expected[i]));
      end
    end
  endtask

  // Resets

  // Blank the sample port around a core reset, since its release takes a few cycles
  task automatic assert_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    hold_columns = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    hold_release = 4;
  endtask

  task automatic assert_axil_reset();
    @(posedge clk_core);
    #2;
    rst_axil_n = 1'b0;
    reset_registers();
  endtask

  task automatic release_axil_reset();
    @(posedge clk_core);
    #2;
    rst_axil_n = 1'b1;
  endtask

  // Cut the model at a core reset and start a new segment after it
  task automatic core_reset(int length, string label);
    assert_core_reset();
    core_cycles(1);
    check_cut(label);
    core_cycles(length - 1);
    release_core_reset();
    restart_model();
  endtask

  task automatic restart_model();
    model.clear();
    reported = 0;
  endtask

  // Reset both domains together and bring the block up
  task automatic start_block();
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    core_cycles(6);
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    reset_registers();
    monitor_armed = 1'b1;
    core_cycles(12);
    release_axil_reset();
    release_core_reset();
    core_cycles(8);
    model.clear();
    received.delete();
    reported = 0;
  endtask

  task automatic read_identity();
    logic [31:0] data;
    expect_read(ID_ADDRESS, ID_VALUE, "ID");
    axil_read(CONFIG_ADDRESS, data);
    if (data[31:4] != 0 || !(data[3:0] inside {4'd5, 4'd7, 4'd9})) begin
      fail($sformatf("CONFIG reads 0x%08h", data));
    end
    if (data[3:0] != 4'd5) fail($sformatf("CONFIG gives %0d taps, the implementation has 5", data[3:0]));
    model.taps = int'(data[3:0]);
  endtask

  // Scenario helpers

  // Random amplitude between the bounds
  function automatic int random_between(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  // Flush every open record with empty revolutions and wait for the stream
  task automatic flush(int length, int step, int base, int full_revolutions = 2);
    int more;
    int unsigned start;
    int extra;
    bit quiet;
    more = 0;
    void'($value$plusargs("flush_more=%d", more));
    for (int r = 0; r < full_revolutions + more; r++) begin
      push_empty(length, step, base);
    end
    wait_columns();

    // Add empty revolutions until one passes with evt_tvalid low throughout. Carried closed records leave at the
    // stream's rate, which can take several revolutions.
    quiet = 1'b0;
    extra = 0;
    while (extra < 8 && !quiet) begin
      extra++;
      start = cycle;
      push_empty(length, step, base);
      wait_columns();
      quiet = last_event_cycle < start;
    end
    if (!quiet) fail("events still arrive after eight more empty revolutions");
    else note($sformatf("flush: %0d more empty revolutions until the stream was quiet", extra));
    wait_drain();
  endtask

  // Tests

  bit side_done = 1'b0;

  // Standard settings of the traffic runs
  task automatic write_traffic_settings(int tolerance, int size_shift = 5);
    write_settings(256, tolerance, pack_coefficients(63, 20, 5, 1, 0), 6, size_shift);
    core_cycles(8);
  endtask

  // Plan peaks in lanes 1, 3, 5 and 7 on every even column
  function automatic void plan_two_per_column(int length);
    plan_start(length);
    for (int c = 0; c < length; c += 2) begin
      for (int lane = 1; lane < 8; lane += 2) begin
        plan_put(c, lane, random_between(3500, 4095));
      end
    end
  endfunction

  // Plan peaks in lanes 3, 5 and 7 of the even columns, up to a number of records
  function automatic void plan_ring_records(int length, int records);
    plan_start(length);
    for (int c = 0; c < length && records > 0; c += 2) begin
      for (int lane = 7; lane >= 3 && records > 0; lane -= 2) begin
        plan_put(c, lane, random_between(3500, 4095));
        records--;
      end
    end
  endfunction

  // Plan random defects that move four lanes per revolution
  int carried_column [$];
  int carried_lane [$];

  function automatic void plan_defects(int length, int spacing, int percent, int jitter);
    int next_column [$];
    int next_lane [$];
    plan_start(length);
    for (int region = 0; region * spacing + spacing <= length; region++) begin
      int column;
      int lane;
      int index;
      column = region * spacing + spacing / 2;
      index = -1;
      foreach (carried_column[i]) begin
        if (carried_column[i] == column) index = i;
      end
      if (index >= 0 && carried_lane[index] >= 3) begin
        lane = carried_lane[index] - random_between(3, 5);
        if (lane < 0) lane = 0;
        plan_put(column + random_between(-jitter, jitter), lane, random_between(1500, 4095));
        next_column.push_back(column);
        next_lane.push_back(lane);
      end else if (random_between(0, 99) < percent) begin
        lane = random_between(0, 7);
        plan_put(column, lane, random_between(1500, 4095));
        next_column.push_back(column);
        next_lane.push_back(lane);
      end
    end
    carried_column = next_column;
    carried_lane = next_lane;
  endfunction

  // Read the loss counters while traffic runs
  bit poll_stop = 1'b0;
  bit poll_done = 1'b1;
  int poll_clean_columns = 0;
  int poll_first_loss = -1;
  int poll_start_columns = 0;
  int poll_interval = 200;
  bit poll_run = 1'b0;

  task automatic start_polling(int interval);
    void'($value$plusargs("poll=%d", interval));
    poll_stop = 1'b0;
    poll_done = 1'b0;
    poll_first_loss = -1;
    poll_start_columns = int'(columns_driven);
    poll_clean_columns = 0;
    poll_interval = interval;
    poll_run = 1'b1;
  endtask

  // Read the loss counters at intervals while polling is on
  initial begin
    int losses [6];
    int prior;
    int shown;
    forever begin
      wait (poll_run);
      shown = 0;
      while (!poll_stop) begin
        prior = int'(columns_driven) - poll_start_columns;
        read_losses(losses);
        if (losses.sum() != shown) begin
          note($sformatf("loss counters now %0d %0d %0d %0d %0d %0d", losses[0], losses[1], losses[2], losses[3],
                         losses[4], losses[5]));
          shown = losses.sum();
        end
        if (losses.sum() != 0) begin
          if (poll_first_loss < 0) poll_first_loss = poll_clean_columns;
        end else if (poll_first_loss < 0) begin
          poll_clean_columns = prior;
        end
        core_cycles(poll_interval);
      end
      poll_run = 1'b0;
      poll_done = 1'b1;
    end
  end

  task automatic stop_polling();
    poll_stop = 1'b1;
    wait (poll_done);
  endtask

  // Sustained two records per column across several strobes
  task automatic test_workload();
    int losses [6];
    int length;
    int step;
    int window;
    int missing;
    int extra;
    int total;
    int clean;
    int figure;
    length = 384;
    step = 2730;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(512);
    for (int r = 0; r < 8; r++) begin
      plan_two_per_column(length);
      plan_push(step, 0);
    end
    start_polling(200);
    flush(length, step, 0);
    window = int'(columns_driven) - poll_start_columns;
    stop_polling();
    model.evaluate();
    diff_events("workload", 1'b1, missing, extra, total);
    note($sformatf("workload: %0d events expected, %0d received, %0d missing, %0d unexpected", total,
                   received.size(), missing, extra));
    if (missing != 0 || extra != 0) fail("workload: events differ from the model");
    check_scenario("workload");
    note($sformatf("workload: %0d candidates (%0d before the first strobe), %0d records over %0d revolutions",
                   model.candidates_total, model.candidates_dropped, model.records_total, model.strobes_accepted));
    note($sformatf("workload: densest window %0d records, %0d seam records at one end", model.worst_window,
                   model.worst_seam));
    settle_events();
    read_losses(losses);
    if (losses.sum() != 0) begin
      fail($sformatf("workload: loss counters %0d %0d %0d %0d %0d %0d, expected all zero", losses[0], losses[1],
                     losses[2], losses[3], losses[4], losses[5]));
    end

    // Count the columns up to the last reading with every loss counter at zero
    if (poll_first_loss >= 0) clean = poll_first_loss;
    else if (losses.sum() != 0) clean = poll_clean_columns;
    else clean = window;
    if (total > 0) begin
      figure = int'((longint'(1000) * clean / window) * (total - missing) / total);
    end else begin
      figure = 0;
    end
    $display("FIGURE columns_per_kcycle %0d", figure);
  endtask

  // Two records per column with defects in the first and last columns
  task automatic test_dr1();
    int length;
    int step;
    length = 385;
    step = 2720;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(step);

    // Separate the last column from the next strobe column by a blank one
    for (int r = 0; r < 6; r++) begin
      plan_two_per_column(length + 1);
      plan_blank[length] = 1'b1;
      plan_push(step, 0);
    end
    flush(length, step, 0);
    compare_events("first and last columns");
    expect_model_event("defect in the first column", 20'd0, 3, 2);
    expect_model_event("defect in the last column", 20'(384 * step), 3, 2);
    expect_losses("first and last columns", 0, 0, 0, 0, 0, 0);
    shared_cases();
    yield_cases();
  endtask

  // Drain writes into the ring that the next revolution reads at two records per column
  task automatic yield_cases();
    int length;
    int step;
    int short_columns;
    length = 385;
    step = 2720;
    core_reset(8, "before the read yield");
    write_traffic_settings(step);

    // Extend records in every revolution. The stream keeps running, because with it stopped the closes of one
    // per column would be carried and exceed the ring's two writes per column.
    for (int r = 0; r < 3; r++) begin
      plan_two_per_column(length + 1);
      plan_blank[length] = 1'b1;
      plan_push(step, 0);
    end

    // Follow with a revolution of 64 columns at the same density, so that the next strobe meets the drain of the
    // last full revolution
    short_columns = 64;
    void'($value$plusargs("short_columns=%d", short_columns));
    plan_two_per_column(short_columns);
    plan_push(step, 0);

    // Close the records that the short revolution never read in an empty revolution of 1,024 columns, since their
    // drain is not a normal one
    push_empty(1024, 1024, 0);
    wait_columns();
    expect_losses("read yield, strobes 64 columns apart", 0, 0, 0, 0, 0, 0);
    flush(length, step, 0);
    compare_events("read yield");
    expect_losses("read yield", 0, 0, 0, 0, 0, 0);

    // Read the ring at two records per column from the first column. The full revolutions leave three records on
    // every other column. The revolution after them has no peaks, starts four columns into the ring and advances
    // 3,600 counts a column, so its head retires two records in every cycle from the strobe on and both banks of the
    // ring are read in every cycle while the drain of the last full revolution still writes into it.
    core_reset(8, "before the read yield at two reads per column");
    write_traffic_settings(step);
    for (int r = 0; r < 3; r++) begin
      plan_ring_records(length + 1, 3 * (length + 1) / 2);
      plan_blank[length] = 1'b1;
      plan_push(step, 0);
    end
    push_empty(64, 3600, 4 * step);
    push_empty(1024, 1024, 0);
    wait_columns();
    expect_losses("read yield at two reads per column, strobes 64 columns apart", 0, 0, 0, 0, 0, 0);
    flush(length, step, 0);
    compare_events("read yield at two reads per column");
    expect_losses("read yield at two reads per column", 0, 0, 0, 0, 0, 0);
  endtask

  // Corrected sample for a wide amplitude under a centre-only filter
  function automatic int wide_sample();
    return random_between(300, 1040);
  endfunction

  // Several candidates of one column on one record, with amplitudes up to the full 16 bits
  task automatic shared_cases();
    int length;
    int step;
    int lane [80];
    length = 256;
    step = 4096;
    core_reset(8, "before the shared records");
    write_settings(1000, step + 2, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);

    // Open one record every third column
    plan_start(length);
    for (int k = 0; k < 80; k++) begin
      lane[k] = random_between(5, 7);
      plan_put(3 + 3 * k, lane[k], wide_sample());
    end
    plan_push(step, 0);

    // Extend each in the last column that can match it, mostly with several slots
    plan_start(length);
    for (int k = 0; k < 80; k++) begin
      int p;
      p = 4 + 3 * k;
      case (lane[k])
        5: begin
          plan_put(p, 0, wide_sample());
          plan_put(p, 2, wide_sample());
          if (random_between(0, 1) == 1) plan_put(p, 4, wide_sample());
        end
        6: begin
          if (random_between(0, 1) == 1) plan_put(p, 0, wide_sample());
          plan_put(p, 2 + random_between(0, 1), wide_sample());
        end
        default: begin
          if (random_between(0, 1) == 1) plan_put(p, 0, wide_sample());
          plan_put(p, 2, wide_sample());
          plan_put(p, 4, wide_sample());
        end
      endcase
    end
    plan_push(step, 1);

    // Extend the records left in lanes 3 and 4 once more in the same way
    plan_start(length);
    for (int k = 0; k < 80; k++) begin
      plan_put(4 + 3 * k, random_between(0, 1), wide_sample());
    end
    plan_push(step, 2);
    flush(length, step, 0);
    compare_events("records shared by slots");
    note($sformatf("records shared by slots: %0d candidates shared a record with an earlier slot of their column",
                   model.shared_total));
    check(model.shared_total >= 40, "records shared by slots: too few slots share a record");
    expect_losses("records shared by slots", 0, 0, 0, 0, 0, 0);

    // Send the second and third slot of one column to two records, the older taking the second
    plan_start(length);
    for (int k = 0; k < 40; k++) begin
      plan_put(4 + 6 * k, 6, wide_sample());
      plan_put(6 + 6 * k, 7, wide_sample());
      if (k % 4 == 3) plan_put(8 + 6 * k, 4, wide_sample());
    end
    plan_push(step, 0);
    plan_start(length);
    for (int k = 0; k < 40; k++) begin
      plan_put(5 + 6 * k, 0, wide_sample());
      plan_put(5 + 6 * k, 2, wide_sample());
      plan_put(5 + 6 * k, 4, wide_sample());
    end
    plan_push(step, 1);
    flush(length, step, 0);
    compare_events("second and third slots");
    expect_model_event("older record for the second slot", 20'(4 * step), 2, 2);
    expect_model_event("younger record for the third slot", 20'(6 * step), 4, 2);
    expect_losses("second and third slots", 0, 0, 0, 0, 0, 0);
  endtask

  // A full ring closing at once, then the size table read under load
  task automatic test_dr2();
    int table_reads [$];
    int length;
    int step;
    int base;
    int overflow;
    int missing;
    int extra;
    int losses [6];
    logic [31:0] data;
    length = 512;
    step = 2044;
    base = 1024;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(64, 4);

    // Close a whole ring in one revolution. Plan lanes 3 to 7 only, because records of lanes 0 to 2 close as they are
    // written and take no ring space.
    plan_ring_records(684, 1024);
    plan_push(1530, base);
    flush(684, 1530, base, 3);
    compare_events("full ring");
    note($sformatf("full ring: %0d records in the ring", model.worst_ring));
    check(model.worst_ring == 1024 && model.early_ring == 0, "full ring: the scenario does not fill the ring");
    expect_losses("full ring", 0, 0, 0, 0, 0, 0);

    // Clear any record still carried, so that the next part stands alone
    core_reset(8, "after the full ring");

    // Overfill the ring in one longer revolution
    plan_ring_records(800, 1200);
    plan_push(1300, base);
    flush(800, 1300, base, 3);
    model.evaluate();
    overflow = model.worst_ring - 1024;
    count_events("ring overflow", missing, extra);
    read_losses(losses);
    note($sformatf("ring overflow: %0d records over the ring, RING_LOST %0d", overflow, losses[3]));
    check(overflow > 0 && model.early_ring == 0, "ring overflow: the scenario does not overfill the ring");
    check(losses[3] == overflow, "ring overflow: RING_LOST does not count every dropped record");
    check(extra == 0 && missing == overflow, "ring overflow: events other than the records that fit");
    core_reset(8, "after the ring overflow");

    // Read the size table during one close per column
    for (int r = 0; r < 4; r++) begin
      plan_start(length);
      for (int c = 0; c < length; c++) begin
        plan_put(c, (c % 2 == 0) ? 7 : 4, random_between(2000, 4095));
      end
      plan_push(step, base);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256; i++) begin
        table_reads.push_back(issue_read(TABLE_ADDRESS + 12'(4 * i)));
      end
    end
    flush(length, step, base);
    wait (read_finished >= read_issued);
    foreach (table_reads[i]) begin
      check_read(table_reads[i], TABLE_ADDRESS + 12'(4 * (i % 256)));
    end
    compare_events("table reads under load");
    expect_losses("table reads under load", 0, 0, 0, 0, 0, 0);

    // Close a full ring into the next one with the stream stopped, over longer revolutions
    core_reset(8, "before the stopped stream");
    core_cycles(1);
    evt_tready = 1'b0;
    plan_start(1024);
    for (int c = 0; c < 1024; c++) begin
      plan_put(c, (c % 2 == 0) ? 7 : 4, random_between(3000, 4095));
    end
    plan_push(1020, base);
    plan_start(1024);
    for (int c = 0; c < 1024; c += 2) begin
      plan_put(c, 7, random_between(3000, 4095));
    end
    plan_push(1020, base);
    push_empty(100, 1020, base);
    wait_columns();
    evt_tready = 1'b1;
    flush(1024, 1020, base, 3);
    count_events("both rings full", missing, extra);
    read_losses(losses);
    note($sformatf("both rings full: losses %0d %0d %0d %0d %0d %0d", losses[0], losses[1], losses[2], losses[3],
                   losses[4], losses[5]));
    check(losses[5] > 0, "both rings full: EVENT_LOST did not count");

    // Account for every missing event by a dropped record or a lost close
    check(extra == 0 && missing == losses[3] + losses[5], "both rings full: events lost beyond RING_LOST and EVENT_LOST");
    note($sformatf("both rings full: densest window %0d records, %0d seam records at one end", model.worst_window,
                   model.worst_seam));
    check(model.worst_window <= WINDOW_PROMISE && model.worst_seam <= SEAM_ENTRIES,
          "both rings full: the scenario is outside the window and seam limits");
    check(losses[0] == 0 && losses[1] == 0 && losses[2] == 0 && losses[4] == 0,
          "both rings full: a stopped stream cost candidates, window entries, seam entries or strobes");
  endtask

  // Two peaks of one cluster in adjacent columns, and defects across the index
  task automatic test_dr3();
    int length;
    int step;
    length = 256;
    step = 4096;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(step);
    carried_column.delete();
    carried_lane.delete();

    // First revolution opens the records
    plan_quiet_defects(length);
    plan_put(100, 7, 3000);
    plan_put(50, 7, 2800);
    plan_put(255, 7, 3100);
    plan_put(0, 5, 3300);
    plan_put(160, 5, 3400);
    plan_put(160, 7, 3200);
    plan_put(170, 7, 3000);
    plan_put(172, 6, 3600);
    plan_push(step, 0);

    // Second revolution extends them across columns and across the index
    plan_quiet_defects(length);
    plan_put(100, 2, 2500);
    plan_put(101, 4, 3500);
    plan_put(50, 4, 2900);
    plan_put(0, 2, 2700);
    plan_put(255, 1, 3200);
    plan_put(160, 2, 3100);
    plan_put(171, 2, 2900);
    plan_push(step, 0);

    // Change the tolerance during the second revolution, which must wait for the next strobe
    wait_strobes(2);
    core_cycles(20);
    axil_write(TOLERANCE_ADDRESS, 32'd0);

    // Third revolution extends the lane 4 record once more
    plan_quiet_defects(length);
    plan_put(50, 1, 3000);
    plan_push(step, 0);
    wait_strobes(1);
    axil_write(TOLERANCE_ADDRESS, 32'(step));
    flush(length, step, 0);
    compare_events("clusters and index");
    expect_model_event("cluster in adjacent columns", 20'(100 * step), 4, 2);
    expect_model_event("index forwards", 20'(255 * step), 2, 2);
    expect_model_event("index backwards", 20'd0, 1, 2);
    expect_model_event("three revolutions", 20'(50 * step), 1, 3);
    expect_model_event("equal angles in ring order, first", 20'(160 * step), 2, 2);
    expect_model_event("equal angles in ring order, second", 20'(160 * step), 7, 1);
    expect_model_event("oldest record", 20'(170 * step), 2, 2);
    expect_model_event("younger record", 20'(172 * step), 6, 1);
    expect_losses("clusters and index", 0, 0, 0, 0, 0, 0);

    // Saturate the sum with many candidates on one record
    write_settings(1000, 65535, pack_coefficients(63, 0, 0, 0, 0), 0, 4);
    core_cycles(8);
    plan_start(length);
    plan_put(128, 7, 4095);
    plan_push(step, 0);
    plan_start(length);
    for (int c = 116; c <= 140; c += 2) begin
      plan_put(c, 2, 4095);
      plan_put(c, 4, 4095);
    end
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("saturated sum");
    expect_model_event("saturated sum", 20'(128 * step), 4, 2);
    expect_losses("saturated sum", 0, 0, 0, 0, 0, 0);

    // Close records of lanes 0 to 2 as they are written, with the stream idle
    plan_start(length);
    plan_put(100, 1, 4000);
    plan_put(150, 6, 4000);
    plan_put(200, 5, 4000);
    plan_put(220, 7, 4000);
    plan_push(step, 0);
    plan_start(length);
    plan_put(200, 1, 4000);
    plan_put(220, 4, 4000);
    plan_push(step, 0);
    push_empty(length, step, 0);
    wait_strobes(2);
    check(has_event(100 * step, 1, 1) && !has_event(150 * step, 6, 1),
          "early close: a new record of lane 1 did not leave in its own revolution, or one of lane 6 left");
    wait_strobes(1);
    check(has_event(200 * step, 1, 2) && has_event(150 * step, 6, 1) && !has_event(220 * step, 4, 2),
          "early close: an extended record of lane 1 did not leave in its own revolution, or one of lane 4 left");
    flush(length, step, 0);
    compare_events("early close");
    expect_model_event("early close, new record", 20'(100 * step), 1, 1);
    expect_model_event("early close, extended record", 20'(200 * step), 1, 2);
    expect_model_event("open record", 20'(220 * step), 4, 2);
    expect_losses("early close", 0, 0, 0, 0, 0, 0);
    seam_cases(length, step);
    stopped_seam_cases();
  endtask

  // Plan records in lanes 3 and 7 of every fourth column, which close unmatched in the next revolution
  function automatic void plan_fill(int first, int last);
    for (int c = first; c <= last; c += 4) begin
      plan_put(c, 3, random_between(3000, 4095));
      plan_put(c, 7, random_between(3000, 4095));
    end
  endfunction

  // Head seam records that wait for the close queue in their entries while the stream is stopped
  task automatic stopped_seam_cases();
    int length;
    int step;
    length = 1024;
    step = 1024;
    core_reset(8, "before the stopped seam cases");
    write_settings(1000, 5 * step, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    evt_tready = 1'b0;

    // Open four head records and 300 others that fill the event FIFO and the close queue as they close
    plan_start(length);
    plan_put(0, 3, wide_sample());
    plan_put(0, 5, wide_sample());
    plan_put(2, 3, wide_sample());
    plan_put(4, 3, wide_sample());
    plan_fill(10, 606);
    plan_push(step, 0);

    // Open four head records that match nothing, while the others close
    plan_start(length);
    plan_put(1, 4, wide_sample());
    plan_put(1, 7, wide_sample());
    plan_put(3, 6, wide_sample());
    plan_put(4, 4, wide_sample());
    plan_push(step, 0);

    // Open four more head records in each of two revolutions. The first four close at the third strobe and hold
    // their entries, so with the second four the pool is full and the third four all go into the ring. The second
    // four close at the fourth strobe, and the last four go into the ring too.
    for (int r = 0; r < 2; r++) begin
      plan_start(length);
      plan_put(1, 5, wide_sample());
      plan_put(1, 7, wide_sample());
      plan_put(3, 5, wide_sample());
      plan_put(5, 7, wide_sample());
      plan_push(step, 0);
    end
    wait_columns();
    core_cycles(200);
    expect_losses("stopped seam entries, stream stopped", 0, 0, 8, 0, 0, 0);
    evt_tready = 1'b1;
    flush(length, step, 0);
    compare_events("stopped seam entries");
    expect_losses("stopped seam entries", 0, 0, 8, 0, 0, 0);
  endtask

  // Seam records that share one pool, from clear seam entries
  task automatic seam_cases(int length, int step);
    core_reset(8, "before the seam cases");
    write_settings(1000, 8 * step, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);

    // Fill the first four head entries
    plan_start(length);
    plan_put(0, 5, 3000);
    plan_put(2, 7, 3100);
    plan_put(4, 5, 3200);
    plan_put(6, 6, 3300);
    plan_push(step, 0);

    // Extend the second head record while three new head records take entries four to six
    plan_start(length);
    plan_put(0, 7, 2900);
    plan_put(2, 4, 3000);
    plan_put(4, 7, 3100);
    plan_put(8, 6, 3200);
    plan_push(step, 0);

    // Match the second and the seventh entry with one candidate, which the older takes. Then extend the seventh
    // entry twice, the second time on its lane of the previous revolution. Refill two freed head entries and fill
    // three tail entries.
    plan_start(length);
    plan_put(4, 7, 3200);
    plan_put(6, 6, 3100);
    plan_put(9, 1, 3300);
    plan_put(11, 1, 3400);
    plan_put(13, 1, 3500);
    plan_put(252, 6, 3400);
    plan_put(254, 5, 3500);
    plan_put(255, 7, 3600);
    plan_push(step, 0);

    // Extend the refilled third head entry twice in the same way, and the third tail record alone. Open three tail
    // records behind it.
    plan_start(length);
    plan_put(8, 1, 3300);
    plan_put(10, 1, 3400);
    plan_put(248, 7, 3500);
    plan_put(250, 6, 3600);
    plan_put(252, 7, 3700);
    plan_put(255, 4, 3700);
    plan_push(step, 0);

    // Open three tail records in the first and the last two free tail entries
    plan_start(length);
    plan_put(248, 7, 3800);
    plan_put(250, 6, 3900);
    plan_put(252, 7, 4000);
    plan_push(step, 0);

    // Match the first and the third of them with the third slot of a column, which the older takes
    plan_start(length);
    plan_put(250, 0, 3000);
    plan_put(250, 2, 3100);
    plan_put(250, 4, 3200);
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("seam pools");
    expect_model_event("older of two head records", 20'(2 * step), 1, 3);
    expect_model_event("seventh head entry extended twice", 20'(8 * step), 1, 2);
    expect_model_event("refilled head entry extended twice", 20'(6 * step), 1, 2);
    expect_model_event("third tail entry extended", 20'(255 * step), 4, 2);
    expect_model_event("older of two tail records for the third slot", 20'(248 * step), 4, 2);
    expect_losses("seam pools", 0, 0, 0, 0, 0, 0);
    seam_strobe_cases(length, step);
  endtask

  // Seam records matched on both sides of a strobe, late in one revolution and early in the next
  task automatic seam_strobe_cases(int length, int step);
    core_reset(8, "before the seams across strobes");
    write_settings(1000, 3 * step, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);

    // Fill four tail entries
    plan_start(length);
    plan_put(253, 3, wide_sample());
    plan_put(253, 6, wide_sample());
    plan_put(255, 3, wide_sample());
    plan_put(255, 7, wide_sample());
    plan_push(step, 0);

    // Extend three of them across the index, the fourth entry by the second slot of its column, and the first
    // entry in the last columns only
    plan_start(length);
    plan_put(0, 1, wide_sample());
    plan_put(2, 0, wide_sample());
    plan_put(2, 4, wide_sample());
    plan_put(253, 0, wide_sample());
    plan_put(255, 0, wide_sample());
    plan_push(step, 0);

    // Extend the fourth entry again late in the next revolution
    plan_start(length);
    plan_put(254, 1, wide_sample());
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("tail across strobes");
    expect_model_event("tail record of the last columns", 20'(253 * step), 0, 2);
    expect_model_event("tail record of the strobe column", 20'(253 * step), 1, 2);
    expect_model_event("tail record of the first slot", 20'(255 * step), 0, 2);
    expect_model_event("tail record of the second slot, twice", 20'(255 * step), 1, 3);
    expect_losses("tail across strobes", 0, 0, 0, 0, 0, 0);

    // Fill two head entries
    plan_start(length);
    plan_put(1, 5, wide_sample());
    plan_put(3, 7, wide_sample());
    plan_push(step, 0);

    // Extend the first for the first time in the last two columns, and the second early
    plan_start(length);
    plan_put(4, 4, wide_sample());
    plan_put(254, 0, wide_sample());
    plan_put(255, 2, wide_sample());
    plan_push(step, 0);

    // Extend the second again
    plan_start(length);
    plan_put(6, 1, wide_sample());
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("head across strobes");
    expect_model_event("head record of the last two columns", 20'(step), 2, 2);
    expect_model_event("head record extended early, twice", 20'(3 * step), 1, 3);
    expect_losses("head across strobes", 0, 0, 0, 0, 0, 0);

    // Take the seventh tail entry with the third new record behind four closing ones
    core_reset(8, "before the seventh tail entry");
    plan_start(length);
    plan_put(253, 3, wide_sample());
    plan_put(253, 7, wide_sample());
    plan_put(255, 3, wide_sample());
    plan_put(255, 7, wide_sample());
    plan_push(step, 0);
    plan_start(length);
    plan_put(253, 5, wide_sample());
    plan_put(253, 7, wide_sample());
    plan_put(255, 6, wide_sample());
    plan_push(step, 0);

    // Extend it early in one revolution and late in the next
    plan_start(length);
    plan_put(1, 3, wide_sample());
    plan_push(step, 0);
    plan_start(length);
    plan_put(254, 0, wide_sample());
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("seventh tail entry");
    expect_model_event("seventh tail entry, twice", 20'(255 * step), 0, 3);
    expect_losses("seventh tail entry", 0, 0, 0, 0, 0, 0);
    seam_entry_cases(length, step);
    tail_order_cases(length, step);
    seam_traffic(20);
  endtask

  // The third new head record of a revolution, first extended in the last two columns of the next one
  task automatic seam_entry_cases(int length, int step);
    core_reset(8, "before the seam entry cases");
    write_settings(1000, 5 * step, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);

    // Take four head entries with records that nothing matches later
    plan_start(length);
    plan_put(0, 3, wide_sample());
    plan_put(0, 5, wide_sample());
    plan_put(2, 3, wide_sample());
    plan_put(4, 3, wide_sample());
    plan_push(step, 0);

    // Open three head records behind them
    plan_start(length);
    plan_put(0, 3, wide_sample());
    plan_put(2, 4, wide_sample());
    plan_put(3, 7, wide_sample());
    plan_push(step, 0);

    // Extend the third in the last two columns only
    plan_start(length);
    plan_put(length - 2, 4, wide_sample());
    plan_put(length - 1, 2, wide_sample());
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("third head entry");
    expect_model_event("third head entry extended in the last two columns", 20'(3 * step), 2, 2);
    expect_losses("third head entry", 0, 0, 0, 0, 0, 0);

    // Take four tail entries, then open three tail records behind them
    core_reset(8, "before the tail entry cases");
    plan_start(length);
    plan_put(length - 5, 3, wide_sample());
    plan_put(length - 5, 5, wide_sample());
    plan_put(length - 3, 3, wide_sample());
    plan_put(length - 1, 3, wide_sample());
    plan_push(step, 0);
    plan_start(length);
    plan_put(length - 5, 7, wide_sample());
    plan_put(length - 3, 7, wide_sample());
    plan_put(length - 1, 6, wide_sample());
    plan_push(step, 0);

    // Give the last column three slots, the third on the oldest tail record, and leave the third tail record
    // without candidates, so that it closes at the next strobe
    plan_start(length);
    plan_put(length - 1, 0, wide_sample());
    plan_put(length - 1, 2, wide_sample());
    plan_put(length - 1, 4, wide_sample());
    plan_push(step, 0);
    plan_start(length);
    plan_push(step, 0);
    wait_strobes(4);
    core_cycles(150);
    check_timely("third tail entry");
    flush(length, step, 0);
    compare_events("third tail entry");
    expect_model_event("third tail entry closed unmatched", 20'((length - 1) * step), 6, 1);
    expect_model_event("oldest tail record for two slots", 20'((length - 5) * step), 4, 2);
    expect_losses("third tail entry", 0, 0, 0, 0, 0, 0);
  endtask

  // Two tail records opened in separate columns of one revolution, each alone into a free entry
  task automatic tail_order_cases(int length, int step);
    core_reset(8, "before the tail order cases");
    write_settings(1000, 8 * step, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);

    // Open the first tail record in the first entry, then the later one in the second entry
    plan_start(length);
    plan_put(250, 7, 3000);
    plan_put(253, 7, 3100);
    plan_push(step, 0);

    // Match both with one candidate, which the older of smaller angle takes
    plan_start(length);
    plan_put(254, 3, 3200);
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("tail order");
    expect_model_event("older of two tail records taken alone", 20'(250 * step), 3, 2);
    expect_model_event("later tail record unmatched", 20'(253 * step), 7, 1);
    expect_losses("tail order", 0, 0, 0, 0, 0, 0);
  endtask

  // New records that reach the ring writer in the cycle where the records around them retire
  task automatic writer_cases();
    int length;
    int step;
    int angle [];
    length = 256;
    step = 4096;
    angle = new[length];
    core_reset(8, "before the writer cases");
    write_settings(1000, 1000, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    for (int pass = 0; pass < 4; pass++) begin

      // Let the first two passes meet one window bank and the others the other bank
      if (pass == 0 || pass == 2) begin
        plan_start(length);
        plan_push(step, 0);
      end

      // Open a record of lane 3 in every group, and in every other group one of lane 7 a few counts above it
      plan_start(length);
      foreach (angle[c]) angle[c] = c * step;
      for (int k = 0; k < 30; k++) begin
        int column;
        column = 8 + 8 * k;
        plan_put(column, 3, wide_sample());
        if (k % 2 == 1) begin
          angle[column + 1] = column * step + 300;
          plan_put(column + 1, 7, wide_sample());
        end
      end
      for (int c = 0; c < length; c++) begin
        push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
      end

      // Place new records just below the record of lane 3, the first in a low lane, or extend the record of lane 7
      // and place one or two new records between the two. The next column passes both tolerances at once.
      plan_start(length);
      foreach (angle[c]) angle[c] = c * step;
      for (int k = 0; k < 30; k++) begin
        int column;
        column = 8 + 8 * k;
        if (k % 2 == 0) begin
          angle[column] = column * step - 100 - 50 * pass;
          plan_put(column, random_between(1, 2), wide_sample());
          plan_put(column, random_between(5, 7), wide_sample());
        end else if (k % 4 == 1) begin
          angle[column] = column * step - 500;
          angle[column + 1] = column * step + 100 + 50 * pass;
          angle[column + 2] = column * step + 1500;
          plan_put(column, 4, wide_sample());
          plan_put(column + 1, 6, wide_sample());
        end else begin
          angle[column] = column * step - 500;
          angle[column + 1] = column * step - 300;
          angle[column + 2] = column * step + 100 + 50 * pass;
          angle[column + 3] = column * step + 1500;
          plan_put(column, 4, wide_sample());
          plan_put(column + 2, 5, wide_sample());
          plan_put(column + 2, 7, wide_sample());
        end
      end
      for (int c = 0; c < length; c++) begin
        push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
      end
    end
    flush(length, step, 0);
    compare_events("writer meetings");
    expect_losses("writer meetings", 0, 0, 0, 0, 0, 0);
  endtask

  // A new record held behind two extended records that take both writes, then written in the cycle where a record
  // extended into a low lane closes, with a second new record of its angle or above waiting behind it
  task automatic low_lane_writer_cases();
    int length;
    int step;
    int angle [];
    int below;
    int above;
    length = 256;
    step = 4096;
    below = 10;
    above = 20;
    angle = new[length];
    core_reset(8, "before the low-lane writer cases");
    write_settings(1000, 1000, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    for (int pass = 0; pass < 2; pass++) begin

      // Let each pass write with the other window bank
      if (pass == 1) begin
        plan_start(length);
        plan_push(step, 0);
      end

      // Open two records a few counts apart in lanes 6 and 7, and one of lane 4 above them
      plan_start(length);
      foreach (angle[c]) angle[c] = c * step;
      for (int k = 0; k < 30; k++) begin
        int column;
        column = 8 + 8 * k;
        for (int j = 1; j < 4; j++) angle[column + j] = column * step + j;
        angle[column + 4] = column * step + above;
        plan_put(column, 6, wide_sample());
        plan_put(column + 2, 7, wide_sample());
        plan_put(column + 4, 4, wide_sample());
      end
      for (int c = 0; c < length; c++) begin
        push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
      end

      // Extend the first two into lanes 3 and 4 and the third into lane 0. Open one record between the second and
      // the third and one at the third's angle. The next column passes all three tolerances at once.
      plan_start(length);
      foreach (angle[c]) angle[c] = c * step;
      for (int k = 0; k < 30; k++) begin
        int column;
        column = 8 + 8 * k;
        angle[column + 1] = column * step + 1;
        angle[column + 2] = column * step + 2;
        angle[column + 3] = column * step + below;
        angle[column + 4] = column * step + above;
        plan_put(column, 3, wide_sample());
        plan_put(column + 2, 4, wide_sample());
        plan_put(column + 3, 0, wide_sample());
        plan_put(column + 3, 7, wide_sample());
        plan_put(column + 4, 5, wide_sample());
      end
      for (int c = 0; c < length; c++) begin
        push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
      end
    end
    flush(length, step, 0);
    compare_events("low-lane writer meetings");
    expect_model_event("record extended into lane 0", 20'(8 * step + above), 0, 2);
    expect_model_event("new record below it", 20'(8 * step + below), 7, 1);
    expect_model_event("new record at its angle", 20'(8 * step + above), 5, 1);
    expect_losses("low-lane writer meetings", 0, 0, 0, 0, 0, 0);
  endtask

  // Check that every close of a finished revolution has left, which with the stream ready and light load happens
  // within the drain
  function automatic void check_timely(string label);
    int expected_count [bit [63:0]];
    int late;
    model.evaluate();
    for (int i = reported; i < model.closes.size(); i++) begin
      expected_count[model.close_word(model.closes[i])]++;
    end
    foreach (received[i]) begin
      if (expected_count.exists(received[i])) expected_count[received[i]]--;
    end
    late = 0;
    foreach (expected_count[word]) begin
      if (expected_count[word] > 0) begin
        if (late < 5) fail($sformatf("%s: event of a finished revolution still missing %s", label, describe_event(word)));
        late += expected_count[word];
      end
    end
  endfunction

  // Place a peak only where no other planned peak is its neighbour
  int edge_lanes [$];

  function automatic bit plan_try(int column, int lane, int value);
    if (column < 0 || column >= plan_length || lane < 0 || lane > 7) return 1'b0;
    for (int u = column - 1; u <= column + 1; u++) begin
      for (int m = lane - 1; m <= lane + 1; m++) begin
        if (u >= 0 && u < plan_length && m >= 0 && m < 8 && plan_amplitude[u * 8 + m] != 0) return 1'b0;
      end
    end
    if (column == 0) begin
      foreach (edge_lanes[i]) begin
        if (edge_lanes[i] >= lane - 1 && edge_lanes[i] <= lane + 1) return 1'b0;
      end
    end
    plan_put(column, lane, value);
    return 1'b1;
  endfunction

  // Draw peaks around both ends of a revolution, with the last and first columns often carrying several
  function automatic void plan_seam_revolution(int length);
    int pattern;
    int first;
    int second;
    plan_start(length);

    // Open new records in high lanes, which nothing can match, and extend some in low lanes
    for (int k = random_between(0, 5); k > 0; k--) begin
      void'(plan_try(random_between(0, 5), random_between(5, 7), wide_sample()));
    end
    for (int k = random_between(0, 5); k > 0; k--) begin
      void'(plan_try(random_between(length - 5, length - 3), random_between(5, 7), wide_sample()));
    end
    for (int k = random_between(0, 2); k > 0; k--) begin
      void'(plan_try(random_between(0, 5), random_between(0, 4), wide_sample()));
      void'(plan_try(random_between(length - 5, length - 3), random_between(0, 4), wide_sample()));
    end

    // Add a few window records beside the seams
    for (int k = random_between(0, 3); k > 0; k--) begin
      void'(plan_try(random_between(6, 12), random_between(0, 7), wide_sample()));
      void'(plan_try(random_between(length - 13, length - 6), random_between(0, 7), wide_sample()));
    end

    // Fill the last two columns
    pattern = random_between(0, 4);
    first = random_between(0, 2);
    second = first + random_between(2, 3);
    case (pattern)
      0: begin
        void'(plan_try(length - 2, first, wide_sample()));
        void'(plan_try(length - 1, second, wide_sample()));
      end
      1: begin
        void'(plan_try(length - 2, second, wide_sample()));
        void'(plan_try(length - 1, first, wide_sample()));
      end
      2: begin
        void'(plan_try(length - 1, 0, wide_sample()));
        void'(plan_try(length - 1, 2, wide_sample()));
        void'(plan_try(length - 1, 4, wide_sample()));
      end
      3: begin
        void'(plan_try(length - 2, random_between(0, 7), wide_sample()));
        void'(plan_try(length - 1, 1, wide_sample()));
        void'(plan_try(length - 1, 4, wide_sample()));
        void'(plan_try(length - 1, 6, wide_sample()));
      end
      default: begin
      end
    endcase

    // Fill the first two columns
    pattern = random_between(0, 3);
    case (pattern)
      0: begin
        void'(plan_try(0, first, wide_sample()));
        void'(plan_try(1, second, wide_sample()));
      end
      1: begin
        void'(plan_try(0, 0, wide_sample()));
        void'(plan_try(0, 2, wide_sample()));
        void'(plan_try(0, 4, wide_sample()));
      end
      2: begin
        void'(plan_try(1, random_between(0, 7), wide_sample()));
      end
      default: begin
      end
    endcase
  endfunction

  // Seam records drawn at random over several revolutions, each drawn again until the model finds it inside the
  // stated limits
  task automatic seam_traffic(int revolutions);
    sed_reference shadow;
    int length;
    int step;
    int redrawn;
    length = 256;
    step = 4096;
    core_reset(8, "before the seam traffic");
    write_settings(1000, 5 * step, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    shadow = new();
    shadow.taps = model.taps;
    edge_lanes.delete();
    redrawn = 0;

    // Judge each drawn revolution with a strobe behind it, so that its current list is classified
    for (int r = 0; r < revolutions; r++) begin
      bit placed;
      placed = 1'b0;
      for (int attempt = 0; attempt < 30 && !placed; attempt++) begin
        plan_seam_revolution(length);
        if (attempt == 29) plan_start(length);
        for (int i = 0; i < length; i++) begin
          shadow.add_column(1'b1, plan_data(i), 20'(i * step), i == 0, 1'b0, register_settings());
        end
        shadow.add_column(1'b1, '0, '0, 1'b1, 1'b0, register_settings());
        shadow.evaluate();
        void'(shadow.columns.pop_back());
        placed = shadow.promise_misses == 0;
        if (!placed) begin
          redrawn++;
          repeat (length) void'(shadow.columns.pop_back());
        end
      end
      edge_lanes.delete();
      for (int n = 0; n < 8; n++) begin
        if (plan_amplitude[(length - 1) * 8 + n] != 0) edge_lanes.push_back(n);
      end
      plan_push(step, 0);
    end
    note($sformatf("seam traffic: %0d revolutions, %0d drawn again", revolutions, redrawn));

    // Expect the closes of each revolution before the next one is far along
    for (int r = 0; r < revolutions; r++) begin
      wait_strobes(1);
      core_cycles(150);
      check_timely($sformatf("seam traffic, revolution %0d", r));
    end
    flush(length, step, 0);
    compare_events("seam traffic");
    note($sformatf("seam traffic: %0d candidates, %0d records, at most %0d seam records at one end",
                   model.candidates_total, model.records_total, model.worst_seam));
    expect_losses("seam traffic", 0, 0, 0, 0, 0, 0);
  endtask

  // Find a received event by its angle, lane and count
  function automatic bit has_event(int angle, int lane, int count);
    foreach (received[i]) begin
      if (received[i][19:0] == 20'(angle) && received[i][22:20] == 3'(lane) && received[i][27:24] == 4'(count)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check whether the model gives a record with this angle, lane and peak
  function automatic void expect_model_peak(string label, int angle, int lane, int peak, bit present);
    bit found;
    found = 1'b0;
    foreach (model.closes[i]) begin
      if (model.closes[i].record.angle == 20'(angle) && model.closes[i].record.lane == lane &&
          (peak < 0 || model.closes[i].record.peak == peak)) begin
        found = 1'b1;
      end
    end
    if (found != present) fail($sformatf("%s: the stimulus does not give the intended case", label));
  endfunction

  // Plan random defects away from the directed cases
  function automatic void plan_quiet_defects(int length);
    plan_defects(length, 8, 40, 0);
    for (int c = 0; c < length; c++) begin
      if (c < 8 || (c >= 44 && c < 60) || (c >= 92 && c < 112) || (c >= 152 && c < 180) || c >= 240) begin
        for (int n = 0; n < 8; n++) plan_put(c, n, 0);
      end
    end
  endfunction

  // Check that the model itself gives a directed case's event
  function automatic void expect_model_event(string label, bit [19:0] angle, int lane, int count);
    bit found;
    found = 1'b0;
    foreach (model.closes[i]) begin
      if (model.closes[i].record.angle == angle && model.closes[i].record.lane == lane &&
          model.closes[i].record.count == count) begin
        found = 1'b1;
      end
    end
    if (!found) fail($sformatf("%s: the stimulus does not give the intended event at angle %0d", label, angle));
  endfunction

  // The largest stated tolerance at full density, then beyond it
  task automatic test_dr4();
    int length;
    int step;
    int losses [6];
    int missing;
    int extra;
    logic [31:0] data;
    length = 385;
    step = 2720;
    start_block();
    read_identity();
    fill_table();

    // One column pitch at two records per column
    write_traffic_settings(step);
    for (int r = 0; r < 5; r++) begin
      plan_two_per_column(length);
      plan_push(step, 0);
    end
    flush(length, step, 0);
    compare_events("tolerance of one pitch");
    note($sformatf("tolerance of one pitch: densest window %0d records", model.worst_window));
    check(model.worst_window == 6, "tolerance of one pitch: the scenario does not reach six records");
    expect_losses("tolerance of one pitch", 0, 0, 0, 0, 0, 0);

    // Three column pitches at the same density
    write_traffic_settings(3 * step);
    for (int r = 0; r < 3; r++) begin
      plan_two_per_column(length);
      plan_push(step, 0);
    end
    flush(length, step, 0);
    count_events("tolerance of three pitches", missing, extra);
    read_losses(losses);
    note($sformatf("tolerance of three pitches: losses %0d %0d %0d %0d %0d %0d", losses[0], losses[1], losses[2],
                   losses[3], losses[4], losses[5]));
    check(losses[1] > 0, "tolerance of three pitches: WINDOW_LOST did not count");
    check(losses[2] > 0, "tolerance of three pitches: SEAM_LOST did not count eight head records");

    // Bound SEAM_LOST by four free seam entries per end and revolution
    note($sformatf("tolerance of three pitches: at most %0d seam records beyond four free entries", model.seam_excess));
    check(losses[2] <= model.seam_excess, "tolerance of three pitches: SEAM_LOST beyond the shared seam entries");

    // Keep the counters through a register reset
    assert_axil_reset();
    core_cycles(8);
    release_axil_reset();
    axil_read(WINDOW_LOST_ADDRESS, data);
    check(int'(data) == losses[1], "WINDOW_LOST changed by the register reset");

    // Hold new records behind the largest tolerance until their queue overflows
    write_traffic_settings(65535);
    for (int r = 0; r < 2; r++) begin
      plan_two_per_column(length);
      plan_push(step, 0);
    end
    flush(length, step, 0);
    count_events("largest tolerance", missing, extra);
    read_losses(losses);
    note($sformatf("largest tolerance: losses %0d %0d %0d %0d %0d %0d", losses[0], losses[1], losses[2],
                   losses[3], losses[4], losses[5]));
    check(losses[0] > 0, "largest tolerance: CANDIDATE_LOST did not count");
    check(losses[2] <= model.seam_excess, "largest tolerance: SEAM_LOST beyond the shared seam entries");

    saturate_candidate_losses();
    stopped_window_cases();
    window_read_ahead_cases();

    // Clear the counters with a core reset
    core_reset(8, "after the window losses");
    core_cycles(4);
    expect_losses("after the core reset", 0, 0, 0, 0, 0, 0);
  endtask

  // Low-lane records that the full buffer cannot take hold window entries while the stream is stopped
  task automatic stopped_window_cases();
    int length;
    int step;
    length = 1024;
    step = 1024;
    core_reset(8, "before the stopped window cases");
    write_settings(1000, 4 * step, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    evt_tready = 1'b0;

    // Open 300 records in lane 7, two columns apart
    plan_start(length);
    for (int c = 10; c < 610; c += 2) begin
      plan_put(c, 7, random_between(3000, 4095));
    end
    plan_push(step, 0);

    // Close them unmatched, which fills the event FIFO and the close queue, then open a cluster behind them. Its
    // records of lanes 0 and 2 find the queue full and go into the ring.
    plan_start(length);
    for (int c = 800; c <= 806; c += 2) begin
      plan_put(c, 0, random_between(3000, 4095));
      plan_put(c, 2, random_between(3000, 4095));
    end
    for (int c = 804; c <= 806; c += 2) begin
      plan_put(c, 5, random_between(3000, 4095));
      plan_put(c, 7, random_between(3000, 4095));
    end
    plan_put(808, 5, random_between(3000, 4095));
    plan_put(816, 5, random_between(3000, 4095));
    plan_push(step, 0);

    // Read the cluster with the queue still full. The four low-lane records of columns 800 and 802 fill the
    // buffer, the eight records of columns 804 and 806 take every window entry until column 809, and the record
    // of column 808 is due from column 804, so exactly one record is lost to the window. Lanes 3 to 7 alone hold
    // five records in the stretch from column 804 to 812.
    push_empty(length, step, 0);
    wait_columns();
    core_cycles(200);
    expect_losses("low-lane records in the window, stream stopped", 0, 1, 0, 0, 0, 0);
    evt_tready = 1'b1;
    flush(length, step, 0);
    compare_events("low-lane records in the window");
    expect_losses("low-lane records in the window", 0, 1, 0, 0, 0, 0);
  endtask

  // Queue one revolution of 4,000 columns over the whole range with a sample of 3000 at each listed angle and lane
  function automatic void push_record_revolution(int angles [$], int lanes [$]);
    int angle_of [];
    plan_start(4000);
    angle_of = new[4000];
    foreach (angle_of[i]) angle_of[i] = i * 262;
    foreach (angles[i]) begin
      int column;
      column = (angles[i] + 131) / 262;
      if (angle_of[column] != column * 262 && angle_of[column] != angles[i]) begin
        fail($sformatf("record revolution: angles %0d and %0d share a column", angle_of[column], angles[i]));
      end
      angle_of[column] = angles[i];
      plan_put(column, lanes[i], 3000);
    end
    for (int i = 0; i < 4000; i++) begin
      push_column(1'b1, plan_data(i), 20'(angle_of[i]), i == 0);
    end
  endfunction

  // Queue a short revolution with a sample of 4000 at each listed angle and lane, each followed by four zero columns
  // that keep the filter responses apart
  function automatic void push_short_record_revolution(int angles [$], int lanes [$]);
    push_column(1'b1, '0, 20'd0, 1'b1);
    foreach (angles[i]) begin
      push_column(1'b1, lane_sample(lanes[i]), 20'(angles[i]), 1'b0);
      for (int k = 1; k <= 4; k++) begin
        push_column(1'b1, '0, 20'(angles[i] + 100 * k), 1'b0);
      end
    end
  endfunction

  // Queue a revolution of zero columns at a fixed step up to a limit, then the listed columns
  function automatic void push_sparse_revolution(int step, int last, int angles [$], bit [95:0] data [$]);
    for (int angle = 0; angle <= last; angle += step) begin
      push_column(1'b1, '0, 20'(angle), angle == 0);
    end
    foreach (angles[i]) begin
      push_column(1'b1, data[i], 20'(angles[i]), 1'b0);
    end
  endfunction

  // Judge records that come due while every window entry is taken. The block either extends each with its
  // candidate, as the model does, or loses it to the window and counts it in WINDOW_LOST. With exact set the count
  // must equal the records lost. Otherwise it may be higher, since a record that no column had in reach can be
  // counted too. The records are lost in the given revolution after the core reset.
  task automatic judge_window_losses(string label, int angles [$], int lanes [$], int candidate_lanes [$],
                                     int peaks [$], int sums [$], bit exact, bit within_limits = 1'b1,
                                     int revolution = 2);
    int losses [6];
    int missing;
    int extra;
    int total;
    int lost;
    bit found;
    read_losses(losses);
    note($sformatf("%s: losses %0d %0d %0d %0d %0d %0d", label, losses[0], losses[1], losses[2], losses[3],
                   losses[4], losses[5]));
    check(losses[0] == 0 && losses[2] == 0 && losses[3] == 0 && losses[4] == 0 && losses[5] == 0,
          $sformatf("%s: a loss counter other than WINDOW_LOST counted", label));

    // check that the model extends every record as intended
    model.evaluate();
    foreach (angles[k]) begin
      found = 1'b0;
      foreach (model.closes[i]) begin
        if (model.closes[i].record.angle == 20'(angles[k]) && model.closes[i].record.lane == 3'(candidate_lanes[k]) &&
            model.closes[i].record.count == 4'd2 && (peaks[k] < 0 || model.closes[i].record.peak == 16'(peaks[k])) &&
            (sums[k] < 0 || model.closes[i].record.sum == 20'(sums[k]))) begin
          found = 1'b1;
        end
      end
      check(found, $sformatf("%s: the stimulus does not give the record at angle %0d extended to lane %0d", label,
                             angles[k], candidate_lanes[k]));
    end
    if (within_limits) begin
      check_scenario(label);
    end else begin
      note($sformatf("%s: beyond the stated limits as intended:%s", label, model.promise_report));
      check(model.open_records() == 0, $sformatf("%s: %0d records still open, flush too short", label,
                                                 model.open_records()));
    end

    // try every choice of records lost, starting with none
    for (int choice = 0; choice < (1 << angles.size()); choice++) begin
      lost = 0;
      model.withheld.delete();
      foreach (angles[k]) begin
        if (choice[k]) begin
          model.withhold(revolution, 3'(lanes[k]), 20'(angles[k]));
          lost++;
        end
      end
      model.evaluate();
      diff_events(label, 1'b0, missing, extra, total);
      if (missing != 0 || extra != 0) continue;

      // accept the events only with the matching count
      model.withheld.delete();
      if (lost == 0) begin
        note($sformatf("%s: %0d events as the model, every record extended", label, total));
        check(losses[1] == 0, $sformatf("%s: WINDOW_LOST reads %0d although every record matched", label,
                                        losses[1]));
      end else begin
        note($sformatf("%s: %0d events as the model with %0d of %0d records lost, WINDOW_LOST %0d", label, total,
                       lost, angles.size(), losses[1]));
        if (exact) begin
          check(losses[1] == lost, $sformatf("%s: WINDOW_LOST reads %0d, expected %0d for the records lost", label,
                                             losses[1], lost));
        end else begin
          check(losses[1] >= lost, $sformatf("%s: WINDOW_LOST reads %0d, expected at least %0d for the records lost",
                                             label, losses[1], lost));
        end
      end
      settle_events();
      return;
    end

    // report the events against the model that extends every record
    model.withheld.delete();
    model.evaluate();
    diff_events(label, 1'b1, missing, extra, total);
    note($sformatf("%s: %0d events expected, %0d received, %0d missing, %0d unexpected", label, total,
                   received.size(), missing, extra));
    fail($sformatf("%s: events differ from the model with any choice of records lost", label));
    settle_events();
  endtask

  // Judge one record, allowing WINDOW_LOST to count more unless exact is set
  task automatic judge_window_loss(string label, bit [19:0] angle, bit [2:0] lane, int candidate_lane, int peak,
                                   int sum, bit exact = 1'b0);
    int angles [$];
    int lanes [$];
    int candidate_lanes [$];
    int peaks [$];
    int sums [$];
    angles.push_back(int'(angle));
    lanes.push_back(int'(lane));
    candidate_lanes.push_back(candidate_lane);
    peaks.push_back(peak);
    sums.push_back(sum);
    judge_window_losses(label, angles, lanes, candidate_lanes, peaks, sums, exact);
  endtask

  // Give a column one sample of 4000 in a lane
  function automatic bit [95:0] lane_sample(int lane);
    bit [95:0] word;
    word = '0;
    word[12*lane +: 12] = 12'd4000;
    return word;
  endfunction

  // Records due from the read-ahead or the ring while the window is full
  task automatic window_read_ahead_cases();
    int angles [$];
    int lanes [$];
    int columns [$];
    int candidate_lanes [$];
    int peaks [$];
    int sums [$];
    bit [95:0] data [$];
    bit [95:0] word;

    // Retire one entry as two read-ahead records come due
    core_reset(8, "before the read-ahead window cases");
    write_settings(100, 752, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    angles = '{672270, 672929, 680303, 681541, 681541, 683533, 686030, 692558, 703423, 709258};
    lanes = '{3, 7, 5, 3, 7, 5, 3, 4, 3, 6};
    push_record_revolution(angles, lanes);
    word = '0;
    word[12*2 +: 12] = 12'd4000;
    word[12*6 +: 12] = 12'd4000;
    columns = '{673179, 709599, 808708, 974839};
    data = '{96'h0, word, 96'h0, 96'h0};
    push_sparse_revolution(2000, 620000, columns, data);
    flush(1000, 1048, 0);
    judge_window_loss("second read-ahead record due", 20'd709258, 3'd6, 2, 984, 1722);

    // Take two read-ahead records at the last column of a revolution while the third is due
    core_reset(8, "between the read-ahead window cases");
    write_settings(100, 105, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    angles = '{466748, 470310, 473872, 473872, 477435, 480997, 527306, 530868, 534430, 545117, 548679};
    lanes = '{6, 6, 4, 6, 4, 4, 5, 5, 5, 6, 6};
    push_record_revolution(angles, lanes);
    word = '0;
    word[12*1 +: 12] = 12'd4000;
    word[12*5 +: 12] = 12'd4000;
    columns = '{477493, 548776};
    data = '{96'h0, word};
    push_sparse_revolution(1500, 457500, columns, data);
    flush(1000, 1048, 0);
    judge_window_loss("third read-ahead record due", 20'd548679, 3'd6, 1, 984, -1);

    // Bring two records due behind the front of the read-ahead while eight in reach hold the window. Ten records
    // in one stretch of 2T go beyond the stated density on purpose.
    core_reset(8, "before two records due behind the front of the read-ahead");
    write_settings(100, 8000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    angles = '{492500, 494000, 495500, 497000, 498500, 500000, 501500, 503000, 504500, 506000};
    lanes = '{3, 3, 3, 3, 3, 3, 3, 3, 7, 5};
    push_record_revolution(angles, lanes);
    word = '0;
    word[12*1 +: 12] = 12'd4000;
    word[12*3 +: 12] = 12'd4000;
    columns = '{500000, 520000, 700000, 900000};
    data = '{word, 96'h0, 96'h0, 96'h0};
    push_sparse_revolution(2000, 480000, columns, data);
    flush(1000, 1048, 0);
    angles = '{504500, 506000};
    lanes = '{7, 5};
    candidate_lanes = '{3, 1};
    peaks = '{984, 984};
    sums = '{1722, 1722};
    judge_window_losses("two records due behind the front of the read-ahead", angles, lanes, candidate_lanes, peaks,
                        sums, 1'b1, 1'b0);

    // Bring a record due before it is read, with a run of records filling the window and the read-ahead. Its
    // count is exact, because only three stretches count and none merge.
    core_reset(8, "before a record due before it is read");
    write_settings(100, 1000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    angles.delete();
    lanes.delete();
    for (int i = 0; i < 30; i++) begin
      angles.push_back(300000 + 3000 * i);
      lanes.push_back((i % 2 == 0) ? 3 : 4);
    end
    angles.push_back(500500);
    lanes.push_back(6);
    push_record_revolution(angles, lanes);
    word = '0;
    word[12*2 +: 12] = 12'd4000;
    columns = '{501000, 700000, 900000};
    data = '{word, 96'h0, 96'h0};
    push_sparse_revolution(1500, 331500, columns, data);
    flush(1000, 1048, 0);
    judge_window_loss("a record due before it is read", 20'd500500, 3'd6, 2, 984, 1722, 1'b1);

    // Lose a record behind sixteen passed records, then add three separate stretches and a run of four columns
    // with overlapping reaches while it still waits. The five stretches never merge, so the lost record is
    // counted when it leaves and the record in the gap after it is not.
    core_reset(8, "before a record lost in the oldest of five stretches");
    write_settings(100, 1000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    angles.delete();
    lanes.delete();
    for (int i = 0; i < 24; i++) begin
      angles.push_back(525000 + 2500 * i);
      lanes.push_back((i < 8) ? 7 : 6);
    end
    angles.push_back(600400);
    lanes.push_back(6);
    angles.push_back(603000);
    lanes.push_back(7);
    push_record_revolution(angles, lanes);
    columns = '{600000, 606000, 612000, 618000, 624000, 625500, 627000, 628500};
    data = '{lane_sample(2), lane_sample(0), lane_sample(3), lane_sample(6), lane_sample(1), lane_sample(4),
             lane_sample(7), lane_sample(2)};
    push_sparse_revolution(100000, 500000, columns, data);
    flush(500, 2097, 0);
    judge_window_loss("a record lost in the oldest of five stretches", 20'd600400, 3'd6, 2, -1, -1, 1'b1);

    // Lose a record in the third revolution, which the other window bank serves, to a column whose reach leaves a
    // gap of 13 angle counts above the reach of the column before. The record in that gap leaves after both
    // columns and must not be counted.
    core_reset(8, "before a record between two reaches");
    write_settings(100, 1000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    columns.delete();
    data.delete();
    push_sparse_revolution(500000, 1000000, columns, data);
    angles.delete();
    lanes.delete();
    for (int i = 0; i < 8; i++) begin
      angles.push_back(360000 + 3000 * i);
      lanes.push_back(7);
    end
    for (int i = 0; i < 6; i++) begin
      angles.push_back(383000 + 2500 * i);
      lanes.push_back(6);
    end
    angles.push_back(400023);
    lanes.push_back(7);
    angles.push_back(401500);
    lanes.push_back(6);
    push_record_revolution(angles, lanes);
    columns = '{399016, 401030};
    data = '{lane_sample(0), lane_sample(2)};
    push_sparse_revolution(100000, 300000, columns, data);
    flush(500, 2097, 0);
    angles = '{401500};
    lanes = '{6};
    candidate_lanes = '{2};
    peaks = '{-1};
    sums = '{-1};
    judge_window_losses("a record between two reaches", angles, lanes, candidate_lanes, peaks, sums, 1'b1, 1'b1, 3);

    // Lose a record in the third revolution behind seventeen passed records, and add five separate stretches and a
    // run of overlapping reaches while it waits. It enters the window as the second of a pair with its stretch the
    // oldest of six, and its angle lies above the stretch's low bound of 599000 with bits 19 to 12 equal to it.
    core_reset(8, "before a record lost in the oldest of six stretches");
    write_settings(100, 1000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    columns.delete();
    data.delete();
    push_sparse_revolution(500000, 1000000, columns, data);
    angles.delete();
    lanes.delete();
    for (int i = 0; i < 25; i++) begin
      angles.push_back(525000 + 2500 * i);
      lanes.push_back((i < 8) ? 7 : 6);
    end
    angles.push_back(600400);
    lanes.push_back(6);
    push_short_record_revolution(angles, lanes);
    columns = '{600000, 606000, 612000, 618000, 624000, 630000, 631500, 633000, 634500, 636000, 637500, 639000};
    data = '{lane_sample(2), lane_sample(0), lane_sample(3), lane_sample(6), lane_sample(1), lane_sample(4),
             lane_sample(7), lane_sample(2), 96'h0, 96'h0, 96'h0, 96'h0};
    push_sparse_revolution(100000, 500000, columns, data);
    flush(200, 5243, 0);
    angles = '{600400};
    lanes = '{6};
    candidate_lanes = '{2};
    peaks = '{-1};
    sums = '{-1};
    judge_window_losses("a record lost in the oldest of six stretches", angles, lanes, candidate_lanes, peaks, sums,
                        1'b1, 1'b1, 3);
    lost_second_of_pair();
  endtask

  // Repeat the case of six stretches with one more record ahead, so that the lost record leaves the read-ahead
  // as the second of a pair and its stretch compare runs on the second read port. Since new records pass previous
  // records that can only close, the case above takes it as the first of a pair.
  task automatic lost_second_of_pair();
    int angles [$];
    int lanes [$];
    int columns [$];
    int candidate_lanes [$];
    int peaks [$];
    int sums [$];
    bit [95:0] data [$];
    core_reset(8, "before a record lost as the second of a pair");
    write_settings(100, 1000, 30'h0229EDFF, 8, 4);
    core_cycles(8);
    push_sparse_revolution(500000, 1000000, columns, data);
    for (int i = 0; i < 26; i++) begin
      angles.push_back(522500 + 2500 * i);
      lanes.push_back((i < 8) ? 7 : 6);
    end
    angles.push_back(600400);
    lanes.push_back(6);
    push_short_record_revolution(angles, lanes);
    columns = '{600000, 606000, 612000, 618000, 624000, 630000, 631500, 633000, 634500, 636000, 637500, 639000};
    data = '{lane_sample(2), lane_sample(0), lane_sample(3), lane_sample(6), lane_sample(1), lane_sample(4),
             lane_sample(7), lane_sample(2), 96'h0, 96'h0, 96'h0, 96'h0};
    push_sparse_revolution(100000, 500000, columns, data);
    flush(200, 5243, 0);
    angles = '{600400};
    lanes = '{6};
    candidate_lanes = '{2};
    peaks = '{-1};
    sums = '{-1};
    judge_window_losses("a record lost as the second of a pair", angles, lanes, candidate_lanes, peaks, sums,
                        1'b1, 1'b1, 3);
  endtask

  // Hold new records behind one old record until CANDIDATE_LOST saturates
  task automatic saturate_candidate_losses();
    int losses [6];
    int prior [6];
    int missing;
    int extra;
    int columns;
    int counted;
    int record_angle;
    bit [95:0] peaks;
    columns = 34000;
    record_angle = 150000 + 16 * 10;
    write_settings(500, 65535, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);
    read_losses(prior);

    // Open one record in lane 3, which no candidate of lanes 1, 3, 5 and 7 matches
    plan_start(64);
    plan_put(10, 3, 3500);
    plan_push(16, 150000);

    // Follow it with two peaks per column, one angle count apart and all within the tolerance of the record, so
    // that every new record waits for it
    for (int n = 1; n < 8; n += 2) peaks[12*n +: 12] = 12'd3000;
    for (int c = 0; c < columns; c++) begin
      push_column(1'b1, (c % 2 == 0) ? peaks : '0, 20'(record_angle + 1 + c), c == 0);
      if (c % 4096 == 4095) begin
        wait_queue(2048);
        counted = prior[0];
        check_rising("candidate saturation", prior, losses);
        note($sformatf("candidate saturation: CANDIDATE_LOST %0d after %0d columns", losses[0], c + 1));

        // Count both candidates of every column once the queue is full
        if (c > 4096 && counted + 8192 < 16'hFFFF) begin
          check(losses[0] == counted + 8192, $sformatf("candidate saturation: CANDIDATE_LOST rose by %0d in 4,096 columns",
                                                      losses[0] - counted));
        end
      end
    end
    wait_columns();
    check_rising("candidate saturation", prior, losses);
    check(losses[0] == 16'hFFFF, "candidate saturation: CANDIDATE_LOST does not hold at 0xFFFF");

    // Let the record retire, then check that every event is one of the model's
    flush(64, 16384, 0);
    count_events("candidate saturation", missing, extra);
    check(extra == 0, "candidate saturation: events that the model does not give");
    check_rising("candidate saturation", prior, losses);
    check(losses[0] == 16'hFFFF, "candidate saturation: CANDIDATE_LOST left 0xFFFF");

    // Keep the saturated counter through a register reset
    assert_axil_reset();
    core_cycles(8);
    release_axil_reset();
    check_rising("candidate saturation after the register reset", prior, losses);
    check(losses[0] == 16'hFFFF, "candidate saturation: CANDIDATE_LOST changed by the register reset");
  endtask

  // Blank columns at random, and a scan that stops in mid-revolution
  task automatic test_dr6();
    int length;
    int step;
    int stop_columns;
    length = 300;
    step = 3000;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(step);
    carried_column.delete();
    carried_lane.delete();
    for (int r = 0; r < 5; r++) begin
      plan_defects(length, 6, 50, 1);
      for (int c = 1; c < length; c++) begin
        plan_blank[c] = random_between(0, 99) < 20;
      end
      plan_push(step, 0);
    end

    // Stop the scan half way through a revolution
    plan_defects(length, 6, 50, 1);
    for (int c = 1; c < length; c++) begin
      plan_blank[c] = random_between(0, 99) < 20;
    end
    for (int c = 142; c < 150; c++) begin
      plan_blank[c] = 1'b0;
      for (int n = 0; n < 8; n++) plan_put(c, n, 0);
    end
    plan_put(147, 3, 3900);
    plan_put(147, 6, 3700);
    plan_length = 150;
    plan_push(step, 0);
    wait_columns();
    core_cycles(400);

    // Start the next scan with signal on the same lanes
    plan_start(length);
    plan_put(1, 3, 3800);
    plan_put(1, 6, 3600);
    plan_put(2, 0, 3000);
    plan_push(step, 0);
    flush(length, step, 0);
    compare_events("blank columns");
    expect_model_peak("last column of a stopped scan", 147 * step, 3, -1, 1'b1);
    expect_model_peak("last column of a stopped scan", 147 * step, 6, -1, 1'b1);
    expect_losses("blank columns", 0, 0, 0, 0, 0, 0);
    stop_columns = 30;
    void'($value$plusargs("stop_columns=%d", stop_columns));
    stopped_drain(1'b0, stop_columns, 1'b0);
    stopped_drain(1'b1, stop_columns, 1'b0);
    stopped_drain(1'b0, 60, 1'b0);
    stopped_drain(1'b1, 60, 1'b0);
    stopped_drain(1'b0, 80, 1'b1);
    stopped_drain(1'b1, 80, 1'b1);
    cluster_cases();
    long_drain_order();
    long_drain_records();
    long_drain_waiting();
    long_drain_behind();
    long_drain_unread();
    waiting_runs_moved();
  endtask

  // Clusters of three columns a few angle counts apart, so that retired and new records meet at the ring writer
  task automatic cluster_cases();
    int ready_percent;
    ready_percent = 30;
    void'($value$plusargs("ready_percent=%d", ready_percent));
    core_reset(8, "before the clusters");
    write_settings(1000, 2000, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < 60; k++) begin
        int angle;
        angle = 8192 + 16384 * k + random_between(0, 3);
        for (int c = 0; c < 3; c++) begin
          bit [95:0] data;
          int lane;
          data = '0;
          lane = random_between(0, 7);
          data[12*lane +: 12] = 12'(wide_sample());
          if (random_between(0, 1) == 1) begin
            lane = (lane + random_between(3, 5)) % 8;
            data[12*lane +: 12] = 12'(wide_sample());
          end
          push_column(1'b1, data, 20'(angle), k == 0 && c == 0);
          angle += random_between(1, 3);
        end
        push_column(1'b1, '0, 20'(angle + 8000), 1'b0);
      end
      push_column(1'b1, '0, 20'(1000000), 1'b0);
    end

    // Throttle the stream, so that the close queue is often full
    while (column_queue.size() != 0) begin
      evt_tready = random_between(0, 99) < ready_percent;
      core_cycles(1);
    end
    evt_tready = 1'b1;
    flush(256, 4096, 0);
    compare_events("clusters");
    expect_losses("clusters", 0, 0, 0, 0, 0, 0);
    writer_cases();
    low_lane_writer_cases();
  endtask

  // Plan three records per two columns, none of them in a seam
  function automatic void plan_dense(int length);
    plan_start(length);
    for (int c = 0; c < length; c++) begin
      if (c % 2 == 0) begin
        plan_put(c, 3, random_between(400, 800));
        plan_put(c, 7, random_between(400, 800));
      end else begin
        plan_put(c, 5, random_between(400, 800));
      end
    end
  endfunction

  // Stop a revolution early with the stream stopped, so that the drain still reads its ring while the next
  // revolution carries closed records into it. At 60 columns nothing is lost. At 80 columns and more the stopped
  // revolution needs more ring writes than two per column for long enough that its new-record queue fills and
  // candidates are dropped.
  task automatic stopped_drain(bit other_bank, int stop_columns, bit beyond_limit);
    int step;
    int fast_columns;
    int first;
    int dropped;
    string label;
    step = 4096;
    fast_columns = 128;
    void'($value$plusargs("fast_columns=%d", fast_columns));
    label = $sformatf("stopped drain %0d at %0d columns", other_bank, stop_columns);
    core_reset(8, "before the stopped drain");
    write_settings(1000, 64, pack_coefficients(63, 0, 0, 0, 0), 0, 12);
    core_cycles(8);

    // Open a few hundred records, then close them and open as many again. An empty revolution ahead of them gives
    // the drain to the other window bank.
    if (other_bank) push_empty(256, step, 0);
    plan_dense(256);
    plan_push(step, 1000);
    plan_dense(256);
    plan_push(step, 3000);

    // Stop the stream after a short revolution
    plan_dense(stop_columns);
    plan_push(step, 5000);
    wait_columns();
    evt_tready = 1'b0;

    // Retire them unmatched early in a fast revolution while the drain runs
    push_empty(fast_columns, 1048576 / fast_columns, 0);
    push_blanks(400);
    wait_queue(300);
    evt_tready = 1'b1;
    flush(256, step, 0);

    // Account for the dropped candidates of the stopped revolution
    dropped = 0;
    if (beyond_limit) begin
      first = strobe_column(20'd5000);
      dropped = drop_missing_candidates(first, first + stop_columns);
      note($sformatf("%s: %0d candidates dropped, whose one-track events are missing", label, dropped));
      check(dropped > 0, $sformatf("%s: nothing dropped, the case does not reach the ring write limit", label));
    end
    compare_events(label);
    check(model.candidates_lost == dropped, $sformatf("%s: the model dropped %0d candidates, expected %0d", label,
                                                      model.candidates_lost, dropped));
    expect_losses(label, dropped, 0, 0, 0, 0, 0);
  endtask

  // Find the last strobe column at an angle in the model's columns
  function automatic int strobe_column(bit [19:0] angle);
    int found;
    found = -1;
    foreach (model.columns[i]) begin
      if (model.columns[i].valid && model.columns[i].revolution && model.columns[i].angle == angle) found = i;
    end
    if (found < 0) fail($sformatf("no strobe column at angle %0d", angle));
    return found;
  endfunction

  // Mark as dropped each candidate of the columns whose one-track event is missing. Every mark must then give
  // exactly the events received, which compare_events checks.
  function automatic int drop_missing_candidates(int first_column, int last_column);
    int expected_count [bit [63:0]];
    int dropped;
    model.evaluate();
    for (int i = reported; i < model.closes.size(); i++) begin
      expected_count[model.close_word(model.closes[i])]++;
    end
    foreach (received[i]) begin
      expected_count[received[i]]--;
    end
    dropped = 0;
    foreach (expected_count[word]) begin
      for (int n = 0; n < expected_count[word] && word[27:24] == 4'd1; n++) begin
        foreach (model.candidates[i]) begin
          if (model.candidates[i].column >= first_column && model.candidates[i].column < last_column &&
              !model.dropped.exists(i) && model.candidates[i].angle == word[19:0] &&
              model.candidates[i].lane == word[22:20] && model.candidates[i].amplitude == word[47:32]) begin
            if (trace) note($sformatf("dropped candidate in column %0d: %s", model.candidates[i].column,
                                      describe_event(word)));
            model.dropped[i] = 1'b1;
            dropped++;
            break;
          end
        end
      end
    end
    return dropped;
  endfunction

  // Plan pairs of columns that give peaks under the reset settings too
  function automatic void plan_pairs(int length);
    plan_start(length);
    for (int c = 4; c + 1 < length; c += 8) begin
      plan_put(c, 1, random_between(3000, 4095));
      plan_put(c + 1, 1, random_between(3000, 4095));
      plan_put(c, 5, random_between(3000, 4095));
      plan_put(c + 1, 5, random_between(3000, 4095));
      plan_put(c + 4, 3, random_between(3000, 4095));
      plan_put(c + 5, 3, random_between(3000, 4095));
      plan_put(c + 4, 7, random_between(3000, 4095));
      plan_put(c + 5, 7, random_between(3000, 4095));
    end
  endfunction

  function automatic void push_blanks(int count);
    for (int i = 0; i < count; i++) begin
      push_column(1'b0, '0, '0, 1'b0);
    end
  endfunction

  // Wait until the queue has this many columns left
  task automatic wait_queue(int remaining);
    while (column_queue.size() > remaining) begin
      core_cycles(1);
    end
  endtask

  // Queue a revolution of 321 records from 700000 to 980000, and one that opens eight records from 24000 to 164000
  // and then jumps to 990000. Nearly all of the first revolution's records come due at the jump, which leaves most
  // of them to the drain at the next strobe, and the new records after the jump wait for that drain. The columns
  // after the jump default to 990000 and 1040000 to 1046000. The late records are given by column (from 301 at
  // 990000), lane and sample, and default to one of lane 7 at 990000.
  task automatic push_long_drain(string label, int late_columns [$] = '{301}, int late_lanes [$] = '{7},
                                 int late_samples [$] = '{4000},
                                 int jump_angles [$] = '{990000, 1040000, 1042000, 1044000, 1046000});
    int angle [];
    int length;
    int records;
    core_reset(8, {"before the ", label});
    write_settings(100, 1000, RESET_SETTINGS.coefficients, RESET_SETTINGS.filter_shift, RESET_SETTINGS.size_shift);
    core_cycles(8);

    // Open records in lanes 3, 5 and 7 of every tenth column
    records = 0;
    plan_start(4000);
    for (int c = 0; c < 4000; c += 10) begin
      if (c * 262 >= 700000 && c * 262 <= 980000) begin
        for (int lane = 3; lane < 8; lane += 2) plan_put(c, lane, 3000);
        records += 3;
      end
    end
    check(records == 321, $sformatf("%s: %0d records planned ahead of the drain, expected 321", label, records));
    plan_push(262, 0);

    // Open eight records of lane 7, then the late records after the jump
    length = 301 + jump_angles.size();
    angle = new[length];
    plan_start(length);
    for (int c = 0; c < 301; c++) angle[c] = 2000 * c;
    foreach (jump_angles[i]) angle[301 + i] = jump_angles[i];
    for (int c = 12; c <= 82; c += 10) plan_put(c, 7, 4000);
    foreach (late_columns[i]) plan_put(late_columns[i], late_lanes[i], late_samples[i]);
    for (int c = 0; c < length; c++) begin
      push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
    end
  endtask

  // Read the loss counters late in the revolution with the jump, after the drain at the next strobe, and once every
  // event is out. Two revolutions of 524 columns must be queued behind those of push_long_drain.
  task automatic read_long_drain_losses(string label, output int ahead [6], output int drained [6],
                                        output int flushed [6]);
    int prior [6];
    read_losses(prior);
    wait_queue(2 * 524 + 100);
    check_rising(label, prior, ahead);
    wait_queue(524 + 100);
    check_rising(label, prior, drained);
    flush(1000, 1048, 0, 1);
    check_rising(label, prior, flushed);
    note($sformatf("%s: CANDIDATE_LOST %0d, %0d, %0d and WINDOW_LOST %0d, %0d, %0d before, after the drain, at the end",
                   label, ahead[0], drained[0], flushed[0], ahead[1], drained[1], flushed[1]));
  endtask

  // A new record below the records that its revolution extends, written while the long drain still holds the
  // new record of 990000. The next revolution extends it with a candidate of its angle.
  task automatic long_drain_order();
    string label;
    int ahead [6];
    int drained [6];
    int flushed [6];
    int found;
    int right;
    label = "ring order after a long drain";
    push_long_drain(label);

    // Open a record of lane 7 at 4000 and extend the eight records into lane 3
    plan_start(524);
    plan_put(2, 7, 4000);
    for (int c = 12; c <= 82; c += 10) plan_put(c, 3, 4000);
    plan_push(2000, 0);

    // Extend the record of 4000 into lane 3
    plan_start(524);
    plan_put(2, 3, 4000);
    plan_push(2000, 0);
    read_long_drain_losses(label, ahead, drained, flushed);

    // Count the events at angle 4000
    found = 0;
    right = 0;
    foreach (received[i]) begin
      if (received[i][19:0] == 20'd4000) begin
        note($sformatf("%s: event %s", label, describe_event(received[i])));
        found++;
        right += received[i][22:20] == 3'd3 && received[i][27:24] == 4'd2 && received[i][47:32] == 16'd984;
      end
    end
    check(found == 1 && right == 1, $sformatf("%s: %0d events at angle 4000, expected one of lane 3, count 2, peak 984",
                                              label, found));
    compare_events(label);
    foreach (model.closes[i]) begin
      if (model.closes[i].record.angle == 20'd4000) begin
        check(model.closes[i].record.lane == 3'd3 && model.closes[i].record.count == 4'd2 &&
              model.closes[i].record.peak == 16'd984 && model.closes[i].record.sum == 20'd1952,
              $sformatf("%s: the stimulus does not give the intended event at angle 4000", label));
      end
    end
    expect_model_event(label, 20'd4000, 3, 2);
    check(drained[1] == flushed[1], $sformatf("%s: WINDOW_LOST rose by %0d after the long drain", label,
                                              flushed[1] - drained[1]));
    check(flushed[0] == 0, $sformatf("%s: CANDIDATE_LOST reads %0d, expected 0", label, flushed[0]));
  endtask

  // Twenty new records in ten columns, opened while the long drain holds the new record of 990000
  task automatic long_drain_records();
    string label;
    int ahead [6];
    int drained [6];
    int flushed [6];
    label = "new records during a long drain";
    push_long_drain(label);

    // Open two records of lanes 3 and 7 in every tenth column from 14000 to 194000
    plan_start(524);
    for (int c = 7; c <= 97; c += 10) begin
      plan_put(c, 3, 4000);
      plan_put(c, 7, 4000);
    end
    plan_push(2000, 0);
    push_empty(524, 2000, 0);
    read_long_drain_losses(label, ahead, drained, flushed);
    compare_events(label);
    for (int c = 7; c <= 97; c += 10) begin
      expect_model_event(label, 20'(2000 * c), 3, 1);
      expect_model_event(label, 20'(2000 * c), 7, 1);
    end
    check(drained[0] == ahead[0],
          $sformatf("%s: CANDIDATE_LOST rose by %0d in the revolution that starts with the long drain", label,
                    drained[0] - ahead[0]));
    check(drained[1] == flushed[1], $sformatf("%s: WINDOW_LOST rose by %0d after the long drain", label,
                                              flushed[1] - drained[1]));
  endtask

  // Five new records wait at the long drain, three at 990000 and two at 1044000, while the next revolution opens
  // nineteen records one and two to a column. The running revolution's records stay below the last of the eight
  // previous records at 164000, so that they fit in the eleven entries that the waiting records leave free.
  task automatic long_drain_waiting();
    string label;
    int ahead [6];
    int drained [6];
    int flushed [6];
    int lanes [$];
    int record_columns [$];
    int record_lanes [$];
    label = "records waiting through a long drain";
    push_long_drain(label, '{301, 301, 301, 304, 304}, '{3, 5, 7, 4, 6}, '{2600, 3100, 2800, 3900, 3700});

    // Open one record of lane 7, two of lanes 3 and 6, then one of lane 5, in every sixth column from 6000
    plan_start(524);
    for (int c = 3; c <= 81; c += 6) begin
      case ((c / 6) % 3)
        0: lanes = '{7};
        1: lanes = '{3, 6};
        default: lanes = '{5};
      endcase
      foreach (lanes[i]) begin
        plan_put(c, lanes[i], random_between(2400, 4000));
        record_columns.push_back(c);
        record_lanes.push_back(lanes[i]);
      end
    end
    plan_push(2000, 0);
    push_empty(524, 2000, 0);
    read_long_drain_losses(label, ahead, drained, flushed);
    compare_events(label);
    expect_model_event(label, 20'd990000, 3, 1);
    expect_model_event(label, 20'd990000, 5, 1);
    expect_model_event(label, 20'd990000, 7, 1);
    expect_model_event(label, 20'd1044000, 4, 1);
    expect_model_event(label, 20'd1044000, 6, 1);
    foreach (record_columns[i]) begin
      expect_model_event(label, 20'(2000 * record_columns[i]), record_lanes[i], 1);
    end
    check(record_columns.size() == 19, $sformatf("%s: %0d records planned in the next revolution, expected 19", label,
                                                  record_columns.size()));
    expect_losses(label, 0, 0, 0, 0, 0, 0);
  endtask

  // Sixteen new records of lanes 3 and 7 wait through the long drain, two in every fifth column from 990000 to
  // 1025000, while the next revolution opens one record of lane 7 at 4000 in its third column. The revolution after
  // that extends it into lane 3.
  task automatic long_drain_behind();
    string label;
    int ahead [6];
    int drained [6];
    int flushed [6];
    int late_columns [$];
    int late_lanes [$];
    int late_samples [$];
    int jump_angles [$];
    int found;
    int right;
    bit [63:0] expected_event;
    label = "new record behind a long drain of waiting records";

    // Jump to 990000 and run on in steps of 1000, with two records in every fifth column up to 1025000
    for (int i = 0; i < 57; i++) jump_angles.push_back(990000 + 1000 * i);
    for (int c = 301; c <= 336; c += 5) begin
      for (int lane = 3; lane < 8; lane += 4) begin
        late_columns.push_back(c);
        late_lanes.push_back(lane);
        late_samples.push_back(4000);
      end
    end
    check(late_columns.size() == 16 && 301 + jump_angles.size() == 358,
          $sformatf("%s: %0d late records in %0d columns, expected 16 in 358", label, late_columns.size(),
                    301 + jump_angles.size()));
    push_long_drain(label, late_columns, late_lanes, late_samples, jump_angles);

    // Open a record of lane 7 at 4000 while the drain runs
    plan_start(524);
    plan_put(2, 7, 4000);
    plan_push(2000, 0);

    // Extend it into lane 3
    plan_start(524);
    plan_put(2, 3, 4000);
    plan_push(2000, 0);
    read_long_drain_losses(label, ahead, drained, flushed);

    // Take the figures of the event at angle 4000 from the model
    model.evaluate();
    expected_event = '0;
    foreach (model.closes[i]) begin
      if (model.closes[i].record.angle == 20'd4000) begin
        note($sformatf("%s: the model closes lane %0d, count %0d, peak %0d, sum %0d at angle 4000", label,
                       model.closes[i].record.lane, model.closes[i].record.count, model.closes[i].record.peak,
                       model.closes[i].record.sum));
        if (model.closes[i].record.lane == 3'd3 && model.closes[i].record.count == 4'd2) begin
          expected_event = model.close_word(model.closes[i]);
        end
      end
    end
    expect_model_event(label, 20'd4000, 3, 2);

    // Check the one event at angle 4000
    found = 0;
    right = 0;
    foreach (received[i]) begin
      if (received[i][19:0] == 20'd4000) begin
        note($sformatf("%s: event %s", label, describe_event(received[i])));
        found++;
        right += received[i][22:20] == 3'd3 && received[i][27:24] == 4'd2 &&
                 received[i][47:32] == expected_event[47:32] && received[i][63:48] == expected_event[63:48];
      end
    end
    check(found == 1 && right == 1,
          $sformatf("%s: %0d events at angle 4000, expected one of lane 3, count 2, peak %0d, size 0x%04h", label,
                    found, expected_event[47:32], expected_event[63:48]));
    compare_events(label);

    // Check that the first two revolutions close as planned
    for (int c = 0; c < 4000; c += 10) begin
      if (c * 262 >= 700000 && c * 262 <= 980000) begin
        for (int lane = 3; lane < 8; lane += 2) expect_model_event(label, 20'(262 * c), lane, 1);
      end
    end
    for (int c = 12; c <= 82; c += 10) expect_model_event(label, 20'(2000 * c), 7, 1);
    foreach (late_columns[i]) begin
      expect_model_event(label, 20'(jump_angles[late_columns[i] - 301]), late_lanes[i], 1);
    end
    check(drained[0] == ahead[0],
          $sformatf("%s: CANDIDATE_LOST rose by %0d in the revolution that starts with the long drain", label,
                    drained[0] - ahead[0]));
    expect_losses(label, 0, 0, 0, 0, 0, 0);
  endtask

  // Ten new records wait at the strobe in the last columns after the jump, within the tolerance of the last column,
  // while nearly all of the first revolution's records are still unread. The next revolution opens twelve records in
  // its first columns, which wait for its record of 24000 and find no room while the ten still wait. Lanes 0 and 1
  // take no window entry, which keeps both runs within six window records in 2T.
  task automatic long_drain_unread();
    string label;
    int ahead [6];
    int drained [6];
    int flushed [6];
    int late_columns [$];
    int late_lanes [$];
    int late_samples [$];
    int jump_angles [$];
    int lanes [$];
    int angle [];
    int record_columns [$];
    int record_lanes [$];
    label = "waiting records ahead of unread records";

    // Jump to 990000 and run on in steps of 80, with ten records in the first 480
    for (int i = 0; i < 13; i++) jump_angles.push_back(990000 + 80 * i);
    for (int c = 301; c <= 307; c += 3) begin
      case (c)
        301: lanes = '{0, 2, 4, 6};
        304: lanes = '{1, 3, 5, 7};
        default: lanes = '{0, 2};
      endcase
      foreach (lanes[i]) begin
        late_columns.push_back(c);
        late_lanes.push_back(lanes[i]);
        late_samples.push_back(random_between(2400, 4000));
      end
    end
    push_long_drain(label, late_columns, late_lanes, late_samples, jump_angles);

    // Open one record of lane 0 or 1 in every third column from 24040 to 24700
    angle = new[524];
    plan_start(524);
    angle[0] = 0;
    for (int c = 1; c < 51; c++) angle[c] = 24020 + 20 * (c - 1);
    for (int c = 51; c < 524; c++) angle[c] = 26000 + 2000 * (c - 51);
    for (int c = 2; c <= 35; c += 3) begin
      plan_put(c, (c / 3) % 2, random_between(2400, 4000));
      record_columns.push_back(c);
      record_lanes.push_back((c / 3) % 2);
    end
    check(late_columns.size() == 10 && record_columns.size() == 12,
          $sformatf("%s: %0d late records and %0d in the next revolution, expected 10 and 12", label,
                    late_columns.size(), record_columns.size()));
    for (int c = 0; c < 524; c++) begin
      push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
    end
    push_empty(524, 2000, 0);
    read_long_drain_losses(label, ahead, drained, flushed);
    compare_events(label);
    foreach (late_columns[i]) begin
      expect_model_event(label, 20'(jump_angles[late_columns[i] - 301]), late_lanes[i], 1);
    end
    foreach (record_columns[i]) begin
      expect_model_event(label, 20'(angle[record_columns[i]]), record_lanes[i], 1);
    end
    expect_losses(label, 0, 0, 0, 0, 0, 0);
  endtask

  // Fifty revolutions that each end with up to five new records of lanes 5 to 7 within the tolerance of the last
  // column. They wait at the strobe behind the previous revolution's records at the same angles, which the drain
  // closes, while the next revolution opens one to four records in each of its first columns. The running bank takes
  // them one or two at a time past the waiting run, and the front of the queue differs from one strobe to the next,
  // so that the waiting run moves up by one and by two entries over every entry. Same-lane peaks stand five columns
  // apart, because the filter makes a peak between two that stand four apart.
  task automatic waiting_runs_moved();
    string label;
    int angle [100];
    int sets [4][$];
    int end_records;
    label = "waiting runs moved by the running revolution";
    sets[0] = '{1, 5};
    sets[1] = '{3, 7};
    sets[2] = '{5};
    sets[3] = '{3};
    core_reset(8, {"before the ", label});
    write_settings(100, 1000, RESET_SETTINGS.coefficients, RESET_SETTINGS.filter_shift, RESET_SETTINGS.size_shift);
    core_cycles(8);

    // Shift the first columns by half a step in every other revolution, so that no record is extended
    end_records = 0;
    for (int r = 0; r < 50; r++) begin
      for (int c = 0; c < 90; c++) angle[c] = 4000 * c + 2000 * (r % 2);
      for (int c = 90; c < 100; c++) angle[c] = 380000 + 100 * (c - 90);
      plan_start(100);

      // Open records in the first columns
      foreach (sets[(r + 1) % 2][i]) plan_put(0, sets[(r + 1) % 2][i], 3500);
      foreach (sets[r % 2][i]) plan_put(2, sets[r % 2][i], 3500);
      if (r % 3 != 2) begin
        foreach (sets[(r + 1) % 2][i]) plan_put(5, sets[(r + 1) % 2][i], 3500);
      end
      if (r % 5 < 3) begin
        foreach (sets[2 + r % 2][i]) plan_put(7, sets[2 + r % 2][i], 3500);
      end

      // Open the records that wait at the strobe
      plan_put(90, 5, 3500);
      plan_put(90, 7, 3500);
      plan_put(95, 5, 3500);
      end_records += 3;
      if (r % 4 != 1) begin
        plan_put(95, 7, 3500);
        end_records++;
      end
      if (r % 3 != 0) begin
        plan_put(99, 6, 3500);
        end_records++;
      end
      for (int c = 0; c < 100; c++) begin
        push_column(1'b1, plan_data(c), 20'(angle[c]), c == 0);
      end
    end
    flush(100, 4000, 0);

    // Check that the model closes every record of the revolution ends unextended
    model.evaluate();
    for (int i = reported; i < model.closes.size(); i++) begin
      if (model.closes[i].record.angle >= 20'd380000 && model.closes[i].record.angle <= 20'd380900 &&
          model.closes[i].record.count == 4'd1) begin
        end_records--;
      end
    end
    check(end_records == 0, $sformatf("%s: %0d records of the revolution ends do not close as planned", label,
                                      end_records));
    compare_events(label);
    expect_model_event(label, 20'd380000, 5, 1);
    expect_model_event(label, 20'd380500, 7, 1);
    expect_model_event(label, 20'd380900, 6, 1);
    expect_losses(label, 0, 0, 0, 0, 0, 0);
  endtask

  // Each reset alone in mid-traffic, and an access right after it
  // Reset the core in each of four columns in a row while the ring is read, so that one reset
  // falls while a track SRAM read is in flight. The read-ahead must come out of reset empty.
  task automatic reset_during_reads(int first_column);
    int length;
    int step;
    string label;
    length = 256;
    step = 4096;
    for (int column = first_column; column < first_column + 4; column++) begin
      label = $sformatf("core reset at column %0d of a revolution being read", column);
      write_settings(300, 1000, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
      core_cycles(8);
      for (int r = 0; r < 2; r++) begin
        plan_pairs(length);
        plan_push(step, 0);
      end
      wait_queue(length - column);
      core_reset(20, label);
      plan_pairs(length);
      plan_push(step, 0);
      flush(length, step, 0);
      compare_events(label);
      expect_losses(label, 0, 0, 0, 0, 0, 0);
    end
  endtask

  task automatic test_resets();
    int length;
    int step;
    int read_id;
    int write_id;
    int unsigned edges;
    int unsigned events_before;
    int unsigned release_cycle;
    logic [31:0] data;
    length = 256;
    step = 4096;
    start_block();
    read_identity();
    fill_table();
    write_settings(300, 1000, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
    core_cycles(8);

    // Reset the register domain alone with events waiting
    for (int r = 0; r < 4; r++) begin
      plan_pairs(length);
      plan_push(step, 0);
    end
    wait_queue(2 * length + length / 2 + 60);
    evt_tready = 1'b0;
    wait_queue(2 * length + length / 2);
    edges = axil_edges;
    assert_axil_reset();
    core_cycles(10);
    note($sformatf("register reset: %0d register clock edges in 10 core cycles", axil_edges - edges));
    check(axil_edges - edges >= 4 && axil_edges - edges <= 6, "register clock not divided during the register reset");
    check(evt_tvalid, "no event waiting when the register reset ends");
    events_before = events_total;
    release_axil_reset();
    read_id = issue_read(COEFFICIENTS_ADDRESS);
    write_id = issue_write(THRESHOLD_ADDRESS, 32'd320, 4'b1111);
    core_cycles(1);
    evt_tready = 1'b1;
    @(negedge clk_core);
    #1;
    check(events_total == events_before + 1, "no event taken in the first cycle after the register reset");
    wait (read_finished > read_id && write_finished > write_id);
    check_read(read_id, COEFFICIENTS_ADDRESS);
    expect_value(read_id, 32'h0229EDFF, "COEFFICIENTS after the register reset");
    check_write(write_id, THRESHOLD_ADDRESS, 32'd320, 4'b1111);
    expect_read(THRESHOLD_ADDRESS, 32'd320, "THRESHOLD written in the first cycle after the register reset");
    expect_read(TOLERANCE_ADDRESS, 32'h00000040, "TOLERANCE after the register reset");
    flush(length, step, 0);
    compare_events("register reset alone");
    expect_losses("register reset alone", 0, 0, 0, 0, 0, 0);

    // Reset the core alone in mid-traffic
    write_settings(300, 1000, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
    core_cycles(8);
    for (int r = 0; r < 4; r++) begin
      plan_pairs(length);
      plan_push(step, 0);
    end
    wait_queue(2 * length + length / 2);
    assert_core_reset();
    core_cycles(1);
    check_cut("core reset alone");
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS during the core reset");
    expect_read(THRESHOLD_ADDRESS, 32'd300, "THRESHOLD during the core reset");
    read_id = issue_read(TABLE_ADDRESS + 12'h10);
    core_cycles(30);
    release_core_reset();
    restart_model();
    release_cycle = cycle;
    events_before = events_total;
    axil_write(TOLERANCE_ADDRESS, 32'd900);
    wait (read_finished > read_id);
    check_read(read_id, TABLE_ADDRESS + 12'h10);
    wait (last_strobe_cycle > release_cycle);
    core_cycles(20);
    check(events_total == events_before, "event prior the first revolution after the core reset");
    expect_read(STATUS_ADDRESS, 32'h0, "STATUS after the core reset");
    expect_losses("after the core reset", 0, 0, 0, 0, 0, 0);
    flush(length, step, 0);
    compare_events("core reset alone");
    expect_losses("core reset alone", 0, 0, 0, 0, 0, 0);

    // Hold both resets for 10 core cycles and release them together
    start_axil_period("both resets released together");
    assert_core_reset();
    rst_axil_n = 1'b0;
    reset_registers();
    core_cycles(1);
    check_cut("both resets released together");
    edges = axil_edges;
    core_cycles(10);
    note($sformatf("both resets released together: %0d register clock edges in 10 core cycles", axil_edges - edges));
    check(axil_edges - edges == 5, "register clock not divided while both resets are held");
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    hold_release = 4;
    restart_model();
    read_id = issue_read(THRESHOLD_ADDRESS);
    write_id = issue_write(TOLERANCE_ADDRESS, 32'h00000055, 4'b1111);
    wait (read_finished > read_id && write_finished > write_id);
    check_read(read_id, THRESHOLD_ADDRESS);
    expect_value(read_id, 32'h00000400, "THRESHOLD after both resets released together");
    check_write(write_id, TOLERANCE_ADDRESS, 32'h00000055, 4'b1111);
    expect_read(TOLERANCE_ADDRESS, 32'h00000055, "TOLERANCE written in the first cycle after both resets");
    core_cycles(20);
    stop_axil_period();

    // Hold both resets, then release the register reset alone
    start_axil_period("register reset released before the core reset");
    assert_core_reset();
    rst_axil_n = 1'b0;
    reset_registers();
    core_cycles(1);
    check_cut("both resets");
    edges = axil_edges;
    core_cycles(12);
    note($sformatf("both resets: %0d register clock edges in 12 core cycles", axil_edges - edges));
    check(axil_edges - edges == 6, "register clock not divided while both resets are held");
    release_axil_reset();
    release_cycle = cycle;
    read_id = issue_read(THRESHOLD_ADDRESS);
    write_id = issue_write(TOLERANCE_ADDRESS, 32'h00000077, 4'b1111);
    wait (read_finished > read_id && write_finished > write_id);
    check_read(read_id, THRESHOLD_ADDRESS);
    expect_value(read_id, 32'h00000400, "THRESHOLD after the register reset alone");
    check_write(write_id, TOLERANCE_ADDRESS, 32'h00000077, 4'b1111);
    expect_read(TOLERANCE_ADDRESS, 32'h00000077, "TOLERANCE written in the first cycle after the register reset");
    edges = axil_edges;
    core_cycles(20);
    note($sformatf("register reset released alone: %0d register clock edges in 20 core cycles", axil_edges - edges));
    check(axil_edges - edges == 10, "register clock not divided after the register reset ends alone");
    stop_axil_period();
    axil_write(THRESHOLD_ADDRESS, 32'd300);
    expect_read(THRESHOLD_ADDRESS, 32'd300, "THRESHOLD written during the core reset");
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS while the core reset is held");
    data = $urandom;
    write_id = issue_write(TABLE_ADDRESS + 12'h20, data, 4'b1111);
    core_cycles(40);
    release_core_reset();
    restart_model();
    wait (write_finished > write_id);
    check_write(write_id, TABLE_ADDRESS + 12'h20, data, 4'b1111);
    model.size_table[8] = table_value[8];
    expect_read(TABLE_ADDRESS + 12'h20, {16'h0, table_value[8]}, "size table entry written across the core reset");
    write_settings(300, 1000, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
    core_cycles(8);
    for (int r = 0; r < 2; r++) begin
      plan_pairs(length);
      plan_push(step, 0);
    end
    flush(length, step, 0);
    compare_events("after both resets");
    expect_losses("after both resets", 0, 0, 0, 0, 0, 0);
    reset_during_reads(16);
    scan_mode_resets();
  endtask

  // Offer a write at a register clock edge and count the edges until it is taken
  task automatic timed_write(logic [11:0] address, logic [31:0] data, output int waited);
    take_register_port();
    axil_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    write_outstanding++;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!(seen_awready && seen_wready) && waited < 100);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (100) begin
      if (seen_bvalid) break;
      axil_cycle();
    end
    check(seen_bvalid && seen_bresp == OKAY, $sformatf("timed write to 0x%03h: no OKAY response", address));
    apply_write(address, data, 4'b1111);
    axil_cycle();
    write_outstanding--;
    axil_manual = 1'b0;
  endtask

  // Resets in scan mode, which bypasses the reset synchronizers
  task automatic scan_mode_resets();
    int unsigned edges;
    int waited;
    int functional_waited;
    int length;
    int step;
    length = 256;
    step = 4096;

    // Time a write offered right after a register reset in functional mode
    assert_axil_reset();
    core_cycles(8);
    release_axil_reset();
    timed_write(TOLERANCE_ADDRESS, 32'd1000, functional_waited);
    note($sformatf("functional mode: write taken %0d register clock edges after it was offered", functional_waited));

    note("scan mode resets");
    scan_mode = 1'b1;
    core_cycles(4);
    edges = axil_edges;
    core_cycles(20);
    note($sformatf("scan mode: %0d register clock edges in 20 core cycles", axil_edges - edges));

    // Clear the register file at once and take a write at the first edge after the release
    axil_write(THRESHOLD_ADDRESS, 32'd777);
    axil_write(SHIFTS_ADDRESS, 32'h00000305);
    assert_axil_reset();
    core_cycles(8);
    check(!s_axil_awready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
          "scan mode: register port handshake high during the register reset");
    release_axil_reset();
    timed_write(TOLERANCE_ADDRESS, 32'd1000, waited);
    note($sformatf("scan mode: write taken %0d register clock edges after it was offered", waited));
    // The monitor samples at the falling edge, so a ready raised by the first edge is seen after the second
    check(waited == 2 && waited < functional_waited,
          "scan mode: a write offered after the register reset waits for the synchronizer");
    expect_read(THRESHOLD_ADDRESS, 32'h00000400, "THRESHOLD after the register reset in scan mode");
    expect_read(SHIFTS_ADDRESS, 32'h00000408, "SHIFTS after the register reset in scan mode");
    expect_read(TOLERANCE_ADDRESS, 32'd1000, "TOLERANCE written after the register reset in scan mode");

    // Reset the core in mid-traffic and show it in STATUS
    write_settings(300, 1000, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
    core_cycles(8);
    for (int r = 0; r < 3; r++) begin
      plan_pairs(length);
      plan_push(step, 0);
    end
    wait_queue(length + length / 2);
    assert_core_reset();
    #1;
    check(!evt_tvalid, "scan mode: evt_tvalid high in the core reset");
    core_cycles(1);
    check_cut("core reset in scan mode");
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS during the core reset in scan mode");
    core_cycles(8);
    release_core_reset();
    restart_model();
    expect_read(STATUS_ADDRESS, 32'h0, "STATUS after the core reset in scan mode");
    expect_losses("after the core reset in scan mode", 0, 0, 0, 0, 0, 0);

    // Leave scan mode and run traffic again
    scan_mode = 1'b0;
    core_cycles(4);
    for (int r = 0; r < 2; r++) begin
      plan_pairs(length);
      plan_push(step, 0);
    end
    flush(length, step, 0);
    compare_events("after scan mode");
    expect_losses("after scan mode", 0, 0, 0, 0, 0, 0);
  endtask

  // Shortest resets around a settings copy and a size-table write
  task automatic test_dr8();
    int write_id;
    int length;
    int step;
    int mark;
    int strobe_index;
    model_settings_t chosen;
    model_settings_t other;
    logic [1:0] response;
    bit completed;
    logic [31:0] data;
    logic [15:0] old_code;
    logic [15:0] new_code;
    int index;
    length = 96;
    step = 10000;
    start_block();
    read_identity();
    fill_table();
    core_cycles(random_between(0, 20));

    // Reset the register domain in each cycle around a strobe
    for (int offset = -6; offset <= 2; offset++) begin
      write_settings(200, 500, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
      core_cycles(6);
      chosen = register_settings();
      mark = int'(columns_driven);
      push_blanks(12);
      plan_pairs(length);
      plan_push(step, 0);
      while (int'(columns_driven) < mark + 12 + offset) core_cycles(1);
      assert_axil_reset();
      while (int'(columns_driven) < mark + 14) core_cycles(1);
      strobe_index = last_strobe_index;
      while (int'(columns_driven) < mark + 12 + offset + 8) core_cycles(1);
      release_axil_reset();
      other = (model.columns[strobe_index].settings == chosen) ? RESET_SETTINGS : chosen;
      flush(length, step, 0);
      compare_events_either($sformatf("register reset at strobe %0d", offset), strobe_index, other);
      expect_read(THRESHOLD_ADDRESS, 32'h00000400, "THRESHOLD after the shortest register reset");
      expect_read(SHIFTS_ADDRESS, 32'h00000408, "SHIFTS after the shortest register reset");
    end

    // Reset the core in each cycle around a strobe
    for (int offset = -3; offset <= 3; offset++) begin
      write_settings(150 + 10 * offset, 700, pack_coefficients(50, 25, 7, 2, 0), 6, 4);
      core_cycles(6);
      mark = int'(columns_driven);
      push_blanks(12);
      plan_pairs(length);
      plan_push(step, 0);
      while (int'(columns_driven) < mark + 12 + offset) core_cycles(1);
      core_reset(8, $sformatf("core reset at strobe %0d", offset));
      push_blanks(12);
      plan_pairs(length);
      plan_push(step, 0);
      flush(length, step, 0);
      compare_events($sformatf("after the core reset at strobe %0d", offset));
      expect_losses("after the shortest core reset", 0, 0, 0, 0, 0, 0);
    end

    // Reset both domains in each cycle around a strobe
    for (int offset = -2; offset <= 2; offset++) begin
      write_settings(220, 600, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
      core_cycles(6);
      mark = int'(columns_driven);
      push_blanks(12);
      plan_pairs(length);
      plan_push(step, 0);
      while (int'(columns_driven) < mark + 12 + offset) core_cycles(1);
      @(posedge clk_core);
      #2;
      rst_core_n = 1'b0;
      rst_axil_n = 1'b0;
      hold_columns = 1'b1;
      reset_registers();
      core_cycles(1);
      check_cut($sformatf("both resets at strobe %0d", offset));
      core_cycles(7);
      @(posedge clk_core);
      #2;
      rst_core_n = 1'b1;
      rst_axil_n = 1'b1;
      core_cycles(4);
      hold_columns = 1'b0;
      restart_model();
      push_blanks(12);
      plan_pairs(length);
      plan_push(step, 0);
      flush(length, step, 0);
      compare_events($sformatf("after both resets at strobe %0d", offset));
      expect_read(TOLERANCE_ADDRESS, 32'h00000040, "TOLERANCE after both resets");
    end

    // Reset each domain in each cycle of a size-table write
    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        index = 32 + 2 * offset + kind;
        old_code = table_value[index];
        new_code = 16'($urandom);
        write_id = issue_write(TABLE_ADDRESS + 12'(4 * index), {16'($urandom), new_code}, 4'b1111);
        core_cycles(offset);
        if (kind == 0) begin
          assert_core_reset();
          core_cycles(8);
          release_core_reset();
        end else begin
          assert_axil_reset();
          core_cycles(8);
          release_axil_reset();
        end
        wait (write_finished > write_id);
        response = write_response_log[write_id];
        completed = write_completed_log[write_id];
        if (kind == 0) begin
          check(completed && response == OKAY, $sformatf("table write across a core reset at %0d: not completed", offset));
          table_value[index] = new_code;
          expect_read(TABLE_ADDRESS + 12'(4 * index), {16'h0, new_code}, "table entry written across a core reset");
        end else begin
          axil_read_raw(TABLE_ADDRESS + 12'(4 * index), data, response, completed);
          if (completed && response == OKAY && data[31:16] == 0 && (data[15:0] == old_code || data[15:0] == new_code)) begin
            table_value[index] = data[15:0];
          end else begin
            fail($sformatf("table entry %0d after a register reset at %0d: 0x%08h, old 0x%04h, new 0x%04h", index,
                           offset, data, old_code, new_code));
          end
        end
      end
    end
    restart_model();

    // Check the whole table, then its use by the event path
    for (int i = 0; i < 256; i++) begin
      axil_read(TABLE_ADDRESS + 12'(4 * i), data);
      model.size_table[i] = table_value[i];
    end
    write_settings(200, 500, pack_coefficients(63, 20, 5, 1, 0), 6, 4);
    core_cycles(6);
    for (int r = 0; r < 2; r++) begin
      plan_pairs(256);
      plan_push(4096, 0);
    end
    flush(256, 4096, 0);
    compare_events("after the table writes");
    expect_losses("after the table writes", 0, 0, 0, 0, 0, 0);
  endtask

  // Present a write with the address and data channels apart
  task automatic write_channels_apart(logic [11:0] address, logic [31:0] data, bit address_first, int gap);
    int waited;
    take_register_port();
    write_outstanding++;
    axil_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'b1111;
    if (address_first) s_axil_awvalid = 1'b1;
    else s_axil_wvalid = 1'b1;
    repeat (gap) begin
      axil_cycle();
      check(!seen_awready && !seen_wready, "write taken with one channel valid");
    end
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!(seen_awready && seen_wready) && waited < 100);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!seen_bvalid && waited < 100);
    check(seen_bvalid && seen_bresp == OKAY, "write with channels apart: no OKAY response");
    apply_write(address, data, 4'b1111);
    write_outstanding--;
    axil_manual = 1'b0;
  endtask

  // Hold a response and check that no second request is taken meanwhile
  task automatic hold_responses();
    int waited;
    take_register_port();

    // Write with bready low, then offer a second write
    axil_cycle();
    s_axil_bready = 1'b0;
    s_axil_awaddr = THRESHOLD_ADDRESS;
    s_axil_wdata = 32'h1234;
    s_axil_wstrb = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    write_outstanding++;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!seen_awready && waited < 100);
    apply_write(THRESHOLD_ADDRESS, 32'h1234, 4'b1111);
    s_axil_awaddr = TOLERANCE_ADDRESS;
    s_axil_wdata = 32'h0777;
    repeat (6) begin
      axil_cycle();
      check(!seen_awready, "second write taken while a write response waits");
    end
    check(seen_bvalid && seen_bresp == OKAY, "write response not held");
    s_axil_bready = 1'b1;
    write_outstanding++;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!seen_awready && waited < 100);
    write_outstanding--;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    apply_write(TOLERANCE_ADDRESS, 32'h0777, 4'b1111);
    repeat (6) axil_cycle();
    write_outstanding--;

    // Read with rready low, then offer a second read
    s_axil_rready = 1'b0;
    s_axil_araddr = THRESHOLD_ADDRESS;
    s_axil_arvalid = 1'b1;
    read_outstanding++;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!seen_arready && waited < 100);
    s_axil_araddr = ID_ADDRESS;
    repeat (6) begin
      axil_cycle();
      check(!seen_arready, "second read taken while read data waits");
    end
    check(seen_rvalid && seen_rdata == 32'h1234 && seen_rresp == OKAY, "held read data wrong");
    s_axil_rready = 1'b1;
    read_outstanding++;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!seen_arready && waited < 100);
    s_axil_arvalid = 1'b0;
    read_outstanding--;
    do begin
      axil_cycle();
    end while (!seen_rvalid);
    check(seen_rdata == ID_VALUE, "second read after a held response");
    repeat (4) axil_cycle();
    read_outstanding--;
    axil_manual = 1'b0;
  endtask

  // Start a read and a write at the same register clock edge
  task automatic read_and_write(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                                output int write_edge, output int read_edge);
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    int write_id;
    int read_id;
    write_accept_edge = -1;
    read_accept_edge = -1;
    write_id = issue_write(address, data, 4'b1111);
    read_id = issue_read(address);
    wait (write_finished > write_id && read_finished > read_id);
    write_response = write_response_log[write_id];
    write_completed = write_completed_log[write_id];
    read_response = read_response_log[read_id];
    read_completed = read_completed_log[read_id];
    read_data = read_data_log[read_id];
    check(write_completed && write_response == expected_write_response(address, 4'b1111), "write of the pair failed");
    check(read_completed && read_response == OKAY, "read of the pair failed");
    write_edge = write_accept_edge;
    read_edge = read_accept_edge;
    apply_write(address, data, 4'b1111);
  endtask

  // Offer a size-table read, then a size-table write some register cycles later
  task automatic read_then_write_table(int index, int gap);
    logic [11:0] address;
    logic [15:0] old_code;
    logic [15:0] new_code;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_taken;
    bit write_taken;
    bit read_answered;
    bit write_answered;
    int read_edge;
    int write_edge;
    int waited;
    address = TABLE_ADDRESS + 12'(4 * index);
    old_code = table_value[index];
    new_code = ~old_code;
    take_register_port();
    axil_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    read_outstanding++;
    write_outstanding++;
    read_taken = 1'b0;
    write_taken = 1'b0;
    read_answered = 1'b0;
    write_answered = 1'b0;
    read_edge = -1;
    write_edge = -1;
    waited = 0;
    if (gap == 0) begin
      s_axil_awaddr = address;
      s_axil_wdata = {16'h0, new_code};
      s_axil_wstrb = 4'b1111;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end
    while (!(read_answered && write_answered) && waited < 200) begin
      axil_cycle();
      waited++;
      if (waited == gap && gap > 0) begin
        s_axil_awaddr = address;
        s_axil_wdata = {16'h0, new_code};
        s_axil_wstrb = 4'b1111;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (s_axil_arvalid && seen_arready) begin
        s_axil_arvalid = 1'b0;
        read_taken = 1'b1;
        read_edge = waited;
      end
      if (s_axil_awvalid && seen_awready) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_taken = 1'b1;
        write_edge = waited;
      end
      if (read_taken && !read_answered && seen_rvalid && read_edge < waited) begin
        read_answered = 1'b1;
        read_data = seen_rdata;
        read_response = seen_rresp;
        read_outstanding--;
      end
      if (write_taken && !write_answered && seen_bvalid && write_edge < waited) begin
        write_answered = 1'b1;
        write_response = seen_bresp;
        write_outstanding--;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) axil_cycle();
    if (!read_answered || !write_answered) begin
      fail($sformatf("table read with a write %0d cycles later: read answered %0b, write answered %0b", gap,
                     read_answered, write_answered));
      if (!read_answered) read_outstanding--;
      if (!write_answered) write_outstanding--;
    end else begin
      note($sformatf("table read with a write %0d cycles later: read taken at edge %0d, write at edge %0d", gap,
                     read_edge, write_edge));
      check(write_response == OKAY, $sformatf("table write %0d cycles after a read: bresp %b", gap, write_response));
      check(read_response == OKAY, $sformatf("table read %0d cycles before a write: rresp %b", gap, read_response));
      if (read_edge < write_edge) begin
        check(read_data == {16'h0, old_code}, $sformatf("table read taken before the write returned 0x%08h, expected 0x%04h",
                                                        read_data, old_code));
      end else begin
        check(read_data == {16'h0, new_code}, $sformatf("table read taken with the write returned 0x%08h, expected 0x%04h",
                                                        read_data, new_code));
      end
    end
    table_value[index] = new_code;
    table_known[index] = 1'b1;
    axil_manual = 1'b0;
  endtask

  // Register reset values and access policies
  task automatic test_registers();
    logic [11:0] read_write [4];
    logic [11:0] read_only [9];
    logic [11:0] unmapped [$];
    logic [31:0] values [logic [11:0]];
    logic [31:0] data;
    logic [31:0] prior;
    logic [1:0] response;
    bit completed;
    int write_edge;
    int read_edge;
    read_write = '{THRESHOLD_ADDRESS, TOLERANCE_ADDRESS, COEFFICIENTS_ADDRESS, SHIFTS_ADDRESS};
    read_only = '{ID_ADDRESS, CONFIG_ADDRESS, STATUS_ADDRESS, CANDIDATE_LOST_ADDRESS, WINDOW_LOST_ADDRESS,
                  SEAM_LOST_ADDRESS, RING_LOST_ADDRESS, STROBE_IGNORED_ADDRESS, EVENT_LOST_ADDRESS};
    start_block();

    // Check every reset value
    note("reset values");
    expect_read(ID_ADDRESS, ID_VALUE, "ID");
    expect_read(CONFIG_ADDRESS, 32'd5, "CONFIG");
    expect_read(THRESHOLD_ADDRESS, 32'h00000400, "THRESHOLD");
    expect_read(TOLERANCE_ADDRESS, 32'h00000040, "TOLERANCE");
    expect_read(COEFFICIENTS_ADDRESS, 32'h0229EDFF, "COEFFICIENTS");
    expect_read(SHIFTS_ADDRESS, 32'h00000408, "SHIFTS");
    expect_read(STATUS_ADDRESS, 32'h0, "STATUS");
    expect_losses("reset values", 0, 0, 0, 0, 0, 0);

    // Write and read back every read-write register
    note("read-write registers");
    foreach (read_write[i]) begin
      axil_write(read_write[i], 32'hFFFFFFFF);
      expect_read(read_write[i], writable_mask(read_write[i]), "all ones");
      axil_write(read_write[i], 32'h0);
      expect_read(read_write[i], 32'h0, "all zeros");
      for (int k = 0; k < 4; k++) begin
        axil_write(read_write[i], $urandom, 4'($urandom));
        axil_read(read_write[i], data);
      end
      for (int b = 0; b < 4; b++) begin
        axil_write(read_write[i], $urandom, 4'(1 << b));
        axil_read(read_write[i], data);
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        axil_write(read_write[i], 32'(1) << bit_index);
        axil_read(read_write[i], data);
      end
    end

    // Write the read-only registers and check that nothing changes
    note("read-only registers");
    foreach (read_write[i]) begin
      axil_write(read_write[i], $urandom);
    end
    foreach (read_only[i]) begin
      axil_read(read_only[i], prior);
      axil_write(read_only[i], 32'hFFFFFFFF);
      axil_write(read_only[i], 32'h0);
      expect_read(read_only[i], prior, "read-only register after writes");
    end
    foreach (read_write[i]) begin
      axil_read(read_write[i], data);
    end

    // Answer unmapped addresses with SLVERR
    note("unmapped addresses");
    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h048, 12'h04C, 12'h100, 12'h3FC, 12'h800,
                 12'hA00, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      unmapped.push_back({12'(random_between(12'h048 >> 2, 12'h3FC >> 2)), 2'b00});
      unmapped.push_back({12'(random_between(12'h800 >> 2, 12'hFFC >> 2)), 2'b00});
    end
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data);
      axil_write(unmapped[i], $urandom);
    end
    foreach (read_write[i]) begin
      axil_read(read_write[i], data);
    end
    expect_read(ID_ADDRESS, ID_VALUE, "ID after unmapped writes");

    // Ignore address bits 1 and 0
    note("byte addresses");
    axil_write(TOLERANCE_ADDRESS + 12'd3, 32'h0000ABCD);
    expect_read(TOLERANCE_ADDRESS + 12'd1, 32'h0000ABCD, "TOLERANCE by byte address");
    expect_read(ID_ADDRESS + 12'd2, ID_VALUE, "ID by byte address");

    // Write the size table with every strobe pattern
    note("size table");
    for (int i = 0; i < 256; i++) begin
      axil_write(TABLE_ADDRESS + 12'(4 * i), $urandom, 4'b0011);
    end
    for (int s = 0; s < 16; s++) begin
      int index;
      index = random_between(0, 255);
      axil_write(TABLE_ADDRESS + 12'(4 * index) + 12'(s % 4), $urandom, 4'(s));
      axil_read(TABLE_ADDRESS + 12'(4 * index), data);
    end
    for (int i = 0; i < 256; i++) begin
      axil_read(TABLE_ADDRESS + 12'(4 * i), data);
    end

    // Hold responses and split the write channels
    note("handshakes");
    hold_responses();
    axil_read(THRESHOLD_ADDRESS, data);
    axil_read(TOLERANCE_ADDRESS, data);
    write_channels_apart(SHIFTS_ADDRESS, 32'h00000A05, 1'b1, 3);
    write_channels_apart(SHIFTS_ADDRESS, 32'h00000306, 1'b0, 2);
    axil_read(SHIFTS_ADDRESS, data);
    axil_random_ready = 1'b1;
    for (int i = 0; i < 20; i++) begin
      axil_write(read_write[i % 4], $urandom);
      axil_read(read_write[(i + 1) % 4], data);
      axil_read(TABLE_ADDRESS + 12'(4 * random_between(0, 255)), data);
    end
    axil_random_ready = 1'b0;

    // Meet a read and a write on one address
    note("read during write");
    prior = register_value[THRESHOLD_ADDRESS];
    read_and_write(THRESHOLD_ADDRESS, 32'h00005A5A, data, write_edge, read_edge);
    note($sformatf("register pair: write taken at edge %0d, read at edge %0d", write_edge, read_edge));
    if (write_edge == read_edge) begin
      check(data == prior, $sformatf("read with a write in the same cycle returned 0x%08h, expected 0x%08h", data, prior));
    end else begin
      check(data == ((read_edge < write_edge) ? prior : 32'h00005A5A), "read and write of one register out of order");
    end
    expect_read(THRESHOLD_ADDRESS, 32'h00005A5A, "THRESHOLD after the pair");
    prior = {16'h0, table_value[77]};
    read_and_write(TABLE_ADDRESS + 12'(4 * 77), 32'h0000C3C3, data, write_edge, read_edge);
    note($sformatf("table pair: write taken at edge %0d, read at edge %0d", write_edge, read_edge));
    check(data == 32'h0000C3C3, $sformatf("table read with a write arriving together returned 0x%08h", data));

    // Offer the write in each register cycle after a table read
    for (int gap = 0; gap < 4; gap++) begin
      read_then_write_table(90 + gap, gap);
      expect_read(TABLE_ADDRESS + 12'(4 * (90 + gap)), {16'h0, table_value[90 + gap]}, "table entry after a staggered pair");
    end

    // Show the core reset in STATUS and serve registers meanwhile
    note("core reset");
    assert_core_reset();
    core_cycles(4);
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS during the core reset");
    axil_write(THRESHOLD_ADDRESS, 32'h00000111);
    expect_read(THRESHOLD_ADDRESS, 32'h00000111, "THRESHOLD during the core reset");
    release_core_reset();
    core_cycles(6);
    expect_read(STATUS_ADDRESS, 32'h0, "STATUS after the core reset");
    expect_read(THRESHOLD_ADDRESS, 32'h00000111, "THRESHOLD kept through the core reset");

    // Clear the read-write registers with the register reset alone
    note("register reset");
    foreach (read_write[i]) begin
      axil_write(read_write[i], $urandom);
    end
    assert_axil_reset();
    core_cycles(8);
    release_axil_reset();
    expect_read(THRESHOLD_ADDRESS, 32'h00000400, "THRESHOLD after the register reset");
    expect_read(TOLERANCE_ADDRESS, 32'h00000040, "TOLERANCE after the register reset");
    expect_read(COEFFICIENTS_ADDRESS, 32'h0229EDFF, "COEFFICIENTS after the register reset");
    expect_read(SHIFTS_ADDRESS, 32'h00000408, "SHIFTS after the register reset");
    for (int i = 0; i < 256; i += 17) begin
      axil_read(TABLE_ADDRESS + 12'(4 * i), data);
    end
  endtask

  bit ready_stop = 1'b0;
  bit ready_run = 1'b0;

  // Drive evt_tready at random, with one long stall
  initial begin
    int phase;
    wait (ready_run);
    phase = 0;
    while (!ready_stop) begin
      core_cycles(1);
      phase++;
      if (phase == 560) note("backpressure: stream stopped");
      if (phase == 1460) note("backpressure: stream running again");
      if (phase < 560) evt_tready = logic'(random_between(0, 99) < 50);
      else if (phase < 1460) evt_tready = 1'b0;
      else evt_tready = logic'(random_between(0, 99) < 90);
    end
    evt_tready = 1'b1;
    side_done = 1'b1;
  end

  // Random evt_tready with the stream rules checked in every cycle
  task automatic test_backpressure();
    int length;
    int step;
    length = 256;
    step = 4096;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(1000);
    carried_column.delete();
    carried_lane.delete();
    for (int r = 0; r < 2; r++) begin
      plan_defects(length, 6, 70, 0);
      plan_push(step, 0);
    end

    // Stall the stream while one record closes every other column, so that the ring writer keeps up
    for (int r = 0; r < 4; r++) begin
      plan_start(length);
      for (int c = 0; c < length; c += 2) begin
        plan_put(c, ((c / 2) % 2 == 0) ? 7 : 6, random_between(3000, 4095));
      end
      plan_push(step, 0);
    end
    ready_stop = 1'b0;
    side_done = 1'b0;
    ready_run = 1'b1;
    axil_random_ready = 1'b1;
    start_polling(150);
    flush(length, step, 0, 3);
    stop_polling();
    ready_stop = 1'b1;
    wait (side_done);
    axil_random_ready = 1'b0;
    wait_drain();
    compare_events("backpressure");
    expect_losses("backpressure", 0, 0, 0, 0, 0, 0);
    saturate_event_losses();
  endtask

  // Lose closed records with the stream stopped until EVENT_LOST saturates
  task automatic saturate_event_losses();
    int losses [6];
    int prior [6];
    int revolutions;
    int quiet;
    int signal;
    int base;
    int counted [6];
    bit [95:0] peaks;
    revolutions = 69;
    quiet = 520;
    signal = 683;
    core_reset(8, "before the event saturation");
    write_settings(500, 0, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);
    read_losses(prior);
    evt_tready = 1'b0;
    for (int n = 3; n < 8; n += 2) peaks[12*n +: 12] = 12'd3000;

    // Give each revolution 1,026 records of lanes 3, 5 and 7 in an angle band below the one before. A zero tolerance
    // matches nothing, and no column reaches the previous band, so its records all close at the next strobe and
    // find the current ring full of new records. The quiet columns at the start leave time for that drain.
    for (int r = 0; r < revolutions; r++) begin
      base = 1000000 - 1210 * r;
      for (int c = 0; c < quiet + signal; c++) begin
        push_column(1'b1, (c >= quiet && c % 2 == 0) ? peaks : '0, 20'(base + c), c == 0);
      end
      wait_queue(100);
      counted = prior;
      check_rising("event saturation", prior, losses);
      if (trace || r % 8 == 0) begin
        note($sformatf("event saturation: revolution %0d, losses %0d %0d %0d %0d %0d %0d", r, losses[0], losses[1],
                       losses[2], losses[3], losses[4], losses[5]));
      end

      // Count a whole ring of lost closes and two new records over the ring in every revolution
      if (r >= 4 && counted[5] + 1024 < 16'hFFFF) begin
        check(losses[5] == counted[5] + 1024 && losses[3] == counted[3] + 2 && losses[0] == 0 && losses[4] == 0,
              $sformatf("event saturation: revolution %0d lost %0d closes and %0d new records", r,
                        losses[5] - counted[5], losses[3] - counted[3]));
      end
    end
    wait_columns();
    core_cycles(600);
    check_rising("event saturation", prior, losses);
    note($sformatf("event saturation: losses %0d %0d %0d %0d %0d %0d", losses[0], losses[1], losses[2], losses[3],
                   losses[4], losses[5]));
    check(received.size() == 0, "event saturation: an event left with evt_tready low");
    check(losses[5] == 16'hFFFF, "event saturation: EVENT_LOST does not hold at 0xFFFF");

    // Drop the waiting events with a core reset, which also clears the counters
    assert_core_reset();
    core_cycles(8);
    release_core_reset();
    restart_model();
    evt_tready = 1'b1;
    core_cycles(8);
    expect_losses("after the event saturation", 0, 0, 0, 0, 0, 0);
  endtask

  // A second strobe during the drain of the first
  task automatic test_dr9();
    int length;
    int step;
    length = 256;
    step = 4096;
    start_block();
    read_identity();
    fill_table();
    write_traffic_settings(1000, 4);

    // Fill a ring, end the next revolution early, then strobe again during the drain
    plan_two_per_column(length);
    plan_push(step, 0);
    push_empty(20, step, 0);
    plan_start(512);
    for (int c = 320; c < 500; c += 6) begin
      plan_put(c, random_between(0, 7), random_between(2000, 4095));
    end
    plan_push(2048, 0, 1'b1, 40);

    // Raise the threshold between the two strobes; the ignored one still copies it for the front end
    wait_strobes(3);
    axil_write(THRESHOLD_ADDRESS, 32'd3200);
    check(cycle - last_strobe_cycle < 36, "threshold write did not finish before the ignored strobe");
    start_polling(100);
    flush(length, step, 0);
    stop_polling();
    compare_events("strobe during a drain");
    expect_losses("strobe during a drain", 0, 0, 0, 0, 1, 0);
    carry_closed_records();
    carry_among_open_records();
  endtask

  // Read the loss counters and fail on any that fell, since they saturate instead of wrapping
  task automatic check_rising(string label, inout int prior [6], output int losses [6]);
    string names [6];
    names = '{"CANDIDATE_LOST", "WINDOW_LOST", "SEAM_LOST", "RING_LOST", "STROBE_IGNORED", "EVENT_LOST"};
    read_losses(losses);
    for (int i = 0; i < 6; i++) begin
      if (losses[i] < prior[i]) fail($sformatf("%s: %s fell from %0d to %0d", label, names[i], prior[i], losses[i]));
    end
    prior = losses;
  endtask

  // Carry closed records through several revolutions with the stream stopped
  task automatic carry_closed_records();
    int losses [6];
    int length;
    int step;
    int base;
    length = 1024;
    step = 1020;
    base = 1024;
    core_reset(8, "before the carried records");
    write_settings(500, 0, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);

    // Close one ring of records into the queue, the FIFO and the next ring, then run empty revolutions over the
    // same angles, one record per column at most
    evt_tready = 1'b0;
    plan_start(length);
    for (int c = 0; c < length; c++) begin
      plan_put(c, (c % 2 == 0) ? 7 : 4, random_between(3000, 4095));
    end
    plan_push(step, base);
    for (int r = 0; r < 5; r++) begin
      push_empty(length + 1, step, base);
      wait_queue(length - 100);
      read_losses(losses);
      note($sformatf("carried records: stream stopped, revolution %0d, STROBE_IGNORED %0d", r + 1, losses[4]));
    end
    wait_columns();
    read_losses(losses);
    check(losses[4] == 0, "carried records: strobes 1,025 columns apart ignored while the stream is stopped");
    evt_tready = 1'b1;
    flush(length, step, base, 3);
    compare_events("carried records");
    expect_losses("carried records", 0, 0, 0, 0, 0, 0);
  endtask

  // Carry closed records between open ones that later columns extend, so that the read-ahead of each ring holds
  // both kinds at once
  task automatic carry_among_open_records();
    int length;
    int step;
    int base;
    int first;
    length = 1024;
    step = 1020;
    base = 1024;
    first = 384;
    core_reset(8, "before the carried and open records");
    write_settings(500, 0, pack_coefficients(63, 0, 0, 0, 0), 6, 4);
    core_cycles(8);

    // Open a record in every column with the stream stopped
    evt_tready = 1'b0;
    plan_start(length);
    for (int c = 0; c < length; c++) begin
      plan_put(c, (c % 2 == 0) ? 7 : 4, random_between(3000, 4095));
    end
    plan_push(step, base);

    // Close the others while the first kept records move to lane 4 and the second ones open beside the carried
    // records of their columns. The close queue is full long before the first kept record.
    plan_start(length);
    for (int c = first; c < length; c += 8) begin
      plan_put(c, 4, random_between(3000, 4095));
      plan_put(c + 4, 7, random_between(3000, 4095));
    end
    plan_push(step, base);

    // Move the first kept records to lane 1 and the second ones to lane 4, while the carried records close again
    plan_start(length);
    for (int c = first; c < length; c += 8) begin
      plan_put(c, 1, random_between(3000, 4095));
      plan_put(c + 4, 4, random_between(3000, 4095));
    end
    plan_push(step, base);

    // Move the second kept records to lane 1 with the stream running again
    plan_start(length);
    for (int c = first + 4; c < length; c += 8) begin
      plan_put(c, 1, random_between(3000, 4095));
    end
    plan_push(step, base);
    wait_strobes(4);
    evt_tready = 1'b1;
    flush(length, step, base, 3);
    compare_events("carried and open records");
    expect_model_event("first kept record", 20'(base + first * step), 1, 3);
    expect_model_event("second kept record", 20'(base + (first + 4) * step), 1, 3);
    expect_losses("carried and open records", 0, 0, 0, 0, 0, 0);
  endtask

  // Directed filter and peak cases
  task automatic wait_strobes(int count);
    int unsigned start;
    start = last_strobe_cycle;
    for (int i = 0; i < count; i++) begin
      wait (last_strobe_cycle != start);
      start = last_strobe_cycle;
    end
    core_cycles(4);
  endtask

  task automatic test_frontend();
    int length;
    int step;
    length = 512;
    step = 2048;
    start_block();
    read_identity();
    fill_table();

    // Centre tap alone, no shift, threshold at 63 x 500
    write_settings(63 * 500, 0, pack_coefficients(63, 0, 0, 0, 0), 0, 6);
    core_cycles(8);
    plan_start(length);
    plan_put(20, 3, 4000);
    plan_put(21, 2, 4000);
    plan_put(60, 5, 1000);
    plan_put(60, 6, 1000);
    plan_put(60, 7, 1000);
    plan_put(100, 0, 2000);
    plan_put(140, 7, 2000);
    plan_put(200, 1, 3200);
    plan_put(201, 1, 3250);
    plan_put(240, 2, 700);
    plan_put(241, 3, 700);
    plan_put(300, 4, 500);
    plan_put(340, 0, 502);
    plan_put(380, 6, 500);
    plan_put(420, 0, 900);
    plan_put(420, 1, 900);
    plan_put(460, 7, 900);
    plan_put(460, 6, 901);
    plan_push(step, 0);
    wait_strobes(1);

    // Centre tap of one with a shift of one rounds half up
    write_settings(0, 0, pack_coefficients(1, 0, 0, 0, 0), 1, 6);
    plan_start(length);
    for (int c = 10; c < 500; c += 8) begin
      plan_put(c, (c / 8) % 8, random_between(1, 40));
    end
    plan_put(511, 4, 3000);
    plan_push(step, 1);
    wait_strobes(1);

    // Default taps with the largest shift, changed at the strobe
    write_settings(0, 0, pack_coefficients(63, 55, 30, 10, 2), 15, 6);
    plan_start(length);
    plan_put(0, 4, 4095);
    plan_put(1, 4, 4095);
    for (int c = 20; c < 500; c += 10) begin
      plan_put(c, (c / 10) % 8, 4095);
      plan_put(c + 1, (c / 10) % 8, random_between(2000, 4095));
    end
    plan_put(510, 2, 4000);
    plan_push(step, 2);
    wait_strobes(1);

    // Default taps and shift with blank columns inside a peak
    write_settings(1024, 0, pack_coefficients(63, 55, 30, 10, 2), 8, 6);
    plan_start(length);
    plan_put(0, 2, 3000);
    plan_put(1, 2, 3000);
    plan_put(100, 5, 4000);
    plan_blank[101] = 1'b1;
    plan_put(102, 5, 4000);
    plan_put(200, 1, 4000);
    plan_blank[201] = 1'b1;
    plan_blank[202] = 1'b1;
    plan_put(203, 1, 4000);
    plan_put(300, 6, 4095);
    plan_put(301, 6, 4095);
    plan_put(302, 6, 4095);
    plan_put(400, 3, 4095);
    plan_put(401, 4, 4095);
    plan_put(402, 3, 4095);
    plan_push(step, 3);
    wait_strobes(1);

    // Wide taps ignored beyond the filter length. The largest coefficients sit in c3 and c4, so a filter that used
    // them would raise extra peaks three and four columns from each sample.
    write_settings(2000, 0, pack_coefficients(40, 30, 20, 63, 50), 6, 6);
    plan_start(length);
    for (int c = 30; c < 500; c += 12) begin
      plan_put(c, (c / 12) % 8, random_between(1000, 4095));
    end
    plan_put(474, 7, 4095);
    plan_push(step, 5);
    wait_strobes(1);
    write_settings(1024, 0, pack_coefficients(63, 55, 30, 10, 2), 8, 6);
    flush(length, step, 0);
    compare_events("front end");
    expect_model_peak("diagonal tie, earlier column", 20 * step, 3, 65535, 1'b1);
    expect_model_peak("diagonal tie, later column", 21 * step, 2, -1, 1'b0);
    expect_model_peak("plateau across lanes, first lane", 60 * step, 5, 63000, 1'b1);
    expect_model_peak("plateau across lanes, second lane", 60 * step, 6, -1, 1'b0);
    expect_model_peak("plateau along the lane, later column", 201 * step, 1, -1, 1'b0);
    expect_model_peak("threshold, equal", 300 * step, 4, -1, 1'b0);
    // Lane 0's baseline falls from 31 after column 100 to 1 at column 340, so 63 x (502 - 1) = 31563
    expect_model_peak("threshold, one above", 340 * step, 0, 31563, 1'b1);
    expect_model_peak("blank column peak", 3 + 100 * step, 5, -1, 1'b1);
    expect_model_peak("wide taps, centre peak", 5 + 474 * step, 7, -1, 1'b1);
    expect_losses("front end", 0, 0, 0, 0, 0, 0);
  endtask


  // Run selection and watchdog

  // Run each test in its own process to keep the processes small
  string test_names [12] = '{"workload", "dr1", "dr2", "dr3", "dr4", "dr6", "resets", "dr8", "registers", "backpressure", "dr9", "frontend"};
  int test_index = -2;
  bit test_done = 1'b0;

  initial begin
    wait (test_index == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 1);
    test_dr1();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 2);
    test_dr2();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 3);
    test_dr3();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 4);
    test_dr4();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 5);
    test_dr6();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 6);
    test_resets();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 7);
    test_dr8();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 8);
    test_registers();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 9);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 10);
    test_dr9();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 11);
    test_frontend();
    test_done = 1'b1;
  end


  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    reset_registers();
    foreach (table_known[i]) table_known[i] = 1'b0;
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    test_index = -1;
    foreach (test_names[i]) begin
      if (test_names[i] == test_name) test_index = i;
    end
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      wait (test_done);
    end
    note($sformatf("%0d core cycles, %0d events", cycle, events_total));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", cycle));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
