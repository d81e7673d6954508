// The slot's PHV waits from c2 to c6 in one of five entries, written in turn.
// One pointer names both the entry that `in` writes at an edge and the entry
// the merge reads in the cycle before it, so an entry written at the end of c1
// is read at c6 and rewritten at that same edge. Each container of an entry
// is clocked only in its own cycle of five, and only for a valid slot.
// The valid and thread flags stay a chain that loads every cycle and resets,
// because an entry left by an idle slot still holds an older PHV.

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
  output reg  [639:0] copy_data
);

  localparam CONTAINERS = 20;
  localparam ENTRIES = 5;

  reg  [6:2]             valid;
  reg  [6:2]             thread;
  reg  [ENTRIES-1:0]     pointer;
  wire [ENTRIES-1:0]     write;
  wire [640*ENTRIES-1:0] entry_data;

  genvar index;
  genvar container;
  integer read;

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

  // Entry pointer, one-hot
  always @(posedge clk)
    pointer <= rst_n ? {pointer[ENTRIES-2:0], pointer[ENTRIES-1]} : {{ENTRIES-1{1'b0}}, 1'b1};

  assign write = pointer & {ENTRIES{in_valid}};

  // Entries, gated per container
  generate
    for (index = 0; index < ENTRIES; index = index + 1) begin : entry
      for (container = 0; container < CONTAINERS; container = container + 1) begin : word
        wire        word_clk;
        reg  [31:0] value;

        phv_clock_gate u_gate (
          .clk(clk),
          .enable(write[index]),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always @(posedge word_clk)
          value <= in_data[32 * container +: 32];

        assign entry_data[640 * index + 32 * container +: 32] = value;
      end
    end
  endgenerate

  // Read select
  always @* begin
    copy_data = 640'b0;
    for (read = 0; read < ENTRIES; read = read + 1)
      copy_data = copy_data | ({640{pointer[read]}} & entry_data[640 * read +: 640]);
  end

endmodule
