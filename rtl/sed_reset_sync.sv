// Reset synchronizer

module sed_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_sync_n,
  output logic reset_async_n
);

  logic       release_stage;
  logic [1:0] assert_stages;

  // Release the asynchronous copy from the first stage of the synchronous one, so that both copies
  // leave reset at the same edge and a port never runs a cycle ahead of the logic behind it.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= assert_stages[0];
    end
  end

  // assert and release the synchronous copy on edges only
  always_ff @(posedge clk) begin
    assert_stages <= {assert_stages[0], reset_in_n};
  end

  // bypass both copies in scan mode
  assign reset_async_n = scan_mode ? reset_in_n : release_stage;
  assign reset_sync_n = scan_mode ? reset_in_n : assert_stages[1];

endmodule
