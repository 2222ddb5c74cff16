// Self-checking top-level testbench of hiz_unit
`timescale 1ns/1ps

// Loops carry unroll_disable. Without it the runs are unrolled into one
// process of several hundred megabytes of C++.

module hiz_unit_tb;
  import hiz_model_pkg::*;

  localparam int EXPECTED_LATENCY = (LANES == 16) ? 9 : 10;
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_APB_CYCLES = 6;
  localparam int PROGRESS_LIMIT = 30000;
  localparam int ERROR_COUNT_SLACK = 16;
  localparam int STATUS_SLACK = 16;

  // backpressure modes
  localparam int PRESS_HIGH = 0;
  localparam int PRESS_LOW = 1;
  localparam int PRESS_RANDOM = 2;
  localparam int PRESS_BURSTY = 3;
  localparam int LINK_RESULT = 0;
  localparam int LINK_STORE = 1;
  localparam int LINK_RELOAD = 2;

  // common depths
  localparam bit [31:0] D_0_1 = 32'h3DCC_CCCD;
  localparam bit [31:0] D_0_2 = 32'h3E4C_CCCD;
  localparam bit [31:0] D_0_25 = 32'h3E80_0000;
  localparam bit [31:0] D_0_3 = 32'h3E99_999A;
  localparam bit [31:0] D_0_4 = 32'h3ECC_CCCD;
  localparam bit [31:0] D_0_5 = 32'h3F00_0000;
  localparam bit [31:0] D_0_6 = 32'h3F19_999A;
  localparam bit [31:0] D_0_7 = 32'h3F33_3333;
  localparam bit [31:0] D_0_75 = 32'h3F40_0000;
  localparam bit [31:0] D_0_8 = 32'h3F4C_CCCD;
  localparam bit [31:0] D_0_9 = 32'h3F66_6666;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real apb_period;
  real apb_phase;
  real watchdog_ns;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic quad_in_valid;
  wire quad_in_ready;
  logic [1:0] quad_in_op;
  logic [3:0] quad_in_x;
  logic [3:0] quad_in_y;
  logic [15:0] quad_in_coverage;
  logic [511:0] quad_in_depth;
  wire res_out_valid;
  logic res_out_ready;
  wire [15:0] res_out_mask;
  wire [3:0] res_out_x;
  wire [3:0] res_out_y;
  wire res_out_culled;
  wire tile_out_valid;
  logic tile_out_ready;
  wire tile_out_last;
  wire [255:0] tile_out_data;
  logic tile_in_valid;
  wire tile_in_ready;
  logic tile_in_last;
  logic [255:0] tile_in_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  hiz_unit dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .quad_in_valid(quad_in_valid),
    .quad_in_ready(quad_in_ready),
    .quad_in_op(quad_in_op),
    .quad_in_x(quad_in_x),
    .quad_in_y(quad_in_y),
    .quad_in_coverage(quad_in_coverage),
    .quad_in_depth(quad_in_depth),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_mask(res_out_mask),
    .res_out_x(res_out_x),
    .res_out_y(res_out_y),
    .res_out_culled(res_out_culled),
    .tile_out_valid(tile_out_valid),
    .tile_out_ready(tile_out_ready),
    .tile_out_last(tile_out_last),
    .tile_out_data(tile_out_data),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .tile_in_last(tile_in_last),
    .tile_in_data(tile_in_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hiz_model model;

  // failure
  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s, %0.3f ns, core cycle %0d)", reason, test_name, $realtime, cycle);
    $finish;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts at a non-integer offset. Random and reset runs use
  // a period 0.14% long so that its phase against core_clk drifts.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    apb_phase = 3.37;
    apb_period = (name == "random" || name == "both_resets" || name == "apb_reset") ? 10.014 : 10.0;
    apb_clk = 0;
    #(apb_phase);
    forever begin
      apb_clk = 1;
      #(apb_period / 2.0);
      apb_clk = 0;
      #(apb_period / 2.0);
    end
  end

  // watchdog
  initial begin
    #1;
    while (watchdog_ns == 0)
      #100;
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
  end

  // ---------------------------------------------------------------------------
  // Bench state

  typedef struct {
    bit [1:0] op;
    bit [3:0] x;
    bit [3:0] y;
    bit [15:0] coverage;
    bit [511:0] depth;
    int gap;
    int tag;
  } quad_item_t;

  typedef struct {
    longint accept_cycle;
    bit candidate;
    longint ready_low_at;
    longint busy_at;
    int tag;
    bit tested;
    bit [511:0] quad_depth;
    bit [511:0] stored_before;
  } result_meta_t;

  typedef struct {
    longint cycle;
    int unsigned count_before;
  } error_event_t;

  typedef struct {
    int mode;
    int percent;
    int max_on;
    int max_off;
    int left;
    bit level;
  } pressure_t;

  longint cycle;
  longint ready_low_cycles;
  longint busy_cycles;
  longint last_progress_cycle;

  // quad source
  quad_item_t quad_queue[$];
  quad_item_t quad_current;
  bit quad_hold;
  bit quad_taken;
  int quad_idle;

  // result sink, store sink and reload source
  pressure_t pressure[3];
  bit result_pause;
  bit store_pause;
  bit reload_pause;
  bit reload_taken;
  bit reload_junk;
  bit junk_enable;
  bit junk_steady;
  int framing_early_beat;
  bit framing_drop_last;

  // bookkeeping
  result_meta_t result_meta[$];
  error_event_t error_log[$];
  longint status_event_cycle[3];
  bit command_accepted_last_edge;
  int opened_serial_check;
  longint release_cycle;
  bit release_watch;
  bit release_ready_seen;
  real core_reset_fall_time;
  real core_release_time;
  real apb_reset_fall_time;

  // tagged quads and store beats for timing checks
  longint tag_accept_cycle[int];
  longint tag_result_cycle[int];
  bit [15:0] tag_result_mask[int];
  bit tag_tested[int];
  int store_beats_seen;
  longint store_beat_cycle[int];
  int reload_beats_seen;

  // throughput window
  bit window_active;
  longint window_start;
  longint window_end;
  int window_cost;
  int window_quads;
  int window_tested;
  int window_latency;
  int window_uncontended;

  // statistics
  int stat_quads;
  int stat_commands;
  int stat_tiles;
  int stat_results;
  int stat_beats;
  int stat_reload_beats;
  int stat_apb;
  int stat_uncontended;
  int stat_max_outstanding;
  int stat_core_resets;
  int stat_apb_resets;
  int ops_since_clear[4];

  // APB
  bit apb_busy;
  bit apb_active;
  bit apb_setup_seen;
  bit apb_done;
  bit apb_abort;
  bit [31:0] apb_done_data;
  bit apb_done_error;
  bit apb_core_reset_touch;
  bit tile_last_window;
  real apb_setup_time;
  real apb_done_time;
  longint apb_setup_cycle;
  int unsigned apb_lo[COUNTERS];
  bit [2:0] apb_status_known;
  bit [2:0] apb_status_value;
  bit func_uncertain;
  bit [2:0] func_candidates[2];
  bit clear_uncertain;
  bit [31:0] clear_candidates[2];

  // ---------------------------------------------------------------------------
  // Generators and bookkeeping

  function automatic bit pressure_next(int link);
    case (pressure[link].mode)
      PRESS_HIGH: return 1;
      PRESS_LOW: return 0;
      PRESS_RANDOM: return ($urandom % 100) < pressure[link].percent;
      default: begin
        if (pressure[link].left <= 0) begin
          pressure[link].level = !pressure[link].level;
          pressure[link].left = 1 + $urandom % (pressure[link].level ? pressure[link].max_on : pressure[link].max_off);
        end
        pressure[link].left--;
        return pressure[link].level;
      end
    endcase
  endfunction

  function automatic void set_pressure(int link, int mode, int percent = 50, int max_on = 20, int max_off = 20);
    pressure[link].mode = mode;
    pressure[link].percent = percent;
    pressure[link].max_on = max_on;
    pressure[link].max_off = max_off;
    pressure[link].left = 0;
  endfunction

  function automatic bit [31:0] jitter(bit [31:0] base, int spread);
    if (spread == 0)
      return base;
    return base + $urandom % (2 * spread + 1) - spread;
  endfunction

  function automatic quad_item_t make_quad(int x, int y, bit [15:0] coverage, bit [31:0] base, int spread = 0, int gap = 0);
    quad_item_t item;
    item.op = 0;
    item.x = 4'(x);
    item.y = 4'(y);
    item.coverage = coverage;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      item.depth[32 * i +: 32] = jitter(base, spread);
    item.gap = gap;
    item.tag = 0;
    return item;
  endfunction

  // Tile commands carry junk in every field that the unit must ignore.
  function automatic quad_item_t make_command(bit [1:0] op, bit [15:0] tile, bit flag, int gap = 0);
    quad_item_t item;
    item.op = op;
    item.x = 4'($urandom);
    item.y = 4'($urandom);
    item.coverage = 16'($urandom);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      item.depth[32 * i +: 32] = $urandom;
    item.depth[15:0] = tile;
    item.depth[16] = flag;
    item.gap = gap;
    item.tag = 0;
    return item;
  endfunction

  function automatic bit [15:0] random_coverage();
    int choice;
    choice = $urandom % 20;
    case (choice)
      0: return 16'h0;
      1, 2: return 16'h1 << ($urandom % 16);
      3, 4, 5: return 16'hF << (4 * ($urandom % 4));
      6, 7, 8, 9, 10, 11: return 16'hFFFF;
      default: return 16'($urandom);
    endcase
  endfunction

  bit [31:0] special_values[24] = '{
    32'h0000_0000, 32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000,
    32'h3F80_0001, 32'h4000_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFF80_0001,
    32'h0000_0001, 32'h0000_03FF, 32'h0000_0400, 32'h0000_0401,
    32'h007F_FFFF, 32'h0080_0000, 32'h3F7F_FC00, 32'h3F7F_FC01,
    32'h3F7F_FBFF, 32'h3F7F_FFFF, 32'h3F00_0000, 32'h8000_0001
  };

  function automatic bit [31:0] random_depth(bit [31:0] base, int spread);
    if ($urandom % 16 == 0)
      return special_values[$urandom % 24];
    return jitter(base, spread);
  endfunction

  function automatic quad_item_t random_quad(bit [31:0] base, int spread, int hot_blocks);
    quad_item_t item;
    int x;
    int y;
    if (hot_blocks > 0 && $urandom % 2 == 0) begin
      int b;
      b = $urandom % hot_blocks;
      x = 2 * (b % 8) + $urandom % 2;
      y = 2 * (b / 8) + $urandom % 2;
    end else begin
      x = $urandom % 16;
      y = $urandom % 16;
    end
    item = make_quad(x, y, random_coverage(), base, spread);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      item.depth[32 * i +: 32] = random_depth(base, spread);
    return item;
  endfunction

  function automatic void note_error_events(int unsigned count_before);
    if (model.counter[CNT_ERRORS] != count_before) begin
      error_event_t entry;
      entry.cycle = cycle;
      entry.count_before = count_before;
      error_log.push_back(entry);
    end
  endfunction

  function automatic bit streamer_busy();
    return model.pending_stores.size() > 0 || model.reload_images.size() > 0;
  endfunction

  // A bit is known when the model state leaves no doubt. A tile that waits
  // for a free pair or for its reloaded summaries may show as open or not.
  function automatic void status_now(output bit [2:0] known, output bit [2:0] value);
    known[0] = !(model.tile_open && (model.open_tile_waits_for_summaries() ||
                                     model.oldest_pending_store_tile() < model.tile_serial - 1));
    value[0] = model.tile_open;
    if (model.pending_stores.size() == 0) begin
      known[1] = 1;
      value[1] = 0;
    end else begin
      known[1] = model.store_beats_sent > 0;
      value[1] = 1;
    end
    if (model.reload_images.size() == 0) begin
      known[2] = 1;
      value[2] = 0;
    end else begin
      known[2] = model.reloads_requested > 0;
      value[2] = 1;
    end
  endfunction

  function automatic string describe_beat(expected_beat_t beat);
    if (beat.kind == BEAT_REQUEST)
      return $sformatf("reload request of tile %0d", beat.tile);
    if (beat.index == 0)
      return $sformatf("store header of tile %0d", beat.tile);
    if (beat.index <= SUMMARY_BEATS)
      return $sformatf("store beat %0d of tile %0d (summaries of blocks %0d and %0d)", beat.index, beat.tile,
                       2 * (beat.index - 1), 2 * (beat.index - 1) + 1);
    return $sformatf("store beat %0d of tile %0d (depth of quad %0d, pixels %s)", beat.index, beat.tile,
                     (beat.index - 33) / 2, ((beat.index - 33) % 2) ? "2 and 3" : "0 and 1");
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor: every transfer is checked against the model here

  bit prev_res_valid;
  bit prev_res_ready;
  bit [24:0] prev_res_payload;
  bit prev_tile_valid;
  bit prev_tile_ready;
  bit [256:0] prev_tile_payload;
  bit prev_core_rst_n;

  always @(posedge core_clk) if (model != null) begin
    cycle = cycle + 1;
    if (!res_out_ready)
      ready_low_cycles = ready_low_cycles + 1;
    if (streamer_busy())
      busy_cycles = busy_cycles + 1;

    if (!core_rst_n) begin
      if (quad_in_ready || tile_in_ready || res_out_valid || tile_out_valid)
        fail($sformatf("a core link is active while core_rst_n is asserted (quad_in_ready %b, tile_in_ready %b, res_out_valid %b, tile_out_valid %b)",
                       quad_in_ready, tile_in_ready, res_out_valid, tile_out_valid));
      command_accepted_last_edge = 0;
    end else begin
      monitor_results();
      monitor_tile_out();
      monitor_tile_in();
      monitor_quad_in();
      monitor_release();
      monitor_progress();
    end

    // tile_out_last stays low from a reset until the first beat after it
    if (tile_last_window && !tile_out_valid && tile_out_last)
      fail("tile_out_last is high with no beat since the core reset");
    if (tile_out_valid)
      tile_last_window = 0;
    if (!core_rst_n)
      tile_last_window = 1;

    // valid held until ready and payload stable, on both outputs of the unit
    if (core_rst_n && prev_core_rst_n) begin
      if (prev_res_valid && !prev_res_ready) begin
        if (!res_out_valid)
          fail("res_out_valid dropped before the result was taken");
        if ({res_out_mask, res_out_culled, res_out_x, res_out_y} != prev_res_payload)
          fail("res_out payload changed while valid and not ready");
      end
      if (prev_tile_valid && !prev_tile_ready) begin
        if (!tile_out_valid)
          fail("tile_out_valid dropped before the beat was taken");
        if ({tile_out_last, tile_out_data} != prev_tile_payload)
          fail("tile_out payload changed while valid and not ready");
      end
    end
    prev_res_valid = res_out_valid;
    prev_res_ready = res_out_ready;
    prev_res_payload = {res_out_mask, res_out_culled, res_out_x, res_out_y};
    prev_tile_valid = tile_out_valid;
    prev_tile_ready = tile_out_ready;
    prev_tile_payload = {tile_out_last, tile_out_data};
    prev_core_rst_n = core_rst_n;
  end

  function automatic void monitor_results();
    expected_result_t expected;
    result_meta_t meta;
    result_t got;
    if (!(res_out_valid && res_out_ready))
      return;
    last_progress_cycle = cycle;
    if (model.results.size() == 0)
      fail("res_out gave a result with no quad outstanding");
    expected = model.results.pop_front();
    meta = result_meta.pop_front();
    got.mask = res_out_mask;
    got.culled = res_out_culled;
    got.x = res_out_x;
    got.y = res_out_y;
    if (got != expected.result) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++)
        if (got.mask[i] != expected.result.mask[i])
          $display("  sample %0d: quad depth %08h, model depth before the quad %08h", i,
                   meta.quad_depth[32 * i +: 32], meta.stored_before[32 * i +: 32]);
      fail($sformatf("result %0d: got mask %04h culled %b at (%0d,%0d), model mask %04h culled %b at (%0d,%0d), function %0d, accepted in cycle %0d",
                     stat_results, got.mask, got.culled, got.x, got.y, expected.result.mask, expected.result.culled,
                     expected.result.x, expected.result.y, expected.func, meta.accept_cycle));
    end
    model.result_sent(got);
    stat_results++;
    if (meta.tag != 0) begin
      tag_result_cycle[meta.tag] = cycle;
      tag_result_mask[meta.tag] = got.mask;
    end

    // A quad is taken as uncontended when no earlier result was outstanding at
    // its acceptance, res_out_ready was high in every cycle from its acceptance
    // to its result, a tile was open and resident, and no store packet or
    // reload was outstanding in that time.
    if (meta.candidate && ready_low_cycles == meta.ready_low_at && busy_cycles == meta.busy_at) begin
      int latency;
      latency = int'(cycle - meta.accept_cycle);
      stat_uncontended++;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("uncontended quad accepted in cycle %0d has latency %0d, above the limit of %0d", meta.accept_cycle, latency, LATENCY_LIMIT));
      if (latency != EXPECTED_LATENCY)
        fail($sformatf("uncontended quad accepted in cycle %0d has latency %0d, the specification states %0d", meta.accept_cycle, latency, EXPECTED_LATENCY));
      if (meta.tag == 1) begin
        window_uncontended++;
        if (latency > window_latency)
          window_latency = latency;
      end
    end
  endfunction

  function automatic void monitor_tile_out();
    expected_beat_t expected;
    if (!(tile_out_valid && tile_out_ready))
      return;
    last_progress_cycle = cycle;
    if (model.beats.size() == 0)
      fail($sformatf("tile_out gave a beat with no packet expected (data %064h last %b)", tile_out_data, tile_out_last));
    expected = model.beats[0];
    if (tile_out_data != expected.data || tile_out_last != expected.last) begin
      $display("tile_out mismatch at %s", describe_beat(expected));
      $display("  got   last %b data %064h", tile_out_last, tile_out_data);
      $display("  model last %b data %064h", expected.last, expected.data);
      fail($sformatf("tile_out beat differs from the model at %s", describe_beat(expected)));
    end
    if (expected.kind == BEAT_STORE) begin
      store_beat_cycle[expected.index] = cycle;
      store_beats_seen = expected.index + 1;
      if (expected.index == 0 || expected.last)
        status_event_cycle[1] = cycle;
    end else begin
      status_event_cycle[2] = cycle;
      reload_beats_seen = 0;
    end
    model.beat_sent();
    stat_beats++;
  endfunction

  function automatic void monitor_tile_in();
    int unsigned count_before;
    if (!(tile_in_valid && tile_in_ready))
      return;
    last_progress_cycle = cycle;
    if (reload_junk || model.reloads_requested == 0)
      fail("tile_in took a beat while no reload was requested");
    count_before = model.counter[CNT_ERRORS];
    void'(model.reload_beat(tile_in_last));
    note_error_events(count_before);
    reload_beats_seen++;
    if (reload_beats_seen == RELOAD_BEATS)
      status_event_cycle[2] = cycle;
    reload_taken = 1;
    stat_reload_beats++;
  endfunction

  function automatic void monitor_quad_in();
    quad_item_t item;
    int unsigned count_before;
    bit was_open;
    bit tested;
    int outstanding;
    bit [511:0] stored_before;
    if (command_accepted_last_edge && quad_in_ready)
      fail("quad_in_ready is high in the cycle after a tile command was accepted");
    command_accepted_last_edge = 0;
    if (!(quad_in_valid && quad_in_ready))
      return;
    last_progress_cycle = cycle;
    item = quad_current;
    quad_taken = 1;

    if (model.open_tile_waits_for_summaries())
      fail("quad_in accepted a transfer before the 32 summary beats of the reload were taken");
    if (opened_serial_check > 0) begin
      if (model.oldest_pending_store_tile() < opened_serial_check - 1)
        fail("quad_in accepted a transfer after a tile open before a summary pair was free");
      opened_serial_check = 0;
    end

    if (item.op == 2'd2 && model.tile_open && item.depth[16] && model.pending_stores.size() == 0)
      store_beats_seen = 0;
    count_before = model.counter[CNT_ERRORS];
    was_open = model.tile_open;
    for (int i = 0; i < 16; i++)
      stored_before[32 * i +: 32] = model.depth[16 * item.y + item.x][i];
    tested = model.accept(item.op, item.x, item.y, item.coverage, item.depth);
    ops_since_clear[item.op]++;
    note_error_events(count_before);

    if (item.op == 2'd0) begin
      result_meta_t meta;
      meta.accept_cycle = cycle;
      meta.candidate = result_meta.size() == 0 && res_out_ready && was_open && !streamer_busy();
      meta.ready_low_at = ready_low_cycles;
      meta.busy_at = busy_cycles;
      meta.tag = item.tag;
      meta.tested = tested;
      meta.quad_depth = item.depth;
      meta.stored_before = stored_before;
      result_meta.push_back(meta);
      stat_quads++;
      outstanding = result_meta.size();
      if (outstanding > stat_max_outstanding)
        stat_max_outstanding = outstanding;
      if (item.tag != 0)
        tag_tested[item.tag] = tested;
    end else begin
      stat_commands++;
    end
    if (item.tag != 0)
      tag_accept_cycle[item.tag] = cycle;
    if (item.op == 2'd1 || item.op == 2'd2)
      command_accepted_last_edge = 1;
    if (item.op == 2'd1 && !was_open) begin
      stat_tiles++;
      opened_serial_check = model.tile_serial;
      status_event_cycle[0] = cycle;
      if (item.depth[16])
        status_event_cycle[2] = cycle;
    end
    if (item.op == 2'd2 && was_open) begin
      status_event_cycle[0] = cycle;
      if (item.depth[16])
        status_event_cycle[1] = cycle;
    end

    // throughput window: quads tagged 1, ended by the first quad tagged 2
    if (item.tag == 1) begin
      if (!window_active) begin
        window_active = 1;
        window_start = cycle;
      end
      window_quads++;
      window_cost += tested ? TESTED_COST : 1;
      window_tested += tested;
    end
    if (item.tag == 2 && window_active && window_end == 0)
      window_end = cycle;
  endfunction

  // quad_in_ready must rise within 8 core cycles of a core reset release
  function automatic void monitor_release();
    if (!release_watch)
      return;
    if (quad_in_ready)
      release_ready_seen = 1;
    if (cycle - release_cycle >= 9) begin
      if (!release_ready_seen)
        fail("quad_in_ready did not rise within 8 core cycles of the core reset release");
      release_watch = 0;
    end
  endfunction

  function automatic void monitor_progress();
    bit work;
    work = quad_queue.size() > 0 || quad_in_valid || model.results.size() > 0 || model.beats.size() > 0 || model.reloads_requested > 0;
    if (!work)
      last_progress_cycle = cycle;
    else if (cycle - last_progress_cycle > PROGRESS_LIMIT)
      fail($sformatf("no transfer for %0d core cycles with work outstanding (%0d queued, %0d results, %0d tile_out beats, %0d reloads, %0d reload beats taken; quad valid %b ready %b op %0d hold %b; tile_in valid %b ready %b pause %b; result pause %b, store pause %b)",
                     PROGRESS_LIMIT, quad_queue.size(), model.results.size(), model.beats.size(), model.reloads_requested,
                     model.reload_beats_taken, quad_in_valid, quad_in_ready, quad_in_op, quad_hold, tile_in_valid, tile_in_ready,
                     reload_pause, result_pause, store_pause));
  endfunction

  // the window must see a quad offered in every cycle and the output always ready
  always @(posedge core_clk) begin
    if (window_active && window_end == 0 && core_rst_n) begin
      if (!quad_in_valid)
        fail("throughput window: no quad offered in a cycle");
      if (!res_out_ready)
        fail("throughput window: res_out_ready low in a cycle");
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset handling

  always @(negedge core_rst_n) begin
    core_reset_fall_time = $realtime;
    if (model != null)
      model.reset();
    result_meta.delete();
    error_log.delete();
    quad_queue.delete();
    command_accepted_last_edge = 0;
    opened_serial_check = 0;
    release_watch = 0;
    store_beats_seen = 0;
    reload_beats_seen = 0;
    func_uncertain = 0;
    clear_uncertain = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 3; b++)
      status_event_cycle[b] = cycle;
    for (int op = 0; op < 4; op++)
      ops_since_clear[op] = 0;
    if (apb_active)
      apb_core_reset_touch = 1;
    stat_core_resets++;
  end

  // ready and valid outputs fall at the moment the reset asserts
  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n && (quad_in_ready || tile_in_ready || res_out_valid || tile_out_valid))
      fail("a core ready or valid output did not fall when core_rst_n was asserted");
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    release_cycle = cycle;
    release_watch = 1;
    release_ready_seen = 0;
  end

  // ready and valid outputs come from registers, so they change only at clock edges
  function automatic bit at_core_edge();
    longint t;
    longint period;
    real now;
    now = $realtime;
    t = longint'(now * 1000.0);
    period = longint'(core_period * 1000.0);
    return (t - period / 2) % period == 0;
  endfunction

  function automatic bit at_apb_edge();
    longint t;
    longint period;
    real now;
    now = $realtime;
    t = longint'((now - apb_phase) * 1000.0);
    period = longint'(apb_period * 1000.0);
    return t >= 0 && t % period == 0;
  endfunction

  // within 0.1 ns of a clock edge
  function automatic bit at_core_edge_near();
    longint t;
    longint period;
    longint phase;
    real now;
    now = $realtime;
    t = longint'(now * 1000.0);
    period = longint'(core_period * 1000.0);
    phase = (t - period / 2) % period;
    return phase < 100 || phase > period - 100;
  endfunction

  function automatic bit at_apb_edge_near();
    longint t;
    longint period;
    longint phase;
    real now;
    now = $realtime;
    t = longint'((now - apb_phase) * 1000.0);
    period = longint'(apb_period * 1000.0);
    phase = t % period;
    return phase < 100 || phase > period - 100;
  endfunction

  always @(quad_in_ready or tile_in_ready or res_out_valid or tile_out_valid) begin
    if (!at_core_edge() && $realtime != core_reset_fall_time && $realtime > 0)
      fail("a core ready or valid output changed between clock edges");
  end

  always @(apb_pready) begin
    if (!at_apb_edge() && $realtime != apb_reset_fall_time && $realtime > 0)
      fail("apb_pready changed between apb_clk edges");
  end

  // ---------------------------------------------------------------------------
  // Core-side drivers, 0.2 of a period after each edge

  initial begin
    quad_in_valid = 0;
    quad_in_op = 0;
    quad_in_x = 0;
    quad_in_y = 0;
    quad_in_coverage = 0;
    quad_in_depth = 0;
    res_out_ready = 0;
    tile_out_ready = 0;
    tile_in_valid = 0;
    tile_in_last = 0;
    tile_in_data = 0;
    scan_en = 0;
    scan_in = 0;
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      drive_quad();
      res_out_ready = result_pause ? 1'b0 : pressure_next(LINK_RESULT);
      tile_out_ready = store_pause ? 1'b0 : pressure_next(LINK_STORE);
      drive_reload();
    end
  end

  task automatic drive_quad();
    if (quad_taken) begin
      quad_in_valid = 0;
      quad_taken = 0;
      quad_idle = 0;
    end
    if (quad_in_valid)
      return;
    if (quad_queue.size() == 0 || quad_hold) begin
      quad_idle++;
      return;
    end
    if (quad_idle < quad_queue[0].gap) begin
      quad_idle++;
      return;
    end
    quad_current = quad_queue.pop_front();
    quad_in_op = quad_current.op;
    quad_in_x = quad_current.x;
    quad_in_y = quad_current.y;
    quad_in_coverage = quad_current.coverage;
    quad_in_depth = quad_current.depth;
    quad_in_valid = 1;
  endtask

  // While the core is in reset the memory side offers junk, which the unit
  // must not take; otherwise it sends the requested reload beats.
  task automatic drive_reload();
    int index;
    if (reload_taken) begin
      tile_in_valid = 0;
      reload_taken = 0;
    end
    if (!core_rst_n) begin
      tile_in_valid = 1;
      tile_in_data = {8{$urandom}};
      tile_in_last = 1'($urandom);
      reload_junk = 1;
      return;
    end
    if (reload_junk) begin
      tile_in_valid = 0;
      reload_junk = 0;
    end
    if (tile_in_valid)
      return;
    if (model.reloads_requested > 0) begin
      if (reload_pause || !pressure_next(LINK_RELOAD))
        return;
      index = model.reload_beats_taken;
      tile_in_data = model.reload_images[0].beats[index];
      tile_in_last = (index == RELOAD_BEATS - 1);
      if (framing_early_beat == index + 1)
        tile_in_last = 1;
      if (framing_drop_last && index == RELOAD_BEATS - 1)
        tile_in_last = 0;
      tile_in_valid = 1;
    end else if (junk_enable && model.reload_images.size() == 0 && (junk_steady || $urandom % 8 == 0)) begin
      tile_in_valid = 1;
      tile_in_data = {8{$urandom}};
      tile_in_last = 1'($urandom);
      reload_junk = 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB monitor

  always @(posedge apb_clk) if (model != null) begin
    if (!apb_rst_n) begin
      if (apb_pready)
        fail("apb_pready is high while apb_rst_n is asserted");
    end else if (apb_psel && !apb_penable) begin
      apb_setup_seen = 1;
      apb_setup_time = $realtime;
      apb_setup_cycle = cycle;
      apb_core_reset_touch = !core_rst_n;
      /*verilator unroll_disable*/
      for (int i = 0; i < COUNTERS; i++)
        apb_lo[i] = model.counter[i];
      /*verilator unroll_disable*/
      foreach (error_log[k]) begin
        if (error_log[k].cycle + ERROR_COUNT_SLACK >= cycle) begin
          apb_lo[CNT_ERRORS] = error_log[k].count_before;
          break;
        end
      end
      while (error_log.size() > 0 && error_log[0].cycle + 4 * ERROR_COUNT_SLACK < cycle)
        void'(error_log.pop_front());
      status_now(apb_status_known, apb_status_value);
    end else if (apb_psel && apb_penable && apb_pready) begin
      if (!apb_setup_seen)
        fail("APB access completed without a setup phase");
      apb_complete();
      apb_setup_seen = 0;
    end
  end

  function automatic void apb_complete();
    bit [7:0] address;
    bit [31:0] expected;
    bit error_expected;
    bit lenient;
    bit [31:0] got;
    bit got_error;
    int counter_index;
    address = {apb_paddr[7:2], 2'b00};
    got = apb_prdata;
    got_error = apb_pslverr;
    apb_done = 1;
    apb_done_time = $realtime;
    apb_done_data = got;
    apb_done_error = got_error;
    stat_apb++;
    if (!core_rst_n)
      apb_core_reset_touch = 1;

    // An access that meets a core reset fails and does nothing. The APB side
    // sees the reset up to four apb_clk cycles late, so an access that
    // completes within that window may end normally, and the reset undoes a
    // write that lands so. A read that ends so returns the register's value
    // from before the reset, which the model no longer holds.
    if (apb_core_reset_touch) begin
      if (!got_error && $realtime > core_reset_fall_time + 4.0 * apb_period)
        fail($sformatf("APB %s of %02h set up at %0.3f ns and completed now ended without apb_pslverr, though core_rst_n was asserted at %0.3f ns",
                       apb_pwrite ? "write" : "read", apb_paddr, apb_setup_time, core_reset_fall_time));
      if (!apb_pwrite && got_error && got != 0)
        fail($sformatf("failed APB read of %02h returned %08h, not 0", apb_paddr, got));
      return;
    end

    // The outcome of an access set up within four apb_clk cycles of a core
    // reset release is taken as either a failure with no effect or normal.
    lenient = apb_setup_time < core_release_time + 4.0 * apb_period;
    if (lenient && got_error) begin
      if (!apb_pwrite && got != 0)
        fail($sformatf("failed APB read of %02h returned %08h, not 0", apb_paddr, got));
      return;
    end

    if (apb_pwrite) begin
      error_expected = !(address == ADDR_FUNC || address == ADDR_CLEAR_DEPTH || address == ADDR_COUNTER_CLEAR);
      if (got_error != error_expected)
        fail($sformatf("APB write of %08h to %02h: apb_pslverr %b, expected %b", apb_pwdata, apb_paddr, got_error, error_expected));
      if (!error_expected) begin
        void'(model.write_register(apb_paddr, apb_pwdata));
        if (address == ADDR_FUNC)
          func_uncertain = 0;
        if (address == ADDR_CLEAR_DEPTH)
          clear_uncertain = 0;
        if (address == ADDR_COUNTER_CLEAR) begin
          error_log.delete();
          for (int op = 0; op < 4; op++)
            ops_since_clear[op] = 0;
        end
      end
      return;
    end

    expected = model.read_register(apb_paddr, error_expected);
    if (got_error != error_expected)
      fail($sformatf("APB read of %02h: apb_pslverr %b, expected %b", apb_paddr, got_error, error_expected));
    if (error_expected) begin
      if (got != 0)
        fail($sformatf("failed APB read of %02h returned %08h, not 0", apb_paddr, got));
      return;
    end
    counter_index = -1;
    case (address)
      ADDR_QUADS: counter_index = CNT_QUADS;
      ADDR_CULLED: counter_index = CNT_CULLED;
      ADDR_PASSED: counter_index = CNT_PASSED;
      ADDR_STORED: counter_index = CNT_STORED;
      ADDR_RELOADED: counter_index = CNT_RELOADED;
      ADDR_ERRORS: counter_index = CNT_ERRORS;
      default: counter_index = -1;
    endcase
    if (counter_index >= 0) begin
      if (got < apb_lo[counter_index] || got > model.counter[counter_index])
        fail($sformatf("counter at %02h read %0d, model counted %0d at the setup phase and %0d at completion (accepted since the last clear: %0d quads, %0d opens, %0d closes, %0d op 3)",
                       address, got, apb_lo[counter_index], model.counter[counter_index],
                       ops_since_clear[0], ops_since_clear[1], ops_since_clear[2], ops_since_clear[3]));
    end else if (address == ADDR_FUNC && func_uncertain) begin
      if (got != {29'h0, func_candidates[0]} && got != {29'h0, func_candidates[1]})
        fail($sformatf("FUNC read %08h after an APB reset, expected %0d or %0d", got, func_candidates[0], func_candidates[1]));
      model.func = got[2:0];
      func_uncertain = 0;
    end else if (address == ADDR_CLEAR_DEPTH && clear_uncertain) begin
      if (got != clear_candidates[0] && got != clear_candidates[1])
        fail($sformatf("CLEAR_DEPTH read %08h after an APB reset, expected %08h or %08h", got, clear_candidates[0], clear_candidates[1]));
      model.clear_depth = got;
      clear_uncertain = 0;
    end else if (address == ADDR_STATUS) begin
      bit [2:0] known;
      bit [2:0] value;
      status_now(known, value);
      if (got[31:3] != 0)
        fail($sformatf("STATUS read %08h has reserved bits set", got));
      /*verilator unroll_disable*/
      for (int b = 0; b < 3; b++) begin
        if (apb_status_known[b] && known[b] && apb_status_value[b] == value[b] &&
            status_event_cycle[b] + STATUS_SLACK < apb_setup_cycle && got[b] != value[b])
          fail($sformatf("STATUS read %08h, bit %0d should be %0d", got, b, value[b]));
      end
    end else if (got != expected) begin
      fail($sformatf("APB read of %02h returned %08h, model %08h", apb_paddr, got, expected));
    end
  endfunction

  // the APB master is reset with apb_rst_n and drops an access in progress
  always @(negedge apb_rst_n) begin
    apb_reset_fall_time = $realtime;
    if (model != null && apb_active && !apb_done) begin
      apb_abort = 1;
      if (apb_setup_seen && apb_pwrite && core_rst_n) begin
        if ({apb_paddr[7:2], 2'b00} == ADDR_FUNC) begin
          func_uncertain = 1;
          func_candidates[0] = model.func;
          func_candidates[1] = apb_pwdata[2:0];
        end
        if ({apb_paddr[7:2], 2'b00} == ADDR_CLEAR_DEPTH) begin
          clear_uncertain = 1;
          clear_candidates[0] = model.clear_depth;
          clear_candidates[1] = apb_pwdata;
        end
        if ({apb_paddr[7:2], 2'b00} == ADDR_COUNTER_CLEAR)
          fail("bench error: COUNTER_CLEAR in flight at an APB reset");
      end
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_setup_seen = 0;
    stat_apb_resets++;
  end

  always @(negedge apb_rst_n) begin
    #0.001;
    if (!apb_rst_n && apb_pready)
      fail("apb_pready did not fall when apb_rst_n was asserted");
  end

  // ---------------------------------------------------------------------------
  // APB master

  task automatic apb_lock();
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
  endtask

  task automatic apb_unlock();
    apb_busy = 0;
  endtask

  // One access, set up in the apb_clk cycle after the call. Returns 1 when it
  // was dropped by an APB reset.
  task automatic apb_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit aborted);
    int guard;
    @(posedge apb_clk);
    #1.0;
    aborted = 0;
    error = 0;
    read_data = 0;
    if (!apb_rst_n) begin
      aborted = 1;
      return;
    end
    apb_active = 1;
    apb_done = 0;
    apb_abort = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge apb_clk);
    #1.0;
    if (!apb_abort)
      apb_penable = 1;
    guard = 0;
    while (!apb_done && !apb_abort) begin
      @(posedge apb_clk);
      #1.0;
      guard++;
      if (guard > 200)
        fail($sformatf("APB access to %02h did not complete in 200 apb_clk cycles", address));
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_active = 0;
    aborted = apb_abort && !apb_done;
    read_data = apb_done_data;
    error = apb_done_error;
  endtask

  task automatic apb_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit aborted;
    apb_lock();
    apb_access(1, address, data, read_data, error, aborted);
    apb_unlock();
  endtask

  task automatic apb_read(bit [7:0] address, output bit [31:0] read_data);
    bit error;
    bit aborted;
    apb_lock();
    apb_access(0, address, 0, read_data, error, aborted);
    apb_unlock();
  endtask

  task automatic apb_check(bit [7:0] address);
    bit [31:0] read_data;
    apb_read(address, read_data);
  endtask

  // FUNC and CLEAR_DEPTH writes are made with no quad offered, because the
  // order against quads accepted during the access is free.
  task automatic hold_quads();
    quad_hold = 1;
    while (quad_in_valid)
      @(posedge core_clk);
  endtask

  task automatic release_quads();
    quad_hold = 0;
  endtask

  task automatic set_func(bit [2:0] func, bit [28:0] junk = 0);
    apb_lock();
    hold_quads();
    begin
      bit [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1, ADDR_FUNC, {junk, func}, read_data, error, aborted);
    end
    release_quads();
    apb_unlock();
  endtask

  task automatic set_clear_depth(bit [31:0] value);
    apb_lock();
    hold_quads();
    begin
      bit [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1, ADDR_CLEAR_DEPTH, value, read_data, error, aborted);
    end
    release_quads();
    apb_unlock();
  endtask

  // Counters are cleared with every link quiet, so that the cleared values are exact.
  task automatic counter_clear();
    int guard;
    apb_lock();

    // quads first, since a quad may wait for reload beats
    quad_hold = 1;
    guard = 0;
    while (quad_in_valid) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100000)
        fail("quad_in did not go quiet for COUNTER_CLEAR");
    end
    reload_pause = 1;
    while (tile_in_valid) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100000)
        fail("tile_in did not go quiet for COUNTER_CLEAR");
    end
    result_pause = 1;
    store_pause = 1;
    repeat (2 * ERROR_COUNT_SLACK) @(posedge core_clk);
    begin
      bit [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1, ADDR_COUNTER_CLEAR, $urandom, read_data, error, aborted);
    end
    result_pause = 0;
    store_pause = 0;
    reload_pause = 0;
    quad_hold = 0;
    apb_unlock();
  endtask

  // background register traffic that needs no hold
  bit background_apb;
  task automatic apb_background(int percent_writes);
    bit [31:0] read_data;
    bit [7:0] address;
    int choice;
    while (background_apb) begin
      repeat ($urandom % 20) @(posedge apb_clk);
      choice = $urandom % 14;
      case (choice)
        0: address = ADDR_FUNC;
        1: address = ADDR_CLEAR_DEPTH;
        2: address = ADDR_STATUS;
        3: address = ADDR_COUNTER_CLEAR;
        4: address = ADDR_QUADS;
        5: address = ADDR_CULLED;
        6: address = ADDR_PASSED;
        7: address = ADDR_STORED;
        8: address = ADDR_RELOADED;
        9: address = ADDR_ERRORS;
        10: address = 8'h28 + 8'(4 * ($urandom % 54));
        11: address = ADDR_STATUS;
        default: address = ADDR_QUADS;
      endcase
      if (!background_apb)
        break;
      // FUNC, CLEAR_DEPTH and COUNTER_CLEAR are written only with the traffic held
      if ($urandom % 100 < percent_writes && address != ADDR_FUNC && address != ADDR_CLEAR_DEPTH && address != ADDR_COUNTER_CLEAR) begin
        address[1:0] = 2'($urandom);
        apb_write(address, $urandom);
      end else begin
        address[1:0] = 2'($urandom);
        apb_read(address, read_data);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence tasks

  task automatic next_cycle();
    @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  task automatic cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic send(quad_item_t item);
    quad_queue.push_back(item);
  endtask

  task automatic open_tile(bit [15:0] tile, bit resume, int gap = 0);
    send(make_command(2'd1, tile, resume, gap));
  endtask

  task automatic close_tile(bit store, int gap = 0);
    send(make_command(2'd2, 16'($urandom), store, gap));
  endtask

  task automatic wait_sent(int limit = 400000);
    int guard;
    guard = 0;
    while (quad_queue.size() > 0 || quad_in_valid) begin
      next_cycle();
      guard++;
      if (guard > limit)
        fail($sformatf("quad source stalled with %0d items queued", quad_queue.size()));
    end
  endtask

  task automatic wait_idle(int limit = 400000);
    int guard;
    wait_sent(limit);
    guard = 0;
    while (model.results.size() > 0 || model.beats.size() > 0 || model.reload_images.size() > 0) begin
      next_cycle();
      guard++;
      if (guard > limit)
        fail($sformatf("outputs did not drain (%0d results, %0d tile_out beats, %0d reloads)",
                       model.results.size(), model.beats.size(), model.reload_images.size()));
    end
    cycles(4);
  endtask

  task automatic wait_store_beats(int count, int limit = 100000);
    int guard;
    guard = 0;
    while (store_beats_seen < count) begin
      next_cycle();
      guard++;
      if (guard > limit)
        fail($sformatf("store packet stopped after %0d beats", store_beats_seen));
    end
  endtask

  // every register at a quiet moment, where every expected value is exact
  task automatic check_all_registers();
    apb_check(ADDR_FUNC);
    apb_check(ADDR_CLEAR_DEPTH);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_COUNTER_CLEAR);
    apb_check(ADDR_QUADS);
    apb_check(ADDR_CULLED);
    apb_check(ADDR_PASSED);
    apb_check(ADDR_STORED);
    apb_check(ADDR_RELOADED);
    apb_check(ADDR_ERRORS);
  endtask

  // a layer over a rectangle of quads, raster order
  task automatic push_layer(int x0, int y0, int width, int height, bit [31:0] base, int spread, int coverage_kind, int gap = 0);
    /*verilator unroll_disable*/
    for (int y = y0; y < y0 + height; y++) begin
      /*verilator unroll_disable*/
      for (int x = x0; x < x0 + width; x++) begin
        bit [15:0] coverage;
        case (coverage_kind)
          0: coverage = 16'hFFFF;
          1: coverage = random_coverage();
          default: coverage = ($urandom % 4 == 0) ? random_coverage() : 16'hFFFF;
        endcase
        send(make_quad(x, y, coverage, base, spread, gap));
      end
    end
  endtask

  // block order, so that a layer fills each block before the next
  task automatic push_layer_blocks(bit [31:0] base, int spread, int coverage_kind, int tag = 0);
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++) begin
        bit [15:0] coverage;
        quad_item_t item;
        coverage = (coverage_kind == 0 || $urandom % 4 != 0) ? 16'hFFFF : random_coverage();
        item = make_quad(2 * (b % 8) + q % 2, 2 * (b / 8) + q / 2, coverage, base, spread);
        item.tag = tag;
        send(item);
      end
    end
  endtask

  task automatic finish_run();
    background_apb = 0;
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    junk_enable = 0;
    wait_idle();
    apb_lock();
    apb_unlock();
    check_all_registers();
    $display("SUMMARY test=%s quads=%0d commands=%0d tiles=%0d results_checked=%0d tile_out_beats=%0d reload_beats=%0d apb_accesses=%0d uncontended=%0d max_outstanding=%0d core_resets=%0d apb_resets=%0d cycles=%0d",
             test_name, stat_quads, stat_commands, stat_tiles, stat_results, stat_beats, stat_reload_beats, stat_apb,
             stat_uncontended, stat_max_outstanding, stat_core_resets, stat_apb_resets, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // The source is reset too and then offers a tile open, which stays on
  // quad_in through the reset and is taken after the release.
  bit probe_resume;
  task automatic reset_probe();
    #1;
    quad_queue.delete();
    open_tile(16'd0, probe_resume);
    probe_resume = !probe_resume;
  endtask

  // A reset that falls exactly on a clock edge races the edge, so move it off by 0.15 ns.
  task automatic off_edge();
    if (at_core_edge_near() || at_apb_edge_near())
      #0.15;
  endtask

  // Every reset lasts exactly the minimum of 6 apb_clk periods unless a
  // length is given. With the drifting APB clock that is 60.084 ns.
  function automatic real reset_length(real length_ns);
    return (length_ns > 0.0) ? length_ns : RESET_APB_CYCLES * apb_period;
  endfunction

  task automatic core_reset_now(bit probe = 1, real length_ns = 0.0);
    off_edge();
    core_rst_n = 0;
    if (probe)
      reset_probe();
    #(reset_length(length_ns) - (probe ? 1.0 : 0.0));
    core_rst_n = 1;
  endtask

  // assert at a fraction of a core period after an edge, so that the reset falls between edges
  task automatic core_reset(real offset = 0.3, bit probe = 1);
    @(posedge core_clk);
    #(core_period * offset);
    core_reset_now(probe);
  endtask

  task automatic apb_reset(real length_ns = 0.0);
    off_edge();
    apb_rst_n = 0;
    #(reset_length(length_ns));
    apb_rst_n = 1;
  endtask

  task automatic both_resets(bit probe = 1, real length_ns = 0.0);
    off_edge();
    core_rst_n = 0;
    apb_rst_n = 0;
    if (probe)
      reset_probe();
    #(reset_length(length_ns) - (probe ? 1.0 : 0.0));
    core_rst_n = 1;
    apb_rst_n = 1;
  endtask

  // an APB access set up in the first apb_clk cycle after the release
  task automatic first_access_after_reset(bit [7:0] address);
    bit [31:0] read_data;
    apb_read(address, read_data);
  endtask

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_APB = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SWEEP_STEPS = 300;

  // One reset, or both, swept over an APB access and both of its crossings,
  // one core cycle later at each step and from a new random start state. The
  // step drifts 0.02 ns against core_clk, and the sweep ends once the access
  // has completed ahead of the reset in three steps in a row.
  task automatic reset_sweep(int kind, bit write);
    int ahead;
    int step;
    ahead = 0;
    step = 0;
    while (ahead < 3) begin
      bit [7:0] address;
      bit [31:0] data;
      bit [31:0] read_data;
      bit error;
      bit aborted;
      real fall_time;
      if (step == SWEEP_STEPS)
        fail($sformatf("reset sweep %0d: the access did not complete ahead of the reset in %0d steps", kind, SWEEP_STEPS));

      // random start state
      reset_traffic(10 + $urandom % 40, 0);
      if ($urandom % 4 == 0)
        set_clear_depth(32'h3E00_0000 + ($urandom % 32'h0180_0000));
      else if ($urandom % 4 == 0)
        set_func(3'($urandom));
      cycles(10 + $urandom % 60);

      if (write) begin
        address = (step % 4 == 3) ? ADDR_CLEAR_DEPTH : ADDR_FUNC;
        data = (address == ADDR_FUNC) ? 32'(model.func + 3'(1 + $urandom % 7)) : 32'h3E00_0000 + ($urandom % 32'h0180_0000);
      end else begin
        address = (step % 3 == 2) ? ADDR_STATUS : 8'h10 + 8'(4 * ($urandom % 6));
        data = 0;
      end
      apb_lock();
      if (write)
        hold_quads();
      fork
        apb_access(write, address, data, read_data, error, aborted);
        begin
          @(posedge apb_clk);
          #(1.3 + 1.02 * step);
          case (kind)
            SWEEP_CORE: core_reset_now(0);
            SWEEP_APB: apb_reset();
            default: both_resets(0);
          endcase
        end
      join
      fall_time = (kind == SWEEP_APB) ? apb_reset_fall_time : core_reset_fall_time;
      if (apb_done && apb_done_time < fall_time)
        ahead++;
      else
        ahead = 0;

      // a write cut by an APB reset is resolved before any quad goes on
      if (write) begin
        apb_access(0, ADDR_FUNC, 0, read_data, error, aborted);
        apb_access(0, ADDR_CLEAR_DEPTH, 0, read_data, error, aborted);
        if (func_uncertain || clear_uncertain)
          fail("FUNC or CLEAR_DEPTH unresolved after an APB reset");
        release_quads();
      end
      apb_unlock();
      apb_check(ADDR_QUADS);
      apb_check(ADDR_ERRORS);
      close_tile(0);
      step++;
    end
    $display("reset sweep %0d (%s): %0d steps", kind, write ? "write" : "read", step);
  endtask

  // an APB reset at a random point of a counter read
  task automatic apb_reset_in_read();
    fork
      begin
        bit [31:0] read_data;
        apb_read(8'h10 + 8'(4 * ($urandom % 6)), read_data);
      end
      begin
        #(($urandom % 30) + 0.7);
        apb_reset();
      end
    join
  endtask

  // outputs drained, every register read, and the tile left open by the traffic discarded
  task automatic settle_after_reset();
    wait_idle();
    check_all_registers();
    close_tile(0);
  endtask

  // the APB reset falls a few apb_clk cycles into a core reset, both at the minimum length
  task automatic staggered_resets(real delay_ns);
    fork
      core_reset_now(1);
      begin
        #(delay_ns);
        apb_reset();
      end
    join
    first_access_after_reset(ADDR_FUNC);
  endtask

  // ---------------------------------------------------------------------------
  // Back-end schedule

  localparam int ENTRY_REJECTED = 0;
  localparam int ENTRY_TESTED = 1;
  localparam int ENTRY_COMMAND = 2;
  localparam int ENTRY_STORE_CLOSE = 3;
  localparam int BACK_END_DELAY = 5;
  localparam int RESULT_DELAY = EXPECTED_LATENCY - BACK_END_DELAY;
  localparam int SCHEDULE_TAG = 1000;

  typedef struct {
    longint accept;
    int kind;
  } entry_t;

  typedef struct {
    longint start;
    bit uncontended;
  } slot_t;

  typedef entry_t entry_list_t[$];
  typedef slot_t slot_list_t[$];

  // Stated start of each entry from an idle back end, and whether each quad
  // is uncontended. The first tested quad of the tile after a close with
  // store waits for the drain, which has no stated length, so it and every
  // entry behind it get start -1 and count as contended.
  function automatic slot_list_t count_schedule(entry_list_t entries);
    slot_list_t slots;
    longint free_at;
    longint write_at;
    bit banks_held;
    bit unknown;
    free_at = 0;
    write_at = -1;
    banks_held = 0;
    unknown = 0;
    /*verilator unroll_disable*/
    foreach (entries[i]) begin
      slot_t slot;
      longint arrival;
      bit tested;
      tested = entries[i].kind == ENTRY_TESTED;
      arrival = entries[i].accept + BACK_END_DELAY;
      if (tested && banks_held)
        unknown = 1;
      slot.start = -1;
      slot.uncontended = 0;
      if (!unknown) begin
        slot.start = (arrival > free_at) ? arrival : free_at;
        slot.uncontended = slot.start == arrival;

        // With 16 lanes no tested quad starts in the bank write of the tested quad before it.
        if (tested && slot.start == write_at) begin
          slot.start++;
          slot.uncontended = 0;
        end
        if (tested && LANES == 16)
          write_at = slot.start + 2;
        free_at = slot.start + (tested ? TESTED_COST : 1);
      end
      if (entries[i].kind == ENTRY_STORE_CLOSE)
        banks_held = 1;
      slots.push_back(slot);
    end
    return slots;
  endfunction

  // Earliest start of each entry that the stated costs allow, from an idle
  // back end. Waits of no stated length (drains, reloads, a pending open) are
  // left out, so no entry may start before it.
  //
  // With 16 lanes a tested quad's second cycle is the cycle after its read
  // when nothing starts there, else its write cycle two cycles after the read.
  // The entry behind a tested quad may therefore start one cycle after it, as
  // in the specification's Back-end schedule, where tested, rejected, tested
  // and tested quads start in cycles 0, 1, 3 and 4 and the next in 7.
  typedef longint start_list_t[$];

  function automatic start_list_t earliest_starts(entry_list_t entries);
    start_list_t starts;
    longint free_at;
    longint held_at;
    longint last_write;
    longint earlier_write;
    longint previous;
    bit previous_tested;
    free_at = 0;
    held_at = -1;
    last_write = -1;
    earlier_write = -1;
    previous = -1;
    previous_tested = 0;
    /*verilator unroll_disable*/
    foreach (entries[i]) begin
      longint start;
      bit tested;
      tested = entries[i].kind == ENTRY_TESTED;
      start = entries[i].accept + BACK_END_DELAY;
      if (start < free_at)
        start = free_at;

      // second cycle of a tested quad just ahead
      if (LANES == 16 && previous_tested) begin
        if (previous + 1 == held_at) begin
          held_at = previous + 2;
          if (start < previous + 3)
            start = previous + 3;
        end else if (start == previous + 1 && !(tested && (start == last_write || start == earlier_write))) begin
          held_at = previous + 2;
        end else if (start < previous + 2) begin
          start = previous + 2;
        end
      end

      // held cycles, and bank writes for tested quads
      /*verilator unroll_disable*/
      while (start == held_at || (tested && (start == last_write || start == earlier_write)))
        start++;

      if (tested && LANES == 16) begin
        earlier_write = last_write;
        last_write = start + 2;
      end
      free_at = start + ((tested && LANES != 16) ? TESTED_COST : 1);
      previous = start;
      previous_tested = tested;
      starts.push_back(start);
    end
    return starts;
  endfunction

  typedef struct {
    int at;
    int kind;
    quad_item_t item;
  } step_t;

  step_t plan[$];
  string schedule_only;
  int schedule_runs;

  function automatic void plan_quad(int at, int x, int y, bit tested);
    step_t step;
    step.at = at;
    step.kind = tested ? ENTRY_TESTED : ENTRY_REJECTED;
    step.item = make_quad(x, y, 16'hFFFF, tested ? D_0_5 : DEPTH_ONE);
    plan.push_back(step);
  endfunction

  function automatic void plan_close(int at, bit store);
    step_t step;
    step.at = at;
    step.kind = store ? ENTRY_STORE_CLOSE : ENTRY_COMMAND;
    step.item = make_command(2'd2, 16'($urandom), store);
    plan.push_back(step);
  endfunction

  function automatic void plan_open(int at, bit [15:0] tile);
    step_t step;
    step.at = at;
    step.kind = ENTRY_COMMAND;
    step.item = make_command(2'd1, tile, 0);
    plan.push_back(step);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      ENTRY_REJECTED: return "rejected";
      ENTRY_TESTED: return "tested";
      ENTRY_STORE_CLOSE: return "close with store";
      default: return "tile command";
    endcase
  endfunction

  // The plan runs from an idle unit with tile 1 open with clear, and cycle 0
  // is the acceptance of its first step. Every step must be accepted in its
  // planned cycle, no quad's result may come before its earliest start and
  // the result delay allow, and every quad that the count calls uncontended
  // must have the stated latency. A last_latency above 0 is required of the
  // last quad.
  task automatic run_plan(string name, int last_latency);
    entry_list_t entries;
    slot_list_t slots;
    start_list_t starts;
    longint base;
    longint low_before;
    int last;
    if (schedule_only != "" && schedule_only != name) begin
      plan.delete();
      return;
    end
    schedule_runs++;

    // idle unit, tile 1 open
    wait_idle();
    open_tile(16'd1, 0);
    wait_idle();

    // steps at their planned gaps
    low_before = ready_low_cycles;
    /*verilator unroll_disable*/
    foreach (plan[k]) begin
      quad_item_t item;
      item = plan[k].item;
      item.gap = (k == 0) ? 0 : plan[k].at - plan[k - 1].at - 1;
      item.tag = SCHEDULE_TAG + k;
      tag_accept_cycle.delete(item.tag);
      tag_result_cycle.delete(item.tag);
      tag_tested.delete(item.tag);
      send(item);
    end
    wait_idle();
    if (ready_low_cycles != low_before)
      fail($sformatf("schedule %s: res_out_ready was low during the plan", name));

    // acceptance cycles and kinds as planned
    base = tag_accept_cycle[SCHEDULE_TAG];
    last = -1;
    /*verilator unroll_disable*/
    foreach (plan[k]) begin
      entry_t entry;
      int tag;
      tag = SCHEDULE_TAG + k;
      entry.accept = tag_accept_cycle[tag] - base;
      entry.kind = plan[k].kind;
      if (entry.accept != plan[k].at)
        fail($sformatf("schedule %s: step %0d (%s) accepted in cycle %0d, planned for cycle %0d",
                       name, k, kind_name(plan[k].kind), entry.accept, plan[k].at));
      if (plan[k].item.op == 2'd0) begin
        if (tag_tested[tag] != (plan[k].kind == ENTRY_TESTED))
          fail($sformatf("schedule %s: quad of step %0d is %s, planned %s", name, k,
                         tag_tested[tag] ? "tested" : "rejected", kind_name(plan[k].kind)));
        if (!tag_result_cycle.exists(tag))
          fail($sformatf("schedule %s: quad of step %0d gave no result", name, k));
        last = k;
      end
      entries.push_back(entry);
    end

    // results against the earliest starts, latencies against the count
    slots = count_schedule(entries);
    starts = earliest_starts(entries);
    /*verilator unroll_disable*/
    foreach (plan[k]) begin
      int tag;
      longint latency;
      longint earliest;
      if (plan[k].item.op != 2'd0)
        continue;
      tag = SCHEDULE_TAG + k;
      latency = tag_result_cycle[tag] - tag_accept_cycle[tag];
      earliest = starts[k] + RESULT_DELAY;
      $display("schedule %s: %s quad accepted in cycle %0d, result in cycle %0d (earliest %0d), latency %0d, %s",
               name, kind_name(plan[k].kind), entries[k].accept, entries[k].accept + latency, earliest, latency,
               slots[k].uncontended ? $sformatf("uncontended from cycle %0d", slots[k].start) : string'("contended"));
      if (entries[k].accept + latency < earliest)
        fail($sformatf("schedule %s: %s quad of step %0d gave its result in cycle %0d, before cycle %0d, since the stated costs put its start no earlier than cycle %0d",
                       name, kind_name(plan[k].kind), k, entries[k].accept + latency, earliest, starts[k]));
      if (k == last && last_latency > 0) begin
        if (!slots[k].uncontended)
          fail($sformatf("schedule %s: bench error, the count calls the last quad contended", name));
        else if (latency != last_latency)
          fail($sformatf("schedule %s: last quad has latency %0d, expected %0d", name, latency, last_latency));
      end else if (slots[k].uncontended && latency != EXPECTED_LATENCY) begin
        fail($sformatf("schedule %s: uncontended quad accepted in cycle %0d has latency %0d, the count states %0d",
                       name, entries[k].accept, latency, EXPECTED_LATENCY));
      end
    end

    // the plan's tile discarded
    close_tile(0);
    wait_idle();
    plan.delete();
  endtask

  localparam int SCHEDULE_CASES = 15;

  // Case 0 is a rejected quad in the bank write of a tested one. Each group of
  // three after it is a close and open behind a tested quad, alone, and behind
  // six quads in distinct blocks, with a rejected or a tested quad of the new
  // tile last, first with discard and then with store. The last two back up
  // the issue stage behind a pair of tested quads, one with a rejected quad
  // next and one with a close.
  function automatic void plan_case(int index, output string name, output int last_latency);
    bit store;
    bit tested;
    string suffix;
    if (index == 0) begin
      plan_quad(0, 0, 0, 1);
      plan_quad(2, 0, 2, 0);
      name = "tested_rejected";
      last_latency = (LANES == 16) ? EXPECTED_LATENCY : 0;
      return;
    end

    // pairs of tested quads
    // Commands keep quad_in_ready low for a cycle after them, which takes one
    // cycle out of the backlog each, so the close comes behind four tested
    // quads to leave the last quad a cycle of backlog after the open.
    if (index == 13) begin
      plan_quad(0, 4, 8, 1);
      plan_quad(1, 6, 8, 1);
      plan_quad(2, 4, 10, 0);
      name = "tested_tested_rejected";
      last_latency = 0;
      return;
    end
    if (index == 14) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        plan_quad(k, 8 + 2 * k, 12, 1);
      plan_close(4, 0);
      plan_open(6, 16'd2);
      plan_quad(8, 8, 14, 0);
      name = "tested_tested_close";
      last_latency = 0;
      return;
    end

    store = (index - 1) / 6;
    tested = ((index - 1) / 3) % 2;
    suffix = {tested ? "tested" : "rejected", store ? "_store" : ""};
    last_latency = (store && tested) ? 0 : EXPECTED_LATENCY;
    case ((index - 1) % 3)
      0: begin
        plan_quad(0, 2, 0, 1);
        plan_close(2, store);
        plan_open(4, 16'd2);
        plan_quad(6, 2, 2, tested);
        name = {"close_open_", suffix};
      end
      1: begin
        plan_close(0, store);
        plan_open(2, 16'd2);
        plan_quad(4, 2, 2, tested);
        name = {"idle_close_open_", suffix};
      end
      default: begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 6; k++)
          plan_quad(k, 2 * k, 4, k == 1 || k == 3);
        plan_close(6, store);
        plan_open(8, 16'd2);
        plan_quad(10, 6, 6, tested);
        name = {"stream_close_open_", suffix};
        if (LANES != 16)
          last_latency = 0;
      end
    endcase
  endfunction

  // +case=NAME runs one case alone
  task automatic schedule_cases();
    if (!$value$plusargs("case=%s", schedule_only))
      schedule_only = "";
    schedule_runs = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < SCHEDULE_CASES; index++) begin
      string name;
      int last_latency;
      plan_case(index, name, last_latency);
      run_plan(name, last_latency);
    end
    if (schedule_runs == 0)
      fail($sformatf("no schedule case is named %s", schedule_only));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    bit [31:0] read_data;
    int layer;
    watchdog_ns = 400000;
    background_apb = 1;
    fork
      apb_background(10);
    join_none

    // several tiles with store and reload under light backpressure
    set_pressure(LINK_RESULT, PRESS_RANDOM, 95);
    set_pressure(LINK_STORE, PRESS_RANDOM, 90);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 90);
    /*verilator unroll_disable*/
    for (int tile = 0; tile < 4; tile++) begin
      open_tile(16'(tile), 0);
      push_layer_blocks(D_0_4, 32'h0010_0000, 2);
      push_layer_blocks(D_0_7, 32'h0010_0000, 2);
      push_layer(0, 0, 16, 16, D_0_2, 32'h0008_0000, 1);
      close_tile(1);
    end
    /*verilator unroll_disable*/
    for (int tile = 0; tile < 2; tile++) begin
      open_tile(16'(tile), 1);
      push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 2);
      push_layer(0, 0, 16, 16, D_0_1, 32'h0004_0000, 1);
      close_tile(1);
    end
    wait_idle();

    // measurement window: one resident tile, output always ready, a quad every cycle
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    open_tile(16'd9, 0);
    wait_idle();
    cycles(20);

    // isolated quads, tested and rejected, for the uncontended latency
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      quad_item_t item;
      item = make_quad(k % 16, 8 + k / 16, (k % 4 == 3) ? 16'h00F0 : 16'hFFFF, (k % 2) ? DEPTH_ONE : D_0_6 - 32'(k) * 32'h0004_0000);
      item.gap = 14;
      send(item);
    end
    wait_idle();
    cycles(20);
    /*verilator unroll_disable*/
    for (layer = 0; layer < 6; layer++) begin
      bit [31:0] base;
      base = (layer % 2 == 0) ? D_0_3 - 32'(layer) * 32'h0040_0000 : D_0_8;
      push_layer_blocks(base, 32'h0008_0000, 2, 1);
    end
    begin
      quad_item_t after;
      after = make_quad(0, 0, 16'hFFFF, D_0_9);
      after.tag = 2;
      send(after);
    end
    push_layer(0, 0, 16, 16, D_0_9, 32'h0008_0000, 0);
    close_tile(1);
    wait_idle();
    if (window_end == 0 || window_quads == 0)
      fail("throughput window did not complete");
    begin
      real throughput;
      throughput = 100.0 * window_cost / real'(window_end - window_start);
      $display("window: %0d quads (%0d tested), stated cost %0d cycles, measured %0d cycles, %0d uncontended",
               window_quads, window_tested, window_cost, window_end - window_start, window_uncontended);
      $display("FIGURE throughput_pct %0.2f", throughput);
      if (window_uncontended == 0)
        fail("throughput window had no uncontended quad to measure latency on");
      $display("FIGURE latency_cycles %0d", window_latency);
      if (throughput < 100.0)
        fail($sformatf("throughput %0.2f%% is below the goal of 100%%", throughput));
      if (window_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d is above the limit of %0d", window_latency, LATENCY_LIMIT));
    end

    // sustained stream again with reload of the window's tile
    set_pressure(LINK_RESULT, PRESS_RANDOM, 90);
    set_pressure(LINK_STORE, PRESS_BURSTY, 50, 40, 10);
    open_tile(16'd9, 1);
    push_layer(0, 0, 16, 16, D_0_5, 32'h0010_0000, 2);
    push_layer(0, 0, 16, 16, D_0_2, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd3, 1);
    push_layer(0, 0, 16, 16, D_0_6, 32'h0010_0000, 2);
    close_tile(0);
    wait_idle();
    apb_read(ADDR_STORED, read_data);
    finish_run();
  endtask

  // random mixes of quads and commands under random backpressure
  task automatic run_random();
    bit open;
    int items;
    watchdog_ns = 800000;
    junk_enable = 1;
    set_pressure(LINK_RESULT, PRESS_BURSTY, 50, 30, 12);
    set_pressure(LINK_STORE, PRESS_BURSTY, 50, 60, 30);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 60);
    background_apb = 1;
    fork
      apb_background(15);
    join_none
    open = 0;
    items = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 20; round++) begin
      int hot;
      bit [31:0] base;
      hot = 1 + $urandom % 8;
      /*verilator unroll_disable*/
      for (int k = 0; k < 500; k++) begin
        int choice;
        choice = $urandom % 1000;
        if (choice < 8) begin
          if (open)
            close_tile($urandom % 4 != 0);
          else
            open_tile(16'($urandom % 6), $urandom % 2);
          open = !open;
        end else if (choice < 10) begin
          // command in the wrong state, or the reserved op
          bit [1:0] op;
          op = 2'(1 + $urandom % 3);
          send(make_command(op, 16'($urandom % 6), 1'($urandom)));
          if (op == 2'd1)
            open = 1;
          if (op == 2'd2)
            open = 0;
        end else begin
          quad_item_t item;
          base = ($urandom % 2) ? 32'h3E00_0000 + ($urandom % 32'h0180_0000) : D_0_5;
          item = random_quad(base, 32'h0020_0000, hot);
          item.gap = ($urandom % 4 == 0) ? $urandom % 4 : 0;
          send(item);
        end
        items++;
      end
      if (!open)
        open_tile(16'($urandom % 6), $urandom % 2);
      open = 1;
      // register writes that need the quads held, at points set by timing
      fork
        begin
          int choice;
          repeat (50 + $urandom % 400) @(posedge core_clk);
          choice = $urandom % 10;
          if (choice < 6)
            set_func(3'($urandom), 29'($urandom));
          else if (choice < 9)
            set_clear_depth(($urandom % 3 == 0) ? special_values[$urandom % 24] : 32'h3E00_0000 + ($urandom % 32'h0190_0000));
          else
            counter_clear();
        end
      join_none
      while (quad_queue.size() > 200)
        next_cycle();
      if (round == 10) begin
        set_pressure(LINK_RESULT, PRESS_RANDOM, 30);
        set_pressure(LINK_STORE, PRESS_RANDOM, 70);
        set_pressure(LINK_RELOAD, PRESS_BURSTY, 50, 20, 40);
      end
    end
    close_tile(1);
    wait_idle();
    cycles(500);
    finish_run();
  endtask

  // same block and quad position back to back and at distances 1 to 4, every function
  task automatic run_forward();
    watchdog_ns = 300000;
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      bit greater;
      greater = (f == FUNC_GREATER || f == FUNC_GEQUAL);
      wait_sent();
      set_clear_depth(greater ? 32'h0 : DEPTH_ONE);
      set_func(3'(f));
      open_tile(16'(f), 0);
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 5; distance++) begin
        /*verilator unroll_disable*/
        for (int repeat_count = 0; repeat_count < 12; repeat_count++) begin
          int b;
          int q;
          int x;
          int y;
          bit [31:0] base;
          b = $urandom % 64;
          q = $urandom % 4;
          x = 2 * (b % 8) + q % 2;
          y = 2 * (b / 8) + q / 2;
          // the repeated quad walks front to back or back to front so that
          // later ones are culled or tested depending on the merged summary
          base = greater ? 32'h3E00_0000 : 32'h3F60_0000;
          /*verilator unroll_disable*/
          for (int step = 0; step < 6; step++) begin
            bit [15:0] coverage;
            coverage = ($urandom % 3 == 0) ? random_coverage() : 16'hFFFF;
            if ($urandom % 3 == 0)
              base = greater ? base - 32'h0020_0000 : base + 32'h0020_0000;
            else
              base = greater ? base + 32'h0030_0000 : base - 32'h0030_0000;
            send(make_quad(x, y, coverage, base, 32'h0004_0000));
            /*verilator unroll_disable*/
            for (int other = 1; other < distance; other++) begin
              int other_q;
              other_q = $urandom % 4;
              if ($urandom % 2)
                send(make_quad(2 * (b % 8) + other_q % 2, 2 * (b / 8) + other_q / 2, random_coverage(), base, 32'h0010_0000));
              else
                send(random_quad(base, 32'h0010_0000, 64));
            end
          end
        end
        // the same pattern with idle cycles between the repeated quads
        /*verilator unroll_disable*/
        for (int step = 0; step < 16; step++) begin
          quad_item_t item;
          item = make_quad(2, 2, ($urandom % 2) ? 16'hFFFF : random_coverage(), 32'h3E80_0000 + ($urandom % 32'h0100_0000), 32'h0004_0000);
          item.gap = distance - 1;
          send(item);
        end
      end
      close_tile(1);
    end

    // probe the merged summaries under one function after mixing them
    wait_sent();
    set_func(FUNC_LESS);
    set_clear_depth(DEPTH_ONE);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      open_tile(16'(f), 1);
      push_layer(0, 0, 16, 16, D_0_5, 32'h0040_0000, 1);
      close_tile(1);
    end
    wait_idle();
    finish_run();
  endtask

  // compare functions, special depths, rounding at both ends, empty coverage
  task automatic run_functions();
    bit [31:0] clears[8] = '{DEPTH_ONE, 32'h0, 32'h7FC0_0000, 32'h8000_0000, 32'h4000_0000, 32'h0000_0401, 32'h3F7F_FFFF, D_0_5};
    bit [31:0] low_values[8] = '{32'h0, 32'h1, 32'h3FF, 32'h400, 32'h401, 32'h7FF, 32'h800, 32'h8000_0000};
    bit [31:0] high_values[8] = '{32'h3F7F_FC00, 32'h3F7F_FC01, 32'h3F7F_FBFF, 32'h3F7F_FFFF, DEPTH_ONE, 32'h3F80_0001, 32'h3F7F_F800, 32'h3F7F_F801};
    watchdog_ns = 300000;
    set_pressure(LINK_RESULT, PRESS_RANDOM, 80);
    set_pressure(LINK_STORE, PRESS_RANDOM, 80);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 80);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < 2; c++) begin
        wait_sent();
        set_clear_depth(clears[(f + 3 * c) % 8]);
        set_func(3'(f));
        open_tile(16'(100 + 2 * f + c), 0);
        // every special value against every other on one quad position
        /*verilator unroll_disable*/
        for (int i = 0; i < 24; i++) begin
          quad_item_t item;
          item = make_quad(i % 16, i / 16, 16'hFFFF, special_values[i]);
          send(item);
          /*verilator unroll_disable*/
          for (int k = 0; k < 16; k++)
            item.depth[32 * k +: 32] = special_values[(i + k) % 24];
          item.x = 4'(5 + i % 4);
          item.y = 4'(5);
          send(item);
        end
        // rounding at both ends of the code range, within one block
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) begin
          send(make_quad(10 + i % 2, 10 + (i / 2) % 2, 16'hFFFF, low_values[i]));
          send(make_quad(12 + i % 2, 12 + (i / 2) % 2, 16'hFFFF, high_values[i]));
          send(make_quad(10 + i % 2, 10 + (i / 2) % 2, 16'h0F0F, high_values[i]));
          send(make_quad(12 + i % 2, 12 + (i / 2) % 2, 16'hF0F0, low_values[i]));
        end
        // no coverage
        send(make_quad(3, 3, 16'h0, D_0_1));
        send(make_quad(5, 5, 16'h0, special_values[$urandom % 24]));
        // a few random quads with special values
        /*verilator unroll_disable*/
        for (int i = 0; i < 64; i++)
          send(random_quad(D_0_5, 32'h0080_0000, 4));
        close_tile(1);
      end
    end
    // reload every tile under LESS and look at the merged result
    wait_sent();
    set_func(FUNC_LEQUAL);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      open_tile(16'(100 + 2 * f), 1);
      push_layer(8, 0, 8, 8, D_0_5, 32'h0080_0000, 1);
      close_tile(1);
    end
    wait_idle();
    finish_run();
  endtask

  task automatic run_schedule();
    watchdog_ns = 100000;
    schedule_cases();
    finish_run();
  endtask

  task automatic run_tiles();
    bit [31:0] read_data;
    int tested_tag;
    longint pause_end;
    watchdog_ns = 400000;
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    schedule_cases();

    // close then open back to back with clear, the store link stalled
    set_clear_depth(D_0_75);
    open_tile(16'd1, 0);
    push_layer_blocks(D_0_4, 32'h0010_0000, 2);
    push_layer(0, 0, 8, 8, D_0_2, 32'h0010_0000, 1);
    wait_sent();
    store_pause = 1;
    close_tile(1);
    set_clear_depth(DEPTH_ONE);
    open_tile(16'd2, 0);

    // rejected quads of the new tile go on while its tested quad waits for the drain
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++) begin
      quad_item_t item;
      item = make_quad(k % 16, k / 16, (k % 3 == 0) ? 16'h0 : 16'hFFFF, DEPTH_ONE);
      item.tag = 100 + k;
      send(item);
    end
    begin
      quad_item_t item;
      item = make_quad(7, 7, 16'hFFFF, D_0_5);
      item.tag = 110;
      send(item);
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++) begin
      quad_item_t item;
      item = make_quad(k, 15, 16'hFFFF, 32'h7F80_0000);
      item.tag = 111 + k;
      send(item);
    end
    cycles(300);
    pause_end = cycle;
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++) begin
      if (!tag_result_cycle.exists(100 + k))
        fail($sformatf("rejected quad %0d of the new tile did not go on during the drain", k));
    end
    if (tag_result_cycle.exists(110))
      fail("tested quad of the new tile finished before the previous tile's depth was read");
    store_pause = 0;

    // a CLEAR_DEPTH write during the drain does not touch the open tile
    set_clear_depth(D_0_25);
    begin
      quad_item_t item;
      item = make_quad(8, 8, 16'hFFFF, D_0_5);
      item.tag = 120;
      send(item);
    end
    wait_idle();
    if (tag_result_cycle[110] <= store_beat_cycle[33 + 2 * 247])
      fail($sformatf("tested quad finished in cycle %0d, before the drain read the last bank addresses (beat 527 in cycle %0d)",
                     tag_result_cycle[110], store_beat_cycle[33 + 2 * 247]));
    if (!tag_result_cycle.exists(120) || tag_result_mask[120] != 16'hFFFF)
      fail("LESS quad at 0.5 in a tile opened at clear depth 1.0 did not pass after a CLEAR_DEPTH write during the drain");
    $display("drain: tested quad waited %0d cycles, rejected quads done by cycle %0d, stall ended in cycle %0d, last store beat in cycle %0d",
             tag_result_cycle[110] - tag_accept_cycle[110], tag_result_cycle[109], pause_end, store_beat_cycle[544]);

    // tile 2 now closes back to back with an open with resume, store link stalled
    push_layer(0, 0, 16, 16, D_0_6, 32'h0010_0000, 2);
    wait_sent();
    store_pause = 1;
    close_tile(1);
    open_tile(16'd1, 1);
    push_layer(0, 0, 16, 4, D_0_3, 32'h0010_0000, 2);
    cycles(200);
    apb_check(ADDR_STATUS);
    store_pause = 0;
    // close and open the same tile with resume, quads in flight, output stalled
    result_pause = 1;
    push_layer(4, 4, 8, 8, D_0_2, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd1, 1);
    push_layer(0, 0, 16, 16, D_0_1, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd2, 1);
    cycles(100);
    result_pause = 0;
    push_layer(0, 8, 16, 8, D_0_4, 32'h0010_0000, 2);
    close_tile(0);
    wait_idle();

    // reload and store of one tile, with a stalled reload link
    set_pressure(LINK_RELOAD, PRESS_BURSTY, 50, 30, 60);
    set_pressure(LINK_STORE, PRESS_BURSTY, 50, 30, 60);
    open_tile(16'd2, 1);
    cycles(300);
    apb_check(ADDR_STATUS);
    close_tile(1);
    wait_idle();
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);

    // reload framing errors: last too early, then missing on the final beat
    framing_early_beat = 100;
    open_tile(16'd1, 1);
    push_layer(0, 0, 4, 4, D_0_1, 32'h0010_0000, 0);
    close_tile(0);
    wait_idle();
    framing_early_beat = 0;
    framing_drop_last = 1;
    open_tile(16'd1, 1);
    push_layer(0, 0, 4, 4, D_0_1, 32'h0010_0000, 0);
    close_tile(1);
    wait_idle();
    framing_drop_last = 0;
    apb_check(ADDR_ERRORS);
    apb_check(ADDR_RELOADED);

    // commands in the wrong state
    send(make_command(2'd2, 0, 1));
    send(make_quad(1, 1, 16'hFFFF, D_0_1));
    open_tile(16'd5, 0);
    open_tile(16'd6, 1);
    send(make_command(2'd3, 16'd7, 1));
    push_layer(0, 0, 2, 2, D_0_3, 0, 0);
    close_tile(1);
    close_tile(1);
    send(make_command(2'd3, 16'd8, 0));
    send(make_quad(2, 2, 16'hFFFF, D_0_1));
    wait_idle();
    apb_check(ADDR_ERRORS);
    apb_read(ADDR_STATUS, read_data);

    // a resumed tile discarded at several points of its reload, then a new tile opened with clear
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      int guard;
      set_pressure(LINK_RELOAD, (k % 2) ? PRESS_RANDOM : PRESS_HIGH, 70);
      open_tile(16'd1, 1);
      guard = 0;
      while (!(model.reloads_requested > 0 && model.reload_beats_taken >= 34 + 33 * k)) begin
        next_cycle();
        guard++;
        if (guard > 100000)
          fail("reload did not reach the beat for the close");
      end
      close_tile(0);
      open_tile((k % 4 < 2) ? 16'd31 : 16'd1, 0);
      push_layer(0, 0, 16, 16, D_0_5, 32'h0020_0000, 1);
      close_tile(k % 3 == 0);
      wait_idle();
    end
    set_pressure(LINK_RELOAD, PRESS_HIGH);

    // a resumed tile closed before its reload is complete, then a new tile
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 25);
    open_tile(16'd1, 1);
    push_layer(0, 0, 16, 2, D_0_3, 32'h0010_0000, 1);
    close_tile(0);
    open_tile(16'd30, 0);
    push_layer(0, 0, 16, 16, D_0_5, 32'h0020_0000, 1);
    close_tile(1);
    open_tile(16'd1, 1);
    push_layer(0, 0, 16, 2, D_0_3, 32'h0010_0000, 1);
    close_tile(1);
    open_tile(16'd1, 1);
    close_tile(0);
    open_tile(16'd30, 1);
    push_layer(0, 0, 16, 16, D_0_2, 32'h0020_0000, 1);
    close_tile(1);
    wait_idle();
    set_pressure(LINK_RELOAD, PRESS_HIGH);

    // discard then open, and a resume of a tile never stored
    open_tile(16'd40, 0);
    push_layer(0, 0, 16, 16, D_0_5, 32'h0010_0000, 1);
    close_tile(0);
    open_tile(16'd41, 1);
    push_layer(0, 0, 16, 16, D_0_5, 32'h0040_0000, 1);
    close_tile(1);
    wait_idle();
    finish_run();
  endtask

  // long bursts with the output stalled for long stretches
  task automatic run_bursts();
    watchdog_ns = 400000;
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 4; pass++) begin
      open_tile(16'(pass), 0);
      // tested: each layer nearer than the one before
      result_pause = 1;
      /*verilator unroll_disable*/
      for (int layer = 0; layer < 3; layer++)
        push_layer(0, 0, 16, 16, D_0_9 - 32'(layer) * 32'h0100_0000, 32'h0001_0000, 0);
      cycles(600);
      result_pause = 0;
      cycles(40);
      result_pause = 1;
      cycles(400);
      result_pause = 0;
      wait_sent();
      // rejected: behind everything
      result_pause = 1;
      /*verilator unroll_disable*/
      for (int layer = 0; layer < 3; layer++)
        push_layer(0, 0, 16, 16, DEPTH_ONE - 32'(layer), 0, 0);
      cycles(700);
      result_pause = 0;
      cycles(10);
      result_pause = 1;
      cycles(300);
      result_pause = 0;
      // mixed with random stalls
      set_pressure(LINK_RESULT, (pass % 2) ? PRESS_BURSTY : PRESS_RANDOM, 20, 5, 200);
      /*verilator unroll_disable*/
      for (int k = 0; k < 600; k++)
        send(random_quad(32'h3E00_0000 + ($urandom % 32'h0180_0000), 32'h0040_0000, 16));
      wait_sent();
      set_pressure(LINK_RESULT, PRESS_HIGH);
      close_tile(1);
    end
    wait_idle();
    finish_run();
  endtask

  task automatic run_registers();
    bit [31:0] read_data;
    bit [31:0] values[6] = '{32'h0, 32'hFFFF_FFFF, 32'h7FC0_0001, 32'h8000_0000, 32'h3E99_999A, 32'h0000_0001};
    watchdog_ns = 300000;
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);

    // reset values
    check_all_registers();

    // read and write, with the low address bits ignored
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      set_func(3'(f), 29'($urandom));
      apb_check(ADDR_FUNC | 8'(f % 4));
    end
    /*verilator unroll_disable*/
    foreach (values[k]) begin
      set_clear_depth(values[k]);
      apb_check(ADDR_CLEAR_DEPTH | 8'(k % 4));
    end
    set_func(FUNC_LESS);
    set_clear_depth(DEPTH_ONE);

    // writes to read-only registers and accesses to unused addresses fail
    /*verilator unroll_disable*/
    for (int a = 8; a < 64; a++) begin
      bit [7:0] address;
      address = 8'(4 * a) | 8'($urandom % 4);
      if (a == 3)
        continue;
      if (a < 10 || a % 7 == 0 || a == 63) begin
        apb_write(address, $urandom);
        apb_check(address);
      end
    end
    /*verilator unroll_disable*/
    for (int a = 2; a < 10; a++) begin
      if (a == 3)
        continue;
      apb_write(8'(4 * a), $urandom);
    end
    check_all_registers();

    // counters while counting, and COUNTER_CLEAR
    set_pressure(LINK_RESULT, PRESS_RANDOM, 70);
    background_apb = 1;
    fork
      apb_background(20);
    join_none
    open_tile(16'd3, 0);
    push_layer_blocks(D_0_5, 32'h0010_0000, 2);
    push_layer_blocks(D_0_7, 32'h0010_0000, 2);
    send(make_command(2'd3, 0, 0));
    push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 1);
    close_tile(1);
    open_tile(16'd3, 1);
    push_layer(0, 0, 16, 16, D_0_6, 32'h0010_0000, 1);
    wait_sent();
    background_apb = 0;
    counter_clear();
    check_all_registers();
    push_layer(0, 0, 16, 8, D_0_2, 32'h0010_0000, 1);
    close_tile(1);
    wait_idle();
    check_all_registers();
    counter_clear();
    check_all_registers();

    // a quad merged under LESS waits in the queue while FUNC changes to GREATER
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_func(FUNC_LESS);
    open_tile(16'd4, 0);
    result_pause = 1;
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      send(make_quad(q % 2, q / 2, 16'hFFFF, D_0_3));
    wait_sent();
    set_func(FUNC_GREATER);
    send(make_quad(2, 0, 16'hFFFF, D_0_4));
    wait_sent();
    set_clear_depth(32'h0);
    set_func(FUNC_LESS);
    send(make_quad(0, 0, 16'hFFFF, D_0_5));
    send(make_quad(1, 1, 16'hFFFF, D_0_2));
    wait_sent();
    set_func(FUNC_GREATER);
    send(make_quad(0, 1, 16'hFFFF, D_0_4));
    send(make_quad(2, 0, 16'hFFFF, D_0_6));
    cycles(200);
    result_pause = 0;
    wait_sent();
    set_func(FUNC_LESS);
    close_tile(1);
    open_tile(16'd5, 0);
    push_layer(0, 0, 4, 4, D_0_5, 0, 0);
    close_tile(1);
    wait_idle();
    check_all_registers();

    // FUNC and CLEAR_DEPTH writes during traffic with the output stalled
    set_pressure(LINK_RESULT, PRESS_BURSTY, 50, 10, 80);
    open_tile(16'd6, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++) begin
      push_layer(0, 0, 16, 4, 32'h3E00_0000 + ($urandom % 32'h0180_0000), 32'h0040_0000, 1);
      cycles(30 + $urandom % 50);
      set_func(3'($urandom));
      set_clear_depth(32'h3E00_0000 + ($urandom % 32'h0180_0000));
      apb_check(ADDR_QUADS);
      apb_check(ADDR_CULLED);
      apb_check(ADDR_PASSED);
    end
    close_tile(1);
    open_tile(16'd7, 0);
    push_layer(0, 0, 16, 16, D_0_5, 32'h0040_0000, 1);
    close_tile(1);
    wait_idle();

    // STATUS during a stalled store and a stalled reload
    set_pressure(LINK_RESULT, PRESS_HIGH);
    open_tile(16'd8, 0);
    cycles(40);
    apb_check(ADDR_STATUS);
    store_pause = 1;
    close_tile(1);
    cycles(60);
    store_pause = 0;
    wait_store_beats(100);
    store_pause = 1;
    cycles(40);
    apb_check(ADDR_STATUS);
    store_pause = 0;
    wait_idle();
    apb_check(ADDR_STATUS);
    reload_pause = 1;
    open_tile(16'd8, 1);
    cycles(100);
    reload_pause = 0;
    cycles(100);
    reload_pause = 1;
    cycles(40);
    apb_check(ADDR_STATUS);
    reload_pause = 0;
    close_tile(1);
    wait_idle();
    finish_run();
  endtask

  // random traffic that keeps every link busy, for the reset runs
  task automatic reset_traffic(int quads, bit with_tile_commands);
    open_tile(16'($urandom % 4), $urandom % 2);
    /*verilator unroll_disable*/
    for (int k = 0; k < quads; k++) begin
      if (with_tile_commands && k % 97 == 96) begin
        close_tile(1);
        open_tile(16'($urandom % 4), $urandom % 2);
      end
      send(random_quad(32'h3E00_0000 + ($urandom % 32'h0180_0000), 32'h0040_0000, 8));
    end
  endtask

  task automatic run_core_reset();
    int store_cuts[8] = '{1, 2, 17, 33, 34, 35, 300, 544};
    int reload_cuts[8] = '{0, 1, 16, 32, 33, 34, 300, 543};
    bit [31:0] read_data;
    watchdog_ns = 500000;
    set_pressure(LINK_RESULT, PRESS_RANDOM, 80);
    set_pressure(LINK_STORE, PRESS_RANDOM, 80);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 80);

    // mid-traffic, with accesses on every link in the first cycle after
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      reset_traffic(400 + $urandom % 400, 1);
      cycles(200 + $urandom % 600);
      set_pressure(LINK_RESULT, PRESS_HIGH);
      set_pressure(LINK_STORE, PRESS_HIGH);
      fork
        core_reset((k % 2) ? 0.8 : 0.3);
        begin
          // an APB write that starts during the reset fails and does nothing
          if (k % 2 == 0) begin
            #5;
            apb_write(ADDR_FUNC, FUNC_GREATER);
          end
        end
        begin
          @(posedge core_rst_n);
          first_access_after_reset(ADDR_FUNC);
        end
      join
      wait_idle();
      check_all_registers();
      close_tile(0);
      set_pressure(LINK_RESULT, PRESS_RANDOM, 80);
      set_pressure(LINK_STORE, PRESS_RANDOM, 80);
    end

    // at several beats of a store packet
    set_pressure(LINK_RESULT, PRESS_HIGH);
    set_pressure(LINK_STORE, PRESS_HIGH);
    set_pressure(LINK_RELOAD, PRESS_HIGH);
    /*verilator unroll_disable*/
    foreach (store_cuts[k]) begin
      open_tile(16'd7, 0);
      push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 2);
      close_tile(1);
      wait_sent();
      wait_store_beats(store_cuts[k]);
      core_reset_now();
      first_access_after_reset(ADDR_STORED);
      wait_idle();
      close_tile(0);
      // the memory side dropped the cut packet, so a resume gets the last whole store
      open_tile(16'd7, 1);
      push_layer(0, 0, 16, 16, D_0_2, 32'h0010_0000, 2);
      close_tile(1);
      wait_idle();
    end

    // at several beats of a reload
    /*verilator unroll_disable*/
    foreach (reload_cuts[k]) begin
      int guard;
      open_tile(16'd7, 1);
      guard = 0;
      while (!(model.reloads_requested > 0 && model.reload_beats_taken >= reload_cuts[k])) begin
        next_cycle();
        guard++;
        if (guard > 100000)
          fail("reload did not reach the beat for the reset");
      end
      core_reset_now();
      first_access_after_reset(ADDR_RELOADED);
      wait_idle();
      close_tile(0);
    end

    // a reset in a store, then a resumed tile discarded during its reload and a new tile opened with clear
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      int guard;
      open_tile(16'd3, 0);
      push_layer(0, 0, 16, 16, D_0_4, 32'h0010_0000, 2);
      close_tile(1);
      open_tile(16'd3, 1);
      wait_sent();
      wait_store_beats(80);
      probe_resume = 1;
      core_reset_now();
      guard = 0;
      while (!(model.reloads_requested > 0 && model.reload_beats_taken >= 34 + 70 * k)) begin
        next_cycle();
        guard++;
        if (guard > 100000)
          fail("reload did not start after the reset");
      end
      close_tile(0);
      open_tile(16'(k % 2) * 16'd2, 0);
      push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 1);
      close_tile(1);
      wait_idle();
    end

    // then a whole store and reload
    open_tile(16'd7, 0);
    push_layer_blocks(D_0_4, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd7, 1);
    push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd7, 1);
    close_tile(1);
    wait_idle();

    // assertion swept over an APB write and a read and their crossings
    reset_sweep(SWEEP_CORE, 1);
    reset_sweep(SWEEP_CORE, 0);
    wait_idle();
    apb_read(ADDR_FUNC, read_data);
    finish_run();
  endtask

  task automatic run_apb_reset();
    watchdog_ns = 500000;
    set_pressure(LINK_RESULT, PRESS_RANDOM, 80);
    set_pressure(LINK_STORE, PRESS_RANDOM, 80);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 80);

    // mid-traffic with the APB idle, and with reads in flight
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      reset_traffic(300, 1);
      cycles(100 + $urandom % 300);
      if (k % 2)
        @(posedge apb_clk);
      apb_reset_in_read();
      // an access in the first apb_clk cycle after the release
      first_access_after_reset(8'h10 + 8'(4 * ($urandom % 6)));
      check_all_registers();
    end
    wait_idle();

    // FUNC and CLEAR_DEPTH writes, and reads, cut at every core cycle of the access
    reset_sweep(SWEEP_APB, 1);
    reset_sweep(SWEEP_APB, 0);
    wait_idle();
    check_all_registers();
    finish_run();
  endtask

  task automatic run_both_resets();
    watchdog_ns = 800000;
    set_pressure(LINK_RESULT, PRESS_RANDOM, 70);
    set_pressure(LINK_STORE, PRESS_RANDOM, 70);
    set_pressure(LINK_RELOAD, PRESS_RANDOM, 70);
    junk_enable = 1;

    // both resets in a store or a reload, then the resumed probe tile discarded during its reload
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      int guard;
      open_tile(16'd2, 0);
      push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 2);
      close_tile(1);
      open_tile(16'd2, k % 3 != 2);
      wait_sent();
      if (k % 3 == 0) begin
        guard = 0;
        while (!(model.reloads_requested > 0 && model.reload_beats_taken >= 20 + 40 * k)) begin
          next_cycle();
          guard++;
          if (guard > 100000)
            fail("reload did not reach the beat for the reset");
        end
      end else begin
        wait_store_beats(20 + 40 * k);
      end
      probe_resume = 1;
      both_resets();
      first_access_after_reset(ADDR_FUNC);
      guard = 0;
      while (!(model.reloads_requested > 0 && model.reload_beats_taken >= 100 + 37 * k)) begin
        next_cycle();
        guard++;
        if (guard > 100000)
          fail("reload did not reach the beat for the close");
      end
      close_tile(0);
      open_tile(16'(k % 2), 0);
      push_layer(0, 0, 16, 1, D_0_3, 32'h0010_0000, 1);
      if (k % 2) begin
        guard = 0;
        while (model.reload_images.size() > 0 || quad_queue.size() > 0) begin
          next_cycle();
          guard++;
          if (guard > 100000)
            fail("reload did not finish");
        end
        set_func(FUNC_LESS);
      end
      push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 1);
      close_tile(1);
      wait_idle();
    end

    // both swept over an access from a random start state, then partly overlapping
    reset_sweep(SWEEP_BOTH, 1);
    reset_sweep(SWEEP_BOTH, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      reset_traffic(100 + $urandom % 200, 1);
      cycles(50 + $urandom % 200);
      staggered_resets(0.7 + 7.3 * k);
      settle_after_reset();
    end
    wait_idle();
    finish_run();
  endtask

  // test_mode high throughout, so that each reset pin acts without its synchronizer
  task automatic run_test_mode();
    watchdog_ns = 400000;
    /*verilator unroll_disable*/
    for (int link = 0; link < 3; link++)
      set_pressure(link, PRESS_RANDOM, 80);

    // traffic with stores, reloads and register reads
    background_apb = 1;
    fork
      apb_background(10);
    join_none
    reset_traffic(1200, 1);
    close_tile(1);
    wait_idle();
    background_apb = 0;

    // each reset alone and both together in mid-traffic, with an access in the first cycle after
    /*verilator unroll_disable*/
    for (int k = 0; k < 9; k++) begin
      reset_traffic(200 + $urandom % 200, 1);
      cycles(100 + $urandom % 300);
      case (k % 3)
        0: fork
          core_reset((k % 2) ? 0.8 : 0.3);
          begin
            @(posedge core_rst_n);
            first_access_after_reset(ADDR_QUADS);
          end
        join
        1: begin
          apb_reset_in_read();
          first_access_after_reset(ADDR_STATUS);
        end
        default: begin
          both_resets();
          first_access_after_reset(ADDR_FUNC);
        end
      endcase
      settle_after_reset();
    end

    // a whole store and reload
    open_tile(16'd5, 0);
    push_layer_blocks(D_0_4, 32'h0010_0000, 2);
    close_tile(1);
    open_tile(16'd5, 1);
    push_layer(0, 0, 16, 16, D_0_3, 32'h0010_0000, 2);
    close_tile(1);
    wait_idle();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Port reset skew
  // Built only by tests/reset_skew/run.sh, since holding a synchronizer's
  // first stage reaches inside the design, which the sign-off bench may not.

`ifdef PORT_RESET_SKEW
  localparam int SKEW_WINDOW = 16;
  localparam int SKEW_DRAIN = 3000;
  localparam string SKEW_TOP = "hiz_unit_tb.dut";

  bit skew_watch;
  string port_names[4] = '{"quad_in_ready", "res_out_valid", "tile_out_valid", "tile_in_ready"};

  // no gated output rises while core_rst_n is low
  always @(posedge quad_in_ready or posedge res_out_valid or posedge tile_out_valid or posedge tile_in_ready) begin
    if (skew_watch && !core_rst_n)
      fail($sformatf("a gated output rose while core_rst_n was low (quad_in_ready %b, res_out_valid %b, tile_out_valid %b, tile_in_ready %b)",
                     quad_in_ready, res_out_valid, tile_out_valid, tile_in_ready));
  end

  function automatic bit [3:0] port_levels();
    return {tile_in_ready, tile_out_valid, res_out_valid, quad_in_ready};
  endfunction

  function automatic string skew_name(int port, int shift);
    if (shift == 0)
      return "unskewed release";
    return $sformatf("gen_port_reset[%0d] %0d edge%s %s", port, (shift < 0) ? -shift : shift,
                     (shift == 1 || shift == -1) ? string'("") : string'("s"), (shift < 0) ? string'("early") : string'("late"));
  endfunction

  // first cycle after the release in which each gated output is high
  function automatic string first_high(bit [4 * SKEW_WINDOW - 1:0] trace);
    string text;
    text = "";
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      int first;
      first = -1;
      /*verilator unroll_disable*/
      for (int i = SKEW_WINDOW - 1; i >= 0; i--)
        if (trace[4 * i + p])
          first = i;
      text = {text, $sformatf("%s%s %s", (p == 0) ? string'("") : string'(", "), port_names[p],
                              (first < 0) ? string'("low") : $sformatf("from cycle %0d", first))};
    end
    return text;
  endfunction

  // One core reset in mid-traffic, released with gen_port_reset[port] shift
  // core_clk edges apart from u_core_reset. A tile open and quads wait on
  // quad_in through the reset, and tile_in offers a beat in every cycle in
  // which no reload is expected. Over the first cycles after the release the
  // gated outputs are recorded in trace and, with compare set, must equal
  // expected, which an unskewed release recorded with the same traffic.
  task automatic skewed_core_reset(int port, int shift, bit resume, bit compare, bit [4 * SKEW_WINDOW - 1:0] expected,
                                   output bit [4 * SKEW_WINDOW - 1:0] trace, output int taken, output int results);
    string target;
    string core;
    int results_before;
    int edges;
    int guard;

    // mid-traffic
    reset_traffic(40 + $urandom % 40, 0);
    cycles(30 + $urandom % 50);

    // The source is reset with the core, so the item on quad_in is dropped
    // too and the open is the first transfer after the release.
    @(posedge core_clk);
    #(core_period * 0.3);
    off_edge();
    core_rst_n = 0;
    #1;
    quad_queue.delete();
    quad_in_valid = 0;
    quad_idle = 0;
    open_tile(16'd0, resume);
    push_layer(0, 0, 8, 4, D_0_5, 0, 0);
    push_layer(0, 4, 8, 4, D_0_9, 32'h0010_0000, 1);
    #(reset_length(0.0) - 1.0);

    // release
    target = $sformatf("%s.gen_port_reset[%0d].u_reset", SKEW_TOP, port);
    core = {SKEW_TOP, ".u_core_reset"};
    reset_skew_pkg::rise_time.delete();
    reset_skew_pkg::target = target;
    reset_skew_pkg::shift = shift;
    results_before = stat_results;
    core_rst_n = 1;
    reset_skew_pkg::arm = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < SKEW_WINDOW; i++) begin
      next_cycle();
      trace[4 * i +: 4] = port_levels();
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        if (compare && trace[4 * i + p] != expected[4 * i + p])
          fail($sformatf("%s: %s is %b in cycle %0d after the release, %b after an unskewed one",
                         skew_name(port, shift), port_names[p], trace[4 * i + p], i, expected[4 * i + p]));
      end
    end
    reset_skew_pkg::arm = 0;

    // skew as seen at the synchronizer outputs
    if (reset_skew_pkg::found.size() > 0) begin
      if (!reset_skew_pkg::rise_time.exists(target) || !reset_skew_pkg::rise_time.exists(core))
        fail($sformatf("%s: no release of %s or of u_core_reset was seen", skew_name(port, shift), target));
      edges = int'((reset_skew_pkg::rise_time[target] - reset_skew_pkg::rise_time[core]) / core_period);
      if (edges != shift)
        fail($sformatf("%s: gen_port_reset[%0d] released %0d edges from u_core_reset", skew_name(port, shift), port, edges));
    end

    // Every quad taken at the port gives its result. The result monitor
    // fails on any result that the model does not predict, and the counter
    // reads on a quiet unit must equal the model exactly.
    close_tile(0);
    wait_sent(SKEW_DRAIN);
    guard = 0;
    while (model.results.size() > 0 || model.beats.size() > 0 || model.reload_images.size() > 0) begin
      next_cycle();
      guard++;
      if (guard > SKEW_DRAIN)
        fail($sformatf("%s: %0d of the %0d quads taken at quad_in after the release gave no result in %0d cycles",
                       skew_name(port, shift), model.results.size(), model.counter[CNT_QUADS], SKEW_DRAIN));
    end
    cycles(4);
    apb_check(ADDR_QUADS);
    apb_check(ADDR_ERRORS);
    taken = model.counter[CNT_QUADS];
    results = stat_results - results_before;
  endtask

  // Each port synchronizer released one edge before and one edge after
  // u_core_reset, which the ports must not show.
  task automatic run_port_reset_skew();
    bit [4 * SKEW_WINDOW - 1:0] reference[2];
    bit [4 * SKEW_WINDOW - 1:0] trace;
    bit can_skew;
    int applied;
    int taken;
    int results;
    int late_edges;
    if (!$value$plusargs("late_edges=%d", late_edges))
      late_edges = 1;
    watchdog_ns = 100000;
    /*verilator unroll_disable*/
    for (int link = 0; link < 3; link++)
      set_pressure(link, PRESS_HIGH);
    junk_enable = 1;
    junk_steady = 1;
    skew_watch = 1;

    // A netlist has no synchronizer instance to hold, so its runs release unskewed.
    can_skew = reset_skew_pkg::found.size() > 0;
    if (can_skew) begin
      string wanted[$];
      wanted.push_back({SKEW_TOP, ".u_core_reset"});
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        wanted.push_back($sformatf("%s.gen_port_reset[%0d].u_reset", SKEW_TOP, port));
      /*verilator unroll_disable*/
      foreach (wanted[k]) begin
        if (reset_skew_pkg::found.find_first_index(name) with (name == wanted[k]).size() == 0)
          fail($sformatf("reset synchronizer %s not found", wanted[k]));
      end
    end else begin
      $display("port_reset_skew: SKEW SKIPPED, this design has no reset_sync instance (a netlist), so every release is unskewed and only the port checks run");
    end

    // unskewed, with a tile open with clear and one with resume
    /*verilator unroll_disable*/
    for (int resume = 0; resume < 2; resume++) begin
      skewed_core_reset(0, 0, resume, 0, 0, reference[resume], taken, results);
      $display("port_reset_skew: unskewed release, tile open with %s: %s", resume ? string'("resume") : string'("clear"), first_high(reference[resume]));
    end

    // Late ports take the open with resume, which brings the reload request
    // and its beats into the first cycles after the release.
    applied = 0;
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      /*verilator unroll_disable*/
      for (int late = 0; late < 2; late++) begin
        int shift;
        shift = late ? late_edges : -1;
        skewed_core_reset(port, can_skew ? shift : 0, late, 1, reference[late], trace, taken, results);
        if (can_skew) begin
          applied++;
          $display("port_reset_skew: %s, tile open with %s: ports as after an unskewed release for %0d cycles, %0d quads taken and %0d results",
                   skew_name(port, shift), late ? string'("resume") : string'("clear"), SKEW_WINDOW, taken, results);
        end else begin
          $display("port_reset_skew: gen_port_reset[%0d] %s SKIPPED, released unskewed, tile open with %s: the port checks ran on an unskewed release only, %0d quads taken and %0d results",
                   port, late ? string'("late") : string'("early"), late ? string'("resume") : string'("clear"), taken, results);
        end
      end
    end
    if (can_skew)
      $display("port_reset_skew: %0d of 8 skewed releases applied and checked", applied);
    else
      $display("port_reset_skew: SKEW SKIPPED in all 8 releases of this run, none was checked skewed");
    skew_watch = 0;
    finish_run();
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Main

  // Every bench variable is set here, because gate-level runs start them random.
  function automatic void init_state();
    watchdog_ns = 0;
    cycle = 0;
    ready_low_cycles = 0;
    busy_cycles = 0;
    last_progress_cycle = 0;
    quad_queue.delete();
    quad_hold = 0;
    quad_taken = 0;
    quad_idle = 0;
    result_pause = 0;
    store_pause = 0;
    reload_pause = 0;
    reload_taken = 0;
    reload_junk = 0;
    junk_enable = 0;
    junk_steady = 0;
    framing_early_beat = 0;
    framing_drop_last = 0;
    result_meta.delete();
    error_log.delete();
    /*verilator unroll_disable*/
    for (int b = 0; b < 3; b++)
      status_event_cycle[b] = 0;
    command_accepted_last_edge = 0;
    opened_serial_check = 0;
    release_cycle = 0;
    release_watch = 0;
    release_ready_seen = 0;
    core_reset_fall_time = -1.0;
    core_release_time = -1000.0;
    apb_reset_fall_time = -1.0;
    store_beats_seen = 0;
    reload_beats_seen = 0;
    window_active = 0;
    window_start = 0;
    window_end = 0;
    window_cost = 0;
    window_quads = 0;
    window_tested = 0;
    window_latency = 0;
    window_uncontended = 0;
    stat_quads = 0;
    stat_commands = 0;
    stat_tiles = 0;
    stat_results = 0;
    stat_beats = 0;
    stat_reload_beats = 0;
    stat_apb = 0;
    stat_uncontended = 0;
    stat_max_outstanding = 0;
    stat_core_resets = 0;
    stat_apb_resets = 0;
    for (int op = 0; op < 4; op++)
      ops_since_clear[op] = 0;
    apb_busy = 0;
    apb_active = 0;
    apb_setup_seen = 0;
    apb_done = 0;
    apb_abort = 0;
    apb_done_data = 0;
    apb_done_error = 0;
    apb_core_reset_touch = 0;
    apb_setup_time = 0;
    apb_done_time = 0;
    apb_setup_cycle = 0;
    func_uncertain = 0;
    clear_uncertain = 0;
    background_apb = 0;
    probe_resume = 0;
    prev_res_valid = 0;
    prev_res_ready = 0;
    prev_res_payload = 0;
    prev_tile_valid = 0;
    prev_tile_ready = 0;
    prev_tile_payload = 0;
    prev_core_rst_n = 0;
`ifdef PORT_RESET_SKEW
    skew_watch = 0;
    reset_skew_pkg::target = "";
    reset_skew_pkg::shift = 0;
    reset_skew_pkg::arm = 0;
`endif
  endfunction

  initial begin
    int failures;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    init_state();
    test_mode = (test_name == "test_mode");
    model = new();
    failures = self_test();
    if (failures != 0)
      fail($sformatf("model self-test found %0d mismatches", failures));
    /*verilator unroll_disable*/
    for (int link = 0; link < 3; link++)
      set_pressure(link, PRESS_HIGH);

    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;

    // Both resets fall just after time zero, so that the asynchronous reset
    // sees an edge even when a gate-level run starts the pins at 0.
    core_rst_n = 1;
    apb_rst_n = 1;
    #0.05;
    core_rst_n = 0;
    apb_rst_n = 0;
    #(100.32);
    core_rst_n = 1;
    apb_rst_n = 1;
    cycles(20);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "forward": run_forward();
      "functions": run_functions();
      "tiles": run_tiles();
      "schedule": run_schedule();
      "bursts": run_bursts();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "test_mode": run_test_mode();
`ifdef PORT_RESET_SKEW
      "port_reset_skew": run_port_reset_skew();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
