// PHV copies from c2 to c6 while the slot waits for its results.
// Each container of a copy loads only for a valid slot, through its own gate
// opened by the previous stage's valid. The valid and thread flags load every
// cycle and are reset.

module phv_wait_line (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_thread,
  input  wire [639:0] in_data,
  output wire         opd_valid,
  output wire         opd_thread,
  output wire         late_valid,
  output wire         late_thread,
  output wire         copy_valid,
  output wire         copy_thread,
  output wire [639:0] copy_data
);

  localparam CONTAINERS = 20;

  reg  [6:2]         valid;
  reg  [6:2]         thread;
  wire [5:1]         load;
  wire [640*6-1:0]   stage_data;

  genvar stage;
  genvar container;

  // Flags by cycle
  always @(posedge clk) begin
    valid <= {valid[5:2], in_valid} & {5{rst_n}};
    thread <= {thread[5:2], in_thread} & {5{rst_n}};
  end

  assign opd_valid = valid[2];
  assign opd_thread = thread[2];
  assign late_valid = valid[5];
  assign late_thread = thread[5];
  assign copy_valid = valid[6];
  assign copy_thread = thread[6];

  assign load = {valid[5:2], in_valid};
  assign stage_data[639:0] = in_data;

  // Data, gated per container
  generate
    for (stage = 2; stage <= 6; stage = stage + 1) begin : copy
      for (container = 0; container < CONTAINERS; container = container + 1) begin : word
        wire        word_clk;
        reg  [31:0] value;

        phv_clock_gate u_gate (
          .clk(clk),
          .enable(load[stage - 1]),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always @(posedge word_clk)
          value <= stage_data[640 * (stage - 2) + 32 * container +: 32];

        assign stage_data[640 * (stage - 1) + 32 * container +: 32] = value;
      end
    end
  endgenerate

  assign copy_data = stage_data[640*6-1:640*5];

endmodule
