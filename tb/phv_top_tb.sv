// Top-level testbench of phv_top
`include "phv_config.vh"
`include "phv_model_pkg.sv"

module phv_top_tb;

  import phv_model_pkg::*;

  localparam int CHAINS = 8 * `PHV_TILE_CHAINS + `PHV_TOP_CHAINS;
  localparam int REG_HALF_PS = 2500;
  localparam real REG_PERIOD_NS = 2 * REG_HALF_PS / 1000.0;

  // Reset timing at the ports, counted from the cycle in which the reset
  // input falls (core reset edge E is two edges later). Random starts in
  // gate simulation need a longer grace before the first reset has acted.
  localparam int READY_FALL_CYCLES = 3;
  localparam int CLEAR_CYCLES = 12;
  localparam int READY_RISE_LIMIT = 12;
  localparam int ACK_FALL_CYCLES = 4;
  localparam int START_GRACE = 16;

  // Acknowledge deadlines in reg_clk edges. The port captures a request
  // at R0, at the latest four edges after the previous acknowledge rose,
  // and acknowledges it by R7.
  localparam int ACK_LATENCY = 7;
  localparam int PORT_BUSY = 4;
  localparam int ACK_AFTER_CORE_RESET = 8;
  localparam int ACK_AFTER_REG_RESET = 14;
  localparam int REG_TIMEOUT = 200;

  // clk edges from a mid-cycle rise of rst_n to the issue of an access that
  // waited for the core, one edge after the readies rise
  localparam int ISSUE_EDGES = 14;

  // Reads put this on reg_wdata, which the port must ignore. A map word that
  // took it would hold 0x12 (0x112 in idx), which map_code() never gives, so
  // a read that also writes shows in the traffic at the end of map_readback.
  localparam bit [31:0] READ_PATTERN = 32'hFFFF_FFF2;

  // clocks and resets
  logic                    clk = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    reg_rst_n = 1'b0;
  real                     period_ns = 0.7407;
  int                      low_ps = 371;
  int                      high_ps = 370;
  realtime                 clk_rise_time = -1.0;
  realtime                 reg_rise_time = -1.0;
  realtime                 reg_fall_time = -1.0;
  int                      cycle = 0;
  int                      reg_cycle = 0;
  int                      seed = 1;

  // design ports
  logic                    scan_en = 1'b0;
  logic [CHAINS-1:0]       scan_in = '0;
  wire  [CHAINS-1:0]       scan_out;
  logic                    par_valid = 1'b0;
  wire                     par_ready;
  logic [639:0]            par_phv = '0;
  logic                    tm_valid = 1'b0;
  wire                     tm_ready;
  logic [639:0]            tm_phv = '0;
  wire                     dep_ing_valid;
  wire  [639:0]            dep_ing_phv;
  wire                     dep_egr_valid;
  wire  [639:0]            dep_egr_phv;
  logic [639:0]            pay_in = '0;
  wire  [639:0]            pay_out;
  wire  [7:0]              opd_valid;
  wire  [7:0]              opd_thread;
  wire  [8*OPD_BITS-1:0]   opd_data;
  logic [8*RES_BITS-1:0]   res_data = '0;
  wire  [15:0]             byp_sel;
  logic                    reg_req = 1'b0;
  logic                    reg_we = 1'b0;
  logic [15:0]             reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  wire                     reg_ack;
  wire  [31:0]             reg_rdata;

  phv_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .par_valid     (par_valid),
    .par_ready     (par_ready),
    .par_phv       (par_phv),
    .tm_valid      (tm_valid),
    .tm_ready      (tm_ready),
    .tm_phv        (tm_phv),
    .dep_ing_valid (dep_ing_valid),
    .dep_ing_phv   (dep_ing_phv),
    .dep_egr_valid (dep_egr_valid),
    .dep_egr_phv   (dep_egr_phv),
    .pay_in        (pay_in),
    .pay_out       (pay_out),
    .opd_valid     (opd_valid),
    .opd_thread    (opd_thread),
    .opd_data      (opd_data),
    .res_data      (res_data),
    .byp_sel       (byp_sel),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // bench state
  phv_model model;
  string    test_name = "workload";
  int       errors = 0;
  bit       abort_bench = 1'b0;
  bit       trace = 1'b0;
  int       cycle_limit = 60000;

  // core reset tracking
  bit       in_window = 1'b1;
  int       window_grace = START_GRACE;
  int       fall_cycle = 0;
  int       rise_cycle = -1;
  int       phase_cycle = -1;
  int       resyncs = 0;
  bit       dropped_opd [NUM_TILES];
  bit       dropped_dep [2];
  bit       head_reached [NUM_TILES];

  // traffic
  bit       ready_seen [2];
  bit       offer_valid [2];
  phv_t     offer_data [2];
  int       offer_seq [2];
  int       traffic_percent [2];
  int       extra_offers [2];
  int       next_seq [2];
  bit       tag_mode = 1'b0;
  bit       index_mode = 1'b0;
  bit       index_alternating = 1'b0;
  bit [15:0] index_pool [4];
  int       index_pool_size = 1;
  bit       index_walk = 1'b0;
  bit [15:0] walk_index [2];
  bit [15:0] walk_previous [2];
  int       walk_steps [2];
  bit       unchanged_after_reset = 1'b0;
  bit       expect_unchanged = 1'b0;
  int       unchanged_checked = 0;

  // scoreboard
  typedef struct {
    int   seq;
    phv_t data;
    bit   unchanged;
    bit   flushable;
  } entry_t;
  entry_t   entries [2][$];
  int       accepted_count [2];
  int       delivered_count [2];
  int       flushed_count [2];
  int       valid_cycles [2];
  int       measure_from = -1;
  int       measure_to = -1;
  int       measured [2];

  // action units and payload
  bit       history_valid [NUM_TILES][4];
  bit       last_opd_thread [NUM_TILES];
  opd_t     history_data [NUM_TILES][4];
  phv_t     pay_sent [32];
  int       pay_first = -1;
  opd_t     last_opd [NUM_TILES];
  phv_t     last_dep [2];

  // register port
  bit       reg_abort = 1'b0;
  bit       reg_window = 1'b1;
  int       reg_fall_cycle = 0;
  int       reg_release_cycle = -1;
  int       core_release_reg_cycle = -1;
  int       reg_grace = START_GRACE;
  bit       txn_open = 1'b0;
  int       txn_acks = 0;
  int       txn_deadline = 0;
  int       requests = 0;
  bit       req_at_edge = 1'b0;
  bit       req_before_edge = 1'b0;
  bit       ack_last = 1'b0;
  int       ack_rise_cycle = -100;
  bit [31:0] rdata_last = '0;
  int       reg_accesses = 0;
  realtime  ack_time = -1.0;
  realtime  core_rise_time = -1.0;

  // A map write during traffic, whose cycle t at the tile's pins lies between
  // the request and reg_ack. Each candidate model took the write before its
  // step over edge t+4, and the unwritten model stands for a t still to come.
  bit        flight_open = 1'b0;
  bit [15:0] flight_address;
  bit [31:0] flight_value;
  int        flight_first = 0;
  int        flight_last = -1;
  int        flight_close = 0;
  bit        unwritten_fits = 1'b1;
  phv_model  candidates [$];
  int        candidate_t [$];

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0);
      cycle++;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = 1000 + (seed * 1237) % 3000;
    #(phase_ps / 1000.0);
    forever begin
      reg_cycle++;
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #(REG_HALF_PS / 1000.0);
      reg_fall_time = $realtime;
      reg_clk = 1'b0;
      #(REG_HALF_PS / 1000.0);
    end
  end

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    for (int t = 0; t < 2; t++)
      $display("thread %0d: %0d accepted, %0d delivered, %0d flushed by reset",
               t, accepted_count[t], delivered_count[t], flushed_count[t]);
    $display("%0d cycles, %0d register accesses, %0d core resets, %0d errors",
             cycle, reg_accesses, resyncs - 1, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge clk)
    if (abort_bench || cycle > cycle_limit) begin
      if (!abort_bench)
        fail("watchdog: the run did not finish in time");
      finish_bench();
    end

  // ---------------------------------------------------------------------
  // Stimulus tasks

  function automatic phv_t make_phv(bit thread, int seq);
    phv_t data;
    for (int i = 0; i < CONTAINERS; i++)
      data[32*i +: 32] = $urandom;
    if (index_mode)
      for (int i = 0; i < CONTAINERS; i++)
        data[32*i +: 16] = index_pool[$urandom_range(index_pool_size - 1)];
    if (index_alternating)
      for (int i = 0; i < CONTAINERS; i++)
        data[32*i +: 16] = index_pool[(seq + i) % 2];
    if (index_walk) begin
      step_walk(thread, seq);
      for (int i = 0; i < CONTAINERS; i++)
        data[32*i +: 16] = walk_index[thread] ^ 16'((2 * i + thread + 1) * 16'h9E37);
    end
    if (tag_mode)
      data[639:608] = {thread, seq[30:0]};
    return data;
  endfunction

  // Index walk. Successive PHVs of a thread differ in one index bit, taking
  // each bit in turn, so an index bit that is stuck, or ORed in from a
  // second container, makes two indices match. Every sixth PHV repeats the
  // last index and every tenth goes back to the one before, for 01 and 10.
  // Each container and thread adds its own constant, which keeps the steps.
  function automatic void step_walk(bit thread, int seq);
    bit [15:0] last = walk_index[thread];
    if (seq % 6 == 5)
      walk_index[thread] = last;
    else if (seq % 10 == 7)
      walk_index[thread] = walk_previous[thread];
    else begin
      walk_index[thread] = last ^ (16'd1 << (walk_steps[thread] % 16));
      walk_steps[thread]++;
    end
    walk_previous[thread] = last;
  endfunction

  function automatic res_t action(int tile, opd_t operands, int tag);
    res_t columns;
    bit [31:0] a;
    bit [31:0] b;
    for (int m = 0; m < NUM_RESULTS; m++) begin
      a = operands[64*m +: 32];
      b = operands[64*m+32 +: 32];
      columns[32*m +: 32] = a ^ {b[18:0], b[31:19]} ^ (tag * 32'h9E3779B9) ^ {8'(tile), 8'(m), 16'h5A3C};
    end
    return columns;
  endfunction

  function automatic res_t noise();
    res_t columns;
    for (int m = 0; m < NUM_RESULTS; m++)
      columns[32*m +: 32] = $urandom;
    return columns;
  endfunction

  function automatic bit [15:0] tile_address(int tile, bit thread, int offset);
    return {4'(tile + 1), 4'd0, 1'b0, thread, 6'(offset)};
  endfunction

  // Map register codes. Codes of one weight never cover each other, so a
  // read that also picks up a neighbouring register always shows, and the
  // source codes are ordered so that this holds between source j and result
  // entry j too. Every address bit adds a weight that is not a multiple of 5,
  // so registers one address bit apart get different codes. Sources stay
  // below 20.
  function automatic bit [31:0] map_code(int tile, bit thread, int offset);
    int source_codes [5] = '{13, 11, 7, 19, 14};
    int entry_codes [5] = '{15, 23, 27, 29, 30};
    int weights [6] = '{1, 2, 3, 4, 1, 2};
    int index = tile + 3 * thread;
    for (int b = 0; b < 6; b++)
      index += offset[b] * weights[b];
    index %= 5;
    if (offset < 32)
      return source_codes[index];
    if (offset == 63)
      return 32'h100 | entry_codes[index];
    return entry_codes[index];
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard on the tag in container 19, independent of the model

  function automatic void tag_accept(bit thread, int seq, phv_t data);
    entry_t entry;
    entry.seq = seq;
    entry.data = data;
    entry.unchanged = expect_unchanged;
    entry.flushable = 1'b0;
    entries[thread].push_back(entry);
  endfunction

  function automatic void tag_deliver(bit thread, phv_t data);
    int seq = int'(data[638:608]);
    if (data[639] != thread) begin
      fail($sformatf("thread %0d delivered a PHV tagged for the other thread", thread));
      return;
    end
    while (entries[thread].size() > 0 && entries[thread][0].seq < seq) begin
      if (!entries[thread][0].flushable)
        fail($sformatf("thread %0d lost PHV %0d", thread, entries[thread][0].seq));
      void'(entries[thread].pop_front());
    end
    if (entries[thread].size() == 0 || entries[thread][0].seq != seq) begin
      fail($sformatf("thread %0d delivered PHV %0d out of order or twice", thread, seq));
      return;
    end
    if (entries[thread][0].flushable && !in_window)
      fail($sformatf("thread %0d PHV %0d from before the reset delivered after it", thread, seq));
    if (entries[thread][0].unchanged) begin
      unchanged_checked++;
      if (data != entries[thread][0].data)
        fail($sformatf("thread %0d PHV %0d changed after reset, maps should be at reset values", thread, seq));
    end
    void'(entries[thread].pop_front());
  endfunction

  // ---------------------------------------------------------------------
  // Clock cycle: step the model over the edge that opened this cycle,
  // compare, then drive the inputs for the next edge

  always @(negedge clk)
    if (model != null)
      clock_cycle();

  function automatic void clock_cycle();
    bit   accept [2];
    bit   dut_ready [2];
    bit   dut_dep [2];
    phv_t dut_dep_data [2];
    res_t bus [NUM_TILES];
    int   slot;

    dut_ready[0] = par_ready;
    dut_ready[1] = tm_ready;
    dut_dep[0] = dep_ing_valid;
    dut_dep[1] = dep_egr_valid;
    dut_dep_data[0] = dep_ing_phv;
    dut_dep_data[1] = dep_egr_phv;
    for (int t = 0; t < 2; t++)
      accept[t] = offer_valid[t] && ready_seen[t];
    for (int k = 0; k < NUM_TILES; k++)
      bus[k] = res_data[k*RES_BITS +: RES_BITS];

    // model
    // The head leaves reset with tile 0, seven edges before the readies rise
    // with tile 7, and its first slot is ingress. The slot it loads at the
    // edge where the readies rise is therefore egress, and tile 0 shows it
    // two cycles later.
    if (phase_cycle == cycle) begin
      if (opd_thread[0] != 1'b1)
        fail("the first slot after the core reset was not ingress");
      model.set_phase(opd_thread[0]);
    end
    if (flight_open && unwritten_fits && cycle - 4 >= flight_first && (flight_last < 0 || cycle - 4 <= flight_last)) begin
      candidates.push_back(model.copy());
      candidates[$].write_register(flight_address, flight_value);
      candidate_t.push_back(cycle - 4);
    end
    model.step(accept, offer_data, offer_seq, bus);
    foreach (candidates[i])
      candidates[i].step(accept, offer_data, offer_seq, bus);
    if (model.overflow) begin
      fail("a PHV was accepted into a full skid, or waited before the slot order was known");
      model.overflow = 1'b0;
    end

    // transfers
    for (int t = 0; t < 2; t++)
      if (accept[t]) begin
        accepted_count[t]++;
        if (in_window && cycle - fall_cycle > READY_FALL_CYCLES)
          fail($sformatf("thread %0d transfer accepted while the head is in reset", t));
        if (tag_mode)
          tag_accept(t, offer_seq[t], offer_data[t]);
      end

    // end of a core reset; a short pulse can end before ready falls
    if (in_window && rise_cycle >= 0 && cycle - fall_cycle > READY_FALL_CYCLES) begin
      if (dut_ready[0] || dut_ready[1])
        resync();
      else if (cycle - rise_cycle > READY_RISE_LIMIT) begin
        fail("ready did not rise after the core reset");
        abort_bench = 1'b1;
      end
    end

    if (in_window)
      check_window(dut_ready, dut_dep, dut_dep_data);
    else if (flight_open)
      check_flight(dut_ready, dut_dep, dut_dep_data);
    else
      check_run(dut_ready, dut_dep, dut_dep_data);

    for (int t = 0; t < 2; t++)
      if (dut_dep[t] && cycle - fall_cycle >= window_grace) begin
        valid_cycles[t]++;
        if (tag_mode)
          tag_deliver(t, dut_dep_data[t]);
      end

    // payload runs through 16 registers whatever the resets do
    if (pay_first >= 0 && cycle - 16 >= pay_first && pay_out != pay_sent[(cycle - 16) % 32])
      fail("pay_out is not pay_in delayed by 16 cycles");

    // remember what the design showed
    slot = cycle % 4;
    for (int k = 0; k < NUM_TILES; k++) begin
      history_valid[k][slot] = opd_valid[k];
      last_opd_thread[k] = opd_thread[k];
      history_data[k][slot] = opd_data[k*OPD_BITS +: OPD_BITS];
      last_opd[k] = opd_data[k*OPD_BITS +: OPD_BITS];
    end
    last_dep[0] = dep_ing_phv;
    last_dep[1] = dep_egr_phv;

    if (trace && in_window)
      $display("trace %0d age %0d rst_n %0d ready %0d%0d valid %0d%0d opd %b dep %0d%0d model ready %0d%0d skid %0d %0d",
               cycle, cycle - fall_cycle, rst_n, dut_ready[0], dut_ready[1], offer_valid[0], offer_valid[1],
               opd_valid, dut_dep[0], dut_dep[1], model.ready(0), model.ready(1), model.skid_count[0], model.skid_count[1]);

    drive_inputs(accept);
    ready_seen = dut_ready;
  endfunction

  function automatic void resync();
    for (int t = 0; t < 2; t++) begin
      flushed_count[t] += model.count(t) + model.dep_valid[t];
      foreach (entries[t][i])
        entries[t][i].flushable = 1'b1;
    end
    model.resync();
    for (int k = 0; k < NUM_TILES; k++)
      model.tiles[k].opd_data = opd_data[k*OPD_BITS +: OPD_BITS];
    model.dep_data[0] = dep_ing_phv;
    model.dep_data[1] = dep_egr_phv;
    foreach (head_reached[k])
      head_reached[k] = 1'b0;
    in_window = 1'b0;
    window_grace = 0;
    phase_cycle = cycle + 2;
    resyncs++;
    if (unchanged_after_reset)
      expect_unchanged = 1'b1;
  endfunction

  function automatic void check_run(bit dut_ready [2], bit dut_dep [2], phv_t dut_dep_data [2]);
    tile_model tile;
    for (int t = 0; t < 2; t++)
      if (dut_ready[t] != model.ready(t))
        fail($sformatf("%s is %0d, expected %0d", t ? "tm_ready" : "par_ready", dut_ready[t], model.ready(t)));

    for (int k = 0; k < NUM_TILES; k++) begin
      tile = model.tiles[k];
      if (opd_valid[k] != tile.opd_valid)
        fail($sformatf("tile %0d opd_valid is %0d, expected %0d", k, opd_valid[k], tile.opd_valid));
      if (tile.opd_known && opd_thread[k] != tile.opd_thread)
        fail($sformatf("tile %0d opd_thread is %0d, expected %0d", k, opd_thread[k], tile.opd_thread));

      // Stages cleared by reset carry thread 0 until the head's first
      // slots, ingress first, reach them.
      if (!tile.opd_known) begin
        if (head_reached[k] && opd_thread[k] == last_opd_thread[k])
          fail($sformatf("tile %0d opd_thread does not alternate after reset", k));
        if (opd_thread[k])
          head_reached[k] = 1'b1;
      end
      if (opd_data[k*OPD_BITS +: OPD_BITS] != tile.opd_data)
        fail($sformatf("tile %0d opd_data differs (valid %0d thread %0d)", k, tile.opd_valid, tile.opd_thread));
      if (byp_sel[2*k +: 2] != tile.byp_sel)
        fail($sformatf("tile %0d byp_sel is %b, expected %b", k, byp_sel[2*k +: 2], tile.byp_sel));
    end

    for (int t = 0; t < 2; t++) begin
      if (dut_dep[t] != model.dep_valid[t])
        fail($sformatf("%s is %0d, expected %0d", t ? "dep_egr_valid" : "dep_ing_valid", dut_dep[t], model.dep_valid[t]));
      if (dut_dep_data[t] != model.dep_data[t])
        fail($sformatf("%s differs (PHV %0d)", t ? "dep_egr_phv" : "dep_ing_phv", model.dep_seq[t]));
      else if (dut_dep[t] && model.dep_valid[t]) begin
        delivered_count[t]++;
        if (cycle >= measure_from && cycle < measure_to)
          measured[t]++;
      end
    end
  endfunction

  // Outputs that differ from a model, each reported as a failure or only counted
  function automatic int differences(phv_model reference, bit report, bit dut_ready [2], bit dut_dep [2],
                                     phv_t dut_dep_data [2]);
    tile_model tile;
    int        count = 0;

    for (int t = 0; t < 2; t++)
      if (dut_ready[t] != reference.ready(t)) begin
        count++;
        if (report)
          fail($sformatf("%s is %0d, expected %0d", t ? "tm_ready" : "par_ready", dut_ready[t], reference.ready(t)));
      end

    for (int k = 0; k < NUM_TILES; k++) begin
      tile = reference.tiles[k];
      if (opd_valid[k] != tile.opd_valid || tile.opd_known && opd_thread[k] != tile.opd_thread
          || opd_data[k*OPD_BITS +: OPD_BITS] != tile.opd_data || byp_sel[2*k +: 2] != tile.byp_sel) begin
        count++;
        if (report) begin
          if (opd_valid[k] != tile.opd_valid)
            fail($sformatf("tile %0d opd_valid is %0d, expected %0d", k, opd_valid[k], tile.opd_valid));
          if (tile.opd_known && opd_thread[k] != tile.opd_thread)
            fail($sformatf("tile %0d opd_thread is %0d, expected %0d", k, opd_thread[k], tile.opd_thread));
          if (opd_data[k*OPD_BITS +: OPD_BITS] != tile.opd_data)
            fail($sformatf("tile %0d opd_data differs (valid %0d thread %0d)", k, tile.opd_valid, tile.opd_thread));
          if (byp_sel[2*k +: 2] != tile.byp_sel)
            fail($sformatf("tile %0d byp_sel is %b, expected %b", k, byp_sel[2*k +: 2], tile.byp_sel));
        end
      end
    end

    for (int t = 0; t < 2; t++)
      if (dut_dep[t] != reference.dep_valid[t] || dut_dep_data[t] != reference.dep_data[t]) begin
        count++;
        if (report) begin
          if (dut_dep[t] != reference.dep_valid[t])
            fail($sformatf("%s is %0d, expected %0d", t ? "dep_egr_valid" : "dep_ing_valid", dut_dep[t],
                           reference.dep_valid[t]));
          if (dut_dep_data[t] != reference.dep_data[t])
            fail($sformatf("%s differs (PHV %0d)", t ? "dep_egr_phv" : "dep_ing_phv", reference.dep_seq[t]));
        end
      end
    return count;
  endfunction

  // While a map write is in flight every candidate t that the outputs rule
  // out is dropped. Once the slots it could reach have left, the earliest t
  // left becomes the model.
  function automatic void check_flight(bit dut_ready [2], bit dut_dep [2], phv_t dut_dep_data [2]);
    if (unwritten_fits && differences(model, 1'b0, dut_ready, dut_dep, dut_dep_data) > 0)
      unwritten_fits = 1'b0;
    for (int i = candidates.size() - 1; i >= 0; i--)
      if (differences(candidates[i], 1'b0, dut_ready, dut_dep, dut_dep_data) > 0) begin
        candidates.delete(i);
        candidate_t.delete(i);
      end

    for (int t = 0; t < 2; t++)
      if (dut_dep[t])
        delivered_count[t]++;

    if (!unwritten_fits && candidates.size() == 0) begin
      if (flight_last < 0)
        fail($sformatf("write of %h to %h: no cycle from %0d to the acknowledge explains the slots around it",
                       flight_value, flight_address, flight_first));
      else
        fail($sformatf("write of %h to %h: no cycle from %0d to %0d explains the slots around it",
                       flight_value, flight_address, flight_first, flight_last));
      void'(differences(model, 1'b1, dut_ready, dut_dep, dut_dep_data));
      model.write_register(flight_address, flight_value);
      flight_open = 1'b0;
    end else if (flight_last >= 0 && cycle >= flight_close) begin
      if (candidates.size() == 0)
        fail($sformatf("write of %h to %h did not reach the slots after its acknowledge", flight_value, flight_address));
      else begin
        if (unwritten_fits)
          fail($sformatf("write of %h to %h changed no slot in flight", flight_value, flight_address));
        $display("write of %h to %h: the slots fit t from cycle %0d to %0d (request %0d, acknowledge %0d)",
                 flight_value, flight_address, candidate_t[0], candidate_t[$], flight_first, flight_last);
        model = candidates[0];
      end
      candidates.delete();
      candidate_t.delete();
      flight_open = 1'b0;
    end
  endfunction

  // During a core reset the design may drop any slot, but what it still
  // shows must be what the model shows, and a dropped stream stays dropped.
  function automatic void check_window(bit dut_ready [2], bit dut_dep [2], phv_t dut_dep_data [2]);
    tile_model tile;
    opd_t      shown;
    int        age = cycle - fall_cycle;
    bit        cleared;

    if (age < window_grace)
      return;

    for (int t = 0; t < 2; t++)
      if (dut_ready[t] && age >= READY_FALL_CYCLES)
        fail($sformatf("%s is high while the core is in reset", t ? "tm_ready" : "par_ready"));

    // every slot is cleared from edge E+4 until the synchronizer releases
    cleared = age >= CLEAR_CYCLES && (rise_cycle < 0 || cycle <= rise_cycle + 2);
    if (cleared && (opd_valid != 8'd0 || opd_thread != 8'd0 || byp_sel != 16'd0 || dut_dep[0] || dut_dep[1]))
      fail($sformatf("slots not cleared %0d cycles into reset: opd_valid %b opd_thread %b byp_sel %h deparser valid %0d%0d",
                     age, opd_valid, opd_thread, byp_sel, dut_dep[0], dut_dep[1]));

    for (int k = 0; k < NUM_TILES; k++) begin
      tile = model.tiles[k];
      shown = opd_data[k*OPD_BITS +: OPD_BITS];
      if (opd_valid[k]) begin
        if (!tile.opd_valid || dropped_opd[k])
          fail($sformatf("tile %0d shows operands that the reset should have removed", k));
        else if (opd_thread[k] != tile.opd_thread || shown != tile.opd_data || byp_sel[2*k +: 2] != tile.byp_sel)
          fail($sformatf("tile %0d operands or bypass select differ during reset", k));
      end else begin
        if (tile.opd_valid)
          dropped_opd[k] = 1'b1;
        if (byp_sel[2*k +: 2] != 2'b00)
          fail($sformatf("tile %0d byp_sel is %b on an idle slot during reset", k, byp_sel[2*k +: 2]));
        if (shown != last_opd[k] && shown != tile.opd_data)
          fail($sformatf("tile %0d opd_data changed on an idle slot during reset", k));
      end
    end

    for (int t = 0; t < 2; t++) begin
      if (dut_dep[t]) begin
        if (!model.dep_valid[t] || dropped_dep[t])
          fail($sformatf("thread %0d delivered a PHV that the reset should have removed", t));
        else if (dut_dep_data[t] != model.dep_data[t])
          fail($sformatf("thread %0d delivered PHV %0d with wrong data during reset", t, model.dep_seq[t]));
        else
          delivered_count[t]++;
      end else begin
        if (model.dep_valid[t]) begin
          dropped_dep[t] = 1'b1;
          flushed_count[t]++;
        end
        if (dut_dep_data[t] != last_dep[t] && dut_dep_data[t] != model.dep_data[t])
          fail($sformatf("thread %0d deparser data changed without a PHV during reset", t));
      end
    end
  endfunction

  function automatic void drive_inputs(bit accept [2]);
    int slot;
    bit go;

    for (int t = 0; t < 2; t++) begin
      if (accept[t])
        offer_valid[t] = 1'b0;
      if (!offer_valid[t]) begin
        go = extra_offers[t] > 0 || $urandom_range(99) < traffic_percent[t];
        if (go) begin
          if (extra_offers[t] > 0)
            extra_offers[t]--;
          offer_valid[t] = 1'b1;
          offer_seq[t] = next_seq[t];
          next_seq[t]++;
          offer_data[t] = make_phv(t, offer_seq[t]);
        end
      end
    end
    par_valid = offer_valid[0];
    par_phv = offer_data[0];
    tm_valid = offer_valid[1];
    tm_phv = offer_data[1];

    // action units: results during c5 of each slot, from its c2 operands
    slot = (cycle + 1) % 4;
    for (int k = 0; k < NUM_TILES; k++)
      if (cycle >= 3 && history_valid[k][slot])
        res_data[k*RES_BITS +: RES_BITS] = action(k, history_data[k][slot], cycle);
      else
        res_data[k*RES_BITS +: RES_BITS] = noise();

    for (int i = 0; i < CONTAINERS; i++)
      pay_in[32*i +: 32] = $urandom;
    pay_sent[cycle % 32] = pay_in;
    if (pay_first < 0)
      pay_first = cycle;
  endfunction

  // ---------------------------------------------------------------------
  // Outputs change only at their own clock's rising edge

  bit watch_edges = 1'b0;

  always @(par_ready or tm_ready or dep_ing_valid or dep_egr_valid or opd_valid or opd_thread or byp_sel)
    if (watch_edges && $realtime != clk_rise_time)
      fail("a core control output changed between clk edges");

  always @(dep_ing_phv or dep_egr_phv or opd_data or pay_out)
    if (watch_edges && $realtime != clk_rise_time)
      fail("a core data output changed between clk edges");

  always @(reg_ack or reg_rdata)
    if (watch_edges && $realtime != reg_rise_time)
      fail("a register port output changed between reg_clk edges");

  // ---------------------------------------------------------------------
  // Register port monitor

  always @(posedge reg_clk) begin
    req_before_edge <= req_at_edge;
    req_at_edge <= reg_req;
  end

  always @(negedge reg_clk)
    reg_monitor();

  function automatic void reg_monitor();
    bit rise = reg_ack && !ack_last;
    bit fall = !reg_ack && ack_last;
    int age = reg_cycle - reg_fall_cycle;

    // the port reset acts up to four edges after reg_rst_n falls, which
    // may be after a short pulse has ended
    if (reg_window && reg_rst_n && age > ACK_FALL_CYCLES && reg_cycle > reg_release_cycle)
      reg_window = 1'b0;

    if (reg_window && age < reg_grace) begin
      ack_last = reg_ack;
      rdata_last = reg_rdata;
      return;
    end

    if (reg_window && !reg_rst_n && age >= ACK_FALL_CYCLES && (reg_ack || reg_rdata != 32'd0))
      fail("reg_ack or reg_rdata not cleared by reg_rst_n");

    if (rise) begin
      ack_time = $realtime;
      ack_rise_cycle = reg_cycle;
      if (!req_at_edge && !(reg_window && age < ACK_FALL_CYCLES))
        fail("reg_ack rose while reg_req was low");
      else if (txn_acks > 0)
        fail("reg_ack rose twice for one request");
      txn_acks++;
    end
    if (fall && req_before_edge && !reg_window)
      fail("reg_ack fell before the design saw reg_req fall");
    if (reg_ack && ack_last && !req_at_edge && !req_before_edge && !reg_window)
      fail("reg_ack still high at the first edge with reg_req low");
    if (reg_rdata != rdata_last && !rise && !(reg_window && reg_rdata == 32'd0))
      fail("reg_rdata changed without an acknowledge");

    // acknowledge deadline, moved out by either reset
    if (txn_open && reg_req && !reg_ack && !reg_window) begin
      if (!rst_n || in_window && core_release_reg_cycle < 0)
        txn_deadline = reg_cycle + ACK_AFTER_CORE_RESET;
      if (reg_cycle == txn_deadline)
        fail($sformatf("no acknowledge for the access to %h within its deadline", reg_addr));
    end

    if (trace)
      $display("reg %0d req %0d ack %0d rdata %h deadline %0d rst %0d%0d", reg_cycle, reg_req, reg_ack, reg_rdata,
               txn_deadline, rst_n, reg_rst_n);
    ack_last = reg_ack;
    rdata_last = reg_rdata;
  endfunction

  // ---------------------------------------------------------------------
  // Register requester

  // Acknowledge deadline of a request raised now
  function automatic int request_deadline();
    int deadline = reg_cycle + 1;
    if (deadline < ack_rise_cycle + PORT_BUSY)
      deadline = ack_rise_cycle + PORT_BUSY;
    deadline += ACK_LATENCY;
    if (reg_release_cycle >= 0 && deadline < reg_release_cycle + ACK_AFTER_REG_RESET)
      deadline = reg_release_cycle + ACK_AFTER_REG_RESET;
    if (core_release_reg_cycle >= 0 && deadline < core_release_reg_cycle + ACK_AFTER_CORE_RESET)
      deadline = core_release_reg_cycle + ACK_AFTER_CORE_RESET;
    return deadline;
  endfunction

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] value,
                            output bit [31:0] read_data, output bit done);
    int waited = 0;
    if ($realtime != reg_fall_time)
      @(negedge reg_clk);
    while (reg_ack && !reg_abort)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : READ_PATTERN;
    reg_req = 1'b1;
    txn_acks = 0;
    txn_open = 1'b1;
    txn_deadline = request_deadline();
    requests++;
    done = 1'b0;
    read_data = '0;
    while (!done && !reg_abort && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack && !reg_abort)
        done = 1'b1;
    end
    if (done)
      read_data = reg_rdata;
    if (!reg_abort)
      reg_req = 1'b0;
    waited = 0;
    while (done && reg_ack && !reg_abort && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == REG_TIMEOUT)
      fail("reg_ack did not fall after reg_req fell");
    txn_open = 1'b0;
    reg_accesses++;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit        done;
    reg_access(1'b1, address, value, read_data, done);
    if (done && read_data != 32'd0)
      fail($sformatf("write to %h acknowledged with read data %h", address, read_data));
    model.write_register(address, value);
  endtask

  task automatic read_register(bit [15:0] address);
    bit [31:0] read_data;
    bit [31:0] expected;
    bit        done;
    reg_access(1'b0, address, 32'd0, read_data, done);
    expected = model.read_register(address);
    if (read_data != expected)
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
  endtask

  task automatic read_expect(bit [15:0] address, bit [31:0] first, bit [31:0] second, output bit [31:0] read_data);
    bit done;
    reg_access(1'b0, address, 32'd0, read_data, done);
    if (read_data != first && read_data != second)
      fail($sformatf("read of %h gave %h, expected %h or %h", address, read_data, first, second));
  endtask

  // A requester that keeps reg_req high through a port reset, reset_at
  // reg_clk cycles after raising it. After the release the access must be
  // captured again and carried out as a new one. With core_between the
  // access completes first and a core reset then clears the register.
  task automatic held_access(bit write, bit [15:0] address, bit [31:0] value, int reset_at, bit core_between,
                             output bit [31:0] read_data);
    int waited = 0;

    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : READ_PATTERN;
    reg_req = 1'b1;
    txn_acks = 0;
    txn_open = 1'b1;
    txn_deadline = request_deadline();
    requests++;

    repeat (reset_at)
      @(negedge reg_clk);
    if (core_between) begin
      while (!reg_ack)
        @(negedge reg_clk);
      core_reset(10);
      wait_synced();
    end
    reg_reset(4, 0, 1'b0, 1'b1);
    txn_acks = 0;
    txn_deadline = reg_release_cycle + ACK_AFTER_REG_RESET;

    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == REG_TIMEOUT)
      fail($sformatf("access to %h held through a port reset did not complete", address));
    txn_open = 1'b0;
    reg_accesses++;
  endtask

  // Waits for a falling reg_clk edge at which a request raised on an idle
  // port is captured 420 to 620 ps before a clk edge. That edge is then C1
  // of the handshake table, clear of both setup windows, and the falling
  // clk edge before it comes after R0.
  task automatic wait_request_phase();
    int period_ps = low_ps + high_ps;
    int since_ps;
    int gap_ps;

    repeat (2)
      @(negedge reg_clk);
    forever begin
      since_ps = $rtoi(($realtime - clk_rise_time) * 1000.0 + 0.5) + REG_HALF_PS;
      gap_ps = period_ps - since_ps % period_ps;
      if (gap_ps >= 420 && gap_ps <= 620)
        break;
      @(negedge reg_clk);
    end
  endtask

  // A map write during traffic, checked by check_flight
  task automatic write_in_flight(bit [15:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit        done;
    int        tile = address[15:12] - 1;

    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    flight_address = address;
    flight_value = value;
    flight_first = 1 << 30;
    flight_last = -1;
    unwritten_fits = 1'b1;
    flight_open = 1'b1;
    fork
      reg_access(1'b1, address, value, read_data, done);
      begin
        @(posedge reg_clk);
        flight_first = cycle + 1;
        while (!reg_ack)
          @(negedge clk);
        flight_last = reg_rise_time >= clk_rise_time ? cycle : cycle - 1;
        flight_close = flight_last + 64 - 7 * tile;
      end
    join
    while (flight_open)
      @(negedge clk);
  endtask

  function automatic void raise_request(bit write, bit [15:0] address, bit [31:0] value);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : READ_PATTERN;
    reg_req = 1'b1;
    txn_acks = 0;
    txn_open = 1'b1;
    txn_deadline = request_deadline();
    requests++;
  endfunction

  // What a map register holds after a write of value
  function automatic bit [31:0] stored_bits(bit [15:0] address, bit [31:0] value);
    phv_model scratch = model.copy();
    scratch.write_register(address, value);
    return scratch.read_register(address);
  endfunction

  // Waits for a reg_clk edge and gives a fall time lead ns before the next.
  // A clk_phase of 0 or more also places the fall that far after a clk edge,
  // to within 190 ps, by waiting for the reg_clk cycle that gives it (the
  // phase moves 187 ps a cycle).
  task automatic place_fall(realtime lead, realtime clk_phase, output realtime fall_time);
    realtime clk_period = (low_ps + high_ps) / 1000.0;
    realtime phase;
    forever begin
      @(posedge reg_clk);
      fall_time = $realtime + REG_PERIOD_NS - lead;
      phase = fall_time - clk_rise_time;
      phase -= clk_period * $floor(phase / clk_period);
      if (clk_phase < 0 || phase >= clk_phase && phase < clk_phase + 0.19)
        break;
    end
  endtask

  // A read held until reg_ack across a reg_rst_n pulse placed by place_fall.
  // The read is raised before the fall (0), in the middle of the pulse (1) or
  // just after the first reg_clk edge after the release (2).
  task automatic pulse_read(bit [15:0] address, realtime lead, realtime clk_phase, realtime width, int raise);
    bit [31:0] expected = model.read_register(address);
    realtime   fall_time;
    int        waited = 0;

    @(negedge reg_clk);
    while (reg_ack || reg_window)
      @(negedge reg_clk);
    place_fall(lead, clk_phase, fall_time);

    fork
      reg_pulse(fall_time, width);
      begin
        if (raise == 1)
          #(fall_time + width / 2 - $realtime);
        else if (raise == 2) begin
          #(fall_time + width - $realtime);
          @(posedge reg_clk);
        end
        #0.01;
        raise_request(1'b0, address, 32'd0);
      end
    join
    if (raise < 2 && txn_deadline < reg_release_cycle + ACK_AFTER_REG_RESET)
      txn_deadline = reg_release_cycle + ACK_AFTER_REG_RESET;

    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack && reg_rdata != expected)
      fail($sformatf("read of %h across a %0.1f ns port reset (lead %0.2f ns, raise %0d) gave %h, expected %h",
                     address, width, lead, raise, reg_rdata, expected));
    reg_req = 1'b0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == REG_TIMEOUT)
      fail($sformatf("read of %h across a short port reset did not complete", address));
    txn_open = 1'b0;
    reg_accesses++;
  endtask

  // A write whose requester is reset with the port. It is raised now, or at
  // raise_time inside the pulse. From the fall of reg_rst_n (at_fall), or
  // else from the third reg_clk edge after it, when the port's reset has
  // acted, reg_req is low and the idle bus shows a write of other_value to
  // other.
  task automatic abandoned_write(bit [15:0] target, bit [31:0] value, bit [15:0] other, bit [31:0] other_value,
                                 realtime fall_time, realtime width, bit at_fall, realtime raise_time = -1.0);
    if (raise_time < 0)
      raise_request(1'b1, target, value);
    fork
      reg_pulse(fall_time, width);
      if (raise_time >= 0) begin
        #(raise_time - $realtime);
        raise_request(1'b1, target, value);
      end
      begin
        #(fall_time - $realtime);
        if (!at_fall) begin
          repeat (3)
            @(posedge reg_clk);
          #0.01;
        end
        reg_req = 1'b0;
        reg_we = 1'b1;
        reg_addr = other;
        reg_wdata = other_value;
        txn_open = 1'b0;
      end
    join
    reg_accesses++;
  endtask

  // The target keeps its value or takes the written bits, and other keeps its value
  task automatic check_abandoned(bit [15:0] target, bit [31:0] value, bit [15:0] other);
    bit [31:0] read_data;
    read_expect(target, model.read_register(target), stored_bits(target, value), read_data);
    model.write_register(target, read_data);
    read_register(other);
  endtask

  // An abandoned write that waits for the end of a core reset, released so
  // that the write would be issued gap to gap + 0.3 ns after a reg_clk edge,
  // with reg_rst_n falling lead ns before that edge. With a short lead the
  // issue comes after the edge where the port sees reg_req low and the new
  // bus, but before the handshake flags reset, so it must still carry the bus
  // of its request. With dropped set the issue would come after the
  // synchronized request has fallen, so the write must not be carried out.
  task automatic write_at_core_release(bit [15:0] target, bit [31:0] value, bit [15:0] other, bit [31:0] other_value,
                                       realtime lead, realtime gap, bit dropped = 1'b0);
    realtime clk_period = (low_ps + high_ps) / 1000.0;
    realtime issue_time;
    realtime since;
    int      low_cycles = 20;

    @(negedge clk);
    forever begin
      issue_time = clk_rise_time + (1 + low_cycles + ISSUE_EDGES) * clk_period;
      since = issue_time - reg_rise_time;
      since -= REG_PERIOD_NS * $floor(since / REG_PERIOD_NS);
      if (since >= gap && since < gap + 0.3)
        break;
      low_cycles++;
    end

    fork
      core_reset(low_cycles);
      begin
        wait (!rst_n);
        @(negedge reg_clk);
        abandoned_write(target, value, other, other_value, issue_time - since - lead, 0.4, 1'b1);
      end
    join
    wait_synced();
    if (dropped) begin
      read_register(target);
      read_register(other);
    end else
      check_abandoned(target, value, other);
  endtask

  // A 0.36 ns port reset 2 ns into a write, and a 16 ns core reset just after
  // it, with a requester that lets go once the port's reset has acted
  task automatic write_over_resets(bit [15:0] target, bit [31:0] value, bit [15:0] other, bit [31:0] other_value);
    realtime edge_time;

    @(posedge reg_clk);
    edge_time = $realtime;
    #0.01;
    fork
      abandoned_write(target, value, other, other_value, edge_time + 2.0, 0.36, 1'b0);
      begin
        #(edge_time + 2.5 - $realtime);
        core_fall();
        #16.2;
        core_rise();
      end
    join
    wait_synced();
  endtask

  task automatic read_all_maps();
    for (int k = 0; k < NUM_TILES; k++)
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < NUM_COLUMNS; j++)
          read_register(tile_address(k, t, j));
        for (int i = 0; i < CONTAINERS; i++)
          read_register(tile_address(k, t, 32 + i));
        read_register(tile_address(k, t, 63));
      end
  endtask

  // ---------------------------------------------------------------------
  // Sequencing tasks

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_synced();
    while (in_window || cycle <= phase_cycle)
      @(negedge clk);
  endtask

  task automatic quiesce(bit thread);
    traffic_percent[thread] = 0;
    while (offer_valid[thread] || model.count(thread) > 0 || in_window)
      @(negedge clk);
    cycles(2);
  endtask

  task automatic drain();
    traffic_percent[0] = 0;
    traffic_percent[1] = 0;
    while (offer_valid[0] || offer_valid[1] || model.count(0) + model.count(1) > 0 || in_window)
      @(negedge clk);
    cycles(4);
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(60);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
    @(negedge clk);
    #0.01;
    rst_n = 1'b1;
    rise_cycle = cycle;
    core_rise_time = $realtime;
    core_release_reg_cycle = reg_cycle;
    wait_synced();
    watch_edges = 1'b1;
  endtask

  // Core reset; early_ps > 0 places each change that many ps before a clk edge
  task automatic core_reset(int low_cycles, int early_ps = 0);
    @(negedge clk);
    if (early_ps > 0)
      #((low_ps - early_ps) / 1000.0);
    else
      #0.01;
    core_fall();
    cycles(low_cycles);
    if (early_ps > 0)
      #((low_ps - early_ps) / 1000.0);
    else
      #0.01;
    core_rise();
  endtask

  function automatic void core_fall();
    rst_n = 1'b0;
    fall_cycle = cycle;
    rise_cycle = -1;
    core_release_reg_cycle = -1;
    in_window = 1'b1;
    expect_unchanged = 1'b0;
    foreach (dropped_opd[k])
      dropped_opd[k] = 1'b0;
    dropped_dep[0] = 1'b0;
    dropped_dep[1] = 1'b0;
  endfunction

  function automatic void core_rise();
    rst_n = 1'b1;
    rise_cycle = cycle;
    core_rise_time = $realtime;
    core_release_reg_cycle = reg_cycle;
    if (txn_open && txn_deadline < reg_cycle + ACK_AFTER_CORE_RESET)
      txn_deadline = reg_cycle + ACK_AFTER_CORE_RESET;
  endfunction

  // Register port reset. The requester is reset with it and drops reg_req,
  // unless hold keeps its request standing through the reset.
  task automatic reg_reset(int low_cycles, int early_ps = 0, bit near_clk = 1'b0, bit hold = 1'b0);
    if (near_clk) begin
      @(negedge clk);
      #((low_ps - early_ps) / 1000.0);
    end else begin
      @(negedge reg_clk);
      if (early_ps > 0)
        #((REG_HALF_PS - early_ps) / 1000.0);
    end
    reg_rst_n = 1'b0;
    if (!hold) begin
      reg_abort = 1'b1;
      reg_req = 1'b0;
    end
    reg_fall_cycle = reg_cycle;
    reg_release_cycle = 1 << 30;
    reg_grace = 0;
    reg_window = 1'b1;
    repeat (low_cycles)
      @(negedge reg_clk);
    if (early_ps > 0 && !near_clk)
      #((REG_HALF_PS - early_ps) / 1000.0);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
    reg_release_cycle = reg_cycle;
    if (early_ps > 0 && !near_clk)
      @(negedge reg_clk);
  endtask

  // A reg_rst_n pulse from fall_time on, with the bookkeeping of reg_reset
  task automatic reg_pulse(realtime fall_time, realtime width);
    #(fall_time - $realtime);
    reg_rst_n = 1'b0;
    reg_fall_cycle = reg_cycle;
    reg_release_cycle = 1 << 30;
    reg_grace = 0;
    reg_window = 1'b1;
    #(width);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
  endtask

  // ---------------------------------------------------------------------
  // Map programming

  // Column j of tile k takes container j + 2k + t in thread t, so every
  // column select flips between the threads, and over the tiles each column
  // meets 16 of the 20 containers. Container i takes result column i + k in
  // thread (i + k) mod 2 and keeps its value in the other, so both threads use
  // every result column and every container meets 8 of the 9. run_selects
  // writes the selects that these leave out.
  task automatic program_virus_maps();
    int offset;

    for (int k = 0; k < NUM_TILES; k++) begin
      for (int t = 0; t < 2; t++) begin
        offset = 2 * k + t;
        for (int j = 0; j < NUM_COLUMNS; j++)
          write_register(tile_address(k, t, j), (j + offset) % CONTAINERS);
        write_register(tile_address(k, t, 63), 32'h100 | ((NUM_COLUMNS + offset) % CONTAINERS));
      end

      for (int i = 0; i < CONTAINERS; i++)
        write_register(tile_address(k, (i + k) % 2, 32 + i), 32'h10 | ((i + k) % NUM_RESULTS));
    end
  endtask

  // Random maps that never write container 19, which carries the tag
  task automatic program_tagged_maps(int tile, bit thread, int writes);
    int offset;
    bit [31:0] value;
    repeat (writes) begin
      case ($urandom_range(2))
        0: begin
          offset = $urandom_range(NUM_COLUMNS - 1);
          value = $urandom;
        end
        1: begin
          offset = 32 + $urandom_range(CONTAINERS - 2);
          value = $urandom;
        end
        default: begin
          offset = 63;
          value = $urandom;
          value[8] = 1'b1;
        end
      endcase
      write_register(tile_address(tile, thread, offset), value);
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Power virus: both threads valid every cycle, every select flipping
  task automatic run_workload();
    int window = 12000;
    int start;
    real ingress;
    real egress;

    start_reset();
    program_virus_maps();
    $display("maps programmed by cycle %0d", cycle);

    traffic_percent[0] = 100;
    traffic_percent[1] = 100;
    start = cycle;
    measure_from = cycle + 200;
    measure_to = measure_from + window;
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    while (cycle < measure_to)
      @(negedge clk);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    drain();

    ingress = measured[0] * 1000.0 / (window * period_ns);
    egress = measured[1] * 1000.0 / (window * period_ns);
    $display("%0d ingress and %0d egress PHVs in %0d cycles", measured[0], measured[1], window);
    $display("FIGURE ingress_mpps %0.2f", ingress);
    $display("FIGURE egress_mpps %0.2f", egress);
    $display("FIGURE cycles %0d", cycle);
    if (ingress < 675.0 || egress < 675.0)
      fail("throughput below 675 million PHVs per second per thread");
  endtask

  // Idle slots and skid back-pressure
  task automatic run_backpressure();
    int percents [6] = '{0, 5, 25, 50, 80, 100};
    int previous_count;

    tag_mode = 1'b1;
    start_reset();
    for (int k = 0; k < NUM_TILES; k += 3) begin
      program_tagged_maps(k, 1'b0, 6);
      program_tagged_maps(k, 1'b1, 6);
    end

    for (int phase = 0; phase < 16; phase++) begin
      traffic_percent[0] = percents[$urandom_range(5)];
      traffic_percent[1] = percents[$urandom_range(5)];
      if (phase == 0 || phase == 1) begin
        traffic_percent[phase] = 100;
        traffic_percent[1 - phase] = 0;
      end
      cycles(300);
    end

    // one PHV between idle slots is offered to its deparser for one cycle
    for (int t = 0; t < 3; t++) begin
      drain();
      previous_count = valid_cycles[0] + valid_cycles[1];
      if (t < 2)
        extra_offers[t] = 1;
      else begin
        extra_offers[0] = 1;
        extra_offers[1] = 1;
      end
      cycles(100);
      if (valid_cycles[0] + valid_cycles[1] - previous_count != (t < 2 ? 1 : 2))
        fail($sformatf("a lone PHV gave %0d deparser valid cycles", valid_cycles[0] + valid_cycles[1] - previous_count));
    end
    drain();
  endtask

  // Map writes to an idle thread while the other runs, and read-back
  task automatic run_map_writes();
    bit [15:0] unmapped [$];
    bit [15:0] written [$];
    bit [15:0] address;
    int tile;
    bit thread;
    int offset;

    start_reset();
    traffic_percent[0] = 70;
    traffic_percent[1] = 70;

    // top registers
    read_register(16'h0000);
    write_register(16'h0000, 32'hFFFF_FFFF);
    read_register(16'h0000);

    // holes in the map read 0 and ignore writes
    unmapped.push_back(16'h0001);
    unmapped.push_back(16'h0FFF);
    unmapped.push_back(16'h9000);
    unmapped.push_back(16'hF03F);
    unmapped.push_back(tile_address(0, 1'b0, NUM_COLUMNS));
    unmapped.push_back(tile_address(3, 1'b1, 31));
    unmapped.push_back(tile_address(5, 1'b0, 32 + CONTAINERS));
    unmapped.push_back(tile_address(7, 1'b1, 62));
    unmapped.push_back(16'h1080);
    unmapped.push_back(16'h80FF);
    unmapped.push_back(16'h2100);
    unmapped.push_back(16'h8F3F);
    foreach (unmapped[i]) begin
      read_register(unmapped[i]);
      write_register(unmapped[i], $urandom | 32'h1);
      read_register(unmapped[i]);
    end

    // bursts of writes to one tile of an idle thread
    for (int burst = 0; burst < 12; burst++) begin
      thread = burst % 2;
      tile = $urandom_range(NUM_TILES - 1);
      traffic_percent[!thread] = 100;
      quiesce(thread);
      for (int w = 0; w < 6; w++) begin
        case ($urandom_range(2))
          0: offset = $urandom_range(NUM_COLUMNS - 1);
          1: offset = 32 + $urandom_range(CONTAINERS - 1);
          default: offset = 63;
        endcase
        address = tile_address(tile, thread, offset);
        write_register(address, $urandom);
        written.push_back(address);
      end
      traffic_percent[thread] = 100;
      cycles(150);
      traffic_percent[0] = 60;
      traffic_percent[1] = 60;
    end

    // read-back during traffic
    foreach (written[i])
      read_register(written[i]);
    drain();
  endtask

  // Every map register of every tile, written with its own code and read back
  task automatic run_map_readback();
    bit [15:0] holes [$];
    bit [5:0]  mapped;

    start_reset();

    // write every register
    for (int k = 0; k < NUM_TILES; k++)
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < NUM_COLUMNS; j++)
          write_register(tile_address(k, t, j), map_code(k, t, j));
        for (int i = 0; i < CONTAINERS; i++)
          write_register(tile_address(k, t, 32 + i), map_code(k, t, 32 + i));
        write_register(tile_address(k, t, 63), map_code(k, t, 63));
      end

    // holes one address bit away from a map register
    for (int k = 0; k < NUM_TILES; k++) begin
      mapped = (k % 2) ? 6'(32 + (3 * k) % CONTAINERS) : 6'((5 * k + 1) % NUM_COLUMNS);
      holes.push_back(tile_address(k, k % 2, NUM_COLUMNS + (3 * k) % (32 - NUM_COLUMNS)));
      holes.push_back(tile_address(k, !(k % 2), 63) ^ (16'd1 << (k % 4)));
      holes.push_back(tile_address(k, k % 2, mapped) | 16'h0080);
      holes.push_back(tile_address(k, !(k % 2), mapped) | (16'h0100 << (k % 4)));
    end
    foreach (holes[i]) begin
      write_register(holes[i], 32'hFFFF_FFFF);
      read_register(holes[i]);
    end

    // read back, after the writes to the holes
    read_all_maps();

    // Traffic through the maps comes last, so that it also shows a map
    // word that a read or a hole write has changed.
    traffic_percent[0] = 100;
    traffic_percent[1] = 100;
    cycles(150);
    drain();
  endtask

  // Bypass selects with repeated indices and idle slots in the history
  task automatic run_bypass();
    int sum_previous = 0;
    int sum_earlier = 0;
    int sum_both = 0;
    int sum_gap = 0;
    int sum_miss = 0;

    tag_mode = 1'b1;
    index_mode = 1'b1;
    index_pool[0] = 16'h00A5;
    index_pool[1] = 16'h5A00;
    index_pool[2] = 16'hFFFF;
    index_pool_size = 3;
    start_reset();

    for (int k = 0; k < NUM_TILES; k++) begin
      write_register(tile_address(k, 1'b0, 63), 32'h100 | ((3 * k) % 19));
      write_register(tile_address(k, 1'b1, 63), (k == 3 ? 32'h000 : 32'h100) | ((5 * k + 1) % 19));
    end
    write_register(tile_address(5, 1'b0, 63), 32'h100 | 25);
    write_register(tile_address(2, 1'b0, 32 + 7), 32'h10 | 3);
    write_register(tile_address(2, 1'b1, 32 + 4), 32'h10 | 1);

    for (int phase = 0; phase < 10; phase++) begin
      traffic_percent[0] = $urandom_range(100, 30);
      traffic_percent[1] = $urandom_range(100, 30);
      cycles(300);
    end
    index_pool_size = 1;
    traffic_percent[0] = 100;
    traffic_percent[1] = 50;
    cycles(300);
    drain();

    for (int k = 0; k < NUM_TILES; k++) begin
      sum_previous += model.tiles[k].cover_previous;
      sum_earlier += model.tiles[k].cover_earlier;
      sum_both += model.tiles[k].cover_both;
      sum_gap += model.tiles[k].cover_idle_gap;
      sum_miss += model.tiles[k].cover_miss;
    end
    $display("bypass selects: %0d previous, %0d both, %0d earlier, %0d earlier after an idle slot, %0d none",
             sum_previous, sum_both, sum_earlier, sum_gap, sum_miss);
    if (sum_previous < 20 || sum_both < 20 || sum_earlier < 20 || sum_gap < 20 || sum_miss < 20)
      fail("the run did not reach every bypass case");
  endtask

  // Core reset alone in mid-traffic, and an access right after it
  task automatic run_core_reset();
    bit [31:0] read_data;
    bit [15:0] probe;

    tag_mode = 1'b1;
    unchanged_after_reset = 1'b1;
    start_reset();
    expect_unchanged = 1'b0;

    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < NUM_TILES; k += 2 + round) begin
        program_tagged_maps(k, 1'b0, 5);
        program_tagged_maps(k, 1'b1, 5);
      end
      probe = tile_address(round, 1'b1, 63);
      write_register(probe, 32'h100 | (round + 3));

      traffic_percent[0] = round == 1 ? 60 : 100;
      traffic_percent[1] = round == 2 ? 40 : 100;
      cycles(200 + 37 * round);

      core_reset(20 + 9 * round);
      read_expect(probe, 32'd0, 32'd0, read_data);
      wait_synced();
      cycles(300);
      quiesce(1'b0);
      quiesce(1'b1);
      expect_unchanged = 1'b0;
    end
    drain();
    $display("%0d PHVs checked unchanged after a reset", unchanged_checked);
    if (unchanged_checked < 200)
      fail("too few PHVs passed after a reset");
  endtask

  // Register port reset alone in mid-traffic, and an access right after it
  task automatic run_reg_reset();
    int        hold_positions [5] = '{0, 3, 6, 9, 1};
    bit [31:0] read_data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [15:0] target;
    bit [15:0] other;
    bit        done;
    int        raised;

    tag_mode = 1'b1;
    start_reset();
    for (int k = 0; k < NUM_TILES; k++)
      write_register(tile_address(k, 1'b1, 63), 32'h100 | k);
    write_register(tile_address(0, 1'b0, 5), 32'd7);

    traffic_percent[0] = 100;
    traffic_percent[1] = 70;
    for (int position = 0; position < 14; position++) begin
      target = tile_address(position % NUM_TILES, 1'b1, 63);
      other = (position % 3 == 0) ? 16'h0000 : tile_address(0, 1'b0, 5);
      old_value = model.read_register(target);
      new_value = 32'h100 | (old_value[4:0] + 5'd9);
      if (position % 2)
        quiesce(1'b1);

      raised = requests;
      fork
        reg_access(position % 2, target, new_value, read_data, done);
        begin
          wait (requests != raised);
          repeat (position) @(negedge reg_clk);
          reg_reset(5);
        end
      join

      // first access after the reset, raised as the reset ends
      read_register(other);
      read_expect(target, old_value, position % 2 ? new_value : old_value, read_data);
      model.write_register(target, read_data);
      traffic_percent[1] = 70;
      cycles(60);
    end

    // Requests held through the reset are carried out after it, even when
    // they were carried out before (the last round, where a core reset
    // clears the register in between).
    for (int round = 0; round < 5; round++) begin
      target = tile_address((2 * round + 1) % NUM_TILES, 1'b1, 63);
      old_value = model.read_register(target);
      new_value = 32'h100 | 5'(old_value[4:0] + 5'd7);
      if (round == 2) begin
        held_access(1'b0, target, 32'd0, hold_positions[round], 1'b0, read_data);
        if (read_data != old_value)
          fail($sformatf("read of %h held through a port reset gave %h, expected %h", target, read_data, old_value));
      end else begin
        quiesce(1'b1);
        held_access(1'b1, target, new_value, hold_positions[round], round == 4, read_data);
        read_expect(target, new_value, new_value, read_data);
        model.write_register(target, read_data);
      end
      traffic_percent[1] = 70;
      cycles(30);
    end

    // A port reset that falls between R0 and C1 resets the handshake flags at
    // C3, the third clk edge, so the write is dropped before its issue. One
    // that falls a clk cycle later resets them at C4, as the write is issued,
    // and the write reaches its tile. Neither is acknowledged.
    for (int late = 0; late < 2; late++) begin
      target = tile_address(3 + late, 1'b1, 32 + 6);
      old_value = model.read_register(target);
      new_value = 32'h13 + late;
      quiesce(1'b1);
      wait_request_phase();
      fork
        reg_access(1'b1, target, new_value, read_data, done);
        begin
          @(posedge reg_clk);
          if (late)
            @(posedge clk);
          reg_reset(4, 150, 1'b1);
        end
      join
      if (done)
        fail($sformatf("write to %h acknowledged across a port reset", target));
      if (late)
        read_expect(target, new_value, new_value, read_data);
      else
        read_expect(target, old_value, old_value, read_data);
      model.write_register(target, read_data);
      traffic_percent[1] = 70;
      cycles(30);
    end
    drain();
  endtask

  // Short port resets against held reads, and writes abandoned by a
  // requester that is reset with the port
  task automatic run_reg_pulse();
    realtime   widths [2] = '{0.4, 1.0};
    realtime   reg_leads [5] = '{0.15, 1.6, 2.3, 3.2, 4.4};
    realtime   clk_phases [4] = '{0.02, 0.2, 0.38, 0.56};
    realtime   write_leads [4] = '{0.2, 0.9, 0.2, 0.9};
    realtime   write_gaps [4] = '{0.05, 0.05, 0.8, 0.8};
    realtime   flight_falls [2] = '{0.3, 4.0};
    bit [15:0] target;
    bit [15:0] other;
    bit [31:0] read_data;
    realtime   fall_time;
    realtime   width;
    int        reads = 0;

    write_register(tile_address(7, 1'b0, 8), 32'd7);
    write_register(tile_address(6, 1'b0, 8), 32'd8);

    // held reads, placed against reg_clk and then against clk
    traffic_percent[0] = 60;
    traffic_percent[1] = 60;
    foreach (widths[w]) begin
      foreach (reg_leads[p])
        for (int raise = 0; raise < 3; raise++) begin
          pulse_read(tile_address(7 - reads % 2, 1'b0, 8), reg_leads[p], -1.0, widths[w], raise);
          reads++;
        end
      foreach (clk_phases[p])
        for (int raise = 0; raise < 3; raise++) begin
          pulse_read(tile_address(7 - reads % 2, 1'b0, 8), 1.6, clk_phases[p], widths[w], raise);
          reads++;
        end
    end

    // abandoned writes to thread 0 while thread 1 runs
    quiesce(1'b0);
    traffic_percent[1] = 70;
    foreach (write_leads[i])
      write_at_core_release(tile_address(i, 1'b0, 63), 32'h798A_DFED, tile_address(i + 4, 1'b0, i), 32'h6AAD_3633,
                            write_leads[i], write_gaps[i]);

    // With reg_rst_n 0.1 ns before a reg_clk edge X and no clk edge in
    // between, the write would issue at the third clk edge after X. The
    // request flag falls at X and the synchronized request at the second clk
    // edge, so the write must be dropped.
    for (int i = 0; i < 2; i++)
      write_at_core_release(tile_address(4 + i, 1'b0, 63), 32'h798A_DFED, tile_address(i, 1'b0, 10 + i), 32'h6AAD_3633,
                            0.1, 2 * period_ns + 0.02 + 0.15 * i, 1'b1);

    // A write raised inside a pulse that falls 50 ps after a reg_clk edge is
    // taken at the next edge, after the handshake flags have reset and been
    // released but before the port's own reset acts, which then drops it. It
    // must never be carried out. The flags' drain of 17 cycles after their
    // release ends just before the port's reset acts, for a 0.4 ns pulse at
    // these clk phases and for a 0.1 ns pulse at any.
    foreach (clk_phases[p]) begin
      target = tile_address(p, 1'b0, 32 + 12);
      other = tile_address(p + 4, 1'b0, 32 + 15);
      width = p % 3 ? 0.1 : 0.4;
      repeat (3)
        @(negedge reg_clk);
      place_fall(REG_PERIOD_NS - 0.05, clk_phases[p], fall_time);
      abandoned_write(target, 32'h798A_DFED, other, 32'h6AAD_3633, fall_time, width, 1'b0, fall_time + width / 2);
      read_register(target);
      read_register(other);
    end

    target = tile_address(7, 1'b0, 63);
    write_over_resets(target, 32'h798A_DFED, tile_address(5, 1'b0, 0), 32'h6AAD_3633);
    read_expect(target, 32'd0, stored_bits(target, 32'h798A_DFED), read_data);
    model.write_register(target, read_data);

    // dropped at the fall with the core running, before and after the issue
    foreach (flight_falls[i]) begin
      target = tile_address(2 + i, 1'b0, 32 + 5);
      other = tile_address(4 + i, 1'b0, 32 + 9);
      repeat (3)
        @(negedge reg_clk);
      abandoned_write(target, 32'h798A_DFED, other, 32'h6AAD_3633, $realtime + REG_PERIOD_NS / 2 + flight_falls[i],
                      0.4, 1'b1);
      check_abandoned(target, 32'h798A_DFED, other);
    end

    // every other map word is still at its reset value
    drain();
    read_all_maps();
    drain();
  endtask

  // Core reset at each clk cycle of a register access, long and short
  task automatic run_reset_in_access();
    bit [31:0] read_data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [15:0] target;
    bit        done;
    int        raised;
    int        length;
    int        length_of [2];
    realtime   acknowledged;

    start_reset();
    traffic_percent[0] = 50;
    traffic_percent[1] = 0;

    // clk cycles from request to the end of the handshake
    length = cycle;
    read_register(16'h0000);
    length = cycle - length;
    $display("a register access takes %0d clk cycles", length);

    // At every offset one of the two accesses meets a pulse of fewer than
    // eight cycles (0 is a pulse between two edges) and the other a longer one.
    for (int offset = 0; offset <= length + 4; offset++)
      for (int write = 0; write < 2; write++) begin
        length_of[0] = (offset / 2) % 8;
        length_of[1] = 8 + offset % 5;
        target = tile_address(offset % NUM_TILES, 1'b1, 32 + (offset + write) % CONTAINERS);
        old_value = 32'h10 | (offset % 7);
        new_value = 32'h18 | (offset % 5);

        // A write ends with the reset value or its own, so only a read needs
        // an old value in the register.
        if (!write)
          write_register(target, old_value);

        ack_time = -1.0;
        raised = requests;
        fork
          reg_access(write, target, new_value, read_data, done);
          begin
            wait (requests != raised);
            repeat (offset) @(negedge clk);
            core_reset(length_of[(offset + write) % 2]);
          end
        join
        acknowledged = ack_time;
        wait_synced();

        // an access acknowledged before the reset ended was carried out before it
        if (!write) begin
          if (acknowledged < core_rise_time && read_data != old_value)
            fail($sformatf("read acknowledged during reset gave %h, expected %h", read_data, old_value));
          else if (read_data != old_value && read_data != 32'd0)
            fail($sformatf("read across reset gave %h, expected %h or 0", read_data, old_value));
          read_expect(target, 32'd0, 32'd0, read_data);
        end else if (acknowledged < core_rise_time)
          read_expect(target, 32'd0, 32'd0, read_data);
        else
          read_expect(target, 32'd0, new_value, read_data);
        model.write_register(target, read_data);
        cycles(10);
      end

    // The done flag of a read is set at C21. A core reset whose edge E is C19
    // finds the read unfinished, so it is sent again after the reset and
    // returns the reset value. With E at C22 the read has finished and
    // returns the value from before.
    for (int late = 0; late < 2; late++) begin
      target = tile_address(6 + late, 1'b1, 32 + 13);
      old_value = 32'h14 | late;
      write_register(target, old_value);
      wait_request_phase();

      ack_time = -1.0;
      fork
        reg_access(1'b0, target, 32'd0, read_data, done);
        begin
          @(posedge reg_clk);
          @(posedge clk);
          repeat (late ? 19 : 16)
            @(posedge clk);
          core_reset(30);
        end
      join
      acknowledged = ack_time;
      wait_synced();

      if (late && read_data != old_value)
        fail($sformatf("read finished before edge E gave %h, expected %h", read_data, old_value));
      if (!late && read_data != 32'd0)
        fail($sformatf("read unfinished at edge E gave %h, expected the reset value", read_data));
      if (!late && acknowledged < core_rise_time)
        fail("read unfinished at edge E was acknowledged during the core reset");
      read_expect(target, 32'd0, 32'd0, read_data);
      model.write_register(target, read_data);
      cycles(10);
    end
    drain();
  endtask

  // Resets asserted and released a few ps before an edge
  task automatic run_async_reset();
    bit [31:0] read_data;

    tag_mode = 1'b1;
    start_reset();
    traffic_percent[0] = 100;
    traffic_percent[1] = 100;
    for (int round = 0; round < 4; round++) begin
      cycles(150);
      core_reset(12 + round, 1 + round);
      read_register(16'h0000);
      wait_synced();
      traffic_percent[0] = 100;
      traffic_percent[1] = 100;
      cycles(150);
      reg_reset(3, 2 + round, 1'b1);
      read_register(16'h0000);
      cycles(50);
      reg_reset(3, 1 + round, 1'b0);
      read_register(tile_address(round, 1'b0, 63));
    end
    drain();
  endtask

  // Map writes while their thread runs. Each write is taken at a cycle t
  // that only the slots show, and the same t must fit every slot of the
  // thread in that tile. Two writes to idx move the index source while the
  // history holds accesses taken under the old one.
  task automatic run_map_in_flight();
    int old_source_hits = 0;

    // Index values alternate between a thread's PHVs and between
    // neighbouring containers. A steady stream then gives 10 on every slot,
    // and moving the source by an odd number of containers makes the next
    // slot match the previous one, whose index came from the old source.
    index_alternating = 1'b1;
    index_pool[0] = 16'h00A5;
    index_pool[1] = 16'h5A00;
    start_reset();
    traffic_percent[0] = 100;
    traffic_percent[1] = 100;
    cycles(60);

    write_in_flight(tile_address(7, 1'b0, 14), 32'd7);
    write_in_flight(tile_address(0, 1'b0, 32 + 10), 32'h12);
    write_in_flight(tile_address(3, 1'b1, 32 + 4), 32'h18);
    write_in_flight(tile_address(3, 1'b1, 63), 32'h104);
    write_in_flight(tile_address(3, 1'b1, 63), 32'h10B);
    write_in_flight(tile_address(5, 1'b0, 63), 32'h102);
    write_in_flight(tile_address(5, 1'b0, 63), 32'h111);
    write_in_flight(tile_address(5, 1'b0, 63), 32'h011);

    // Read-back while both threads run. The last two registers are in use
    // at their reset values, and a read must leave them so.
    read_register(tile_address(7, 1'b0, 14));
    read_register(tile_address(0, 1'b0, 32 + 10));
    read_register(tile_address(3, 1'b1, 32 + 4));
    read_register(tile_address(3, 1'b1, 63));
    read_register(tile_address(5, 1'b0, 63));
    read_register(tile_address(2, 1'b0, 32));
    read_register(tile_address(6, 1'b1, 0));
    drain();

    for (int k = 0; k < NUM_TILES; k++)
      old_source_hits += model.tiles[k].cover_old_source;
    $display("%0d bypass matches with an access taken before an idx write", old_source_hits);
    if (old_source_hits < 2)
      fail("a move of the index source gave no match with an access taken before it");
  endtask

  // Both resets asserted while a register write waits for the core. The
  // port reset drops the waiting write, so the register reads its reset
  // value afterwards. Round 0 releases the port first, round 1 the core,
  // and round 2 asserts both at the same instant just after the request.
  task automatic run_both_resets();
    bit [31:0] read_data;
    bit [15:0] target;
    bit        done;

    tag_mode = 1'b1;
    start_reset();
    for (int round = 0; round < 3; round++) begin
      target = tile_address(2 * round + 1, round % 2, 32 + 3 * round);
      traffic_percent[0] = 100;
      traffic_percent[1] = 100;
      cycles(40);

      // The branches meet at the falling reg_clk edge where the write is raised.
      if (round < 2)
        fork
          core_reset(round == 0 ? 80 : 40);
          begin
            cycles(4);
            reg_access(1'b1, target, 32'h1C, read_data, done);
          end
          begin
            cycles(4);
            repeat (3) @(negedge reg_clk);
            reg_reset(round == 0 ? 4 : 8);
          end
        join
      else
        fork
          reg_access(1'b1, target, 32'h1C, read_data, done);
          begin
            @(negedge reg_clk);
            @(posedge reg_clk);
            fork
              core_reset(20, 100);
              reg_reset(4, 100, 1'b1);
            join
          end
        join
      if (done)
        fail($sformatf("write to %h acknowledged across both resets", target));

      wait_synced();
      read_expect(target, 32'd0, 32'd0, read_data);
    end
    drain();
  endtask

  // The selects that program_virus_maps leaves out, for one thread. Each
  // column meets its four missing containers in tiles 0 to 3, and every
  // container takes its missing result column in one tile and another
  // column in a second tile.
  task automatic program_left_out(bit thread);
    for (int k = thread; k < 4; k += 2)
      for (int j = 0; j < NUM_COLUMNS; j++)
        write_register(tile_address(k, thread, j), (j + 16 + k) % CONTAINERS);

    for (int i = 0; i < CONTAINERS; i++)
      if (i % 2 == thread)
        write_register(tile_address(i % NUM_TILES, thread, 32 + i), 32'h10 | ((i + 8) % NUM_RESULTS));
      else
        write_register(tile_address((i + 3) % NUM_TILES, thread, 32 + i), 32'h10 | ((i + 4) % NUM_RESULTS));
  endtask

  // Every index source in every tile, ten rounds of even sources in thread 0
  // and odd ones in thread 1 and one of sources from 20 up, under the index
  // walk. The first round also writes the column and result selects that the
  // workload leaves out. A core reset at the end must return every map word
  // that was written to its reset value.
  task automatic run_selects();
    int sum_previous = 0;
    int sum_earlier = 0;
    int source;

    index_walk = 1'b1;
    start_reset();

    // Maps are written with the pipeline empty, so no slot meets a write in flight
    for (int round = 0; round < 11; round++) begin
      for (int k = 0; k < NUM_TILES; k++)
        for (int t = 0; t < 2; t++) begin
          source = round < 10 ? (2 * round + 2 * k + t) % CONTAINERS : 20 + (2 * k + t) % 12;
          write_register(tile_address(k, t, 63), 32'h100 | source);
        end
      if (round == 0) begin
        program_left_out(1'b0);
        program_left_out(1'b1);
      end

      traffic_percent[0] = 100;
      traffic_percent[1] = 100;
      cycles(round == 0 ? 300 : 100);
      if (round < 10)
        drain();
    end

    core_reset(12);
    wait_synced();
    cycles(300);
    drain();

    for (int k = 0; k < NUM_TILES; k++) begin
      sum_previous += model.tiles[k].cover_previous + model.tiles[k].cover_both;
      sum_earlier += model.tiles[k].cover_earlier + model.tiles[k].cover_idle_gap;
    end
    $display("index walk: %0d matches with the previous slot, %0d with the one before", sum_previous, sum_earlier);
    if (sum_previous < 50 || sum_earlier < 50)
      fail("the index walk gave too few matches");
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    for (int t = 0; t < 2; t++) begin
      offer_valid[t] = 1'b0;
      ready_seen[t] = 1'b0;
      traffic_percent[t] = 0;
      extra_offers[t] = 0;
      next_seq[t] = 0;
      accepted_count[t] = 0;
      delivered_count[t] = 0;
      flushed_count[t] = 0;
      valid_cycles[t] = 0;
      measured[t] = 0;
      offer_data[t] = '0;
      offer_seq[t] = -1;
      last_dep[t] = '0;
    end
    for (int k = 0; k < NUM_TILES; k++) begin
      for (int s = 0; s < 4; s++)
        history_valid[k][s] = 1'b0;
      last_opd[k] = '0;
    end
    model = new();

    case (test_name)
      "workload": begin
        cycle_limit = 49000;
        run_workload();
      end
      "idle_backpressure": run_backpressure();
      "map_writes": run_map_writes();
      "map_readback": begin
        cycle_limit = 100000;
        run_map_readback();
      end
      "bypass": run_bypass();
      "core_reset": run_core_reset();
      "reg_reset": begin
        run_reg_reset();
        run_reg_pulse();
      end
      "reset_during_access": run_reset_in_access();
      "async_reset": run_async_reset();
      "map_in_flight": run_map_in_flight();
      "both_resets": run_both_resets();
      "selects": run_selects();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every accepted PHV came out or was flushed by a reset
    for (int t = 0; t < 2; t++) begin
      if (accepted_count[t] != delivered_count[t] + flushed_count[t])
        fail($sformatf("thread %0d: %0d accepted but %0d delivered and %0d flushed",
                       t, accepted_count[t], delivered_count[t], flushed_count[t]));
      if (tag_mode)
        foreach (entries[t][i])
          if (!entries[t][i].flushable)
            fail($sformatf("thread %0d PHV %0d never came out", t, entries[t][i].seq));
    end
    if (accepted_count[0] + accepted_count[1] == 0)
      fail("the run carried no traffic");
    finish_bench();
  end

endmodule
