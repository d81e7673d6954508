`include "phv_config.vh"

// nantokite-phv top level: head, eight tiles, tail and register port

module phv_top #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input                                            clk,
  input                                            rst_n,
  input                                            reg_clk,
  input                                            reg_rst_n,
  input                                            scan_en,
  input  [8*`PHV_TILE_CHAINS+`PHV_TOP_CHAINS-1:0]  scan_in,
  output [8*`PHV_TILE_CHAINS+`PHV_TOP_CHAINS-1:0]  scan_out,

  input                                            par_valid,
  output                                           par_ready,
  input  [639:0]                                   par_phv,

  input                                            tm_valid,
  output                                           tm_ready,
  input  [639:0]                                   tm_phv,

  output                                           dep_ing_valid,
  output [639:0]                                   dep_ing_phv,
  output                                           dep_egr_valid,
  output [639:0]                                   dep_egr_phv,

  input  [639:0]                                   pay_in,
  output [639:0]                                   pay_out,

  output [7:0]                                     opd_valid,
  output [7:0]                                     opd_thread,
  output [8*32*NUM_COLUMNS-1:0]                    opd_data,
  input  [8*16*NUM_COLUMNS-1:0]                    res_data,
  output [15:0]                                    byp_sel,

  input                                            reg_req,
  input                                            reg_we,
  input  [15:0]                                    reg_addr,
  input  [31:0]                                    reg_wdata,
  output                                           reg_ack,
  output [31:0]                                    reg_rdata
);

localparam TILE_CHAINS = `PHV_TILE_CHAINS;
localparam OPERAND_BITS = 32*NUM_COLUMNS;
localparam RESULT_BITS = 16*NUM_COLUMNS;

// Core reset
wire core_reset_sync_n;
reg  core_reset_delay_n;
reg  core_reset_n;
reg  [7:0] tile_reset_n;
reg  [3:0] release_count;
reg  core_ready;

phv_reset_sync u_core_reset_sync (
  .clk(clk),
  .reset_in_n(rst_n),
  .reset_out_n(core_reset_sync_n)
);

always @(posedge clk) begin
  core_reset_delay_n <= core_reset_sync_n;
  core_reset_n <= core_reset_delay_n;
end

// Tile reset copies
// The copies form a chain along the south margin with one register beside each tile, so no hop
// is longer than a tile pitch. Tile k enters and leaves reset k cycles after tile 0.
always @(posedge clk) begin
  tile_reset_n <= {tile_reset_n[6:0], core_reset_n};
end

