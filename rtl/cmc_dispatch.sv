// ===========================================================================
// cmc_dispatch.sv : request pipeline, hazard table and read descriptors
// ===========================================================================

module cmc_dispatch (
    input  logic             clk,
    input  logic             reset,

    // Request queue
    input  logic             candidate_valid,
    input  logic [79:0]      candidate,
    output logic             issue,
    output logic             commit,
    output logic             replay,

    // Banks
    input  logic [1:0]       bank_init_done,
    output logic             init_done,
    input  logic [1:0]       bank_busy,
    output logic [1:0]       lookup_valid,
    output logic [6:0]       lookup_set,
    output logic [27:0]      compare_tag,
    output logic [3:0]       compare_tile,
    input  logic [1:0]       bank_hit,
    input  logic [1:0][1:0]  bank_hit_way,
    input  logic [1:0][3:0]  bank_hit_state,
    output logic [1:0]       plru_valid,
    output logic [6:0]       plru_set,
    output logic [1:0]       plru_way,
    output logic [1:0]       update_valid,
    input  logic [1:0]       update_ready,
    output logic [6:0]       update_set,
    output logic [1:0]       update_way,
    output logic [3:0]       update_tile,
    output logic [3:0]       update_state,
    output logic [4:0]       update_entry,
    input  logic [1:0]       update_done,
    input  logic [1:0][4:0]  update_done_entry,
    output logic [1:0]       miss_valid,
    output logic [27:0]      miss_tag,
    output logic [6:0]       miss_set,
    output logic [3:0]       miss_pinned,
    input  logic [1:0]       miss_done,
    output logic             walk_valid,
    output logic             walk_invalidate,
    input  logic [1:0]       walk_done,

    // Configuration
    output logic             cfg_write,
    output logic [3:0]       cfg_index,
    output logic [31:0]      cfg_value,

    // Read descriptors to the expander
    output logic             desc_valid,
    input  logic             desc_ready,
    output logic             desc_dest,
    output logic [4:0]       desc_slot,
    output logic [1:0]       desc_format,
    output logic [2:0]       desc_clear,
    output logic [7:0]       desc_rows,
    output logic [2:0]       desc_first,
    output logic [3:0]       desc_count,
    input  logic             desc_done,

    // Tile reads to the DRAM port (P4)
    output logic             read_valid,
    input  logic             read_ready,
    output logic [42:0]      read_addr,
    output logic [2:0]       read_len,

    // Route descriptors to the write queue
    output logic             route_valid,
    input  logic             route_ready,
    output logic [1:0]       route_dest,
    output logic [3:0]       route_beats,
    output logic [4:0]       route_tag,
    output logic [7:0]       route_sectors,
    output logic [31:0]      route_bytes,
    output logic [39:0]      route_tile,

    // Packer completions
    input  logic             done_valid,
    output logic             done_ready,
    input  logic [4:0]       done_tag,
    input  logic             done_has_state,
    input  logic [3:0]       done_state,

    // Merge slots
    output logic             slot_add_valid,
    output logic             slot_add_open,
    output logic [4:0]       slot_add_slot,
    output logic [3:0]       slot_add_beats,
    input  logic [31:0]      slot_accepting,
    input  logic             old_idle,
    input  logic             old_last,
    input  logic [4:0]       tile_slot,
    output logic [39:0]      tile_of_slot
);

    localparam logic [4:0] OP_READ       = 5'd1;
    localparam logic [4:0] OP_WRITE      = 5'd2;
    localparam logic [4:0] OP_WRITE_TILE = 5'd3;
    localparam logic [4:0] OP_CONFIG     = 5'd4;
    localparam logic [4:0] OP_FLUSH      = 5'd5;

    localparam logic [3:0] CONFIG_BASE = 4'd9;

    localparam logic [1:0] FORMAT_RAW      = 2'd0;
    localparam logic [1:0] FORMAT_CONSTANT = 2'd1;
    localparam logic [1:0] FORMAT_D2       = 2'd2;
    localparam logic [1:0] FORMAT_D4       = 2'd3;

    localparam logic [1:0] DEST_ENCODE = 2'd0;
    localparam logic [1:0] DEST_DIRECT = 2'd1;
    localparam logic [1:0] DEST_MERGE  = 2'd2;

    localparam int ENTRIES    = 32;

    // One single-sector READ a cycle at a 128-cycle DRAM round trip keeps
    // 130 descriptors queued, and one entry more takes the next commit.
    localparam int DESC_DEPTH = 131;

    // =======================================================================
    // Helpers
    // =======================================================================
    function automatic logic [1:0] format_of(input logic [3:0] state);
        if (state == 4'd9) begin
            return FORMAT_D2;
        end else if (state == 4'd10) begin
            return FORMAT_D4;
        end else if ((state >= 4'd1) && (state <= 4'd8)) begin
            return FORMAT_CONSTANT;
        end
        return FORMAT_RAW;
    endfunction

    // DRAM sectors that hold the requested rows
    function automatic logic [7:0] sectors_of(input logic [7:0] rows, input logic [1:0] format);
        case (format)
            FORMAT_RAW: return rows;
            FORMAT_D2:  return {6'd0, |rows[7:4], |rows[3:0]};
            FORMAT_D4:  return {4'd0, |rows[7:6], |rows[5:4], |rows[3:2], |rows[1:0]};
            default:    return 8'd0;
        endcase
    endfunction

    function automatic logic [2:0] lowest(input logic [7:0] bits);
        lowest = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i]) begin
                lowest = 3'(i);
            end
        end
    endfunction

    function automatic logic [2:0] highest(input logic [7:0] bits);
        highest = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (bits[i]) begin
                highest = 3'(i);
            end
        end
    endfunction

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        count_ones = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count_ones = count_ones + {3'd0, bits[i]};
        end
    endfunction

    // =======================================================================
    // Pipeline registers
    // =======================================================================
    logic             init_finished;

    logic             p2_valid;
    logic [79:0]      p2_request;
    logic             p2_join;
    logic [4:0]       p2_slot;

    logic             p3_valid;
    logic [79:0]      p3_request;
    logic             p3_join;
    logic [4:0]       p3_slot;
    logic             p3_hit;
    logic [1:0]       p3_way;
    logic [3:0]       p3_state;

    // Hazard table, entry i is also merge slot i
    logic [ENTRIES-1:0] entry_valid;
    logic [39:0]        entry_tile [ENTRIES];
    logic [1:0]         entry_way [ENTRIES];
    logic [ENTRIES-1:0] entry_merge;

    // Miss
    logic             miss_pending;
    logic             miss_bank;
    logic [6:0]       miss_set_register;
    logic [27:0]      miss_tag_register;
    logic [1:0]       miss_start;
    logic [3:0]       pinned;

    // Walk
    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_RUN,
        WALK_FINISHED
    } walk_state_t;

    walk_state_t      walk_state;
    logic [1:0]       walk_bank_done;
    logic             walk_start;
    logic             walk_clear;

    // Registered commit side effects
    logic [1:0]       plru_pulse;
    logic [6:0]       plru_set_register;
    logic [1:0]       plru_way_register;
    logic             cfg_pulse;
    logic [3:0]       cfg_index_register;
    logic [31:0]      cfg_value_register;
    logic             slot_pulse;
    logic             slot_open_register;
    logic [4:0]       slot_register;
    logic [3:0]       slot_beats_register;

    // =======================================================================
    // Issue (P1 to P2)
    // =======================================================================
    logic [4:0]  candidate_op;
    logic [7:0]  candidate_rows;
    logic [39:0] candidate_tile;
    logic        candidate_bank;
    logic        candidate_partial;
    logic        candidate_sync;

    assign candidate_op      = candidate[79:75];
    assign candidate_rows    = candidate[7:0];
    assign candidate_tile    = candidate[74:35];
    assign candidate_bank    = candidate[39];
    assign candidate_partial = (candidate_op == OP_WRITE)
                            || ((candidate_op == OP_WRITE_TILE) && (candidate_rows != 8'hFF) && (candidate_rows != 8'h00));
    assign candidate_sync    = (candidate_op == OP_CONFIG) || (candidate_op == OP_FLUSH);

    // Hazard table search
    logic [ENTRIES-1:0] entry_match;
    logic               match_any;
    logic               slot_open_match;
    logic [4:0]         match_index;

    always_comb begin
        match_index = 5'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            entry_match[i] = entry_valid[i] && (entry_tile[i] == candidate_tile);
            if (entry_match[i]) begin
                match_index = match_index | 5'(i);
            end
        end
    end

    assign match_any = |entry_match;
    assign slot_open_match  = |(entry_match & entry_merge & slot_accepting);

    // Writes in flight that have no entry yet
    logic p2_write;
    logic p3_write;
    logic p2_sync;
    logic p3_sync;
    logic pipe_conflict;

    assign p2_write = (p2_request[79:75] == OP_WRITE) || (p2_request[79:75] == OP_WRITE_TILE);
    assign p3_write = (p3_request[79:75] == OP_WRITE) || (p3_request[79:75] == OP_WRITE_TILE);
    assign p2_sync  = (p2_request[79:75] == OP_CONFIG) || (p2_request[79:75] == OP_FLUSH);
    assign p3_sync  = (p3_request[79:75] == OP_CONFIG) || (p3_request[79:75] == OP_FLUSH);

    assign pipe_conflict = (p2_valid && p2_write && (p2_request[74:35] == candidate_tile))
                        || (p3_valid && p3_write && (p3_request[74:35] == candidate_tile));

    // Holds
    logic       sync_block;
    logic       global_hold;
    logic [7:0] desc_outstanding;
    logic       idle;
    logic       joins;
    logic       hold;

    assign sync_block  = (p2_valid && p2_sync) || (p3_valid && p3_sync);
    assign global_hold = !init_finished || miss_pending || sync_block;
    assign idle        = !p2_valid && !p3_valid && (entry_valid == '0) && (desc_outstanding == 8'd0);
    assign joins       = candidate_partial && slot_open_match;

    assign hold = global_hold
               || (match_any && !joins)
               || pipe_conflict
               || bank_busy[candidate_bank]
               || (candidate_sync && !idle);

    assign issue = candidate_valid && !hold && !replay;

    // The macros are read whenever a candidate waits, so that the table
    // search stays off the macro address path.
    assign lookup_valid[0] = candidate_valid && !global_hold && !candidate_bank;
    assign lookup_valid[1] = candidate_valid && !global_hold && candidate_bank;
    assign lookup_set      = candidate[46:40];

    always_ff @(posedge clk) begin
        if (reset) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= issue;
        end
    end

    // The request register loads in every cycle, so that the issue decision
    // reaches only the valid bit and the queue pointer.
    always_ff @(posedge clk) begin
        p2_request <= candidate;
        p2_join    <= joins;
        p2_slot    <= match_index;
    end

    assign compare_tag  = p2_request[74:47];
    assign compare_tile = p2_request[38:35];

    // =======================================================================
    // Lookup result (P2 to P3)
    // =======================================================================
    logic p3_stall;

    always_ff @(posedge clk) begin
        if (reset) begin
            p3_valid <= 1'b0;
        end else if (!p3_stall) begin
            p3_valid <= p2_valid && !replay;
        end
    end

    always_ff @(posedge clk) begin
        if (!p3_stall && p2_valid) begin
            p3_request <= p2_request;
            p3_join    <= p2_join;
            p3_slot    <= p2_slot;
            p3_hit     <= bank_hit[p2_request[39]];
            p3_way     <= bank_hit_way[p2_request[39]];
            p3_state   <= bank_hit_state[p2_request[39]];
        end
    end

    // =======================================================================
    // Commit (P3)
    // =======================================================================
    logic [4:0]  p3_op;
    logic [42:0] p3_addr;
    logic [31:0] p3_mask;
    logic [39:0] p3_tile;
    logic        p3_bank;
    logic [7:0]  p3_rows;
    logic        is_read;
    logic        is_write;
    logic        is_tile;
    logic        is_config;
    logic        is_walk;
    logic        no_effect;
    logic        lookup_op;
    logic [1:0]  p3_format;
    logic        raw_state;
    logic        full_tile;
    logic        partial;

    assign p3_op     = p3_request[79:75];
    assign p3_addr   = p3_request[74:32];
    assign p3_mask   = p3_request[31:0];
    assign p3_tile   = p3_addr[42:3];
    assign p3_bank   = p3_addr[7];
    assign p3_rows   = p3_mask[7:0];
    assign is_read   = p3_op == OP_READ;
    assign is_write  = p3_op == OP_WRITE;
    assign is_tile   = p3_op == OP_WRITE_TILE;
    assign is_config = p3_op == OP_CONFIG;
    assign is_walk   = (p3_op == OP_FLUSH) || (is_config && (p3_addr[3:0] == CONFIG_BASE));

    assign no_effect = (p3_op == 5'd0) || (p3_op > OP_FLUSH) || ((is_read || is_tile) && (p3_rows == 8'd0));
    assign lookup_op = (is_read || is_write || is_tile) && !no_effect;
    assign p3_format = format_of(p3_state);
    assign raw_state = p3_format == FORMAT_RAW;
    assign full_tile = is_tile && (p3_rows == 8'hFF);
    assign partial   = is_write || (is_tile && !full_tile);

    // Kinds of a committed lookup
    logic kind_encode;
    logic kind_direct;
    logic kind_merge;
    logic kind_join;
    logic kind_open;
    logic need_entry;
    logic need_desc;
    logic need_read;
    logic need_route;

    assign kind_encode = full_tile;
    assign kind_direct = partial && raw_state;
    assign kind_merge  = partial && !raw_state;
    assign kind_join   = kind_merge && p3_join;
    assign kind_open   = kind_merge && !p3_join;
    assign need_entry  = kind_encode || kind_direct || kind_open;
    assign need_desc   = is_read || kind_open;
    assign need_read   = (is_read || kind_open) && (p3_format != FORMAT_CONSTANT);
    assign need_route  = kind_encode || kind_direct || kind_merge;

    // Resources
    logic       entry_free;
    logic [4:0] free_index;
    logic [7:0] desc_used;
    logic       desc_space;
    logic [1:0] read_count;
    logic [1:0] route_count;
    logic       fail;
    logic       miss;
    logic       lookup_commit;
    logic       sync_commit;

    always_comb begin
        entry_free = 1'b0;
        free_index = 5'd0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (!entry_valid[i]) begin
                entry_free = 1'b1;
                free_index = 5'(i);
            end
        end
    end

    assign desc_space = desc_used != 8'(DESC_DEPTH);

    assign fail = (need_entry && !entry_free)
               || (need_desc && !desc_space)
               || (need_read && (read_count == 2'd2))
               || (need_route && (route_count == 2'd2))
               || (kind_join && !slot_accepting[p3_slot]);

    assign miss          = lookup_op && !p3_hit;
    assign lookup_commit = lookup_op && p3_hit && !fail;
    assign sync_commit   = (is_config && !is_walk) || (is_walk && (walk_state == WALK_FINISHED));

    assign commit   = p3_valid && (no_effect || lookup_commit || sync_commit);
    assign replay   = p3_valid && lookup_op && (miss || fail);
    assign p3_stall = p3_valid && is_walk && (walk_state != WALK_FINISHED);

    // DRAM read of the commit
    logic [7:0] read_rows;
    logic [7:0] read_sectors;
    logic [2:0] read_first;
    logic [2:0] read_last;

    assign read_rows    = kind_open ? 8'hFF : p3_rows;
    assign read_sectors = sectors_of(read_rows, p3_format);
    assign read_first   = lowest(read_sectors);
    assign read_last    = highest(read_sectors);

    // =======================================================================
    // Hazard table
    // =======================================================================
    logic               allocate;
    logic [ENTRIES-1:0] release_mask;
    logic               release_direct;

    assign allocate       = p3_valid && lookup_commit && need_entry;
    assign release_direct = done_valid && !done_has_state;

    always_comb begin
        release_mask = '0;
        if (release_direct) begin
            release_mask[done_tag] = 1'b1;
        end
        if (update_done[0]) begin
            release_mask[update_done_entry[0]] = 1'b1;
        end
        if (update_done[1]) begin
            release_mask[update_done_entry[1]] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (allocate && (free_index == 5'(i))) begin
                    entry_valid[i] <= 1'b1;
                end else if (release_mask[i]) begin
                    entry_valid[i] <= 1'b0;
                end
            end
        end
    end

    // The fields of the first free entry are written in every cycle, and
    // only its valid bit waits for the commit.
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (!entry_valid[i] && (free_index == 5'(i))) begin
                entry_tile[i]  <= p3_tile;
                entry_way[i]   <= p3_way;
                entry_merge[i] <= kind_open;
            end
        end
    end

    assign tile_of_slot = entry_tile[tile_slot];

    // =======================================================================
    // Packer completions and state updates
    // =======================================================================
    logic [11:0] done_line;
    logic        done_bank;

    // A completion with a state waits until both engines are free, which
    // keeps the table lookup of its bank off the ready path.
    assign done_line  = entry_tile[done_tag][11:0];
    assign done_bank  = done_line[4];
    assign done_ready = !done_has_state || (&update_ready);

    assign update_valid[0] = done_valid && done_has_state && (&update_ready) && !done_bank;
    assign update_valid[1] = done_valid && done_has_state && (&update_ready) && done_bank;
    assign update_set      = done_line[11:5];
    assign update_way      = entry_way[done_tag];
    assign update_tile     = done_line[3:0];
    assign update_state    = done_state;
    assign update_entry    = done_tag;

    // =======================================================================
    // Miss
    // =======================================================================
    assign miss_start[0] = p3_valid && miss && !p3_bank;
    assign miss_start[1] = p3_valid && miss && p3_bank;

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_pending <= 1'b0;
            miss_valid   <= 2'b00;
        end else begin
            if (miss_start != 2'b00) begin
                miss_pending <= 1'b1;
            end else if (miss_done != 2'b00) begin
                miss_pending <= 1'b0;
            end
            miss_valid <= miss_start;
        end
    end

    always_ff @(posedge clk) begin
        if (miss_start != 2'b00) begin
            miss_bank         <= p3_bank;
            miss_set_register <= p3_addr[14:8];
            miss_tag_register <= p3_addr[42:15];
        end
    end

    // A line is pinned while an entry names its bank, set and way.
    logic [3:0] pinned_now;

    always_comb begin
        pinned_now = 4'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_valid[i] && (entry_tile[i][11:4] == {miss_set_register, miss_bank})) begin
                pinned_now[entry_way[i]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        pinned <= pinned_now;
    end

    assign miss_tag    = miss_tag_register;
    assign miss_set    = miss_set_register;
    assign miss_pinned = pinned;

    // =======================================================================
    // Flush and invalidate walk
    // =======================================================================
    assign walk_start = p3_valid && is_walk && (walk_state == WALK_IDLE);
    assign walk_clear = p3_valid && is_walk && (walk_state == WALK_FINISHED);

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_state     <= WALK_IDLE;
            walk_bank_done <= 2'b00;
            walk_valid     <= 1'b0;
        end else begin
            walk_valid <= walk_start;
            case (walk_state)
                WALK_IDLE: begin
                    walk_bank_done <= 2'b00;
                    if (walk_start) begin
                        walk_state <= WALK_RUN;
                    end
                end
                WALK_RUN: begin
                    walk_bank_done <= walk_bank_done | walk_done;
                    if ((walk_bank_done | walk_done) == 2'b11) begin
                        walk_state <= WALK_FINISHED;
                    end
                end
                default: begin
                    if (walk_clear) begin
                        walk_state <= WALK_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_invalidate <= is_config;
        end
    end

    // =======================================================================
    // Commit side effects
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            plru_pulse <= 2'b00;
            cfg_pulse  <= 1'b0;
            slot_pulse <= 1'b0;
        end else begin
            plru_pulse[0] <= p3_valid && lookup_commit && !p3_bank;
            plru_pulse[1] <= p3_valid && lookup_commit && p3_bank;
            cfg_pulse     <= commit && is_config;
            slot_pulse    <= p3_valid && lookup_commit && kind_merge;
        end
    end

    always_ff @(posedge clk) begin
        plru_set_register   <= p3_addr[14:8];
        plru_way_register   <= p3_way;
        cfg_index_register  <= p3_addr[3:0];
        cfg_value_register  <= p3_mask;
        slot_open_register  <= kind_open;
        slot_register       <= kind_join ? p3_slot : free_index;
        slot_beats_register <= is_write ? 4'd1 : count_ones(p3_rows);
    end

    assign plru_valid     = plru_pulse;
    assign plru_set       = plru_set_register;
    assign plru_way       = plru_way_register;
    assign cfg_write      = cfg_pulse;
    assign cfg_index      = cfg_index_register;
    assign cfg_value      = cfg_value_register;
    assign slot_add_valid = slot_pulse;
    assign slot_add_open  = slot_open_register;
    assign slot_add_slot  = slot_register;
    assign slot_add_beats = slot_beats_register;

    // =======================================================================
    // Tile reads (P4)
    // =======================================================================
    // Two registers, so that a read granted in its first cycle frees the
    // stage for the next commit without a path from the arbiter's grant. The
    // free register takes the commit's entry in every cycle, and only the
    // count waits for the commit.
    logic [45:0] read_slot [2];
    logic [45:0] read_entry;
    logic        read_push;
    logic        read_pop;

    assign read_entry = {p3_tile, read_first, read_last - read_first};
    assign read_push  = p3_valid && lookup_commit && need_read;
    assign read_pop   = (read_count != 2'd0) && read_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_count <= 2'd0;
        end else begin
            read_count <= read_count + {1'b0, read_push} - {1'b0, read_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (read_pop && (read_count == 2'd2)) begin
            read_slot[0] <= read_slot[1];
        end else if ((read_count == 2'd0) || (read_pop && (read_count == 2'd1))) begin
            read_slot[0] <= read_entry;
        end
        if (!read_pop && (read_count == 2'd1)) begin
            read_slot[1] <= read_entry;
        end
    end

    assign read_valid = read_count != 2'd0;
    assign read_addr  = read_slot[0][45:3];
    assign read_len   = read_slot[0][2:0];

    // =======================================================================
    // Route descriptors
    // =======================================================================
    logic [90:0] route_slot [2];
    logic [90:0] route_entry;
    logic [1:0]  route_entry_dest;
    logic [7:0]  route_entry_sectors;
    logic        route_push;
    logic        route_pop;

    always_comb begin
        if (kind_encode) begin
            route_entry_dest = DEST_ENCODE;
        end else if (kind_direct) begin
            route_entry_dest = DEST_DIRECT;
        end else begin
            route_entry_dest = DEST_MERGE;
        end
    end

    assign route_entry_sectors = is_write ? (8'd1 << p3_addr[2:0]) : p3_rows;
    assign route_entry = {route_entry_dest,
                          is_write ? 4'd1 : count_ones(p3_rows),
                          kind_join ? p3_slot : free_index,
                          route_entry_sectors,
                          is_write ? p3_mask : 32'hFFFF_FFFF,
                          p3_tile};
    assign route_push  = p3_valid && lookup_commit && need_route;
    assign route_pop   = (route_count != 2'd0) && route_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            route_count <= 2'd0;
        end else begin
            route_count <= route_count + {1'b0, route_push} - {1'b0, route_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (route_pop && (route_count == 2'd2)) begin
            route_slot[0] <= route_slot[1];
        end else if ((route_count == 2'd0) || (route_pop && (route_count == 2'd1))) begin
            route_slot[0] <= route_entry;
        end
        if (!route_pop && (route_count == 2'd1)) begin
            route_slot[1] <= route_entry;
        end
    end

    assign route_valid   = route_count != 2'd0;
    assign route_dest    = route_slot[0][90:89];
    assign route_beats   = route_slot[0][88:85];
    assign route_tag     = route_slot[0][84:80];
    assign route_sectors = route_slot[0][79:72];
    assign route_bytes   = route_slot[0][71:40];
    assign route_tile    = route_slot[0][39:0];

    // =======================================================================
    // Read descriptor queue
    // =======================================================================
    // An entry holds the destination, the tile state and either the row
    // mask (L2) or the merge slot. The fields the expander needs are
    // decoded into the output register.
    logic [12:0] desc_memory [DESC_DEPTH];
    logic [7:0]  desc_head;
    logic [7:0]  desc_tail;
    logic        desc_push;
    logic        desc_load;
    logic        desc_take;
    logic [12:0] desc_next;
    logic [1:0]  desc_next_format;
    logic [7:0]  desc_next_rows;
    logic [7:0]  desc_next_sectors;
    logic [2:0]  desc_next_first;

    logic        out_valid;
    logic        out_dest;
    logic [4:0]  out_slot;
    logic [1:0]  out_format;
    logic [2:0]  out_clear;
    logic [7:0]  out_rows;
    logic [2:0]  out_first;
    logic [3:0]  out_count;
    logic        old_inflight;

    assign desc_push = p3_valid && lookup_commit && need_desc;
    assign desc_take = desc_valid && desc_ready;
    assign desc_load = (desc_used != 8'd0) && (!out_valid || desc_take);

    // The tail entry is written whenever there is room, and the commit only
    // moves the tail.
    always_ff @(posedge clk) begin
        if (desc_space) begin
            desc_memory[desc_tail] <= {kind_open, p3_state, kind_open ? {3'd0, free_index} : p3_rows};
        end
    end

    assign desc_next         = desc_memory[desc_head];
    assign desc_next_format  = format_of(desc_next[11:8]);
    assign desc_next_rows    = desc_next[12] ? 8'hFF : desc_next[7:0];
    assign desc_next_sectors = sectors_of(desc_next_rows, desc_next_format);
    assign desc_next_first   = lowest(desc_next_sectors);

    always_ff @(posedge clk) begin
        if (reset) begin
            desc_head        <= 8'd0;
            desc_tail        <= 8'd0;
            desc_used        <= 8'd0;
            out_valid        <= 1'b0;
            old_inflight     <= 1'b0;
            desc_outstanding <= 8'd0;
        end else begin
            if (desc_push) begin
                desc_tail <= (desc_tail == 8'(DESC_DEPTH - 1)) ? 8'd0 : desc_tail + 8'd1;
            end
            if (desc_load) begin
                desc_head <= (desc_head == 8'(DESC_DEPTH - 1)) ? 8'd0 : desc_head + 8'd1;
                out_valid <= 1'b1;
            end else if (desc_take) begin
                out_valid <= 1'b0;
            end
            if (desc_take && out_dest) begin
                old_inflight <= 1'b1;
            end else if (old_last) begin
                old_inflight <= 1'b0;
            end
            desc_used        <= desc_used + {7'd0, desc_push} - {7'd0, desc_load};
            desc_outstanding <= desc_outstanding + {7'd0, desc_push} - {7'd0, desc_done};
        end
    end

    always_ff @(posedge clk) begin
        if (desc_load) begin
            out_dest   <= desc_next[12];
            out_slot   <= desc_next[4:0];
            out_format <= desc_next_format;
            out_clear  <= desc_next[10:8] - 3'd1;
            out_rows   <= desc_next_rows;
            out_first  <= desc_next_first;
            if (desc_next_sectors == 8'd0) begin
                out_count <= 4'd0;
            end else begin
                out_count <= {1'b0, highest(desc_next_sectors) - desc_next_first} + 4'd1;
            end
        end
    end

    // A merge slot takes old sectors at half rate, so only one merge read
    // is let into the expander at a time, and only once the merge has
    // drained the old sectors of the one before.
    assign desc_valid  = out_valid && (!out_dest || (!old_inflight && old_idle));
    assign desc_dest   = out_dest;
    assign desc_slot   = out_slot;
    assign desc_format = out_format;
    assign desc_clear  = out_clear;
    assign desc_rows   = out_rows;
    assign desc_first  = out_first;
    assign desc_count  = out_count;

    // =======================================================================
    // Initialization
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            init_finished <= 1'b0;
        end else begin
            init_finished <= &bank_init_done;
        end
    end

    assign init_done = init_finished;

endmodule
