--- a/tb/cmc_tb_pkg.sv
+++ b/tb/cmc_tb_pkg.sv
@@ -136,16 +136,18 @@
     return 1;
   endfunction
 
-  // state of a full tile, in the order constant, D2, D4, uncompressed
-  function automatic bit [3:0] encode_state(tile_t tile, bit [255:0] clear_value, bit [7:0] clear_enable);
+  // State of a full tile, in the order constant, D2, D4, uncompressed. A
+  // disabled delta format (bit 0 D2, bit 1 D4) is passed over.
+  function automatic bit [3:0] encode_state(tile_t tile, bit [255:0] clear_value, bit [7:0] clear_enable,
+                                            bit [1:0] encode_disable);
     /* verilator no_inline_task */
     bit [31:0] low, high;
     if (tile == constant_tile(pixel_of(tile, 0, 0)))
       for (int k = 0; k < 8; k++)
         if (clear_enable[k] && clear_value[32*k +: 32] == pixel_of(tile, 0, 0)) return 4'(k + 1);
     channel_bounds(tile, low, high);
-    if (fits(low, high, D2_LIMIT)) return STATE_D2;
-    if (fits(low, high, D4_LIMIT)) return STATE_D4;
+    if (!encode_disable[0] && fits(low, high, D2_LIMIT)) return STATE_D2;
+    if (!encode_disable[1] && fits(low, high, D4_LIMIT)) return STATE_D4;
     return STATE_RAW;
   endfunction
 
--- a/tb/cmc_tb_model.sv
+++ b/tb/cmc_tb_model.sv
@@ -62,6 +62,7 @@
     bit [7:0]   cfg_enable;
     bit [7:0]   cfg_locked;
     bit [31:0]  cfg_meta_base;
+    bit [1:0]   cfg_disable;
 
     // Reference, updated when a request is queued, in request order.
     // ref_sector holds the expected DRAM data sectors and ref_state the state
@@ -334,14 +335,14 @@
       // D2 field of row 5, column 2: sector 1, j = 10
       tile = '0;
       tile[256*5 + 32*2 +: 32] = 32'h01_03_02_01;
