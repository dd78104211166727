// Register clock divider

module sed_clock_divider (
  input  logic clk_core,
  input  logic scan_mode,
  output logic clk_axil
);

  logic open;

  // Toggle without a reset, so that the register clock divides through every reset. The if lets an
  // unknown start settle to a phase in simulation, and either phase serves.
  always_ff @(posedge clk_core) begin
    if (open) begin
      open <= 1'b0;
    end else begin
      open <= 1'b1;
    end
  end

  sed_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (open),
    .test_enable (scan_mode),
    .gated_clk   (clk_axil)
  );

endmodule
