// ===========================================================================
// cmc_cfg.sv : clear values, enables and metadata base
// ===========================================================================

module cmc_cfg (
    input  logic         clk,
    input  logic         reset,

    input  logic         write,
    input  logic [3:0]   index,
    input  logic [31:0]  value,

    output logic [255:0] clear_value,
    output logic [7:0]   clear_enable,
    output logic [31:0]  meta_base
);

    localparam logic [3:0] INDEX_ENABLE = 4'd8;
    localparam logic [3:0] INDEX_BASE   = 4'd9;

    logic [31:0] clear_register [8];
    logic [7:0]  enable_register;
    logic [7:0]  locked;
    logic [31:0] base_register;

    // Clear values
    // A value is locked from the first cycle its enable bit is set, so tiles
    // stored as constant keep expanding to the value they were encoded with.
    for (genvar k = 0; k < 8; k++) begin : g_clear
        always_ff @(posedge clk) begin
            if (reset) begin
                clear_register[k] <= 32'd0;
            end else if (write && (index == 4'(k)) && !locked[k] && !enable_register[k]) begin
                clear_register[k] <= value;
            end
        end

        assign clear_value[32*k +: 32] = clear_register[k];
    end

    // Enables and locks
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_register <= 8'd0;
            locked          <= 8'd0;
        end else begin
            if (write && (index == INDEX_ENABLE)) begin
                enable_register <= value[7:0];
            end
            locked <= locked | enable_register;
        end
    end

    // Metadata base
    always_ff @(posedge clk) begin
        if (reset) begin
            base_register <= 32'd0;
        end else if (write && (index == INDEX_BASE)) begin
            base_register <= value;
        end
    end

    assign clear_enable = enable_register;
    assign meta_base    = base_register;

endmodule