-      state = encode_state(tile, clear_value, 8'h00);
+      state = encode_state(tile, clear_value, 8'h00, 2'b00);
       stored = pack_tile(tile, state);
       if (state != STATE_D2 || stored[511:256] != (256'(7'b1_11_10_01) << 102) || stored[255:0] != '0) failures++;
 
       // D4 field of row 3, column 7: sector 1, j = 15
       tile = {64{32'h10_20_30_40}};
       tile[256*3 + 32*7 +: 32] = 32'h13_2F_3A_45;
-      state = encode_state(tile, clear_value, 8'h00);
+      state = encode_state(tile, clear_value, 8'h00, 2'b00);
       stored = pack_tile(tile, state);
       if (state != STATE_D4 || stored[256 + 242 +: 14] != 14'b11_1111_1010_0101 || stored[256 +: 32] != 32'h10_20_30_40
           || stored[255:32] != '0 || stored[767:512] != {224'd0, 32'h10_20_30_40})
@@ -350,25 +351,36 @@
       // range limits of each format
       tile = {64{32'h40_40_40_40}};
       tile[31:0] = 32'h41_43_43_43;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_D2) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_D2) failures++;
       tile[31:0] = 32'h42_40_40_40;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_D4) failures++;
       tile[31:0] = 32'h40_40_40_44;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_D4) failures++;
       tile[31:0] = 32'h40_40_4F_40;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_D4) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_D4) failures++;
       tile[31:0] = 32'h40_40_50_40;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_RAW) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_RAW) failures++;
       tile[31:0] = 32'h44_40_40_40;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_RAW) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_RAW) failures++;
+
+      // disabled formats: D2 falls to D4, D4 to uncompressed
+      tile[31:0] = 32'h41_43_43_43;
+      if (encode_state(tile, clear_value, 8'h00, 2'b01) != STATE_D4) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b10) != STATE_D2) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b11) != STATE_RAW) failures++;
+      tile[31:0] = 32'h40_40_4F_40;
+      if (encode_state(tile, clear_value, 8'h00, 2'b01) != STATE_D4) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b10) != STATE_RAW) failures++;
 
       // constant: the lowest enabled clear value of the pixel
       clear_value[32*2 +: 32] = 32'h12_34_56_78;
       clear_value[32*5 +: 32] = 32'h12_34_56_78;
       tile = constant_tile(32'h12_34_56_78);
-      if (encode_state(tile, clear_value, 8'h24) != 4'd3) failures++;
-      if (encode_state(tile, clear_value, 8'h20) != 4'd6) failures++;
-      if (encode_state(tile, clear_value, 8'h00) != STATE_D2) failures++;
+      if (encode_state(tile, clear_value, 8'h24, 2'b00) != 4'd3) failures++;
+      if (encode_state(tile, clear_value, 8'h20, 2'b00) != 4'd6) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b00) != STATE_D2) failures++;
+      if (encode_state(tile, clear_value, 8'h24, 2'b11) != 4'd3) failures++;
+      if (encode_state(tile, clear_value, 8'h00, 2'b11) != STATE_RAW) failures++;
 
       // random tiles of each kind
       for (int i = 0; i < rounds; i++)
@@ -376,7 +388,7 @@
           bit [3:0] expected;
           clear_value[32*4 +: 32] = 32'(rand64());
           tile = make_tile(kind, clear_value[32*4 +: 32]);
-          state = encode_state(tile, clear_value, 8'h10);
+          state = encode_state(tile, clear_value, 8'h10, 2'b00);
           case (kind)
             KIND_RAW:      expected = STATE_RAW;
             KIND_CONSTANT: expected = 4'd5;
@@ -386,7 +398,7 @@
           if (state != expected) failures++;
           if (expand_tile(state, pack_tile(tile, state), clear_value) != tile) failures++;
           tile = near_tile(tile, KIND_D2, 0);
-          state = encode_state(tile, clear_value, 8'h00);
+          state = encode_state(tile, clear_value, 8'h00, 2'b00);
           if (state != STATE_D2) failures++;
           if (expand_tile(state, pack_tile(tile, state), clear_value) != tile) failures++;
         end
@@ -402,6 +414,7 @@
       cfg_enable    = '0;
       cfg_locked    = '0;
       cfg_meta_base = '0;
+      cfg_disable   = '0;
     endfunction
 
     function void cfg_write(bit [3:0] index, bit [31:0] value);
@@ -412,9 +425,16 @@
         cfg_locked |= value[7:0];
       end else if (index == 9) begin
         cfg_meta_base = value;
+      end else if (index == 10) begin
+        cfg_disable = value[1:0];
       end
     endfunction
 
+    // state of a full tile under the configuration in force
+    function bit [3:0] encode(tile_t tile);
+      return encode_state(tile, cfg_clear, cfg_enable, cfg_disable);
+    endfunction
+
     // ========================================================================
     // Addresses
     // ========================================================================
@@ -515,7 +535,7 @@
     // encoded afresh if it joins and written raw if not.
     function bit ref_ambiguous(bit [39:0] tile, bit [7:0] rows, bit [31:0] bytes, tile_t data);
       if (!ref_slot.exists(tile) || is_compressed(state_of(tile))) return 0;
-      return encode_state(merge_rows(logical(tile), rows, bytes, data), cfg_clear, cfg_enable) != STATE_RAW;
+      return encode(merge_rows(logical(tile), rows, bytes, data)) != STATE_RAW;
     endfunction
 
     function void ref_store(bit [39:0] tile, tile_t content, bit [3:0] state);
@@ -528,7 +548,7 @@
     endfunction
 
     function void ref_full_write(bit [39:0] tile, tile_t data);
-      ref_store(tile, data, encode_state(data, cfg_clear, cfg_enable));
+      ref_store(tile, data, encode(data));
       ref_slot.delete(tile);
     endfunction
 
@@ -537,7 +557,7 @@
       bit [3:0] state = state_of(tile);
       tile_t merged = merge_rows(ref_logical(tile, unknown_rows), rows, bytes, data);
       if (is_compressed(state)) begin
-        bit [3:0] new_state = encode_state(merged, cfg_clear, cfg_enable);
+        bit [3:0] new_state = encode(merged);
         if (unknown_rows != 0) fail("bench: merge into a tile with unknown rows");
         if (ref_slot.exists(tile))
           for (int r = stored_sectors(new_state); r < ref_slot_sectors[tile]; r++) ref_unknown[{tile, 3'(r)}] = 1;
@@ -1075,6 +1095,30 @@
       return -1;
     endfunction
 
+    // The data WRITE of a tile logged from mark on, against the format the
+    // tile must be stored in. A constant tile has none.
+    function void check_tile_write(string label, int mark, bit [39:0] tile, bit [3:0] state);
+      tile_t image = pack_tile(logical(tile), state);
+      int found = 0;
+      require_state(tile, state, label);
+      for (int i = mark; i < command_log.size(); i++) begin
+        int slot = command_log[i] % SLOTS;
+        bit [47:0] word = {command_op[slot], command_length[slot], command_address[slot]};
+        if (command_meta[slot] || command_op[slot] == DRAM_READ || command_address[slot][42:3] != tile) continue;
+        found++;
+        if (word != {DRAM_WRITE, 3'(stored_sectors(state) - 1), tile, 3'd0}) begin
+          fail($sformatf("%s: tile %h in state %0d written by %h", label, tile, state, word));
+          continue;
+        end
+        for (int j = 0; j < command_need[slot]; j++)
+          if (command_data[slot][j] != image[256*j +: 256])
+            fail($sformatf("%s: beat %0d of command %h is %h, expected %h", label, j, word, command_data[slot][j],
+                           image[256*j +: 256]));
+      end
+      if (found != (stored_sectors(state) > 0 ? 1 : 0))
+        fail($sformatf("%s: tile %h in state %0d took %0d DRAM writes", label, tile, state, found));
+    endfunction
+
     // data commands of one kind logged from mark on that touch a tile
     function int commands_to(int mark, bit [39:0] tile, bit [1:0] op);
       int count = 0;
@@ -1191,7 +1235,7 @@
           rows = 8'(rand_range(1, 254));
           bytes = '1;
         end
-        if (bytes == 0 && is_compressed(state_of(tile)) && encode_state(logical(tile), cfg_clear, cfg_enable) != state_of(tile))
+        if (bytes == 0 && is_compressed(state_of(tile)) && encode(logical(tile)) != state_of(tile))
           bytes = '1;
         if (ref_ambiguous(tile, rows, bytes, data)) void'(push_read(tile, random_rows()));
         if (is_write) begin
--- a/tb/cmc_tb.sv
+++ b/tb/cmc_tb.sv
@@ -144,7 +144,7 @@
   // in the ECO bench. The released RTL returns D4 and mixed tile reads below
   // one sector a cycle, and a failing workload run would stop the gate-level
   // and mutant runs of the bench.
-  localparam bit FORMAT_ROUNDS_FAIL = 0;
+  localparam bit FORMAT_ROUNDS_FAIL = 1;
 
   function automatic string count_of(int count, string noun);
     return count == 1 ? $sformatf("1 %s", noun) : $sformatf("%0d %ss", count, noun);
@@ -196,20 +196,15 @@
     format_round("mixed tile reads", mixed, 200, least);
   endtask
 
-  task automatic run_workload();
+  // Full-tile writes, tile reads, single-sector reads and the format rounds,
+  // each measured at l2_wdata or l2_rdata, with encode_disable left at its
+  // reset value (value below 0) or written first.
+  task automatic workload_round(int trip, int value, output real write_rate, output real tile_rate, output real sector_rate,
+                                output real format_rate);
     bit [39:0] written [$];
-    int first, trip, held;
-    real write_rate, tile_rate, sector_rate, format_rate, read_rate;
-    if (!$value$plusargs("round_trip=%d", trip)) trip = 128;
-    start_run(40000, 16);
-    model.dram_settings(16, 16, 100, 100, 100, 1);
-
-    void'(model.push_config(0, 32'h0000_0000));
-    void'(model.push_config(1, 32'hFF33_6699));
-    void'(model.push_config(8, 32'h03));
-    for (int line = 0; line < 16; line++) void'(model.push_read(model.tile_at(line, 9 * line, line % 2, 0), 8'h01));
-    wait_quiet("workload warm-up");
-    model.dram_settings(trip, trip, 100, 100, 100, 1);
+    int first, held;
+    string label = value < 0 ? "workload" : $sformatf("workload, encode_disable %0d", value);
+    if (value >= 0) void'(model.push_config(10, 32'(value)));
 
     // full tiles of every format into 8 cached lines
     first = model.wdata_cycles.size();
@@ -219,16 +214,16 @@
       void'(model.push_write_tile(tile, 8'hFF, model.make_tile(i % 4, model.cfg_clear[32 * (i / 4 % 2) +: 32])));
       written.push_back(tile);
     end
-    wait_quiet("workload writes");
+    wait_quiet($sformatf("%s writes", label));
     write_rate = model.rate(1, first + 128, first + 1024 - 128);
 
     // tile reads in another order
     first = model.rdata_cycles.size();
     held = model.rdata_held_cycles;
     for (int i = 0; i < 128; i++) void'(model.push_read(written[(i * 37) % 128], 8'hFF));
