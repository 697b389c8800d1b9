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
@@ -1173,7 +1193,7 @@
           rows = 8'(rand_range(1, 254));
           bytes = '1;
         end
-        if (bytes == 0 && is_compressed(state_of(tile)) && encode_state(logical(tile), cfg_clear, cfg_enable) != state_of(tile))
+        if (bytes == 0 && is_compressed(state_of(tile)) && encode(logical(tile)) != state_of(tile))
           bytes = '1;
         if (ref_ambiguous(tile, rows, bytes, data)) void'(push_read(tile, random_rows()));
         if (is_write) begin
