module fhs_tb #(
  parameter int LANES = 16
);

  import fhs_model_pkg::*;

  localparam int GRACE = 8;                // cycles a reset needs to reach the ports
  localparam int CLEAR_CYCLES = 256;       // tag clear after a core reset
  localparam int HOLD_CYCLES = 24;         // register port hold after a core reset
  localparam real ACK_GRACE_NS = 25.0;     // core reset to reg_ack low
  localparam int REG_TIMEOUT = 400;        // reg_clk cycles
  localparam int STALL_LIMIT = 4000;       // core cycles without progress
  localparam int A_ID = 0;
  localparam int A_CONTROL = 1;
  localparam int A_FRAME = 2;
  localparam int A_STATUS = 3;
  localparam int A_CONFLICTS = 4;
  localparam int A_CLAMPS = 5;

  // PORTS
  real period_ns = 0.7407;
  real reg_period_ns = 5.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tw_valid = 1'b0;
  logic [23:0] tw_addr = '0;
  logic [255:0] tw_data = '0;
  wire tw_ready;
  logic vec_valid = 1'b0;
  logic [63:0] vec_data = '0;
  wire vec_ready;
  wire px0_valid;
  logic px0_ready = 1'b0;
  wire [511:0] px0_data;
  wire px1_valid;
  logic px1_ready = 1'b0;
  wire [511:0] px1_data;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // The design takes no parameter from the bench, since sign-off runs the
  // bench on netlists too. The 8-lane build compiles RTL whose default is 8.
  fhs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tw_valid  (tw_valid),
    .tw_ready  (tw_ready),
    .tw_addr   (tw_addr),
    .tw_data   (tw_data),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .px0_valid (px0_valid),
    .px0_ready (px0_ready),
    .px0_data  (px0_data),
    .px1_valid (px1_valid),
    .px1_ready (px1_ready),
    .px1_data  (px1_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Expected pair: both references for either value of the older-slot bit
  class pair_rec;
    int id;
    int accept_cycle;
    bit [1:0] variants;
    block_t block [2][2];
    int beats [2];
    int first_valid [2];
    int last_beat [2];
    bit measured;
    bit [63:0] forward;
    bit [63:0] backward;
    bit racing;
    int versions;
    block_t version [2][VERSIONS];  // per port, while tiles it reads are written
    bit race_miss;                  // a row certainly missed
    bit race_maybe;                 // a row may have missed
    function new();
      racing = 1'b0;
      race_miss = 1'b0;
      race_maybe = 1'b0;
      beats[0] = 0;
      beats[1] = 0;
      first_valid[0] = -1;
      first_valid[1] = -1;
      last_beat[0] = -1;
      last_beat[1] = -1;
      measured = 1'b0;
    endfunction
  endclass

  // BENCH STATE
  fhs_model model;
  fhs_stimulus stim;
  fhs_model race_model [VERSIONS]; // store after each command of a sequence racing the beats
  int race_versions = 0;
  bit racing = 1'b0;
  int race_floor [int];            // earliest version each tile may still show, by port and tile
  int race_rows [3] = '{0, 0, 0};  // tile rows seen as first, between and last version
  string test = "workload";
  int seed = 1;
  int cycle = 0;
  int reg_cycle = 0;
  int lanes = LANES;
  int beats_per_block = 64 / LANES;

  // beats seen by count code and starting tile row, and straddles by upper and lower count code
  bit cover_row [4][8];
  bit cover_straddle [4][4];

  // core engine knobs
  int tw_gap_pct = 0;
  int px_ready_pct [2] = '{100, 100};
  bit measure = 1'b0;

  // core engine queues
  bit [63:0] fwd_pending [$];
  pair_rec expected [2][$];
  pair_rec last_rec;
  bit vec_taken = 1'b0;
  bit tw_taken = 1'b0;
  bit hold_check [2] = '{1'b0, 1'b0};
  logic [511:0] held_data [2];
  int pair_count = 0;
  int pairs_done = 0;
  int pairs_missing = 0;
  int pairs_either = 0;
  int pairs_racing = 0;
  int last_progress = 0;

  // core reset state
  logic rst_n_next = 1'b0;
  int core_fall_cycle = 0;
  int core_rise_cycle = -1;
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  int closed_from = GRACE + 2;
  int closed_until = 32'h3fffffff;
  int flush_at = -1;
  int offer_from = 0;
  int sector_write_cycle [4][1024];

  // measurements
  int done_cycles [$];
  int accept_cycles [$];
  int latency_max = 0;
  int latency_pairs = 0;
  bit bound_check = 1'b0;                  // hold every pair to the latency bound
  int ready_low_cycle = -1;                // last cycle with px0_ready or px1_ready low
  int bound_pairs = 0;
  int bound_skipped = 0;
  int bound_max = 0;
  int tw_accept_cycles [$];
  int tw_accepted = 0;
  int vec_accept_cycles [$];
  int vec_offer_cycle = 0;                 // first offer after an empty link
  int vec_ready_cycle = -100;              // last cycle with vec_ready high

  // register model
  int rm_miss = 0;                         // 0, 1 or 2 for either
  int rm_conflicts_low = 0;
  int rm_conflicts_high = 0;
  int rm_clamps = 0;
  bit rm_clamps_known = 1'b1;
  bit rm_control_known = 1'b1;
  bit rm_frame_known = 1'b1;
  bit ctrl_pending = 1'b0;

  // register master and monitor state
  logic ack_prev = 1'b0;
  bit reg_judge = 1'b0;
  bit access_we = 1'b0;
  bit [3:0] access_addr = '0;
  bit [31:0] access_data = '0;
  real access_req_time = 0.0;
  real access_ack_time = 0.0;
  int access_rises = 0;
  bit access_discarded = 1'b0;
  real reg_fall_time = -1.0;
  real reg_rise_time = 0.0;
  bit reg_in_reset = 1'b1;

  // REPORTING
  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle=%0d time=%0.3f ns: %s", test, cycle, $realtime, message);
    $fatal(1, "bench check failed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // RANDOM HELPERS
  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // CORE ENGINE
  function automatic bit core_judge();
    return cycle >= GRACE + 2;
  endfunction

  function automatic bit ports_closed();
    return cycle >= closed_from && cycle < closed_until;
  endfunction

  function automatic bit in_reset_window();
    return cycle >= core_fall_cycle && (core_rise_cycle < core_fall_cycle || cycle <= core_rise_cycle + GRACE);
  endfunction

  function automatic void on_core_fall();
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    closed_from = cycle + GRACE;
    closed_until = 32'h3fffffff;
    flush_at = cycle + GRACE;
    offer_from = cycle + GRACE;
    model.reset_registers();
    model.clear_tags();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 1024; p++)
        if (sector_write_cycle[s][p] > cycle - 200)
          model.forget_sector(s, p);
    fwd_pending.delete();
    stim.vectors.delete();
    stim.writes.delete();
    stim.forget_plan();
    rm_miss = 0;
    rm_conflicts_low = 0;
    rm_conflicts_high = 0;
    rm_clamps = 0;
    rm_clamps_known = 1'b1;
    rm_control_known = 1'b1;
    rm_frame_known = 1'b1;
    note("core reset asserted");
  endfunction

  function automatic void on_core_rise();
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    closed_until = cycle + CLEAR_CYCLES;
    note("core reset released");
  endfunction

  function automatic void flush_expected();
    expected[0].delete();
    expected[1].delete();
    hold_check[0] = 1'b0;
    hold_check[1] = 1'b0;
  endfunction

  function automatic void pair_complete(pair_rec rec);
    int latency;
    int first;
    bit any_miss;
    bit all_miss;
    pairs_done++;
    last_progress = cycle;
    first = rec.first_valid[0] > rec.first_valid[1] ? rec.first_valid[0] : rec.first_valid[1];
    latency = first - rec.accept_cycle;
    if (rec.measured) begin
      done_cycles.push_back(rec.last_beat[0] > rec.last_beat[1] ? rec.last_beat[0] : rec.last_beat[1]);
      accept_cycles.push_back(rec.accept_cycle);
      latency_pairs++;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (rec.racing) begin
      pairs_missing += int'(rec.race_miss);
      if (rec.race_miss)
        rm_miss = 1;
      else if (rec.race_maybe && rm_miss == 0)
        rm_miss = 2;
      return;
    end
    any_miss = 1'b0;
    all_miss = 1'b1;
    for (int v = 0; v < 2; v++) begin
      if (rec.variants[v]) begin
        bit miss;
        miss = rec.block[v][0].miss | rec.block[v][1].miss;
        any_miss = any_miss | miss;
        all_miss = all_miss & miss;
      end
    end
    pairs_missing += int'(any_miss);
    pairs_either += int'(rec.variants == 2'b11);
    if (all_miss)
      rm_miss = 1;
    else if (any_miss && rm_miss == 0)
      rm_miss = 2;
  endfunction

  // A beat of a pair taken while tile writes race it: each tile row in it must
  // show one state of the store, and a tile never goes back to an earlier state
  function automatic void race_beat(pair_rec rec, int port, int k, logic [511:0] data);
    bit [VERSIONS-1:0] fits [4];
    bit [VERSIONS-1:0] absent [4];
    bit [3:0] used;
    block_t first;
    first = rec.version[port][0];
    fhs_model::beat_versions(rec.version[port], rec.versions, lanes, k, data, fits, absent, used);
    for (int g = 0; g < 4; g++) begin
      if (used[g]) begin
        int tx;
        int ty;
        int key;
        int floor;
        bit [VERSIONS-1:0] allowed;
        tx = (first.x >> 3) + g / 2;
        ty = (first.y >> 3) + g % 2;
        key = (port << 28) | (first.slot << 24) | (ty << 12) | tx;
        floor = race_floor.exists(key) ? race_floor[key] : 0;
        allowed = fits[g] & ~((VERSIONS'(1) << floor) - 1);
        if (allowed == '0) begin
          string seen;
          seen = "";
          for (int i = 0; i < lanes; i++)
            if (fhs_model::beat_tile(first, lanes, k, i) == g)
              seen = {seen, $sformatf(" %h", data[32 * i +: 32])};
          fail($sformatf("px%0d pair %0d beat %0d, tile (%0d, %0d) of slot %0d, rows from %0d: matches no state of the store from state %0d of %0d on (states matched %b); seen%s; old tile %s, last state %s",
                         port, rec.id, k, tx, ty, first.slot, (first.y + lanes / 8 * k) & 7, floor, rec.versions, fits[g], seen,
                         tile_row_text(rec.version[port][0], lanes, k, g), tile_row_text(rec.version[port][rec.versions - 1], lanes, k, g)));
        end
        while (!allowed[floor])
          floor++;
        race_floor[key] = floor;
        if (fits[g] != (VERSIONS'(1) << rec.versions) - 1)
          race_rows[(floor == 0) ? 0 : (allowed[rec.versions - 1] ? 2 : 1)]++;
        if ((allowed & ~absent[g]) == '0)
          rec.race_miss = 1'b1;
        else if ((allowed & absent[g]) != '0)
          rec.race_maybe = 1'b1;
      end
    end
  endfunction

  function automatic string tile_row_text(block_t block, int lanes, int k, int g);
    bit [511:0] care;
    bit [511:0] want;
    string text;
    text = "";
    want = fhs_model::beat_data(block, lanes, k, care);
    for (int i = 0; i < lanes; i++)
      if (fhs_model::beat_tile(block, lanes, k, i) == g)
        text = {text, $sformatf(" %h", want[32 * i +: 32])};
    return text;
  endfunction

  function automatic void take_beat(int port, logic [511:0] data);
    pair_rec rec;
    bit [1:0] still;
    int k;
    if (expected[port].size() == 0)
      fail($sformatf("px%0d gave a beat with no pair outstanding: %h", port, data));
    rec = expected[port][0];
    k = rec.beats[port];
    if (rec.racing) begin
      race_beat(rec, port, k, data);
      rec.beats[port] = k + 1;
      last_progress = cycle;
      if (k + 1 == beats_per_block) begin
        rec.last_beat[port] = cycle;
        void'(expected[port].pop_front());
        if (rec.beats[1 - port] == beats_per_block)
          pair_complete(rec);
      end
      return;
    end
    still = '0;
    for (int v = 0; v < 2; v++) begin
      if (rec.variants[v]) begin
        bit [511:0] care;
        bit [511:0] want;
        want = fhs_model::beat_data(rec.block[v][port], lanes, k, care);
        if (((data ^ want) & care) === '0)
          still[v] = 1'b1;
      end
    end
    if (still == '0) begin
      int v;
      bit [511:0] care;
      bit [511:0] want;
      v = rec.variants[0] ? 0 : 1;
      want = fhs_model::beat_data(rec.block[v][port], lanes, k, care);
      for (int i = 0; i < lanes; i++) begin
        if (((data[32 * i +: 32] ^ want[32 * i +: 32]) & care[32 * i +: 32]) !== '0) begin
          fail($sformatf("px%0d pair %0d beat %0d pixel %0d (row %0d column %0d of block at x=%0d y=%0d slot %0d): expected %h, seen %h",
                         port, rec.id, k, i, k * lanes / 8 + i / 8, i % 8, rec.block[v][port].x,
                         rec.block[v][port].y, rec.block[v][port].slot, want[32 * i +: 32], data[32 * i +: 32]));
        end
      end
      fail($sformatf("px%0d pair %0d beat %0d: expected %h, seen %h", port, rec.id, k, want, data));
    end
    rec.variants = still;
    rec.beats[port] = k + 1;
    last_progress = cycle;
    if (k + 1 == beats_per_block) begin
      rec.last_beat[port] = cycle;
      void'(expected[port].pop_front());
      if (rec.beats[1 - port] == beats_per_block)
        pair_complete(rec);
    end
  endfunction

  // The bound holds for a pair whose pixel ports were both ready from its
  // acceptance until its first beats, and that met no conflict.
  function automatic void check_bound(pair_rec rec);
    int first;
    int latency;
    first = rec.first_valid[0] > rec.first_valid[1] ? rec.first_valid[0] : rec.first_valid[1];
    latency = first - rec.accept_cycle;
    if (ready_low_cycle >= rec.accept_cycle) begin
      bound_skipped++;
      return;
    end
    bound_pairs++;
    if (latency > bound_max)
      bound_max = latency;
    if (latency > 20)
      fail($sformatf("pair %0d accepted at cycle %0d with both pixel ports ready from then on: first beats on px0 and px1 at cycles %0d and %0d, %0d cycles, at most 20 are allowed",
                     rec.id, rec.accept_cycle, rec.first_valid[0], rec.first_valid[1], latency));
  endfunction

  function automatic void pixel_step(int port);
    logic valid;
    logic [511:0] data;
    bit ready;
    valid = port ? px1_valid : px0_valid;
    data = port ? px1_data : px0_data;
    ready = (px_ready_pct[port] >= 100) || chance(px_ready_pct[port]);
    if (port)
      px1_ready = ready;
    else
      px0_ready = ready;
    if (!core_judge()) begin
      hold_check[port] = 1'b0;
      return;
    end
    if ($isunknown(valid))
      fail($sformatf("px%0d_valid is unknown after reset", port));
    if (hold_check[port] && !in_reset_window()) begin
      if (valid !== 1'b1)
        fail($sformatf("px%0d_valid fell before its beat was taken", port));
      if (data !== held_data[port])
        fail($sformatf("px%0d_data changed while waiting for px%0d_ready", port, port));
    end
    if (valid === 1'b1) begin
      if (cycle >= closed_from && (core_rise_cycle < core_fall_cycle || cycle < core_rise_cycle))
        fail($sformatf("px%0d_valid high while the core is in reset", port));
      if ($isunknown(data))
        fail($sformatf("px%0d_data has unknown bits in a valid beat", port));
      if (expected[port].size() > 0) begin
        if (expected[port][0].beats[port] == 0 && expected[port][0].first_valid[port] < 0) begin
          expected[port][0].first_valid[port] = cycle;
          if (bound_check && expected[port][0].first_valid[1 - port] >= 0)
            check_bound(expected[port][0]);
        end
      end
      if (ready)
        take_beat(port, data);
    end
    hold_check[port] = (valid === 1'b1) && !ready;
    held_data[port] = data;
  endfunction

  function automatic void cover_beats(block_t block);
    for (int k = 0; k < beats_per_block; k++) begin
      int top;
      top = block.y + lanes / 8 * k;
      for (int tx = block.x >> 3; tx <= (block.x + 7) >> 3; tx++) begin
        bit [33:0] upper;
        bit [33:0] lower;
        upper = model.entry_of(block.slot, tx, top >> 3);
        lower = model.entry_of(block.slot, tx, (top >> 3) + 1);
        if (fhs_model::entry_holds(upper, tx, top >> 3)) begin
          cover_row[upper[2:1]][top & 7] = 1'b1;
          if (lanes == 16 && (top & 7) == 7 && fhs_model::entry_holds(lower, tx, (top >> 3) + 1))
            cover_straddle[upper[2:1]][lower[2:1]] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void accept_vector(bit [63:0] vector);
    pair_rec rec;
    bit [63:0] forward;
    last_progress = cycle;
    if (vector[63] == 1'b0) begin
      fwd_pending.push_back(vector);
      return;
    end
    if (fwd_pending.size() == 0)
      fail("bench error: backward vector without its forward vector");
    forward = fwd_pending.pop_front();
    if (forward[62] != vector[62] || forward[51:32] != vector[51:32])
      fail("bench error: forward and backward vectors out of step");
    rec = new();
    rec.id = pair_count;
    pair_count++;
    rec.accept_cycle = cycle;
    rec.forward = forward;
    rec.backward = vector;
    rec.measured = measure;
    for (int v = 0; v < 2; v++) begin
      rec.block[v][0] = model.reference(forward, v);
      rec.block[v][1] = model.reference(vector, 1 - v);
    end
    rec.variants = 2'b01 << model.older_slot;
    if (ctrl_pending)
      rec.variants = 2'b11;
    rm_clamps = rm_clamps + int'(rec.block[0][0].clamped) + int'(rec.block[0][1].clamped);
    if (racing) begin
      rec.racing = 1'b1;
      rec.versions = race_versions;
      pairs_racing += int'(stim.writes.size() != 0);
      for (int v = 0; v < race_versions; v++) begin
        rec.version[0][v] = race_model[v].reference(forward, model.older_slot);
        rec.version[1][v] = race_model[v].reference(vector, !model.older_slot);
      end
    end
    cover_beats(rec.block[model.older_slot][0]);
    cover_beats(rec.block[model.older_slot][1]);
    expected[0].push_back(rec);
    expected[1].push_back(rec);
    last_rec = rec;
  endfunction

  function automatic void vector_step();
    bit link_busy;
    link_busy = (vec_valid === 1'b1);
    if (vec_taken) begin
      vec_valid = 1'b0;
      vec_taken = 1'b0;
    end
    if (cycle < offer_from) begin
      vec_valid = 1'b0;
    end else if (vec_valid !== 1'b1 && stim.vectors.size() > 0) begin
      vec_valid = 1'b1;
      vec_data = stim.vectors[0];
      if (!link_busy)
        vec_offer_cycle = cycle;
    end
    if (!core_judge())
      return;
    if ($isunknown(vec_ready))
      fail("vec_ready is unknown after reset");
    if (vec_ready === 1'b1) begin
      if (cycle - vec_ready_cycle < 3)
        fail($sformatf("vec_ready high at cycles %0d and %0d: it may be high in at most one cycle of three", vec_ready_cycle, cycle));
      vec_ready_cycle = cycle;
    end
    if (vec_ready === 1'b1 && ports_closed())
      fail($sformatf("vec_ready high while the core is in reset or clearing its tags (reset released at cycle %0d)", core_rise_cycle));
    if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
      vec_taken = 1'b1;
      void'(stim.vectors.pop_front());
      vec_accept_cycles.push_back(cycle);
      accept_vector(vec_data);
    end
  endfunction

  function automatic void write_step();
    if (tw_taken) begin
      tw_valid = 1'b0;
      tw_taken = 1'b0;
    end
    if (cycle < offer_from) begin
      tw_valid = 1'b0;
    end else if (tw_valid !== 1'b1 && stim.writes.size() > 0 && !chance(tw_gap_pct)) begin
      tw_valid = 1'b1;
      tw_addr = stim.writes[0].address;
      tw_data = stim.writes[0].data;
    end
    if (!core_judge())
      return;
    if ($isunknown(tw_ready))
      fail("tw_ready is unknown after reset");
    if (tw_ready === 1'b1 && ports_closed())
      fail($sformatf("tw_ready high while the core is in reset or clearing its tags (reset released at cycle %0d)", core_rise_cycle));
    if (tw_valid === 1'b1 && tw_ready === 1'b1) begin
      tw_taken = 1'b1;
      void'(stim.writes.pop_front());
      model.tile_write(tw_addr, tw_data);
      if (tw_addr[23] == 1'b0) begin
        sector_write_cycle[tw_addr[21:20]][2 * tw_addr[8:0]] = cycle;
        sector_write_cycle[tw_addr[21:20]][2 * tw_addr[8:0] + 1] = cycle;
      end
      tw_accept_cycles.push_back(cycle);
      tw_accepted++;
      last_progress = cycle;
    end
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== rst_n_next) begin
      rst_n = rst_n_next;
      if (rst_n_next == 1'b0)
        on_core_fall();
      else
        on_core_rise();
    end
    if (cycle == flush_at)
      flush_expected();
    pixel_step(0);
    pixel_step(1);
    if (px0_ready !== 1'b1 || px1_ready !== 1'b1)
      ready_low_cycle = cycle;
    vector_step();
    write_step();
    if (expected[0].size() + expected[1].size() + stim.vectors.size() + stim.writes.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT && !ports_closed())
      fail($sformatf("no progress for %0d cycles: %0d and %0d pairs outstanding on px0 and px1, %0d vectors and %0d tile writes waiting",
                     STALL_LIMIT, expected[0].size(), expected[1].size(), stim.vectors.size(), stim.writes.size()));
  end

  // REGISTER MONITOR
  // Sampled 1 ns after each reg_clk edge, when reg_ack has settled and reg_req is what the port sampled
  // An acknowledge less than 1 ns ahead of rst_n falling is seen after the
  // register model was reset, so it counts with those after the fall.
  function automatic bit ack_pre_reset(real t);
    return core_fall_time > access_req_time && t < core_fall_time + ACK_GRACE_NS;
  endfunction

  function automatic bit ack_forbidden(real t);
    real start;
    start = core_fall_time + ((access_req_time < core_fall_time) ? ACK_GRACE_NS : 0.0);
    if (t < start)
      return 1'b0;
    if (core_rise_time < core_fall_time)
      return 1'b1;
    return t < core_rise_time + HOLD_CYCLES * period_ns;
  endfunction

  function automatic bit ack_may_fall(real t);
    if (reg_in_reset || t < reg_rise_time + 3 * reg_period_ns)
      return 1'b1;
    if (t < core_fall_time)
      return 1'b0;
    if (core_rise_time < core_fall_time)
      return 1'b1;
    return t < core_rise_time + HOLD_CYCLES * period_ns + ACK_GRACE_NS;
  endfunction

  function automatic void apply_write();
    if (!access_we)
      return;
    case (access_addr)
      A_CONTROL: begin
        model.older_slot = access_data[0];
        ctrl_pending = 1'b0;
        rm_control_known = 1'b1;
      end
      A_FRAME: begin
        model.width = access_data[9:0];
        model.height = access_data[25:16];
        rm_frame_known = 1'b1;
      end
      A_CONFLICTS: begin
        rm_conflicts_low = 0;
        rm_conflicts_high = 0;
      end
      A_CLAMPS: begin
        rm_clamps = 0;
        rm_clamps_known = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Within three reg_clk cycles of reg_rst_n falling the port may still finish its access
  function automatic bit reg_reset_settling(real t);
    return reg_in_reset && t < reg_fall_time + 3 * reg_period_ns + 1.0;
  endfunction

  function automatic void on_ack_rise(real t);
    if (reg_req !== 1'b1 && !reg_reset_settling(t))
      fail("reg_ack rose without a request");
    if (ack_forbidden(t))
      fail($sformatf("reg_ack rose %0.1f ns after the core reset fell (released at %0.1f ns): the port must hold it low until %0d core cycles after the reset",
                     t - core_fall_time, core_rise_time, HOLD_CYCLES));
    access_rises++;
    if (access_rises == 1) begin
      access_ack_time = t;
      if (ack_pre_reset(t)) begin
        access_discarded = 1'b1;
        if (access_we && access_addr == A_CONTROL)
          ctrl_pending = 1'b0;
      end else begin
        apply_write();
      end
    end
  endfunction

  always @(posedge reg_clk) begin
    #1;
    reg_cycle = reg_cycle + 1;
    if (reg_cycle >= 8 && reg_in_reset == 1'b0)
      reg_judge = 1'b1;
    if (reg_judge) begin
      logic ack;
      ack = reg_ack;
      if ($isunknown(ack))
        fail("reg_ack is unknown after reset");
      if (ack === 1'b1 && ack_prev !== 1'b1)
        on_ack_rise($realtime - 1.0);
      if (ack === 1'b0 && ack_prev === 1'b1 && reg_req === 1'b1 && !ack_may_fall($realtime - 1.0))
        fail("reg_ack fell while the request was still held");
      if (ack === 1'b1 && reg_in_reset && !reg_reset_settling($realtime - 1.0))
        fail("reg_ack high while the register port is in reset");
      ack_prev = ack;
    end else begin
      ack_prev = reg_ack;
    end
  end

  // REGISTER MASTER
  // The master drives on the falling edge of reg_clk and reads reg_ack there
  function automatic void reg_start_now(bit we, bit [3:0] addr, bit [31:0] data);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    access_we = we;
    access_addr = addr;
    access_data = data;
    access_req_time = $realtime;
    access_rises = 0;
    access_discarded = 1'b0;
    if (we && addr == A_CONTROL && data[0] != model.older_slot) begin
      ctrl_pending = 1'b1;
      for (int p = 0; p < 2; p++)
        foreach (expected[p][i])
          expected[p][i].variants[data[0]] = 1'b1;
    end
    if (we && addr == A_FRAME && (expected[0].size() + expected[1].size() + stim.vectors.size()) != 0)
      fail("bench error: frame size written with pairs in flight");
  endfunction

  task automatic reg_start(bit we, bit [3:0] addr, bit [31:0] data);
    @(negedge reg_clk);
    reg_start_now(we, addr, data);
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for the access to address %0d within %0d reg_clk cycles", access_addr, REG_TIMEOUT));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
  endtask

  task automatic reg_wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail("reg_ack stayed high after the request fell");
    end
  endtask

  function automatic int ready_expected();
    if (core_rise_time < core_fall_time)
      return 0;
    if (access_ack_time < core_rise_time + CLEAR_CYCLES * period_ns)
      return 0;
    if (access_req_time > core_rise_time + (CLEAR_CYCLES + 64) * period_ns)
      return 1;
    return 2;
  endfunction

  // Compares a read with the register model; learns the value where the model allows either
  function automatic void check_read(bit [3:0] addr, logic [31:0] rdata);
    bit [31:0] want;
    bit [31:0] care;
    want = 32'h0;
    care = 32'hffffffff;
    if ($isunknown(rdata))
      fail($sformatf("reg_rdata of address %0d has unknown bits: %h", addr, rdata));
    // the register model was reset after this read's data was taken
    if ((access_discarded || core_fall_time > access_ack_time) && addr != A_ID)
      return;
    case (addr)
      A_ID: want = 32'h46480000 + lanes;
      A_CONTROL: begin
        if (!rm_control_known) begin
          model.older_slot = rdata[0];
          rm_control_known = 1'b1;
        end
        want = {31'b0, model.older_slot};
      end
      A_FRAME: begin
        if (!rm_frame_known) begin
          model.width = rdata[9:0];
          model.height = rdata[25:16];
          rm_frame_known = 1'b1;
        end
        want = {6'b0, 10'(model.height), 6'b0, 10'(model.width)};
      end
      A_STATUS: begin
        int ready;
        ready = ready_expected();
        want = {28'b0, ready[0], 2'b00, rm_miss[0]};
        if (ready == 2)
          care[3] = 1'b0;
        if (rm_miss == 2)
          care[0] = 1'b0;
        rm_miss = 0;
      end
      A_CONFLICTS: begin
        if (int'(rdata) < rm_conflicts_low || int'(rdata) > rm_conflicts_high)
          fail($sformatf("CONFLICTS reads %0d, expected %0d to %0d", rdata, rm_conflicts_low, rm_conflicts_high));
        rm_conflicts_low = rdata;
        rm_conflicts_high = rdata;
        want = rdata;
      end
      A_CLAMPS: begin
        if (!rm_clamps_known)
          rm_clamps = rdata;
        rm_clamps_known = 1'b1;
        want = rm_clamps;
        rm_clamps = rdata;
      end
      default: ;
    endcase
    if (((rdata ^ want) & care) != 0)
      fail($sformatf("register %0d reads %h, expected %h in the bits %h (the access was acknowledged %0.1f ns after the last core reset was released)",
                     addr, rdata, want, care, access_ack_time - core_rise_time));
  endfunction

  // One process performs every ordinary access, so that its checks exist once
  typedef struct packed {
    bit        we;
    bit [3:0]  addr;
    bit [31:0] data;
  } reg_command_t;

  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_served = 0;
  logic [31:0] reg_result = '0;

  initial begin
    forever begin
      @(negedge reg_clk);
      if (reg_commands.size() != 0) begin
        reg_command_t command;
        logic [31:0] rdata;
        command = reg_commands.pop_front();
        reg_start_now(command.we, command.addr, command.data);
        reg_wait_ack(rdata);
        reg_req = 1'b0;
        if (!command.we)
          check_read(command.addr, rdata);
        if (access_rises != 1)
          fail($sformatf("one access gave %0d acknowledges", access_rises));
        reg_wait_ack_low();
        reg_result = rdata;
        reg_served++;
      end
    end
  end

  task automatic reg_access(bit we, bit [3:0] addr, bit [31:0] data, output logic [31:0] rdata);
    int ticket;
    reg_command_t command;
    command.we = we;
    command.addr = addr;
    command.data = data;
    ticket = reg_issued;
    reg_issued++;
    reg_commands.push_back(command);
    while (reg_served <= ticket)
      @(negedge reg_clk);
    rdata = reg_result;
  endtask

  task automatic reg_write(bit [3:0] addr, bit [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(bit [3:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_check(bit [3:0] addr);
    logic [31:0] unused;
    reg_access(1'b0, addr, 32'h0, unused);
  endtask

  // CORE-SIDE WAITS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while (stim.vectors.size() + stim.writes.size() + expected[0].size() + expected[1].size() != 0 || vec_valid === 1'b1 || tw_valid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain within %0d cycles: %0d and %0d pairs outstanding, %0d vectors and %0d tile writes waiting",
                       limit, expected[0].size(), expected[1].size(), stim.vectors.size(), stim.writes.size()));
    end
    // let accepted tile writes reach their slices
    wait_cycles(48);
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    rst_n_next = 1'b0;
    wait_cycles(low_cycles);
    rst_n_next = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (cycle < closed_until || tw_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fail("tw_ready did not rise after the tag clear");
    end
  endtask

  task automatic start_up();
    logic [31:0] value;
    rst_n_next = 1'b0;
    wait_cycles(16);
    rst_n_next = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_rise_time = $realtime;
    reg_read(A_ID, value);
    note($sformatf("ID %h, %0d lanes", value, lanes));
    reg_check(A_STATUS);
    wait_ports_open();
    reg_check(A_STATUS);
  endtask

  task automatic set_frame(int width, int height);
    reg_write(A_FRAME, {6'b0, 10'(height), 6'b0, 10'(width)});
    reg_check(A_FRAME);
  endtask

  task automatic set_older(bit slot);
    reg_write(A_CONTROL, {31'b0, slot});
  endtask

  // CHECKS AT THE END OF A STEP
  task automatic check_status_and_clamps();
    reg_check(A_STATUS);
    reg_check(A_STATUS);
    reg_check(A_CLAMPS);
  endtask

  task automatic finish_pass();
    if (expected[0].size() + expected[1].size() != 0)
      fail("pairs still outstanding at the end");
    note($sformatf("%0d pairs checked (%0d met an absent tile, %0d matched both older-slot values, %0d taken while their tiles were replaced), %0d tile writes",
                   pairs_done, pairs_missing, pairs_either, pairs_racing, tw_accepted));
    $display("BENCH PASS");
    $finish;
  endtask

  // TILES
  function automatic void retag(tile_t t);
    stim.queue_tag(t.slot, t.tx, t.ty, 1'b1, t.count, t.codes, t.pointer);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    real steady_from_ns;
    real steady_to_ns;
    int first;
    int count;
    real cycles_per_pair;
    start_up();
    set_frame(16, 8);
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    measure = 1'b1;
    // batch order
    stim.free_batches(2, 48, 16, 8);
    stim.link_batches(BATCH_ORDER);
    drain();
    // forward vectors of the next batch alternate with the backward ones
    done_cycles.delete();
    accept_cycles.delete();
    stim.free_batches(6, 64, 16, 8);
    stim.link_batches(ALTERNATE);
    steady_from_ns = $realtime;
    while (stim.vectors.size() != 0)
      @(posedge clk);
    steady_to_ns = $realtime;
    drain();
    measure = 1'b0;
    // Steady state: from the section's pair 32 to the end of its second-to-last batch;
    // the last batch's backward vectors come alone. The rate is taken from the backward
    // vectors, whose acceptance carries none of the jitter of a pair's last beats (a path
    // of one column ends 4 cycles early); the last beats must keep up with it.
    first = 32;
    count = done_cycles.size() - 64 - 1 - first;
    if (count < 64)
      fail("too few pairs to measure the rate");
    cycles_per_pair = real'(accept_cycles[first + count] - accept_cycles[first]) / real'(count);
    if ((done_cycles[first + count] - done_cycles[first]) - (accept_cycles[first + count] - accept_cycles[first]) > 2 * 64 / lanes + 8)
      fail($sformatf("the pixel ports fell behind the accepted vectors: %0d pairs left in %0d cycles, accepted in %0d",
                     count, done_cycles[first + count] - done_cycles[first], accept_cycles[first + count] - accept_cycles[first]));
    if (cycles_per_pair > 128.0 / real'(lanes))
      fail($sformatf("%0.3f cycles a pair with the references in different slices and both pixel ports ready, the rate is one pair every %0d cycles",
                     cycles_per_pair, 128 / lanes));
    if (latency_max > 20)
      fail($sformatf("a pair without conflicts took %0d cycles from its backward vector to its first beats, at most 20 are allowed", latency_max));
    reg_check(A_CONFLICTS);
    check_status_and_clamps();
    $display("FIGURE cycles_per_pair %0.3f", cycles_per_pair);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency_cycles %0d", latency_max);
    // window of sustained traffic, for the power analysis
    $display("FIGURE steady_from_ns %0.1f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.1f", steady_to_ns);
    note($sformatf("latency over %0d pairs; tiles of 4, 8, 12 and 16 sectors: %0d, %0d, %0d and %0d", latency_pairs,
                   stim.written_counts[0], stim.written_counts[1], stim.written_counts[2], stim.written_counts[3]));
    finish_pass();
  endtask

  // CONFLICTS
  task automatic isolated_pair(pairvec_t p, bit expect_conflict);
    logic [31:0] count_before;
    logic [31:0] count_after;
    reg_read(A_CONFLICTS, count_before);
    stim.batch_pairs.push_back(p);
    stim.add_batch(1);
    stim.link_batches(BATCH_ORDER);
    drain();
    if (expect_conflict) begin
      rm_conflicts_low = count_before + 1;
      rm_conflicts_high = count_before + 2 * beats_per_block;
      if (last_rec.first_valid[0] >= last_rec.first_valid[1])
        fail($sformatf("pair %0d: both references on one slice, but px0 first valid at cycle %0d is not ahead of px1 at %0d (A0 grants the forward reference)",
                       last_rec.id, last_rec.first_valid[0], last_rec.first_valid[1]));
    end else begin
      rm_conflicts_low = count_before;
      rm_conflicts_high = count_before;
    end
    reg_read(A_CONFLICTS, count_after);
    note($sformatf("pair %0d: CONFLICTS rose by %0d, first beats on px0 and px1 at cycles %0d and %0d",
                   last_rec.id, count_after - count_before, last_rec.first_valid[0], last_rec.first_valid[1]));
  endtask

  task automatic run_conflicts();
    int bx;
    start_up();
    set_frame(24, 8);
    stim.populate(0, 0, 0, 24, 8);
    stim.populate(1, 0, 0, 24, 8);
    drain();
    // single columns on one slice: slot 0 column tx, slot 1 column tx + 2
    for (int i = 0; i < 6; i++) begin
      bx = pick(0, 21);
      isolated_pair(stim.make_pair(bx, pick(0, 7), 0, pick(-8, 8), 16, pick(-8, 8)), 1'b1);
    end
    // two columns each, sharing both slices
    for (int i = 0; i < 3; i++) begin
      bx = pick(1, 20);
      isolated_pair(stim.make_pair(bx, pick(0, 7), -3, 0, 13, 5), 1'b1);
    end
    // different slices
    isolated_pair(stim.make_pair(4, 3, 0, 0, -5, 0), 1'b0);
    isolated_pair(stim.make_pair(9, 2, 0, 0, 0, 0), 1'b0);
    // bursts with random conflicts
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 24; i++)
        stim.batch_pairs.push_back(chance(60) ? stim.conflict_pair(pick(0, 23), pick(0, 7)) : stim.free_pair(pick(0, 23), pick(0, 7)));
      stim.add_batch(24);
    end
    stim.link_batches(ALTERNATE);
    drain();
    rm_conflicts_high = 32'h7fffffff;
    reg_check(A_CONFLICTS);
    if (rm_conflicts_low == 0)
      fail("CONFLICTS is 0 after pairs with both references on one slice");
    reg_write(A_CONFLICTS, 32'hffffffff);
    reg_check(A_CONFLICTS);
    check_status_and_clamps();
    finish_pass();
  endtask

  // RANDOM VECTORS AND CLAMPING
  task automatic random_round(int width, int height, int batches);
    set_frame(width, height);
    for (int k = 0; k < batches; k++) begin
      int size;
      size = pick(1, 40);
      for (int i = 0; i < size; i++) begin
        int bx;
        int by;
        bx = chance(80) ? pick(0, width - 1) : pick(0, 1023);
        by = chance(80) ? pick(0, height - 1) : pick(0, 1023);
        if (chance(50))
          stim.batch_pairs.push_back(stim.make_pair(bx, by, pick(-40, 40), pick(-40, 40), pick(-40, 40), pick(-40, 40)));
        else
          stim.batch_pairs.push_back(stim.make_pair(bx, by, pick(-32768, 32767), pick(-32768, 32767), pick(-300, 300), pick(-300, 300)));
      end
      stim.add_batch(size);
    end
    stim.link_batches(BURSTS);
    drain();
    check_status_and_clamps();
  endtask

  // PIXEL BACK-PRESSURE
  task automatic run_backpressure();
    start_up();
    set_frame(16, 8);
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    // px0 slowed: path 1 runs a pair ahead and waits for the lockstep, which is no conflict
    px_ready_pct[0] = 25;
    stim.free_batches(3, 30, 16, 8);
    stim.link_batches(ALTERNATE);
    drain();
    reg_check(A_CONFLICTS);
    // px1 slowed and stopped: path 0 goes on alone, with path 1's queue empty, still no conflict
    px_ready_pct[0] = 100;
    px_ready_pct[1] = 25;
    stim.free_batches(3, 30, 16, 8);
    stim.link_batches(ALTERNATE);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(pick(30, 90));
      px_ready_pct[1] = 0;
      wait_cycles(pick(20, 60));
      px_ready_pct[1] = 25;
    end
    drain();
    reg_check(A_CONFLICTS);
    px_ready_pct[0] = 50;
    px_ready_pct[1] = 30;
    stim.free_batches(2, 40, 16, 8);
    stim.link_batches(ALTERNATE);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 30; i++)
        stim.batch_pairs.push_back(chance(50) ? stim.conflict_pair(pick(0, 15), pick(0, 7)) : stim.free_pair(pick(0, 15), pick(0, 7)));
      stim.add_batch(30);
    end
    stim.link_batches(BURSTS);
    // long stalls of one port, then the other
    for (int i = 0; i < 6; i++) begin
      wait_cycles(pick(50, 150));
      px_ready_pct[i % 2] = 0;
      wait_cycles(pick(20, 80));
      px_ready_pct[i % 2] = pick(10, 90);
    end
    drain();
    px_ready_pct[0] = 100;
    px_ready_pct[1] = 100;
    check_status_and_clamps();
    pacing_sweep();
    finish_pass();
  endtask

  // PACING AFTER PIXEL STALLS
  // Both references of a pair start in one tile column and lie in different
  // slices, so no pair meets a conflict.
  function automatic pairvec_t column_pair();
    int dx;
    int dy;
    dx = pick(0, 7);
    dy = pick(0, 7);
    return stim.make_pair(pick(8, 18), pick(0, 3), dx, dy, dx, dy);
  endfunction

  // Stalls of 19 to 26 cycles on px0, px1 and both while vectors stream in,
  // four of each after random gaps, so that they start at different points
  // of a pair; every pair accepted after a stall must reach both ports within
  // the bound.
  task automatic pacing_sweep();
    int repeats;
    int batches;
    repeats = 4;
    // CONFLICTS must not change during the sweep
    rm_conflicts_high = 32'h7fffffff;
    reg_check(A_CONFLICTS);
    set_frame(64, 32);
    stim.populate(0, 8, 0, 12, 5);
    stim.populate(1, 8, 0, 12, 5);
    drain();
    // 3 x 8 x repeats stalls of up to 100 cycles each
    batches = 3 * 8 * repeats * 100 / (128 / lanes) / 64 + 1;
    for (int k = 0; k < batches; k++) begin
      for (int i = 0; i < 64; i++)
        stim.batch_pairs.push_back(column_pair());
      stim.add_batch(64);
    end
    stim.link_batches(ALTERNATE);
    bound_check = 1'b1;
    // the first batch's forward vectors come alone
    wait_cycles(3 * 64 + 100);
    for (int ports = 1; ports <= 3; ports++) begin
      for (int length = 19; length <= 26; length++) begin
        for (int k = 0; k < repeats; k++) begin
          wait_cycles(pick(40, 40 + 256 / lanes));
          if (stim.vectors.size() == 0)
            fail("bench error: the vectors ran out before the last stall");
          px_ready_pct[0] = ports[0] ? 0 : 100;
          px_ready_pct[1] = ports[1] ? 0 : 100;
          wait_cycles(length);
          px_ready_pct[0] = 100;
          px_ready_pct[1] = 100;
        end
      end
    end
    drain();
    bound_check = 1'b0;
    if (bound_pairs < 3 * 8 * repeats)
      fail($sformatf("bench error: only %0d pairs held to the bound", bound_pairs));
    reg_check(A_CONFLICTS);
    check_status_and_clamps();
    note($sformatf("%0d pairs within the bound, largest latency %0d cycles; %0d pairs met a stall", bound_pairs, bound_max, bound_skipped));
    refund_sweep();
  endtask

  // REFUNDS AFTER A STALL
  // One pixel port stops while a batch's pairs stream in, and a run of
  // forward vectors follows the batch's last backward vector. Each of them
  // gives its share back as it arrives, while the stopped path may hold a
  // full return buffer. The port stops lead vectors before the run and is
  // ready again delay cycles after the backward vector behind the run is
  // next, or after 40 cycles. That vector can be taken 3 cycles after the
  // last forward one, so with a delay of up to 2 its pair is held to the
  // bound with many beats still waiting ahead of it.
  task automatic refund_trial(int port, int lead, int run, int delay);
    int waited;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 8 + k * run; i++)
        stim.batch_pairs.push_back(column_pair());
      stim.add_batch(8 + k * run);
    end
    stim.link_batches(ALTERNATE);
    // left on the link when the run starts: the run and the second batch's backward vectors
    while (stim.vectors.size() > 2 * run + 8 + lead)
      @(posedge clk);
    px_ready_pct[port] = 0;
    waited = 0;
    while (stim.vectors.size() > 8 + run && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (waited < 40)
      wait_cycles(delay);
    px_ready_pct[port] = 100;
    drain();
  endtask

  task automatic refund_sweep();
    int checked;
    checked = bound_pairs;
    bound_max = 0;
    bound_check = 1'b1;
    for (int port = 0; port < 2; port++)
      for (int run = 3; run <= 6; run += 3)
        for (int lead = 0; lead < 8; lead++)
          for (int delay = 0; delay < 3; delay++)
            refund_trial(port, lead, run, delay);
    bound_check = 1'b0;
    checked = bound_pairs - checked;
    if (checked < 2 * 2 * 8 * 3 * 8)
      fail($sformatf("bench error: only %0d pairs held to the bound after a refund", checked));
    reg_check(A_CONFLICTS);
    check_status_and_clamps();
    note($sformatf("%0d pairs within the bound after a stall of one port and a run of forward vectors, largest latency %0d cycles", checked, bound_max));
  endtask

  task automatic run_pacing();
    start_up();
    pacing_sweep();
    finish_pass();
  endtask

  task automatic measure_writes(int writes, bit one_slice, int first_pair, output real cycles_per_write, output int longest_gap);
    int base;
    int base_pairs;
    base = tw_accept_cycles.size();
    for (int i = 0; i < writes; i++) begin
      int slice;
      slice = one_slice ? 0 : i % 4;
      stim.queue_sector_pair(slice, first_pair + (one_slice ? i : i / 4), random256());
    end
    base_pairs = pairs_done;
    while (stim.writes.size() != 0 || tw_valid === 1'b1) begin
      @(posedge clk);
      if (expected[0].size() == 0 && stim.vectors.size() == 0)
        fail("the read load ended before the tile writes were measured");
    end
    longest_gap = 0;
    for (int i = base + 5; i < base + writes; i++)
      if (tw_accept_cycles[i] - tw_accept_cycles[i - 1] > longest_gap)
        longest_gap = tw_accept_cycles[i] - tw_accept_cycles[i - 1];
    cycles_per_write = real'(tw_accept_cycles[base + writes - 1] - tw_accept_cycles[base + 4]) / real'(writes - 5);
    note($sformatf("%0d writes taken from cycle %0d to %0d, %0d pairs done meanwhile", writes, tw_accept_cycles[base],
                   tw_accept_cycles[base + writes - 1], pairs_done - base_pairs));
  endtask

  task automatic run_writes();
    real one_rate;
    real four_rate;
    int one_gap;
    int four_gap;
    start_up();
    set_frame(16, 8);
    // slice 0 holds the load's tiles in sectors 0 to 511, all of 8 sectors
    for (int tx = 0; tx < 16; tx += 4) begin
      for (int ty = 0; ty < 8; ty++) begin
        void'(stim.add_tile(0, tx, ty, 8));
        void'(stim.add_tile(1, tx + 2, ty, 8));
      end
    end
    drain();
    stim.load_batches(1, 4);
    stim.load_batches(4, 100);
    stim.link_batches(ALTERNATE);
    while (pairs_done < 20)
      @(posedge clk);
    measure_writes(48, 1'b1, 256, one_rate, one_gap);
    measure_writes(96, 1'b0, 320, four_rate, four_gap);
    drain();
    $display("FIGURE tw_cycles_per_write_one_slice %0.3f", one_rate);
    $display("FIGURE tw_cycles_per_write_four_slices %0.3f", four_rate);
    note($sformatf("longest gap between writes: %0d cycles to one slice, %0d to four slices in turn", one_gap, four_gap));
    if (one_rate > 8.0)
      fail($sformatf("writes to one slice under full read load take %0.3f cycles each, the minimum rate is one every 8", one_rate));
    if (four_rate > 2.0)
      fail($sformatf("writes to four slices in turn under full read load take %0.3f cycles each, the minimum rate is one every 2", four_rate));
    // read back what was written under load
    stim.tag_written(0, 512, 96, 0);
    stim.tag_written(1, 640, 48, 4);
    stim.tag_written(2, 640, 48, 4);
    stim.tag_written(3, 640, 48, 4);
    drain();
    // forward on the slot 0 tile, backward on the slot 1 tile of each block
    for (int tx = 0; tx < 16; tx++)
      if (tx % 4 != 0)
        for (int ty = 0; ty < 8; ty++)
          stim.batch_pairs.push_back(stim.make_pair(tx, ty, 0, 0, 0, 0));
    stim.add_batch(96);
    stim.link_batches(ALTERNATE);
    drain();
    check_status_and_clamps();
    finish_pass();
  endtask

  // TILE FORMAT
  // Counts down each tile column follow a cyclic sequence in which every count
  // follows every count once. Columns 4 to 7 start the sequence half way, so
  // that the pair which the 16-row frame cuts off in columns 0 to 3 stands
  // whole in them. Blocks at every row offset then start beats at every row of
  // every count and straddle every pair of counts.
  localparam int COUNT_ORDER [16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};

  task automatic run_formats();
    start_up();
    set_frame(8, 16);
    // pools start near their end, so that tiles run across it
    stim.alloc_next = '{708, 708, 708, 708};
    // A tile below must not start right after the one above, where a beat
    // across both could read a word of the upper tile unseen. Slot 0 writes
    // each column upward, so the lower tile comes first, and slot 1 downward
    // with one to three free groups of four sectors after each tile.
    for (int slot = 0; slot < 2; slot++) begin
      stim.spacing = slot ? '{1, 3} : '{0, 0};
      for (int tx = 0; tx < 8; tx++) begin
        tile_t column [16];
        for (int i = 0; i < 16; i++) begin
          int ty;
          ty = slot ? i : 15 - i;
          column[ty] = stim.add_tile(slot, tx, ty, 4 * (COUNT_ORDER[(ty + 8 * (tx / 4) + 3 * slot) % 16] + 1));
        end
        for (int ty = 0; ty < 15; ty++)
          if (column[ty + 1].pointer == (column[ty].pointer + column[ty].count) % SECTORS)
            fail($sformatf("bench error: tile (%0d, %0d) of slot %0d starts right after the tile above", tx, ty + 1, slot));
      end
    end
    stim.spacing = '{0, 0};
    drain();
    if (stim.evictions != 0 || stim.wraps < 4)
      fail($sformatf("bench error: %0d tiles evicted and %0d across the pool's end", stim.evictions, stim.wraps));
    // forward blocks in columns 0 to 4, backward ones four columns to the right
    for (int older = 0; older < 2; older++) begin
      set_older(older);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 32; i++) begin
          int by;
          int offset;
          int dx;
          by = (32 * k + i) / 8;
          offset = (32 * k + i) % 8;
          dx = pick(-7, 7);
          stim.batch_pairs.push_back(stim.make_pair(by % 4, by, dx, offset, dx + 32, offset));
        end
        stim.add_batch(32);
      end
      stim.link_batches(ALTERNATE);
      drain();
    end
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 8; r++)
        if (!cover_row[n][r])
          fail($sformatf("bench error: no beat started at row %0d of a tile of %0d sectors", r, 4 * (n + 1)));
    if (lanes == 16)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          if (!cover_straddle[a][b])
            fail($sformatf("bench error: no beat ran from a tile of %0d sectors into one of %0d below", 4 * (a + 1), 4 * (b + 1)));
    if (pairs_missing != 0)
      fail("bench error: a format tile was taken as absent");
    note($sformatf("beats started at every row of every count%s; %0d tiles ran across a pool's end",
                   (lanes == 16) ? " and straddled every pair of counts" : "", stim.wraps));
    check_status_and_clamps();
    finish_pass();
  endtask

  // WIDTHS AND THE FIT RULE
  function automatic bit [11:0] codes_of(int r, int g, int b, int a);
    int w [4];
    bit [11:0] codes;
    w = '{r, g, b, a};
    for (int c = 0; c < 4; c++)
      codes[3 * c +: 3] = (w[c] == 8) ? 3'd7 : 3'(w[c]);
    return codes;
  endfunction

  task automatic run_widths();
    bit [11:0] need [$];
    bit [11:0] stored [$];
    int counts [$];
    tile_t broken [$];
    int first;
    int start;
    start_up();
    set_frame(16, 8);
    // width 0 and width 8 on each channel alone
    for (int c = 0; c < 4; c++) begin
      for (int eight = 0; eight < 2; eight++) begin
        bit [11:0] codes;
        codes = stim.codes_for(4 * pick(1, 4));
        codes[3 * c +: 3] = eight ? 3'd7 : 3'd0;
        need.push_back(codes);
        stored.push_back(codes);
        counts.push_back(0);
      end
    end
    // width sums at the limit of each count
    first = need.size();
    need.push_back(codes_of(4, 0, 0, 0));
    need.push_back(codes_of(1, 1, 1, 1));
    need.push_back(codes_of(0, 2, 0, 2));
    need.push_back(codes_of(0, 0, 0, 4));
    need.push_back(codes_of(8, 5, 0, 0));
    need.push_back(codes_of(3, 3, 3, 4));
    need.push_back(codes_of(0, 0, 5, 8));
    need.push_back(codes_of(8, 8, 6, 0));
    need.push_back(codes_of(6, 5, 5, 6));
    need.push_back(codes_of(0, 6, 8, 8));
    need.push_back(codes_of(8, 8, 8, 8));
    need.push_back(codes_of(0, 0, 0, 0));
    for (int i = first; i < need.size(); i++) begin
      int sum;
      stored.push_back(need[i]);
      counts.push_back(0);
      sum = fhs_model::width_sum(need[i]);
      if (sum != 0 && sum != fhs_model::width_limit(fhs_model::smallest_count(sum)))
        fail($sformatf("bench error: width sum %0d is not the limit of a count", sum));
    end
    // stored wider, or in more sectors, than the pixels need
    need.push_back(codes_of(1, 2, 1, 0));
    stored.push_back(codes_of(3, 4, 3, 2));
    counts.push_back(0);
    need.push_back(codes_of(2, 0, 1, 1));
    stored.push_back(codes_of(2, 0, 1, 1));
    counts.push_back(16);
    need.push_back(codes_of(3, 3, 2, 2));
    stored.push_back(codes_of(3, 3, 2, 2));
    counts.push_back(12);
    // the settings in turn over both frames
    start = pick(0, need.size() - 1);
    for (int slot = 0; slot < 2; slot++) begin
      for (int ty = 0; ty < 8; ty++) begin
        for (int tx = 0; tx < 16; tx++) begin
          int n;
          n = (start + 128 * slot + 16 * ty + tx) % need.size();
          void'(stim.put_tile(slot, tx, ty, need[n], stored[n], counts[n]));
        end
      end
    end
    drain();
    if (stim.evictions != 0)
      fail("bench error: the width tiles do not fit the pools");
    // every tile aligned, then at random offsets
    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 16; bx++)
        stim.batch_pairs.push_back(stim.make_pair(bx, by, 0, 0, 0, 0));
    stim.add_batch(128);
    stim.free_batches(2, 64, 16, 8);
    stim.link_batches(ALTERNATE);
    drain();
    if (pairs_missing != 0)
      fail("bench error: a width tile was taken as absent");
    check_status_and_clamps();
    // tags one above the limit of their count are written absent, over present tiles
    for (int i = 0; i < 5; i++) begin
      tile_t t;
      int count;
      bit [11:0] codes;
      t = stim.written[19 * i + 1 + 128 * (i % 2)];
      case (i)
        0: begin count = 4; codes = codes_of(2, 1, 1, 1); end
        1: begin count = 8; codes = codes_of(8, 6, 0, 0); end
        2: begin count = 12; codes = codes_of(8, 8, 6, 1); end
        3: begin count = 4; codes = codes_of(8, 8, 8, 8); end
        default: begin count = 8; codes = codes_of(0, 3, 6, 5); end
      endcase
      stim.queue_tag(t.slot, t.tx, t.ty, 1'b1, count, codes, t.pointer);
      broken.push_back(t);
    end
    drain();
    foreach (broken[i]) begin
      if (stim.is_present(broken[i]))
        fail("bench error: a tag over the fit rule was taken as present");
      for (int k = 0; k < 4; k++) begin
        int dx;
        int dy;
        dx = (k == 0) ? 0 : pick(-7, 7);
        dy = (k == 0) ? 0 : pick(-7, 7);
        if (broken[i].slot == 0)
          stim.batch_pairs.push_back(stim.make_pair(broken[i].tx, broken[i].ty, dx, dy, 0, 0));
        else
          stim.batch_pairs.push_back(stim.make_pair(broken[i].tx, broken[i].ty, 0, 0, dx, dy));
      end
    end
    stim.add_batch(4 * broken.size());
    stim.link_batches(ALTERNATE);
    drain();
    if (rm_miss != 1)
      fail("bench error: the tiles under tags over the fit rule were not read");
    check_status_and_clamps();
    // the same entries take a legal tag again
    foreach (broken[i])
      retag(broken[i]);
    drain();
    foreach (broken[i])
      stim.batch_pairs.push_back(stim.make_pair(broken[i].tx, broken[i].ty, 0, 0, 0, 0));
    stim.add_batch(broken.size());
    stim.link_batches(BATCH_ORDER);
    drain();
    check_status_and_clamps();
    finish_pass();
  endtask

  // RACES ON ONE TILE
  // A pair whose forward block covers part of the target tile, the backward one elsewhere
  function automatic pairvec_t race_pair(tile_t target);
    pairvec_t p;
    int fdx;
    int fdy;
    fdx = pick(-7, 7);
    fdy = pick(-7, 7);
    for (int attempt = 0; attempt < 40; attempt++) begin
      p = stim.make_pair(target.tx, target.ty, fdx, fdy, pick(-24, 24), pick(-24, 24));
      if (stim.pair_overlap(p) == 0)
        return p;
    end
    return p;
  endfunction

  task automatic run_race();
    tile_t target;
    int region;
    int longest;
    int following;
    int spaced;
    int close_clears;
    start_up();
    set_frame(16, 8);
    // the target keeps 16 sectors across the end of slice 1's pool
    region = 1016;
    stim.alloc_next[1] = region;
    target = stim.add_tile(0, 5, 3, 16);
    for (int slot = 0; slot < 2; slot++)
      for (int ty = 0; ty < 8; ty++)
        for (int tx = 0; tx < 16; tx++)
          if (slot != 0 || tx != 5 || ty != 3)
            void'(stim.add_tile(slot, tx, ty));
    drain();
    if (stim.evictions != 0)
      fail("bench error: the race tiles do not fit the pools");
    longest = 0;
    following = 0;
    spaced = 0;
    close_clears = 0;
    for (int round = 0; round < 40; round++) begin
      write_t commands [$];
      int kind;
      int count;
      int base;
      int started;
      bit [33:0] entry;
      kind = round % 4;
      entry = model.entry_of(0, target.tx, target.ty);
      if (kind == 2 && !fhs_model::entry_holds(entry, target.tx, target.ty))
        kind = 0;
      count = 4 * pick(1, 4);
      case (kind)
        // replacement in order: clear, new sectors, new tag
        0, 1: begin
          bit [63:0][31:0] pixels;
          bit [11:0] codes;
          codes = stim.codes_for(count);
          stim.tile_pixels(codes, pixels);
          stim.queue_clear(0, target.tx, target.ty);
          stim.queue_tile(0, target.tx, target.ty, count, codes, region, pixels);
        end
        // sector writes to the present tile, which decode with its tag
        2: begin
          count = fhs_model::entry_count(entry);
          for (int i = 0; i < count / 2; i++)
            if (chance(60) || i == 0)
              stim.queue_sector_pair(1, ((region + 2 * i) % SECTORS) / 2, random256());
        end
        // clear and sector writes with no new tag
        default: begin
          stim.queue_clear(0, target.tx, target.ty);
          for (int i = 0; i < count / 2; i++)
            stim.queue_sector_pair(1, ((region + 2 * i) % SECTORS) / 2, random256());
        end
      endcase
      commands = stim.writes;
      stim.writes.delete();
      race_commands(commands);
      for (int i = 0; i < 24; i++)
        stim.batch_pairs.push_back(race_pair(target));
      stim.add_batch(24);
      stim.link_batches(ALTERNATE);
      // the commands follow each other once beats stream over the tile
      started = pair_count;
      while (pair_count < started + 3)
        @(posedge clk);
      wait_cycles((5 * round) % 8);
      base = tw_accept_cycles.size();
      stim.writes = commands;
      drain();
      racing = 1'b0;
      for (int i = base + 1; i < tw_accept_cycles.size(); i++) begin
        if (tw_accept_cycles[i] - tw_accept_cycles[i - 1] > longest)
          longest = tw_accept_cycles[i] - tw_accept_cycles[i - 1];
        if (tw_accept_cycles[i] - tw_accept_cycles[i - 1] == 1)
          following++;
        spaced++;
      end
      if (kind != 2 && tw_accept_cycles[base + 1] - tw_accept_cycles[base] == 1)
        close_clears++;
      check_status_and_clamps();
    end
    note($sformatf("tile rows seen during the races: %0d as before the commands, %0d between, %0d as after; %0d of %0d commands taken in the cycle after the one before, none more than %0d cycles apart; %0d clears followed at once by a sector write",
                   race_rows[0], race_rows[1], race_rows[2], following, spaced, longest, close_clears));
    if (race_rows[0] == 0 || race_rows[1] == 0 || race_rows[2] == 0 || close_clears == 0)
      fail("bench error: the commands did not meet the beats in every phase, or no sector write followed a clear at once");
    finish_pass();
  endtask

  // TILE WRITES RACING BEATS
  // Pairs accepted from here on are checked against every state that the
  // store passes through while the commands act, one state a command
  function automatic void race_commands(write_t commands [$]);
    if (commands.size() + 1 > VERSIONS)
      fail("bench error: too many commands in one race");
    race_model[0] = model.copy();
    foreach (commands[i]) begin
      race_model[i + 1] = race_model[i].copy();
      race_model[i + 1].tile_write(commands[i].address, commands[i].data);
    end
    race_versions = commands.size() + 1;
    race_floor.delete();
    racing = 1'b1;
  endfunction

  // Replacements in order take every tile from old to absent to new, so three
  // states suffice: before, after the clears alone, after every command
  function automatic void race_replacement(write_t commands [$]);
    race_model[0] = model.copy();
    race_model[1] = model.copy();
    race_model[2] = model.copy();
    foreach (commands[i]) begin
      if (commands[i].address[23] && !commands[i].data[0])
        race_model[1].tile_write(commands[i].address, commands[i].data);
      race_model[2].tile_write(commands[i].address, commands[i].data);
    end
    race_versions = 3;
    race_floor.delete();
    racing = 1'b1;
  endfunction

  // CACHE MISSES AND SECTOR REUSE

  task automatic read_tiles(tile_t list [$]);
    int n;
    n = 0;
    foreach (list[i]) begin
      tile_t other;
      other = stim.some_tile(1 - list[i].slot);
      stim.batch_pairs.push_back(stim.tile_pair(list[i], other));
      n++;
    end
    stim.add_batch(n);
    stim.link_batches(BURSTS);
    drain();
  endtask

  task automatic run_cache();
    tile_t present [$];
    tile_t absent [$];
    tile_t fresh [$];
    start_up();
    set_frame(240, 135);
    stim.mix = '{20, 30, 30, 20};
    stim.cache_fill(560);
    drain();
    // every pool filled and taken round past its end
    for (int slice = 0; slice < 4; slice++) begin
      int held;
      int sectors;
      stim.pool_use(slice, held, sectors);
      note($sformatf("slice %0d pool holds %0d tiles in %0d sectors", slice, held, sectors));
      if (held < 64 || held > 256 || sectors < SECTORS - 64)
        fail($sformatf("bench error: slice %0d pool holds %0d tiles in %0d sectors, not a full pool", slice, held, sectors));
    end
    if (stim.evictions == 0)
      fail("bench error: no pool was taken round past its end");
    // present tiles only: no miss
    present.delete();
    for (int i = 0; i < 60; i++)
      present.push_back(stim.some_tile(i % 2));
    read_tiles(present);
    if (rm_miss != 0)
      fail("bench error: a present tile was taken as absent");
    reg_check(A_STATUS);
    // aliases of written tiles, and tiles whose sectors were taken again
    absent.delete();
    for (int i = 0; i < 30; i++)
      absent.push_back(stim.alias_of(stim.tiles[pick(0, stim.tiles.size() - 1)]));
    foreach (stim.tiles[i])
      if (!stim.is_present(stim.tiles[i]) && absent.size() < 50)
        absent.push_back(stim.tiles[i]);
    read_tiles(absent);
    check_status_and_clamps();
    // replacement rounds: clear the tag, take sectors from the pool, write the new tag;
    // in the last two, pairs read the same tiles meanwhile
    for (int round = 0; round < 4; round++) begin
      tile_t gone [$];
      bit touched [int];
      int attempts;
      fresh.delete();
      gone.delete();
      // each replacement has tag entries of its own, so every entry goes
      // through at most old, cleared and new
      touched.delete();
      attempts = 0;
      while (gone.size() < 30) begin
        int index;
        tile_t old_tile;
        tile_t new_tile;
        attempts++;
        if (attempts > 10000)
          fail("bench error: too few tiles to replace");
        index = pick(0, stim.tiles.size() - 1);
        old_tile = stim.tiles[index];
        new_tile = chance(50) ? stim.alias_of(old_tile) : old_tile;
        if (new_tile.tx == old_tile.tx && new_tile.ty == old_tile.ty) begin
          new_tile.tx = (old_tile.tx + 4 * pick(1, 10)) % 240;
          new_tile.ty = pick(0, 134);
        end
        if (!stim.is_planned(old_tile) || touched.exists(stim.entry_number(old_tile)) || touched.exists(stim.entry_number(new_tile)))
          continue;
        touched[stim.entry_number(old_tile)] = 1'b1;
        touched[stim.entry_number(new_tile)] = 1'b1;
        stim.queue_clear(old_tile.slot, old_tile.tx, old_tile.ty);
        new_tile = stim.add_tile(new_tile.slot, new_tile.tx, new_tile.ty);
        stim.tiles.delete(index);
        stim.tiles.push_back(new_tile);
        gone.push_back(old_tile);
        fresh.push_back(new_tile);
      end
      if (round >= 2) begin
        write_t replacement [$];
        int started;
        replacement = stim.writes;
        stim.writes.delete();
        race_replacement(replacement);
        for (int k = 0; k < 2; k++) begin
          for (int i = 0; i < 30; i++) begin
            stim.batch_pairs.push_back(stim.tile_pair(gone[i], stim.some_tile(1 - gone[i].slot)));
            stim.batch_pairs.push_back(stim.tile_pair(fresh[i], stim.some_tile(1 - fresh[i].slot)));
          end
          stim.add_batch(60);
        end
        stim.link_batches(ALTERNATE);
        // the commands trickle in once the pairs flow
        started = pair_count;
        while (pair_count < started + 4)
          @(posedge clk);
        tw_gap_pct = 80;
        stim.writes = replacement;
      end
      drain();
      racing = 1'b0;
      tw_gap_pct = 0;
      read_tiles(gone);
      read_tiles(fresh);
      check_status_and_clamps();
    end
    finish_pass();
  endtask

  task automatic run_advance();
    start_up();
    set_frame(16, 8);
    // slot 0 older, slot 1 newer
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    stim.advance_batches(40);
    stim.advance_batches(40);
    stim.link_batches(ALTERNATE);
    drain();
    // new frame into the retired slot 0, reusing its sectors, then slot 1 becomes the older
    stim.rewrite_slot(0);
    drain();
    set_older(1'b1);
    reg_check(A_CONTROL);
    stim.advance_batches(40);
    stim.advance_batches(40);
    stim.link_batches(ALTERNATE);
    drain();
    // flip the bit while pairs are in flight: those may use either value
    stim.advance_batches(60);
    stim.advance_batches(60);
    stim.link_batches(ALTERNATE);
    wait_cycles(200);
    set_older(1'b0);
    wait_cycles(100);
    set_older(1'b1);
    drain();
    reg_check(A_CONTROL);
    stim.advance_batches(30);
    stim.link_batches(BATCH_ORDER);
    drain();
    check_status_and_clamps();
    finish_pass();
  endtask

  // VECTOR LINK
  // A batch's forward vectors offered to an idle block whose last vector was a
  // backward one; forward vectors alone take three cycles each
  task automatic forward_alone(int gap, int count);
    int base;
    int taken;
    wait_cycles(gap);
    base = vec_accept_cycles.size();
    for (int i = 0; i < count; i++)
      stim.batch_pairs.push_back(stim.free_pair(pick(0, 15), pick(0, 7)));
    stim.add_batch(count);
    stim.link_batches(BATCH_ORDER);
    while (vec_accept_cycles.size() < base + count)
      @(posedge clk);
    taken = vec_accept_cycles[base + count - 1] - vec_offer_cycle + 1;
    if (taken > 3 * count)
      fail($sformatf("%0d forward vectors offered alone to an idle block took %0d cycles, at most 3 each", count, taken));
    drain();
  endtask

  task automatic run_vectors();
    int sizes [$];
    int width;
    int height;
    start_up();
    set_frame(16, 8);
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    // batches of 1 to 256 in bursts of forward and backward vectors
    sizes = '{1, 2, 3, 4, 7, 8, 1, 15, 16, 33, 256, 5, 2};
    foreach (sizes[k]) begin
      for (int i = 0; i < sizes[k]; i++)
        stim.batch_pairs.push_back(chance(70) ? stim.free_pair(pick(0, 15), pick(0, 7)) : stim.conflict_pair(pick(0, 15), pick(0, 7)));
      stim.add_batch(sizes[k]);
    end
    stim.link_batches(BURSTS);
    drain();
    sizes = '{6, 1, 9, 2, 2, 11, 4};
    foreach (sizes[k]) begin
      for (int i = 0; i < sizes[k]; i++)
        stim.batch_pairs.push_back(stim.free_pair(pick(0, 15), pick(0, 7)));
      stim.add_batch(sizes[k]);
    end
    stim.link_batches(ALTERNATE);
    drain();
    for (int gap = 0; gap < 8; gap++)
      forward_alone(gap, 4);
    check_status_and_clamps();
    // random vectors and frame sizes, clamping, tiles with free groups between them
    width = pick(1, 40);
    height = pick(1, 16);
    stim.restart_pool();
    stim.spacing = '{0, 2};
    stim.populate(0, 0, 0, width, height);
    stim.populate(1, 0, 0, width, height);
    drain();
    random_round(width, height, 4);
    set_older(1'b1);
    random_round(pick(1, width), pick(1, height), 3);
    random_round(pick(1, 1023), pick(1, 1023), 2);
    reg_write(A_CLAMPS, 32'h1);
    reg_check(A_CLAMPS);
    random_round(width, height, 2);
    finish_pass();
  endtask

  // CORE RESET
  // Lowers rst_n about three core cycles ahead of the next falling edge of reg_clk
  task automatic core_fall_before_reg_edge();
    real target;
    @(negedge reg_clk);
    target = $realtime + reg_period_ns - 3.0 * period_ns;
    while ($realtime + period_ns < target)
      @(posedge clk);
    rst_n_next = 1'b0;
  endtask

  task automatic core_rise_after(int low_cycles);
    int fall;
    while (rst_n !== 1'b0)
      @(posedge clk);
    fall = core_fall_cycle;
    while (cycle < fall + low_cycles - 1)
      @(posedge clk);
    rst_n_next = 1'b1;
    @(negedge clk);
  endtask

  task automatic pending_across_core_reset(int low_cycles);
    logic [31:0] rdata;
    fork
      begin
        core_fall_before_reg_edge();
        core_rise_after(low_cycles);
      end
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_start_now(1'b1, A_CONTROL, 32'h1);
        reg_wait_ack(rdata);
        reg_req = 1'b0;
        reg_wait_ack_low();
      end
    join
    if (access_rises != 1)
      fail($sformatf("an access pending across a %0d-cycle core reset gave %0d acknowledges", low_cycles, access_rises));
    if (access_ack_time < core_rise_time + HOLD_CYCLES * period_ns)
      fail("reg_ack rose within 24 core cycles of the core reset");
    // performed once, after the reset
    reg_check(A_CONTROL);
    if (model.older_slot != 1'b1)
      fail("bench error: the write pending across the core reset was not taken as done");
    // a read pending across the reset sees reset values
    reg_write(A_FRAME, {6'b0, 10'd77, 6'b0, 10'd99});
    fork
      begin
        core_fall_before_reg_edge();
        core_rise_after(low_cycles);
      end
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_start_now(1'b0, A_FRAME, 32'h0);
        reg_wait_ack(rdata);
        reg_req = 1'b0;
        check_read(A_FRAME, rdata);
        reg_wait_ack_low();
      end
    join
    wait_ports_open();
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    int first_write;
    start_up();
    set_frame(16, 8);
    // pools below sector 896, which the writes in mid-traffic take
    stim.mix = '{25, 50, 25, 0};
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    // non-reset values in the core registers, some conflicts among the pairs
    set_older(1'b1);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 40; i++)
        stim.batch_pairs.push_back(stim.chance(20) ? stim.conflict_pair(stim.pick(0, 15), stim.pick(0, 7))
                                                   : stim.free_pair(stim.pick(0, 15), stim.pick(0, 7)));
      stim.add_batch(40);
    end
    rm_conflicts_high = 32'h7fffffff;
    // mid-traffic, with tile writes to sectors that nothing reads
    stim.link_batches(ALTERNATE);
    for (int i = 0; i < 60; i++)
      stim.queue_sector_pair(i % 4, 448 + i, random256());
    wait_cycles(180);
    fork
      core_reset(5);
      begin
        // register access in the first reg_clk cycle after the reset
        @(posedge clk);
        while (rst_n !== 1'b0)
          @(posedge clk);
        while (rst_n !== 1'b1)
          @(posedge clk);
        @(negedge reg_clk);
        reg_start_now(1'b0, A_STATUS, 32'h0);
        reg_wait_ack(rdata);
        reg_req = 1'b0;
        check_read(A_STATUS, rdata);
        reg_wait_ack_low();
      end
      begin
        // a vector pair and tile writes offered through the reset, taken in the first open cycle
        @(posedge clk);
        while (rst_n !== 1'b0)
          @(posedge clk);
        // forward slot 0 tile (2, 1), backward slot 1 tile (5, 6): tags cleared, so both miss
        stim.vectors.push_back(stim.make_vector(1'b0, 2, 1, 0, 0) | 64'h4000000000000000);
        stim.vectors.push_back(stim.make_vector(1'b1, 2, 1, 24, 40) | 64'h4000000000000000);
        for (int i = 0; i < 8; i++)
          stim.queue_sector_pair(i % 4, 500 + i / 4, random256());
      end
    join
    first_write = tw_accept_cycles.size();
    drain();
    if (tw_accept_cycles.size() - first_write == 0)
      fail("bench error: no tile write after the reset");
    if (tw_accept_cycles[tw_accept_cycles.size() - 8] < core_rise_cycle + CLEAR_CYCLES)
      fail("a tile write was taken during the tag clear");
    if (rm_miss != 1)
      fail("bench error: the pair after the reset was not seen to miss");
    reg_check(A_STATUS);
    reg_check(A_STATUS);
    reg_check(A_CONTROL);
    reg_check(A_FRAME);
    reg_check(A_CONFLICTS);
    reg_check(A_CLAMPS);
    // the pool kept its sectors: tags again onto sectors written long before the reset
    set_frame(16, 8);
    foreach (stim.written[i])
      retag(stim.written[i]);
    drain();
    stim.free_batches(1, 48, 16, 8);
    stim.link_batches(BATCH_ORDER);
    drain();
    check_status_and_clamps();
    // register access pending across a 4-cycle and a 10-cycle core reset
    pending_across_core_reset(4);
    pending_across_core_reset(10);
    // access acknowledged, request still high: not repeated, reg_ack returns
    reg_start(1'b1, A_CONTROL, 32'h1);
    reg_wait_ack(rdata);
    core_reset(4);
    begin
      int waited;
      bit seen_low;
      waited = 0;
      seen_low = 1'b0;
      while (!(seen_low && reg_ack === 1'b1)) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b0)
          seen_low = 1'b1;
        waited++;
        if (waited > REG_TIMEOUT)
          fail(seen_low ? "reg_ack did not return after the core reset" : "reg_ack stayed high through a core reset");
      end
    end
    reg_req = 1'b0;
    reg_wait_ack_low();
    if (access_rises != 2)
      fail($sformatf("expected the acknowledge to rise once before and once after the core reset, seen %0d", access_rises));
    reg_check(A_CONTROL);
    wait_ports_open();
    // request already low, acknowledge still high
    reg_start(1'b1, A_CONTROL, 32'h1);
    reg_wait_ack(rdata);
    reg_req = 1'b0;
    core_reset(4);
    reg_wait_ack_low();
    repeat (20) @(negedge reg_clk);
    if (access_rises != 1)
      fail("an access acknowledged before the core reset was acknowledged again");
    reg_check(A_CONTROL);
    // request raised a few cycles before the core reset: one acknowledge, the right data
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          reg_start(1'b0, A_ID, 32'h0);
          reg_wait_ack(rdata);
          reg_req = 1'b0;
          check_read(A_ID, rdata);
          reg_wait_ack_low();
        end
        begin
          @(negedge reg_clk);
          wait_cycles(1 + 4 * k);
          core_reset(3 + 2 * k);
        end
      join
      if (access_rises != 1)
        fail($sformatf("an ID read met by a core reset gave %0d acknowledges", access_rises));
    end
    wait_ports_open();
    // the shortest core reset in sustained traffic, and at each cycle of a pair's start
    for (int k = 0; k < 2; k++) begin
      stim.free_batches(2, 24, 16, 8);
      stim.link_batches(ALTERNATE);
      wait_cycles(40 + 5 * k);
      core_reset(3);
      wait_ports_open();
    end
    for (int k = 0; k < 8; k++) begin
      int started;
      // tags again onto the kept sectors, and pairs read whole after the last reset
      foreach (stim.written[i])
        retag(stim.written[i]);
      drain();
      stim.free_batches(1, 4, 16, 8);
      stim.link_batches(BATCH_ORDER);
      drain();
      started = pair_count;
      stim.batch_pairs.push_back(stim.make_pair(pick(1, 15), pick(0, 7), -5, 0, 0, 0));
      stim.add_batch(1);
      stim.link_batches(BATCH_ORDER);
      while (pair_count == started)
        @(posedge clk);
      wait_cycles(k);
      core_reset(3);
      wait_ports_open();
    end
    // an access raised in the hold after one whose acknowledge crossed the reset
    hold_access_sweep(5.0);
    hold_access_sweep(6.0);
    hold_access_sweep(5.3);
    reg_period_ns = 5.0;
    wait_ports_open();
    // everything works after the resets
    set_frame(16, 8);
    stim.restart_pool();
    stim.populate(0, 0, 0, 16, 4);
    stim.populate(1, 0, 0, 16, 4);
    drain();
    stim.free_batches(2, 24, 16, 8);
    stim.link_batches(BURSTS);
    drain();
    check_status_and_clamps();
    finish_pass();
  endtask

  // ACCESS IN THE CORE'S HOLD
  // Access A meets a core reset at each core cycle of a window around its
  // acknowledge. The master keeps reg_req high for 0 to 9 reg_clk cycles after
  // it sees reg_ack, then lowers it and raises B as soon as it sees reg_ack
  // low. Where the core reset has lowered reg_ack while the port still holds A
  // as acknowledged, B is raised during the core's hold. It must be performed
  // once, as itself, and A must not be repeated. At 5 to 6 ns the master must
  // hold its request into the reset for that, since the in-reset level lasts
  // more than three reg_clk cycles. Holds of 3 to 9 cycles reach past the end
  // of that level, so some lower reg_req just before the port sees the core
  // out of reset, where reg_ack must stay low. They run for the write only
  // and at every fourth delay, to keep the run short, since reg_ack does not
  // depend on the kind of access.
  localparam bit [31:0] HOLD_FRAME = {6'b0, 10'd229, 6'b0, 10'd329};

  task automatic access_after_crossing_ack(bit read, int reset_delay, int request_held, bit [3:0] read_addr);
    logic [31:0] rdata;
    bit [31:0] frame;
    frame = HOLD_FRAME + reset_delay;
    fork
      begin
        @(posedge clk);
        wait_cycles(reset_delay);
        core_reset(3);
      end
      begin
        if (read)
          reg_start_now(1'b0, A_FRAME, 32'h0);
        else
          reg_start_now(1'b1, A_CONTROL, 32'h1);
        reg_wait_ack(rdata);
        repeat (request_held) @(negedge reg_clk);
        reg_req = 1'b0;
        note($sformatf("reset %0d cycles after A, A acknowledged %0.1f ns after rst_n fell, request held %0d cycles",
                       reset_delay, access_ack_time - core_fall_time, request_held));
        if (read)
          check_read(A_FRAME, rdata);
        // reg_ack may already be low, and the port must see reg_req low
        @(negedge reg_clk);
        reg_wait_ack_low();
        if (read)
          reg_start_now(1'b0, read_addr, 32'h0);
        else
          reg_start_now(1'b1, A_FRAME, frame);
        reg_wait_ack(rdata);
        reg_req = 1'b0;
        if (read)
          check_read(read_addr, rdata);
        if (access_rises != 1)
          fail($sformatf("the access raised after a core reset at delay %0d gave %0d acknowledges", reset_delay, access_rises));
        reg_wait_ack_low();
      end
    join
    // A not repeated, B performed as itself
    reg_check(A_CONTROL);
    reg_check(A_FRAME);
  endtask

  task automatic hold_access_sweep(real reg_period);
    logic [31:0] rdata;
    bit [3:0] read_addr [3] = '{A_CONTROL, A_STATUS, A_CLAMPS};
    reg_period_ns = reg_period;
    repeat (4) @(negedge reg_clk);
    note($sformatf("accesses in the core's hold at a reg_clk period of %0.2f ns", reg_period));
    for (int variant = 0; variant < 2; variant++) begin
      for (int held = 0; held < ((variant == 0) ? 10 : 3); held++) begin
        for (int delay = 16; delay < 48; delay += (held == 0) ? 1 : (held < 3) ? 3 : 4) begin
          reg_write(A_CONTROL, 32'h0);
          if (variant == 1)
            reg_write(A_FRAME, HOLD_FRAME);
          @(negedge reg_clk);
          access_after_crossing_ack(variant == 1, delay, held, read_addr[delay % 3]);
        end
      end
    end
  endtask

  task automatic run_hold_access();
    real reg_period;
    start_up();
    if ($value$plusargs("reg_period_ns=%f", reg_period)) begin
      hold_access_sweep(reg_period);
    end else begin
      hold_access_sweep(5.0);
      hold_access_sweep(6.0);
      hold_access_sweep(5.3);
    end
    finish_pass();
  endtask

  // REGISTER-PORT RESET
  // The master is reset with the port and drives its request low; its other
  // outputs go to zero, or, where stray is set, to a write of STRAY_FRAME to FRAME_SIZE
  localparam bit [31:0] STRAY_FRAME = {6'b0, 10'd5, 6'b0, 10'd7};

  task automatic reg_reset_pulse(int low_cycles, bit stray = 1'b0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = stray;
    reg_addr = stray ? 4'(A_FRAME) : 4'd0;
    reg_wdata = stray ? STRAY_FRAME : 32'h0;
    reg_in_reset = 1'b1;
    reg_fall_time = $realtime;
    repeat (low_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_rise_time = $realtime;
  endtask

  // Access in the first reg_clk cycle after a register-port reset
  task automatic first_access_after(bit [3:0] addr);
    logic [31:0] rdata;
    reg_start_now(1'b0, addr, 32'h0);
    reg_wait_ack(rdata);
    reg_req = 1'b0;
    check_read(addr, rdata);
    reg_wait_ack_low();
  endtask

  task automatic run_reg_reset();
    logic [31:0] rdata;
    start_up();
    set_frame(16, 8);
    stim.populate(0, 0, 0, 16, 8);
    stim.populate(1, 0, 0, 16, 8);
    drain();
    reg_write(A_CLAMPS, 32'h0);
    // traffic runs through the register resets
    stim.free_batches(6, 60, 16, 8);
    stim.link_batches(ALTERNATE);
    wait_cycles(100);
    // idle phase
    @(negedge reg_clk);
    reg_reset_pulse(4);
    first_access_after(A_FRAME);
    // request pending: the write may or may not happen
    reg_start(1'b1, A_CLAMPS, 32'h0);
    @(negedge reg_clk);
    reg_reset_pulse(3);
    rm_clamps_known = 1'b0;
    first_access_after(A_CONTROL);
    // acknowledged with the request high: the write takes effect
    reg_start(1'b1, A_CONTROL, 32'h1);
    reg_wait_ack(rdata);
    reg_reset_pulse(5);
    first_access_after(A_CONTROL);
    // acknowledged with the request low
    reg_start(1'b1, A_CONTROL, 32'h0);
    reg_wait_ack(rdata);
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_reset_pulse(4);
    first_access_after(A_CONTROL);
    if (stim.vectors.size() == 0)
      fail("bench error: the traffic ended before the register resets");
    drain();
    check_status_and_clamps();
    // STATUS read cut after its acknowledge: the core finished it, so the miss bit is clear
    set_frame(64, 64);
    stim.batch_pairs.push_back(stim.make_pair(40, 20, 0, 0, 0, 0));
    stim.add_batch(1);
    stim.link_batches(BATCH_ORDER);
    drain();
    if (rm_miss != 1)
      fail("bench error: no miss set up");
    reg_start(1'b0, A_STATUS, 32'h0);
    reg_wait_ack(rdata);
    check_read(A_STATUS, rdata);
    reg_reset_pulse(4);
    first_access_after(A_STATUS);
    // pending write of CONTROL cut by the reset: either value, and nothing else
    reg_start(1'b1, A_CONTROL, 32'h1);
    @(negedge reg_clk);
    reg_reset_pulse(4, 1'b1);
    rm_control_known = 1'b0;
    ctrl_pending = 1'b0;
    first_access_after(A_CONTROL);
    reg_start(1'b0, A_FRAME, 32'h0);
    reg_wait_ack(rdata);
    reg_req = 1'b0;
    if (rdata == STRAY_FRAME)
      fail("FRAME_SIZE took the value on reg_wdata while reg_rst_n was low: the port performed an access the master never made");
    check_read(A_FRAME, rdata);
    reg_wait_ack_low();
    // pending STATUS read cut by the reset: the miss bit may or may not be cleared
    stim.batch_pairs.push_back(stim.make_pair(40, 21, 0, 0, 0, 0));
    stim.add_batch(1);
    stim.link_batches(BATCH_ORDER);
    drain();
    reg_start(1'b0, A_STATUS, 32'h0);
    @(negedge reg_clk);
    reg_reset_pulse(6);
    rm_miss = 2;
    first_access_after(A_STATUS);
    reg_check(A_STATUS);
    // short resets in each phase of a read, then a read of another register at once
    for (int delay = 0; delay < 6; delay++) begin
      reg_start(1'b0, delay % 2 ? A_ID : A_FRAME, 32'h0);
      for (int i = 0; i < delay && reg_ack !== 1'b1; i++)
        @(negedge reg_clk);
      reg_reset_pulse(3);
      first_access_after(delay % 2 ? A_FRAME : A_ID);
    end
    // unused addresses, read-only and unused bits
    for (int a = 6; a < 16; a++) begin
      reg_write(a, $urandom);
      reg_check(a);
    end
    reg_write(A_ID, 32'h0);
    reg_check(A_ID);
    reg_write(A_CONTROL, 32'hfffffffe);
    reg_check(A_CONTROL);
    reg_write(A_FRAME, 32'hffffffff);
    reg_check(A_FRAME);
    set_frame(16, 8);
    stim.free_batches(1, 20, 16, 8);
    stim.link_batches(BATCH_ORDER);
    drain();
    check_status_and_clamps();
    finish_pass();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    stim = new(model);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 1024; p++)
        sector_write_cycle[s][p] = -100000;
    held_data[0] = '0;
    held_data[1] = '0;
    case (test)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "vectors": run_vectors();
      "backpressure": run_backpressure();
      "pacing": run_pacing();
      "writes": run_writes();
      "cache": run_cache();
      "advance": run_advance();
      "formats": run_formats();
      "widths": run_widths();
      "hold_access": run_hold_access();
      "race": run_race();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

  // WATCHDOG
  initial begin
    #(400000.0);
    fail("watchdog: the run took more than 400 us of simulated time");
  end

endmodule