-    wait_quiet("workload tile reads");
+    wait_quiet($sformatf("%s tile reads", label));
     tile_rate = model.rate(0, first + 128, first + 1024 - 128);
-    $display("workload: dram_rdata held by dram_rdata_ready in %0d cycles of the tile reads", model.rdata_held_cycles - held);
+    $display("%s: dram_rdata held by dram_rdata_ready in %0d cycles of the tile reads", label, model.rdata_held_cycles - held);
 
     // single-sector reads of uncompressed tiles in 8 more lines
     first = model.rdata_cycles.size();
@@ -237,23 +232,91 @@
       int line = 8 + model.rand_below(8);
       void'(model.push_read(model.tile_at(line, 9 * line, line % 2, model.rand_below(16)), 8'(1 << model.rand_below(8))));
     end
-    wait_quiet("workload sector reads");
-    $display("workload: dram_rdata held by dram_rdata_ready in %0d cycles of the sector reads", model.rdata_held_cycles - held);
+    wait_quiet($sformatf("%s sector reads", label));
+    $display("%s: dram_rdata held by dram_rdata_ready in %0d cycles of the sector reads", label, model.rdata_held_cycles - held);
     sector_rate = model.rate(0, first + 192, first + 768 - 64);
 
-    format_rounds(written, format_rate);
+    // The format rounds need D2 and D4 tiles, so they run only with both
+    // delta formats enabled.
+    format_rate = 1.0e9;
+    if (value <= 0) format_rounds(written, format_rate);
+
+    flush_and_check(label);
+    $display("%s: full tiles %0.3f sectors a cycle, tile reads %0.3f, single-sector reads %0.3f, at most %0d tile reads open",
+             label, write_rate, tile_rate, sector_rate, model.most_tile_reads);
+    if (write_rate < 1.0) model.fail($sformatf("%s: full-tile writes sustain %0.3f sectors a cycle, below 1.0", label, write_rate));
+    if (tile_rate < 1.0) model.fail($sformatf("%s: tile reads return %0.3f sectors a cycle, below 1.0", label, tile_rate));
+    if (sector_rate < 1.0)
+      model.fail($sformatf("%s: single-sector reads return %0.3f sectors a cycle, below 1.0", label, sector_rate));
+  endtask
+
+  // Full tiles stored as D4, read back to back at metadata hits. Every
+  // tile read then needs four DRAM sectors for eight rows, which a mixed
+  // round never asks of the read queue for long.
+  task automatic d4_round(string label, int kind, bit [1:0] value, output real tile_rate);
+    bit [39:0] written [$];
+    int first;
+    void'(model.push_config(10, 32'(value)));
+    for (int i = 0; i < 64; i++) begin
+      bit [39:0] tile = model.tile_at(i / 16, 9 * (i / 16), i / 16 % 2, i % 16);
+      void'(model.push_write_tile(tile, 8'hFF, model.make_tile(kind, 0)));
+      model.require_state(tile, STATE_D4, label);
+      written.push_back(tile);
+    end
+    wait_quiet($sformatf("%s writes", label));
 