// Port enable
// core_ready falls on the same edge as tile 0's copy, which also resets the head, so the PHV
// ports are already closed at the first edge where the skids clear. It rises one edge after
// tile 7's copy is released, and the count covers the eight copies of the chain.
always @(posedge clk) begin
  if (!core_reset_n)
    release_count <= 4'd8;
  else if (release_count != 4'd0)
    release_count <= release_count - 4'd1;
end

always @(posedge clk) begin
  core_ready <= core_reset_n & (release_count == 4'd0);
end

// Register port resets, on reg_clk and on clk
wire reg_reset_sync_n;
reg  reg_reset_delay_n;
reg  reg_reset_n;
wire handshake_reset_sync_n;
reg  handshake_reset_delay_n;
reg  handshake_reset_n;

phv_reset_sync u_reg_reset_sync (
  .clk(reg_clk),
  .reset_in_n(reg_rst_n),
  .reset_out_n(reg_reset_sync_n)
);

always @(posedge reg_clk) begin
  reg_reset_delay_n <= reg_reset_sync_n;
  reg_reset_n <= reg_reset_delay_n;
end

phv_reset_sync u_handshake_reset_sync (
  .clk(clk),
  .reset_in_n(reg_rst_n),
  .reset_out_n(handshake_reset_sync_n)
);

always @(posedge clk) begin
  handshake_reset_delay_n <= handshake_reset_sync_n;
  handshake_reset_n <= handshake_reset_delay_n;
end

// Slot links, link k at the west pins of tile k and link 8 at the tail
wire [8:0]    link_valid;
wire [8:0]    link_thread;
wire [5759:0] link_data;
wire [4479:0] payload;

// Configuration bus
wire [7:0]    cfg_valid;
wire [7:0]    cfg_we;
wire [63:0]   cfg_addr;
wire [255:0]  cfg_wdata;
wire [255:0]  cfg_rdata;

// The top's own scan chains are stitched in layout
assign scan_out[8*TILE_CHAINS +: `PHV_TOP_CHAINS] = {`PHV_TOP_CHAINS{1'b0}};

phv_head u_head (
  .clk(clk),
  .rst_n(tile_reset_n[0]),
  .enable(core_ready),
  .scan_en(scan_en),
  .par_valid(par_valid),
  .par_ready(par_ready),
  .par_phv(par_phv),
  .tm_valid(tm_valid),
  .tm_ready(tm_ready),
  .tm_phv(tm_phv),
  .out_valid(link_valid[0]),
  .out_thread(link_thread[0]),
  .out_data(link_data[639:0])
);

phv_tile u_tile_0 (
  .clk(clk),
  .rst_n(tile_reset_n[0]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*0 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[0]),
  .phv_in_thread(link_thread[0]),
  .phv_in_data(link_data[639:0]),
  .pay_in(pay_in),
  .phv_out_valid(link_valid[1]),
  .phv_out_thread(link_thread[1]),
  .phv_out_data(link_data[1279:640]),
  .pay_out(payload[639:0]),
  .opd_valid(opd_valid[0]),
  .opd_thread(opd_thread[0]),
  .opd_data(opd_data[OPERAND_BITS*0 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*0 +: RESULT_BITS]),
  .byp_sel(byp_sel[1:0]),
  .cfg_valid(cfg_valid[0]),
  .cfg_we(cfg_we[0]),
  .cfg_addr(cfg_addr[7:0]),
  .cfg_wdata(cfg_wdata[31:0]),
  .cfg_rdata(cfg_rdata[31:0])
);

phv_tile u_tile_1 (
  .clk(clk),
  .rst_n(tile_reset_n[1]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*1 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[1]),
  .phv_in_thread(link_thread[1]),
  .phv_in_data(link_data[1279:640]),
  .pay_in(payload[639:0]),
  .phv_out_valid(link_valid[2]),
  .phv_out_thread(link_thread[2]),
  .phv_out_data(link_data[1919:1280]),
  .pay_out(payload[1279:640]),
  .opd_valid(opd_valid[1]),
  .opd_thread(opd_thread[1]),
  .opd_data(opd_data[OPERAND_BITS*1 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*1 +: RESULT_BITS]),
  .byp_sel(byp_sel[3:2]),
  .cfg_valid(cfg_valid[1]),
  .cfg_we(cfg_we[1]),
  .cfg_addr(cfg_addr[15:8]),
  .cfg_wdata(cfg_wdata[63:32]),
  .cfg_rdata(cfg_rdata[63:32])
);

phv_tile u_tile_2 (
  .clk(clk),
  .rst_n(tile_reset_n[2]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*2 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[2]),
  .phv_in_thread(link_thread[2]),
  .phv_in_data(link_data[1919:1280]),
  .pay_in(payload[1279:640]),
  .phv_out_valid(link_valid[3]),
  .phv_out_thread(link_thread[3]),
  .phv_out_data(link_data[2559:1920]),
  .pay_out(payload[1919:1280]),
  .opd_valid(opd_valid[2]),
  .opd_thread(opd_thread[2]),
  .opd_data(opd_data[OPERAND_BITS*2 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*2 +: RESULT_BITS]),
  .byp_sel(byp_sel[5:4]),
  .cfg_valid(cfg_valid[2]),
  .cfg_we(cfg_we[2]),
  .cfg_addr(cfg_addr[23:16]),
  .cfg_wdata(cfg_wdata[95:64]),
  .cfg_rdata(cfg_rdata[95:64])
);

phv_tile u_tile_3 (
  .clk(clk),
  .rst_n(tile_reset_n[3]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*3 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[3]),
  .phv_in_thread(link_thread[3]),
  .phv_in_data(link_data[2559:1920]),
  .pay_in(payload[1919:1280]),
  .phv_out_valid(link_valid[4]),
  .phv_out_thread(link_thread[4]),
  .phv_out_data(link_data[3199:2560]),
  .pay_out(payload[2559:1920]),
  .opd_valid(opd_valid[3]),
  .opd_thread(opd_thread[3]),
  .opd_data(opd_data[OPERAND_BITS*3 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*3 +: RESULT_BITS]),
  .byp_sel(byp_sel[7:6]),
  .cfg_valid(cfg_valid[3]),
  .cfg_we(cfg_we[3]),
  .cfg_addr(cfg_addr[31:24]),
  .cfg_wdata(cfg_wdata[127:96]),
  .cfg_rdata(cfg_rdata[127:96])
);

phv_tile u_tile_4 (
  .clk(clk),
  .rst_n(tile_reset_n[4]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*4 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[4]),
  .phv_in_thread(link_thread[4]),
  .phv_in_data(link_data[3199:2560]),
  .pay_in(payload[2559:1920]),
  .phv_out_valid(link_valid[5]),
  .phv_out_thread(link_thread[5]),
  .phv_out_data(link_data[3839:3200]),
  .pay_out(payload[3199:2560]),
  .opd_valid(opd_valid[4]),
  .opd_thread(opd_thread[4]),
  .opd_data(opd_data[OPERAND_BITS*4 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*4 +: RESULT_BITS]),
  .byp_sel(byp_sel[9:8]),
  .cfg_valid(cfg_valid[4]),
  .cfg_we(cfg_we[4]),
  .cfg_addr(cfg_addr[39:32]),
  .cfg_wdata(cfg_wdata[159:128]),
  .cfg_rdata(cfg_rdata[159:128])
);

phv_tile u_tile_5 (
  .clk(clk),
  .rst_n(tile_reset_n[5]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*5 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[5]),
  .phv_in_thread(link_thread[5]),
  .phv_in_data(link_data[3839:3200]),
  .pay_in(payload[3199:2560]),
  .phv_out_valid(link_valid[6]),
  .phv_out_thread(link_thread[6]),
  .phv_out_data(link_data[4479:3840]),
  .pay_out(payload[3839:3200]),
  .opd_valid(opd_valid[5]),
  .opd_thread(opd_thread[5]),
  .opd_data(opd_data[OPERAND_BITS*5 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*5 +: RESULT_BITS]),
  .byp_sel(byp_sel[11:10]),
  .cfg_valid(cfg_valid[5]),
  .cfg_we(cfg_we[5]),
  .cfg_addr(cfg_addr[47:40]),
  .cfg_wdata(cfg_wdata[191:160]),
  .cfg_rdata(cfg_rdata[191:160])
);

phv_tile u_tile_6 (
  .clk(clk),
  .rst_n(tile_reset_n[6]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*6 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[6]),
  .phv_in_thread(link_thread[6]),
  .phv_in_data(link_data[4479:3840]),
  .pay_in(payload[3839:3200]),
  .phv_out_valid(link_valid[7]),
  .phv_out_thread(link_thread[7]),
  .phv_out_data(link_data[5119:4480]),
  .pay_out(payload[4479:3840]),
  .opd_valid(opd_valid[6]),
  .opd_thread(opd_thread[6]),
  .opd_data(opd_data[OPERAND_BITS*6 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*6 +: RESULT_BITS]),
  .byp_sel(byp_sel[13:12]),
  .cfg_valid(cfg_valid[6]),
  .cfg_we(cfg_we[6]),
  .cfg_addr(cfg_addr[55:48]),
  .cfg_wdata(cfg_wdata[223:192]),
  .cfg_rdata(cfg_rdata[223:192])
);

phv_tile u_tile_7 (
  .clk(clk),
  .rst_n(tile_reset_n[7]),
  .scan_en(scan_en),
  .scan_in(scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
  .scan_out(scan_out[TILE_CHAINS*7 +: TILE_CHAINS]),
  .phv_in_valid(link_valid[7]),
  .phv_in_thread(link_thread[7]),
  .phv_in_data(link_data[5119:4480]),
  .pay_in(payload[4479:3840]),
  .phv_out_valid(link_valid[8]),
  .phv_out_thread(link_thread[8]),
  .phv_out_data(link_data[5759:5120]),
  .pay_out(pay_out),
  .opd_valid(opd_valid[7]),
  .opd_thread(opd_thread[7]),
  .opd_data(opd_data[OPERAND_BITS*7 +: OPERAND_BITS]),
  .res_data(res_data[RESULT_BITS*7 +: RESULT_BITS]),
  .byp_sel(byp_sel[15:14]),
  .cfg_valid(cfg_valid[7]),
  .cfg_we(cfg_we[7]),
  .cfg_addr(cfg_addr[63:56]),
  .cfg_wdata(cfg_wdata[255:224]),
  .cfg_rdata(cfg_rdata[255:224])
);

phv_tail u_tail (
  .clk(clk),
  .rst_n(tile_reset_n[7]),
  .scan_en(scan_en),
  .in_valid(link_valid[8]),
  .in_thread(link_thread[8]),
  .in_data(link_data[5759:5120]),
  .dep_ing_valid(dep_ing_valid),
  .dep_ing_phv(dep_ing_phv),
  .dep_egr_valid(dep_egr_valid),
  .dep_egr_phv(dep_egr_phv)
);

phv_regport u_regport (
  .clk(clk),
  .handshake_rst_n(handshake_reset_n),
  .core_ready(core_ready),
  .tile_rst_n(tile_reset_n),
  .scan_en(scan_en),
  .reg_clk(reg_clk),
  .reg_rst_n(reg_reset_n),
  .reg_req(reg_req),
  .reg_we(reg_we),
  .reg_addr(reg_addr),
  .reg_wdata(reg_wdata),
  .reg_ack(reg_ack),
  .reg_rdata(reg_rdata),
  .cfg_valid(cfg_valid),
  .cfg_we(cfg_we),
  .cfg_addr(cfg_addr),
  .cfg_wdata(cfg_wdata),
  .cfg_rdata(cfg_rdata)
);

endmodule
