// ===========================================================================
// views_wrapper.v : one cmc with its ports passed through
// ===========================================================================

module cmc_wrapper (
    clk, rst_n,
    l2_req_valid, l2_req, l2_req_credit,
    l2_wdata_valid, l2_wdata, l2_wdata_credit,
    l2_rdata_valid, l2_rdata, l2_rdata_credit,
    dram_cmd_valid, dram_cmd_ready, dram_cmd,
    dram_wdata_valid, dram_wdata_ready, dram_wdata,
    dram_rdata_valid, dram_rdata_ready, dram_rdata,
    xbar_in, xbar_out,
    scan_en, scan_in, scan_out
);
    input          clk;
    input          rst_n;
    input          l2_req_valid;
    input  [79:0]  l2_req;
    output         l2_req_credit;
    input          l2_wdata_valid;
    input  [255:0] l2_wdata;
    output         l2_wdata_credit;
    output         l2_rdata_valid;
    output [255:0] l2_rdata;
    input          l2_rdata_credit;
    output         dram_cmd_valid;
    input          dram_cmd_ready;
    output [47:0]  dram_cmd;
    output         dram_wdata_valid;
    input          dram_wdata_ready;
    output [255:0] dram_wdata;
    input          dram_rdata_valid;
    output         dram_rdata_ready;
    input  [255:0] dram_rdata;
    input  [287:0] xbar_in;
    output [287:0] xbar_out;
    input          scan_en;
    input  [7:0]   scan_in;
    output [7:0]   scan_out;

    cmc u_cmc (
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
        .dram_cmd_valid   (dram_cmd_valid),
        .dram_cmd_ready   (dram_cmd_ready),
        .dram_cmd         (dram_cmd),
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
endmodule
