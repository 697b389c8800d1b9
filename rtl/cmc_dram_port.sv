// ===========================================================================
// cmc_dram_port.sv : east port registers, command arbiter and tag FIFO
// ===========================================================================

module cmc_dram_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    output logic         dram_cmd_valid,
    input  logic         dram_cmd_ready,
    output logic [47:0]  dram_cmd,
    output logic         dram_wdata_valid,
    input  logic         dram_wdata_ready,
    output logic [255:0] dram_wdata,
    input  logic         dram_rdata_valid,
    output logic         dram_rdata_ready,
    input  logic [255:0] dram_rdata,

    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [42:0]  rd_addr,
    input  logic [2:0]   rd_len,

    input  logic [1:0]   meta_valid,
    output logic [1:0]   meta_ready,
    input  logic [1:0]   meta_write,
    input  logic [85:0]  meta_addr,
    input  logic [127:0] meta_data,

    input  logic         pk_cmd_valid,
    output logic         pk_cmd_ready,
    input  logic [47:0]  pk_cmd,
    input  logic [3:0]   pk_cmd_beats,
    input  logic         pk_wd_valid,
    output logic         pk_wd_ready,
    input  logic [255:0] pk_wd_data,

    output logic [1:0]   fill_valid,
    output logic [63:0]  fill_data,
    output logic         rq_valid,
    output logic [255:0] rq_data,
    input  logic         rq_space
);

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;

    // Tag codes: a tile READ is {0, len}, a fill is {1, 0, 0, bank}. The
    // tile READ limit is the 128-cycle round trip plus the command station
    // and the read data register, so one READ a cycle is never held back.
    localparam int TILE_READS = 130;
    localparam int TAG_DEPTH  = TILE_READS + 1;

    // -----------------------------------------------------------------------
    // Output stations
    // -----------------------------------------------------------------------
    logic         cmd_in_valid;
    logic         cmd_in_ready;
    logic [47:0]  cmd_in_data;
    logic         wd_in_valid;
    logic         wd_in_ready;
    logic [255:0] wd_in_data;

    cmc_station #(
        .WIDTH (48),
        .READY (1'b1)
    ) u_cmd_station (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (cmd_in_valid),
        .in_ready  (cmd_in_ready),
        .in_data   (cmd_in_data),
        .out_valid (dram_cmd_valid),
        .out_ready (dram_cmd_ready),
        .out_data  (dram_cmd)
    );

    cmc_station #(
        .WIDTH (256),
        .READY (1'b1)
    ) u_wdata_station (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (wd_in_valid),
        .in_ready  (wd_in_ready),
        .in_data   (wd_in_data),
        .out_valid (dram_wdata_valid),
        .out_ready (dram_wdata_ready),
        .out_data  (dram_wdata)
    );

    // -----------------------------------------------------------------------
    // Command arbiter
    // -----------------------------------------------------------------------
    logic        meta_turn;
    logic        meta_bank;
    logic        meta_any;
    logic        meta_is_write;
    logic [42:0] meta_bank_addr;
    logic [63:0] meta_bank_data;
    logic        meta_go;
    logic        meta_grant;
    logic        rd_grant;
    logic        pk_grant;
    logic [5:0]  owed_beats;
    logic        tile_room;

    // Round robin between the banks, so a flush walk in one cannot hold
    // off the other.
    assign meta_any       = meta_valid != 2'b00;
    assign meta_bank      = meta_valid[meta_turn] ? meta_turn : !meta_turn;
    assign meta_is_write  = meta_write[meta_bank];
    assign meta_bank_addr = meta_bank ? meta_addr[85:43] : meta_addr[42:0];
    assign meta_bank_data = meta_bank ? meta_data[127:64] : meta_data[63:0];

    // A write-back goes only when every earlier write has passed its data,
    // so its own beat can enter the write station at once.
    assign meta_go = !meta_is_write || ((owed_beats == 6'd0) && wd_in_ready);

    // A READ held at the limit still holds back the other commands, so that
    // no later write to its tile can pass it.
    assign rd_ready     = cmd_in_ready && tile_room;
    assign rd_grant     = rd_valid && rd_ready;
    assign meta_grant   = cmd_in_ready && !rd_valid && meta_any && meta_go;
    assign pk_cmd_ready = cmd_in_ready && !rd_valid && !meta_any;
    assign pk_grant     = pk_cmd_valid && pk_cmd_ready;

    assign meta_ready[0] = meta_grant && !meta_bank;
    assign meta_ready[1] = meta_grant && meta_bank;

    assign cmd_in_valid = rd_grant || meta_grant || pk_grant;

    always_comb begin
        if (rd_valid) begin
            cmd_in_data = {OP_READ, rd_len, rd_addr};
        end else if (meta_any) begin
            cmd_in_data = {meta_is_write ? OP_WRITE : OP_READ, 3'd0, meta_bank_addr};
        end else begin
            cmd_in_data = pk_cmd;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            meta_turn <= 1'b0;
        end else if (meta_grant) begin
            meta_turn <= !meta_bank;
        end
    end

    // -----------------------------------------------------------------------
    // Write data
    // -----------------------------------------------------------------------
    logic meta_beat;
    logic pk_beat;

    assign meta_beat   = meta_grant && meta_is_write;
    assign pk_wd_ready = (owed_beats != 6'd0) && wd_in_ready;
    assign pk_beat     = pk_wd_valid && pk_wd_ready;

    assign wd_in_valid = pk_beat || meta_beat;
    assign wd_in_data  = meta_beat ? {192'd0, meta_bank_data} : pk_wd_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            owed_beats <= 6'd0;
        end else begin
            owed_beats <= owed_beats + (pk_grant ? {2'b00, pk_cmd_beats} : 6'd0) - {5'd0, pk_beat};
        end
    end

    // -----------------------------------------------------------------------
    // Tag FIFO
    // -----------------------------------------------------------------------
    // The head entry sits in its own register, so the read return is routed
    // without a look through the storage.
    logic       tag_push;
    logic [3:0] tag_code;
    logic [3:0] tag_store [TAG_DEPTH];
    logic [7:0] store_write;
    logic [7:0] store_read;
    logic [7:0] store_count;
    logic       head_valid;
    logic [3:0] head_code;
    logic [2:0] head_beat;
    logic       head_last;
    logic       head_free;
    logic       head_from_store;
    logic       head_from_push;
    logic       store_push;
    logic       tile_pop;
    logic [7:0] tile_count;

    logic         return_valid;
    logic [255:0] return_data;
    logic         ready_q;

    assign tag_push = rd_grant || (meta_grant && !meta_is_write);
    assign tag_code = rd_grant ? {1'b0, rd_len} : {3'b100, meta_bank};

    assign head_last       = head_code[3] || (head_beat == head_code[2:0]);
    assign head_free       = !head_valid || (return_valid && head_last);
    assign tile_pop        = return_valid && head_last && !head_code[3];
    assign head_from_store = head_free && (store_count != 8'd0);
    assign head_from_push  = head_free && (store_count == 8'd0) && tag_push;
    assign store_push      = tag_push && !head_from_push;

    always_ff @(posedge clk) begin
        if (reset) begin
            store_write <= 8'd0;
            store_read  <= 8'd0;
            store_count <= 8'd0;
            head_valid  <= 1'b0;
            head_beat   <= 3'd0;
        end else begin
            if (store_push) begin
                store_write <= (store_write == 8'(TAG_DEPTH - 1)) ? 8'd0 : store_write + 8'd1;
            end
            if (head_from_store) begin
                store_read <= (store_read == 8'(TAG_DEPTH - 1)) ? 8'd0 : store_read + 8'd1;
            end
            store_count <= store_count + {7'd0, store_push} - {7'd0, head_from_store};
            if (head_free) begin
                head_valid <= head_from_store || head_from_push;
                head_beat  <= 3'd0;
            end else if (return_valid) begin
                head_beat  <= head_beat + 3'd1;
            end
        end
    end

    // Tile READs in flight, from the grant until the last beat frees its
    // tag. A grant may take the place freed in the same cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            tile_count <= 8'd0;
        end else begin
            tile_count <= tile_count + {7'd0, rd_grant} - {7'd0, tile_pop};
        end
    end

    assign tile_room = (tile_count != 8'(TILE_READS)) || tile_pop;

    always_ff @(posedge clk) begin
        if (store_push) begin
            tag_store[store_write] <= tag_code;
        end
        if (head_from_store) begin
            head_code <= tag_store[store_read];
        end else if (head_from_push) begin
            head_code <= tag_code;
        end
    end

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q      <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            ready_q      <= rq_space && head_valid;
            return_valid <= dram_rdata_valid && ready_q;
        end
    end

    always_ff @(posedge clk) begin
        return_data <= dram_rdata;
    end

    assign dram_rdata_ready = ready_q;

    assign rq_valid      = return_valid && !head_code[3];
    assign rq_data       = return_data;
    assign fill_valid[0] = return_valid && head_code[3] && !head_code[0];
    assign fill_valid[1] = return_valid && head_code[3] && head_code[0];
    assign fill_data     = return_data[63:0];

endmodule
