`include "phv_config.vh"

// The register port takes a four-phase request on reg_clk and carries it out on clk over the
// configuration bus, which runs along the south margin with one register stage beside each tile.
// The captured request crosses into clk through a synchronizer and qualifies the captured address and
// data, and a done flag crosses back to raise reg_ack. We reset the core side by reg_rst_n alone, so a
// core reset only delays an access: a write that was issued is never repeated, and a read that the
// core reset overlaps is issued again once every tile is out of reset.

module phv_regport #(
  parameter NUM_COLUMNS = `PHV_NUM_COLUMNS
) (
  input             clk,
  input             handshake_rst_n,
  input             core_ready,
  input  [7:0]      tile_rst_n,
  input             scan_en,

  input             reg_clk,
  input             reg_rst_n,
  input             reg_req,
  input             reg_we,
  input  [15:0]     reg_addr,
  input  [31:0]     reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,

  output [7:0]      cfg_valid,
  output [7:0]      cfg_we,
  output [63:0]     cfg_addr,
  output [255:0]    cfg_wdata,
  input  [255:0]    cfg_rdata
);

// Issue to the edge where tile 7's read data reaches read_data
localparam [4:0] ACCESS_CYCLES = 5'd17;

localparam [7:0]  COLUMNS_FIELD = NUM_COLUMNS;
localparam [31:0] INFO = {8'd0, 8'd20, 8'd8, COLUMNS_FIELD};

wire done_sync;
wire request_sync;
wire port_ready_sync;
wire rdata_clk;

reg  request;
reg  write_enable;
reg  [15:0] address;
reg  [31:0] write_data;

reg  request_seen;
reg  pending;
reg  issued;
reg  done;
reg  overlapped;
reg  port_reset_seen;
reg  [4:0] wait_count;
reg  [31:0] read_data;
reg  [41:0]  return_data;

// Request capture (reg_clk)
// A new request is held back until the done flag of the previous one has dropped, so a late done
// can never acknowledge it.
always @(posedge reg_clk) begin
  if (!reg_rst_n)
    request <= 1'b0;
  else
    request <= reg_req & (request | ~done_sync);
end

// The access is registered with its request and held until the next capture, so the core side
// never sees a bus that the requester has let go.
wire capture = reg_req & ~request & ~done_sync & reg_rst_n;
wire capture_clk;

phv_clock_gate u_capture_gate (
  .clk(reg_clk),
  .enable(capture),
  .test_enable(scan_en),
  .gated_clk(capture_clk)
);

always @(posedge capture_clk) begin
  write_enable <= reg_we;
  address <= reg_addr;
  write_data <= reg_wdata;
end

// Acknowledge and read data (reg_clk)
wire rdata_load = (request & done_sync & ~reg_ack) | ~reg_rst_n;

always @(posedge reg_clk) begin
  if (!reg_rst_n)
    reg_ack <= 1'b0;
  else
    reg_ack <= request & done_sync;
end

phv_clock_gate u_rdata_gate (
  .clk(reg_clk),
  .enable(rdata_load),
  .test_enable(scan_en),
  .gated_clk(rdata_clk)
);

always @(posedge rdata_clk) begin
  if (!reg_rst_n)
    reg_rdata <= 32'd0;
  else
    reg_rdata <= read_data;
end

// Crossings
phv_sync u_request_sync (
  .clk(clk),
  .data_in(request),
  .data_out(request_sync)
);

phv_sync u_done_sync (
  .clk(reg_clk),
  .data_in(done),
  .data_out(done_sync)
);

phv_sync u_port_ready_sync (
  .clk(clk),
  .data_in(reg_rst_n),
  .data_out(port_ready_sync)
);

// Access sequencing (clk)
// address, write_enable and write_data are read only while the synchronized request is high, and
// the access is dropped when it falls, so an access and its done flag belong to one request.
wire accept = request_sync & ~request_seen & port_reset_seen & port_ready_sync;
wire busy = wait_count != 5'd0;
wire issue = pending & request_sync & core_ready & ~busy;
wire finish = issued & request_sync & (wait_count == 5'd1);
wire retry = finish & ~write_enable & (overlapped | ~core_ready);
wire complete = finish & ~retry;

// The handshake flags reset a few clk cycles after reg_rst_n falls, well before the reg_clk side
// acts, and are released as early. A request that the reg_clk side takes in between is dropped
// there later, so nothing is accepted until the reg_clk side has been seen in reset and out of it.
// request_seen resets high so that a request still standing from before the reset is not taken
// again. wait_count resets to a full access, so an access left on the bus drains before the next.
always @(posedge clk) begin
  if (!handshake_rst_n) begin
    request_seen <= 1'b1;
    pending <= 1'b0;
    issued <= 1'b0;
    done <= 1'b0;
    overlapped <= 1'b0;
    port_reset_seen <= 1'b0;
    wait_count <= ACCESS_CYCLES;
  end else begin
    request_seen <= request_sync;
    pending <= request_sync & (accept | retry | (pending & ~issue));
    issued <= request_sync & (issue | (issued & ~finish));
    done <= request_sync & (done | complete);
    overlapped <= ~issue & (overlapped | ~core_ready);
    port_reset_seen <= port_reset_seen | ~port_ready_sync;
    if (issue)
      wait_count <= ACCESS_CYCLES;
    else if (busy)
      wait_count <= wait_count - 5'd1;
  end
end

// Target decode
wire [3:0] target = address[15:12];
wire       tile_access = (target != 4'd0) & (target <= 4'd8) & (address[11:8] == 4'd0);
wire [2:0] tile_index = target[2:0] - 3'd1;
wire       info_read = (address == 16'h0000) & ~write_enable;

// Read data
// Tiles drive cfg_rdata only in the cycle after a read, so the way back is an OR chain with one
// stage beside each tile from 1 to 7, and read_data gathers whatever arrives until the next issue.
// A tile's map words use bits 8 and 4:0 alone, and the other bits are tied low inside the tile, so
// only those six bits travel back.
wire [47:0] tile_fields;
genvar source;
generate
  for (source = 0; source < 8; source = source + 1) begin : fields
    assign tile_fields[6 * source +: 6] = {cfg_rdata[32 * source + 8], cfg_rdata[32 * source +: 5]};
  end
endgenerate

always @(posedge clk) begin
  return_data <= {6'd0, return_data[41:6]} | tile_fields[47:6];
end

wire [5:0] arriving = return_data[5:0] | tile_fields[5:0];

always @(posedge clk) begin
  if (issue)
    read_data <= INFO & {32{info_read}};
  else
    read_data <= read_data | {23'd0, arriving[5], 3'd0, arriving[4:0]};
end

// Configuration bus stages
wire [7:0]   valid_in;
wire [23:0]  tile_in;
wire [7:0]   we_in;
wire [63:0]  addr_in;
wire [255:0] wdata_in;

assign valid_in[0] = issue & tile_access;
assign tile_in[2:0] = tile_index;
assign we_in[0] = write_enable;
assign addr_in[7:0] = address[7:0];
assign wdata_in[31:0] = write_data;

wire [7:0] load = {valid_in[7:1], issue};

genvar stage;

generate
  for (stage = 0; stage < 8; stage = stage + 1) begin : forward
    localparam [2:0] INDEX = stage;

    wire       gated_clk;
    reg        valid;
    reg [2:0]  tile;
    reg        we;
    reg [7:0]  addr;
    reg [31:0] wdata;

    // Each stage is reset with the tile beside it, by the same copy of the core reset.
    always @(posedge clk) begin
      if (!tile_rst_n[stage])
        valid <= 1'b0;
      else
        valid <= valid_in[stage];
    end

    phv_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load[stage]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
      tile <= tile_in[3*stage +: 3];
      we <= we_in[stage];
      addr <= addr_in[8*stage +: 8];
      wdata <= wdata_in[32*stage +: 32];
    end

    assign cfg_valid[stage] = valid & (tile == INDEX);
    assign cfg_we[stage] = we;
    assign cfg_addr[8*stage +: 8] = addr;
    assign cfg_wdata[32*stage +: 32] = wdata;

    if (stage < 7) begin : link
      assign valid_in[stage+1] = valid;
      assign tile_in[3*stage+3 +: 3] = tile;
      assign we_in[stage+1] = we;
      assign addr_in[8*stage+8 +: 8] = addr;
      assign wdata_in[32*stage+32 +: 32] = wdata;
    end
  end
endgenerate

endmodule
