// ===========================================================================
// cmc_merge.sv : merge slots for partial writes to compressed tiles
// ===========================================================================

module cmc_merge (
    input  logic         clk,
    input  logic         reset,

    // Slot table from dispatch
    input  logic         slot_add_valid,
    input  logic         slot_add_open,
    input  logic [4:0]   slot_add_slot,
    input  logic [3:0]   slot_add_beats,
    output logic [31:0]  slot_accepting,
    output logic         old_idle,
    output logic         old_last,

    // Old sectors from the read return (R4)
    input  logic         return_valid,
    input  logic         return_dest,
    input  logic [4:0]   return_slot,
    input  logic [2:0]   return_row,
    input  logic         return_last,
    input  logic [255:0] return_data,

    // Write beats from the write queue
    input  logic         merge_valid,
    output logic         merge_ready,
    input  logic [255:0] merge_data,
    input  logic [4:0]   merge_tag,
    input  logic [2:0]   merge_row,
    input  logic [31:0]  merge_bytes,

    // Merged tiles to the packer
    output logic         mt_valid,
    input  logic         mt_ready,
    output logic [255:0] mt_data,
    output logic [4:0]   mt_tag,
    output logic [39:0]  mt_tile,
    output logic         mt_last,
    output logic [4:0]   tile_slot,
    input  logic [39:0]  tile_of_slot
);

    localparam int SLOTS    = 32;
    localparam int OLD_SIZE = 5;

    typedef enum logic [1:0] {
        KIND_OLD,
        KIND_WRITE,
        KIND_EMIT
    } kind_t;

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------
    logic [SLOTS-1:0] accepting;
    logic [SLOTS-1:0] active;
    logic [6:0]       pending [SLOTS];
    logic [3:0]       old_rows [SLOTS];
    logic [7:0]       touched [SLOTS];

    // -----------------------------------------------------------------------
    // Old sector buffer
    // -----------------------------------------------------------------------
    // The expander sends old sectors one a cycle and has no ready, while a
    // sector whose row already holds written bytes needs two port cycles.
    // Dispatch lets one merge read into the expander at a time, so the
    // buffer holds the backlog of one tile.
    logic [255:0] old_data [OLD_SIZE];
    logic [4:0]   old_slot [OLD_SIZE];
    logic [2:0]   old_row [OLD_SIZE];
    logic [2:0]   old_write;
    logic [2:0]   old_read;
    logic [2:0]   old_count;
    logic         old_push;
    logic         old_pop;
    logic         last_pulse;

    assign old_push = return_valid && return_dest;

    always_ff @(posedge clk) begin
        if (reset) begin
            old_write  <= 3'd0;
            old_read   <= 3'd0;
            old_count  <= 3'd0;
            last_pulse <= 1'b0;
        end else begin
            if (old_push) begin
                old_write <= (old_write == 3'(OLD_SIZE - 1)) ? 3'd0 : old_write + 3'd1;
            end
            if (old_pop) begin
                old_read <= (old_read == 3'(OLD_SIZE - 1)) ? 3'd0 : old_read + 3'd1;
            end
            old_count  <= old_count + {2'd0, old_push} - {2'd0, old_pop};
            last_pulse <= old_push && return_last;
        end
    end

    always_ff @(posedge clk) begin
        if (old_push) begin
            old_data[old_write] <= return_data;
            old_slot[old_write] <= return_slot;
            old_row[old_write]  <= return_row;
        end
    end

    // Head of the buffer, defined for every pointer value
    logic [255:0] head_data;
    logic [4:0]   head_slot;
    logic [2:0]   head_row;

    always_comb begin
        head_data = old_data[0];
        head_slot = old_slot[0];
        head_row  = old_row[0];
        for (int i = 1; i < OLD_SIZE; i++) begin
            if (old_read == 3'(i)) begin
                head_data = old_data[i];
                head_slot = old_slot[i];
                head_row  = old_row[i];
            end
        end
    end

    assign old_idle = old_count == 3'd0;
    assign old_last = last_pulse;

    // -----------------------------------------------------------------------
    // Emission of merged tiles
    // -----------------------------------------------------------------------
    logic [SLOTS-1:0] slot_ready;
    logic             ready_any;
    logic [4:0]       ready_index;
    logic             emitting;
    logic [4:0]       emit_slot;
    logic [2:0]       emit_row;
    logic             emit_start;
    logic             emit_busy;
    logic             emit_request;

    always_comb begin
        ready_any   = 1'b0;
        ready_index = 5'd0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            slot_ready[s] = active[s] && (old_rows[s] == 4'd8) && (pending[s] == 7'd0);
            if (slot_ready[s]) begin
                ready_any   = 1'b1;
                ready_index = 5'(s);
            end
        end
    end

    assign emit_start = !emitting && ready_any;

    // -----------------------------------------------------------------------
    // Macro operation register
    // -----------------------------------------------------------------------
    // Every operation holds the three macros for one cycle, or for two when
    // its row already holds written bytes (read, then merge and write).
    logic         op_valid;
    kind_t        op_kind;
    logic         op_modify;
    logic         op_phase;
    logic [4:0]   op_slot;
    logic [2:0]   op_row;
    logic [255:0] op_data;
    logic [31:0]  op_bytes;
    logic         op_finish;
    logic         load;
    logic         load_old;
    logic         load_emit;
    logic         load_write;
    logic         capture;
    logic [4:0]   capture_slot;
    logic [2:0]   capture_row;

    logic         out_valid;
    logic [255:0] out_data;
    logic [4:0]   out_tag;
    logic [39:0]  out_tile;
    logic         out_last;

    assign op_finish = op_valid && (!op_modify || op_phase);
    assign load      = !op_valid || op_finish;

    assign emit_busy    = (op_valid && (op_kind == KIND_EMIT)) || capture || out_valid;
    assign emit_request = emitting && !emit_busy;

    assign load_old    = load && (old_count != 3'd0);
    assign load_emit   = load && (old_count == 3'd0) && emit_request;
    assign load_write  = load && (old_count == 3'd0) && !emit_request && merge_valid;
    assign old_pop     = load_old;
    assign merge_ready = load && (old_count == 3'd0) && !emit_request;

    always_ff @(posedge clk) begin
        if (reset) begin
            op_valid <= 1'b0;
            op_phase <= 1'b0;
        end else begin
            if (load) begin
                op_valid <= load_old || load_emit || load_write;
                op_phase <= 1'b0;
            end else begin
                op_phase <= 1'b1;
            end
        end
    end

    logic [4:0] load_slot;
    logic [2:0] load_row;
    logic       old_touched;
    logic       write_touched;

    assign load_slot     = load_old ? head_slot : merge_tag;
    assign load_row      = load_old ? head_row : merge_row;
    assign old_touched   = touched[head_slot][head_row];
    assign write_touched = touched[merge_tag][merge_row];

    always_ff @(posedge clk) begin
        if (load_old) begin
            op_kind   <= KIND_OLD;
            op_modify <= old_touched;
            op_slot   <= load_slot;
            op_row    <= load_row;
            op_data   <= head_data;
        end else if (load_emit) begin
            op_kind   <= KIND_EMIT;
            op_modify <= 1'b0;
            op_slot   <= emit_slot;
            op_row    <= emit_row;
        end else if (load_write) begin
            op_kind   <= KIND_WRITE;
            op_modify <= write_touched;
            op_slot   <= load_slot;
            op_row    <= load_row;
            op_data   <= merge_data;
            op_bytes  <= merge_bytes;
        end
    end

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------
    logic         data_ce;
    logic         data_we;
    logic         mask_ce;
    logic         mask_we;
    logic [7:0]   macro_addr;
    logic [255:0] stored_data;
    logic [31:0]  stored_mask;
    logic [255:0] new_data;
    logic [31:0]  new_mask;

    assign macro_addr = {op_slot, op_row};
    assign data_ce    = op_valid;
    assign data_we    = op_valid && (op_kind != KIND_EMIT) && (!op_modify || op_phase);
    assign mask_ce    = op_valid && (op_kind != KIND_EMIT);
    assign mask_we    = data_we;

    cmc_sram_256x128 u_data_lo (
        .clk   (clk),
        .ce    (data_ce),
        .we    (data_we),
        .addr  (macro_addr),
        .wdata (new_data[127:0]),
        .rdata (stored_data[127:0])
    );

    cmc_sram_256x128 u_data_hi (
        .clk   (clk),
        .ce    (data_ce),
        .we    (data_we),
        .addr  (macro_addr),
        .wdata (new_data[255:128]),
        .rdata (stored_data[255:128])
    );

    cmc_sram_256x32 u_mask (
        .clk   (clk),
        .ce    (mask_ce),
        .we    (mask_we),
        .addr  (macro_addr),
        .wdata (new_mask),
        .rdata (stored_mask)
    );

    // Merge of the byte lanes
    always_comb begin
        new_data = op_data;
        new_mask = op_bytes;
        if (op_kind == KIND_OLD) begin
            new_mask = 32'hFFFF_FFFF;
            if (op_modify) begin
                for (int b = 0; b < 32; b++) begin
                    if (stored_mask[b]) begin
                        new_data[8*b +: 8] = stored_data[8*b +: 8];
                    end
                end
            end
        end else if (op_modify) begin
            new_mask = stored_mask | op_bytes;
            for (int b = 0; b < 32; b++) begin
                if (!op_bytes[b]) begin
                    new_data[8*b +: 8] = stored_data[8*b +: 8];
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Slot state updates
    // -----------------------------------------------------------------------
    logic       open;
    logic       write_finish;
    logic       old_finish;
    logic [6:0] pending_added;
    logic [6:0] pending_taken;
    logic [3:0] rows_added;

    assign open         = slot_add_valid && slot_add_open;
    assign write_finish = op_finish && (op_kind == KIND_WRITE);
    assign old_finish   = op_finish && (op_kind == KIND_OLD);

    assign pending_added = pending[slot_add_slot] + {3'd0, slot_add_beats}
                         - {6'd0, write_finish && (op_slot == slot_add_slot)};
    assign pending_taken = pending[op_slot] - 7'd1;
    assign rows_added    = old_rows[op_slot] + 4'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepting <= '0;
            active    <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (open && (slot_add_slot == 5'(s))) begin
                    accepting[s] <= 1'b1;
                    active[s]    <= 1'b1;
                end else begin
                    if (old_push && (return_slot == 5'(s))) begin
                        accepting[s] <= 1'b0;
                    end
                    if (emit_start && (ready_index == 5'(s))) begin
                        active[s] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (open && (slot_add_slot == 5'(s))) begin
                pending[s]  <= {3'd0, slot_add_beats};
                old_rows[s] <= 4'd0;
                touched[s]  <= 8'd0;
            end else begin
                if (slot_add_valid && (slot_add_slot == 5'(s))) begin
                    pending[s] <= pending_added;
                end else if (write_finish && (op_slot == 5'(s))) begin
                    pending[s] <= pending_taken;
                end
                if (old_finish && (op_slot == 5'(s))) begin
                    old_rows[s] <= rows_added;
                end
                if ((load_old || load_write) && (load_slot == 5'(s))) begin
                    touched[s][load_row] <= 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Emission
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            emitting  <= 1'b0;
            capture   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (emit_start) begin
                emitting <= 1'b1;
            end else if (load_emit && (emit_row == 3'd7)) begin
                emitting <= 1'b0;
            end
            capture <= op_valid && (op_kind == KIND_EMIT);
            if (capture) begin
                out_valid <= 1'b1;
            end else if (mt_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (emit_start) begin
            emit_slot <= ready_index;
            emit_row  <= 3'd0;
        end else if (load_emit) begin
            emit_row <= emit_row + 3'd1;
        end
        if (op_valid && (op_kind == KIND_EMIT)) begin
            capture_slot <= op_slot;
            capture_row  <= op_row;
        end
        if (capture) begin
            out_data <= stored_data;
            out_tag  <= capture_slot;
            out_tile <= tile_of_slot;
            out_last <= capture_row == 3'd7;
        end
    end

    assign tile_slot      = capture_slot;
    assign slot_accepting = accepting;
    assign mt_valid       = out_valid;
    assign mt_data        = out_data;
    assign mt_tag         = out_tag;
    assign mt_tile        = out_tile;
    assign mt_last        = out_last;

endmodule
