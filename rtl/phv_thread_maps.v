// Thread maps of one tile, held in flops and written over the cfg bus.
// The bus is registered at the pins, and a write reaches its map word at the
// next edge through the word's own clock gate. A read loads cfg_rdata at that
// edge, and cfg_rdata is 0 in every other cycle so that the top can OR the
// tiles together.

`include "phv_config.vh"

module phv_thread_maps #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire                       cfg_valid,
  input  wire                       cfg_we,
  input  wire [7:0]                 cfg_addr,
  input  wire [31:0]                cfg_wdata,
  output wire [31:0]                cfg_rdata,
  output wire [10*NUM_COLUMNS-1:0]  source_map,
  output wire [199:0]               result_map,
  output wire [9:0]                 index_source,
  output wire [1:0]                 index_enable
);

  localparam CONTAINERS = 20;

  reg        request_valid;
  reg        request_write;
  reg [7:0]  request_address;
  reg [5:0]  request_data;
  reg [5:0]  read_data;
  reg [5:0]  read_word;
  wire       request_clk;
  wire       write;
  wire       read;
  wire       in_reset;
  wire [5:0] load_data;

  genvar thread;
  genvar word;
  integer t;
  integer i;

  // Request registers at the pins
  always @(posedge clk)
    request_valid <= rst_n & cfg_valid;

  phv_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= cfg_we;
    request_address <= cfg_addr;
    request_data <= {cfg_wdata[8], cfg_wdata[4:0]};
  end

  assign write = request_valid & request_write;
  assign read = rst_n & request_valid & ~request_write;

  // During reset every word gate is open and every word loads 0, because a
  // synchronous reset behind a closed gate would never be seen.
  assign in_reset = ~rst_n;
  assign load_data = request_data & {6{rst_n}};

  // Map words
  generate
    for (thread = 0; thread < 2; thread = thread + 1) begin : map
      for (word = 0; word < NUM_COLUMNS; word = word + 1) begin : source
        wire      word_clk;
        reg [4:0] value;

        phv_clock_gate u_gate (
          .clk(clk),
          .enable(in_reset | (write & (request_address == 64 * thread + word))),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always @(posedge word_clk)
          value <= load_data[4:0];

        assign source_map[5 * (NUM_COLUMNS * thread + word) +: 5] = value;
      end

      for (word = 0; word < CONTAINERS; word = word + 1) begin : result
        wire      word_clk;
        reg [4:0] value;

        phv_clock_gate u_gate (
          .clk(clk),
          .enable(in_reset | (write & (request_address == 64 * thread + 32 + word))),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always @(posedge word_clk)
          value <= load_data[4:0];

        assign result_map[5 * (CONTAINERS * thread + word) +: 5] = value;
      end

      wire      index_clk;
      reg [4:0] index_container;
      reg       index_on;

      phv_clock_gate u_index_gate (
        .clk(clk),
        .enable(in_reset | (write & (request_address == 64 * thread + 63))),
        .test_enable(scan_en),
        .gated_clk(index_clk)
      );

      always @(posedge index_clk) begin
        index_container <= load_data[4:0];
        index_on <= load_data[5];
      end

      assign index_source[5 * thread +: 5] = index_container;
      assign index_enable[thread] = index_on;
    end
  endgenerate

  // Read-back
  always @* begin
    read_word = 6'd0;
    for (t = 0; t < 2; t = t + 1) begin
      for (i = 0; i < NUM_COLUMNS; i = i + 1)
        if (request_address == {1'b0, t[0], 1'b0, i[4:0]})
          read_word = read_word | {1'b0, source_map[5 * (NUM_COLUMNS * t + i) +: 5]};
      for (i = 0; i < CONTAINERS; i = i + 1)
        if (request_address == {1'b0, t[0], 1'b1, i[4:0]})
          read_word = read_word | {1'b0, result_map[5 * (CONTAINERS * t + i) +: 5]};
      if (request_address == {1'b0, t[0], 6'h3F})
        read_word = read_word | {index_enable[t], index_source[5 * t +: 5]};
    end
  end

  always @(posedge clk)
    read_data <= read_word & {6{read}};

  assign cfg_rdata = {23'd0, read_data[5], 3'd0, read_data[4:0]};

endmodule
