// ===========================================================================
// cmc.sv : compression metadata cache and tile packer, top
// ===========================================================================

module cmc #(
    parameter int PACK_TILES = 2
) (
    input  logic         clk,
    input  logic         rst_n,

    // L2 slice (west)
    input  logic         l2_req_valid,
    input  logic [79:0]  l2_req,
    output logic         l2_req_credit,
    input  logic         l2_wdata_valid,
    input  logic [255:0] l2_wdata,
    output logic         l2_wdata_credit,
    output logic         l2_rdata_valid,
    output logic [255:0] l2_rdata,
    input  logic         l2_rdata_credit,

    // DRAM channel controller (east)
    output logic         dram_cmd_valid,
    input  logic         dram_cmd_ready,
    output logic [47:0]  dram_cmd,
    output logic         dram_wdata_valid,
    input  logic         dram_wdata_ready,
    output logic [255:0] dram_wdata,
    input  logic         dram_rdata_valid,
    output logic         dram_rdata_ready,
    input  logic [255:0] dram_rdata,

    // Crossbar return feedthrough
    input  logic [287:0] xbar_in,
    output logic [287:0] xbar_out,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // =======================================================================
    // Reset fan-out
    // =======================================================================
    // rst_n is registered at the port and then once more for each unit, so
    // it acts two cycles after it is presented.
    logic reset_port;
    logic reset_l2_port;
    logic reset_cfg;
    logic reset_dispatch;
    logic reset_bank0;
    logic reset_bank1;
    logic reset_wq;
    logic reset_merge;
    logic reset_packer;
    logic reset_rq;
    logic reset_expander;
    logic reset_dram_port;
    logic reset_station_write;
    logic reset_station_return;

    always_ff @(posedge clk) begin
        reset_port <= !rst_n;
    end

    always_ff @(posedge clk) begin
        reset_l2_port        <= reset_port;
        reset_cfg            <= reset_port;
        reset_dispatch       <= reset_port;
        reset_bank0          <= reset_port;
        reset_bank1          <= reset_port;
        reset_wq             <= reset_port;
        reset_merge          <= reset_port;
        reset_packer         <= reset_port;
        reset_rq             <= reset_port;
        reset_expander       <= reset_port;
        reset_dram_port      <= reset_port;
        reset_station_write  <= reset_port;
        reset_station_return <= reset_port;
    end

    // Scan chains are joined in the layout.
    assign scan_out = 8'd0;

    // =======================================================================
    // Nets
    // =======================================================================
    // Request queue
    logic             candidate_valid;
    logic [79:0]      candidate;
    logic             issue;
    logic             commit;
    logic             replay;
    logic             init_done;

    // Write data and read return
    logic             write_valid;
    logic [255:0]     write_data;
    logic             write_credit;
    logic             read_credit;

    // Configuration
    logic             cfg_write;
    logic [3:0]       cfg_index;
    logic [31:0]      cfg_value;
    logic [255:0]     clear_value;
    logic [7:0]       clear_enable;
    logic [31:0]      meta_base;

    // Banks
    logic [1:0]       bank_init_done;
    logic [1:0]       bank_busy;
    logic [1:0]       lookup_valid;
    logic [6:0]       lookup_set;
    logic [27:0]      compare_tag;
    logic [3:0]       compare_tile;
    logic [1:0]       bank_hit;
    logic [1:0][1:0]  bank_hit_way;
    logic [1:0][3:0]  bank_hit_state;
    logic [1:0]       plru_valid;
    logic [6:0]       plru_set;
    logic [1:0]       plru_way;
    logic [1:0]       update_valid;
    logic [1:0]       update_ready;
    logic [6:0]       update_set;
    logic [1:0]       update_way;
    logic [3:0]       update_tile;
    logic [3:0]       update_state;
    logic [4:0]       update_entry;
    logic [1:0]       update_done;
    logic [1:0][4:0]  update_done_entry;
    logic [1:0]       miss_valid;
    logic [27:0]      miss_tag;
    logic [6:0]       miss_set;
    logic [3:0]       miss_pinned;
    logic [1:0]       miss_done;
    logic             walk_valid;
    logic             walk_invalidate;
    logic [1:0]       walk_done;

    // Metadata commands and fills
    logic [1:0]       meta_valid;
    logic [1:0]       meta_ready;
    logic [1:0]       meta_write;
    logic [85:0]      meta_addr;
    logic [127:0]     meta_data;
    logic [1:0]       fill_valid;
    logic [63:0]      fill_data;

    // Read descriptors
    logic             desc_valid;
    logic             desc_ready;
    logic             desc_dest;
    logic [4:0]       desc_slot;
    logic [1:0]       desc_format;
    logic [2:0]       desc_clear;
    logic [7:0]       desc_rows;
    logic [2:0]       desc_first;
    logic [3:0]       desc_count;
    logic             desc_done;

    // Tile reads
    logic             read_valid;
    logic             read_ready;
    logic [42:0]      read_addr;
    logic [2:0]       read_len;

    // Route descriptors
    logic             route_valid;
    logic             route_ready;
    logic [1:0]       route_dest;
    logic [3:0]       route_beats;
    logic [4:0]       route_tag;
    logic [7:0]       route_sectors;
    logic [31:0]      route_bytes;
    logic [39:0]      route_tile;

    // Write path, west of the mid-block station
    logic             pack_valid;
    logic             pack_ready;
    logic [255:0]     pack_data;
    logic [1:0]       pack_dest;
    logic [4:0]       pack_tag;
    logic [2:0]       pack_row;
    logic [31:0]      pack_bytes;
    logic [39:0]      pack_tile;
    logic             pack_last;

    // Write path, east of the mid-block station
    logic             packer_in_valid;
    logic             packer_in_ready;
    logic [255:0]     packer_in_data;
    logic [1:0]       packer_in_dest;
    logic [4:0]       packer_in_tag;
    logic [2:0]       packer_in_row;
    logic [31:0]      packer_in_bytes;
    logic [39:0]      packer_in_tile;
    logic             packer_in_last;

    // Write beats to merge slots
    logic             merge_valid;
    logic             merge_ready;
    logic [255:0]     merge_data;
    logic [4:0]       merge_tag;
    logic [2:0]       merge_row;
    logic [31:0]      merge_bytes;

    // Merge slots
    logic             slot_add_valid;
    logic             slot_add_open;
    logic [4:0]       slot_add_slot;
    logic [3:0]       slot_add_beats;
    logic [31:0]      slot_accepting;
    logic             old_idle;
    logic             old_last;
    logic [4:0]       tile_slot;
    logic [39:0]      tile_of_slot;

    // Merged tiles
    logic             mt_valid;
    logic             mt_ready;
    logic [255:0]     mt_data;
    logic [4:0]       mt_tag;
    logic [39:0]      mt_tile;
    logic             mt_last;

    // Packer commands, data and completions
    logic             pk_cmd_valid;
    logic             pk_cmd_ready;
    logic [47:0]      pk_cmd;
    logic [3:0]       pk_cmd_beats;
    logic             pk_wd_valid;
    logic             pk_wd_ready;
    logic [255:0]     pk_wd_data;
    logic             done_valid;
    logic             done_ready;
    logic [4:0]       done_tag;
    logic             done_has_state;
    logic [3:0]       done_state;

    // Read queue and expander
    logic             rq_valid;
    logic [255:0]     rq_data;
    logic             rq_space;
    logic             expand_in_valid;
    logic             expand_in_ready;
    logic [255:0]     expand_in_data;
    logic             expand_valid;
    logic [255:0]     expand_data;
    logic             expand_dest;
    logic [4:0]       expand_slot;
    logic [2:0]       expand_row;
    logic             expand_last;

    // Read return, west of the mid-block station
    logic             return_valid;
    logic [255:0]     return_data;
    logic             return_dest;
    logic [4:0]       return_slot;
    logic [2:0]       return_row;
    logic             return_last;
    logic             return_in_ready;

    // =======================================================================
    // West port and configuration
    // =======================================================================
    cmc_l2_port u_l2_port (
        .clk             (clk),
        .reset           (reset_l2_port),
        .l2_req_valid    (l2_req_valid),
        .l2_req          (l2_req),
        .l2_req_credit   (l2_req_credit),
        .l2_wdata_valid  (l2_wdata_valid),
        .l2_wdata        (l2_wdata),
        .l2_wdata_credit (l2_wdata_credit),
        .l2_rdata_valid  (l2_rdata_valid),
        .l2_rdata        (l2_rdata),
        .l2_rdata_credit (l2_rdata_credit),
        .init_done       (init_done),
        .candidate_valid (candidate_valid),
        .candidate       (candidate),
        .issue           (issue),
        .commit          (commit),
        .replay          (replay),
        .write_valid     (write_valid),
        .write_data      (write_data),
        .write_credit    (write_credit),
        .return_valid    (return_valid),
        .return_dest     (return_dest),
        .return_data     (return_data),
        .read_credit     (read_credit)
    );

    cmc_cfg u_cfg (
        .clk          (clk),
        .reset        (reset_cfg),
        .write        (cfg_write),
        .index        (cfg_index),
        .value        (cfg_value),
        .clear_value  (clear_value),
        .clear_enable (clear_enable),
        .meta_base    (meta_base)
    );

    // =======================================================================
    // Request pipeline and metadata banks
    // =======================================================================
    cmc_dispatch u_dispatch (
        .clk               (clk),
        .reset             (reset_dispatch),
        .candidate_valid   (candidate_valid),
        .candidate         (candidate),
        .issue             (issue),
        .commit            (commit),
        .replay            (replay),
        .bank_init_done    (bank_init_done),
        .init_done         (init_done),
        .bank_busy         (bank_busy),
        .lookup_valid      (lookup_valid),
        .lookup_set        (lookup_set),
        .compare_tag       (compare_tag),
        .compare_tile      (compare_tile),
        .bank_hit          (bank_hit),
        .bank_hit_way      (bank_hit_way),
        .bank_hit_state    (bank_hit_state),
        .plru_valid        (plru_valid),
        .plru_set          (plru_set),
        .plru_way          (plru_way),
        .update_valid      (update_valid),
        .update_ready      (update_ready),
        .update_set        (update_set),
        .update_way        (update_way),
        .update_tile       (update_tile),
        .update_state      (update_state),
        .update_entry      (update_entry),
        .update_done       (update_done),
        .update_done_entry (update_done_entry),
        .miss_valid        (miss_valid),
        .miss_tag          (miss_tag),
        .miss_set          (miss_set),
        .miss_pinned       (miss_pinned),
        .miss_done         (miss_done),
        .walk_valid        (walk_valid),
        .walk_invalidate   (walk_invalidate),
        .walk_done         (walk_done),
        .cfg_write         (cfg_write),
        .cfg_index         (cfg_index),
        .cfg_value         (cfg_value),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_dest         (desc_dest),
        .desc_slot         (desc_slot),
        .desc_format       (desc_format),
        .desc_clear        (desc_clear),
        .desc_rows         (desc_rows),
        .desc_first        (desc_first),
        .desc_count        (desc_count),
        .desc_done         (desc_done),
        .read_valid        (read_valid),
        .read_ready        (read_ready),
        .read_addr         (read_addr),
        .read_len          (read_len),
        .route_valid       (route_valid),
        .route_ready       (route_ready),
        .route_dest        (route_dest),
        .route_beats       (route_beats),
        .route_tag         (route_tag),
        .route_sectors     (route_sectors),
        .route_bytes       (route_bytes),
        .route_tile        (route_tile),
        .done_valid        (done_valid),
        .done_ready        (done_ready),
        .done_tag          (done_tag),
        .done_has_state    (done_has_state),
        .done_state        (done_state),
        .slot_add_valid    (slot_add_valid),
        .slot_add_open     (slot_add_open),
        .slot_add_slot     (slot_add_slot),
        .slot_add_beats    (slot_add_beats),
        .slot_accepting    (slot_accepting),
        .old_idle          (old_idle),
        .old_last          (old_last),
        .tile_slot         (tile_slot),
        .tile_of_slot      (tile_of_slot)
    );

    cmc_meta_bank #(
        .BANK (1'b0)
    ) u_bank0 (
        .clk               (clk),
        .reset             (reset_bank0),
        .meta_base         (meta_base),
        .init_done         (bank_init_done[0]),
        .busy              (bank_busy[0]),
        .lookup_valid      (lookup_valid[0]),
        .lookup_set        (lookup_set),
        .compare_tag       (compare_tag),
        .compare_tile      (compare_tile),
        .hit               (bank_hit[0]),
        .hit_way           (bank_hit_way[0]),
        .hit_state         (bank_hit_state[0]),
        .plru_valid        (plru_valid[0]),
        .plru_set          (plru_set),
        .plru_way          (plru_way),
        .update_valid      (update_valid[0]),
        .update_ready      (update_ready[0]),
        .update_set        (update_set),
        .update_way        (update_way),
        .update_tile       (update_tile),
        .update_state      (update_state),
        .update_entry      (update_entry),
        .update_done       (update_done[0]),
        .update_done_entry (update_done_entry[0]),
        .miss_valid        (miss_valid[0]),
        .miss_tag          (miss_tag),
        .miss_set          (miss_set),
        .miss_pinned       (miss_pinned),
        .miss_done         (miss_done[0]),
        .walk_valid        (walk_valid),
        .walk_invalidate   (walk_invalidate),
        .walk_done         (walk_done[0]),
        .meta_valid        (meta_valid[0]),
        .meta_ready        (meta_ready[0]),
        .meta_write        (meta_write[0]),
        .meta_addr         (meta_addr[42:0]),
        .meta_data         (meta_data[63:0]),
        .fill_valid        (fill_valid[0]),
        .fill_data         (fill_data)
    );

    cmc_meta_bank #(
        .BANK (1'b1)
    ) u_bank1 (
        .clk               (clk),
        .reset             (reset_bank1),
        .meta_base         (meta_base),
        .init_done         (bank_init_done[1]),
        .busy              (bank_busy[1]),
        .lookup_valid      (lookup_valid[1]),
        .lookup_set        (lookup_set),
        .compare_tag       (compare_tag),
        .compare_tile      (compare_tile),
        .hit               (bank_hit[1]),
        .hit_way           (bank_hit_way[1]),
        .hit_state         (bank_hit_state[1]),
        .plru_valid        (plru_valid[1]),
        .plru_set          (plru_set),
        .plru_way          (plru_way),
        .update_valid      (update_valid[1]),
        .update_ready      (update_ready[1]),
        .update_set        (update_set),
        .update_way        (update_way),
        .update_tile       (update_tile),
        .update_state      (update_state),
        .update_entry      (update_entry),
        .update_done       (update_done[1]),
        .update_done_entry (update_done_entry[1]),
        .miss_valid        (miss_valid[1]),
        .miss_tag          (miss_tag),
        .miss_set          (miss_set),
        .miss_pinned       (miss_pinned),
        .miss_done         (miss_done[1]),
        .walk_valid        (walk_valid),
        .walk_invalidate   (walk_invalidate),
        .walk_done         (walk_done[1]),
        .meta_valid        (meta_valid[1]),
        .meta_ready        (meta_ready[1]),
        .meta_write        (meta_write[1]),
        .meta_addr         (meta_addr[85:43]),
        .meta_data         (meta_data[127:64]),
        .fill_valid        (fill_valid[1]),
        .fill_data         (fill_data)
    );

    // =======================================================================
    // Write path
    // =======================================================================
    cmc_wq u_wq (
        .clk           (clk),
        .scan_en       (scan_en),
        .reset         (reset_wq),
        .in_valid      (write_valid),
        .in_data       (write_data),
        .credit_enable (init_done),
        .credit_return (write_credit),
        .route_valid   (route_valid),
        .route_ready   (route_ready),
        .route_dest    (route_dest),
        .route_beats   (route_beats),
        .route_tag     (route_tag),
        .route_sectors (route_sectors),
        .route_bytes   (route_bytes),
        .route_tile    (route_tile),
        .pack_valid    (pack_valid),
        .pack_ready    (pack_ready),
        .pack_data     (pack_data),
        .pack_dest     (pack_dest),
        .pack_tag      (pack_tag),
        .pack_row      (pack_row),
        .pack_bytes    (pack_bytes),
        .pack_tile     (pack_tile),
        .pack_last     (pack_last),
        .merge_valid   (merge_valid),
        .merge_ready   (merge_ready),
        .merge_data    (merge_data),
        .merge_tag     (merge_tag),
        .merge_row     (merge_row),
        .merge_bytes   (merge_bytes)
    );

    cmc_station #(
        .WIDTH (339),
        .READY (1'b1)
    ) u_station_write (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset_station_write),
        .in_valid  (pack_valid),
        .in_ready  (pack_ready),
        .in_data   ({pack_data, pack_dest, pack_tag, pack_row, pack_bytes, pack_tile, pack_last}),
        .out_valid (packer_in_valid),
        .out_ready (packer_in_ready),
        .out_data  ({packer_in_data, packer_in_dest, packer_in_tag, packer_in_row, packer_in_bytes, packer_in_tile, packer_in_last})
    );

    cmc_merge u_merge (
        .clk            (clk),
        .reset          (reset_merge),
        .slot_add_valid (slot_add_valid),
        .slot_add_open  (slot_add_open),
        .slot_add_slot  (slot_add_slot),
        .slot_add_beats (slot_add_beats),
        .slot_accepting (slot_accepting),
        .old_idle       (old_idle),
        .old_last       (old_last),
        .return_valid   (return_valid),
        .return_dest    (return_dest),
        .return_slot    (return_slot),
        .return_row     (return_row),
        .return_last    (return_last),
        .return_data    (return_data),
        .merge_valid    (merge_valid),
        .merge_ready    (merge_ready),
        .merge_data     (merge_data),
        .merge_tag      (merge_tag),
        .merge_row      (merge_row),
        .merge_bytes    (merge_bytes),
        .mt_valid       (mt_valid),
        .mt_ready       (mt_ready),
        .mt_data        (mt_data),
        .mt_tag         (mt_tag),
        .mt_tile        (mt_tile),
        .mt_last        (mt_last),
        .tile_slot      (tile_slot),
        .tile_of_slot   (tile_of_slot)
    );

    cmc_packer #(
        .PACK_TILES (PACK_TILES)
    ) u_packer (
        .clk            (clk),
        .reset          (reset_packer),
        .scan_en        (scan_en),
        .in_valid       (packer_in_valid),
        .in_ready       (packer_in_ready),
        .in_data        (packer_in_data),
        .in_dest        (packer_in_dest),
        .in_tag         (packer_in_tag),
        .in_row         (packer_in_row),
        .in_bytes       (packer_in_bytes),
        .in_tile        (packer_in_tile),
        .in_last        (packer_in_last),
        .mt_valid       (mt_valid),
        .mt_ready       (mt_ready),
        .mt_data        (mt_data),
        .mt_tag         (mt_tag),
        .mt_tile        (mt_tile),
        .mt_last        (mt_last),
        .clear_value    (clear_value),
        .clear_enable   (clear_enable),
        .cmd_valid      (pk_cmd_valid),
        .cmd_ready      (pk_cmd_ready),
        .cmd            (pk_cmd),
        .cmd_beats      (pk_cmd_beats),
        .wd_valid       (pk_wd_valid),
        .wd_ready       (pk_wd_ready),
        .wd_data        (pk_wd_data),
        .done_valid     (done_valid),
        .done_ready     (done_ready),
        .done_tag       (done_tag),
        .done_has_state (done_has_state),
        .done_state     (done_state)
    );

    // =======================================================================
    // Read path
    // =======================================================================
    cmc_rq u_rq (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset_rq),
        .in_valid  (rq_valid),
        .in_data   (rq_data),
        .in_space  (rq_space),
        .out_valid (expand_in_valid),
        .out_ready (expand_in_ready),
        .out_data  (expand_in_data)
    );

    cmc_expander u_expander (
        .clk         (clk),
        .reset       (reset_expander),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_dest   (desc_dest),
        .desc_slot   (desc_slot),
        .desc_format (desc_format),
        .desc_clear  (desc_clear),
        .desc_rows   (desc_rows),
        .desc_first  (desc_first),
        .desc_count  (desc_count),
        .in_valid    (expand_in_valid),
        .in_ready    (expand_in_ready),
        .in_data     (expand_in_data),
        .clear_value (clear_value),
        .credit      (read_credit),
        .out_valid   (expand_valid),
        .out_data    (expand_data),
        .out_dest    (expand_dest),
        .out_slot    (expand_slot),
        .out_row     (expand_row),
        .out_last    (expand_last),
        .done        (desc_done)
    );

    // The read return has no ready: the west port register and the merge
    // take every beat.
    cmc_station #(
        .WIDTH (266),
        .READY (1'b0)
    ) u_station_return (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset_station_return),
        .in_valid  (expand_valid),
        .in_ready  (return_in_ready),
        .in_data   ({expand_data, expand_dest, expand_slot, expand_row, expand_last}),
        .out_valid (return_valid),
        .out_ready (1'b1),
        .out_data  ({return_data, return_dest, return_slot, return_row, return_last})
    );

    // =======================================================================
    // East port
    // =======================================================================
    cmc_dram_port u_dram_port (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset            (reset_dram_port),
        .dram_cmd_valid   (dram_cmd_valid),
        .dram_cmd_ready   (dram_cmd_ready),
        .dram_cmd         (dram_cmd),
        .dram_wdata_valid (dram_wdata_valid),
        .dram_wdata_ready (dram_wdata_ready),
        .dram_wdata       (dram_wdata),
        .dram_rdata_valid (dram_rdata_valid),
        .dram_rdata_ready (dram_rdata_ready),
        .dram_rdata       (dram_rdata),
        .rd_valid         (read_valid),
        .rd_ready         (read_ready),
        .rd_addr          (read_addr),
        .rd_len           (read_len),
        .meta_valid       (meta_valid),
        .meta_ready       (meta_ready),
        .meta_write       (meta_write),
        .meta_addr        (meta_addr),
        .meta_data        (meta_data),
        .pk_cmd_valid     (pk_cmd_valid),
        .pk_cmd_ready     (pk_cmd_ready),
        .pk_cmd           (pk_cmd),
        .pk_cmd_beats     (pk_cmd_beats),
        .pk_wd_valid      (pk_wd_valid),
        .pk_wd_ready      (pk_wd_ready),
        .pk_wd_data       (pk_wd_data),
        .fill_valid       (fill_valid),
        .fill_data        (fill_data),
        .rq_valid         (rq_valid),
        .rq_data          (rq_data),
        .rq_space         (rq_space)
    );

    // =======================================================================
    // Crossbar feedthrough
    // =======================================================================
    cmc_xbar_pipe u_xbar_pipe (
        .clk      (clk),
        .xbar_in  (xbar_in),
        .xbar_out (xbar_out)
    );

endmodule
