// Reset synchronizer

module sed_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_sync_n,
  output logic reset_async_n
);

  logic [1:0] release_stages;
  logic [2:0] assert_stages;

  // Assert the asynchronous copy at once and release it after two edges. The synchronous chain is
  // one stage longer, so the asynchronous copy never leaves reset after the synchronous one; the port
  // flip-flops hold their reset value while the synchronous copy is asserted.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // assert and release the synchronous copy on edges only
  always_ff @(posedge clk) begin
    assert_stages <= {assert_stages[1:0], reset_in_n};
  end

  // bypass both copies in scan mode
  assign reset_async_n = scan_mode ? reset_in_n : release_stages[1];
  assign reset_sync_n = scan_mode ? reset_in_n : assert_stages[2];

endmodule
