// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  // chains traced from the netlist, and a tap on every scan flop
  `include "scan_shift_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int FLUSH = 2 * LONGEST + 16;
  localparam int WALK = LONGEST + CHAIN_COUNT + 16;
  localparam int RANDOM = 2 * LONGEST + 256;
  localparam int CYCLES = FLUSH + WALK + RANDOM;
  localparam int SNAPSHOTS = 16;
  localparam int SNAPSHOT_START = FLUSH + WALK + LONGEST + 8;
  localparam int SNAPSHOT_STEP = 8;
  localparam int REPORT_LIMIT = 20;

  logic                   clk_core;
  logic                   rst_core_n;
  logic                   rst_axil_n;
  logic                   scan_en;
  logic                   scan_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  wire                    axil_aclk;
  wire                    evt_tvalid;
  wire  [63:0]            evt_tdata;
  wire                    s_axil_awready;
  wire                    s_axil_wready;
  wire                    s_axil_bvalid;
  wire  [1:0]             s_axil_bresp;
  wire                    s_axil_arready;
  wire                    s_axil_rvalid;
  wire  [31:0]            s_axil_rdata;
  wire  [1:0]             s_axil_rresp;

  ilion_sed dut (
    .clk_core       (clk_core),
    .axil_aclk      (axil_aclk),
    .rst_core_n     (rst_core_n),
    .rst_axil_n     (rst_axil_n),
    .smp_valid      (1'b0),
    .smp_data       (96'd0),
    .smp_angle      (20'd0),
    .smp_revolution (1'b0),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (1'b0),
    .evt_tdata      (evt_tdata),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit pattern [CHAIN_COUNT][CYCLES];
  bit observed [CHAIN_COUNT][CYCLES + 1];
  logic [31:0] flop_map [FLOP_COUNT];
  int wrong_snapshots [FLOP_COUNT];
  int failures;

  // chain, inversion and position of a flop
  function automatic int flop_chain(int index);
    return int'(flop_map[index][23:20]);
  endfunction

  function automatic bit flop_inverted(int index);
    return flop_map[index][16];
  endfunction

  function automatic int flop_position(int index);
    return int'(flop_map[index][15:0]);
  endfunction

  // true when scan_out of a chain repeats a scan input after a given number of shifts
  function automatic bit follows(int chain, int source, int shifts, bit inverted, int first);
    for (int cycle = first; cycle <= CYCLES; cycle++) begin
      if (cycle - shifts >= 0 && cycle - shifts < CYCLES && observed[chain][cycle] != (pattern[source][cycle - shifts] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // fill the patterns: a flush, a one walking through each chain, then pseudo-random bits
  task automatic make_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < FLUSH) begin
          pattern[chain][cycle] = 1'b0;
        end else if (cycle < FLUSH + WALK) begin
          pattern[chain][cycle] = (cycle == FLUSH + chain);
        end else begin
          pattern[chain][cycle] = state[16];
        end
      end
    end
  endtask

  // compare every scan flop with the bit that should have reached it
  task automatic take_snapshot(int cycle);
    int chain;
    bit expected;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      chain = flop_chain(index);
      expected = pattern[chain][cycle - flop_position(index)] ^ flop_inverted(index);
      if (flop_state[index] !== expected) begin
        wrong_snapshots[index]++;
      end
    end
  endtask

  // judge each chain at its scan output
  task automatic check_outputs();
    int mismatches;
    int first_mismatch;
    int arrival;
    bit found;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = CHAIN_LENGTH[chain]; cycle <= CYCLES; cycle++) begin
        if (observed[chain][cycle] != (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ OUTPUT_INVERTED[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      // find where the walking one comes out
      arrival = -1;
      for (int cycle = FLUSH + chain; cycle < FLUSH + WALK && arrival < 0; cycle++) begin
        if (observed[chain][cycle] != OUTPUT_INVERTED[chain]) begin
          arrival = cycle - FLUSH - chain;
        end
      end

      if (mismatches == 0) begin
        $display("scan shift: chain %0d passed, the one came out after %0d shifts and %0d bits matched scan_in[%0d] after %0d shifts",
                 chain, arrival, CYCLES + 1 - CHAIN_LENGTH[chain], chain, CHAIN_LENGTH[chain]);
        continue;
      end
      failures++;
      $display("scan shift: chain %0d FAILED, %0d of %0d bits differ from scan_in[%0d] after %0d shifts, first at cycle %0d",
               chain, mismatches, CYCLES + 1 - CHAIN_LENGTH[chain], chain, CHAIN_LENGTH[chain], first_mismatch);
      if (arrival >= 0) begin
        $display("scan shift: chain %0d, the first one at scan_out came %0d shifts after the walking one entered", chain, arrival);
      end else begin
        $display("scan shift: chain %0d, no one came out in the %0d shifts after the walking one entered", chain, WALK);
      end

      // name the input and delay that scan_out follows instead
      found = 0;
      for (int source = 0; source < CHAIN_COUNT && !found; source++) begin
        for (int shifts = 0; shifts <= LONGEST + WALK && !found; shifts++) begin
          for (int inverted = 0; inverted < 2 && !found; inverted++) begin
            if (follows(chain, source, shifts, bit'(inverted), FLUSH + WALK + shifts)) begin
              found = 1;
              if (inverted != 0) begin
                $display("scan shift: chain %0d, scan_out[%0d] repeats scan_in[%0d] inverted, after %0d shifts",
                         chain, chain, source, shifts);
              end else begin
                $display("scan shift: chain %0d, scan_out[%0d] repeats scan_in[%0d] after %0d shifts",
                         chain, chain, source, shifts);
              end
            end
          end
        end
      end
      if (!found) begin
        $display("scan shift: chain %0d, scan_out[%0d] repeats no scan input", chain, chain);
      end
    end
  endtask

  // list the flops that held a wrong bit
  task automatic check_snapshots();
    int wrong;
    wrong = 0;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      if (wrong_snapshots[index] > 0) begin
        if (wrong < REPORT_LIMIT) begin
          $display("scan shift: flop %0d, position %0d of chain %0d, was wrong in %0d of %0d snapshots",
                   index, flop_position(index), flop_chain(index), wrong_snapshots[index], SNAPSHOTS);
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      failures++;
      $display("scan shift: %0d of %0d flops held a bit that does not match their traced position", wrong, FLOP_COUNT);
    end else begin
      $display("scan shift: all %0d flops held the bit of their traced position in %0d snapshots", FLOP_COUNT, SNAPSHOTS);
    end
  endtask

  // shift mode with both resets held inactive
  initial begin
    $readmemh("scan_shift_map.memh", flop_map);
    make_patterns();
    clk_core = 1'b0;
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d shifts", CHAIN_COUNT, FLOP_COUNT, LONGEST, CYCLES);

    // sample before each rising edge, then set the next scan inputs
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle >= SNAPSHOT_START && (cycle - SNAPSHOT_START) % SNAPSHOT_STEP == 0
          && (cycle - SNAPSHOT_START) / SNAPSHOT_STEP < SNAPSHOTS) begin
        take_snapshot(cycle);
      end
      if (cycle < CYCLES) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: %0d of %0d shifts", cycle, CYCLES);
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end

    check_outputs();
    check_snapshots();
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
