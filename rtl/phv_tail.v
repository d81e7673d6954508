// Tile 7's slots onto the ingress and egress deparser buses

module phv_tail (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          in_valid,
  input          in_thread,
  input  [639:0] in_data,

  output reg     dep_ing_valid,
  output [639:0] dep_ing_phv,
  output reg     dep_egr_valid,
  output [639:0] dep_egr_phv
);

localparam CONTAINERS = 20;

wire ingress = in_valid & ~in_thread;
wire egress = in_valid & in_thread;

// Valid flags
// They load every cycle, never gated, so each PHV is offered to its deparser for one cycle only.
always @(posedge clk) begin
  if (!rst_n) begin
    dep_ing_valid <= 1'b0;
    dep_egr_valid <= 1'b0;
  end else begin
    dep_ing_valid <= ingress;
    dep_egr_valid <= egress;
  end
end

// Deparser data
genvar container;

generate
  for (container = 0; container < CONTAINERS; container = container + 1) begin : slice
    wire       ingress_clk;
    wire       egress_clk;
    reg [31:0] ingress_data;
    reg [31:0] egress_data;

    phv_clock_gate u_ingress_gate (
      .clk(clk),
      .enable(ingress),
      .test_enable(scan_en),
      .gated_clk(ingress_clk)
    );

    phv_clock_gate u_egress_gate (
      .clk(clk),
      .enable(egress),
      .test_enable(scan_en),
      .gated_clk(egress_clk)
    );

    always @(posedge ingress_clk) begin
      ingress_data <= in_data[32*container +: 32];
    end

    always @(posedge egress_clk) begin
      egress_data <= in_data[32*container +: 32];
    end

    assign dep_ing_phv[32*container +: 32] = ingress_data;
    assign dep_egr_phv[32*container +: 32] = egress_data;
  end
endgenerate

endmodule
