// Sample capture and baseline

module sed_capture
  import sed_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic [19:0] smp_angle,
  input  logic        smp_revolution,
  input  settings_t   register_settings,
  output logic [95:0] corrected_data,
  output logic [19:0] corrected_angle,
  output logic        corrected_strobe,
  output settings_t   column_settings
);

  // register file reset values in field order
  localparam settings_t SETTINGS_RESET = {30'h0229EDFF, 4'd8, 16'h0400, 20'h00040, 4'd4};

  logic        port_valid;
  logic [95:0] port_data;
  logic [19:0] port_angle;
  logic        port_revolution;
  logic        port_strobe;
  logic        valid_clk;
  logic        settings_clk;

  // register the sample ports
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_angle <= '0;
      port_revolution <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_data <= smp_data;
      port_angle <= smp_angle;
      port_revolution <= smp_revolution;
    end
  end

  assign port_strobe = port_valid & port_revolution;

  // clock the accumulators and the angle on valid columns only
  sed_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // baseline and correction per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SAMPLE_W-1:0] sample;
    logic [SAMPLE_W-1:0] baseline;
    logic [17:0]         accumulator;

    assign sample = port_data[SAMPLE_W*lane +: SAMPLE_W];
    assign baseline = accumulator[17:6];

    // update the running sum of 64 baselines
    always_ff @(posedge valid_clk or negedge reset_n) begin
      if (!reset_n) begin
        accumulator <= '0;
      end else begin
        accumulator <= accumulator + 18'(sample) - 18'(baseline);
      end
    end

    // subtract the baseline, blank columns give zero
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        corrected_data[SAMPLE_W*lane +: SAMPLE_W] <= '0;
      end else if (port_valid && sample > baseline) begin
        corrected_data[SAMPLE_W*lane +: SAMPLE_W] <= sample - baseline;
      end else begin
        corrected_data[SAMPLE_W*lane +: SAMPLE_W] <= '0;
      end
    end
  end

  // keep the angle of the last valid column
  always_ff @(posedge valid_clk or negedge reset_n) begin
    if (!reset_n) begin
      corrected_angle <= '0;
    end else begin
      corrected_angle <= port_angle;
    end
  end

  // pass the strobe of valid columns only
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      corrected_strobe <= 1'b0;
    end else begin
      corrected_strobe <= port_strobe;
    end
  end

  // copy the settings at each strobe column
  sed_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (port_strobe),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      column_settings <= SETTINGS_RESET;
    end else begin
      column_settings <= register_settings;
    end
  end

endmodule
