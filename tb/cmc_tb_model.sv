// ============================================================================
// cmc_tb_model.sv : L2, DRAM and reference models of cmc_tb
// ============================================================================

`timescale 1ns/1ps

package cmc_tb_model;

  import cmc_tb_pkg::*;

  // The models are one class, sampled and driven once a cycle by cmc_tb.
  // Class methods compile to real functions in Verilator, where module
  // functions would be copied into every caller.
  class bench_model;

    localparam int SLOTS      = 4096;
    localparam int ERROR_STOP = 12;

    // ========================================================================
    // Ports, as sampled from the design and as driven to it
    // ========================================================================

    logic         l2_req_credit;
    logic         l2_wdata_credit;
    logic         l2_rdata_valid;
    logic [255:0] l2_rdata;
    logic         dram_cmd_valid;
    logic [47:0]  dram_cmd;
    logic         dram_wdata_valid;
    logic [255:0] dram_wdata;
    logic         dram_rdata_ready;
    logic [287:0] xbar_out;

    bit           rst_n;
    bit           l2_req_valid;
    bit   [79:0]  l2_req;
    bit           l2_wdata_valid;
    bit   [255:0] l2_wdata;
    bit           l2_rdata_credit;
    bit           dram_cmd_ready;
    bit           dram_wdata_ready;
    bit           dram_rdata_valid;
    bit   [255:0] dram_rdata;
    bit   [287:0] xbar_in;

    // ========================================================================
    // Run state
    // ========================================================================

    string test_name;
    int    seed;
    bit    trace;
    int    cycle;
    int    max_cycles;
    int    errors;
    int    first_error_cycle;
    bit    finished;
    bit [63:0] rng_state;

    // configuration model
    bit [255:0] cfg_clear;
    bit [7:0]   cfg_enable;
    bit [7:0]   cfg_locked;
    bit [31:0]  cfg_meta_base;

    // Reference, updated when a request is queued, in request order.
    // ref_sector holds the expected DRAM data sectors and ref_state the state
    // of each tile under each metadata base. A sector is marked unknown where
    // a merge slot may or may not have taken a later partial write, which
    // changes only sectors beyond those of the final format.
    sector_t  ref_sector  [bit [42:0]];
    bit       ref_unknown [bit [42:0]];
    bit [3:0] ref_state   [bit [71:0]];
    bit       ref_slot    [bit [39:0]];
    int       ref_slot_sectors [bit [39:0]];

    // L2 model
    request_t  request_queue [$];
    beat_t     beat_queue [$];
    expect_t   expect_queue [$];
    int        sent_cycle [int];
    int        uncredited [$];
    int        credits_returned;
    bit [79:0] request_word [int];
    int        next_id;
    int        request_credits;
    int        write_credits;
    int        read_credits_out;
    int        read_credit_limit;
    int        read_hold_until;
    bit        request_credit_seen;
    int        last_request_cycle;
    int        requests_sent;
    int        first_request_cycle;
    int        first_credit_cycle;
    int        fewest_write_credits;
    int        request_gap;
    int        beat_lag;
    int        random_holds;
    int        rdata_cycles [$];
    int        wdata_cycles [$];
    int        request_credit_cycles [$];
    int        write_credit_cycles [$];

    // DRAM model
    sector_t   dram_mem [bit [42:0]];
    bit [1:0]  command_op       [SLOTS];
    bit [2:0]  command_length   [SLOTS];
    bit [42:0] command_address  [SLOTS];
    int        command_accepted [SLOTS];
    int        command_valid    [SLOTS];
    int        command_after    [SLOTS];
    int        command_due      [SLOTS];
    int        command_need     [SLOTS];
    int        command_have     [SLOTS];
    int        command_returned [SLOTS];
    bit        command_done     [SLOTS];
    bit        command_meta     [SLOTS];
    sector_t   command_data     [SLOTS][8];
    int        command_count;
    int        open_commands [$];
    int        write_waiting [$];
    sector_t   early_beats [$];
    int        return_queue [$];
    int        return_beat;
    int        block_last [bit [39:0]];
    int        command_log [$];
    int        reads_open;
    int        tile_reads_open;
    int        most_tile_reads;
    int        round_trip;
    int        write_delay;
    int        ready_percent [3];
    int        stall_longest [3];
    int        stall_left [3];

    // A controller may raise ready only against a valid it already sees.
    // With ready_on_valid set, the command and write data channels do so,
    // and a design whose valid waits for ready hangs.
    bit        ready_on_valid;

    bit        cmd_waiting;
    bit [47:0] cmd_waiting_word;
    int        cmd_valid_since;
    bit        wdata_waiting;
    sector_t   wdata_waiting_beat;
    bit        rdata_presenting;
    int        rdata_held_cycles;

    // reset, crossbar and activity
    int        reset_request;
    bit        reset_wipe;
    int        reset_left;
    bit        in_reset;
    int        reset_fall;
    int        reset_rise;
    bit        late_credit_reported;
    bit [287:0] xbar_history [4];
    int        idle_cycles;
    int        last_progress;

    // DRAM commands that a directed sequence expects
    bit [47:0] wanted_commands [$];
    sector_t   wanted_beats [$];

    function new(string name, int number);
      test_name = name;
      seed = number;
      trace = 0;
      cycle = 0;
      max_cycles = 100000;
      errors = 0;
      first_error_cycle = 0;
      finished = 0;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(number) * 64'hD1B5_4A32_D192_ED03);
      if (rng_state == 0) rng_state = 1;
      next_id = 0;
      requests_sent = 0;
      read_credit_limit = READ_CREDITS;
      read_hold_until = 0;
      random_holds = 0;
      fewest_write_credits = WRITE_CREDITS;
      request_gap = 0;
      beat_lag = -1;
      command_count = 0;
      most_tile_reads = 0;
      rdata_held_cycles = 0;
      reset_request = 16;
      reset_wipe = 1;
      reset_left = 0;
      in_reset = 0;
      reset_fall = 1 << 30;
      reset_rise = 1 << 30;
      idle_cycles = 0;
      last_progress = 0;
      late_credit_reported = 0;
      cmd_valid_since = 0;
      ready_on_valid = 0;
      cmd_waiting_word = '0;
      wdata_waiting_beat = '0;
      for (int c = 0; c < 3; c++) stall_left[c] = 0;
      for (int i = 0; i < 4; i++) xbar_history[i] = '0;
      dram_settings(32, 32, 100, 100, 100, 1);
      l2_discard();
      dram_discard(1);
      cfg_reset();
      ref_clear();
      drive_idle();
      rst_n = 0;
      xbar_in = '0;
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      errors++;
      if (errors == 1) first_error_cycle = cycle;
      if (errors <= ERROR_STOP) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void require(bit condition, string message);
      if (!condition) fail($sformatf("scenario: %s", message));
    endfunction

    function void finish_run();
      if (finished) return;
      finished = 1;
      $display("run %s seed %0d: %0d cycles, %0d requests, %0d read beats, %0d write beats, %0d DRAM commands, %0d errors",
               test_name, seed, cycle, requests_sent, rdata_cycles.size(), wdata_cycles.size(), command_count, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        // $error also gives the simulator a failing exit status
        $display("BENCH FAIL: %0d errors, the first at cycle %0d", errors, first_error_cycle);
        $error("bench failed");
      end
      $finish;
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    // The bench draws from its own generator, so that a seed gives the same
    // traffic in every simulator.
    function bit [63:0] rand64();
      rng_state ^= rng_state >> 12;
      rng_state ^= rng_state << 25;
      rng_state ^= rng_state >> 27;
      return rng_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int rand_below(int limit);
      if (limit <= 1) return 0;
      return int'(rand64() % 64'(limit));
    endfunction

    function int rand_range(int low, int high);
      return low + rand_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    function sector_t rand_sector();
      return {rand64(), rand64(), rand64(), rand64()};
    endfunction

    // ========================================================================
    // Tile generators
    // ========================================================================

    function bit [31:0] pixel_within(bit [31:0] base, bit [31:0] limit);
      bit [31:0] value;
      for (int ch = 0; ch < 4; ch++)
        value[8*ch +: 8] = base[8*ch +: 8] + 8'(rand_below(int'(limit[8*ch +: 8]) + 1));
      return value;
    endfunction

    // A D4 tile gets one channel beyond the D2 range, and a raw tile one
    // channel beyond the D4 range, so that the kind is the format.
    function tile_t make_tile(int kind, bit [31:0] constant_value);
      tile_t tile;
      bit [31:0] limit = kind_limit(kind);
      bit [31:0] base;
      if (kind == KIND_CONSTANT) return constant_tile(constant_value);
      if (kind == KIND_RAW) begin
        for (int r = 0; r < 8; r++) tile[256*r +: 256] = rand_sector();
        tile[7:0] = 8'h00;
        tile[39:32] = 8'hFF;
        return tile;
      end
      for (int ch = 0; ch < 4; ch++) base[8*ch +: 8] = 8'(rand_below(256 - int'(limit[8*ch +: 8])));
      for (int p = 0; p < 64; p++) tile[32*p +: 32] = pixel_within(base, limit);
      if (kind == KIND_D4) begin
        int ch = rand_below(4);
        int p0 = rand_below(32);
        tile[32*p0 + 8*ch +: 8] = base[8*ch +: 8];
        tile[32*(p0 + 32) + 8*ch +: 8] = base[8*ch +: 8] + 8'(ch == 3 ? rand_range(2, 3) : rand_range(4, 15));
      end
      return tile;
    endfunction

    // New pixels near an existing tile, so that writing some of their bytes
    // keeps the merged tile in the given kind where the tile allows it.
    function tile_t near_tile(tile_t tile, int kind, bit [31:0] constant_value);
      tile_t result;
      bit [31:0] low, high, limit, base;
      if (kind == KIND_RAW) return make_tile(KIND_RAW, 0);
      if (kind == KIND_CONSTANT) return constant_tile(constant_value);
      channel_bounds(tile, low, high);
      limit = kind_limit(kind);
      for (int ch = 0; ch < 4; ch++)
        base[8*ch +: 8] = (int'(low[8*ch +: 8]) + int'(limit[8*ch +: 8]) > 255) ? 8'(255 - limit[8*ch +: 8]) : low[8*ch +: 8];
      for (int p = 0; p < 64; p++) result[32*p +: 32] = pixel_within(base, limit);
      return result;
    endfunction

    // ========================================================================
    // Self-test of encoder and expander
    // ========================================================================

    // Hand-packed fields anchor the bit layout, and random tiles of each
    // kind must come back unchanged. Returns the number of failures.
    function int self_test(int rounds);
      int failures = 0;
      tile_t tile, stored;
      bit [255:0] clear_value = '0;
      bit [3:0] state;

      // D2 field of row 5, column 2: sector 1, j = 10
      tile = '0;
      tile[256*5 + 32*2 +: 32] = 32'h01_03_02_01;
      state = encode_state(tile, clear_value, 8'h00);
      stored = pack_tile(tile, state);
      if (state != STATE_D2 || stored[511:256] != (256'(7'b1_11_10_01) << 102) || stored[255:0] != '0) failures++;

      // D4 field of row 3, column 7: sector 1, j = 15
      tile = {64{32'h10_20_30_40}};
      tile[256*3 + 32*7 +: 32] = 32'h13_2F_3A_45;
      state = encode_state(tile, clear_value, 8'h00);
      stored = pack_tile(tile, state);
      if (state != STATE_D4 || stored[256 + 242 +: 14] != 14'b11_1111_1010_0101 || stored[256 +: 32] != 32'h10_20_30_40
          || stored[255:32] != '0 || stored[767:512] != {224'd0, 32'h10_20_30_40})
        failures++;

      // range limits of each format
      tile = {64{32'h40_40_40_40}};
      tile[31:0] = 32'h41_43_43_43;
      if (encode_state(tile, clear_value, 8'h00) != STATE_D2) failures++;
      tile[31:0] = 32'h42_40_40_40;
      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
      tile[31:0] = 32'h40_40_40_44;
      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
      tile[31:0] = 32'h40_40_4F_40;
      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
      tile[31:0] = 32'h40_40_50_40;
      if (encode_state(tile, clear_value, 8'h00) != STATE_RAW) failures++;
      tile[31:0] = 32'h44_40_40_40;
      if (encode_state(tile, clear_value, 8'h00) != STATE_RAW) failures++;

      // constant: the lowest enabled clear value of the pixel
      clear_value[32*2 +: 32] = 32'h12_34_56_78;
      clear_value[32*5 +: 32] = 32'h12_34_56_78;
      tile = constant_tile(32'h12_34_56_78);
      if (encode_state(tile, clear_value, 8'h24) != 4'd3) failures++;
      if (encode_state(tile, clear_value, 8'h20) != 4'd6) failures++;
      if (encode_state(tile, clear_value, 8'h00) != STATE_D2) failures++;

      // random tiles of each kind
      for (int i = 0; i < rounds; i++)
        for (int kind = 0; kind < 4; kind++) begin
          bit [3:0] expected;
          clear_value[32*4 +: 32] = 32'(rand64());
          tile = make_tile(kind, clear_value[32*4 +: 32]);
          state = encode_state(tile, clear_value, 8'h10);
          case (kind)
            KIND_RAW:      expected = STATE_RAW;
            KIND_CONSTANT: expected = 4'd5;
            KIND_D2:       expected = STATE_D2;
            default:       expected = STATE_D4;
          endcase
          if (state != expected) failures++;
          if (expand_tile(state, pack_tile(tile, state), clear_value) != tile) failures++;
          tile = near_tile(tile, KIND_D2, 0);
          state = encode_state(tile, clear_value, 8'h00);
          if (state != STATE_D2) failures++;
          if (expand_tile(state, pack_tile(tile, state), clear_value) != tile) failures++;
        end
      return failures;
    endfunction

    // ========================================================================
    // Configuration model
    // ========================================================================

    function void cfg_reset();
      cfg_clear     = '0;
      cfg_enable    = '0;
      cfg_locked    = '0;
      cfg_meta_base = '0;
    endfunction

    function void cfg_write(bit [3:0] index, bit [31:0] value);
      if (index < 8) begin
        if (!cfg_locked[index]) cfg_clear[32*index +: 32] = value;
      end else if (index == 8) begin
        cfg_enable = value[7:0];
        cfg_locked |= value[7:0];
      end else if (index == 9) begin
        cfg_meta_base = value;
      end
    endfunction

    // ========================================================================
    // Addresses
    // ========================================================================

    function bit [39:0] tile_at(int tag, int set, int bank, int index);
      bit [27:0] tag_bits = {12'(mix64(64'(tag))), 16'(tag)};
      tag_bits[DATA_TAG_BIT] = 1'b1;
      return {tag_bits, 7'(set), 1'(bank), 4'(index)};
    endfunction

    function bit [42:0] meta_sector(bit [31:0] base, bit [35:0] line);
      return ({11'd0, base} << 11) + {7'd0, line};
    endfunction

    // metadata region holding a sector, as its base register value
    function bit in_window(bit [42:0] address, output bit [31:0] base);
      base = '0;
      if (address < WINDOW_SIZE) return 1;
      if (address >= meta_sector(META_OTHER, 0) && address < meta_sector(META_OTHER, 0) + WINDOW_SIZE) begin
        base = META_OTHER;
        return 1;
      end
      return 0;
    endfunction

    function sector_t dram_default(bit [42:0] address);
      bit [31:0] base;
      if (in_window(address, base)) return '0;
      return hash_sector(address);
    endfunction

    // ========================================================================
    // Reference
    // ========================================================================

    function void ref_clear();
      ref_sector.delete();
      ref_unknown.delete();
      ref_state.delete();
      ref_slot.delete();
      ref_slot_sectors.delete();
    endfunction

    // Associative arrays are read only behind exists() and in statements,
    // never in a ?: whose arms are both evaluated, because a read of a
    // missing element inserts it in the Verilator build.
    function bit [3:0] state_of(bit [39:0] tile);
      bit [71:0] key = {cfg_meta_base, tile};
      if (ref_state.exists(key)) return ref_state[key];
      return 4'd0;
    endfunction

    function sector_t ref_sector_of(bit [42:0] address);
      if (ref_sector.exists(address)) return ref_sector[address];
      return dram_default(address);
    endfunction

    function bit is_constant(bit [3:0] state);
      return state >= 1 && state <= 8;
    endfunction

    function bit is_compressed(bit [3:0] state);
      return state >= 1 && state <= 10;
    endfunction

    // tile as a READ returns it, with the rows that cannot be predicted
    function tile_t ref_logical(bit [39:0] tile, output bit [7:0] unknown_rows);
      tile_t stored;
      bit [7:0] unknown_sectors = '0;
      bit [3:0] state = state_of(tile);
      for (int r = 0; r < 8; r++) begin
        bit [42:0] address = {tile, 3'(r)};
        stored[256*r +: 256] = ref_sector_of(address);
        unknown_sectors[r] = ref_unknown.exists(address);
      end
      case (state)
        STATE_D2: unknown_rows = {{4{unknown_sectors[1]}}, {4{unknown_sectors[0]}}};
        STATE_D4: unknown_rows = {{2{unknown_sectors[3]}}, {2{unknown_sectors[2]}}, {2{unknown_sectors[1]}}, {2{unknown_sectors[0]}}};
        default:  unknown_rows = is_constant(state) ? 8'h00 : unknown_sectors;
      endcase
      return expand_tile(state, stored, cfg_clear);
    endfunction

    function tile_t logical(bit [39:0] tile);
      bit [7:0] unknown_rows;
      return ref_logical(tile, unknown_rows);
    endfunction

    function tile_t merge_rows(tile_t old, bit [7:0] rows, bit [31:0] bytes, tile_t data);
      tile_t merged = old;
      sector_t select = byte_mask_bits(bytes);
      for (int r = 0; r < 8; r++)
        if (rows[r]) merged[256*r +: 256] = (old[256*r +: 256] & ~select) | (data[256*r +: 256] & select);
      return merged;
    endfunction

    // A partial write that may join an open slot of a tile now stored raw is
    // encoded afresh if it joins and written raw if not.
    function bit ref_ambiguous(bit [39:0] tile, bit [7:0] rows, bit [31:0] bytes, tile_t data);
      if (!ref_slot.exists(tile) || is_compressed(state_of(tile))) return 0;
      return encode_state(merge_rows(logical(tile), rows, bytes, data), cfg_clear, cfg_enable) != STATE_RAW;
    endfunction

    function void ref_store(bit [39:0] tile, tile_t content, bit [3:0] state);
      tile_t image = pack_tile(content, state);
      for (int r = 0; r < stored_sectors(state); r++) begin
        ref_sector[{tile, 3'(r)}] = image[256*r +: 256];
        ref_unknown.delete({tile, 3'(r)});
      end
      ref_state[{cfg_meta_base, tile}] = state;
    endfunction

    function void ref_full_write(bit [39:0] tile, tile_t data);
      ref_store(tile, data, encode_state(data, cfg_clear, cfg_enable));
      ref_slot.delete(tile);
    endfunction

    function void ref_partial_write(bit [39:0] tile, bit [7:0] rows, bit [31:0] bytes, tile_t data);
      bit [7:0] unknown_rows;
      bit [3:0] state = state_of(tile);
      tile_t merged = merge_rows(ref_logical(tile, unknown_rows), rows, bytes, data);
      if (is_compressed(state)) begin
        bit [3:0] new_state = encode_state(merged, cfg_clear, cfg_enable);
        if (unknown_rows != 0) fail("bench: merge into a tile with unknown rows");
        if (ref_slot.exists(tile))
          for (int r = stored_sectors(new_state); r < ref_slot_sectors[tile]; r++) ref_unknown[{tile, 3'(r)}] = 1;
        ref_store(tile, merged, new_state);
        ref_slot[tile] = 1;
        ref_slot_sectors[tile] = stored_sectors(new_state);
      end else begin
        if (ref_ambiguous(tile, rows, bytes, data)) fail("bench: partial write whose result depends on merge timing");
        for (int r = 0; r < 8; r++)
          if (rows[r]) begin
            bit [42:0] address = {tile, 3'(r)};
            ref_sector[address] = merged[256*r +: 256];
            if (bytes == '1) ref_unknown.delete(address);
          end
        if (ref_slot.exists(tile)) ref_slot_sectors[tile] = 8;
      end
    endfunction

    // expected metadata sector of a line
    function sector_t ref_meta(bit [31:0] base, bit [35:0] line);
      sector_t word = '0;
      for (int t = 0; t < 16; t++) begin
        bit [71:0] key = {base, line, 4'(t)};
        if (ref_state.exists(key)) word[4*t +: 4] = ref_state[key];
      end
      return word;
    endfunction

    function void require_state(bit [39:0] tile, bit [3:0] state, string label);
      require(state_of(tile) == state, $sformatf("%s: tile %h would be in state %0d, not %0d", label, tile, state_of(tile), state));
    endfunction

    // ========================================================================
    // L2 model: requests
    // ========================================================================

    function string describe(int id);
      bit [79:0] word;
      if (!request_word.exists(id)) return $sformatf("request %0d", id);
      word = request_word[id];
      case (word[79:75])
        OP_READ:       return $sformatf("request %0d READ tile %h rows %b", id, word[74:35], word[7:0]);
        OP_WRITE:      return $sformatf("request %0d WRITE tile %h row %0d bytes %h", id, word[74:35], word[34:32], word[31:0]);
        OP_WRITE_TILE: return $sformatf("request %0d WRITE_TILE tile %h rows %b", id, word[74:35], word[7:0]);
        OP_CONFIG:     return $sformatf("request %0d CONFIG %0d = %h", id, word[35:32], word[31:0]);
        OP_FLUSH:      return $sformatf("request %0d FLUSH", id);
        default:       return $sformatf("request %0d op %0d", id, word[79:75]);
      endcase
    endfunction

    function int push_request(bit [4:0] op, bit [42:0] address, bit [31:0] mask);
      request_t request;
      request.word = {op, address, mask};
      request.id = next_id++;
      request.gap = request_gap;
      request_queue.push_back(request);
      request_word[request.id] = request.word;
      idle_cycles = 0;
      return request.id;
    endfunction

    function void push_beat(sector_t data, int id);
      beat_t beat;
      beat.data = data;
      beat.id = id;
      beat.lag = beat_lag;
      beat_queue.push_back(beat);
    endfunction

    // READ and WRITE_TILE carry junk in the bits that they ignore
    function int push_read(bit [39:0] tile, bit [7:0] rows);
      bit [7:0] unknown_rows;
      tile_t content = ref_logical(tile, unknown_rows);
      int id = push_request(OP_READ, {tile, 3'(rand_below(8))}, {24'(rand64()), rows});
      for (int r = 0; r < 8; r++)
        if (rows[r]) begin
          expect_t beat;
          beat.data = content[256*r +: 256];
          beat.check = !unknown_rows[r];
          beat.id = id;
          beat.row = r;
          expect_queue.push_back(beat);
        end
      if (rows != 0) ref_slot.delete(tile);
      return id;
    endfunction

    // bytes outside the mask carry junk
    function int push_write(bit [39:0] tile, int row, bit [31:0] bytes, sector_t data);
      sector_t select = byte_mask_bits(bytes);
      sector_t beat = (data & select) | (rand_sector() & ~select);
      int id = push_request(OP_WRITE, {tile, 3'(row)}, bytes);
      push_beat(beat, id);
      if (bytes != 0) ref_partial_write(tile, 8'(1 << row), bytes, {8{data}});
      return id;
    endfunction

    function int push_write_tile(bit [39:0] tile, bit [7:0] rows, tile_t data);
      int id = push_request(OP_WRITE_TILE, {tile, 3'(rand_below(8))}, {24'(rand64()), rows});
      for (int r = 0; r < 8; r++)
        if (rows[r]) push_beat(data[256*r +: 256], id);
      if (rows == 8'hFF) ref_full_write(tile, data);
      else if (rows != 0) ref_partial_write(tile, rows, '1, data);
      return id;
    endfunction

    function int push_config(int index, bit [31:0] value);
      int id = push_request(OP_CONFIG, 43'(index), value);
      cfg_write(4'(index), value);
      ref_slot.delete();
      ref_slot_sectors.delete();
      return id;
    endfunction

    function int push_flush();
      int id = push_request(OP_FLUSH, '0, '0);
      ref_slot.delete();
      ref_slot_sectors.delete();
      return id;
    endfunction

    // an unassigned code, which must only return its credit
    function int push_other(bit [4:0] op);
      return push_request(op, 43'(rand64()), 32'(rand64()));
    endfunction

    // ========================================================================
    // L2 model: the ports
    // ========================================================================

    function void receive_read_beat();
      expect_t beat;
      rdata_cycles.push_back(cycle);
      if (read_credits_out == 0) fail("l2_rdata beat without a read-data credit");
      else read_credits_out--;
      if ($isunknown(l2_rdata)) fail("l2_rdata has X bits under valid");
      if (expect_queue.size() == 0) begin
        fail("l2_rdata beat with no READ outstanding");
        return;
      end
      beat = expect_queue.pop_front();
      if (beat.check && l2_rdata !== beat.data)
        fail($sformatf("read data mismatch, %s, row %0d\n  expected %h\n  got      %h",
                       describe(beat.id), beat.row, beat.data, l2_rdata));
    endfunction

    function void l2_step();
      if (l2_rdata_valid === 1'b1) receive_read_beat();
      else if (l2_rdata_valid !== 1'b0) fail("l2_rdata_valid is X");

      // request beat
      l2_req_valid = 0;
      l2_req = {rand64(), 16'(rand64())};
      if (request_queue.size() > 0 && request_credits > 0 && cycle - last_request_cycle > request_queue[0].gap) begin
        request_t request = request_queue.pop_front();
        l2_req_valid = 1;
        l2_req = request.word;
        request_credits--;
        last_request_cycle = cycle;
        sent_cycle[request.id] = cycle;
        uncredited.push_back(request.id);
        requests_sent++;
        if (first_request_cycle < 0) first_request_cycle = cycle;
        if (trace) $display("cycle %0d: send %s", cycle, describe(request.id));
      end

      // write-data beat
      l2_wdata_valid = 0;
      l2_wdata = rand_sector();
      if (beat_queue.size() > 0 && write_credits > 0) begin
        beat_t beat = beat_queue[0];
        bit due = beat.lag < 0;
        if (!due && sent_cycle.exists(beat.id)) due = cycle >= sent_cycle[beat.id] + beat.lag;
        if (due) begin
          void'(beat_queue.pop_front());
          l2_wdata_valid = 1;
          l2_wdata = beat.data;
          write_credits--;
          wdata_cycles.push_back(cycle);
          if (write_credits < fewest_write_credits) fewest_write_credits = write_credits;
        end
      end

      // read-data credit
      l2_rdata_credit = 0;
      if (random_holds > 0 && read_hold_until <= cycle && chance(1) && rand_below(random_holds) == 0)
        read_hold_until = cycle + rand_range(10, 100);
      if (request_credit_seen && cycle >= read_hold_until && read_credits_out < read_credit_limit) begin
        l2_rdata_credit = 1;
        read_credits_out++;
      end

      // credits returned in this cycle are used from the next
      if (l2_req_credit === 1'b1) begin
        request_credits++;
        credits_returned++;
        request_credit_cycles.push_back(cycle);
        if (credits_returned > REQUEST_CREDITS && uncredited.size() > 0) void'(uncredited.pop_front());
        if (trace) $display("cycle %0d: request credit %0d", cycle, credits_returned);
        if (!request_credit_seen) first_credit_cycle = cycle;
        request_credit_seen = 1;
        if (request_credits > REQUEST_CREDITS) fail($sformatf("request credits overrun: the L2 holds %0d", request_credits));
      end
      if (l2_wdata_credit === 1'b1) begin
        write_credits++;
        write_credit_cycles.push_back(cycle);
        if (write_credits > WRITE_CREDITS) fail($sformatf("write-data credits overrun: the L2 holds %0d", write_credits));
      end
    endfunction

    function void l2_discard();
      request_queue.delete();
      beat_queue.delete();
      expect_queue.delete();
      request_credits = 0;
      write_credits = 0;
      read_credits_out = 0;
      request_credit_seen = 0;
      uncredited.delete();
      credits_returned = 0;
      first_request_cycle = -1;
      first_credit_cycle = -1;
      last_request_cycle = -1;
    endfunction

    // ========================================================================
    // DRAM model
    // ========================================================================

    // Commands complete as soon as the ordering contract lets them, reads
    // early and writes late, so that reads pass writes and writes pass each
    // other wherever they touch different 256-byte tiles. Read data returns
    // in command order, round_trip cycles after the command at the earliest.

    function sector_t dram_get(bit [42:0] address);
      if (dram_mem.exists(address)) return dram_mem[address];
      return dram_default(address);
    endfunction

    function void dram_settings(int trip, int delay, int command_percent, int wdata_percent, int rdata_percent, int longest);
      round_trip = trip;
      write_delay = delay;
      ready_percent[0] = command_percent;
      ready_percent[1] = wdata_percent;
      ready_percent[2] = rdata_percent;
      for (int c = 0; c < 3; c++) stall_longest[c] = longest;
    endfunction

    // channel 0 command, 1 write data, 2 read data
    function bit channel_go(int channel);
      if (stall_left[channel] > 0) begin
        stall_left[channel]--;
        return 0;
      end
      if (ready_percent[channel] < 100 && !chance(ready_percent[channel])) begin
        stall_left[channel] = rand_below(stall_longest[channel]);
        return 0;
      end
      return 1;
    endfunction

    function bit command_finished(int seq);
      if (seq < 0 || command_count - seq >= SLOTS) return 1;
      return command_done[seq % SLOTS];
    endfunction

    function void take_write_beat(sector_t beat);
      int slot;
      if (write_waiting.size() == 0) begin
        early_beats.push_back(beat);
        return;
      end
      slot = write_waiting[0] % SLOTS;
      if (command_op[slot] == DRAM_WRITE_MASKED && command_have[slot] == 0 && beat[255:32] != 0)
        fail($sformatf("WRITE_MASKED at %h: mask beat has bits above 31 set", command_address[slot]));
      command_data[slot][command_have[slot]] = beat;
      command_have[slot]++;
      if (command_have[slot] == command_need[slot]) begin
        void'(write_waiting.pop_front());
        command_due[slot] = cycle + rand_below(write_delay + 1);
      end
    endfunction

    function void accept_command(bit [47:0] word);
      bit [1:0]  op = word[47:46];
      bit [2:0]  length = word[45:43];
      bit [42:0] address = word[42:0];
      bit [31:0] base;
      int seq = command_count;
      int slot = seq % SLOTS;
      bit meta = in_window(address, base);
      if (trace) $display("cycle %0d: DRAM command op %0d len %0d address %h", cycle, op, length, address);
      if (op == 2'd3) fail($sformatf("DRAM command with op 3 at %h", address));
      if (op == DRAM_WRITE_MASKED && length != 0) fail($sformatf("WRITE_MASKED at %h with len %0d", address, length));
      if (op != DRAM_WRITE_MASKED && int'(address[2:0]) + int'(length) > 7)
        fail($sformatf("DRAM command crosses a tile: op %0d address %h len %0d", op, address, length));
      if (meta && (length != 0 || op == DRAM_WRITE_MASKED))
        fail($sformatf("metadata command op %0d at %h with len %0d, not a single-sector READ or WRITE", op, address, length));
      if (open_commands.size() > 0 && seq - open_commands[0] >= SLOTS) fail("DRAM model: too many commands open");
      command_count++;
      command_op[slot] = op;
      command_length[slot] = (op == DRAM_WRITE_MASKED) ? 3'd0 : length;
      command_address[slot] = address;
      command_accepted[slot] = cycle;
      command_valid[slot] = cmd_valid_since;
      command_after[slot] = -1;
      if (block_last.exists(address[42:3])) command_after[slot] = block_last[address[42:3]];
      block_last[address[42:3]] = seq;
      command_have[slot] = 0;
      command_returned[slot] = -1;
      command_done[slot] = 0;
      command_meta[slot] = meta;
      open_commands.push_back(seq);
      command_log.push_back(seq);
      if (op == DRAM_READ) begin
        command_need[slot] = 0;
        command_due[slot] = cycle + rand_below(round_trip / 2 + 1);
        return_queue.push_back(seq);
        reads_open++;
        if (!meta) tile_reads_open++;
      end else begin
        command_need[slot] = (op == DRAM_WRITE) ? int'(length) + 1 : 2;
        command_due[slot] = 1 << 30;
        write_waiting.push_back(seq);
        while (early_beats.size() > 0 && write_waiting.size() > 0) take_write_beat(early_beats.pop_front());
      end
    endfunction

    function void complete_command(int slot);
      bit [42:0] address = command_address[slot];
      case (command_op[slot])
        DRAM_READ:
          for (int i = 0; i <= int'(command_length[slot]); i++) command_data[slot][i] = dram_get(address + 43'(i));
        DRAM_WRITE:
          for (int i = 0; i <= int'(command_length[slot]); i++) begin
            if (command_meta[slot] && command_data[slot][i][255:64] != 0)
              fail($sformatf("metadata write-back at %h has bits above 63 set", address));
            dram_mem[address + 43'(i)] = command_data[slot][i];
          end
        default: begin
          sector_t select = byte_mask_bits(command_data[slot][0][31:0]);
          dram_mem[address] = (dram_get(address) & ~select) | (command_data[slot][1] & select);
        end
      endcase
      command_done[slot] = 1;
    endfunction

    function void complete_commands();
      int i = 0;
      while (i < open_commands.size()) begin
        int slot = open_commands[i] % SLOTS;
        bit ready = command_finished(command_after[slot]) && cycle >= command_due[slot];
        if (command_op[slot] != DRAM_READ) ready &= command_have[slot] == command_need[slot];
        if (ready) begin
          complete_command(slot);
          open_commands.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void dram_step();
      bit go;

      // commands
      go = channel_go(0) && (!ready_on_valid || dram_cmd_valid === 1'b1);
      dram_cmd_ready = go;
      if (cmd_waiting) begin
        if (dram_cmd_valid !== 1'b1) fail($sformatf("dram_cmd_valid fell before its transfer (command %h)", cmd_waiting_word));
        else if (dram_cmd !== cmd_waiting_word)
          fail($sformatf("dram_cmd changed under valid: %h then %h", cmd_waiting_word, dram_cmd));
      end
      if (dram_cmd_valid === 1'b1) begin
        if (!cmd_waiting) cmd_valid_since = cycle;
        if ($isunknown(dram_cmd)) fail("dram_cmd has X bits under valid");
        if (go) accept_command(dram_cmd);
      end else if (dram_cmd_valid !== 1'b0) begin
        fail("dram_cmd_valid is X");
      end
      cmd_waiting = dram_cmd_valid === 1'b1 && !go;
      cmd_waiting_word = dram_cmd;

      // write data
      go = channel_go(1) && (!ready_on_valid || dram_wdata_valid === 1'b1);
      dram_wdata_ready = go;
      if (wdata_waiting) begin
        if (dram_wdata_valid !== 1'b1) fail("dram_wdata_valid fell before its transfer");
        else if (dram_wdata !== wdata_waiting_beat) fail("dram_wdata changed under valid");
      end
      if (dram_wdata_valid === 1'b1) begin
        if ($isunknown(dram_wdata)) fail("dram_wdata has X bits under valid");
        if (go) take_write_beat(dram_wdata);
      end else if (dram_wdata_valid !== 1'b0) begin
        fail("dram_wdata_valid is X");
      end
      wdata_waiting = dram_wdata_valid === 1'b1 && !go;
      wdata_waiting_beat = dram_wdata;

      complete_commands();

      // read data, held until taken
      if (!rdata_presenting && return_queue.size() > 0) begin
        int slot = return_queue[0] % SLOTS;
        if (command_done[slot] && cycle >= command_accepted[slot] + round_trip && channel_go(2)) rdata_presenting = 1;
      end
      dram_rdata_valid = rdata_presenting;
      dram_rdata = rand_sector();
      if (rdata_presenting) begin
        int slot = return_queue[0] % SLOTS;
        dram_rdata = command_data[slot][return_beat];
        if (dram_rdata_ready !== 1'b1) rdata_held_cycles++;
        if (dram_rdata_ready === 1'b1) begin
          if (return_beat == 0) command_returned[slot] = cycle;
          rdata_presenting = 0;
          return_beat++;
          if (return_beat > int'(command_length[slot])) begin
            void'(return_queue.pop_front());
            return_beat = 0;
            reads_open--;
            if (!command_meta[slot]) tile_reads_open--;
          end
        end
      end

      // A READ whose last beat moves in the cycle that another is accepted
      // is counted as returned.
      if (tile_reads_open > most_tile_reads) most_tile_reads = tile_reads_open;
      if (tile_reads_open > TILE_READS) fail($sformatf("%0d tile reads outstanding", tile_reads_open));
      if (reads_open > ALL_READS) fail($sformatf("%0d DRAM reads outstanding", reads_open));
    endfunction

    function bit dram_idle();
      return open_commands.size() == 0 && return_queue.size() == 0 && early_beats.size() == 0 && write_waiting.size() == 0;
    endfunction

    function void dram_discard(bit wipe);
      open_commands.delete();
      write_waiting.delete();
      early_beats.delete();
      return_queue.delete();
      block_last.delete();
      return_beat = 0;
      reads_open = 0;
      tile_reads_open = 0;
      cmd_waiting = 0;
      wdata_waiting = 0;
      rdata_presenting = 0;
      for (int i = 0; i < SLOTS; i++) command_done[i] = 1;
      if (wipe) dram_mem.delete();
    endfunction

    // ========================================================================
    // DRAM image against the reference
    // ========================================================================

    function void image_mismatch(string message, inout int mismatches);
      mismatches++;
      if (mismatches <= 4) fail(message);
    endfunction

    // Valid after a FLUSH with nothing queued behind it: every metadata
    // sector and every data sector in DRAM must be as the reference has it.
    function void check_image(string label);
      int mismatches = 0;
      bit [31:0] base;
      foreach (dram_mem[address]) begin
        sector_t expected;
        if (in_window(address, base)) expected = ref_meta(base, 36'(address - meta_sector(base, 0)));
        else if (ref_unknown.exists(address)) continue;
        else expected = ref_sector_of(address);
        if (dram_mem[address] != expected)
          image_mismatch($sformatf("%s: DRAM sector %h\n  expected %h\n  found    %h", label, address, expected, dram_mem[address]),
                         mismatches);
      end
      foreach (ref_sector[address])
        if (!ref_unknown.exists(address) && !dram_mem.exists(address) && ref_sector[address] != dram_default(address))
          image_mismatch($sformatf("%s: DRAM sector %h was never written", label, address), mismatches);
      foreach (ref_state[key]) begin
        sector_t word = dram_get(meta_sector(key[71:40], key[39:4]));
        if (word[4*key[3:0] +: 4] != ref_state[key])
          image_mismatch($sformatf("%s: tile %h under base %h has state %0d in DRAM, expected %0d",
                                   label, key[39:0], key[71:40], word[4*key[3:0] +: 4], ref_state[key]), mismatches);
      end
      if (mismatches > 4) fail($sformatf("%s: %0d DRAM sectors differ in all", label, mismatches));
    endfunction

    // ========================================================================
    // DRAM commands of directed sequences
    // ========================================================================

    function void want(bit [1:0] op, bit [42:0] address, int length);
      wanted_commands.push_back({op, 3'(length), address});
    endfunction

    // data commands logged from mark on, against the wanted ones
    function void check_commands(string label, int mark);
      int beat = 0;
      int found = 0;
      for (int i = mark; i < command_log.size(); i++) begin
        int slot = command_log[i] % SLOTS;
        bit [47:0] word = {command_op[slot], command_length[slot], command_address[slot]};
        if (command_meta[slot]) continue;
        if (found >= wanted_commands.size()) begin
          fail($sformatf("%s: extra DRAM command %h", label, word));
          break;
        end
        if (word != wanted_commands[found]) fail($sformatf("%s: DRAM command %h, expected %h", label, word, wanted_commands[found]));
        found++;
        if (command_op[slot] == DRAM_WRITE)
          for (int j = 0; j < command_need[slot]; j++) begin
            if (beat < wanted_beats.size() && command_data[slot][j] != wanted_beats[beat])
              fail($sformatf("%s: beat %0d of command %h is %h, expected %h",
                             label, j, word, command_data[slot][j], wanted_beats[beat]));
            beat++;
          end
        if (command_op[slot] == DRAM_WRITE_MASKED && beat + 1 < wanted_beats.size()) begin
          sector_t select = byte_mask_bits(wanted_beats[beat][31:0]);
          if (command_data[slot][0] != wanted_beats[beat]) fail($sformatf("%s: mask beat %h", label, command_data[slot][0]));
          if ((command_data[slot][1] & select) != (wanted_beats[beat + 1] & select))
            fail($sformatf("%s: masked data beat %h", label, command_data[slot][1]));
          beat += 2;
        end
      end
      if (found < wanted_commands.size())
        fail($sformatf("%s: %0d DRAM commands, expected %0d", label, found, wanted_commands.size()));
      wanted_commands.delete();
      wanted_beats.delete();
    endfunction

    // first command logged from mark on that touches a tile
    function int command_for(int mark, bit [39:0] tile);
      for (int i = mark; i < command_log.size(); i++)
        if (command_address[command_log[i] % SLOTS][42:3] == tile) return command_log[i] % SLOTS;
      return -1;
    endfunction

    // data commands of one kind logged from mark on that touch a tile
    function int commands_to(int mark, bit [39:0] tile, bit [1:0] op);
      int count = 0;
      for (int i = mark; i < command_log.size(); i++) begin
        int slot = command_log[i] % SLOTS;
        if (!command_meta[slot] && command_op[slot] == op && command_address[slot][42:3] == tile) count++;
      end
      return count;
    endfunction

    // sectors a cycle over beats first to last
    function real rate(bit writes, int first, int last);
      int span;
      if (writes) begin
        if (last >= wdata_cycles.size()) return 0.0;
        span = wdata_cycles[last] - wdata_cycles[first];
      end else begin
        if (last >= rdata_cycles.size()) return 0.0;
        span = rdata_cycles[last] - rdata_cycles[first];
      end
      return span > 0 ? real'(last - first) / real'(span) : 0.0;
    endfunction

    // Idle stretches between l2_rdata beats first to last, with the longest
    // in cycles and the cycle of the beat that ends the first. A window past
    // the last beat counts as one gap.
    function int read_gaps(int first, int last, output int longest, output int first_cycle);
      int gaps = 0;
      longest = 0;
      first_cycle = -1;
      if (last >= rdata_cycles.size()) return 1;
      for (int i = first + 1; i <= last; i++) begin
        int idle = rdata_cycles[i] - rdata_cycles[i - 1] - 1;
        if (idle == 0) continue;
        gaps++;
        if (idle > longest) longest = idle;
        if (first_cycle < 0) first_cycle = rdata_cycles[i];
      end
      return gaps;
    endfunction

    // ========================================================================
    // Random requests
    // ========================================================================

    // an enabled clear value, or a fresh pixel when none is enabled
    function bit [31:0] some_clear_value();
      for (int tries = 0; tries < 16; tries++) begin
        int k = rand_below(8);
        if (cfg_enable[k]) return cfg_clear[32*k +: 32];
      end
      return 32'(rand64());
    endfunction

    function bit [31:0] random_bytes();
      case (rand_below(10))
        0, 1, 2: return '1;
        3, 4, 5: begin
          bit [7:0] pixels = 8'(rand64());
          bit [31:0] bytes;
          for (int p = 0; p < 8; p++) bytes[4*p +: 4] = {4{pixels[p]}};
          return bytes;
        end
        default: return 32'(rand64());
      endcase
    endfunction

    function bit [7:0] random_rows();
      case (rand_below(10))
        0, 1, 2, 3: return 8'hFF;
        4, 5, 6: return 8'(1 << rand_below(8));
        default: return 8'(rand_range(1, 255));
      endcase
    endfunction

    function void random_pacing();
      case (rand_below(20))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: beat_lag = -1;
        12, 13, 14, 15, 16: beat_lag = rand_below(5);
        default: beat_lag = rand_range(10, 120);
      endcase
      request_gap = chance(80) ? 0 : rand_range(1, 10);
    endfunction

    // a tile of a pool: tags, sets and banks, and a few tiles a line
    function bit [39:0] pool_tile(int tags, int sets, int tiles, int offset);
      return tile_at(offset + rand_below(tags), 11 + 37 * rand_below(sets), rand_below(2), 3 * rand_below(tiles));
    endfunction

    // One random request. A partial write whose result would depend on
    // merge timing is preceded by a READ of its tile.
    function void random_request(bit [39:0] tile, int partial_percent, int config_percent);
      int choice = rand_below(100);
      int kind = rand_below(4);
      random_pacing();
      if (choice < config_percent) begin
        case (rand_below(6))
          0, 1: void'(push_config(rand_below(8), chance(50) ? 32'(rand64()) : pixel_of(logical(tile), 0, 0)));
          2, 3: void'(push_config(8, 32'(rand64())));
          4:    void'(push_config(rand_range(10, 15), 32'(rand64())));
          default: void'(push_flush());
        endcase
      end else if (choice < config_percent + 2) begin
        void'(push_other(chance(30) ? 5'd0 : 5'(rand_range(6, 31))));
      end else if (choice < config_percent + 2 + partial_percent) begin
        tile_t data = near_tile(logical(tile), kind, some_clear_value());
        bit [7:0] rows;
        bit [31:0] bytes;
        bit is_write = chance(60);
        if (is_write) begin
          rows = 8'(1 << rand_below(8));
          bytes = chance(4) ? 32'd0 : random_bytes();
        end else begin
          rows = 8'(rand_range(1, 254));
          bytes = '1;
        end
        if (bytes == 0 && is_compressed(state_of(tile)) && encode_state(logical(tile), cfg_clear, cfg_enable) != state_of(tile))
          bytes = '1;
        if (ref_ambiguous(tile, rows, bytes, data)) void'(push_read(tile, random_rows()));
        if (is_write) begin
          int row = 0;
          while (!rows[row]) row++;
          void'(push_write(tile, row, bytes, data[256*row +: 256]));
        end else begin
          void'(push_write_tile(tile, rows, data));
        end
      end else if (choice < 55) begin
        void'(push_write_tile(tile, chance(2) ? 8'h00 : 8'hFF, make_tile(kind, some_clear_value())));
      end else begin
        void'(push_read(tile, chance(2) ? 8'h00 : random_rows()));
      end
    endfunction

    // ========================================================================
    // The cycle
    // ========================================================================

    function void start_reset();
      reset_left = reset_request;
      reset_request = 0;
      in_reset = 1;
      reset_fall = cycle;
      late_credit_reported = 0;
      l2_discard();
      dram_discard(reset_wipe);
      cfg_reset();
      ref_slot.delete();
      ref_slot_sectors.delete();
      if (reset_wipe) ref_clear();
    endfunction

    function void drive_idle();
      l2_req_valid = 0;
      l2_wdata_valid = 0;
      l2_rdata_credit = 0;
      dram_cmd_ready = 0;
      dram_wdata_ready = 0;
      dram_rdata_valid = 0;
      l2_req = {rand64(), 16'(rand64())};
      l2_wdata = rand_sector();
      dram_rdata = rand_sector();
    endfunction

    // xbar_out must repeat xbar_in of three cycles before, reset or not
    function void xbar_step();
      if (cycle > 4 && xbar_out !== xbar_history[3])
        fail($sformatf("xbar_out %h is not xbar_in of three cycles before, %h", xbar_out, xbar_history[3]));
      for (int i = 3; i > 1; i--) xbar_history[i] = xbar_history[i - 1];
      xbar_history[1] = {32'(rand64()), rand64(), rand64(), rand64(), rand64()};
      xbar_in = xbar_history[1];
    endfunction

    function bit busy();
      return request_queue.size() > 0 || beat_queue.size() > 0 || expect_queue.size() > 0 || !dram_idle()
             || dram_cmd_valid === 1'b1 || dram_wdata_valid === 1'b1 || l2_rdata_valid === 1'b1
             || request_credits != REQUEST_CREDITS || write_credits != WRITE_CREDITS;
    endfunction

    function string pending_text();
      if (request_credits < REQUEST_CREDITS && uncredited.size() > 0)
        return $sformatf("the credit of %s, sent in cycle %0d, is not returned; %0d read beats owed, %0d DRAM commands open",
                         describe(uncredited[0]), sent_cycle[uncredited[0]], expect_queue.size(),
                         open_commands.size() + return_queue.size());
      return $sformatf({"%0d requests and %0d write beats unsent, %0d read beats owed, %0d DRAM commands open, ",
                        "credits %0d of %0d and %0d of %0d held"},
                       request_queue.size(), beat_queue.size(), expect_queue.size(), open_commands.size() + return_queue.size(),
                       request_credits, REQUEST_CREDITS, write_credits, WRITE_CREDITS);
    endfunction

    // one cycle at the falling edge: check what the design shows, drive
    // what it takes at the next rising edge
    function void step();
      logic [5:0] controls;
      bit judging;
      cycle++;
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
        finish_run();
      end
      if (errors > 0 && (errors >= ERROR_STOP || cycle > first_error_cycle + 3000)) finish_run();

      xbar_step();
      if (reset_request > 0) start_reset();

      // control outputs in reset and initialization
      controls = {l2_req_credit, l2_wdata_credit, l2_rdata_valid, dram_cmd_valid, dram_wdata_valid, dram_rdata_ready};
      judging = cycle >= reset_fall + 3;
      if (judging && $isunknown(controls)) fail($sformatf("control outputs %b have X bits", controls));
      else if (judging && (in_reset || cycle < reset_rise + 128) && controls != 6'b0)
        fail($sformatf("control outputs %b are not low in reset or initialization", controls));
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 0;
        drive_idle();
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        reset_rise = cycle;
      end
      rst_n = 1;
      if (!request_credit_seen && !late_credit_reported && cycle > reset_rise + 140) begin
        fail("no request credit within 140 cycles of the reset release");
        late_credit_reported = 1;
      end

      l2_step();
      dram_step();

      if (busy()) idle_cycles = 0;
      else idle_cycles++;
      if (l2_req_valid || l2_wdata_valid || l2_rdata_valid === 1'b1 || l2_req_credit === 1'b1 || l2_wdata_credit === 1'b1
          || (dram_cmd_valid === 1'b1 && dram_cmd_ready) || (dram_wdata_valid === 1'b1 && dram_wdata_ready)
          || (dram_rdata_valid && dram_rdata_ready === 1'b1) || !busy())
        last_progress = cycle;
      if (cycle - last_progress > 4000) begin
        fail($sformatf("no progress for 4000 cycles: %s", pending_text()));
        finish_run();
      end
    endfunction

  endclass

endpackage
