// ===========================================================================
// cmc_wq.sv : write data queue and its routing
// ===========================================================================

module cmc_wq (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic         credit_enable,
    output logic         credit_return,

    input  logic         route_valid,
    output logic         route_ready,
    input  logic [1:0]   route_dest,
    input  logic [3:0]   route_beats,
    input  logic [4:0]   route_tag,
    input  logic [7:0]   route_sectors,
    input  logic [31:0]  route_bytes,
    input  logic [39:0]  route_tile,

    output logic         pack_valid,
    input  logic         pack_ready,
    output logic [255:0] pack_data,
    output logic [1:0]   pack_dest,
    output logic [4:0]   pack_tag,
    output logic [2:0]   pack_row,
    output logic [31:0]  pack_bytes,
    output logic [39:0]  pack_tile,
    output logic         pack_last,

    output logic         merge_valid,
    input  logic         merge_ready,
    output logic [255:0] merge_data,
    output logic [4:0]   merge_tag,
    output logic [2:0]   merge_row,
    output logic [31:0]  merge_bytes
);

    localparam logic [1:0] DEST_MERGE = 2'd2;

    // -----------------------------------------------------------------------
    // Queue
    // -----------------------------------------------------------------------
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_rdata;
    logic         macro_held;
    logic         beat_valid;
    logic         beat_ready;
    logic [255:0] beat_data;

    cmc_sram_64x256 u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (in_data),
        .rdata (ram_rdata)
    );

    cmc_sector_queue u_queue (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .in_valid           (in_valid),
        .in_data            (in_data),
        .out_valid          (beat_valid),
        .out_ready          (beat_ready),
        .out_data           (beat_data),
        .macro_held         (macro_held),
        .macro_almost_empty (),
        .ram_ce             (ram_ce),
        .ram_we             (ram_we),
        .ram_addr           (ram_addr),
        .ram_rdata          (ram_rdata)
    );

    // -----------------------------------------------------------------------
    // Route descriptors
    // -----------------------------------------------------------------------
    // The head descriptor counts its own beats and sectors down as they
    // leave. A second entry lets the next request start with no gap.
    logic        head_valid;
    logic [1:0]  head_dest;
    logic [3:0]  head_beats;
    logic [4:0]  head_tag;
    logic [7:0]  head_sectors;
    logic [31:0] head_bytes;
    logic [39:0] head_tile;

    logic        next_valid;
    logic [1:0]  next_dest;
    logic [3:0]  next_beats;
    logic [4:0]  next_tag;
    logic [7:0]  next_sectors;
    logic [31:0] next_bytes;
    logic [39:0] next_tile;

    logic        route_push;
    logic        depart;
    logic        head_done;
    logic        head_load;
    logic [2:0]  head_row;
    logic [7:0]  row_bit;

    assign route_ready = !next_valid;
    assign route_push  = route_valid && !next_valid;

    assign beat_ready = head_valid && ((head_dest == DEST_MERGE) ? merge_ready : pack_ready);
    assign depart     = beat_valid && beat_ready;
    assign head_done  = depart && (head_beats == 4'd1);
    assign head_load  = !head_valid || head_done;

    // Lowest sector still to come
    always_comb begin
        head_row = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (head_sectors[i]) begin
                head_row = 3'(i);
            end
        end
    end

    assign row_bit = 8'b1 << head_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= next_valid || route_push;
            end
            if (head_load) begin
                next_valid <= 1'b0;
            end else if (route_push) begin
                next_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_dest    <= next_valid ? next_dest    : route_dest;
            head_beats   <= next_valid ? next_beats   : route_beats;
            head_tag     <= next_valid ? next_tag     : route_tag;
            head_sectors <= next_valid ? next_sectors : route_sectors;
            head_bytes   <= next_valid ? next_bytes   : route_bytes;
            head_tile    <= next_valid ? next_tile    : route_tile;
        end else if (depart) begin
            head_beats   <= head_beats - 4'd1;
            head_sectors <= head_sectors & ~row_bit;
        end
        if (!next_valid) begin
            next_dest    <= route_dest;
            next_beats   <= route_beats;
            next_tag     <= route_tag;
            next_sectors <= route_sectors;
            next_bytes   <= route_bytes;
            next_tile    <= route_tile;
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------
    assign pack_valid  = beat_valid && head_valid && (head_dest != DEST_MERGE);
    assign pack_data   = beat_data;
    assign pack_dest   = head_dest;
    assign pack_tag    = head_tag;
    assign pack_row    = head_row;
    assign pack_bytes  = head_bytes;
    assign pack_tile   = head_tile;
    assign pack_last   = head_beats == 4'd1;

    assign merge_valid = beat_valid && head_valid && (head_dest == DEST_MERGE);
    assign merge_data  = beat_data;
    assign merge_tag   = head_tag;
    assign merge_row   = head_row;
    assign merge_bytes = head_bytes;

    // -----------------------------------------------------------------------
    // Write-data credits
    // -----------------------------------------------------------------------
    // The 64 credits of initialization start in the pending count. Freed
    // credits wait there while the macro holds data, so that the L2 stops
    // sending and the macro port is free to drain.
    logic [6:0] credit_pending;

    assign credit_return = credit_enable && !macro_held && (credit_pending != 7'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_pending <= 7'd64;
        end else begin
            credit_pending <= credit_pending + {6'd0, depart} - {6'd0, credit_return};
        end
    end

endmodule
