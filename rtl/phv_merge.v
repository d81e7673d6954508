// Writeback merge of the result columns into the waiting PHV.
// The result columns and the result map entry of every container are
// captured at the end of c5, the map taken for the thread of the slot then at
// c5. In c6 each container takes the result column its entry names, or keeps
// its own value when the entry is disabled or names no result column.

`include "phv_config.vh"

module phv_merge #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire [16*NUM_COLUMNS-1:0]  res_data,
  input  wire                       late_valid,
  input  wire                       late_thread,
  input  wire [199:0]               result_map,
  input  wire                       copy_valid,
  input  wire                       copy_thread,
  input  wire [639:0]               copy_data,
  output reg                        out_valid,
  output reg                        out_thread,
  output wire [639:0]               out_data
);

  localparam CONTAINERS = 20;
  localparam RESULTS = NUM_COLUMNS / 2;

  wire                    entry_clk;
  reg  [99:0]             entry;
  wire [32*RESULTS-1:0]   result;

  genvar column;
  genvar container;
  integer m;

  // Flags
  always @(posedge clk) begin
    out_valid <= rst_n & copy_valid;
    out_thread <= rst_n & copy_thread;
  end

  // Result columns at c6
  generate
    for (column = 0; column < RESULTS; column = column + 1) begin : res
      wire        column_clk;
      reg  [31:0] value;

      phv_clock_gate u_gate (
        .clk(clk),
        .enable(late_valid),
        .test_enable(scan_en),
        .gated_clk(column_clk)
      );

      always @(posedge column_clk)
        value <= res_data[32 * column +: 32];

      assign result[32 * column +: 32] = value;
    end
  endgenerate

  // Map entries at c6
  phv_clock_gate u_entry_gate (
    .clk(clk),
    .enable(late_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always @(posedge entry_clk)
    entry <= late_thread ? result_map[199:100] : result_map[99:0];

  // Merge into `out`
  generate
    for (container = 0; container < CONTAINERS; container = container + 1) begin : out
      wire              word_clk;
      wire [4:0]        word_entry;
      reg  [RESULTS:0]  take;
      reg  [31:0]       merged;
      reg  [31:0]       value;

      assign word_entry = entry[5 * container +: 5];

      always @* begin
        for (m = 0; m < RESULTS; m = m + 1)
          take[m] = word_entry[4] & (word_entry[3:0] == m[3:0]);
        take[RESULTS] = ~|take[RESULTS-1:0];
        merged = {32{take[RESULTS]}} & copy_data[32 * container +: 32];
        for (m = 0; m < RESULTS; m = m + 1)
          merged = merged | ({32{take[m]}} & result[32 * m +: 32]);
      end

      phv_clock_gate u_gate (
        .clk(clk),
        .enable(copy_valid),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk)
        value <= merged;

      assign out_data[32 * container +: 32] = value;
    end
  endgenerate

endmodule
