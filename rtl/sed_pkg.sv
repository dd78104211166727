// ILION-SED shared types

package sed_pkg;

  // data widths
  localparam int LANES = 8;
  localparam int SAMPLE_W = 12;
  localparam int AMPLITUDE_W = 16;
  localparam int ANGLE_W = 20;
  localparam int SUM_W = 20;
  localparam int COUNT_W = 4;
  localparam int SLOTS = 4;

  // track ring and window sizes
  localparam int RING_RECORDS = 1024;
  localparam int BANK_WORDS = 512;
  localparam int WINDOW_ENTRIES = 8;
  localparam int SEAM_ENTRIES = 4;

  // one record word in a track ring, also the close word
  typedef struct packed {
    logic                   closed;
    logic [COUNT_W-1:0]     count;
    logic [SUM_W-1:0]       sum;
    logic [AMPLITUDE_W-1:0] peak;
    logic [2:0]             lane;
    logic [ANGLE_W-1:0]     angle;
  } record_t;

  // settings copied into the core at each revolution strobe
  typedef struct packed {
    logic [29:0]            coefficients;
    logic [3:0]             filter_shift;
    logic [AMPLITUDE_W-1:0] threshold;
    logic [ANGLE_W-1:0]     tolerance;
    logic [3:0]             size_shift;
  } settings_t;

endpackage
