// Register file and AXI4-Lite slave

module sed_registers
  import sed_pkg::*;
#(
  parameter int TAPS = 7
) (
  input  logic        clk_axil,
  input  logic        reset_n,
  input  logic        reset_port_n,
  input  logic        core_in_reset,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // settings to the core
  output settings_t   settings,

  // size-table access in the core
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic        table_done,
  input  logic [15:0] table_read_data,

  // loss counters from the core
  input  logic [15:0] candidate_lost,
  input  logic [15:0] window_lost,
  input  logic [15:0] seam_lost,
  input  logic [15:0] ring_lost,
  input  logic [15:0] strobe_ignored,
  input  logic [15:0] event_lost,

  input  logic        scan_en
);

  // register word addresses
  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] CONFIG_WORD         = 10'h001;
  localparam logic [9:0] THRESHOLD_WORD      = 10'h004;
  localparam logic [9:0] TOLERANCE_WORD      = 10'h005;
  localparam logic [9:0] COEFFICIENTS_WORD   = 10'h006;
  localparam logic [9:0] SHIFTS_WORD         = 10'h007;
  localparam logic [9:0] STATUS_WORD         = 10'h008;
  localparam logic [9:0] CANDIDATE_LOST_WORD = 10'h00C;
  localparam logic [9:0] WINDOW_LOST_WORD    = 10'h00D;
  localparam logic [9:0] SEAM_LOST_WORD      = 10'h00E;
  localparam logic [9:0] RING_LOST_WORD      = 10'h00F;
  localparam logic [9:0] STROBE_IGNORED_WORD = 10'h010;
  localparam logic [9:0] EVENT_LOST_WORD     = 10'h011;

  // identity and reset values
  localparam logic [31:0] BLOCK_ID            = 32'h5345_4401;
  localparam logic [15:0] THRESHOLD_RESET     = 16'h0400;
  localparam logic [15:0] TOLERANCE_RESET     = 16'h0040;
  localparam logic [29:0] COEFFICIENTS_RESET  = 30'h0229_EDFF;
  localparam logic [3:0]  FILTER_SHIFT_RESET  = 4'd8;
  localparam logic [3:0]  SIZE_SHIFT_RESET    = 4'd4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        write_response;
  logic        read_response;
  logic        write_to_table;
  logic        read_to_table;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_is_table;
  logic        read_is_table;
  logic        table_free;
  logic        write_start;
  logic        read_start;
  logic        write_fire;
  logic        read_fire;
  logic        table_finish;
  logic        write_waiting;
  logic        read_waiting;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];
  assign write_is_table = s_axil_awaddr[11:10] == 2'b01;
  assign read_is_table = s_axil_araddr[11:10] == 2'b01;

  // The table channel is free only once the core has lowered its done after
  // the last access, and no accepted access is on its way to it.
  assign table_free = !table_request && !table_done
                   && !(write_accept && write_to_table)
                   && !(read_accept && read_to_table);

  assign write_waiting = table_request && table_write;
  assign read_waiting = table_request && !table_write;

  // Decide the next write and read. Neither starts while the synchronous copy of the reset is
  // asserted, so the ready outputs stay low until the logic behind them has left reset.
  assign write_start = reset_n && s_axil_awvalid && s_axil_wvalid && !write_accept && !write_waiting
                    && (!write_response || s_axil_bready)
                    && (!write_is_table || (table_free && !core_in_reset));

  // a table write starting in the same cycle goes first
  assign read_start = reset_n && s_axil_arvalid && !read_accept && !read_waiting
                   && (!read_response || s_axil_rready)
                   && (!read_is_table || (table_free && !core_in_reset && !(write_start && write_is_table)));

  assign write_fire = write_accept && s_axil_awvalid && s_axil_wvalid;
  assign read_fire = read_accept && s_axil_arvalid;
  assign table_finish = table_request && table_done;

  // raise the ready outputs for one cycle
  always_ff @(posedge clk_axil or negedge reset_port_n) begin
    if (!reset_port_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= write_start;
      read_ready <= read_start;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;

  // The port handshake flip-flops drop at once on a register reset, so they drive the ports alone.
  // Every internal enable comes from these copies, which the synchronous reset clears on an edge.
  always_ff @(posedge clk_axil or negedge reset_n) begin
    if (!reset_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      write_to_table <= 1'b0;
      read_to_table <= 1'b0;
    end else begin
      write_accept <= write_start;
      read_accept <= read_start;
      write_to_table <= write_start && write_is_table;
      read_to_table <= read_start && read_is_table;
    end
  end

  // classify the accepted write
  logic write_table_good;
  logic write_mapped;

  assign write_table_good = write_is_table && s_axil_wstrb[1:0] == 2'b11;

  always_comb begin
    case (write_word)
      ID_WORD,
      CONFIG_WORD,
      THRESHOLD_WORD,
      TOLERANCE_WORD,
      COEFFICIENTS_WORD,
      SHIFTS_WORD,
      STATUS_WORD,
      CANDIDATE_LOST_WORD,
      WINDOW_LOST_WORD,
      SEAM_LOST_WORD,
      RING_LOST_WORD,
      STROBE_IGNORED_WORD,
      EVENT_LOST_WORD: write_mapped = 1'b1;
      default:         write_mapped = 1'b0;
    endcase
  end

  // answer writes
  logic write_answer;

  assign write_answer = (write_fire && !write_table_good) || (table_finish && table_write);

  always_ff @(posedge clk_axil or negedge reset_port_n) begin
    if (!reset_port_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_answer) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil or negedge reset_n) begin
    if (!reset_n) begin
      write_response <= 1'b0;
    end else if (write_answer) begin
      write_response <= 1'b1;
    end else if (s_axil_bready) begin
      write_response <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bresp <= OKAY;
    end else if (write_fire && !write_table_good) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end else if (table_finish && table_write) begin
      s_axil_bresp <= OKAY;
    end
  end

  // write the settings byte by byte
  logic [15:0] threshold;
  logic [15:0] tolerance;
  logic [29:0] coefficients;
  logic [3:0]  filter_shift;
  logic [3:0]  size_shift;
  logic [1:0]  threshold_load;
  logic [1:0]  tolerance_load;
  logic [3:0]  coefficients_load;
  logic [1:0]  shifts_load;
  logic [1:0]  threshold_clk;
  logic [1:0]  tolerance_clk;
  logic [3:0]  coefficients_clk;
  logic [1:0]  shifts_clk;

  assign threshold_load = {2{write_fire && write_word == THRESHOLD_WORD}} & s_axil_wstrb[1:0];
  assign tolerance_load = {2{write_fire && write_word == TOLERANCE_WORD}} & s_axil_wstrb[1:0];
  assign coefficients_load = {4{write_fire && write_word == COEFFICIENTS_WORD}} & s_axil_wstrb;
  assign shifts_load = {2{write_fire && write_word == SHIFTS_WORD}} & s_axil_wstrb[1:0];

  for (genvar b = 0; b < 2; b++) begin : g_halfword
    logic [7:0] threshold_byte;
    logic [7:0] tolerance_byte;

    sed_clock_gate u_threshold_gate (
      .clk         (clk_axil),
      .enable      (threshold_load[b]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk[b])
    );

    sed_clock_gate u_tolerance_gate (
      .clk         (clk_axil),
      .enable      (tolerance_load[b]),
      .test_enable (scan_en),
      .gated_clk   (tolerance_clk[b])
    );

    sed_clock_gate u_shifts_gate (
      .clk         (clk_axil),
      .enable      (shifts_load[b]),
      .test_enable (scan_en),
      .gated_clk   (shifts_clk[b])
    );

    always_ff @(posedge threshold_clk[b] or negedge reset_n) begin
      if (!reset_n) begin
        threshold_byte <= THRESHOLD_RESET[8*b +: 8];
      end else begin
        threshold_byte <= s_axil_wdata[8*b +: 8];
      end
    end

    always_ff @(posedge tolerance_clk[b] or negedge reset_n) begin
      if (!reset_n) begin
        tolerance_byte <= TOLERANCE_RESET[8*b +: 8];
      end else begin
        tolerance_byte <= s_axil_wdata[8*b +: 8];
      end
    end

    assign threshold[8*b +: 8] = threshold_byte;
    assign tolerance[8*b +: 8] = tolerance_byte;
  end

  for (genvar b = 0; b < 4; b++) begin : g_coefficient_byte
    localparam int WIDTH = (b == 3) ? 6 : 8;

    logic [WIDTH-1:0] coefficient_byte;

    sed_clock_gate u_coefficients_gate (
      .clk         (clk_axil),
      .enable      (coefficients_load[b]),
      .test_enable (scan_en),
      .gated_clk   (coefficients_clk[b])
    );

    always_ff @(posedge coefficients_clk[b] or negedge reset_n) begin
      if (!reset_n) begin
        coefficient_byte <= COEFFICIENTS_RESET[8*b +: WIDTH];
      end else begin
        coefficient_byte <= s_axil_wdata[8*b +: WIDTH];
      end
    end

    assign coefficients[8*b +: WIDTH] = coefficient_byte;
  end

  always_ff @(posedge shifts_clk[0] or negedge reset_n) begin
    if (!reset_n) begin
      filter_shift <= FILTER_SHIFT_RESET;
    end else begin
      filter_shift <= s_axil_wdata[3:0];
    end
  end

  always_ff @(posedge shifts_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      size_shift <= SIZE_SHIFT_RESET;
    end else begin
      size_shift <= s_axil_wdata[11:8];
    end
  end

  assign settings.coefficients = coefficients;
  assign settings.filter_shift = filter_shift;
  assign settings.threshold = threshold;
  assign settings.tolerance = {4'd0, tolerance};
  assign settings.size_shift = size_shift;

  // pass accepted table accesses to the core
  logic table_start;
  logic table_clk;

  assign table_start = (write_fire && write_table_good) || (read_fire && read_is_table);

  sed_clock_gate u_table_gate (
    .clk         (clk_axil),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
    end else if (write_fire && write_table_good) begin
      table_write <= 1'b1;
      table_address <= s_axil_awaddr[9:2];
      table_write_data <= s_axil_wdata[15:0];
    end else begin
      table_write <= 1'b0;
      table_address <= s_axil_araddr[9:2];
    end
  end

  always_ff @(posedge clk_axil or negedge reset_n) begin
    if (!reset_n) begin
      table_request <= 1'b0;
    end else if (table_start) begin
      table_request <= 1'b1;
    end else if (table_finish) begin
      table_request <= 1'b0;
    end
  end

  // select the register read
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      ID_WORD:             read_value = BLOCK_ID;
      CONFIG_WORD:         read_value = 32'(TAPS);
      THRESHOLD_WORD:      read_value = {16'd0, threshold};
      TOLERANCE_WORD:      read_value = {16'd0, tolerance};
      COEFFICIENTS_WORD:   read_value = {2'd0, coefficients};
      SHIFTS_WORD:         read_value = {20'd0, size_shift, 4'd0, filter_shift};
      STATUS_WORD:         read_value = {31'd0, core_in_reset};
      CANDIDATE_LOST_WORD: read_value = {16'd0, candidate_lost};
      WINDOW_LOST_WORD:    read_value = {16'd0, window_lost};
      SEAM_LOST_WORD:      read_value = {16'd0, seam_lost};
      RING_LOST_WORD:      read_value = {16'd0, ring_lost};
      STROBE_IGNORED_WORD: read_value = {16'd0, strobe_ignored};
      EVENT_LOST_WORD:     read_value = {16'd0, event_lost};
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // answer reads
  logic read_answer;
  logic read_clk;

  assign read_answer = (read_fire && !read_is_table) || (table_finish && !table_write);

  always_ff @(posedge clk_axil or negedge reset_port_n) begin
    if (!reset_port_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_answer) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil or negedge reset_n) begin
    if (!reset_n) begin
      read_response <= 1'b0;
    end else if (read_answer) begin
      read_response <= 1'b1;
    end else if (s_axil_rready) begin
      read_response <= 1'b0;
    end
  end

  sed_clock_gate u_read_gate (
    .clk         (clk_axil),
    .enable      (read_answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (table_finish && !table_write) begin
      s_axil_rdata <= {16'd0, table_read_data};
      s_axil_rresp <= OKAY;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
