// One pipeline stage of the PHV transport.
// A slot is captured in `in` at c1, sends its operand columns north and its
// bypass select south at c2, waits in copies until its results are captured
// at c6, and leaves east merged at c7. The payload bus crosses on its own
// through two free-running registers.

`include "phv_config.vh"

module phv_tile #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire [`PHV_TILE_CHAINS-1:0]  scan_in,
  output wire [`PHV_TILE_CHAINS-1:0]  scan_out,

  input  wire                         phv_in_valid,
  input  wire                         phv_in_thread,
  input  wire [639:0]                 phv_in_data,
  input  wire [639:0]                 pay_in,

  output wire                         phv_out_valid,
  output wire                         phv_out_thread,
  output wire [639:0]                 phv_out_data,
  output wire [639:0]                 pay_out,

  output wire                         opd_valid,
  output wire                         opd_thread,
  output wire [32*NUM_COLUMNS-1:0]    opd_data,

  input  wire [16*NUM_COLUMNS-1:0]    res_data,
  output wire [1:0]                   byp_sel,
  input  wire                         cfg_valid,
  input  wire                         cfg_we,
  input  wire [7:0]                   cfg_addr,
  input  wire [31:0]                  cfg_wdata,
  output wire [31:0]                  cfg_rdata
);

  localparam CONTAINERS = 20;

  reg                        in_valid;
  reg                        in_thread;
  wire [639:0]               in_data;
  wire [319:0]               in_index_bits;
  wire [10*NUM_COLUMNS-1:0]  source_map;
  wire [199:0]               result_map;
  wire [9:0]                 index_source;
  wire [1:0]                 index_enable;
  wire                       late_valid;
  wire                       late_thread;
  wire                       copy_valid;
  wire                       copy_thread;
  wire [639:0]               copy_data;
  wire [639:0]               pay_middle;

  genvar container;

  // Scan chains are stitched in the layout
  assign scan_out = {`PHV_TILE_CHAINS{1'b0}};

  // `in` register
  always @(posedge clk) begin
    in_valid <= rst_n & phv_in_valid;
    in_thread <= rst_n & phv_in_thread;
  end

  generate
    for (container = 0; container < CONTAINERS; container = container + 1) begin : in
      wire        word_clk;
      reg  [31:0] value;

      phv_clock_gate u_gate (
        .clk(clk),
        .enable(phv_in_valid),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk)
        value <= phv_in_data[32 * container +: 32];

      assign in_data[32 * container +: 32] = value;
      assign in_index_bits[16 * container +: 16] = value[15:0];
    end
  endgenerate

  // Maps and configuration
  phv_thread_maps #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_maps (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .source_map(source_map),
    .result_map(result_map),
    .index_source(index_source),
    .index_enable(index_enable)
  );

  // Operands
  phv_crossbar #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .west_valid(phv_in_valid),
    .west_thread(phv_in_thread),
    .source_map(source_map),
    .in_valid(in_valid),
    .in_data(in_data),
    .opd_data(opd_data)
  );

  // Bypass select
  phv_dep_check u_dep_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .west_valid(phv_in_valid),
    .west_thread(phv_in_thread),
    .index_source(index_source),
    .index_enable(index_enable),
    .in_thread(in_thread),
    .in_index_bits(in_index_bits),
    .byp_sel(byp_sel)
  );

  // PHV copies
  phv_wait_line u_wait_line (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_thread(in_thread),
    .in_data(in_data),
    .opd_valid(opd_valid),
    .opd_thread(opd_thread),
    .late_valid(late_valid),
    .late_thread(late_thread),
    .copy_valid(copy_valid),
    .copy_thread(copy_thread),
    .copy_data(copy_data)
  );

  // Results and `out`
  phv_merge #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .res_data(res_data),
    .late_valid(late_valid),
    .late_thread(late_thread),
    .result_map(result_map),
    .copy_valid(copy_valid),
    .copy_thread(copy_thread),
    .copy_data(copy_data),
    .out_valid(phv_out_valid),
    .out_thread(phv_out_thread),
    .out_data(phv_out_data)
  );

  // Payload bus
  phv_payload_stage u_payload_west (
    .clk(clk),
    .data_in(pay_in),
    .data_out(pay_middle)
  );

  phv_payload_stage u_payload_east (
    .clk(clk),
    .data_in(pay_middle),
    .data_out(pay_out)
  );

endmodule
