// Four-state check after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;

  // inputs, all known from the start
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axil_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic [19:0] smp_angle = '0;
  logic        smp_revolution = 1'b0;
  logic        evt_tready = 1'b0;
  logic        s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bready = 1'b0;
  logic        s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // outputs
  logic        axil_aclk;
  logic        evt_tvalid;
  logic [63:0] evt_tdata;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [7:0]  scan_out;

  ilion_sed dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  int passed = 0;
  int failed = 0;

  // check one control output
  task automatic check(input string name, input logic [7:0] value, input int cycle);
    if ($isunknown(value)) begin
      failed++;
      if (failed <= 20) begin
        $display("  FAIL cycle %0d at %0.3f ns: %s is %0b", cycle, $realtime, name, value);
      end
    end else begin
      passed++;
    end
  endtask

  task automatic check_outputs(input int cycle);
    check("axil_aclk", {7'd0, axil_aclk}, cycle);
    check("evt_tvalid", {7'd0, evt_tvalid}, cycle);
    check("s_axil_awready", {7'd0, s_axil_awready}, cycle);
    check("s_axil_wready", {7'd0, s_axil_wready}, cycle);
    check("s_axil_bvalid", {7'd0, s_axil_bvalid}, cycle);
    check("s_axil_arready", {7'd0, s_axil_arready}, cycle);
    check("s_axil_rvalid", {7'd0, s_axil_rvalid}, cycle);
    check("scan_out", scan_out, cycle);
  endtask

  initial begin
    $display("four-state check: both resets for %0d core cycles, then %0d cycles checked", RESET_CYCLES, CHECK_CYCLES);

    // assert both resets together
    #1;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    $display("resets asserted at %0.3f ns", $realtime);
    #(RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // sample in the high and the low phase of every cycle
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      #(CORE_PERIOD / 4.0);
      check_outputs(cycle);
      #(CORE_PERIOD / 2.0);
      check_outputs(cycle);
      if (cycle % 10 == 0) begin
        $display("cycle %0d: %0d passed, %0d failed so far", cycle, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
