// One pipeline register of the neighbor's payload bus
module phv_payload_stage (
  input  wire         clk,
  input  wire [639:0] data_in,
  output reg  [639:0] data_out
);

  always @(posedge clk)
    data_out <= data_in;

endmodule
