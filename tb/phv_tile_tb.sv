// Testbench of one phv_tile on its own
`include "phv_config.vh"
`include "phv_model_pkg.sv"

module phv_tile_tb;

  import phv_model_pkg::*;

  localparam int PAYLOAD_LATENCY = 2;
  localparam int PHV_LATENCY = 7;
  localparam int CYCLE_LIMIT = 3000;

  // clock and reset
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  real                           period_ns = 0.7407;
  int                            cycle = 0;
  int                            seed = 1;

  // design ports
  logic                          scan_en = 1'b0;
  logic [`PHV_TILE_CHAINS-1:0]   scan_in = '0;
  wire  [`PHV_TILE_CHAINS-1:0]   scan_out;
  logic                          phv_in_valid = 1'b0;
  logic                          phv_in_thread = 1'b0;
  logic [639:0]                  phv_in_data = '0;
  logic [639:0]                  pay_in = '0;
  wire                           phv_out_valid;
  wire                           phv_out_thread;
  wire  [639:0]                  phv_out_data;
  wire  [639:0]                  pay_out;
  wire                           opd_valid;
  wire                           opd_thread;
  wire  [OPD_BITS-1:0]           opd_data;
  logic [RES_BITS-1:0]           res_data = '0;
  wire  [1:0]                    byp_sel;
  logic                          cfg_valid = 1'b0;
  logic                          cfg_we = 1'b0;
  logic [7:0]                    cfg_addr = '0;
  logic [31:0]                   cfg_wdata = '0;
  wire  [31:0]                   cfg_rdata;

  phv_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phv_in_valid   (phv_in_valid),
    .phv_in_thread  (phv_in_thread),
    .phv_in_data    (phv_in_data),
    .pay_in         (pay_in),
    .phv_out_valid  (phv_out_valid),
    .phv_out_thread (phv_out_thread),
    .phv_out_data   (phv_out_data),
    .pay_out        (pay_out),
    .opd_valid      (opd_valid),
    .opd_thread     (opd_thread),
    .opd_data       (opd_data),
    .res_data       (res_data),
    .byp_sel        (byp_sel),
    .cfg_valid      (cfg_valid),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // reference state
  tile_model model;
  phv_t      pay_line [PAYLOAD_LATENCY];
  slot_t     phv_line [PHV_LATENCY];
  int        pay_edges = 0;
  bit        reset_seen = 1'b0;
  bit        opd_loaded = 1'b0;
  bit        out_loaded = 1'b0;
  bit        maps_clear = 1'b1;
  bit        slot_thread = 1'b0;
  bit        index_pool_on = 1'b0;
  bit [15:0] index_pool [3];

  // configuration bus as registered at the pins
  bit        request_valid = 1'b0;
  bit        request_write = 1'b0;
  bit [7:0]  request_address = '0;
  bit [31:0] request_data = '0;
  bit [31:0] rdata_expected = '0;

  // toggles at the east pins
  phv_t      pay_rose = '0;
  phv_t      pay_fell = '0;
  phv_t      pay_last = '0;
  phv_t      out_rose = '0;
  phv_t      out_fell = '0;
  phv_t      out_last = '0;

  // counts
  int        errors = 0;
  int        slots_out = 0;
  int        accesses = 0;
  int        resets = 0;

  // Clock
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(negedge clk)
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "watchdog: the run did not finish in %0d cycles", CYCLE_LIMIT);

  // Helpers
  function automatic void mismatch(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int first_difference(logic [639:0] seen, logic [639:0] expected);
    for (int b = 0; b < 640; b++)
      if (seen[b] !== expected[b])
        return b;
    return -1;
  endfunction

  function automatic phv_t random_phv();
    phv_t value;
    for (int i = 0; i < CONTAINERS; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic res_t random_results();
    res_t value;
    for (int m = 0; m < RES_BITS / 32; m++)
      value[32*m +: 32] = $urandom;
    return value;
  endfunction

  // Map registers
  function automatic bit [31:0] read_map(bit [7:0] address);
    bit thread = address[6];
    int offset = address[5:0];
    if (address[7])
      return 32'd0;
    if (offset < NUM_COLUMNS)
      return {27'd0, model.source[thread][offset]};
    if (offset >= 32 && offset < 32 + CONTAINERS)
      return {27'd0, model.result_enable[thread][offset-32], model.result_column[thread][offset-32]};
    if (offset == 63)
      return {23'd0, model.index_enable[thread], 3'd0, model.index_source[thread]};
    return 32'd0;
  endfunction

  function automatic void write_map(bit [7:0] address, bit [31:0] value);
    bit thread = address[6];
    int offset = address[5:0];
    if (address[7])
      return;
    if (offset < NUM_COLUMNS)
      model.source[thread][offset] = value[4:0];
    else if (offset >= 32 && offset < 32 + CONTAINERS) begin
      model.result_enable[thread][offset-32] = value[4];
      model.result_column[thread][offset-32] = value[3:0];
      maps_clear = 1'b0;
    end else if (offset == 63) begin
      model.index_enable[thread] = value[8];
      model.index_source[thread] = value[4:0];
      model.index_writes[thread]++;
    end
  endfunction

  // Reference step over one edge, from the inputs driven before it
  task automatic clock_edge();
    slot_t west;

    @(posedge clk);
    cycle++;

    pay_line[1] = pay_line[0];
    pay_line[0] = pay_in;
    pay_edges++;

    west.valid = phv_in_valid;
    west.thread = phv_in_thread;
    west.known = 1'b1;
    west.seq = cycle;
    west.data = phv_in_data;
    for (int s = PHV_LATENCY - 1; s > 0; s--)
      phv_line[s] = phv_line[s-1];
    phv_line[0] = west;

    // The data registers have no reset, and at the first edge of a reset
    // they still load the slots that were valid before it. The flags clear.
    model.step(west, res_data);
    if (reset_seen) begin
      opd_loaded |= model.opd_valid;
      out_loaded |= model.stage[7].valid;
    end

    if (!rst_n) begin
      model.reset_maps();
      model.clear_pipeline();
      for (int s = 1; s < 8; s++)
        model.stage[s].known = 1'b1;
      model.opd_known = 1'b1;
      for (int s = 0; s < PHV_LATENCY; s++) begin
        phv_line[s].valid = 1'b0;
        phv_line[s].thread = 1'b0;
      end
      request_valid = 1'b0;
      rdata_expected = 32'd0;
      maps_clear = 1'b1;
      reset_seen = 1'b1;
    end else begin
      // An access registered at the last edge acts at this one, after the
      // slots have used the maps as they stood before it.
      rdata_expected = 32'd0;
      if (request_valid && request_write)
        write_map(request_address, request_data);
      else if (request_valid)
        rdata_expected = read_map(request_address);
      request_valid = cfg_valid;
      request_write = cfg_we;
      request_address = cfg_addr;
      request_data = cfg_wdata;
    end
    slots_out += model.stage[7].valid;

    @(negedge clk);
    check_outputs();
  endtask

  // Output checks, just before the next edge
  task automatic check_outputs();
    slot_t delayed = phv_line[PHV_LATENCY-1];

    if (pay_edges >= PAYLOAD_LATENCY) begin
      if (pay_out !== pay_line[PAYLOAD_LATENCY-1])
        mismatch($sformatf("pay_out is not pay_in of cycle %0d, first at bit %0d",
                           cycle - PAYLOAD_LATENCY, first_difference(pay_out, pay_line[PAYLOAD_LATENCY-1])));
      pay_rose |= pay_out & ~pay_last;
      pay_fell |= ~pay_out & pay_last;
      pay_last = pay_out;
    end

    // Flags are known only once a reset edge has acted
    if (!reset_seen)
      return;

    // PHV at the east pins
    if (phv_out_valid !== delayed.valid || phv_out_thread !== delayed.thread)
      mismatch($sformatf("phv_out valid %b thread %b, expected %b %b from cycle %0d",
                         phv_out_valid, phv_out_thread, delayed.valid, delayed.thread, cycle - PHV_LATENCY));
    if (maps_clear && delayed.valid && phv_out_data !== delayed.data)
      mismatch($sformatf("phv_out_data is not phv_in_data of cycle %0d, first at bit %0d",
                         cycle - PHV_LATENCY, first_difference(phv_out_data, delayed.data)));
    if (out_loaded) begin
      if (phv_out_data !== model.stage[7].data)
        mismatch($sformatf("phv_out_data differs from the merged PHV, first at bit %0d",
                           first_difference(phv_out_data, model.stage[7].data)));
      out_rose |= phv_out_data & ~out_last;
      out_fell |= ~phv_out_data & out_last;
      out_last = phv_out_data;
    end

    // Operands and bypass select
    if (opd_valid !== model.opd_valid || opd_thread !== model.opd_thread)
      mismatch($sformatf("opd valid %b thread %b, expected %b %b",
                         opd_valid, opd_thread, model.opd_valid, model.opd_thread));
    if (opd_loaded && opd_data !== model.opd_data)
      mismatch($sformatf("opd_data differs from the crossbar, first at bit %0d",
                         first_difference(opd_data, model.opd_data)));
    if (byp_sel !== model.byp_sel)
      mismatch($sformatf("byp_sel %b, expected %b", byp_sel, model.byp_sel));

    // Read-back
    if (cfg_rdata !== rdata_expected)
      mismatch($sformatf("cfg_rdata %h, expected %h", cfg_rdata, rdata_expected));
  endtask

  // Stimulus
  task automatic drive_slot(int valid_percent);
    phv_in_valid = $urandom_range(99) < valid_percent;
    phv_in_thread = slot_thread;
    slot_thread = !slot_thread;
    phv_in_data = random_phv();
    if (index_pool_on && $urandom_range(1))
      for (int i = 0; i < CONTAINERS; i++)
        phv_in_data[32*i +: 16] = index_pool[$urandom_range(2)];
    pay_in = random_phv();
    res_data = random_results();
  endtask

  // Random traffic with reads of random addresses in between
  task automatic run_traffic(int cycles, int valid_percent);
    repeat (cycles) begin
      drive_slot(valid_percent);
      cfg_valid = $urandom_range(9) == 0;
      cfg_we = 1'b0;
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
      accesses += cfg_valid;
      clock_edge();
    end
    cfg_valid = 1'b0;
  endtask

  task automatic access(bit write, bit [7:0] address, bit [31:0] value);
    drive_slot(0);
    cfg_valid = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    accesses++;
    clock_edge();
    cfg_valid = 1'b0;
  endtask

  // Reset with traffic still at the pins. The slots restart from a random
  // thread, and a PHV and a read arrive in the first cycle after.
  task automatic reset_tile(int edges);
    rst_n = 1'b0;
    repeat (edges) begin
      drive_slot(80);
      clock_edge();
    end
    rst_n = 1'b1;
    resets++;
    slot_thread = $urandom_range(1);
    drive_slot(100);
    cfg_valid = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = {1'b0, 1'($urandom_range(1)), 6'(32 + $urandom_range(CONTAINERS - 1))};
    accesses++;
    clock_edge();
    cfg_valid = 1'b0;
  endtask

  // Every map register written with random bits, each read back at once
  task automatic write_maps();
    bit [31:0] value;
    for (int t = 0; t < 2; t++) begin
      for (int offset = 0; offset < 64; offset++) begin
        if (offset >= NUM_COLUMNS && offset < 32)
          continue;
        if (offset >= 32 + CONTAINERS && offset < 63)
          continue;
        value = $urandom;
        if (offset == 63)
          value[8] = $urandom_range(3) != 0;
        access(1'b1, 8'(64 * t + offset), value);
        access(1'b0, 8'(64 * t + offset), $urandom);
      end
    end
  endtask

  // Writes to unmapped addresses are dropped and read as 0
  task automatic check_unmapped();
    bit [7:0] unmapped [8] = '{8'h12, 8'h1F, 8'h34, 8'h3E, 8'h52, 8'h74, 8'h80, 8'hFF};
    foreach (unmapped[u]) begin
      access(1'b1, unmapped[u], 32'hFFFF_FFFF);
      access(1'b0, unmapped[u], $urandom);
    end
  endtask

  task automatic run_idle(int cycles);
    repeat (cycles) begin
      drive_slot(0);
      clock_edge();
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int s = 0; s < PHV_LATENCY; s++) begin
      phv_line[s].valid = 1'b0;
      phv_line[s].thread = 1'b0;
    end
    for (int p = 0; p < 3; p++)
      index_pool[p] = $urandom;

    // Power-up reset
    reset_tile(4);

    // Maps at reset, PHVs pass unchanged
    run_traffic(300, 80);
    reset_tile(1 + $urandom_range(3));
    run_traffic(40, 80);

    // Random maps, written while the slots are idle
    run_idle(PHV_LATENCY + 2);
    write_maps();
    check_unmapped();
    run_idle(2);
    index_pool_on = 1'b1;
    run_traffic(300, 90);

    // Reset back to the reset maps
    reset_tile(2);
    run_traffic(40, 90);
    run_idle(PHV_LATENCY + 2);

    // Toggles and bypass cases reached
    if (~pay_rose != '0 || ~pay_fell != '0)
      mismatch("some pay_out bits never rose or never fell");
    if (~out_rose != '0 || ~out_fell != '0)
      mismatch("some phv_out_data bits never rose or never fell");
    if (model.cover_previous + model.cover_both == 0)
      mismatch("byp_sel 01 never expected");
    if (model.cover_earlier + model.cover_idle_gap == 0)
      mismatch("byp_sel 10 never expected");

    $display("%0d cycles, %0d PHVs out, %0d map accesses, %0d resets, byp_sel 01 %0d times, 10 %0d times",
             cycle, slots_out, accesses, resets, model.cover_previous + model.cover_both,
             model.cover_earlier + model.cover_idle_gap);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
