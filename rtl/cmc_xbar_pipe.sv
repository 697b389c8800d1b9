// ===========================================================================
// cmc_xbar_pipe.sv : crossbar return bus feedthrough stations
// ===========================================================================

module cmc_xbar_pipe (
    input  logic         clk,
    input  logic [287:0] xbar_in,
    output logic [287:0] xbar_out
);

    logic [287:0] stage_west;
    logic [287:0] stage_middle;
    logic [287:0] stage_east;

    // The bus carries its own valid bits, so no stage is reset.
    always_ff @(posedge clk) begin
        stage_west   <= xbar_in;
        stage_middle <= stage_west;
        stage_east   <= stage_middle;
    end

    assign xbar_out = stage_east;

endmodule
