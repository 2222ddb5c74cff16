// Transaction-level reference model of hiz_unit, used as the testbench scoreboard
package hiz_model_pkg;

`ifdef HIZ_LANES
  localparam int LANES = `HIZ_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam int TESTED_COST = 32 / LANES;
  localparam int STORE_BEATS = 545;
  localparam int RELOAD_BEATS = 544;
  localparam int SUMMARY_BEATS = 32;

  // compare functions
  localparam bit [2:0] FUNC_NEVER = 3'd0;
  localparam bit [2:0] FUNC_LESS = 3'd1;
  localparam bit [2:0] FUNC_EQUAL = 3'd2;
  localparam bit [2:0] FUNC_LEQUAL = 3'd3;
  localparam bit [2:0] FUNC_GREATER = 3'd4;
  localparam bit [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0] FUNC_GEQUAL = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS = 3'd7;

  // register map
  localparam bit [7:0] ADDR_FUNC = 8'h00;
  localparam bit [7:0] ADDR_CLEAR_DEPTH = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_COUNTER_CLEAR = 8'h0C;
  localparam bit [7:0] ADDR_QUADS = 8'h10;
  localparam bit [7:0] ADDR_CULLED = 8'h14;
  localparam bit [7:0] ADDR_PASSED = 8'h18;
  localparam bit [7:0] ADDR_STORED = 8'h1C;
  localparam bit [7:0] ADDR_RELOADED = 8'h20;
  localparam bit [7:0] ADDR_ERRORS = 8'h24;

  localparam bit [31:0] DEPTH_ONE = 32'h3F80_0000;
  localparam bit [19:0] CODE_ONE = 20'hFE000;

  // counter indices
  localparam int CNT_QUADS = 0;
  localparam int CNT_CULLED = 1;
  localparam int CNT_PASSED = 2;
  localparam int CNT_STORED = 3;
  localparam int CNT_RELOADED = 4;
  localparam int CNT_ERRORS = 5;
  localparam int COUNTERS = 6;

  typedef struct packed {
    logic [15:0] mask;
    logic culled;
    logic [3:0] x;
    logic [3:0] y;
  } result_t;

  typedef struct {
    result_t result;
    bit tested;
    bit in_tile;
    bit [2:0] func;
  } expected_result_t;

  // beat kinds on tile_out
  localparam int BEAT_STORE = 0;
  localparam int BEAT_REQUEST = 1;

  typedef struct {
    bit [255:0] data;
    bit last;
    int kind;
    int index;
    int serial;
    bit [15:0] tile;
  } expected_beat_t;

  // depth normalization and 20-bit codes
  function automatic bit [31:0] normalize(bit [31:0] word);
    if (word[30:23] == 8'hFF && word[22:0] != 0)
      return DEPTH_ONE;
    if (word[31])
      return 32'h0;
    if (word > DEPTH_ONE)
      return DEPTH_ONE;
    return word;
  endfunction

  function automatic bit [19:0] code_floor(bit [31:0] depth);
    return depth[29:10];
  endfunction

  function automatic bit [19:0] code_ceil(bit [31:0] depth);
    return depth[29:10] + 20'(depth[9:0] != 0);
  endfunction

  function automatic bit depth_pass(bit [2:0] func, bit [31:0] q, bit [31:0] d);
    bit [29:0] a;
    bit [29:0] b;
    a = q[29:0];
    b = d[29:0];
    case (func)
      FUNC_NEVER: return 0;
      FUNC_LESS: return a < b;
      FUNC_EQUAL: return a == b;
      FUNC_LEQUAL: return a <= b;
      FUNC_GREATER: return a > b;
      FUNC_NOTEQUAL: return a != b;
      FUNC_GEQUAL: return a >= b;
      default: return 1;
    endcase
  endfunction

  function automatic bit [19:0] max20(bit [19:0] a, bit [19:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit [19:0] min20(bit [19:0] a, bit [19:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic int block_of(bit [3:0] x, bit [3:0] y);
    return 8 * (y / 2) + (x / 2);
  endfunction

  function automatic int quad_in_block(bit [3:0] x, bit [3:0] y);
    return 2 * (y % 2) + (x % 2);
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += value[i];
    return count;
  endfunction

  // One tile's contents as the 544 beats of a store packet without its header
  class tile_image;
    bit [15:0] tile;
    bit [255:0] beats[RELOAD_BEATS];
  endclass

  class hiz_model;

    // registers in the core domain
    bit [2:0] func;
    bit [31:0] clear_depth;
    int unsigned counter[COUNTERS];

    // open tile
    bit tile_open;
    bit [15:0] tile_number;
    int tile_serial;
    int tile_reload_serial;
    bit [19:0] zmin[64];
    bit [19:0] zmax[64];
    bit [19:0] pmax[64];
    bit [63:0] mask[64];
    bit [31:0] depth[256][16];

    // expected outputs
    expected_result_t results[$];
    expected_beat_t beats[$];
    int packet_serial;

    // store packets not yet sent whole, oldest first
    tile_image pending_stores[$];
    int pending_store_serials[$];
    int pending_store_tiles_serial[$];
    int store_beats_sent;

    // reloads: images to send, requests not yet sent, beats taken of the oldest
    tile_image reload_images[$];
    int reload_serials[$];
    int reloads_requested;
    int reload_beats_taken;
    int reload_counter;

    // memory system behind the tile link
    tile_image memory[int];

    // Loop bounds held in variables keep Verilator from unrolling the nested loops.
    int blocks_in_tile = 64;
    int samples_in_block = 64;

    function new();
      reset();
    endfunction

    function void reset();
      func = FUNC_LESS;
      clear_depth = DEPTH_ONE;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      tile_open = 0;
      tile_number = 0;
      tile_reload_serial = -1;
      results.delete();
      beats.delete();
      pending_stores.delete();
      pending_store_serials.delete();
      pending_store_tiles_serial.delete();
      store_beats_sent = 0;
      reload_images.delete();
      reload_serials.delete();
      reloads_requested = 0;
      reload_beats_taken = 0;
    endfunction

    // summary and depth of a tile opened with clear
    function void clear_tile(bit [31:0] raw);
      bit [31:0] value;
      value = normalize(raw);
      for (int b = 0; b < 64; b++) begin
        zmin[b] = code_floor(value);
        zmax[b] = code_ceil(value);
        pmax[b] = code_ceil(value);
        mask[b] = 0;
      end
      for (int a = 0; a < 256; a++)
        for (int i = 0; i < 16; i++)
          depth[a][i] = value;
    endfunction

    function tile_image snapshot();
      tile_image image;
      bit [63:0] word;
      image = new();
      image.tile = tile_number;
      for (int k = 0; k < SUMMARY_BEATS; k++) begin
        for (int half = 0; half < 2; half++) begin
          int b;
          b = 2 * k + half;
          word = {4'h0, pmax[b], zmax[b], zmin[b]};
          image.beats[k][128 * half +: 64] = word;
          image.beats[k][128 * half + 64 +: 64] = mask[b];
        end
      end
      for (int a = 0; a < 256; a++)
        for (int i = 0; i < 16; i++)
          image.beats[SUMMARY_BEATS + 2 * a + i / 8][32 * (i % 8) +: 32] = depth[a][i];
      return image;
    endfunction

    function void load(tile_image image);
      for (int k = 0; k < SUMMARY_BEATS; k++) begin
        for (int half = 0; half < 2; half++) begin
          int b;
          b = 2 * k + half;
          zmin[b] = image.beats[k][128 * half +: 20];
          zmax[b] = image.beats[k][128 * half + 20 +: 20];
          pmax[b] = image.beats[k][128 * half + 40 +: 20];
          mask[b] = image.beats[k][128 * half + 64 +: 64];
        end
      end
      for (int a = 0; a < 256; a++)
        for (int i = 0; i < 16; i++)
          depth[a][i] = image.beats[SUMMARY_BEATS + 2 * a + i / 8][32 * (i % 8) +: 32];
    endfunction

    // A tile that was never stored comes back as random depths under a
    // conservative summary, so that it is a state the unit could have stored.
    function tile_image synthetic_image(bit [15:0] tile);
      tile_image image;
      bit [31:0] base;
      image = new();
      image.tile = tile;
      base = 32'h3E00_0000 + ($urandom % 32'h0180_0000);
      for (int b = 0; b < blocks_in_tile; b++) begin
        bit [63:0] block_mask;
        bit [19:0] lo;
        bit [19:0] hi_masked;
        bit [19:0] hi_clear;
        int style;
        style = $urandom % 4;
        block_mask = (style == 0) ? 64'h0 : {$urandom, $urandom};
        if (block_mask == '1)
          block_mask[0] = 0;
        lo = CODE_ONE;
        hi_masked = 0;
        hi_clear = 0;
        for (int j = 0; j < samples_in_block; j++) begin
          int a;
          int i;
          int choice;
          bit [31:0] value;
          a = 16 * (2 * (b / 8) + (j / 16) / 2) + 2 * (b % 8) + (j / 16) % 2;
          i = j % 16;
          choice = $urandom % 8;
          case (choice)
            0: value = 32'h0;
            1: value = DEPTH_ONE;
            2: value = normalize($urandom);
            default: value = normalize(base + ($urandom % 32'h0040_0000) - 32'h0020_0000);
          endcase
          depth[a][i] = value;
          lo = min20(lo, code_floor(value));
          if (block_mask[j])
            hi_masked = max20(hi_masked, code_ceil(value));
          else
            hi_clear = max20(hi_clear, code_ceil(value));
        end
        if (style == 3 && lo > 0)
          lo = lo - 20'($urandom % 16);
        zmin[b] = lo;
        zmax[b] = hi_clear;
        pmax[b] = (block_mask == 0) ? max20(hi_clear, hi_masked) : hi_masked;
        mask[b] = block_mask;
      end
      begin
        tile_image filled;
        filled = snapshot();
        image.beats = filled.beats;
      end
      return image;
    endfunction

    // image that a reload of this tile returns now
    function tile_image reload_source(bit [15:0] tile);
      for (int k = pending_stores.size() - 1; k >= 0; k--)
        if (pending_stores[k].tile == tile)
          return pending_stores[k];
      if (memory.exists(tile))
        return memory[tile];
      begin
        tile_image image;
        bit [2:0] saved_func;
        // synthetic_image builds in the live arrays, so save and restore them
        tile_image saved;
        saved = snapshot();
        saved_func = func;
        image = synthetic_image(tile);
        load(saved);
        func = saved_func;
        memory[tile] = image;
        return image;
      end
    endfunction

    function void push_store_packet();
      tile_image image;
      expected_beat_t beat;
      image = snapshot();
      packet_serial++;
      beat.kind = BEAT_STORE;
      beat.serial = packet_serial;
      beat.tile = tile_number;
      beat.data = '0;
      beat.data[15:0] = tile_number;
      beat.data[17:16] = 2'd1;
      beat.last = 0;
      beat.index = 0;
      beats.push_back(beat);
      for (int k = 0; k < RELOAD_BEATS; k++) begin
        beat.data = image.beats[k];
        beat.index = k + 1;
        beat.last = (k == RELOAD_BEATS - 1);
        beats.push_back(beat);
      end
      pending_stores.push_back(image);
      pending_store_serials.push_back(packet_serial);
      pending_store_tiles_serial.push_back(tile_serial);
    endfunction

    function void push_reload_request(tile_image image);
      expected_beat_t beat;
      tile_image copy;
      packet_serial++;
      beat.kind = BEAT_REQUEST;
      beat.serial = packet_serial;
      beat.tile = tile_number;
      beat.data = '0;
      beat.data[15:0] = tile_number;
      beat.data[17:16] = 2'd2;
      beat.last = 1;
      beat.index = 0;
      beats.push_back(beat);
      copy = new();
      copy.tile = image.tile;
      copy.beats = image.beats;
      reload_images.push_back(copy);
      reload_counter++;
      reload_serials.push_back(reload_counter);
      tile_reload_serial = reload_counter;
    endfunction

    // a quad or command accepted on quad_in, returns 1 for a tested quad
    function bit accept(bit [1:0] op, bit [3:0] x, bit [3:0] y, bit [15:0] coverage, bit [511:0] words);
      case (op)
        2'd0: return accept_quad(x, y, coverage, words);
        2'd1: begin
          if (tile_open) begin
            counter[CNT_ERRORS]++;
            return 0;
          end
          tile_open = 1;
          tile_number = words[15:0];
          tile_serial++;
          tile_reload_serial = -1;
          if (words[16]) begin
            tile_image image;
            image = reload_source(tile_number);
            load(image);
            push_reload_request(image);
          end else begin
            clear_tile(clear_depth);
          end
          return 0;
        end
        2'd2: begin
          if (!tile_open) begin
            counter[CNT_ERRORS]++;
            return 0;
          end
          tile_open = 0;
          if (words[16])
            push_store_packet();
          return 0;
        end
        default: begin
          counter[CNT_ERRORS]++;
          return 0;
        end
      endcase
    endfunction

    function bit accept_quad(bit [3:0] x, bit [3:0] y, bit [15:0] coverage, bit [511:0] words);
      expected_result_t entry;
      int b;
      int q;
      int a;
      bit [63:0] placed;
      bit [63:0] overlap;
      bit [19:0] qlo;
      bit [19:0] qhi;
      bit [19:0] zhi;
      bit [19:0] zlo;
      bit reject;
      bit [31:0] value;

      counter[CNT_QUADS]++;
      entry.result.x = x;
      entry.result.y = y;
      entry.result.mask = 0;
      entry.result.culled = 1;
      entry.tested = 0;
      entry.in_tile = tile_open;
      entry.func = func;
      if (!tile_open) begin
        counter[CNT_ERRORS]++;
        results.push_back(entry);
        return 0;
      end

      b = block_of(x, y);
      q = quad_in_block(x, y);
      a = 16 * y + x;
      placed = 64'(coverage) << (16 * q);
      qlo = CODE_ONE;
      qhi = 0;
      for (int i = 0; i < 16; i++) begin
        if (coverage[i]) begin
          value = normalize(words[32 * i +: 32]);
          qlo = min20(qlo, code_floor(value));
          qhi = max20(qhi, code_ceil(value));
        end
      end

      // hierarchical test
      overlap = mask[b] & placed;
      if (overlap == placed)
        zhi = pmax[b];
      else if (overlap == 0)
        zhi = zmax[b];
      else
        zhi = max20(zmax[b], pmax[b]);
      zlo = zmin[b];
      case (func)
        FUNC_NEVER: reject = 1;
        FUNC_LESS: reject = qlo >= zhi;
        FUNC_LEQUAL: reject = qlo > zhi;
        FUNC_GREATER: reject = qhi <= zlo;
        FUNC_GEQUAL: reject = qhi < zlo;
        FUNC_EQUAL: reject = (qhi < zlo) || (qlo > zhi);
        default: reject = 0;
      endcase
      if (coverage == 0)
        reject = 1;
      if (reject) begin
        results.push_back(entry);
        return 0;
      end

      // summary merge
      zmin[b] = min20(zmin[b], qlo);
      if (func == FUNC_LESS || func == FUNC_LEQUAL || func == FUNC_ALWAYS) begin
        bit [63:0] joined;
        bit [19:0] partial;
        joined = mask[b] | placed;
        partial = (mask[b] == 0) ? qhi : max20(pmax[b], qhi);
        if (joined == '1) begin
          zmax[b] = partial;
          pmax[b] = partial;
          mask[b] = 0;
        end else begin
          pmax[b] = partial;
          mask[b] = joined;
        end
      end else begin
        zmax[b] = max20(zmax[b], qhi);
        pmax[b] = max20(pmax[b], qhi);
      end

      // lanes
      for (int i = 0; i < 16; i++) begin
        if (coverage[i]) begin
          value = normalize(words[32 * i +: 32]);
          if (depth_pass(func, value, depth[a][i])) begin
            depth[a][i] = value;
            entry.result.mask[i] = 1;
          end
        end
      end
      entry.result.culled = 0;
      entry.tested = 1;
      results.push_back(entry);
      return 1;
    endfunction

    // result transferred on res_out
    function void result_sent(result_t result);
      if (result.culled)
        counter[CNT_CULLED]++;
      counter[CNT_PASSED] += popcount16(result.mask);
    endfunction

    // beat transferred on tile_out; the caller has compared it with beats[0]
    function void beat_sent();
      expected_beat_t beat;
      beat = beats.pop_front();
      if (beat.kind == BEAT_STORE) begin
        store_beats_sent = beat.last ? 0 : store_beats_sent + 1;
        if (beat.last) begin
          tile_image image;
          image = pending_stores.pop_front();
          void'(pending_store_serials.pop_front());
          void'(pending_store_tiles_serial.pop_front());
          memory[image.tile] = image;
          counter[CNT_STORED]++;
        end
      end else begin
        reloads_requested++;
      end
    endfunction

    // beat taken on tile_in, returns 0 when no reload was requested
    function bit reload_beat(bit last);
      if (reloads_requested == 0)
        return 0;
      reload_beats_taken++;
      if (last != (reload_beats_taken == RELOAD_BEATS))
        counter[CNT_ERRORS]++;
      if (reload_beats_taken == RELOAD_BEATS) begin
        counter[CNT_RELOADED]++;
        void'(reload_images.pop_front());
        void'(reload_serials.pop_front());
        reloads_requested--;
        reload_beats_taken = 0;
      end
      return 1;
    endfunction

    // summary beats of the open tile's reload still to come
    function bit open_tile_waits_for_summaries();
      if (!tile_open || tile_reload_serial < 0)
        return 0;
      foreach (reload_serials[k]) begin
        if (reload_serials[k] == tile_reload_serial)
          return k > 0 || reload_beats_taken < SUMMARY_BEATS;
      end
      return 0;
    endfunction

    // oldest tile serial that still has a store packet to send, or a large value
    function int oldest_pending_store_tile();
      if (pending_store_tiles_serial.size() == 0)
        return 32'h7FFF_FFFF;
      return pending_store_tiles_serial[0];
    endfunction

    // register reads and writes; counters are compared by the caller
    function bit [31:0] read_register(bit [7:0] address, output bit error);
      error = 0;
      case ({address[7:2], 2'b00})
        ADDR_FUNC: return {29'h0, func};
        ADDR_CLEAR_DEPTH: return clear_depth;
        ADDR_COUNTER_CLEAR: return 0;
        ADDR_QUADS: return counter[CNT_QUADS];
        ADDR_CULLED: return counter[CNT_CULLED];
        ADDR_PASSED: return counter[CNT_PASSED];
        ADDR_STORED: return counter[CNT_STORED];
        ADDR_RELOADED: return counter[CNT_RELOADED];
        ADDR_ERRORS: return counter[CNT_ERRORS];
        ADDR_STATUS: return 0;
        default: begin
          error = 1;
          return 0;
        end
      endcase
    endfunction

    function bit write_register(bit [7:0] address, bit [31:0] data);
      case ({address[7:2], 2'b00})
        ADDR_FUNC: func = data[2:0];
        ADDR_CLEAR_DEPTH: clear_depth = data;
        ADDR_COUNTER_CLEAR:
          for (int i = 0; i < COUNTERS; i++)
            counter[i] = 0;
        default: return 1;
      endcase
      return 0;
    endfunction

  endclass

  // quad builders
  function automatic bit [511:0] flat_depth(bit [31:0] value);
    bit [511:0] words;
    for (int i = 0; i < 16; i++)
      words[32 * i +: 32] = value;
    return words;
  endfunction

  // Directed cases worked by hand. Returns the number of mismatches.
  function automatic int self_test();
    hiz_model model;
    int failures;
    bit tested;
    expected_result_t entry;
    bit [511:0] words;
    failures = 0;

    // normalization
    if (normalize(32'h8000_0000) != 0) failures++;                 // -0.0
    if (normalize(32'hBF80_0000) != 0) failures++;                 // -1.0
    if (normalize(32'hFF80_0000) != 0) failures++;                 // -Inf
    if (normalize(32'h7F80_0000) != DEPTH_ONE) failures++;         // +Inf
    if (normalize(32'h7FC0_0000) != DEPTH_ONE) failures++;         // quiet NaN
    if (normalize(32'hFFC0_0001) != DEPTH_ONE) failures++;         // negative NaN
    if (normalize(32'h7F80_0001) != DEPTH_ONE) failures++;         // signalling NaN
    if (normalize(32'h3F80_0001) != DEPTH_ONE) failures++;         // just above 1.0
    if (normalize(32'h4000_0000) != DEPTH_ONE) failures++;         // 2.0
    if (normalize(32'h0000_0001) != 32'h1) failures++;             // smallest denormal kept
    if (normalize(32'h3F7F_FFFF) != 32'h3F7F_FFFF) failures++;

    // codes at both ends of the range
    if (code_floor(0) != 0 || code_ceil(0) != 0) failures++;
    if (code_floor(DEPTH_ONE) != 20'hFE000 || code_ceil(DEPTH_ONE) != 20'hFE000) failures++;
    if (code_floor(32'h3F7F_FFFF) != 20'hFDFFF || code_ceil(32'h3F7F_FFFF) != 20'hFE000) failures++;
    if (code_floor(32'h0000_0001) != 0 || code_ceil(32'h0000_0001) != 1) failures++;
    if (code_floor(32'h0000_0400) != 1 || code_ceil(32'h0000_0400) != 1) failures++;
    // 0.5 is 0x3F000000, whose bits [29:10] give 0xFC000
    if (code_floor(32'h3F00_0000) != 20'hFC000 || code_ceil(32'h3F00_0000) != 20'hFC000) failures++;

    // merge example: block 0 at clear depth 1.0 takes four LESS quads at 0.5
    model = new();
    tested = model.accept(2'd1, 0, 0, 0, 512'h7);
    words = flat_depth(32'h3F00_0000);
    for (int q = 0; q < 4; q++) begin
      tested = model.accept(2'd0, 4'(q % 2), 4'(q / 2), 16'hFFFF, words);
      if (!tested) failures++;
    end
    // after the fourth quad the mask is full, so zmax = pmax = 0xFC000 and the mask clears
    if (model.zmin[0] != 20'hFC000 || model.zmax[0] != 20'hFC000 || model.pmax[0] != 20'hFC000) failures++;
    if (model.mask[0] != 0) failures++;
    // LESS at 0.75 (floor 0xFD000) is not below zmax, so it is culled
    if (model.accept(2'd0, 0, 0, 16'hFFFF, flat_depth(32'h3F40_0000))) failures++;
    // LESS at 0.25 (0x3E800000, code 0xFA000) is tested and every sample passes
    if (!model.accept(2'd0, 1, 1, 16'hFFFF, flat_depth(32'h3E80_0000))) failures++;
    while (model.results.size() > 1)
      void'(model.results.pop_front());
    entry = model.results.pop_front();
    if (entry.result.mask != 16'hFFFF || entry.result.culled) failures++;
    if (model.zmin[0] != 20'hFA000 || model.pmax[0] != 20'hFA000 || model.mask[0] != 64'hFFFF_0000_0000_0000) failures++;

    // partial layer: block 1, pixel 0 only at 0.5
    if (!model.accept(2'd0, 2, 0, 16'h000F, words)) failures++;
    if (model.mask[1] != 64'hF || model.pmax[1] != 20'hFC000 || model.zmax[1] != 20'hFE000) failures++;
    // 0.6 (0x3F19999A, floor 0xFC666) over the masked samples only: zhi = pmax, culled
    if (model.accept(2'd0, 2, 0, 16'h000F, flat_depth(32'h3F19_999A))) failures++;
    // over pixels 0 and 1 the bound is max(zmax, pmax): tested, pixel 1 passes
    if (!model.accept(2'd0, 2, 0, 16'h00FF, flat_depth(32'h3F19_999A))) failures++;
    entry = model.results[model.results.size() - 1];
    if (entry.result.mask != 16'h00F0) failures++;
    if (model.pmax[1] != 20'hFC667 || model.mask[1] != 64'hFF || model.zmin[1] != 20'hFC000) failures++;

    // GREATER widens: block 2 at 0.25 keeps its empty mask
    model.func = FUNC_GREATER;
    if (model.accept(2'd0, 4, 0, 16'hFFFF, flat_depth(32'h3E80_0000))) failures++;  // 0.25 > 1.0 never
    model.func = FUNC_ALWAYS;
    if (!model.accept(2'd0, 4, 0, 16'h0001, flat_depth(32'h3E80_0000))) failures++;
    if (model.zmin[2] != 20'hFA000 || model.pmax[2] != 20'hFA000 || model.mask[2] != 64'h1) failures++;
    model.func = FUNC_GREATER;
    if (!model.accept(2'd0, 4, 0, 16'h0003, flat_depth(32'h3F00_0000))) failures++;
    // sample 0 passes (0.5 > 0.25), sample 1 still holds 1.0 and fails
    entry = model.results[model.results.size() - 1];
    if (entry.result.mask != 16'h0001) failures++;
    if (model.zmax[2] != 20'hFE000 || model.pmax[2] != 20'hFC000 || model.mask[2] != 64'h1) failures++;

    // clear summary of CLEAR_DEPTH 0.3 (0x3E99999A: floor 0xFA666, ceil 0xFA667)
    model.func = FUNC_LESS;
    void'(model.accept(2'd2, 0, 0, 0, 512'h0));
    void'(model.write_register(ADDR_CLEAR_DEPTH, 32'h3E99_999A));
    void'(model.accept(2'd1, 0, 0, 0, 512'h5));
    if (model.zmin[9] != 20'hFA666 || model.zmax[9] != 20'hFA667 || model.pmax[9] != 20'hFA667) failures++;
    // a NaN clear depth normalizes to 1.0
    void'(model.accept(2'd2, 0, 0, 0, 512'h0));
    void'(model.write_register(ADDR_CLEAR_DEPTH, 32'hFFC0_0000));
    void'(model.accept(2'd1, 0, 0, 0, 512'h6));
    if (model.zmin[9] != CODE_ONE || model.depth[200][3] != DEPTH_ONE) failures++;
    return failures;
  endfunction

endpackage