-    flush_and_check("workload");
-    read_rate = tile_rate < sector_rate ? tile_rate : sector_rate;
-    if (format_rate < read_rate) read_rate = format_rate;
-    $display("workload: full tiles %0.3f sectors a cycle, tile reads %0.3f, single-sector reads %0.3f, at most %0d tile reads open",
-             write_rate, tile_rate, sector_rate, model.most_tile_reads);
-    $display("FIGURE write_sectors_per_cycle %0.3f", write_rate);
-    $display("FIGURE read_sectors_per_cycle %0.3f", read_rate);
+    first = model.rdata_cycles.size();
+    for (int i = 0; i < 64; i++) void'(model.push_read(written[(i * 37) % 64], 8'hFF));
+    wait_quiet($sformatf("%s tile reads", label));
+    tile_rate = model.rate(0, first + 128, first + 512 - 64);
+    flush_and_check(label);
+    $display("%s: tile reads %0.3f sectors a cycle", label, tile_rate);
+    if (tile_rate < 1.0) model.fail($sformatf("%s: tile reads return %0.3f sectors a cycle, below 1.0", label, tile_rate));
+  endtask
+
+  // +encode_disable=123 repeats the rounds with each digit written to the
+  // register in turn, and the figures give the slowest round.
+  task automatic run_workload();
+    string values;
+    int trip;
+    real write_rate, read_rate, tile_rate, sector_rate, format_rate;
+    real write_least = 1.0e9;
+    real read_least = 1.0e9;
+    if (!$value$plusargs("round_trip=%d", trip)) trip = 128;
+    if (!$value$plusargs("encode_disable=%s", values)) values = "";
+    start_run(values.len() > 0 ? 48000 + 16000 * values.len() : 40000, 16);
+    model.dram_settings(16, 16, 100, 100, 100, 1);
+
+    void'(model.push_config(0, 32'h0000_0000));
+    void'(model.push_config(1, 32'hFF33_6699));
+    void'(model.push_config(8, 32'h03));
+    for (int line = 0; line < 16; line++) void'(model.push_read(model.tile_at(line, 9 * line, line % 2, 0), 8'h01));
+    wait_quiet("workload warm-up");
+    model.dram_settings(trip, trip, 100, 100, 100, 1);
+
+    // D4 tiles alone, ahead of the encode_disable rounds
+    if (values.len() > 0) begin
+      d4_round("D4 tiles", KIND_D4, 2'd0, tile_rate);
+      read_least = tile_rate;
+      d4_round("D2 tiles under encode_disable 1", KIND_D2, 2'd1, tile_rate);
+      if (tile_rate < read_least) read_least = tile_rate;
+    end
+
+    for (int round = 0; round < (values.len() > 0 ? values.len() : 1); round++) begin
+      int value = -1;
+      if (values.len() > 0) begin
+        value = int'(values[round]) - int'("0");
+        if (value < 0 || value > 3) model.fail($sformatf("encode_disable value %s is not a digit from 0 to 3", values));
+      end
+      workload_round(trip, value, write_rate, tile_rate, sector_rate, format_rate);
+      read_rate = tile_rate < sector_rate ? tile_rate : sector_rate;
+      if (format_rate < read_rate) read_rate = format_rate;
+      if (write_rate < write_least) write_least = write_rate;
+      if (read_rate < read_least) read_least = read_rate;
+    end
+    $display("FIGURE write_sectors_per_cycle %0.3f", write_least);
+    $display("FIGURE read_sectors_per_cycle %0.3f", read_least);
     $display("FIGURE cycles %0d", model.cycle);
-    if (write_rate < 1.0) model.fail($sformatf("full-tile writes sustain %0.3f sectors a cycle, below 1.0", write_rate));
-    if (tile_rate < 1.0) model.fail($sformatf("tile reads return %0.3f sectors a cycle, below 1.0", tile_rate));
-    if (sector_rate < 1.0) model.fail($sformatf("single-sector reads return %0.3f sectors a cycle, below 1.0", sector_rate));
   endtask
 
   // ==========================================================================
@@ -626,6 +689,55 @@
     for (int i = 0; i < 6; i++) void'(model.push_read(early[i], 8'hFF));
     for (int i = 0; i < 6; i++) void'(model.push_read(model.tile_at(52, 100 + i, i % 2, 2 * i + 1), 8'hFF));
     flush_and_check("metadata base back");
