// ===========================================================================
// cmc_rq.sv : DRAM read data queue
// ===========================================================================

module cmc_rq (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [255:0] in_data,
    output logic         in_space,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data
);

    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_rdata;
    logic         macro_almost_empty;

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
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_data           (out_data),
        .macro_held         (),
        .macro_almost_empty (macro_almost_empty),
        .ram_ce             (ram_ce),
        .ram_we             (ram_we),
        .ram_addr           (ram_addr),
        .ram_rdata          (ram_rdata)
    );

    // The DRAM port holds its ready low while the macro drains, and raises
    // it once one unread beat is left. A beat let in then lands two cycles
    // later, behind that beat, so the expander sees no gap.
    assign in_space = macro_almost_empty;

endmodule
