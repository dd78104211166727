// Register clock divider

module sed_clock_divider (
  input  logic clk_core,
  input  logic reset_n,
  input  logic scan_mode,
  output logic clk_axil
);

  logic open;

  // hold the gate open in reset so that the register domain still sees edges
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b1;
    end else begin
      open <= ~open;
    end
  end

  sed_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (open),
    .test_enable (scan_mode),
    .gated_clk   (clk_axil)
  );

endmodule
