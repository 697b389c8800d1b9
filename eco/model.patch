--- a/model/cmc_model.py
+++ b/model/cmc_model.py
@@ -25,12 +25,13 @@
 
 REG_CLEAR_ENABLE = 8
 REG_META_BASE = 9
+REG_ENCODE_DISABLE = 10
 
-DeltaFormat = namedtuple("DeltaFormat", "state widths limits sectors rows_per_sector")
+DeltaFormat = namedtuple("DeltaFormat", "state widths limits sectors rows_per_sector disable_bit")
 
 DELTA_FORMATS = (
-    DeltaFormat(D2, (2, 2, 2, 1), (3, 3, 3, 1), 2, 4),
-    DeltaFormat(D4, (4, 4, 4, 2), (15, 15, 15, 3), 4, 2),
+    DeltaFormat(D2, (2, 2, 2, 1), (3, 3, 3, 1), 2, 4, 0),
+    DeltaFormat(D4, (4, 4, 4, 2), (15, 15, 15, 3), 4, 2, 1),
 )
 FORMAT_OF_STATE = {fmt.state: fmt for fmt in DELTA_FORMATS}
 
@@ -92,7 +93,7 @@
 # ------------------------------------------------------------------------------
 # Encoder
 # ------------------------------------------------------------------------------
-def choose_state(tile, clear_values, clear_enable):
+def choose_state(tile, clear_values, clear_enable, encode_disable=0):
     pixels = tile_pixels(tile)
     if all(p == pixels[0] for p in pixels):
         for k in range(8):
@@ -100,6 +101,8 @@
                 return constant_state(k)
     _, ranges = channel_bounds(tile)
     for fmt in DELTA_FORMATS:
+        if (encode_disable >> fmt.disable_bit) & 1:
+            continue
         if all(r <= limit for r, limit in zip(ranges, fmt.limits)):
             return fmt.state
     return RAW
@@ -129,9 +132,9 @@
     return sectors
 
 
-def encode_tile(tile, clear_values, clear_enable):
+def encode_tile(tile, clear_values, clear_enable, encode_disable=0):
     """State of a full tile and the sectors written at the tile's address."""
-    state = choose_state(tile, clear_values, clear_enable)
+    state = choose_state(tile, clear_values, clear_enable, encode_disable)
     if is_constant(state):
         return state, []
     if state == RAW:
@@ -233,6 +236,7 @@
         self.clear_enable = 0
         self.locked = [False] * 8
         self.meta_base = 0
+        self.encode_disable = 0
         self.commands = []
 
     # metadata
@@ -265,7 +269,7 @@
             self.dram[cmd.addr] = merge_bytes(self.dram.get(cmd.addr, 0), value, mask)
 
     def store_tile(self, tile_index, tile):
-        state, sectors = encode_tile(tile, self.clear_values, self.clear_enable)
+        state, sectors = encode_tile(tile, self.clear_values, self.clear_enable, self.encode_disable)
         cmd = tile_write_command(state, sectors, tile_index << 3)
         if cmd:
             self.issue(cmd)
@@ -333,6 +337,8 @@
                     self.locked[k] = True
         elif index == REG_META_BASE:
             self.meta_base = value
+        elif index == REG_ENCODE_DISABLE:
+            self.encode_disable = value & 3
 
     def request(self, op, addr, mask, beats=()):
         """Apply one request; returns the read data of a READ, else []."""
--- a/model/test_cmc_model.py
+++ b/model/test_cmc_model.py
@@ -12,8 +12,8 @@
 
 from cmc_model import (  # noqa: E402
     D2, D4, RAW, OP_CONFIG, OP_READ, OP_WRITE, OP_WRITE_TILE, REG_CLEAR_ENABLE,
-    REG_META_BASE, Command, RequestModel, choose_state, command_word,
-    encode_tile, expand_tile, make_pixel, make_sector,
+    REG_ENCODE_DISABLE, REG_META_BASE, Command, RequestModel, choose_state,
+    command_word, encode_tile, expand_tile, make_pixel, make_sector,
 )
 
 SEED = 20250131
@@ -314,3 +314,132 @@
             model.request(OP_WRITE_TILE, tile, mask, beats)
             for r, data in zip(rows, beats):
                 shadow[tile + r] = data
