// ============================================================================
// cmc_tb_pkg.sv : tile formats and reference encoder for cmc_tb
// ============================================================================

`timescale 1ns/1ps

package cmc_tb_pkg;

  typedef bit [255:0]  sector_t;
  typedef bit [2047:0] tile_t;

  localparam bit [3:0] STATE_RAW = 4'd0;
  localparam bit [3:0] STATE_D2  = 4'd9;
  localparam bit [3:0] STATE_D4  = 4'd10;

  // largest range of channels 3 to 0 in each delta format
  localparam bit [31:0] D2_LIMIT = 32'h01_03_03_03;
  localparam bit [31:0] D4_LIMIT = 32'h03_0F_0F_0F;

  // tile kinds made by the generators
  localparam int KIND_RAW      = 0;
  localparam int KIND_CONSTANT = 1;
  localparam int KIND_D2       = 2;
  localparam int KIND_D4       = 3;

  // request and DRAM command codes
  localparam bit [4:0] OP_READ       = 5'd1;
  localparam bit [4:0] OP_WRITE      = 5'd2;
  localparam bit [4:0] OP_WRITE_TILE = 5'd3;
  localparam bit [4:0] OP_CONFIG     = 5'd4;
  localparam bit [4:0] OP_FLUSH      = 5'd5;

  localparam bit [1:0] DRAM_READ         = 2'd0;
  localparam bit [1:0] DRAM_WRITE        = 2'd1;
  localparam bit [1:0] DRAM_WRITE_MASKED = 2'd2;

  // credits and outstanding reads
  localparam int REQUEST_CREDITS = 8;
  localparam int WRITE_CREDITS   = 64;
  localparam int READ_CREDITS    = 255;
  localparam int TILE_READS      = 130;
  localparam int ALL_READS       = TILE_READS + 2;

  // Metadata lives in one of two regions, at base register 0 (after reset)
  // or META_OTHER, each as large as the 36-bit line index. Unwritten sectors
  // there read as zero, every other unwritten sector as a hash of its
  // address. Every data tag has a bit at or above DATA_TAG_BIT set, so that
  // data lies above both regions while its other upper bits still toggle.
  localparam bit [31:0] META_OTHER   = 32'h0200_0000;
  localparam bit [42:0] WINDOW_SIZE  = 43'd1 << 36;
  localparam int        DATA_TAG_BIT = 22;

  // A request waits gap idle cycles after the one before it. A write beat
  // goes lag cycles after its request at the earliest, or at any time,
  // before its request too, where lag is negative.
  typedef struct {
    bit [79:0] word;
    int        id;
    int        gap;
  } request_t;

  typedef struct {
    sector_t data;
    int      id;
    int      lag;
  } beat_t;

  // one expected l2_rdata beat; check is clear where it cannot be predicted
  typedef struct {
    sector_t data;
    bit      check;
    int      id;
    int      row;
  } expect_t;

  // ==========================================================================
  // Unwritten data
  // ==========================================================================

  function automatic bit [63:0] mix64(bit [63:0] value);
    value += 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // contents of a data sector that was never written
  function automatic sector_t hash_sector(bit [42:0] address);
    /* verilator no_inline_task */
    sector_t value;
    for (int i = 0; i < 4; i++) value[64*i +: 64] = mix64({19'd0, address, 2'(i)});
    return value;
  endfunction

  // ==========================================================================
  // Pixels and byte masks
  // ==========================================================================

  function automatic bit [31:0] pixel_of(tile_t tile, int row, int column);
    return tile[256*row + 32*column +: 32];
  endfunction

  function automatic sector_t byte_mask_bits(bit [31:0] bytes);
    /* verilator no_inline_task */
    sector_t bits;
    for (int b = 0; b < 32; b++) bits[8*b +: 8] = {8{bytes[b]}};
    return bits;
  endfunction

  function automatic tile_t constant_tile(bit [31:0] value);
    return {64{value}};
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================

  // The larger functions carry Verilator's no_inline_task pragma. Inlined
  // into every caller, they made the generated C++ grow past a gigabyte.

  function automatic void channel_bounds(tile_t tile, output bit [31:0] low, output bit [31:0] high);
    /* verilator no_inline_task */
    low  = '1;
    high = '0;
    for (int p = 0; p < 64; p++)
      for (int ch = 0; ch < 4; ch++) begin
        bit [7:0] value = tile[32*p + 8*ch +: 8];
        if (value < low[8*ch +: 8])  low[8*ch +: 8]  = value;
        if (value > high[8*ch +: 8]) high[8*ch +: 8] = value;
      end
  endfunction

  function automatic bit fits(bit [31:0] low, bit [31:0] high, bit [31:0] limit);
    for (int ch = 0; ch < 4; ch++)
      if (high[8*ch +: 8] - low[8*ch +: 8] > limit[8*ch +: 8]) return 0;
    return 1;
  endfunction

  // state of a full tile, in the order constant, D2, D4, uncompressed
  function automatic bit [3:0] encode_state(tile_t tile, bit [255:0] clear_value, bit [7:0] clear_enable);
    /* verilator no_inline_task */
    bit [31:0] low, high;
    if (tile == constant_tile(pixel_of(tile, 0, 0)))
      for (int k = 0; k < 8; k++)
        if (clear_enable[k] && clear_value[32*k +: 32] == pixel_of(tile, 0, 0)) return 4'(k + 1);
    channel_bounds(tile, low, high);
    if (fits(low, high, D2_LIMIT)) return STATE_D2;
    if (fits(low, high, D4_LIMIT)) return STATE_D4;
    return STATE_RAW;
  endfunction

  // sectors that a tile of this state occupies in DRAM
  function automatic int stored_sectors(bit [3:0] state);
    if (state >= 1 && state <= 8) return 0;
    if (state == STATE_D2) return 2;
    if (state == STATE_D4) return 4;
    return 8;
  endfunction

  // DRAM image of a tile in a given state, compressed sectors first
  function automatic tile_t pack_tile(tile_t tile, bit [3:0] state);
    /* verilator no_inline_task */
    tile_t packed_sectors;
    bit [31:0] low, high;
    if (state != STATE_D2 && state != STATE_D4) return tile;
    channel_bounds(tile, low, high);
    packed_sectors = '0;
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < 8; column++) begin
        bit [31:0] delta;
        bit [31:0] value = pixel_of(tile, row, column);
        for (int ch = 0; ch < 4; ch++) delta[8*ch +: 8] = value[8*ch +: 8] - low[8*ch +: 8];
        if (state == STATE_D2) begin
          int k = row / 4;
          int j = 8 * (row - 4 * k) + column;
          packed_sectors[256*k + 32 + 7*j +: 7] = {delta[24], delta[17:16], delta[9:8], delta[1:0]};
        end else begin
          int k = row / 2;
          int j = 8 * (row - 2 * k) + column;
          packed_sectors[256*k + 32 + 14*j +: 14] = {delta[25:24], delta[19:16], delta[11:8], delta[3:0]};
        end
      end
    for (int k = 0; k < stored_sectors(state); k++) packed_sectors[256*k +: 32] = low;
    return packed_sectors;
  endfunction

  // channel ranges that a generated tile of each kind keeps to
  function automatic bit [31:0] kind_limit(int kind);
    case (kind)
      KIND_D2: return D2_LIMIT;
      KIND_D4: return D4_LIMIT;
      KIND_CONSTANT: return 32'h0;
      default: return 32'hFF_FF_FF_FF;
    endcase
  endfunction

  // A flat tile with one low and one high pixel in one channel, at
  // neighbouring columns of one row. Index 0 to 31 walks every column and
  // channel. The spread passes the D2 range, or the D4 range at every
  // other column of a channel.
  function automatic tile_t outlier_tile(bit [31:0] pixel, int index, output int row);
    /* verilator no_inline_task */
    tile_t tile = constant_tile(pixel);
    int channel = index % 4;
    int column = index / 4 % 8;
    int step = (channel == 3) ? 1 : 2;
    if ((column + channel) % 2 == 1) step *= (channel == 3) ? 2 : 4;
    row = (column + channel) % 8;
    tile[256*row + 32*column + 8*channel +: 8] = pixel[8*channel +: 8] - 8'(step);
    tile[256*row + 32*((column + 1) % 8) + 8*channel +: 8] = pixel[8*channel +: 8] + 8'(step);
    return tile;
  endfunction

  // ==========================================================================
  // Expander
  // ==========================================================================

  function automatic bit [31:0] add_channels(bit [31:0] base, bit [31:0] delta);
    bit [31:0] sum;
    for (int ch = 0; ch < 4; ch++) sum[8*ch +: 8] = base[8*ch +: 8] + delta[8*ch +: 8];
    return sum;
  endfunction

  // rows of a tile as a READ returns them, from its DRAM sectors
  function automatic tile_t expand_tile(bit [3:0] state, tile_t stored, bit [255:0] clear_value);
    /* verilator no_inline_task */
    tile_t tile;
    if (state >= 1 && state <= 8) return constant_tile(clear_value[32*(state - 1) +: 32]);
    if (state != STATE_D2 && state != STATE_D4) return stored;
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < 8; column++) begin
        bit [31:0] delta = '0;
        bit [31:0] base;
        if (state == STATE_D2) begin
          int k = row / 4;
          int j = 8 * (row - 4 * k) + column;
          bit [6:0] field = stored[256*k + 32 + 7*j +: 7];
          base = stored[256*k +: 32];
          delta = {7'd0, field[6], 6'd0, field[5:4], 6'd0, field[3:2], 6'd0, field[1:0]};
        end else begin
          int k = row / 2;
          int j = 8 * (row - 2 * k) + column;
          bit [13:0] field = stored[256*k + 32 + 14*j +: 14];
          base = stored[256*k +: 32];
          delta = {6'd0, field[13:12], 4'd0, field[11:8], 4'd0, field[7:4], 4'd0, field[3:0]};
        end
        tile[256*row + 32*column +: 32] = add_channels(base, delta);
      end
    return tile;
  endfunction

  // DRAM sectors, relative to the tile, that a READ of these rows needs
  function automatic bit [7:0] sectors_for_rows(bit [3:0] state, bit [7:0] rows);
    /* verilator no_inline_task */
    bit [7:0] sectors = '0;
    if (state >= 1 && state <= 8) return '0;
    if (state == STATE_D2) begin
      sectors[0] = |rows[3:0];
      sectors[1] = |rows[7:4];
      return sectors;
    end
    if (state == STATE_D4) begin
      for (int k = 0; k < 4; k++) sectors[k] = |rows[2*k +: 2];
      return sectors;
    end
    return rows;
  endfunction

endpackage
