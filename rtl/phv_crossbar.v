// Operand crossbar from the `in` PHV to the operand columns.
// Each column picks one of the 20 containers with a one-hot AND-OR, so the
// cycle from `in` to `opd` holds no decode. We decode the selects a cycle
// early from the map of the thread at the west pins and register them beside
// `in`. A source of 20 or more selects nothing and the column reads 0.

`include "phv_config.vh"

module phv_crossbar #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input  wire                       clk,
  input  wire                       scan_en,
  input  wire                       west_valid,
  input  wire                       west_thread,
  input  wire [10*NUM_COLUMNS-1:0]  source_map,
  input  wire                       in_valid,
  input  wire [639:0]               in_data,
  output wire [32*NUM_COLUMNS-1:0]  opd_data
);

  localparam CONTAINERS = 20;

  genvar column;
  integer k;

  generate
    for (column = 0; column < NUM_COLUMNS; column = column + 1) begin : operand
      wire                  select_clk;
      wire                  operand_clk;
      wire [4:0]            source;
      reg  [CONTAINERS-1:0] select;
      reg  [31:0]           operand_next;
      reg  [31:0]           operand_data;

      // Select decode at c0
      assign source = west_thread ? source_map[5 * (NUM_COLUMNS + column) +: 5] : source_map[5 * column +: 5];

      phv_clock_gate u_select_gate (
        .clk(clk),
        .enable(west_valid),
        .test_enable(scan_en),
        .gated_clk(select_clk)
      );

      always @(posedge select_clk)
        for (k = 0; k < CONTAINERS; k = k + 1)
          select[k] <= source == k[4:0];

      // AND-OR multiplexer at c1
      always @* begin
        operand_next = 32'd0;
        for (k = 0; k < CONTAINERS; k = k + 1)
          operand_next = operand_next | ({32{select[k]}} & in_data[32 * k +: 32]);
      end

      phv_clock_gate u_operand_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
      );

      always @(posedge operand_clk)
        operand_data <= operand_next;

      assign opd_data[32 * column +: 32] = operand_data;
    end
  endgenerate

endmodule
