// Record update of one matched entry

module sed_ring_update
  import sed_pkg::*;
(
  input  record_t     record_in,
  input  logic        matched,
  input  logic [15:0] group_peak,
  input  logic [17:0] group_sum,
  input  logic [2:0]  group_lane,
  output record_t     record_out
);

  logic [SUM_W:0] sum;

  assign sum = {1'b0, record_in.sum} + {3'd0, group_sum};

  always_comb begin
    record_out = record_in;
    record_out.lane = group_lane;
    if (group_peak > record_in.peak) begin
      record_out.peak = group_peak;
    end
    record_out.sum = sum[SUM_W] ? {SUM_W{1'b1}} : sum[SUM_W-1:0];
    if (!matched && record_in.count != 4'hF) begin
      record_out.count = record_in.count + 4'd1;
    end
  end

endmodule
