// Saturating loss counter

module sed_ring_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  step,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {14'd0, step};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
