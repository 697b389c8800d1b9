// ===========================================================================
// cmc_scan_tb.sv : scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ps/1ps

module cmc_scan_tb;

    // =======================================================================
    // Design
    // =======================================================================
    logic         clk;
    logic         rst_n;
    logic         l2_req_credit;
    logic         l2_wdata_credit;
    logic         l2_rdata_valid;
    logic [255:0] l2_rdata;
    logic         dram_cmd_valid;
    logic [47:0]  dram_cmd;
    logic         dram_wdata_valid;
    logic [255:0] dram_wdata;
    logic         dram_rdata_ready;
    logic [287:0] xbar_out;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    cmc dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .l2_req_valid     (1'b0),
        .l2_req           (80'd0),
        .l2_req_credit    (l2_req_credit),
        .l2_wdata_valid   (1'b0),
        .l2_wdata         (256'd0),
        .l2_wdata_credit  (l2_wdata_credit),
        .l2_rdata_valid   (l2_rdata_valid),
        .l2_rdata         (l2_rdata),
        .l2_rdata_credit  (1'b0),
        .dram_cmd_valid   (dram_cmd_valid),
        .dram_cmd_ready   (1'b0),
        .dram_cmd         (dram_cmd),
        .dram_wdata_valid (dram_wdata_valid),
        .dram_wdata_ready (1'b0),
        .dram_wdata       (dram_wdata),
        .dram_rdata_valid (1'b0),
        .dram_rdata_ready (dram_rdata_ready),
        .dram_rdata       (256'd0),
        .xbar_in          (288'd0),
        .xbar_out         (xbar_out),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // =======================================================================
    // Settings
    // =======================================================================
    // Shift clock of 100 MHz
    localparam int PERIOD = 10000;
    localparam int CHAINS = 8;

    // Cycles of known output compared after the first bit comes through
    localparam int WINDOW = 256;

    int length [CHAINS];
    bit invert [CHAINS];
    int longest;
    int cycles;
    int errors;

    logic [CHAINS-1:0] shifted_in [];
    logic [CHAINS-1:0] shifted_out [];

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = !clk;
    end

    // The delay at which the output repeats the last WINDOW input bits,
    // searched only once the expected delay has failed.
    function automatic int measured_length(int chain, output bit polarity);
        for (int delay = 1; delay < cycles - WINDOW; delay++) begin
            for (int flip = 0; flip < 2; flip++) begin
                bit same = 1;
                for (int k = cycles - WINDOW - delay; k < cycles - delay && same; k++) begin
                    if (shifted_out[k + delay][chain] !== (shifted_in[k][chain] ^ flip[0])) same = 0;
                end
                if (same) begin
                    polarity = flip[0];
                    return delay;
                end
            end
        end
        polarity = 0;
        return -1;
    endfunction

    // =======================================================================
    // Shift
    // =======================================================================
    initial begin
        errors  = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $error("FAIL: no +length%0d or +invert%0d", chain, chain);
                $finish;
            end
            invert[chain] = value[0];
            if (length[chain] > longest) longest = length[chain];
        end

        // Every flop starts unknown. The functional inputs stay quiet, and
        // the reset is released so that it plays no part.
        rst_n   = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        cycles  = longest + WINDOW;
        shifted_in  = new[cycles];
        shifted_out = new[cycles];

        // A bit put on scan_in in cycle k reaches scan_out in cycle k plus
        // the chain length.
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            shifted_out[k] = scan_out;
            scan_in        = CHAINS'($urandom());
            shifted_in[k]  = scan_in;
        end

        // =================================================================
        // Compare
        // =================================================================
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int mismatches = 0;
            for (int k = 0; k + length[chain] < cycles; k++) begin
                if (shifted_out[k + length[chain]][chain] !== (shifted_in[k][chain] ^ invert[chain])) mismatches++;
            end
            if (mismatches == 0) begin
                $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, length[chain],
                         invert[chain] ? "inverting" : "not inverting", cycles - length[chain]);
            end else begin
                bit polarity;
                automatic int found = measured_length(chain, polarity);
                errors++;
                if (found < 0) begin
                    $display("FAIL chain %0d: %0d of %0d bits wrong, and no delay repeats the input",
                             chain, mismatches, cycles - length[chain]);
                end else begin
                    $display("FAIL chain %0d: %0d of %0d bits wrong, output repeats the input after %0d cycles%s, expected %0d",
                             chain, mismatches, cycles - length[chain], found, polarity ? " inverted" : "", length[chain]);
                end
            end
        end

        if (errors == 0) begin
            $display("PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
        end else begin
            $error("FAIL: %0d of %0d chains broken", errors, CHAINS);
        end
        $finish;
    end

endmodule
