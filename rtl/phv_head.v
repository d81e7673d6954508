// The head merges ingress PHVs from the parser and egress PHVs from the traffic manager into the
// alternating slots of the pipeline. Each input lands in a two-entry skid whose ready is a register.
// The slot flag (out_thread) toggles every cycle, and each cycle the oldest entry of the next slot's
// thread is moved into the head register that feeds tile 0, or the slot goes out idle with its data held.

module phv_head (
  input          clk,
  input          rst_n,
  input          enable,
  input          scan_en,

  input          par_valid,
  output         par_ready,
  input  [639:0] par_phv,

  input          tm_valid,
  output         tm_ready,
  input  [639:0] tm_phv,

  output reg     out_valid,
  output reg     out_thread,
  output [639:0] out_data
);

localparam CONTAINERS = 20;

// Port side (bit 0 ingress, bit 1 egress)
reg  [1:0] ready;
reg  [1:0] write_pointer;
reg  [1:0] read_pointer;
reg  [3:0] entry_valid;

wire [1:0]    in_valid = {tm_valid, par_valid};
wire [1279:0] in_data = {tm_phv, par_phv};

// enable closes both ports around a core reset. It falls no later than rst_n, so no transfer
// completes at an edge where the skids clear.
assign par_ready = ready[0] & enable;
assign tm_ready = ready[1] & enable;

wire [1:0] transfer = in_valid & {tm_ready, par_ready};

// Slot selection
wire next_thread = ~out_thread;

wire [1:0] oldest_valid;
assign oldest_valid[0] = read_pointer[0] ? entry_valid[1] : entry_valid[0];
assign oldest_valid[1] = read_pointer[1] ? entry_valid[3] : entry_valid[2];

wire [1:0] pop = oldest_valid & {next_thread, ~next_thread};
wire       send = |pop;

// Entry bookkeeping (entry 2*thread+index)
wire [3:0] load;
assign load[0] = transfer[0] & ~write_pointer[0];
assign load[1] = transfer[0] & write_pointer[0];
assign load[2] = transfer[1] & ~write_pointer[1];
assign load[3] = transfer[1] & write_pointer[1];

wire [3:0] unload;
assign unload[0] = pop[0] & ~read_pointer[0];
assign unload[1] = pop[0] & read_pointer[0];
assign unload[2] = pop[1] & ~read_pointer[1];
assign unload[3] = pop[1] & read_pointer[1];

wire [3:0] entry_valid_next = (entry_valid | load) & ~unload;

// Control registers
// out_thread resets to egress so that the first slot after reset is an ingress slot.
always @(posedge clk) begin
  if (!rst_n) begin
    entry_valid <= 4'b0000;
    write_pointer <= 2'b00;
    read_pointer <= 2'b00;
    ready <= 2'b00;
    out_valid <= 1'b0;
    out_thread <= 1'b1;
  end else begin
    entry_valid <= entry_valid_next;
    write_pointer <= write_pointer ^ transfer;
    read_pointer <= read_pointer ^ pop;
    ready <= {~&entry_valid_next[3:2], ~&entry_valid_next[1:0]};
    out_valid <= send;
    out_thread <= next_thread;
  end
end

// Skid entries
// Every entry and the head register get one gate per container, so each gated branch holds 32
// flops as in the tiles and the clock tree can balance them alike.
wire [2559:0] entry_data;

genvar entry;
genvar container;

generate
  for (entry = 0; entry < 4; entry = entry + 1) begin : skid_entry
    for (container = 0; container < CONTAINERS; container = container + 1) begin : slice
      wire       gated_clk;
      reg [31:0] data;

      phv_clock_gate u_clock_gate (
        .clk(clk),
        .enable(load[entry]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= in_data[640*(entry/2) + 32*container +: 32];
      end

      assign entry_data[640*entry + 32*container +: 32] = data;
    end
  end
endgenerate

// Oldest entry of the next slot's thread
wire [639:0] ingress_oldest = read_pointer[0] ? entry_data[1279:640] : entry_data[639:0];
wire [639:0] egress_oldest = read_pointer[1] ? entry_data[2559:1920] : entry_data[1919:1280];
wire [639:0] oldest = next_thread ? egress_oldest : ingress_oldest;

// Head register
generate
  for (container = 0; container < CONTAINERS; container = container + 1) begin : head_slice
    wire       gated_clk;
    reg [31:0] data;

    phv_clock_gate u_clock_gate (
      .clk(clk),
      .enable(send),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
      data <= oldest[32*container +: 32];
    end

    assign out_data[32*container +: 32] = data;
  end
endgenerate

endmodule
