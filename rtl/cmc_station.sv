// ===========================================================================
// cmc_station.sv : pipeline register of a long bus
// ===========================================================================

module cmc_station #(
    parameter int WIDTH = 256,
    parameter bit READY = 1'b0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    if (READY) begin : g_skid

        logic             main_valid;
        logic [WIDTH-1:0] main_data;
        logic             skid_valid;
        logic [WIDTH-1:0] skid_data;
        logic             main_load;

        assign main_load = !main_valid || out_ready;

        // Occupancy
        always_ff @(posedge clk) begin
            if (reset) begin
                main_valid <= 1'b0;
                skid_valid <= 1'b0;
            end else if (main_load) begin
                main_valid <= skid_valid || in_valid;
                skid_valid <= 1'b0;
            end else if (in_valid) begin
                skid_valid <= 1'b1;
            end
        end

        // The skid register follows the input while it is empty, so it
        // already holds the beat that arrives in the cycle the output stalls.
        // Both registers load through clock gates, which also keeps the
        // output ready off the wide data.
        logic main_clk;
        logic skid_clk;

        cmc_clock_gate u_main_gate (
            .clk         (clk),
            .enable      (main_load),
            .test_enable (scan_en),
            .gated_clk   (main_clk)
        );

        cmc_clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (!skid_valid),
            .test_enable (scan_en),
            .gated_clk   (skid_clk)
        );

        always_ff @(posedge main_clk) begin
            main_data <= skid_valid ? skid_data : in_data;
        end

        always_ff @(posedge skid_clk) begin
            skid_data <= in_data;
        end

        assign in_ready  = !skid_valid;
        assign out_valid = main_valid;
        assign out_data  = main_data;

    end else begin : g_plain

        logic             stage_valid;
        logic [WIDTH-1:0] stage_data;
        logic             unused_ready;
        logic             unused_scan;

        always_ff @(posedge clk) begin
            if (reset) begin
                stage_valid <= 1'b0;
            end else begin
                stage_valid <= in_valid;
            end
        end

        always_ff @(posedge clk) begin
            stage_data <= in_data;
        end

        assign in_ready     = 1'b1;
        assign out_valid    = stage_valid;
        assign out_data     = stage_data;
        assign unused_ready = out_ready;
        assign unused_scan  = scan_en;

    end

endmodule