+
+    // every clear value locked by its own enable, after a reset
+    apply_reset(16, 1);
+    model.dram_settings(40, 40, 100, 100, 100, 1);
+    clear_value_locks();
+  endtask
+
+  // Each value takes a junk write and then its own value before its enable,
+  // while the values below it are already locked. A lock that is set early,
+  // set by another bit or kept over the reset turns the constant tile of the
+  // value into D2. A write while it is enabled and one after its enable bit
+  // is cleared must both be ignored.
+  task automatic clear_value_locks();
+    bit [31:0] kept [8];
+    bit [31:0] ignored [8];
+    bit [39:0] tiles [8][4];
+    int mark;
+    for (int k = 0; k < 8; k++) begin
+      kept[k] = 32'h9E37_79B9 * 32'(k + 1);
+      ignored[k] = ~kept[k];
+      for (int i = 0; i < 4; i++) tiles[k][i] = model.tile_at(60, 120 + k, k % 2, i);
+      void'(model.push_config(k, ignored[k]));
+    end
+
+    mark = model.command_log.size();
+    for (int k = 0; k < 8; k++) begin
+      void'(model.push_config(k, kept[k]));
+      void'(model.push_config(8, 32'(1 << k)));
+      void'(model.push_write_tile(tiles[k][0], 8'hFF, constant_tile(kept[k])));
+      void'(model.push_config(k, ignored[k]));
+      void'(model.push_write_tile(tiles[k][1], 8'hFF, constant_tile(ignored[k])));
+      void'(model.push_config(8, 32'h00));
+      void'(model.push_config(k, ignored[k]));
+      void'(model.push_config(8, 32'(1 << k)));
+      void'(model.push_write_tile(tiles[k][2], 8'hFF, constant_tile(kept[k])));
+      void'(model.push_write_tile(tiles[k][3], 8'hFF, constant_tile(ignored[k])));
+      void'(model.push_read(tiles[k][0], 8'hFF));
+    end
+    wait_quiet("clear-value locks");
+
+    for (int k = 0; k < 8; k++) begin
+      string label = $sformatf("clear value %0d", k);
+      model.check_tile_write($sformatf("%s written before its enable", label), mark, tiles[k][0], 4'(k + 1));
+      model.check_tile_write($sformatf("%s written while enabled", label), mark, tiles[k][1], STATE_D2);
+      model.check_tile_write($sformatf("%s enabled again", label), mark, tiles[k][2], 4'(k + 1));
+      model.check_tile_write($sformatf("%s written while disabled", label), mark, tiles[k][3], STATE_D2);
+      void'(model.push_read(tiles[k][2], model.random_rows()));
+    end
+    flush_and_check("clear-value locks");
   endtask
 
   // ==========================================================================
@@ -903,6 +1015,173 @@
   endtask
 
   // ==========================================================================
+  // Run: encoding disable register
+  // ==========================================================================
+
+  // State that a D2, a D4 and an uncompressed tile take under each value of
+  // encode_disable, as the encoding order gives it.
+  localparam bit [3:0] DISABLED_STATE [4][3] = '{
+    '{STATE_D2,  STATE_D4,  STATE_RAW},
+    '{STATE_D4,  STATE_D4,  STATE_RAW},
+    '{STATE_D2,  STATE_RAW, STATE_RAW},
+    '{STATE_RAW, STATE_RAW, STATE_RAW}};
+  localparam int TILE_KINDS [3] = '{KIND_D2, KIND_D4, KIND_RAW};
+
+  function automatic bit [39:0] round_tile(int round, int index);
+    return model.tile_at(130 + round, 44 + round, round % 2, index);
+  endfunction
+
+  // Written on an idle block, where a write-back would stand out.
+  task automatic write_encode_disable(bit [31:0] value);
+    int mark;
+    wait_quiet("ahead of encode_disable");
+    mark = model.command_log.size();
+    void'(model.push_config(10, value));
+    wait_quiet("encode_disable");
+    model.require(model.command_log.size() == mark,
+                  $sformatf("CONFIG of encode_disable to %h sent %0d DRAM commands", value, model.command_log.size() - mark));
+  endtask
+
+  // Tiles 0 to 5 take the three kinds twice, back to back, so that each kind
+  // meets both packer buffers. Tile 6 is the clear value, tile 7 a flat tile
+  // of another pixel.
+  task automatic encode_round(string label, int round, bit [1:0] value, bit [31:0] clear);
+    int mark = model.command_log.size();
+    for (int i = 0; i < 6; i++) void'(model.push_write_tile(round_tile(round, i), 8'hFF, model.make_tile(TILE_KINDS[i % 3], 0)));
+    void'(model.push_write_tile(round_tile(round, 6), 8'hFF, constant_tile(clear)));
+    void'(model.push_write_tile(round_tile(round, 7), 8'hFF, constant_tile(clear ^ 32'h0001_0000)));
+    wait_quiet(label);
+    for (int i = 0; i < 6; i++) model.check_tile_write(label, mark, round_tile(round, i), DISABLED_STATE[value][i % 3]);
+    model.check_tile_write(label, mark, round_tile(round, 6), 4'd1);
+    model.check_tile_write(label, mark, round_tile(round, 7), DISABLED_STATE[value][0]);
+    for (int i = 0; i < 8; i++) read_commands(round_tile(round, i), 8'hFF);
+    read_commands(round_tile(round, 3), 8'h30);
+    read_commands(round_tile(round, 4), 8'h0C);
+  endtask
+
+  // A partial write on an idle block: one READ of the old sectors unless
+  // the tile is constant, and the merged tile stored in the given state.
+  task automatic encode_merge(string label, bit [39:0] tile, bit [7:0] rows, bit [31:0] bytes, int kind, bit [3:0] state);
+    int mark = model.command_log.size();
+    int reads, start;
+    bit constant = model.is_constant(model.state_of(tile));
+    tile_t data = model.near_tile(model.logical(tile), kind, 0);
+    if (rows == 8'hFF) model.fail("bench: encode_merge takes a partial write");
+    if ($countones(rows) == 1) begin
+      int row = 0;
+      while (!rows[row]) row++;
+      void'(model.push_write(tile, row, bytes, data[256*row +: 256]));
+    end else begin
+      void'(model.push_write_tile(tile, rows, data));
+    end
+
+    // A merge on an idle block is longer than the quiet spell of wait_quiet
+    // from its old data to its WRITE, so the WRITE is waited for.
+    start = model.cycle;
+    while (model.commands_to(mark, tile, DRAM_WRITE) == 0 && model.cycle - start < 2000) @(posedge clk);
+    wait_quiet(label);
+    reads = model.commands_to(mark, tile, DRAM_READ);
+    if (reads != (constant ? 0 : 1)) model.fail($sformatf("%s: %0d READs of the old tile", label, reads));
+    model.check_tile_write(label, mark, tile, state);
+    read_commands(tile, 8'hFF);
+  endtask
+
+  task automatic run_encode();
+    bit [31:0] clear = 32'h2B2B_2B2B;
+    bit [39:0] early [4];
+    bit [39:0] late [4];
+    int mark;
+    tile_t data;
+    start_run(60000, 16);
+    model.dram_settings(40, 40, 100, 100, 100, 1);
+    void'(model.push_config(0, clear));
+    void'(model.push_config(8, 32'h01));
+
+    // every value, zero from reset first, junk in bits 31:2
+    encode_round("encode_disable 0 from reset", 0, 2'd0, clear);
+    for (int value = 1; value < 4; value++) begin
+      write_encode_disable({30'(model.rand64()) | 30'h1, 2'(value)});
+      encode_round($sformatf("encode_disable %0d", value), value, 2'(value), clear);
+    end
+
+    // tiles stored before the changes keep expanding as they were encoded
+    for (int round = 0; round < 3; round++)
+      for (int i = 0; i < 8; i++) read_commands(round_tile(round, i), model.random_rows());
+    model.require_state(round_tile(0, 0), STATE_D2, "D2 tile stored under 0, after 3");
+    model.require_state(round_tile(0, 1), STATE_D4, "D4 tile stored under 0, after 3");
+
+    // bits 31:2 set, then other registers written around it
+    write_encode_disable(32'hFFFF_FFFC);
+    encode_round("encode_disable 0 with bits 31:2 set", 4, 2'd0, clear);
+    write_encode_disable(32'h0000_0002);
+    for (int index = 11; index < 16; index++) void'(model.push_config(index, '1));
+    void'(model.push_config(8, 32'h0000_0001));
+    void'(model.push_config(2, 32'h0000_0001));
+    encode_round("encode_disable 2 behind writes of other registers", 5, 2'd2, clear);
+
+    // CONFIG in mid-traffic. The writes ahead of it, the last with late
+    // data, and a merge whose data comes late keep the old value. The
+    // writes behind it, data queued early, take the new one.
+    write_encode_disable(0);
+    for (int i = 0; i < 4; i++) begin
+      early[i] = model.tile_at(140, 50, 0, i);
+      late[i] = model.tile_at(140, 50, 0, 8 + i);
+    end
+    mark = model.command_log.size();
+    for (int i = 0; i < 3; i++) void'(model.push_write_tile(early[i], 8'hFF, model.make_tile(KIND_D2, 0)));
+    model.beat_lag = 80;
+    void'(model.push_write_tile(early[3], 8'hFF, model.make_tile(KIND_D2, 0)));
+    data = model.near_tile(model.logical(round_tile(0, 0)), KIND_D2, 0);
+    void'(model.push_write(round_tile(0, 0), 5, '1, data[256*5 +: 256]));
+    model.beat_lag = -1;
+    void'(model.push_read(round_tile(0, 1), 8'hFF));
+    void'(model.push_config(10, 32'h1));
+    for (int i = 0; i < 2; i++) void'(model.push_write_tile(late[i], 8'hFF, model.make_tile(KIND_D2, 0)));
+    data = model.near_tile(model.logical(round_tile(0, 3)), KIND_D2, 0);
+    void'(model.push_write(round_tile(0, 3), 2, 32'h0F0F_F0F0, data[256*2 +: 256]));
+    void'(model.push_read(round_tile(0, 0), 8'hFF));
+    void'(model.push_read(round_tile(0, 3), 8'h81));
+    void'(model.push_config(10, 32'h2));
+    void'(model.push_write_tile(late[2], 8'hFF, model.make_tile(KIND_D4, 0)));
+    void'(model.push_config(10, 32'h3));
+    void'(model.push_write_tile(late[3], 8'hFF, model.make_tile(KIND_D2, 0)));
+    wait_quiet("CONFIG in mid-traffic");
+    for (int i = 0; i < 4; i++) model.check_tile_write("write ahead of the CONFIG", mark, early[i], STATE_D2);
+    model.check_tile_write("merge ahead of the CONFIG", mark, round_tile(0, 0), STATE_D2);
+    for (int i = 0; i < 2; i++) model.check_tile_write("write behind CONFIG 1", mark, late[i], STATE_D4);
+    model.check_tile_write("merge behind CONFIG 1", mark, round_tile(0, 3), STATE_D4);
+    model.check_tile_write("D4 tile behind CONFIG 2", mark, late[2], STATE_RAW);
+    model.check_tile_write("D2 tile behind CONFIG 3", mark, late[3], STATE_RAW);
+    for (int i = 0; i < 4; i++) begin
+      read_commands(early[i], 8'hFF);
+      read_commands(late[i], 8'hFF);
+    end
+
+    // merges into compressed tiles, encoded again under the value in force
+    write_encode_disable(1);
+    encode_merge("merge into D2 with D2 disabled", round_tile(4, 0), 8'h02, '1, KIND_D2, STATE_D4);
+    encode_merge("partial tile into D2 with D2 disabled", round_tile(4, 3), 8'h0F, '1, KIND_D2, STATE_D4);
+    encode_merge("merge into a constant with D2 disabled", round_tile(4, 6), 8'h40, 32'h00FF_FF00, KIND_D2, STATE_D4);
+    write_encode_disable(3);
+    encode_merge("merge into D2 with both disabled", round_tile(4, 7), 8'h80, 32'hF000_000F, KIND_D2, STATE_RAW);
+    write_encode_disable(2);
+    encode_merge("merge into D2 with D4 disabled", round_tile(5, 0), 8'h10, '1, KIND_D2, STATE_D2);
+    encode_merge("merge into D4 with D4 disabled", round_tile(4, 1), 8'h24, '1, KIND_D4, STATE_RAW);
+    flush_and_check("encode_disable");
+
+    // a reset clears the register
+    write_encode_disable(3);
+    encode_round("encode_disable 3 ahead of a reset", 6, 2'd3, clear);
+    apply_reset(12, 1);
+    model.dram_settings(40, 40, 100, 100, 100, 1);
+    void'(model.push_config(0, clear));
+    void'(model.push_config(8, 32'h01));
+    encode_round("encode_disable 0 after a reset", 7, 2'd0, clear);
+    flush_and_check("encode_disable after a reset");
+    $display("FIGURE cycles %0d", model.cycle);
+  endtask
+
+  // ==========================================================================
   // Run: random traffic
   // ==========================================================================
 
@@ -962,6 +1241,7 @@
           "review":       run_review();
           "merge":        run_merge();
           "random":       run_random();
+          "encode":       run_encode();
           default:        model.fail($sformatf("no run named %s", name));
         endcase
         model.finish_run();
