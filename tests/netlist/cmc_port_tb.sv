// ===========================================================================
// cmc_port_tb.sv : port latencies and unknown control outputs
// ===========================================================================

`timescale 1ps/1ps

module cmc_port_tb;

    // =======================================================================
    // Design
    // =======================================================================
    logic         clk;
    logic         rst_n;
    logic         l2_req_valid;
    logic [79:0]  l2_req;
    logic         l2_req_credit;
    logic         l2_wdata_valid;
    logic [255:0] l2_wdata;
    logic         l2_wdata_credit;
    logic         l2_rdata_valid;
    logic [255:0] l2_rdata;
    logic         l2_rdata_credit;
    logic         dram_cmd_valid;
    logic         dram_cmd_ready;
    logic [47:0]  dram_cmd;
    logic         dram_wdata_valid;
    logic         dram_wdata_ready;
    logic [255:0] dram_wdata;
    logic         dram_rdata_valid;
    logic         dram_rdata_ready;
    logic [255:0] dram_rdata;
    logic [287:0] xbar_in;
    logic [287:0] xbar_out;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    cmc dut (.*);

    // =======================================================================
    // Constants
    // =======================================================================
    localparam int PERIOD = 888;

    localparam logic [4:0] OP_READ       = 5'd1;
    localparam logic [4:0] OP_WRITE_TILE = 5'd3;
    localparam logic [4:0] OP_CONFIG     = 5'd4;
    localparam logic [1:0] DRAM_READ     = 2'd0;
    localparam logic [1:0] DRAM_WRITE    = 2'd1;

    // Latency bounds of the interface specification
    localparam int REQUEST_TO_COMMAND_BOUND = 5;
    localparam int RETURN_TO_SECTOR_BOUND   = 6;
    localparam int FEEDTHROUGH_CYCLES       = 3;

    // One metadata line of bank 0. The fill gives tile 2 the state D2 and
    // tile 5 the state D4; tiles 3 and 4 are written by the test.
    localparam logic [27:0] LINE_TAG   = 28'h0000123;
    localparam logic [6:0]  LINE_SET   = 7'd5;
    localparam logic        LINE_BANK  = 1'b0;
    localparam logic [42:0] FILL_ADDR  = {7'd0, LINE_TAG, LINE_SET, LINE_BANK};
    localparam logic [63:0] LINE_STATE = (64'd9 << 8) | (64'd10 << 20);

    localparam logic [31:0] CLEAR_VALUE = 32'h1122_3344;

    localparam int DRAM_DELAY     = 12;
    localparam int READ_CREDITS   = 32;
    localparam int MAX_CYCLES     = 4000;
    localparam int REPORT_LIMIT   = 20;

    // =======================================================================
    // Clock, cycle count and reporting
    // =======================================================================
    int cycle;
    int errors;
    int reset_cycles;
    int fall_cycle;
    int rise_cycle;

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = !clk;
    end

    initial cycle = 0;
    always @(posedge clk) cycle = cycle + 1;

    function automatic void fail(string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // =======================================================================
    // Addresses and tile contents
    // =======================================================================
    function automatic logic [42:0] sector_address(int tile, int sector);
        return {LINE_TAG, LINE_SET, LINE_BANK, 4'(tile), 3'(sector)};
    endfunction

    // An unwritten data sector holds a base pixel and zero deltas, so that
    // every expanded pixel of it equals the base.
    function automatic logic [255:0] unwritten_sector(logic [42:0] address);
        return {224'd0, 32'(address) ^ 32'h5A5A_0000};
    endfunction

    function automatic string cycle_list(int values [$]);
        string text = "";
        foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
        return text;
    endfunction

    function automatic logic [255:0] d2_row(int row);
        logic [255:0] data;
        for (int column = 0; column < 8; column++) begin
            data[32*column +: 32] = {8'(8'h10 + (row + column) % 2), 8'(8'h20 + column % 4),
                                     8'(8'h30 + row % 4), 8'(8'h40 + (row + column) % 4)};
        end
        return data;
    endfunction

    // =======================================================================
    // DRAM channel model
    // =======================================================================
    typedef struct {
        int          cycle;
        logic [1:0]  op;
        logic [2:0]  len;
        logic [42:0] addr;
    } command_t;

    typedef struct {
        int           due;
        logic [42:0]  addr;
        logic [255:0] data;
    } read_beat_t;

    command_t     commands [$];
    read_beat_t   read_beats [$];
    int           return_cycles [$];
    logic [42:0]  write_addresses [$];
    logic [255:0] memory [logic [42:0]];

    function automatic logic [255:0] dram_read(logic [42:0] address);
        if (address == FILL_ADDR) return {192'd0, LINE_STATE};
        if (memory.exists(address)) return memory[address];
        return unwritten_sector(address);
    endfunction

    // =======================================================================
    // L2 side
    // =======================================================================
    int           request_credits;
    int           write_credits;
    int           read_credits_owed;
    logic [255:0] expected [$];
    int           beat_cycles [$];

    // =======================================================================
    // Monitor
    // =======================================================================
    // Inputs change and outputs are sampled at the falling edge, so a value
    // seen there belongs to the cycle in which it is presented.
    logic [287:0] xbar_sent [int];
    logic [287:0] xbar_seen [int];

    always @(negedge clk) begin
        if (rst_n === 1'b0 && fall_cycle < 0) fall_cycle = cycle;

        // Control outputs
        if (fall_cycle >= 0 && cycle >= fall_cycle + 3) begin
            if ($isunknown({l2_req_credit, l2_wdata_credit, l2_rdata_valid,
                            dram_cmd_valid, dram_wdata_valid, dram_rdata_ready})) begin
                fail($sformatf("control output unknown: l2_req_credit %b l2_wdata_credit %b l2_rdata_valid %b dram_cmd_valid %b dram_wdata_valid %b dram_rdata_ready %b",
                               l2_req_credit, l2_wdata_credit, l2_rdata_valid,
                               dram_cmd_valid, dram_wdata_valid, dram_rdata_ready));
            end else if ((rise_cycle < 0 || cycle < rise_cycle + 3) &&
                         (l2_req_credit || l2_wdata_credit || l2_rdata_valid ||
                          dram_cmd_valid || dram_wdata_valid || dram_rdata_ready)) begin
                fail("control output high in reset");
            end
        end
        if (l2_req_credit === 1'b1) request_credits++;
        if (l2_wdata_credit === 1'b1) write_credits++;

        // Feedthrough
        xbar_seen[cycle] = xbar_out;
        if (cycle >= 3 && $isunknown(xbar_out)) fail("xbar_out unknown");

        // Read-data credits, one pulse a cycle
        l2_rdata_credit = (read_credits_owed > 0);
        if (read_credits_owed > 0) read_credits_owed--;

        // Read data at the L2 port
        if (l2_rdata_valid === 1'b1) begin
            beat_cycles.push_back(cycle);
            if ($isunknown(l2_rdata)) begin
                fail("l2_rdata unknown while valid");
            end else if (expected.size() == 0) begin
                fail($sformatf("unexpected l2_rdata beat %h", l2_rdata));
            end else begin
                if (l2_rdata !== expected[0]) begin
                    fail($sformatf("l2_rdata %h, expected %h", l2_rdata, expected[0]));
                end
                void'(expected.pop_front());
            end
        end

        // DRAM commands; the ready is held high
        if (dram_cmd_valid === 1'b1) begin
            command_t command;
            if ($isunknown(dram_cmd)) fail("dram_cmd unknown while valid");
            command.cycle = cycle;
            command.op    = dram_cmd[47:46];
            command.len   = dram_cmd[45:43];
            command.addr  = dram_cmd[42:0];
            commands.push_back(command);
            if (command.op == DRAM_READ) begin
                for (int beat = 0; beat <= int'(command.len); beat++) begin
                    read_beat_t entry;
                    entry.due  = cycle + DRAM_DELAY + beat;
                    entry.addr = command.addr + 43'(beat);
                    read_beats.push_back(entry);
                end
            end else if (command.op == DRAM_WRITE) begin
                for (int beat = 0; beat <= int'(command.len); beat++) begin
                    write_addresses.push_back(command.addr + 43'(beat));
                end
            end else begin
                fail($sformatf("unexpected DRAM command %h", dram_cmd));
            end
        end

        // DRAM write data, taken in command order
        if (dram_wdata_valid === 1'b1) begin
            if ($isunknown(dram_wdata)) fail("dram_wdata unknown while valid");
            if (write_addresses.size() == 0) begin
                fail("write data beat without a write command");
            end else begin
                memory[write_addresses.pop_front()] = dram_wdata;
            end
        end

        // DRAM read data. The ready seen now holds until the next rising
        // edge, so a beat put on the bus with ready high moves there.
        dram_rdata_valid = 1'b0;
        dram_rdata       = '0;
        if (read_beats.size() > 0 && read_beats[0].due <= cycle) begin
            dram_rdata_valid = 1'b1;
            dram_rdata       = dram_read(read_beats[0].addr);
            if (dram_rdata_ready === 1'b1) begin
                return_cycles.push_back(cycle);
                void'(read_beats.pop_front());
            end
        end

        if (cycle > MAX_CYCLES) begin
            fail("run did not end");
            finish_run();
        end
    end

    // =======================================================================
    // Stimulus tasks, called at a falling edge
    // =======================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send_request(logic [4:0] op, logic [42:0] addr, logic [31:0] mask, output int sent);
        while (request_credits == 0) @(negedge clk);
        request_credits--;
        l2_req_valid = 1'b1;
        l2_req       = {op, addr, mask};
        sent         = cycle;
        @(negedge clk);
        l2_req_valid = 1'b0;
        l2_req       = '0;
    endtask

    task automatic send_beat(logic [255:0] data);
        while (write_credits == 0) @(negedge clk);
        write_credits--;
        l2_wdata_valid = 1'b1;
        l2_wdata       = data;
        @(negedge clk);
        l2_wdata_valid = 1'b0;
        l2_wdata       = '0;
    endtask

    task automatic wait_for(string what, int limit, ref logic [255:0] queue [$]);
        int start = cycle;
        while (queue.size() > 0 && cycle - start < limit) @(negedge clk);
        if (queue.size() > 0) fail($sformatf("%s: %0d beats missing after %0d cycles", what, queue.size(), limit));
    endtask

    // =======================================================================
    // Latency of one metadata-hit READ
    // =======================================================================
    int request_to_command [$];
    int return_to_sector [$];

    task automatic measure_read(int tile, logic [7:0] rows, int sector);
        int           sent;
        int           commands_before = commands.size();
        int           returns_before  = return_cycles.size();
        int           beats_before    = beat_cycles.size();
        logic [42:0]  target          = sector_address(tile, sector);
        logic [255:0] base            = unwritten_sector(target);
        int           command_cycle   = -1;

        expected.push_back({8{base[31:0]}});
        send_request(OP_READ, sector_address(tile, 0), {24'd0, rows}, sent);
        wait_for($sformatf("READ of tile %0d", tile), 200, expected);

        for (int i = commands_before; i < commands.size(); i++) begin
            if (command_cycle < 0 && commands[i].op == DRAM_READ && commands[i].addr == target) begin
                command_cycle = commands[i].cycle;
            end
        end
        if (command_cycle < 0 || return_cycles.size() <= returns_before || beat_cycles.size() <= beats_before) begin
            fail($sformatf("READ of tile %0d: no DRAM READ of sector %h or no beat", tile, target));
            return;
        end
        request_to_command.push_back(command_cycle - sent);
        return_to_sector.push_back(beat_cycles[beats_before] - return_cycles[returns_before]);
        $display("READ tile %0d rows %b: request cycle %0d, dram_cmd cycle %0d, dram_rdata cycle %0d, l2_rdata cycle %0d",
                 tile, rows, sent, command_cycle, return_cycles[returns_before], beat_cycles[beats_before]);
    endtask

    // =======================================================================
    // Test
    // =======================================================================
    task automatic finish_run();
        int worst;
        int feedthrough = -1;

        // Feedthrough: the delay at which every marked beat arrives
        for (int delay = 1; delay <= 8 && feedthrough < 0; delay++) begin
            bit all_match = (xbar_sent.size() > 0);
            foreach (xbar_sent[sent]) begin
                if (!xbar_seen.exists(sent + delay) || xbar_seen[sent + delay] !== xbar_sent[sent]) all_match = 0;
            end
            if (all_match) feedthrough = delay;
        end
        $display("latency xbar_in to xbar_out: %0d cycles, exactly %0d required", feedthrough, FEEDTHROUGH_CYCLES);
        if (feedthrough != FEEDTHROUGH_CYCLES) fail($sformatf("FAIL latency xbar_in to xbar_out: %0d cycles", feedthrough));

        worst = -1;
        foreach (request_to_command[i]) worst = (request_to_command[i] > worst) ? request_to_command[i] : worst;
        $display("latency l2_req to dram_cmd:%s cycles, at most %0d allowed", cycle_list(request_to_command), REQUEST_TO_COMMAND_BOUND);
        if (worst < 0 || worst > REQUEST_TO_COMMAND_BOUND) fail($sformatf("FAIL latency l2_req to dram_cmd: %0d cycles", worst));

        worst = -1;
        foreach (return_to_sector[i]) worst = (return_to_sector[i] > worst) ? return_to_sector[i] : worst;
        $display("latency dram_rdata to l2_rdata:%s cycles, at most %0d allowed", cycle_list(return_to_sector), RETURN_TO_SECTOR_BOUND);
        if (worst < 0 || worst > RETURN_TO_SECTOR_BOUND) fail($sformatf("FAIL latency dram_rdata to l2_rdata: %0d cycles", worst));

        if (errors == 0) begin
            $display("PASS: control outputs known from cycle %0d, 3 cycles after rst_n fell, to cycle %0d; %0d DRAM commands",
                     fall_cycle + 3, cycle, commands.size());
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    initial begin
        int sent;

        errors            = 0;
        fall_cycle        = -1;
        rise_cycle        = -1;
        request_credits   = 0;
        write_credits     = 0;
        read_credits_owed = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;

        rst_n            = 1'b1;
        scan_en          = 1'b0;
        scan_in          = '0;
        xbar_in          = '0;
        l2_req_valid     = 1'b0;
        l2_req           = '0;
        l2_wdata_valid   = 1'b0;
        l2_wdata         = '0;
        l2_rdata_credit  = 1'b0;
        dram_cmd_ready   = 1'b1;
        dram_wdata_ready = 1'b1;
        dram_rdata_valid = 1'b0;
        dram_rdata       = '0;

        // Reset from an unknown state
        wait_cycles(3);
        rst_n = 1'b0;
        wait_cycles(reset_cycles);
        rst_n = 1'b1;
        rise_cycle = cycle;

        // Feedthrough markers, sent while the banks initialize
        wait_cycles(4);
        for (int i = 0; i < 12; i++) begin
            logic [287:0] marker;
            for (int word = 0; word < 9; word++) marker[32*word +: 32] = $urandom();
            xbar_in = marker;
            xbar_sent[cycle] = marker;
            @(negedge clk);
        end
        xbar_in = '0;

        // Initialization ends with the first credit
        while (request_credits == 0 && cycle - rise_cycle < 400) @(negedge clk);
        if (request_credits == 0) begin
            fail("no request credit 400 cycles after reset");
            finish_run();
        end
        $display("first request credit %0d cycles after rst_n rose", cycle - rise_cycle);
        read_credits_owed = READ_CREDITS;
        wait_cycles(16);

        // Metadata miss: the line is fetched, then the request replays
        begin
            automatic logic [255:0] base = unwritten_sector(sector_address(2, 0));
            expected.push_back({8{base[31:0]}});
            send_request(OP_READ, sector_address(2, 0), 32'h01, sent);
            wait_for("READ after a metadata miss", 400, expected);
        end
        wait_cycles(16);

        // Metadata hits, one at a time
        measure_read(2, 8'h01, 0);
        wait_cycles(16);
        measure_read(2, 8'h10, 1);
        wait_cycles(16);
        measure_read(5, 8'h04, 1);
        wait_cycles(16);

        // Constant tile: encoded without DRAM data, read back as the clear value
        send_request(OP_CONFIG, 43'd0, CLEAR_VALUE, sent);
        send_request(OP_CONFIG, 43'd8, 32'h1, sent);
        send_request(OP_WRITE_TILE, sector_address(3, 0), 32'hFF, sent);
        for (int row = 0; row < 8; row++) send_beat({8{CLEAR_VALUE}});
        for (int row = 0; row < 8; row++) expected.push_back({8{CLEAR_VALUE}});
        send_request(OP_READ, sector_address(3, 0), 32'hFF, sent);
        wait_for("READ of the constant tile", 400, expected);

        // D2 tile: two compressed sectors written and read back
        send_request(OP_WRITE_TILE, sector_address(4, 0), 32'hFF, sent);
        for (int row = 0; row < 8; row++) send_beat(d2_row(row));
        for (int row = 0; row < 8; row++) expected.push_back(d2_row(row));
        send_request(OP_READ, sector_address(4, 0), 32'hFF, sent);
        wait_for("READ of the D2 tile", 400, expected);
        if (!memory.exists(sector_address(4, 1)) || memory.exists(sector_address(4, 2))) begin
            fail("the D2 tile was not written as two sectors");
        end

        wait_cycles(8);
        finish_run();
    end

endmodule
