// ===========================================================================
// cmc_expander.sv : expansion of raw, constant, D2 and D4 tiles
// ===========================================================================

module cmc_expander (
    input  logic         clk,
    input  logic         reset,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic         desc_dest,
    input  logic [4:0]   desc_slot,
    input  logic [1:0]   desc_format,
    input  logic [2:0]   desc_clear,
    input  logic [7:0]   desc_rows,
    input  logic [2:0]   desc_first,
    input  logic [3:0]   desc_count,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,

    input  logic [255:0] clear_value,
    input  logic         credit,

    output logic         out_valid,
    output logic [255:0] out_data,
    output logic         out_dest,
    output logic [4:0]   out_slot,
    output logic [2:0]   out_row,
    output logic         out_last,
    output logic         done
);

    localparam logic [1:0] FORMAT_RAW      = 2'd0;
    localparam logic [1:0] FORMAT_CONSTANT = 2'd1;
    localparam logic [1:0] FORMAT_D2       = 2'd2;
    localparam logic [1:0] FORMAT_D4       = 2'd3;

    // -----------------------------------------------------------------------
    // Descriptors
    // -----------------------------------------------------------------------
    logic       current_valid;
    logic       current_dest;
    logic [4:0] current_slot;
    logic [1:0] current_format;
    logic [2:0] current_clear;
    logic [7:0] current_rows;
    logic [2:0] current_sector;
    logic [3:0] current_count;

    logic       waiting_valid;
    logic       waiting_dest;
    logic [4:0] waiting_slot;
    logic [1:0] waiting_format;
    logic [2:0] waiting_clear;
    logic [7:0] waiting_rows;
    logic [2:0] waiting_first;
    logic [3:0] waiting_count;

    function automatic logic [7:0] rows_of_sector(input logic [1:0] format, input logic [2:0] sector);
        case (format)
            FORMAT_RAW: return 8'b1 << sector;
            FORMAT_D2:  return sector[0] ? 8'hf0 : 8'h0f;
            FORMAT_D4:  return 8'b11 << {sector[1:0], 1'b0};
            default:    return 8'hff;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Row choice
    // -----------------------------------------------------------------------
    // The rows of the sector at the input and the row to send next are
    // kept in registers of their own, so the row select of the expansion
    // starts straight from a register.
    logic [7:0] beat_rows;
    logic [7:0] candidate_rows;
    logic [7:0] row_onehot;
    logic [7:0] next_rows;
    logic [7:0] next_beat_rows;
    logic [2:0] row_index;
    logic       has_row;
    logic       last_in_beat;
    logic       needs_input;
    logic       credit_ok;
    logic       send;
    logic       consume;
    logic       finish;
    logic       current_free;
    logic [7:0] credit_count;

    assign candidate_rows = current_rows & beat_rows;
    assign has_row        = row_onehot != 8'd0;
    assign last_in_beat   = (candidate_rows & ~row_onehot) == 8'd0;

    always_comb begin
        row_index = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (row_onehot[i]) begin
                row_index = 3'(i);
            end
        end
    end

    assign needs_input = current_format != FORMAT_CONSTANT;
    assign credit_ok   = current_dest || (credit_count != 8'd0);

    // A sector with no requested row is dropped in one cycle. A sector with
    // rows stays at the input until its last row is sent.
    assign in_ready = current_valid && needs_input && (!has_row || (credit_ok && last_in_beat));
    assign consume  = in_valid && in_ready;
    assign send     = current_valid && has_row && credit_ok && (in_valid || !needs_input);
    assign finish   = needs_input ? (consume && (current_count == 4'd1))
                                  : (send && last_in_beat);

    assign current_free = !current_valid || finish;
    assign desc_ready   = !waiting_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            waiting_valid <= 1'b0;
        end else begin
            if (current_free) begin
                current_valid <= waiting_valid || desc_valid;
            end
            if (current_free) begin
                waiting_valid <= 1'b0;
            end else if (desc_valid) begin
                waiting_valid <= 1'b1;
            end
        end
    end

    always_comb begin
        next_rows      = current_rows;
        next_beat_rows = beat_rows;
        if (current_free) begin
            next_rows      = waiting_valid ? waiting_rows : desc_rows;
            next_beat_rows = waiting_valid ? rows_of_sector(waiting_format, waiting_first)
                                           : rows_of_sector(desc_format, desc_first);
        end else begin
            if (send) begin
                next_rows = current_rows & ~row_onehot;
            end
            if (consume) begin
                next_beat_rows = rows_of_sector(current_format, current_sector + 3'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        current_rows <= next_rows;
        beat_rows    <= next_beat_rows;
        row_onehot   <= next_rows & next_beat_rows & (~(next_rows & next_beat_rows) + 8'd1);
        if (current_free) begin
            current_dest   <= waiting_valid ? waiting_dest   : desc_dest;
            current_slot   <= waiting_valid ? waiting_slot   : desc_slot;
            current_format <= waiting_valid ? waiting_format : desc_format;
            current_clear  <= waiting_valid ? waiting_clear  : desc_clear;
            current_sector <= waiting_valid ? waiting_first  : desc_first;
            current_count  <= waiting_valid ? waiting_count  : desc_count;
        end else if (consume) begin
            current_sector <= current_sector + 3'd1;
            current_count  <= current_count - 4'd1;
        end
        if (!waiting_valid) begin
            waiting_dest   <= desc_dest;
            waiting_slot   <= desc_slot;
            waiting_format <= desc_format;
            waiting_clear  <= desc_clear;
            waiting_rows   <= desc_rows;
            waiting_first  <= desc_first;
            waiting_count  <= desc_count;
        end
    end

    // -----------------------------------------------------------------------
    // Read-data credits
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_count <= 8'd0;
        end else begin
            credit_count <= credit_count + {7'd0, credit} - {7'd0, send && !current_dest};
        end
    end

    // -----------------------------------------------------------------------
    // Expansion
    // -----------------------------------------------------------------------
    logic [31:0]  base;
    logic [3:0]   d2_local;
    logic [1:0]   d4_local;
    logic [55:0]  d2_deltas;
    logic [111:0] d4_deltas;
    logic [255:0] d2_row;
    logic [255:0] d4_row;
    logic [255:0] constant_row;
    logic [255:0] expanded;

    assign base = in_data[31:0];

    // Local row within the compressed sector, one-hot
    assign d2_local = row_onehot[3:0] | row_onehot[7:4];
    assign d4_local = {row_onehot[1] | row_onehot[3] | row_onehot[5] | row_onehot[7],
                       row_onehot[0] | row_onehot[2] | row_onehot[4] | row_onehot[6]};

    always_comb begin
        d2_deltas = '0;
        for (int r = 0; r < 4; r++) begin
            d2_deltas = d2_deltas | ({56{d2_local[r]}} & in_data[32 + 56 * r +: 56]);
        end
        d4_deltas = '0;
        for (int r = 0; r < 2; r++) begin
            d4_deltas = d4_deltas | ({112{d4_local[r]}} & in_data[32 + 112 * r +: 112]);
        end
    end

    // Base plus delta in each channel, with no carry between channels
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            d2_row[32 * c +: 8]      = base[7:0]   + {6'd0, d2_deltas[7 * c +: 2]};
            d2_row[32 * c + 8 +: 8]  = base[15:8]  + {6'd0, d2_deltas[7 * c + 2 +: 2]};
            d2_row[32 * c + 16 +: 8] = base[23:16] + {6'd0, d2_deltas[7 * c + 4 +: 2]};
            d2_row[32 * c + 24 +: 8] = base[31:24] + {7'd0, d2_deltas[7 * c + 6]};
            d4_row[32 * c +: 8]      = base[7:0]   + {4'd0, d4_deltas[14 * c +: 4]};
            d4_row[32 * c + 8 +: 8]  = base[15:8]  + {4'd0, d4_deltas[14 * c + 4 +: 4]};
            d4_row[32 * c + 16 +: 8] = base[23:16] + {4'd0, d4_deltas[14 * c + 8 +: 4]};
            d4_row[32 * c + 24 +: 8] = base[31:24] + {6'd0, d4_deltas[14 * c + 12 +: 2]};
        end
    end

    assign constant_row = {8{clear_value[32 * current_clear +: 32]}};

    always_comb begin
        case (current_format)
            FORMAT_RAW:      expanded = in_data;
            FORMAT_CONSTANT: expanded = constant_row;
            FORMAT_D2:       expanded = d2_row;
            default:         expanded = d4_row;
        endcase
    end

    // -----------------------------------------------------------------------
    // R3 register
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= expanded;
        out_dest <= current_dest;
        out_slot <= current_slot;
        out_row  <= row_index;
        out_last <= finish;
    end

    // Every descriptor ends on a sent row, so its last beat marks the end.
    assign done = out_valid && out_last;

endmodule
