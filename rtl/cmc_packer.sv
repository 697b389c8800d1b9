// ===========================================================================
// cmc_packer.sv : tile buffers, format choice and DRAM writes
// ===========================================================================

module cmc_packer #(
    parameter int PACK_TILES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [1:0]   in_dest,
    input  logic [4:0]   in_tag,
    input  logic [2:0]   in_row,
    input  logic [31:0]  in_bytes,
    input  logic [39:0]  in_tile,
    input  logic         in_last,

    input  logic         mt_valid,
    output logic         mt_ready,
    input  logic [255:0] mt_data,
    input  logic [4:0]   mt_tag,
    input  logic [39:0]  mt_tile,
    input  logic         mt_last,

    input  logic [255:0] clear_value,
    input  logic [7:0]   clear_enable,

    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [47:0]  cmd,
    output logic [3:0]   cmd_beats,

    output logic         wd_valid,
    input  logic         wd_ready,
    output logic [255:0] wd_data,

    output logic         done_valid,
    input  logic         done_ready,
    output logic [4:0]   done_tag,
    output logic         done_has_state,
    output logic [3:0]   done_state
);

    // A request takes one record from its first beat until its data and
    // completion are out. One record more than buffers lets the next tile
    // fill a buffer row by row while the last tile of that buffer drains.
    localparam int ROWS        = 8 * PACK_TILES;
    localparam int RECORDS     = PACK_TILES + 1;
    localparam int BUFFER_BITS = (PACK_TILES > 1) ? $clog2(PACK_TILES) : 1;
    localparam int RECORD_BITS = $clog2(RECORDS);
    localparam int ROW_BITS    = $clog2(ROWS);

    localparam logic [1:0] FORMAT_RAW      = 2'd0;
    localparam logic [1:0] FORMAT_CONSTANT = 2'd1;
    localparam logic [1:0] FORMAT_D2       = 2'd2;
    localparam logic [1:0] FORMAT_D4       = 2'd3;

    localparam logic [1:0] MODE_RAW  = 2'd0;
    localparam logic [1:0] MODE_MASK = 2'd1;
    localparam logic [1:0] MODE_D2   = 2'd2;
    localparam logic [1:0] MODE_D4   = 2'd3;

    localparam logic [1:0] OP_WRITE        = 2'd1;
    localparam logic [1:0] OP_WRITE_MASKED = 2'd2;

    localparam logic [3:0] STATE_D2 = 4'd9;
    localparam logic [3:0] STATE_D4 = 4'd10;

    function automatic logic [7:0] lowest_bit(input logic [7:0] value);
        return value & (~value + 8'd1);
    endfunction

    function automatic logic [2:0] bit_index(input logic [7:0] onehot);
        logic [2:0] index;
        index = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (onehot[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [BUFFER_BITS-1:0] next_buffer(input logic [BUFFER_BITS-1:0] value);
        return (32'(value) == PACK_TILES - 1) ? '0 : value + 1'b1;
    endfunction

    function automatic logic [RECORD_BITS-1:0] next_record(input logic [RECORD_BITS-1:0] value);
        return (32'(value) == RECORDS - 1) ? '0 : value + 1'b1;
    endfunction

    // -----------------------------------------------------------------------
    // Record state
    // -----------------------------------------------------------------------
    logic [RECORDS-1:0]     record_used;
    logic [RECORDS-1:0]     record_ready;
    logic [RECORDS-1:0]     record_cmd_done;
    logic [RECORDS-1:0]     record_data_done;
    logic [RECORDS-1:0]     record_done_sent;

    logic                   record_encode  [RECORDS];
    logic [4:0]             record_tag     [RECORDS];
    logic [39:0]            record_tile    [RECORDS];
    logic [31:0]            record_bytes   [RECORDS];
    logic [BUFFER_BITS-1:0] record_buffer  [RECORDS];
    logic [1:0]             record_format  [RECORDS];
    logic [3:0]             record_state   [RECORDS];
    logic [31:0]            record_base    [RECORDS];
    logic [7:0]             record_sectors [RECORDS];

    // -----------------------------------------------------------------------
    // Input choice
    // -----------------------------------------------------------------------
    // A request is taken whole from one input. When both wait, the inputs
    // take turns, so merged tiles cannot be held off by the write path.
    logic                   source_active;
    logic                   source_merge;
    logic                   merge_turn;
    logic [2:0]             merge_row;
    logic                   pick_merge;
    logic [BUFFER_BITS-1:0] fill_buffer;
    logic [RECORD_BITS-1:0] alloc_record;

    logic                   fill_valid;
    logic [255:0]           fill_data;
    logic [2:0]             fill_row;
    logic                   fill_last;
    logic                   fill_encode;
    logic [4:0]             fill_tag;
    logic [39:0]            fill_tile;
    logic [ROW_BITS-1:0]    fill_index;
    logic [ROWS-1:0]        row_busy;
    logic                   can_accept;
    logic                   fire;
    logic                   fire_first;
    logic                   fire_last;

    assign pick_merge = source_active ? source_merge : (mt_valid && (!in_valid || merge_turn));

    assign fill_valid  = pick_merge ? mt_valid : in_valid;
    assign fill_data   = pick_merge ? mt_data : in_data;
    assign fill_row    = pick_merge ? merge_row : in_row;
    assign fill_last   = pick_merge ? mt_last : in_last;
    assign fill_encode = pick_merge || (in_dest == 2'd0);
    assign fill_tag    = pick_merge ? mt_tag : in_tag;
    assign fill_tile   = pick_merge ? mt_tile : in_tile;
    assign fill_index  = ROW_BITS'({fill_buffer, fill_row});

    assign can_accept = (source_active || !record_used[alloc_record]) && !row_busy[fill_index];
    assign fire       = fill_valid && can_accept;
    assign fire_first = fire && !source_active;
    assign fire_last  = fire && fill_last;
    assign in_ready   = !pick_merge && can_accept;
    assign mt_ready   = pick_merge && can_accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            source_active <= 1'b0;
            source_merge  <= 1'b0;
            merge_turn    <= 1'b0;
            merge_row     <= 3'd0;
            alloc_record  <= '0;
        end else begin
            if (fire_first) begin
                source_merge <= pick_merge;
                merge_turn   <= !pick_merge;
            end
            if (fire) begin
                source_active <= !fill_last;
            end
            if (fire && pick_merge) begin
                merge_row <= fill_last ? 3'd0 : merge_row + 3'd1;
            end
            if (fire_last) begin
                alloc_record <= next_record(alloc_record);
            end
        end
    end

    // Buffers are taken in turn
    if (PACK_TILES > 1) begin : g_buffer_turn
        always_ff @(posedge clk) begin
            if (reset) begin
                fill_buffer <= '0;
            end else if (fire_last) begin
                fill_buffer <= next_buffer(fill_buffer);
            end
        end
    end else begin : g_single_buffer
        assign fill_buffer = '0;
    end

    // -----------------------------------------------------------------------
    // Tile buffers
    // -----------------------------------------------------------------------
    // Each row of each buffer has its own clock gate, so a row loads the
    // fill bus with no enable multiplexer.
    logic [255:0] row_data [ROWS];

    for (genvar i = 0; i < ROWS; i++) begin : g_row
        logic         row_clk;
        logic [255:0] data;

        cmc_clock_gate u_gate (
            .clk         (clk),
            .enable      (fire && (fill_index == ROW_BITS'(i))),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            data <= fill_data;
        end

        assign row_data[i] = data;
    end

    // -----------------------------------------------------------------------
    // Range reduction, stage A: pairs, then pairs of pairs
    // -----------------------------------------------------------------------
    logic [7:0]             reduce_low  [4][2];
    logic [7:0]             reduce_high [4][2];
    logic [7:0]             stage_low   [4][2];
    logic [7:0]             stage_high  [4][2];
    logic                   stage_valid;
    logic                   stage_first;
    logic                   stage_last;
    logic [2:0]             stage_row;
    logic [RECORD_BITS-1:0] stage_record;

    // Both inputs are reduced side by side and the choice is made on the
    // results, so the input select, which waits on the turn and both valids,
    // drives one multiplexer level ahead of stage A's registers and not the
    // two comparator levels behind it.
    logic [63:0] source_low  [2];
    logic [63:0] source_high [2];

    always_comb begin
        logic [255:0] data;
        logic [7:0]   pixel_a;
        logic [7:0]   pixel_b;
        logic [7:0]   pair_low  [4];
        logic [7:0]   pair_high [4];
        logic [7:0]   quad_low;
        logic [7:0]   quad_high;
        for (int s = 0; s < 2; s++) begin
            data = (s == 0) ? in_data : mt_data;
            for (int ch = 0; ch < 4; ch++) begin
                for (int p = 0; p < 4; p++) begin
                    pixel_a = data[64 * p + 8 * ch +: 8];
                    pixel_b = data[64 * p + 32 + 8 * ch +: 8];
                    pair_low[p]  = (pixel_a < pixel_b) ? pixel_a : pixel_b;
                    pair_high[p] = (pixel_a < pixel_b) ? pixel_b : pixel_a;
                end
                for (int q = 0; q < 2; q++) begin
                    quad_low  = (pair_low[2 * q] < pair_low[2 * q + 1]) ? pair_low[2 * q]
                                                                       : pair_low[2 * q + 1];
                    quad_high = (pair_high[2 * q] < pair_high[2 * q + 1]) ? pair_high[2 * q + 1]
                                                                         : pair_high[2 * q];
                    source_low[s][16 * ch + 8 * q +: 8]  = quad_low;
                    source_high[s][16 * ch + 8 * q +: 8] = quad_high;
                end
            end
        end
        for (int ch = 0; ch < 4; ch++) begin
            for (int q = 0; q < 2; q++) begin
                reduce_low[ch][q]  = pick_merge ? source_low[1][16 * ch + 8 * q +: 8]
                                                : source_low[0][16 * ch + 8 * q +: 8];
                reduce_high[ch][q] = pick_merge ? source_high[1][16 * ch + 8 * q +: 8]
                                                : source_high[0][16 * ch + 8 * q +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        stage_low    <= reduce_low;
        stage_high   <= reduce_high;
        stage_first  <= fire_first;
        stage_last   <= fill_last;
        stage_row    <= fill_row;
        stage_record <= alloc_record;
    end

    // -----------------------------------------------------------------------
    // Range reduction, stage B: the sector, then the tile so far
    // -----------------------------------------------------------------------
    logic [7:0]             sector_low  [4];
    logic [7:0]             sector_high [4];
    logic [7:0]             tile_low    [4];
    logic [7:0]             tile_high   [4];
    logic [7:0]             tile_sectors;
    logic                   decide;
    logic [RECORD_BITS-1:0] tile_record;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            sector_low[ch]  = (stage_low[ch][0] < stage_low[ch][1]) ? stage_low[ch][0] : stage_low[ch][1];
            sector_high[ch] = (stage_high[ch][0] < stage_high[ch][1]) ? stage_high[ch][1] : stage_high[ch][0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decide <= 1'b0;
        end else begin
            decide <= stage_valid && stage_last;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            for (int ch = 0; ch < 4; ch++) begin
                if (stage_first || (sector_low[ch] < tile_low[ch])) begin
                    tile_low[ch] <= sector_low[ch];
                end
                if (stage_first || (sector_high[ch] > tile_high[ch])) begin
                    tile_high[ch] <= sector_high[ch];
                end
            end
            tile_sectors <= (stage_first ? 8'd0 : tile_sectors) | (8'd1 << stage_row);
            tile_record  <= stage_record;
        end
    end

    // -----------------------------------------------------------------------
    // Format choice
    // -----------------------------------------------------------------------
    logic [7:0]  tile_range [4];
    logic        fits_d2;
    logic        fits_d4;
    logic        all_equal;
    logic [31:0] tile_base;
    logic [7:0]  clear_match;
    logic [7:0]  clear_first;
    logic [1:0]  decided_format;
    logic [3:0]  decided_state;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            tile_range[ch] = tile_high[ch] - tile_low[ch];
        end
    end

    assign fits_d2   = (tile_range[0] < 8'd4) && (tile_range[1] < 8'd4) && (tile_range[2] < 8'd4)
                       && (tile_range[3] < 8'd2);
    assign fits_d4   = (tile_range[0] < 8'd16) && (tile_range[1] < 8'd16) && (tile_range[2] < 8'd16)
                       && (tile_range[3] < 8'd4);
    assign all_equal = (tile_range[0] == 8'd0) && (tile_range[1] == 8'd0) && (tile_range[2] == 8'd0)
                       && (tile_range[3] == 8'd0);
    assign tile_base = {tile_low[3], tile_low[2], tile_low[1], tile_low[0]};

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            clear_match[k] = clear_enable[k] && (clear_value[32 * k +: 32] == tile_base);
        end
    end

    assign clear_first = lowest_bit(clear_match);

    always_comb begin
        if (all_equal && (clear_match != 8'd0)) begin
            decided_format = FORMAT_CONSTANT;
            decided_state  = {1'b0, bit_index(clear_first)} + 4'd1;
        end else if (fits_d2) begin
            decided_format = FORMAT_D2;
            decided_state  = STATE_D2;
        end else if (fits_d4) begin
            decided_format = FORMAT_D4;
            decided_state  = STATE_D4;
        end else begin
            decided_format = FORMAT_RAW;
            decided_state  = 4'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------
    // The request fields load at the first beat and the result fields at the
    // choice, each through a clock gate of its own.
    logic [RECORDS-1:0] record_release;
    logic [RECORDS-1:0] cmd_skip_mark;
    logic [RECORDS-1:0] cmd_grant_mark;
    logic [RECORDS-1:0] data_done_mark;
    logic [RECORDS-1:0] done_sent_mark;

    for (genvar i = 0; i < RECORDS; i++) begin : g_record
        logic                   request_clk;
        logic                   result_clk;
        logic                   encode;
        logic [4:0]             tag;
        logic [39:0]            tile;
        logic [31:0]            bytes;
        logic [1:0]             format;
        logic [3:0]             state;
        logic [31:0]            base;
        logic [7:0]             sectors;

        cmc_clock_gate u_request_gate (
            .clk         (clk),
            .enable      (fire_first && (alloc_record == RECORD_BITS'(i))),
            .test_enable (scan_en),
            .gated_clk   (request_clk)
        );

        cmc_clock_gate u_result_gate (
            .clk         (clk),
            .enable      (decide && (tile_record == RECORD_BITS'(i))),
            .test_enable (scan_en),
            .gated_clk   (result_clk)
        );

        always_ff @(posedge request_clk) begin
            encode <= fill_encode;
            tag    <= fill_tag;
            tile   <= fill_tile;
            bytes  <= in_bytes;
        end

        always_ff @(posedge result_clk) begin
            format  <= decided_format;
            state   <= decided_state;
            base    <= tile_base;
            sectors <= tile_sectors;
        end

        assign record_encode[i]  = encode;
        assign record_tag[i]     = tag;
        assign record_tile[i]    = tile;
        assign record_bytes[i]   = bytes;
        assign record_format[i]  = format;
        assign record_state[i]   = state;
        assign record_base[i]    = base;
        assign record_sectors[i] = sectors;

        if (PACK_TILES > 1) begin : g_buffer
            logic [BUFFER_BITS-1:0] buffer;

            always_ff @(posedge request_clk) begin
                buffer <= fill_buffer;
            end

            assign record_buffer[i] = buffer;
        end else begin : g_single_buffer
            assign record_buffer[i] = '0;
        end

        assign record_release[i] = record_data_done[i] && record_done_sent[i];

        always_ff @(posedge clk) begin
            if (reset || record_release[i]) begin
                record_used[i]      <= 1'b0;
                record_ready[i]     <= 1'b0;
                record_cmd_done[i]  <= 1'b0;
                record_data_done[i] <= 1'b0;
                record_done_sent[i] <= 1'b0;
            end else begin
                if (fire_first && (alloc_record == RECORD_BITS'(i))) begin
                    record_used[i] <= 1'b1;
                end
                if (decide && (tile_record == RECORD_BITS'(i))) begin
                    record_ready[i] <= 1'b1;
                end
                if (cmd_skip_mark[i] || cmd_grant_mark[i]) begin
                    record_cmd_done[i] <= 1'b1;
                end
                if (data_done_mark[i]) begin
                    record_data_done[i] <= 1'b1;
                end
                if (done_sent_mark[i]) begin
                    record_done_sent[i] <= 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Command engine
    // -----------------------------------------------------------------------
    logic [RECORD_BITS-1:0] cmd_record;
    logic [7:0]             cmd_left;
    logic                   cmd_started;
    logic                   cmd_last;
    logic [RECORD_BITS-1:0] cmd_owner;

    logic                   cmd_free;
    logic                   cmd_active;
    logic                   cmd_constant;
    logic [7:0]             cmd_sectors;
    logic [7:0]             cmd_onehot;
    logic [7:0]             cmd_rest;
    logic                   cmd_masked;
    logic                   cmd_skip;
    logic                   cmd_issue;
    logic                   cmd_next;

    assign cmd_free     = !cmd_valid || cmd_ready;
    assign cmd_active   = record_ready[cmd_record] && !record_cmd_done[cmd_record];
    assign cmd_constant = record_encode[cmd_record] && (record_format[cmd_record] == FORMAT_CONSTANT);
    assign cmd_sectors  = cmd_started ? cmd_left : record_sectors[cmd_record];
    assign cmd_onehot   = lowest_bit(cmd_sectors);
    assign cmd_rest     = cmd_sectors & ~cmd_onehot;
    assign cmd_masked   = record_bytes[cmd_record] != 32'hffff_ffff;

    // A constant tile passes with no command, but only once the command
    // register is free, so this cursor never laps a command still waiting.
    assign cmd_skip  = cmd_active && cmd_constant && cmd_free;
    assign cmd_issue = cmd_active && !cmd_constant && cmd_free;
    assign cmd_next  = cmd_skip || (cmd_issue && (record_encode[cmd_record] || (cmd_rest == 8'd0)));

    always_comb begin
        cmd_skip_mark  = '0;
        cmd_grant_mark = '0;
        cmd_skip_mark[cmd_record] = cmd_skip;
        cmd_grant_mark[cmd_owner] = cmd_valid && cmd_ready && cmd_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_valid   <= 1'b0;
            cmd_record  <= '0;
            cmd_started <= 1'b0;
        end else begin
            if (cmd_issue) begin
                cmd_valid <= 1'b1;
            end else if (cmd_ready) begin
                cmd_valid <= 1'b0;
            end
            if (cmd_next) begin
                cmd_record  <= next_record(cmd_record);
                cmd_started <= 1'b0;
            end else if (cmd_issue) begin
                cmd_started <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_issue) begin
            cmd_left  <= cmd_rest;
            cmd_owner <= cmd_record;
            if (record_encode[cmd_record]) begin
                cmd_last <= 1'b1;
                case (record_format[cmd_record])
                    FORMAT_D2: begin
                        cmd       <= {OP_WRITE, 3'd1, record_tile[cmd_record], 3'd0};
                        cmd_beats <= 4'd2;
                    end
                    FORMAT_D4: begin
                        cmd       <= {OP_WRITE, 3'd3, record_tile[cmd_record], 3'd0};
                        cmd_beats <= 4'd4;
                    end
                    default: begin
                        cmd       <= {OP_WRITE, 3'd7, record_tile[cmd_record], 3'd0};
                        cmd_beats <= 4'd8;
                    end
                endcase
            end else begin
                cmd_last  <= cmd_rest == 8'd0;
                cmd       <= {cmd_masked ? OP_WRITE_MASKED : OP_WRITE, 3'd0, record_tile[cmd_record],
                              bit_index(cmd_onehot)};
                cmd_beats <= cmd_masked ? 4'd2 : 4'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Data engine
    // -----------------------------------------------------------------------
    // The step register names the rows and the mode of the next beat, so the
    // encoder starts from one-hot selects.
    logic [RECORD_BITS-1:0] data_record;
    logic [7:0]             data_left;
    logic                   data_started;
    logic [2:0]             data_beat;
    logic                   mask_sent;

    logic                   step_valid;
    logic [1:0]             step_mode;
    logic [ROWS-1:0]        step_row0;
    logic [ROWS/2-1:0]      step_row1;
    logic [ROWS/4-1:0]      step_row2;
    logic [ROWS/4-1:0]      step_row3;
    logic [31:0]            step_value;

    logic                   wd_free;
    logic                   step_free;
    logic                   step_taken;
    logic                   data_active;
    logic                   data_encode;
    logic [1:0]             data_format;
    logic [BUFFER_BITS-1:0] data_buffer;
    logic [7:0]             data_sectors;
    logic [7:0]             data_onehot;
    logic [7:0]             data_rest;
    logic                   data_masked;
    logic                   data_skip;
    logic                   data_issue;
    logic                   data_last;
    logic                   data_mask_step;
    logic [1:0]             next_mode;
    logic [ROWS-1:0]        next_row0;
    logic [ROWS/2-1:0]      next_row1;
    logic [ROWS/4-1:0]      next_row2;
    logic [ROWS/4-1:0]      next_row3;
    logic [ROWS-1:0]        rows_done;

    assign wd_free    = !wd_valid || wd_ready;
    assign step_free  = !step_valid || wd_free;
    assign step_taken = step_valid && wd_free;

    assign data_active  = record_ready[data_record] && !record_data_done[data_record];
    assign data_encode  = record_encode[data_record];
    assign data_format  = record_format[data_record];
    assign data_buffer  = record_buffer[data_record];
    assign data_sectors = data_started ? data_left : record_sectors[data_record];
    assign data_onehot  = lowest_bit(data_sectors);
    assign data_rest    = data_sectors & ~data_onehot;
    assign data_masked  = record_bytes[data_record] != 32'hffff_ffff;

    assign data_skip      = data_active && data_encode && (data_format == FORMAT_CONSTANT);
    assign data_issue     = data_active && !(data_encode && (data_format == FORMAT_CONSTANT)) && step_free;
    assign data_mask_step = !data_encode && data_masked && !mask_sent;

    always_comb begin
        case (data_format)
            FORMAT_D2: data_last = data_beat == 3'd1;
            FORMAT_D4: data_last = data_beat == 3'd3;
            default:   data_last = data_beat == 3'd7;
        endcase
        if (!data_encode) begin
            data_last = !data_mask_step && (data_rest == 8'd0);
        end
    end

    // Rows and mode of the beat this engine issues
    always_comb begin
        int base_row;
        base_row  = 8 * int'(data_buffer);
        next_row0 = '0;
        next_row1 = '0;
        next_row2 = '0;
        next_row3 = '0;
        if (!data_encode) begin
            next_mode = data_mask_step ? MODE_MASK : MODE_RAW;
            if (!data_mask_step) begin
                next_row0[base_row + int'(bit_index(data_onehot))] = 1'b1;
            end
        end else begin
            case (data_format)
                FORMAT_D2: begin
                    next_mode = MODE_D2;
                    next_row0[base_row + 4 * int'(data_beat[0])] = 1'b1;
                    next_row1[(base_row + 4 * int'(data_beat[0])) / 2] = 1'b1;
                    next_row2[(base_row + 4 * int'(data_beat[0])) / 4] = 1'b1;
                    next_row3[(base_row + 4 * int'(data_beat[0])) / 4] = 1'b1;
                end
                FORMAT_D4: begin
                    next_mode = MODE_D4;
                    next_row0[base_row + 2 * int'(data_beat[1:0])] = 1'b1;
                    next_row1[(base_row + 2 * int'(data_beat[1:0])) / 2] = 1'b1;
                end
                default: begin
                    next_mode = MODE_RAW;
                    next_row0[base_row + int'(data_beat)] = 1'b1;
                end
            endcase
        end
    end

    always_comb begin
        data_done_mark = '0;
        data_done_mark[data_record] = data_skip || (data_issue && data_last);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            step_valid   <= 1'b0;
            data_record  <= '0;
            data_started <= 1'b0;
            data_beat    <= 3'd0;
            mask_sent    <= 1'b0;
        end else begin
            if (step_free) begin
                step_valid <= data_issue;
            end
            if (data_skip || (data_issue && data_last)) begin
                data_record  <= next_record(data_record);
                data_started <= 1'b0;
                data_beat    <= 3'd0;
                mask_sent    <= 1'b0;
            end else if (data_issue) begin
                data_started <= 1'b1;
                data_beat    <= data_beat + 3'd1;
                mask_sent    <= data_mask_step;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_issue) begin
            step_mode  <= next_mode;
            step_row0  <= next_row0;
            step_row1  <= next_row1;
            step_row2  <= next_row2;
            step_row3  <= next_row3;
            step_value <= data_encode ? record_base[data_record] : record_bytes[data_record];
            data_left  <= data_mask_step ? data_sectors : data_rest;
        end
    end

    // -----------------------------------------------------------------------
    // Row occupancy
    // -----------------------------------------------------------------------
    // A row is busy from its fill until the beat that reads it leaves the
    // step register. A constant tile frees its buffer at once.
    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            rows_done[i] = step_taken && step_row0[i];
            if (i % 2 == 1) begin
                rows_done[i] = rows_done[i] || (step_taken && step_row1[i / 2]);
            end
            if (i % 4 == 2) begin
                rows_done[i] = rows_done[i] || (step_taken && step_row2[i / 4]);
            end
            if (i % 4 == 3) begin
                rows_done[i] = rows_done[i] || (step_taken && step_row3[i / 4]);
            end
            if (data_skip && (i / 8 == int'(data_buffer))) begin
                rows_done[i] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_busy <= '0;
        end else begin
            for (int i = 0; i < ROWS; i++) begin
                if (fire && (fill_index == ROW_BITS'(i))) begin
                    row_busy[i] <= 1'b1;
                end else if (rows_done[i]) begin
                    row_busy[i] <= 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Encoder
    // -----------------------------------------------------------------------
    logic [255:0] slot0;
    logic [111:0] slot1;
    logic [55:0]  slot2;
    logic [55:0]  slot3;
    logic [13:0]  base_d4;
    logic [6:0]   base_d2;
    logic [111:0] delta0;
    logic [111:0] delta1;
    logic [255:0] word_d2;
    logic [255:0] word_d4;
    logic [255:0] encoded;

    // Low bits of each channel: 4, 4, 4, 2 for D4 and 2, 2, 2, 1 for D2
    function automatic logic [111:0] low_d4(input logic [255:0] row);
        logic [111:0] bits;
        for (int c = 0; c < 8; c++) begin
            bits[14 * c +: 14] = {row[32 * c + 24 +: 2], row[32 * c + 16 +: 4], row[32 * c + 8 +: 4],
                                  row[32 * c +: 4]};
        end
        return bits;
    endfunction

    function automatic logic [55:0] low_d2(input logic [255:0] row);
        logic [55:0] bits;
        for (int c = 0; c < 8; c++) begin
            bits[7 * c +: 7] = {row[32 * c + 24], row[32 * c + 16 +: 2], row[32 * c + 8 +: 2], row[32 * c +: 2]};
        end
        return bits;
    endfunction

    // Deltas are taken modulo the field width, so only low bits are needed.
    function automatic logic [111:0] delta_d4(input logic [111:0] bits, input logic [13:0] base);
        logic [111:0] delta;
        for (int c = 0; c < 8; c++) begin
            delta[14 * c +: 4]      = bits[14 * c +: 4] - base[3:0];
            delta[14 * c + 4 +: 4]  = bits[14 * c + 4 +: 4] - base[7:4];
            delta[14 * c + 8 +: 4]  = bits[14 * c + 8 +: 4] - base[11:8];
            delta[14 * c + 12 +: 2] = bits[14 * c + 12 +: 2] - base[13:12];
        end
        return delta;
    endfunction

    function automatic logic [55:0] delta_d2(input logic [55:0] bits, input logic [6:0] base);
        logic [55:0] delta;
        for (int c = 0; c < 8; c++) begin
            delta[7 * c +: 2]     = bits[7 * c +: 2] - base[1:0];
            delta[7 * c + 2 +: 2] = bits[7 * c + 2 +: 2] - base[3:2];
            delta[7 * c + 4 +: 2] = bits[7 * c + 4 +: 2] - base[5:4];
            delta[7 * c + 6]      = bits[7 * c + 6] ^ base[6];
        end
        return delta;
    endfunction

    function automatic logic [55:0] d2_from_d4(input logic [111:0] delta);
        logic [55:0] bits;
        for (int c = 0; c < 8; c++) begin
            bits[7 * c +: 7] = {delta[14 * c + 12], delta[14 * c + 8 +: 2], delta[14 * c + 4 +: 2],
                                delta[14 * c +: 2]};
        end
        return bits;
    endfunction

    always_comb begin
        slot0 = '0;
        for (int i = 0; i < ROWS; i++) begin
            slot0 = slot0 | ({256{step_row0[i]}} & row_data[i]);
        end
        slot1 = '0;
        for (int j = 0; j < ROWS / 2; j++) begin
            slot1 = slot1 | ({112{step_row1[j]}} & low_d4(row_data[2 * j + 1]));
        end
        slot2 = '0;
        slot3 = '0;
        for (int j = 0; j < ROWS / 4; j++) begin
            slot2 = slot2 | ({56{step_row2[j]}} & low_d2(row_data[4 * j + 2]));
            slot3 = slot3 | ({56{step_row3[j]}} & low_d2(row_data[4 * j + 3]));
        end
    end

    assign base_d4 = {step_value[25:24], step_value[19:16], step_value[11:8], step_value[3:0]};
    assign base_d2 = {step_value[24], step_value[17:16], step_value[9:8], step_value[1:0]};
    assign delta0  = delta_d4(low_d4(slot0), base_d4);
    assign delta1  = delta_d4(slot1, base_d4);
    assign word_d4 = {delta1, delta0, step_value};
    assign word_d2 = {delta_d2(slot3, base_d2), delta_d2(slot2, base_d2), d2_from_d4(delta1),
                      d2_from_d4(delta0), step_value};

    always_comb begin
        case (step_mode)
            MODE_RAW:  encoded = slot0;
            MODE_MASK: encoded = {224'd0, step_value};
            MODE_D2:   encoded = word_d2;
            default:   encoded = word_d4;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            wd_valid <= 1'b0;
        end else if (wd_free) begin
            wd_valid <= step_valid;
        end
    end

    logic wd_clk;

    cmc_clock_gate u_wd_gate (
        .clk         (clk),
        .enable      (wd_free),
        .test_enable (scan_en),
        .gated_clk   (wd_clk)
    );

    always_ff @(posedge wd_clk) begin
        wd_data <= encoded;
    end

    // -----------------------------------------------------------------------
    // Completions
    // -----------------------------------------------------------------------
    logic [RECORD_BITS-1:0] done_record;
    logic                   done_free;
    logic                   done_issue;

    assign done_free  = !done_valid || done_ready;
    assign done_issue = record_cmd_done[done_record] && !record_done_sent[done_record] && done_free;

    always_comb begin
        done_sent_mark = '0;
        done_sent_mark[done_record] = done_issue;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            done_valid  <= 1'b0;
            done_record <= '0;
        end else begin
            if (done_issue) begin
                done_valid  <= 1'b1;
                done_record <= next_record(done_record);
            end else if (done_ready) begin
                done_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (done_issue) begin
            done_tag       <= record_tag[done_record];
            done_has_state <= record_encode[done_record];
            done_state     <= record_state[done_record];
        end
    end

endmodule
