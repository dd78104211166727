// ILION-SED scattering event detector

module ilion_sed
  import sed_pkg::*;
#(
  parameter int TAPS = 5
) (
  // clocks and resets
  input  logic        clk_core,
  output logic        axil_aclk,
  input  logic        rst_core_n,
  input  logic        rst_axil_n,

  // samples
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic [19:0] smp_angle,
  input  logic        smp_revolution,

  // event stream
  output logic        evt_tvalid,
  input  logic        evt_tready,
  output logic [63:0] evt_tdata,

  // register interface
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

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic clk_axil;
  logic reset_core_n;
  logic reset_core_port_n;
  logic reset_axil_n;
  logic reset_axil_port_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  sed_reset_sync u_reset_core (
    .clk           (clk_core),
    .reset_in_n    (rst_core_n),
    .scan_mode     (scan_mode),
    .reset_sync_n  (reset_core_n),
    .reset_async_n (reset_core_port_n)
  );

  sed_reset_sync u_reset_axil (
    .clk           (clk_axil),
    .reset_in_n    (rst_axil_n),
    .scan_mode     (scan_mode),
    .reset_sync_n  (reset_axil_n),
    .reset_async_n (reset_axil_port_n)
  );

  // register clock
  sed_clock_divider u_clock_divider (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .clk_axil  (clk_axil)
  );

  assign axil_aclk = clk_axil;

  // settings and status between the two domains
  settings_t                register_settings;
  logic                     core_in_reset;
  logic                     table_request;
  logic                     table_write;
  logic [7:0]               table_address;
  logic [15:0]              table_write_data;
  logic                     table_done;
  logic [15:0]              table_read_data;
  logic [15:0]              candidate_lost;
  logic [15:0]              window_lost;
  logic [15:0]              seam_lost;
  logic [15:0]              ring_lost;
  logic [15:0]              strobe_ignored;
  logic [15:0]              event_lost;

  assign core_in_reset = ~reset_core_n;

  sed_registers #(
    .TAPS (TAPS)
  ) u_registers (
    .clk_axil         (clk_axil),
    .reset_n          (reset_axil_n),
    .reset_port_n     (reset_axil_port_n),
    .core_in_reset    (core_in_reset),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .settings         (register_settings),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .candidate_lost   (candidate_lost),
    .window_lost      (window_lost),
    .seam_lost        (seam_lost),
    .ring_lost        (ring_lost),
    .strobe_ignored   (strobe_ignored),
    .event_lost       (event_lost),
    .scan_en          (scan_en)
  );

  // capture
  logic [95:0]  corrected_data;
  logic [19:0]  corrected_angle;
  logic         corrected_strobe;
  settings_t    column_settings;

  sed_capture u_capture (
    .clk               (clk_core),
    .reset_n           (reset_core_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_angle         (smp_angle),
    .smp_revolution    (smp_revolution),
    .register_settings (register_settings),
    .corrected_data    (corrected_data),
    .corrected_angle   (corrected_angle),
    .corrected_strobe  (corrected_strobe),
    .column_settings   (column_settings)
  );

  // matched filter
  logic [127:0] filtered_data;
  logic [19:0]  filtered_angle;
  logic         filtered_strobe;

  sed_matched_filter #(
    .TAPS (TAPS)
  ) u_matched_filter (
    .clk             (clk_core),
    .reset_n         (reset_core_n),
    .scan_en         (scan_en),
    .sample_data     (corrected_data),
    .sample_angle    (corrected_angle),
    .sample_strobe   (corrected_strobe),
    .column_settings (column_settings),
    .filtered_data   (filtered_data),
    .filtered_angle  (filtered_angle),
    .filtered_strobe (filtered_strobe)
  );

  // peak finder
  logic [7:0]   peak_mask;
  logic [127:0] peak_data;
  logic [19:0]  peak_angle;
  logic         peak_strobe;

  sed_peak_finder u_peak_finder (
    .clk             (clk_core),
    .reset_n         (reset_core_n),
    .scan_en         (scan_en),
    .filtered_data   (filtered_data),
    .filtered_angle  (filtered_angle),
    .filtered_strobe (filtered_strobe),
    .column_settings (column_settings),
    .peak_mask       (peak_mask),
    .peak_data       (peak_data),
    .peak_angle      (peak_angle),
    .peak_strobe     (peak_strobe)
  );

  // compaction
  logic [3:0]   candidate_valid;
  logic [11:0]  candidate_lane;
  logic [63:0]  candidate_amplitude;
  logic [19:0]  candidate_angle;
  logic         candidate_strobe;

  sed_compaction u_compaction (
    .clk                 (clk_core),
    .reset_n             (reset_core_n),
    .peak_mask           (peak_mask),
    .peak_data           (peak_data),
    .peak_angle          (peak_angle),
    .peak_strobe         (peak_strobe),
    .candidate_valid     (candidate_valid),
    .candidate_lane      (candidate_lane),
    .candidate_amplitude (candidate_amplitude),
    .candidate_angle     (candidate_angle),
    .candidate_strobe    (candidate_strobe)
  );

  // ring merge
  logic [1:0]   close_valid;
  record_t      close_record [2];
  logic         close_ready;
  logic [1:0]   close_dropped;

  sed_ring_merge u_ring_merge (
    .clk                 (clk_core),
    .reset_n             (reset_core_n),
    .scan_en             (scan_en),
    .candidate_valid     (candidate_valid),
    .candidate_lane      (candidate_lane),
    .candidate_amplitude (candidate_amplitude),
    .candidate_angle     (candidate_angle),
    .candidate_strobe    (candidate_strobe),
    .column_settings     (column_settings),
    .close_valid         (close_valid),
    .close_record_0      (close_record[0]),
    .close_record_1      (close_record[1]),
    .close_ready         (close_ready),
    .close_dropped       (close_dropped),
    .candidate_lost      (candidate_lost),
    .window_lost         (window_lost),
    .seam_lost           (seam_lost),
    .ring_lost           (ring_lost),
    .strobe_ignored      (strobe_ignored)
  );

  // event path
  sed_event_path u_event_path (
    .clk              (clk_core),
    .reset_n          (reset_core_n),
    .reset_port_n     (reset_core_port_n),
    .scan_en          (scan_en),
    .candidate_strobe (candidate_strobe),
    .column_settings  (column_settings),
    .close_valid      (close_valid),
    .close_record_0   (close_record[0]),
    .close_record_1   (close_record[1]),
    .close_ready      (close_ready),
    .close_dropped    (close_dropped),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .event_lost       (event_lost),
    .evt_tvalid       (evt_tvalid),
    .evt_tready       (evt_tready),
    .evt_tdata        (evt_tdata)
  );

endmodule
