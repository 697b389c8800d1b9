// ===========================================================================
// cmc_l2_port.sv : west port registers, request queue and credits
// ===========================================================================

module cmc_l2_port (
    input  logic         clk,
    input  logic         reset,

    // L2 slice
    input  logic         l2_req_valid,
    input  logic [79:0]  l2_req,
    output logic         l2_req_credit,
    input  logic         l2_wdata_valid,
    input  logic [255:0] l2_wdata,
    output logic         l2_wdata_credit,
    output logic         l2_rdata_valid,
    output logic [255:0] l2_rdata,
    input  logic         l2_rdata_credit,

    // Request queue towards dispatch
    input  logic         init_done,
    output logic         candidate_valid,
    output logic [79:0]  candidate,
    input  logic         issue,
    input  logic         commit,
    input  logic         replay,

    // Write data
    output logic         write_valid,
    output logic [255:0] write_data,
    input  logic         write_credit,

    // Read return (R4 station) and read credits
    input  logic         return_valid,
    input  logic         return_dest,
    input  logic [255:0] return_data,
    output logic         read_credit
);

    localparam int QUEUE_DEPTH = 8;

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------
    logic         request_valid;
    logic [79:0]  request;
    logic         wdata_valid;
    logic [255:0] wdata;
    logic         rdata_valid;
    logic [255:0] rdata;
    logic         req_credit;
    logic         wdata_credit;
    logic         rdata_credit;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
            wdata_valid   <= 1'b0;
            rdata_valid   <= 1'b0;
            wdata_credit  <= 1'b0;
            rdata_credit  <= 1'b0;
        end else begin
            request_valid <= l2_req_valid;
            wdata_valid   <= l2_wdata_valid;
            rdata_valid   <= return_valid && !return_dest;
            wdata_credit  <= write_credit;
            rdata_credit  <= l2_rdata_credit;
        end
    end

    always_ff @(posedge clk) begin
        request <= l2_req;
        wdata   <= l2_wdata;
        rdata   <= return_data;
    end

    assign l2_wdata_credit = wdata_credit;
    assign l2_rdata_valid  = rdata_valid;
    assign l2_rdata        = rdata;
    assign write_valid     = wdata_valid;
    assign write_data      = wdata;
    assign read_credit     = rdata_credit;

    // -----------------------------------------------------------------------
    // Request queue
    // -----------------------------------------------------------------------
    // Every request is written at the tail when it leaves the port register
    // and stays until it commits. The issue pointer runs ahead of the head
    // and falls back to it on a replay.
    logic [79:0] entry [QUEUE_DEPTH];
    logic [3:0]  head;
    logic [3:0]  issue_pointer;
    logic [3:0]  issue_pointer_next;
    logic [3:0]  tail;
    logic [3:0]  next_tail;
    logic        unissued;
    logic        unissued_replay;
    logic        unissued_issue;
    logic        unissued_hold;
    logic [7:0]  issue_select;
    logic [79:0] queued;

    assign issue_pointer_next = issue_pointer + 4'd1;
    assign next_tail          = tail + {3'd0, request_valid};

    // Whether the queue holds an unissued request is kept in a register,
    // and its three outcomes are compared ahead of the late issue and replay
    // decisions.
    assign unissued_replay = head != next_tail;
    assign unissued_issue  = issue_pointer_next != next_tail;
    assign unissued_hold   = issue_pointer != next_tail;

    // The issue pointer is also kept one-hot, which selects the candidate
    // without a decoder and keeps the issue decision off the wide registers.
    always_ff @(posedge clk) begin
        if (reset) begin
            head          <= 4'd0;
            issue_pointer <= 4'd0;
            issue_select  <= 8'd1;
            tail          <= 4'd0;
            unissued      <= 1'b0;
        end else begin
            if (commit) begin
                head <= head + 4'd1;
            end
            if (replay) begin
                issue_pointer <= head;
                issue_select  <= 8'd1 << head[2:0];
                unissued      <= unissued_replay;
            end else if (issue) begin
                issue_pointer <= issue_pointer_next;
                issue_select  <= {issue_select[6:0], issue_select[7]};
                unissued      <= unissued_issue;
            end else begin
                unissued <= unissued_hold;
            end
            tail <= next_tail;
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            entry[tail[2:0]] <= request;
        end
    end

    // Oldest unissued request
    always_comb begin
        queued = '0;
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            queued = queued | ({80{issue_select[k]}} & entry[k]);
        end
    end

    // The port register issues directly when nothing older waits.
    assign candidate_valid = unissued || request_valid;
    assign candidate       = unissued ? queued : request;

    // -----------------------------------------------------------------------
    // Request credits
    // -----------------------------------------------------------------------
    // A commit can meet an initial credit in the same cycle, so credits are
    // counted and returned one pulse a cycle.
    logic       initial_loaded;
    logic [3:0] credits_owed;
    logic [3:0] credits_next;

    always_comb begin
        credits_next = credits_owed;
        if (credits_owed != 4'd0) begin
            credits_next = credits_next - 4'd1;
        end
        if (commit) begin
            credits_next = credits_next + 4'd1;
        end
        if (init_done && !initial_loaded) begin
            credits_next = credits_next + 4'(QUEUE_DEPTH);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            initial_loaded <= 1'b0;
            credits_owed   <= 4'd0;
            req_credit     <= 1'b0;
        end else begin
            if (init_done) begin
                initial_loaded <= 1'b1;
            end
            credits_owed <= credits_next;
            req_credit   <= (credits_owed != 4'd0);
        end
    end

    assign l2_req_credit = req_credit;

endmodule
