// ===========================================================================
// cmc_sector_queue.sv : sector queue control around a 64x256 macro
// ===========================================================================

module cmc_sector_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [255:0] in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,

    output logic         macro_held,
    output logic         macro_almost_empty,

    output logic         ram_ce,
    output logic         ram_we,
    output logic [5:0]   ram_addr,
    input  logic [255:0] ram_rdata
);

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------
    logic [255:0] head_data;
    logic [255:0] second_data;
    logic [1:0]   out_count;

    logic [255:0] flop_data [4];
    logic [3:0]   flop_write;
    logic [3:0]   flop_read;
    logic [2:0]   flop_count;

    logic [5:0]   macro_write;
    logic [5:0]   macro_read;
    logic [6:0]   macro_unread;
    logic         read_pending;

    // -----------------------------------------------------------------------
    // Moves of this cycle
    // -----------------------------------------------------------------------
    logic         pop;
    logic [1:0]   out_kept;
    logic         flop_move;
    logic [1:0]   out_settled;
    logic         arrive_out;
    logic         arrive_flop;
    logic         arrive_macro;
    logic         read_issue;
    logic         load_new;
    logic [255:0] new_data;

    assign pop        = (out_count != 2'd0) && out_ready;
    assign out_kept   = out_count - {1'b0, pop};
    assign macro_held = (macro_unread != 7'd0) || read_pending;

    assign macro_almost_empty = macro_unread <= 7'd1;

    // The flop stage never holds data while a macro read is in flight, so
    // at most one beat enters the output FIFO in a cycle.
    assign flop_move   = (flop_count != 3'd0) && (out_kept != 2'd2);
    assign out_settled = out_kept + {1'b0, flop_move} + {1'b0, read_pending};

    assign arrive_out   = in_valid && !macro_held && (flop_count == 3'd0) && (out_kept != 2'd2);
    assign arrive_flop  = in_valid && !macro_held && !arrive_out && !((flop_count == 3'd4) && !flop_move);
    assign arrive_macro = in_valid && !arrive_out && !arrive_flop;

    // A read lands two edges later, so it goes only when the output FIFO
    // will still have room without a pop in the next cycle.
    assign read_issue = !arrive_macro && (macro_unread != 7'd0) && (flop_count == {2'b00, flop_move})
                        && (out_settled < 2'd2);

    assign load_new = flop_move || read_pending || arrive_out;

    // The three sources never act in one cycle, so one AND-OR level picks
    // the beat.
    always_comb begin
        new_data = ({256{read_pending}} & ram_rdata) | ({256{arrive_out}} & in_data);
        for (int i = 0; i < 4; i++) begin
            new_data = new_data | ({256{flop_move && flop_read[i]}} & flop_data[i]);
        end
    end

    // -----------------------------------------------------------------------
    // Macro port
    // -----------------------------------------------------------------------
    assign ram_ce   = arrive_macro || read_issue;
    assign ram_we   = arrive_macro;
    assign ram_addr = arrive_macro ? macro_write : macro_read;

    // -----------------------------------------------------------------------
    // Control registers
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            out_count    <= 2'd0;
            flop_write   <= 4'b0001;
            flop_read    <= 4'b0001;
            flop_count   <= 3'd0;
            macro_write  <= 6'd0;
            macro_read   <= 6'd0;
            macro_unread <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            out_count    <= out_kept + {1'b0, load_new};
            if (arrive_flop) begin
                flop_write <= {flop_write[2:0], flop_write[3]};
            end
            if (flop_move) begin
                flop_read <= {flop_read[2:0], flop_read[3]};
            end
            flop_count   <= flop_count + {2'b00, arrive_flop} - {2'b00, flop_move};
            macro_write  <= macro_write + {5'd0, arrive_macro};
            macro_read   <= macro_read + {5'd0, read_issue};
            macro_unread <= macro_unread + {6'd0, arrive_macro} - {6'd0, read_issue};
            read_pending <= read_issue;
        end
    end

    // -----------------------------------------------------------------------
    // Data registers
    // -----------------------------------------------------------------------
    // Every data register loads through its own clock gate, so none needs
    // an enable multiplexer.
    logic head_clk;
    logic second_clk;

    cmc_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop || (out_count == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    cmc_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (!((out_count == 2'd2) && !pop)),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= (out_count == 2'd2) ? second_data : new_data;
    end

    always_ff @(posedge second_clk) begin
        second_data <= new_data;
    end

    for (genvar i = 0; i < 4; i++) begin : g_flop
        logic         entry_clk;
        logic [255:0] entry;

        cmc_clock_gate u_gate (
            .clk         (clk),
            .enable      (arrive_flop && flop_write[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= in_data;
        end

        assign flop_data[i] = entry;
    end

    assign out_valid = out_count != 2'd0;
    assign out_data  = head_data;

endmodule
