// ===========================================================================
// cmc_meta_bank.sv : one metadata bank, tags, states and line engines
// ===========================================================================

module cmc_meta_bank #(
    parameter bit BANK = 1'b0
) (
    input  logic         clk,
    input  logic         reset,

    input  logic [31:0]  meta_base,
    output logic         init_done,
    output logic         busy,

    // Lookup: the set in the issue cycle, the compare in the next
    input  logic         lookup_valid,
    input  logic [6:0]   lookup_set,
    input  logic [27:0]  compare_tag,
    input  logic [3:0]   compare_tile,
    output logic         hit,
    output logic [1:0]   hit_way,
    output logic [3:0]   hit_state,

    // Pseudo-LRU update of a committed hit
    input  logic         plru_valid,
    input  logic [6:0]   plru_set,
    input  logic [1:0]   plru_way,

    // State update
    input  logic         update_valid,
    output logic         update_ready,
    input  logic [6:0]   update_set,
    input  logic [1:0]   update_way,
    input  logic [3:0]   update_tile,
    input  logic [3:0]   update_state,
    input  logic [4:0]   update_entry,
    output logic         update_done,
    output logic [4:0]   update_done_entry,

    // Miss
    input  logic         miss_valid,
    input  logic [27:0]  miss_tag,
    input  logic [6:0]   miss_set,
    input  logic [3:0]   miss_pinned,
    output logic         miss_done,

    // Flush and invalidate walk
    input  logic         walk_valid,
    input  logic         walk_invalidate,
    output logic         walk_done,

    // Metadata commands and fills
    output logic         meta_valid,
    input  logic         meta_ready,
    output logic         meta_write,
    output logic [42:0]  meta_addr,
    output logic [63:0]  meta_data,
    input  logic         fill_valid,
    input  logic [63:0]  fill_data
);

    // Tag word of one way: [27:0] tag, [28] valid, [29] dirty, [31:30] zero.
    // Tag macro m holds way 2m in bits [31:0] and way 2m+1 in bits [63:32].
    localparam int VALID_BIT = 28;
    localparam int DIRTY_BIT = 29;

    // -----------------------------------------------------------------------
    // Macro operations
    // -----------------------------------------------------------------------
    typedef enum logic [3:0] {
        OP_NONE,
        OP_INIT,
        OP_UPDATE_READ,
        OP_UPDATE_WRITE,
        OP_MISS_TAGS,
        OP_VICTIM_READ,
        OP_FILL_READ,
        OP_FILL_WRITE,
        OP_WALK_TAGS,
        OP_WALK_STATE,
        OP_WALK_WRITE
    } operation_t;

    typedef enum logic [4:0] {
        LINE_INIT,
        LINE_IDLE,
        LINE_MISS_TAGS,
        LINE_MISS_RUN,
        LINE_MISS_DATA,
        LINE_MISS_CHOOSE,
        LINE_VICTIM_READ,
        LINE_VICTIM_RUN,
        LINE_VICTIM_DATA,
        LINE_VICTIM_ADDR,
        LINE_WRITEBACK,
        LINE_FILL_ADDR,
        LINE_FILL_REQUEST,
        LINE_FILL_WAIT,
        LINE_FILL_READ,
        LINE_FILL_RUN,
        LINE_WALK_TAGS,
        LINE_WALK_RUN,
        LINE_WALK_DATA,
        LINE_WALK_NEXT,
        LINE_WALK_STATE,
        LINE_WALK_STATE_RUN,
        LINE_WALK_STATE_DATA,
        LINE_WALK_ADDR,
        LINE_WALK_WRITEBACK,
        LINE_WALK_WRITE
    } line_state_t;

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_WAIT,
        ENGINE_RUN
    } engine_state_t;

    operation_t    operation;
    operation_t    next_operation;
    logic [6:0]    operation_set;
    logic [1:0]    operation_way;
    line_state_t   line_state;
    engine_state_t engine_state;

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------
    logic [6:0]  macro_addr;
    logic [1:0]  tag_ce;
    logic [1:0]  tag_we;
    logic [63:0] tag_wdata [2];
    logic [63:0] tag_rdata [2];
    logic [3:0]  state_ce;
    logic [3:0]  state_we;
    logic [63:0] state_wdata;
    logic [63:0] state_rdata [4];

    cmc_sram_128x64 u_tag0 (
        .clk   (clk),
        .ce    (tag_ce[0]),
        .we    (tag_we[0]),
        .addr  (macro_addr),
        .wdata (tag_wdata[0]),
        .rdata (tag_rdata[0])
    );

    cmc_sram_128x64 u_tag1 (
        .clk   (clk),
        .ce    (tag_ce[1]),
        .we    (tag_we[1]),
        .addr  (macro_addr),
        .wdata (tag_wdata[1]),
        .rdata (tag_rdata[1])
    );

    cmc_sram_128x64 u_state0 (
        .clk   (clk),
        .ce    (state_ce[0]),
        .we    (state_we[0]),
        .addr  (macro_addr),
        .wdata (state_wdata),
        .rdata (state_rdata[0])
    );

    cmc_sram_128x64 u_state1 (
        .clk   (clk),
        .ce    (state_ce[1]),
        .we    (state_we[1]),
        .addr  (macro_addr),
        .wdata (state_wdata),
        .rdata (state_rdata[1])
    );

    cmc_sram_128x64 u_state2 (
        .clk   (clk),
        .ce    (state_ce[2]),
        .we    (state_we[2]),
        .addr  (macro_addr),
        .wdata (state_wdata),
        .rdata (state_rdata[2])
    );

    cmc_sram_128x64 u_state3 (
        .clk   (clk),
        .ce    (state_ce[3]),
        .we    (state_we[3]),
        .addr  (macro_addr),
        .wdata (state_wdata),
        .rdata (state_rdata[3])
    );

    // -----------------------------------------------------------------------
    // Way views of the read data
    // -----------------------------------------------------------------------
    logic [31:0] way_tag_word [4];
    logic [3:0]  way_valid;
    logic [3:0]  way_dirty;

    for (genvar w = 0; w < 4; w++) begin : g_way
        assign way_tag_word[w] = tag_rdata[w / 2][32*(w%2) +: 32];
        assign way_valid[w]    = way_tag_word[w][VALID_BIT];
        assign way_dirty[w]    = way_tag_word[w][DIRTY_BIT];
    end

    // -----------------------------------------------------------------------
    // Lookup compare (P2)
    // -----------------------------------------------------------------------
    logic [3:0] way_match;
    logic [3:0] way_nibble [4];

    for (genvar w = 0; w < 4; w++) begin : g_compare
        assign way_match[w]  = way_valid[w] && (way_tag_word[w][27:0] == compare_tag);
        assign way_nibble[w] = state_rdata[w][4*compare_tile +: 4];
    end

    assign hit        = |way_match;
    assign hit_way[0] = way_match[1] || way_match[3];
    assign hit_way[1] = way_match[2] || way_match[3];
    assign hit_state  = ({4{way_match[0]}} & way_nibble[0])
                      | ({4{way_match[1]}} & way_nibble[1])
                      | ({4{way_match[2]}} & way_nibble[2])
                      | ({4{way_match[3]}} & way_nibble[3]);

    // -----------------------------------------------------------------------
    // Line engine registers
    // -----------------------------------------------------------------------
    logic [6:0]   line_set;
    logic [27:0]  line_tag;
    logic [27:0]  miss_tag_register;
    logic [3:0]   valid_seen;
    logic [1:0]   victim;
    logic         victim_writeback;
    logic [63:0]  walk_tags [2];
    logic [3:0]   walk_pending;
    logic [1:0]   walk_way;
    logic         invalidate;
    logic [63:0]  fill_word;
    logic [31:0]  base;
    logic         init_finished;

    // Engine registers
    logic [6:0]   engine_set;
    logic [1:0]   engine_way;
    logic [3:0]   engine_tile;
    logic [3:0]   engine_state_value;
    logic [4:0]   engine_entry;

    // Command registers
    logic         command_valid;
    logic         command_write;
    logic [42:0]  command_addr;
    logic [63:0]  command_data;

    // -----------------------------------------------------------------------
    // Pseudo-LRU
    // -----------------------------------------------------------------------
    // Bit 0 points to the older pair, bit 1 to the older of ways 0 and 1,
    // bit 2 to the older of ways 2 and 3.
    logic [2:0] plru [128];
    logic [2:0] plru_victim_bits;
    logic [1:0] plru_victim;

    assign plru_victim_bits = plru[line_set];
    assign plru_victim      = plru_victim_bits[0] ? {1'b1, plru_victim_bits[2]} : {1'b0, plru_victim_bits[1]};

    function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
        logic [2:0] result;
        result    = bits;
        result[0] = !way[1];
        if (way[1]) begin
            result[2] = !way[0];
        end else begin
            result[1] = !way[0];
        end
        return result;
    endfunction

    always_ff @(posedge clk) begin
        if (operation == OP_INIT) begin
            plru[operation_set] <= 3'd0;
        end else if (operation == OP_FILL_WRITE) begin
            plru[operation_set] <= plru_touch(plru[operation_set], operation_way);
        end else if (plru_valid) begin
            plru[plru_set] <= plru_touch(plru[plru_set], plru_way);
        end
    end

    // -----------------------------------------------------------------------
    // Victim choice
    // -----------------------------------------------------------------------
    // An invalid way first, else the pseudo-LRU way unless pinned, else the
    // lowest unpinned way. With every way pinned the choice waits.
    logic       victim_found;
    logic [1:0] victim_choice;

    always_comb begin
        victim_found  = 1'b1;
        victim_choice = plru_victim;
        if (!valid_seen[0]) begin
            victim_choice = 2'd0;
        end else if (!valid_seen[1]) begin
            victim_choice = 2'd1;
        end else if (!valid_seen[2]) begin
            victim_choice = 2'd2;
        end else if (!valid_seen[3]) begin
            victim_choice = 2'd3;
        end else if (!miss_pinned[plru_victim]) begin
            victim_choice = plru_victim;
        end else if (!miss_pinned[0]) begin
            victim_choice = 2'd0;
        end else if (!miss_pinned[1]) begin
            victim_choice = 2'd1;
        end else if (!miss_pinned[2]) begin
            victim_choice = 2'd2;
        end else if (!miss_pinned[3]) begin
            victim_choice = 2'd3;
        end else begin
            victim_found = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Port arbitration
    // -----------------------------------------------------------------------
    // The second cycle of a read-modify-write always follows its first. The
    // line engine goes before the state update engine, which can start only
    // when the line engine asks for nothing.
    operation_t line_request;
    logic       forced;
    logic       line_grant;
    logic       engine_grant;

    always_comb begin
        case (line_state)
            LINE_INIT:        line_request = OP_INIT;
            LINE_MISS_TAGS:   line_request = OP_MISS_TAGS;
            LINE_VICTIM_READ: line_request = OP_VICTIM_READ;
            LINE_FILL_READ:   line_request = OP_FILL_READ;
            LINE_WALK_TAGS:   line_request = OP_WALK_TAGS;
            LINE_WALK_STATE:  line_request = OP_WALK_STATE;
            LINE_WALK_WRITE:  line_request = OP_WALK_WRITE;
            default:          line_request = OP_NONE;
        endcase
    end

    assign forced       = (operation == OP_UPDATE_READ) || (operation == OP_FILL_READ);
    assign line_grant   = !forced && (line_request != OP_NONE);
    assign engine_grant = !forced && (line_request == OP_NONE) && (engine_state == ENGINE_WAIT);

    always_comb begin
        if (operation == OP_UPDATE_READ) begin
            next_operation = OP_UPDATE_WRITE;
        end else if (operation == OP_FILL_READ) begin
            next_operation = OP_FILL_WRITE;
        end else if (line_grant) begin
            next_operation = line_request;
        end else if (engine_grant) begin
            next_operation = OP_UPDATE_READ;
        end else begin
            next_operation = OP_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            operation <= OP_NONE;
        end else begin
            operation <= next_operation;
        end
    end

    always_ff @(posedge clk) begin
        if (engine_grant) begin
            operation_set <= engine_set;
            operation_way <= engine_way;
        end else if (line_grant) begin
            operation_set <= line_set;
            operation_way <= (line_request == OP_WALK_STATE) ? walk_way : victim;
        end
    end

    assign busy = operation != OP_NONE;

    // -----------------------------------------------------------------------
    // Macro port drive
    // -----------------------------------------------------------------------
    logic lookup;

    assign lookup     = lookup_valid && (operation == OP_NONE);
    assign macro_addr = lookup ? lookup_set : operation_set;

    always_comb begin
        tag_ce   = 2'b00;
        tag_we   = 2'b00;
        state_ce = 4'b0000;
        state_we = 4'b0000;
        case (operation)
            OP_NONE: begin
                tag_ce   = {2{lookup}};
                state_ce = {4{lookup}};
            end
            OP_INIT: begin
                tag_ce = 2'b11;
                tag_we = 2'b11;
            end
            OP_UPDATE_READ, OP_FILL_READ: begin
                tag_ce[operation_way[1]] = 1'b1;
                if (operation == OP_UPDATE_READ) begin
                    state_ce[operation_way] = 1'b1;
                end
            end
            OP_UPDATE_WRITE, OP_FILL_WRITE: begin
                tag_ce[operation_way[1]]   = 1'b1;
                tag_we[operation_way[1]]   = 1'b1;
                state_ce[operation_way]    = 1'b1;
                state_we[operation_way]    = 1'b1;
            end
            OP_MISS_TAGS, OP_WALK_TAGS: begin
                tag_ce = 2'b11;
            end
            OP_VICTIM_READ: begin
                tag_ce                  = 2'b11;
                state_ce[operation_way] = 1'b1;
            end
            OP_WALK_STATE: begin
                state_ce[operation_way] = 1'b1;
            end
            OP_WALK_WRITE: begin
                tag_ce = 2'b11;
                tag_we = 2'b11;
            end
            default: begin
            end
        endcase
    end

    // Write data
    logic [63:0] update_word;
    logic [31:0] new_tag_half;

    // Fields are written through constant selects only. A variable part
    // select on the left is read by the mutation flow as an out-of-range
    // shift, which Verilator simulates as zeros.
    always_comb begin
        update_word = state_rdata[operation_way];
        for (int t = 0; t < 16; t++) begin
            if (engine_tile == 4'(t)) begin
                update_word[4*t +: 4] = engine_state_value;
            end
        end
    end

    assign new_tag_half = {2'b00, 1'b0, 1'b1, miss_tag_register};
    assign state_wdata  = (operation == OP_FILL_WRITE) ? fill_word : update_word;

    for (genvar m = 0; m < 2; m++) begin : g_tag_write
        always_comb begin
            tag_wdata[m] = tag_rdata[m];
            case (operation)
                OP_INIT: begin
                    tag_wdata[m] = 64'd0;
                end
                OP_UPDATE_WRITE: begin
                    tag_wdata[m][32*operation_way[0] + DIRTY_BIT] = 1'b1;
                end
                OP_FILL_WRITE: begin
                    if (operation_way[0]) begin
                        tag_wdata[m][63:32] = new_tag_half;
                    end else begin
                        tag_wdata[m][31:0] = new_tag_half;
                    end
                end
                OP_WALK_WRITE: begin
                    tag_wdata[m]                 = walk_tags[m];
                    tag_wdata[m][DIRTY_BIT]      = 1'b0;
                    tag_wdata[m][32 + DIRTY_BIT] = 1'b0;
                    if (invalidate) begin
                        tag_wdata[m][VALID_BIT]      = 1'b0;
                        tag_wdata[m][32 + VALID_BIT] = 1'b0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // State update engine
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (update_valid) begin
                        engine_state <= ENGINE_WAIT;
                    end
                end
                ENGINE_WAIT: begin
                    if (engine_grant) begin
                        engine_state <= ENGINE_RUN;
                    end
                end
                default: begin
                    if (operation == OP_UPDATE_WRITE) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid && update_ready) begin
            engine_set         <= update_set;
            engine_way         <= update_way;
            engine_tile        <= update_tile;
            engine_state_value <= update_state;
            engine_entry       <= update_entry;
        end
    end

    assign update_ready      = engine_state == ENGINE_IDLE;
    assign update_done       = operation == OP_UPDATE_WRITE;
    assign update_done_entry = engine_entry;

    // -----------------------------------------------------------------------
    // Line engine: initialization, miss, fill and walk
    // -----------------------------------------------------------------------
    logic [42:0] line_address;

    assign line_address = {base, 11'd0} + {7'd0, line_tag, line_set, BANK};

    always_ff @(posedge clk) begin
        if (reset) begin
            line_state    <= LINE_INIT;
            line_set      <= 7'd0;
            init_finished <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            case (line_state)

                // Initialization walk
                LINE_INIT: begin
                    if (line_grant) begin
                        line_set <= line_set + 7'd1;
                        if (line_set == 7'd127) begin
                            init_finished <= 1'b1;
                            line_state    <= LINE_IDLE;
                        end
                    end
                end

                LINE_IDLE: begin
                    if (miss_valid) begin
                        line_set   <= miss_set;
                        line_state <= LINE_MISS_TAGS;
                    end else if (walk_valid) begin
                        line_set   <= 7'd0;
                        line_state <= LINE_WALK_TAGS;
                    end
                end

                // Victim choice
                LINE_MISS_TAGS: begin
                    if (line_grant) begin
                        line_state <= LINE_MISS_RUN;
                    end
                end
                LINE_MISS_RUN: begin
                    line_state <= LINE_MISS_DATA;
                end
                LINE_MISS_DATA: begin
                    line_state <= LINE_MISS_CHOOSE;
                end
                LINE_MISS_CHOOSE: begin
                    if (victim_found) begin
                        line_state <= LINE_VICTIM_READ;
                    end
                end

                // Victim write-back
                LINE_VICTIM_READ: begin
                    if (line_grant) begin
                        line_state <= LINE_VICTIM_RUN;
                    end
                end
                LINE_VICTIM_RUN: begin
                    line_state <= LINE_VICTIM_DATA;
                end
                LINE_VICTIM_DATA: begin
                    line_state <= LINE_VICTIM_ADDR;
                end
                LINE_VICTIM_ADDR: begin
                    if (victim_writeback) begin
                        command_valid <= 1'b1;
                        line_state    <= LINE_WRITEBACK;
                    end else begin
                        line_state <= LINE_FILL_ADDR;
                    end
                end
                LINE_WRITEBACK: begin
                    if (meta_ready) begin
                        command_valid <= 1'b0;
                        line_state    <= LINE_FILL_ADDR;
                    end
                end

                // Fill
                LINE_FILL_ADDR: begin
                    command_valid <= 1'b1;
                    line_state    <= LINE_FILL_REQUEST;
                end
                LINE_FILL_REQUEST: begin
                    if (meta_ready) begin
                        command_valid <= 1'b0;
                        line_state    <= LINE_FILL_WAIT;
                    end
                end
                LINE_FILL_WAIT: begin
                    if (fill_valid) begin
                        line_state <= LINE_FILL_READ;
                    end
                end
                LINE_FILL_READ: begin
                    if (line_grant) begin
                        line_state <= LINE_FILL_RUN;
                    end
                end
                LINE_FILL_RUN: begin
                    if (operation == OP_FILL_WRITE) begin
                        line_state <= LINE_IDLE;
                    end
                end

                // Flush walk, one set at a time
                LINE_WALK_TAGS: begin
                    if (line_grant) begin
                        line_state <= LINE_WALK_RUN;
                    end
                end
                LINE_WALK_RUN: begin
                    line_state <= LINE_WALK_DATA;
                end
                LINE_WALK_DATA: begin
                    line_state <= LINE_WALK_NEXT;
                end
                LINE_WALK_NEXT: begin
                    if (walk_pending != 4'd0) begin
                        line_state <= LINE_WALK_STATE;
                    end else begin
                        line_state <= LINE_WALK_WRITE;
                    end
                end
                LINE_WALK_STATE: begin
                    if (line_grant) begin
                        line_state <= LINE_WALK_STATE_RUN;
                    end
                end
                LINE_WALK_STATE_RUN: begin
                    line_state <= LINE_WALK_STATE_DATA;
                end
                LINE_WALK_STATE_DATA: begin
                    line_state <= LINE_WALK_ADDR;
                end
                LINE_WALK_ADDR: begin
                    command_valid <= 1'b1;
                    line_state    <= LINE_WALK_WRITEBACK;
                end
                LINE_WALK_WRITEBACK: begin
                    if (meta_ready) begin
                        command_valid <= 1'b0;
                        line_state    <= LINE_WALK_NEXT;
                    end
                end
                LINE_WALK_WRITE: begin
                    if (line_grant) begin
                        line_set <= line_set + 7'd1;
                        if (line_set == 7'd127) begin
                            line_state <= LINE_IDLE;
                        end else begin
                            line_state <= LINE_WALK_TAGS;
                        end
                    end
                end

                default: begin
                    line_state <= LINE_IDLE;
                end
            endcase
        end
    end

    // Line engine data
    always_ff @(posedge clk) begin
        // The base cannot change while a miss or walk runs, so a copy taken
        // when idle keeps the wire from the configuration off the adder path.
        if (line_state == LINE_IDLE) begin
            miss_tag_register <= miss_tag;
            invalidate        <= walk_invalidate;
            base              <= meta_base;
        end
        if (line_state == LINE_MISS_DATA) begin
            valid_seen <= way_valid;
        end
        if ((line_state == LINE_MISS_CHOOSE) && victim_found) begin
            victim <= victim_choice;
        end
        if (line_state == LINE_VICTIM_DATA) begin
            line_tag         <= way_tag_word[victim][27:0];
            victim_writeback <= way_valid[victim] && way_dirty[victim];
            command_data     <= state_rdata[victim];
        end
        if (line_state == LINE_VICTIM_ADDR) begin
            command_addr  <= line_address;
            command_write <= 1'b1;
        end
        if ((line_state == LINE_WRITEBACK) && meta_ready) begin
            line_tag <= miss_tag_register;
        end
        if ((line_state == LINE_VICTIM_ADDR) && !victim_writeback) begin
            line_tag <= miss_tag_register;
        end
        if (line_state == LINE_FILL_ADDR) begin
            command_addr  <= line_address;
            command_write <= 1'b0;
        end
        if ((line_state == LINE_FILL_WAIT) && fill_valid) begin
            fill_word <= fill_data;
        end
        if (line_state == LINE_WALK_DATA) begin
            walk_tags[0] <= tag_rdata[0];
            walk_tags[1] <= tag_rdata[1];
            walk_pending <= way_valid & way_dirty;
        end
        if (line_state == LINE_WALK_NEXT) begin
            walk_way <= walk_pending[0] ? 2'd0 : walk_pending[1] ? 2'd1 : walk_pending[2] ? 2'd2 : 2'd3;
        end
        if (line_state == LINE_WALK_STATE_DATA) begin
            line_tag     <= walk_tags[walk_way[1]][32*walk_way[0] +: 28];
            command_data <= state_rdata[walk_way];
        end
        if (line_state == LINE_WALK_ADDR) begin
            command_addr  <= line_address;
            command_write <= 1'b1;
        end
        if ((line_state == LINE_WALK_WRITEBACK) && meta_ready) begin
            walk_pending[walk_way] <= 1'b0;
        end
    end

    assign init_done  = init_finished;
    assign miss_done  = operation == OP_FILL_WRITE;
    assign walk_done  = (line_state == LINE_WALK_WRITE) && line_grant && (line_set == 7'd127);
    assign meta_valid = command_valid;
    assign meta_write = command_write;
    assign meta_addr  = command_addr;
    assign meta_data  = command_data;

endmodule
