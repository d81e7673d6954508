// Cycle model of the PHV transport for the top-level testbench
`include "phv_config.vh"

package phv_model_pkg;

  localparam int NUM_COLUMNS = `PHV_NUM_COLUMNS;
  localparam int NUM_RESULTS = NUM_COLUMNS / 2;
  localparam int NUM_TILES = 8;
  localparam int CONTAINERS = 20;
  localparam int OPD_BITS = 32 * NUM_COLUMNS;
  localparam int RES_BITS = 16 * NUM_COLUMNS;

  typedef bit [639:0] phv_t;
  typedef bit [OPD_BITS-1:0] opd_t;
  typedef bit [RES_BITS-1:0] res_t;

  // A slot as it moves between registers. The thread tag of an idle slot
  // is unknown to the model for a while after each core reset.
  typedef struct {
    bit   valid;
    bit   thread;
    bit   known;
    int   seq;
    phv_t data;
  } slot_t;

  // An entry of the dependency history. The epoch counts the writes to the
  // thread's idx register before the access.
  typedef struct {
    bit        access;
    bit [15:0] index;
    int        epoch;
  } access_t;

  function automatic slot_t advance(slot_t to, slot_t from);
    slot_t result = to;
    result.valid = from.valid;
    result.thread = from.thread;
    result.known = from.known;
    result.seq = from.valid ? from.seq : -1;
    if (from.valid)
      result.data = from.data;
    return result;
  endfunction

  class tile_model;

    // thread maps
    bit [4:0] source [2][NUM_COLUMNS];
    bit       result_enable [2][CONTAINERS];
    bit [3:0] result_column [2][CONTAINERS];
    bit [4:0] index_source [2];
    bit       index_enable [2];
    int       index_writes [2];

    // stage[1] is in (c1), stage[2..6] the PHV copies, stage[7] is out (c7)
    slot_t    stage [8];
    bit       opd_valid;
    bit       opd_thread;
    bit       opd_known;
    opd_t     opd_data;
    bit [1:0] byp_sel;
    res_t     results;
    access_t  history [2][2];

    // bypass cases seen
    int       cover_previous;
    int       cover_earlier;
    int       cover_both;
    int       cover_idle_gap;
    int       cover_miss;
    int       cover_old_source;

    function new();
      reset_maps();
      clear_pipeline();
      opd_data = '0;
      results = '0;
      cover_previous = 0;
      cover_earlier = 0;
      cover_both = 0;
      cover_idle_gap = 0;
      cover_miss = 0;
      cover_old_source = 0;
      index_writes[0] = 0;
      index_writes[1] = 0;
    endfunction

    function void reset_maps();
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < NUM_COLUMNS; j++)
          source[t][j] = 5'd0;
        for (int i = 0; i < CONTAINERS; i++) begin
          result_enable[t][i] = 1'b0;
          result_column[t][i] = 4'd0;
        end
        index_source[t] = 5'd0;
        index_enable[t] = 1'b0;
      end
    endfunction

    function void clear_pipeline();
      for (int s = 0; s < 8; s++) begin
        stage[s].valid = 1'b0;
        stage[s].thread = 1'b0;
        stage[s].known = 1'b0;
        stage[s].seq = -1;
      end
      opd_valid = 1'b0;
      opd_thread = 1'b0;
      opd_known = 1'b0;
      byp_sel = 2'b00;
      for (int t = 0; t < 2; t++)
        for (int h = 0; h < 2; h++) begin
          history[t][h].access = 1'b0;
          history[t][h].index = 16'd0;
          history[t][h].epoch = 0;
        end
    endfunction

    function opd_t crossbar(phv_t data, bit thread);
      opd_t operands = '0;
      for (int j = 0; j < NUM_COLUMNS; j++)
        if (source[thread][j] < CONTAINERS)
          operands[32*j +: 32] = data[32*source[thread][j] +: 32];
      return operands;
    endfunction

    function phv_t merge(phv_t data, res_t columns, bit thread);
      phv_t merged = data;
      for (int i = 0; i < CONTAINERS; i++)
        if (result_enable[thread][i] && result_column[thread][i] < NUM_RESULTS)
          merged[32*i +: 32] = columns[32*result_column[thread][i] +: 32];
      return merged;
    endfunction

    function bit [15:0] index_of(phv_t data, bit thread);
      if (index_source[thread] >= CONTAINERS)
        return 16'd0;
      return data[32*index_source[thread] +: 16];
    endfunction

    // One clock edge. Registers are updated from the east end so that
    // each reads its neighbor's old value.
    function void step(slot_t west, res_t bus);
      slot_t current = stage[1];
      access_t now;
      access_t matched;

      // out and results
      stage[7] = advance(stage[7], stage[6]);
      if (stage[6].valid)
        stage[7].data = merge(stage[6].data, results, stage[6].thread);
      if (stage[5].valid)
        results = bus;

      // PHV copies
      for (int s = 6; s >= 2; s--)
        stage[s] = advance(stage[s], stage[s-1]);

      // operand columns
      opd_valid = current.valid;
      opd_thread = current.thread;
      opd_known = current.known;
      if (current.valid)
        opd_data = crossbar(current.data, current.thread);

      // dependency check
      byp_sel = 2'b00;
      if (current.known) begin
        now.access = current.valid && index_enable[current.thread];
        now.index = now.access ? index_of(current.data, current.thread) : 16'd0;
        now.epoch = index_writes[current.thread];
        if (now.access) begin
          if (history[current.thread][0].access && history[current.thread][0].index == now.index) begin
            byp_sel = 2'b01;
            matched = history[current.thread][0];
            if (history[current.thread][1].access && history[current.thread][1].index == now.index)
              cover_both++;
            else
              cover_previous++;
          end else if (history[current.thread][1].access && history[current.thread][1].index == now.index) begin
            byp_sel = 2'b10;
            matched = history[current.thread][1];
            if (history[current.thread][0].access)
              cover_earlier++;
            else
              cover_idle_gap++;
          end else
            cover_miss++;
          if (byp_sel != 2'b00 && matched.epoch != now.epoch)
            cover_old_source++;
        end
        history[current.thread][1] = history[current.thread][0];
        history[current.thread][0] = now;
      end

      // in
      stage[1] = advance(stage[1], west);
    endfunction

    function int count(bit thread);
      int total = 0;
      for (int s = 1; s < 8; s++)
        total += stage[s].valid && stage[s].thread == thread;
      return total;
    endfunction

  endclass

  class phv_model;

    tile_model tiles [NUM_TILES];

    // head
    phv_t  skid_data [2][2];
    int    skid_seq [2][2];
    int    skid_count [2];
    bit    ready_reg [2];
    bit    enable [2];
    slot_t head;
    bit    overflow;

    // tail
    bit    dep_valid [2];
    int    dep_seq [2];
    phv_t  dep_data [2];

    function new();
      for (int k = 0; k < NUM_TILES; k++)
        tiles[k] = new();
      for (int t = 0; t < 2; t++)
        dep_data[t] = '0;
      head.data = '0;
      resync();
    endfunction

    // A copy with tiles of its own
    function phv_model copy();
      phv_model twin = new this;
      for (int k = 0; k < NUM_TILES; k++)
        twin.tiles[k] = new tiles[k];
      return twin;
    endfunction

    // State right after a core reset, in the cycle when ready first rises
    function void resync();
      for (int k = 0; k < NUM_TILES; k++) begin
        tiles[k].reset_maps();
        tiles[k].clear_pipeline();
      end
      for (int t = 0; t < 2; t++) begin
        skid_count[t] = 0;
        ready_reg[t] = 1'b1;
        enable[t] = 1'b1;
        dep_valid[t] = 1'b0;
        dep_seq[t] = -1;
      end
      head.valid = 1'b0;
      head.thread = 1'b0;
      head.known = 1'b0;
      head.seq = -1;
      overflow = 1'b0;
    endfunction

    // After a reset the slot order is learned from tile 0's opd_thread,
    // which shows the head register's thread two cycles later.
    function void set_phase(bit served);
      head.thread = !served;
      head.known = 1'b1;
      tiles[0].stage[1].thread = served;
      tiles[0].stage[1].known = 1'b1;
    endfunction

    function void step(bit accept [2], phv_t offer [2], int seq [2], res_t bus [NUM_TILES]);
      bit flag;
      slot_t next_head;

      // tail
      for (int t = 0; t < 2; t++) begin
        dep_valid[t] = tiles[NUM_TILES-1].stage[7].valid && tiles[NUM_TILES-1].stage[7].thread == t;
        dep_seq[t] = dep_valid[t] ? tiles[NUM_TILES-1].stage[7].seq : -1;
        if (dep_valid[t])
          dep_data[t] = tiles[NUM_TILES-1].stage[7].data;
      end

      // tiles, east first
      for (int k = NUM_TILES - 1; k > 0; k--)
        tiles[k].step(tiles[k-1].stage[7], bus[k]);
      tiles[0].step(head, bus[0]);

      // head register and slot flag
      next_head = head;
      next_head.valid = 1'b0;
      next_head.seq = -1;
      if (head.known) begin
        flag = !head.thread;
        next_head.thread = flag;
        if (skid_count[flag] > 0) begin
          next_head.valid = 1'b1;
          next_head.data = skid_data[flag][0];
          next_head.seq = skid_seq[flag][0];
          skid_data[flag][0] = skid_data[flag][1];
          skid_seq[flag][0] = skid_seq[flag][1];
          skid_count[flag]--;
        end
      end else if (skid_count[0] > 0 || skid_count[1] > 0)
        overflow = 1'b1;
      head = next_head;

      // skid buffers
      for (int t = 0; t < 2; t++) begin
        if (accept[t]) begin
          if (skid_count[t] == 2)
            overflow = 1'b1;
          else begin
            skid_data[t][skid_count[t]] = offer[t];
            skid_seq[t][skid_count[t]] = seq[t];
            skid_count[t]++;
          end
        end
        ready_reg[t] = skid_count[t] < 2;
      end
    endfunction

    function bit ready(bit thread);
      return ready_reg[thread] && enable[thread];
    endfunction

    // PHVs of a thread between the skid and tile 7's out register
    function int count(bit thread);
      int total = skid_count[thread];
      total += head.valid && head.thread == thread;
      for (int k = 0; k < NUM_TILES; k++)
        total += tiles[k].count(thread);
      return total;
    endfunction

    // register map
    function bit [31:0] read_register(bit [15:0] address);
      int k;
      bit t;
      int offset;
      if (address[15:12] == 4'd0)
        return address == 16'h0000 ? {8'd0, 8'd20, 8'd8, 8'(NUM_COLUMNS)} : 32'd0;
      if (address[15:12] > 4'd8 || address[11:8] != 4'd0 || address[7])
        return 32'd0;
      k = address[15:12] - 1;
      t = address[6];
      offset = address[5:0];
      if (offset < NUM_COLUMNS)
        return {27'd0, tiles[k].source[t][offset]};
      if (offset >= 32 && offset < 32 + CONTAINERS)
        return {27'd0, tiles[k].result_enable[t][offset-32], tiles[k].result_column[t][offset-32]};
      if (offset == 63)
        return {23'd0, tiles[k].index_enable[t], 3'd0, tiles[k].index_source[t]};
      return 32'd0;
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] value);
      int k;
      bit t;
      int offset;
      if (address[15:12] == 4'd0 || address[15:12] > 4'd8 || address[11:8] != 4'd0 || address[7])
        return;
      k = address[15:12] - 1;
      t = address[6];
      offset = address[5:0];
      if (offset < NUM_COLUMNS)
        tiles[k].source[t][offset] = value[4:0];
      else if (offset >= 32 && offset < 32 + CONTAINERS) begin
        tiles[k].result_enable[t][offset-32] = value[4];
        tiles[k].result_column[t][offset-32] = value[3:0];
      end else if (offset == 63) begin
        tiles[k].index_enable[t] = value[8];
        tiles[k].index_source[t] = value[4:0];
        tiles[k].index_writes[t]++;
      end
    endfunction

  endclass

endpackage