+
+
+# ------------------------------------------------------------------------------
+# Encoding disable register
+# ------------------------------------------------------------------------------
+TILE_DELTAS = {"D2": (3, 3, 3, 1), "D4": (15, 15, 15, 3), "wide": (16, 0, 0, 0)}
+
+# State of each kind of tile under each register value
+DISABLED_STATES = {
+    0: {"D2": D2, "D4": D4, "wide": RAW},
+    1: {"D2": D4, "D4": D4, "wide": RAW},
+    2: {"D2": D2, "D4": RAW, "wide": RAW},
+    3: {"D2": RAW, "D4": RAW, "wide": RAW},
+}
+WRITTEN_SECTORS = {D2: 2, D4: 4, RAW: 8}
+
+
+def written(commands):
+    return [(c.op, c.length + 1, c.addr) for c in commands]
+
+
+@pytest.mark.parametrize("kind", sorted(TILE_DELTAS))
+@pytest.mark.parametrize("disable", sorted(DISABLED_STATES))
+def test_encode_disable_format(disable, kind):
+    tile = offset_tile([0x20, 0x40, 0x60, 0x80], TILE_DELTAS[kind], row=3, column=5)
+    expected = DISABLED_STATES[disable][kind]
+    model = RequestModel()
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, disable)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, tile)
+    assert model.tile_state(TILE_A >> 3) == expected
+    assert written(model.commands) == [("WRITE", WRITTEN_SECTORS[expected], TILE_A)]
+    assert model.request(OP_READ, TILE_A, 0xFF) == tile
+
+
+@pytest.mark.parametrize("disable", sorted(DISABLED_STATES))
+def test_encode_disable_round_trip(disable):
+    rng = random.Random(f"{SEED}-disable-{disable}")
+    for _ in range(50):
+        for kind, tile in (("D2", random_tile(rng, (3, 3, 3, 1), widest=(3, 1))),
+                           ("D4", random_tile(rng, (15, 15, 15, 3), widest=(1, 15)))):
+            state, sectors = encode_tile(tile, NO_CLEAR, 0, disable)
+            assert state == DISABLED_STATES[disable][kind]
+            assert len(sectors) == WRITTEN_SECTORS[state]
+            assert expand_tile(state, sectors, NO_CLEAR) == tile
+
+
+@pytest.mark.parametrize("disable", sorted(DISABLED_STATES))
+def test_encode_disable_leaves_constant_tiles(disable):
+    pixel = 0x80FF0010
+    model = RequestModel()
+    model.request(OP_CONFIG, 3, pixel)
+    model.request(OP_CONFIG, REG_CLEAR_ENABLE, 0x08)
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, disable)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, flat_tile(pixel))
+    assert model.tile_state(TILE_A >> 3) == 4
+    assert model.commands == []
+
+    # a flat tile with no enabled clear value is a delta tile
+    model.request(OP_WRITE_TILE, TILE_B, 0xFF, flat_tile(pixel + 1))
+    assert model.tile_state(TILE_B >> 3) == DISABLED_STATES[disable]["D2"]
+
+
+def test_encode_disable_reset_value():
+    model = RequestModel()
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, 3)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, d2_tile())
+    assert model.tile_state(TILE_A >> 3) == RAW
+
+    # a reset is a new model on the same DRAM
+    model = RequestModel(model.dram)
+    model.request(OP_WRITE_TILE, TILE_B, 0xFF, d2_tile())
+    assert model.tile_state(TILE_B >> 3) == D2
+
+
+@pytest.mark.parametrize("value, d2_state, d4_state", [
+    (0x00000004, D2, D4),
+    (0xFFFFFFFC, D2, D4),
+    (0xFFFFFFFD, D4, D4),
+    (0xFFFFFFFE, D2, RAW),
+    (0xFFFFFFFF, RAW, RAW),
+])
+def test_encode_disable_ignores_high_bits(value, d2_state, d4_state):
+    model = RequestModel()
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, value)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, d2_tile())
+    model.request(OP_WRITE_TILE, TILE_B, 0xFF, offset_tile([0, 0, 0, 0], (15, 0, 0, 0)))
+    assert model.tile_state(TILE_A >> 3) == d2_state
+    assert model.tile_state(TILE_B >> 3) == d4_state
+
+
+@pytest.mark.parametrize("index", range(11, 16))
+def test_registers_above_encode_disable_ignored(index):
+    model = RequestModel()
+    model.request(OP_CONFIG, index, 0xFFFFFFFF)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, d2_tile())
+    assert model.tile_state(TILE_A >> 3) == D2
+
+
+def test_encode_disable_keeps_stored_tiles():
+    model = RequestModel()
+    tile = d2_tile()
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, tile)
+    model.commands.clear()
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, 3)
+    assert model.commands == []
+    assert model.tile_state(TILE_A >> 3) == D2
+    assert model.request(OP_READ, TILE_A, 0x30) == [tile[4], tile[5]]
+    assert model.commands == [Command("READ", 0, TILE_A + 1, ())]
+
+
+@pytest.mark.parametrize("before, after", [(0, 1), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3)])
+def test_merge_encodes_under_current_value(before, after):
+    model = RequestModel()
+    tile = d2_tile()
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, before)
+    model.request(OP_WRITE_TILE, TILE_A, 0xFF, tile)
+    stored = DISABLED_STATES[before]["D2"]
+    model.request(OP_CONFIG, REG_ENCODE_DISABLE, after)
+    model.commands.clear()
+
+    # the new byte keeps the deltas of the tile inside D2
+    model.request(OP_WRITE, TILE_A + 2, 0x1, [0x41])
+    expected = DISABLED_STATES[after]["D2"]
+    assert written(model.commands) == [
+        ("READ", WRITTEN_SECTORS[stored], TILE_A), ("WRITE", WRITTEN_SECTORS[expected], TILE_A)]
+    assert model.tile_state(TILE_A >> 3) == expected
+    merged = list(tile)
+    merged[2] = (tile[2] & ~0xFF) | 0x41
+    assert model.request(OP_READ, TILE_A, 0xFF) == merged
