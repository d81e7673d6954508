// Shift testbench for the gate netlist of either level, with scan_en held high
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PHV_TOP
  localparam int CHAINS = 175;
`else
  localparam int CHAINS = 20;
`endif
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks shift together, so the reg_clk chain sees the same edges as the others
`ifdef PHV_TOP
  phv_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .reg_clk(clk),
    .reg_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .par_valid(1'b0),
    .par_phv('0),
    .tm_valid(1'b0),
    .tm_phv('0),
    .pay_in('0),
    .res_data('0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0)
  );
`else
  phv_tile dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phv_in_valid(1'b0),
    .phv_in_thread(1'b0),
    .phv_in_data('0),
    .pay_in('0),
    .res_data('0),
    .cfg_valid(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0)
  );
`endif

  // One xorshift generator per chain, so that two crossed chains show up
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] state [CHAINS];
  string       sent [CHAINS];
  string       seen [CHAINS];
  int          cycles;
  string       log_path;
  int          log_file;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles) || !$value$plusargs("shift_log=%s", log_path))
      $fatal(1, "scan_shift_tb needs +shift_cycles=N and +shift_log=FILE");
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      sent[chain] = "";
      seen[chain] = "";
    end

    // New bit after each falling edge, output read 1 ns later
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = {sent[chain], scan_in[chain] ? "1" : "0"};
        seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
      end
    end

    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", log_path);
    $fdisplay(log_file, "shift %0d %0d", CHAINS, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(log_file, "in %0d %s", chain, sent[chain]);
      $fdisplay(log_file, "out %0d %s", chain, seen[chain]);
    end
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
