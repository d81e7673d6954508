// Power-up reset from unknown state: every control output must be known once the reset has acted
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int  RESET_REG_CYCLES = 20;
  localparam int  SETTLE_REG_CYCLES = 10;
  localparam int  RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

`ifdef PHV_TOP
  localparam string LEVEL = "phv_top";
  localparam int    OUTPUTS = 8;

  wire        par_ready;
  wire        tm_ready;
  wire        dep_ing_valid;
  wire        dep_egr_valid;
  wire [7:0]  opd_valid;
  wire [7:0]  opd_thread;
  wire [15:0] byp_sel;
  wire        reg_ack;

  phv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .par_valid(1'b0),
    .par_ready(par_ready),
    .par_phv('0),
    .tm_valid(1'b0),
    .tm_ready(tm_ready),
    .tm_phv('0),
    .dep_ing_valid(dep_ing_valid),
    .dep_ing_phv(),
    .dep_egr_valid(dep_egr_valid),
    .dep_egr_phv(),
    .pay_in('0),
    .pay_out(),
    .opd_valid(opd_valid),
    .opd_thread(opd_thread),
    .opd_data(),
    .res_data('0),
    .byp_sel(byp_sel),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata()
  );

  task automatic sample_outputs();
    sample(0, "par_ready", 1, par_ready);
    sample(1, "tm_ready", 1, tm_ready);
    sample(2, "dep_ing_valid", 1, dep_ing_valid);
    sample(3, "dep_egr_valid", 1, dep_egr_valid);
    sample(4, "opd_valid[7:0]", 8, opd_valid);
    sample(5, "opd_thread[7:0]", 8, opd_thread);
    sample(6, "byp_sel[15:0]", 16, byp_sel);
    sample(7, "reg_ack", 1, reg_ack);
  endtask
`else
  localparam string LEVEL = "phv_tile";
  localparam int    OUTPUTS = 6;

  wire        opd_valid;
  wire        opd_thread;
  wire [1:0]  byp_sel;
  wire        phv_out_valid;
  wire        phv_out_thread;
  wire [31:0] cfg_rdata;

  // The tile has no reg_clk, and its rst_n is a synchronous input
  phv_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .phv_in_valid(1'b0),
    .phv_in_thread(1'b0),
    .phv_in_data('0),
    .pay_in('0),
    .phv_out_valid(phv_out_valid),
    .phv_out_thread(phv_out_thread),
    .phv_out_data(),
    .pay_out(),
    .opd_valid(opd_valid),
    .opd_thread(opd_thread),
    .opd_data(),
    .res_data('0),
    .byp_sel(byp_sel),
    .cfg_valid(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(cfg_rdata)
  );

  task automatic sample_outputs();
    sample(0, "opd_valid", 1, opd_valid);
    sample(1, "opd_thread", 1, opd_thread);
    sample(2, "byp_sel[1:0]", 2, byp_sel);
    sample(3, "phv_out_valid", 1, phv_out_valid);
    sample(4, "phv_out_thread", 1, phv_out_thread);
    sample(5, "cfg_rdata[31:0]", 32, cfg_rdata);
  endtask
`endif

  string       names [OUTPUTS];
  int          widths [OUTPUTS];
  bit          unknown [OUTPUTS];
  realtime     first_time [OUTPUTS];
  logic [31:0] first_value [OUTPUTS];
  int          samples;

  task automatic sample(int index, string name, int width, logic [31:0] value);
    names[index] = name;
    widths[index] = width;
    if ($isunknown(value) && !unknown[index]) begin
      unknown[index] = 1'b1;
      first_time[index] = $realtime;
      first_value[index] = value;
    end
  endtask

  // Checks start once both resets have acted and run on past the release
  bit checking = 1'b0;
  always @(negedge clk)
    if (checking) begin
      sample_outputs();
      samples++;
    end

  realtime check_time;
  realtime release_time;
  int      failures;
  string   bits;

  initial begin
    repeat (SETTLE_REG_CYCLES) @(posedge reg_clk);
    checking = 1'b1;
    check_time = $realtime;
    repeat (RESET_REG_CYCLES - SETTLE_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_time = $realtime;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("reset check of %s: resets low from power-up until %.1f ns", LEVEL, release_time);
    $display("outputs sampled at %0d falling clk edges from %.1f ns to %.1f ns",
             samples, check_time, $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples == 0 || names[index] == "") begin
        failures++;
        $display("  output %0d never sampled", index);
      end else if (unknown[index]) begin
        failures++;
        bits = $sformatf("%b", first_value[index]);
        $display("  %s: unknown at %.3f ns (%s)", names[index], first_time[index], bits.substr(32 - widths[index], 31));
      end else begin
        $display("  %s: known", names[index]);
      end
    end
    if (failures != 0) begin
      $display("FAIL");
      $error("%0d control outputs of %s unknown after reset", failures, LEVEL);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
