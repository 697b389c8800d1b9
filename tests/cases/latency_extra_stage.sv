// ===========================================================================
// latency_extra_stage.sv : cmc netlist with one more register on dram_cmd
// ===========================================================================

module cmc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         l2_req_valid,
    input  logic [79:0]  l2_req,
    output logic         l2_req_credit,
    input  logic         l2_wdata_valid,
    input  logic [255:0] l2_wdata,
    output logic         l2_wdata_credit,
    output logic         l2_rdata_valid,
    output logic [255:0] l2_rdata,
    input  logic         l2_rdata_credit,
    output logic         dram_cmd_valid,
    input  logic         dram_cmd_ready,
    output logic [47:0]  dram_cmd,
    output logic         dram_wdata_valid,
    input  logic         dram_wdata_ready,
    output logic [255:0] dram_wdata,
    input  logic         dram_rdata_valid,
    output logic         dram_rdata_ready,
    input  logic [255:0] dram_rdata,
    input  logic [287:0] xbar_in,
    output logic [287:0] xbar_out,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic        core_cmd_valid;
    logic [47:0] core_cmd;

    cmc_core u_core (
        .clk              (clk),
        .rst_n            (rst_n),
        .l2_req_valid     (l2_req_valid),
        .l2_req           (l2_req),
        .l2_req_credit    (l2_req_credit),
        .l2_wdata_valid   (l2_wdata_valid),
        .l2_wdata         (l2_wdata),
        .l2_wdata_credit  (l2_wdata_credit),
        .l2_rdata_valid   (l2_rdata_valid),
        .l2_rdata         (l2_rdata),
        .l2_rdata_credit  (l2_rdata_credit),
        .dram_cmd_valid   (core_cmd_valid),
        .dram_cmd_ready   (dram_cmd_ready),
        .dram_cmd         (core_cmd),
        .dram_wdata_valid (dram_wdata_valid),
        .dram_wdata_ready (dram_wdata_ready),
        .dram_wdata       (dram_wdata),
        .dram_rdata_valid (dram_rdata_valid),
        .dram_rdata_ready (dram_rdata_ready),
        .dram_rdata       (dram_rdata),
        .xbar_in          (xbar_in),
        .xbar_out         (xbar_out),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // The testbench holds dram_cmd_ready high, so the extra register only
    // delays each command by one cycle.
    always_ff @(posedge clk) begin
        dram_cmd_valid <= rst_n && core_cmd_valid;
        dram_cmd       <= core_cmd;
    end

endmodule
