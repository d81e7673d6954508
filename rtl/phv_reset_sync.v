// Reset synchronizer: asserts at once, releases on the second clock edge

module phv_reset_sync (
  input  clk,
  input  reset_in_n,
  output reset_out_n
);

reg first;
reg second;

always @(posedge clk or negedge reset_in_n) begin
  if (!reset_in_n) begin
    first <= 1'b0;
    second <= 1'b0;
  end else begin
    first <= 1'b1;
    second <= first;
  end
end

assign reset_out_n = second;

endmodule
