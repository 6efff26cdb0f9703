// Two-flop synchronizer for one level signal entering the clk domain.
module ipf_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire reset,
  input  wire data_in,
  output wire data_out
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    if (reset) begin
      stage_first <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
