// Dependency checker for stateful-register accesses.
// The index source of the slot's thread is decoded one-hot at c0 and
// registered beside `in`, so at c1 the index is an AND-OR of the containers'
// low halves. Each thread keeps its previous two slots, youngest first, and
// the bypass select names the youngest one that accessed the same index. The
// history of the slot's thread shifts at the end of c1, idle slots included.

module phv_dep_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         west_valid,
  input  wire         west_thread,
  input  wire [9:0]   index_source,
  input  wire [1:0]   index_enable,
  input  wire         in_thread,
  input  wire [319:0] in_index_bits,
  output reg  [1:0]   byp_sel
);

  localparam CONTAINERS = 20;

  wire [4:0]            west_source;
  reg  [CONTAINERS-1:0] source;
  reg                   access;
  reg  [15:0]           index;
  wire [1:0]            previous_access;
  wire [31:0]           previous_index;
  wire [1:0]            older_access;
  wire [31:0]           older_index;
  wire                  own_previous_access;
  wire [15:0]           own_previous_index;
  wire                  own_older_access;
  wire [15:0]           own_older_index;
  wire                  hit_previous;
  wire                  hit_older;

  genvar thread;
  integer k;

  // Index source at c0
  assign west_source = west_thread ? index_source[9:5] : index_source[4:0];

  always @(posedge clk) begin
    for (k = 0; k < CONTAINERS; k = k + 1)
      source[k] <= west_source == k[4:0];
    access <= rst_n & west_valid & index_enable[west_thread];
  end

  // Index mux at c1
  always @* begin
    index = 16'd0;
    for (k = 0; k < CONTAINERS; k = k + 1)
      index = index | ({16{source[k]}} & in_index_bits[16 * k +: 16]);
  end

  // Compare with the slot's own thread
  assign own_previous_access = in_thread ? previous_access[1] : previous_access[0];
  assign own_previous_index = in_thread ? previous_index[31:16] : previous_index[15:0];
  assign own_older_access = in_thread ? older_access[1] : older_access[0];
  assign own_older_index = in_thread ? older_index[31:16] : older_index[15:0];
  assign hit_previous = own_previous_access & (own_previous_index == index);
  assign hit_older = own_older_access & (own_older_index == index);

  always @(posedge clk)
    byp_sel <= {access & ~hit_previous & hit_older, access & hit_previous} & {2{rst_n}};

  // History per thread
  generate
    for (thread = 0; thread < 2; thread = thread + 1) begin : history
      wire        history_clk;
      reg         entry0_access;
      reg  [15:0] entry0_index;
      reg         entry1_access;
      reg  [15:0] entry1_index;

      phv_clock_gate u_gate (
        .clk(clk),
        .enable(~rst_n | (in_thread == thread)),
        .test_enable(scan_en),
        .gated_clk(history_clk)
      );

      always @(posedge history_clk) begin
        entry0_access <= rst_n & access;
        entry0_index <= index;
        entry1_access <= rst_n & entry0_access;
        entry1_index <= entry0_index;
      end

      assign previous_access[thread] = entry0_access;
      assign previous_index[16 * thread +: 16] = entry0_index;
      assign older_access[thread] = entry1_access;
      assign older_index[16 * thread +: 16] = entry1_index;
    end
  endgenerate

endmodule
