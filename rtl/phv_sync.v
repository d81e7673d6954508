// Two-flop synchronizer for a single-bit level

module phv_sync (
  input  clk,
  input  data_in,
  output data_out
);

reg first;
reg second;

always @(posedge clk) begin
  first <= data_in;
  second <= first;
end

assign data_out = second;

endmodule
