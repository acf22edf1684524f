`timescale 1ns/1ps

// Hop counts on the control ring, at the ports of the block: a frame acts only at a received hop count of
// zero, and every frame leaves with its count less one (modulo 256). A read of STATUS and writes of CONTROL
// (BIST start) and PUSH_FIRST are sent at every count from 1 to 255: each read's data word must come back
// unchanged, and STATUS and FIFO_FREE must then read as before. The same read and writes at a count of zero
// show that the frames would have been seen: the read returns STATUS, the start runs BIST and the push then
// takes a FIFO word. The summary line is 'ring hop check: N of M checks failed'.
module ring_hop_tb;

    localparam real RING_PERIOD = 4.0;
    localparam int  RESET_RING_CYCLES = 6;
    localparam int  FIFO_WORDS = 128;
    localparam int  READY_RING_CYCLES = 400;
    localparam int  BIST_RING_CYCLES = 4000;
    localparam int  MIRROR_RING_CYCLES = 16;

    localparam bit [3:0] RING_READ  = 4'd1;
    localparam bit [3:0] RING_WRITE = 4'd2;
    localparam bit [7:0] REG_STATUS     = 8'h00;
    localparam bit [7:0] REG_CONTROL    = 8'h01;
    localparam bit [7:0] REG_FIFO_FREE  = 8'h02;
    localparam bit [7:0] REG_PUSH_FIRST = 8'h04;

    // bits 63:32 of a NODE_WRITE header (opcode 5, length 2), which opens a command of two words
    localparam bit [31:0] NODE_WRITE_FIRST = {4'd5, 3'd2, 25'd0};

    localparam int STATUS_READY    = 0;
    localparam int STATUS_BUSY     = 1;
    localparam int STATUS_DONE     = 2;
    localparam int STATUS_CLEARING = 4;

    real core_period = 0.8333;

    logic         core_clk = 1'b0;
    logic         core_rst_n;
    logic         key_valid;
    logic [127:0] key_data;
    logic [15:0]  key_tag;
    logic         res_valid;
    logic         res_hit;
    logic [9:0]   res_rule_id;
    logic [15:0]  res_action;
    logic [15:0]  res_tag;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic         ring_in_last;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_last;
    logic [31:0]  ring_out_data;
    logic         test_clk;
    logic         test_mode;
    logic         test_scan_en;
    logic [15:0]  test_scan_in;
    logic [15:0]  test_scan_out;
    logic [1:0]   test_phase;

    steatite_pcl dut (.*);

    initial begin
        if ($value$plusargs("period_ns=%f", core_period)) begin
            $display("core period %0.4f ns", core_period);
        end
    end

    always #(core_period / 2) core_clk = ~core_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // check tallies
    string check_names [$];
    int    check_faults [string];
    int    check_prints [string];

    function automatic void declare(string name);
        check_names.push_back(name);
        check_faults[name] = 0;
        check_prints[name] = 0;
    endfunction

    function automatic void fault(string name, string message);
        check_faults[name]++;
        if (check_prints[name] < 5) begin
            check_prints[name]++;
            $display("FAIL %s at %0.3f ns: %s", name, $realtime, message);
        end
    endfunction

    initial begin
        declare("ready after the resets");
        declare("every word forwarded");
        declare("header count less one");
        declare("read at count zero answered");
        declare("read data word kept at counts 1 to 255");
        declare("STATUS kept by writes at counts 1 to 255");
        declare("FIFO_FREE kept by writes at counts 1 to 255");
        declare("BIST start at count zero runs");
        declare("push at count zero taken");
    end

    // One word into the ring at a falling edge; the node takes it at the next rising edge and drives it out
    // at that edge, so it is read back at the falling edge after.
    task automatic ring_word(bit last, bit [31:0] data, output bit out_valid, output bit out_last,
                             output bit [31:0] out_data);
        ring_in_valid <= 1'b1;
        ring_in_last <= last;
        ring_in_data <= data;
        @(negedge ring_clk);
        out_valid = ring_out_valid === 1'b1;
        out_last = ring_out_last === 1'b1;
        out_data = ring_out_data;
        ring_in_valid <= 1'b0;
        ring_in_last <= 1'b0;
        ring_in_data <= '0;
    endtask

    function automatic bit [31:0] header(bit [7:0] hop, bit [3:0] operation, bit [7:0] address);
        // the reserved bits carry a pattern, which the ring passes on unchanged
        return {hop, operation, 4'ha, hop, address};
    endfunction

    // A two-word frame: the header and its data word; returns the data word as it left the block.
    task automatic frame(bit [7:0] hop, bit [3:0] operation, bit [7:0] address, bit [31:0] data,
                         output bit [31:0] returned);
        bit        out_valid;
        bit        out_last;
        bit [31:0] out_data;
        bit [31:0] sent;
        sent = header(hop, operation, address);
        ring_word(1'b0, sent, out_valid, out_last, out_data);
        if (!out_valid || out_last) begin
            fault("every word forwarded", $sformatf("header %h left with valid %0d and last %0d", sent, out_valid,
                                                    out_last));
        end else if (out_data !== {hop - 8'd1, sent[23:0]}) begin
            fault("header count less one", $sformatf("header %h left as %h", sent, out_data));
        end
        ring_word(1'b1, data, out_valid, out_last, out_data);
        if (!out_valid || !out_last) begin
            fault("every word forwarded", $sformatf("data word %h after header %h left with valid %0d and last %0d",
                                                    data, sent, out_valid, out_last));
        end
        returned = out_data;
        @(negedge ring_clk);
    endtask

    task automatic read_register(bit [7:0] address, output bit [31:0] value);
        frame(8'd0, RING_READ, address, 32'h0, value);
    endtask

    // STATUS and FIFO_FREE at count zero, after the mirror has had time to follow the core
    task automatic settled_state(output bit [31:0] status, output bit [31:0] free);
        repeat (MIRROR_RING_CYCLES) @(negedge ring_clk);
        read_register(REG_STATUS, status);
        read_register(REG_FIFO_FREE, free);
    endtask

    initial begin
        bit [31:0] status;
        bit [31:0] free;
        bit [31:0] status_before;
        bit [31:0] free_before;
        bit [31:0] returned;
        bit [31:0] word;
        int        cycles;

        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        key_valid = 1'b0;
        key_data = '0;
        key_tag = '0;
        ring_in_valid = 1'b0;
        ring_in_last = 1'b0;
        ring_in_data = '0;
        test_clk = 1'b0;
        test_mode = 1'b0;
        test_scan_en = 1'b0;
        test_scan_in = '0;

        // both resets over running clocks, the ring's released first
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);

        // ready, with the FIFO clear over
        cycles = 0;
        status = '0;
        while (!(status[STATUS_READY] === 1'b1 && status[STATUS_CLEARING] === 1'b0) && cycles < READY_RING_CYCLES) begin
            read_register(REG_STATUS, status);
            cycles += 3;
        end
        if (!(status[STATUS_READY] === 1'b1 && status[STATUS_CLEARING] === 1'b0)) begin
            fault("ready after the resets", $sformatf("STATUS %h after %0d ring cycles", status, cycles));
        end
        settled_state(status_before, free_before);
        $display("STATUS %h, FIFO_FREE %0d before the frames", status_before, free_before);
        if (free_before !== FIFO_WORDS) begin
            fault("ready after the resets", $sformatf("FIFO_FREE %h, expected %0d", free_before, FIFO_WORDS));
        end

        // the read at count zero is answered with STATUS, not with the data word sent
        frame(8'd0, RING_READ, REG_STATUS, 32'h5a5a_a5a5, returned);
        if (returned !== status_before) begin
            fault("read at count zero answered", $sformatf("STATUS read as %h, %h before", returned, status_before));
        end

        // every other count: reads come back unchanged, and writes do nothing
        for (int hop = 1; hop < 256; hop++) begin
            word = 32'h5a5a_a5a5 ^ {24'd0, 8'(hop)};
            frame(8'(hop), RING_READ, REG_STATUS, word, returned);
            if (returned !== word) begin
                fault("read data word kept at counts 1 to 255",
                      $sformatf("read of STATUS at count %0d: data word %h came back as %h", hop, word, returned));
            end
            frame(8'(hop), RING_WRITE, REG_CONTROL, 32'h1, returned);
            frame(8'(hop), RING_WRITE, REG_PUSH_FIRST, NODE_WRITE_FIRST, returned);
        end
        settled_state(status, free);
        if (status !== status_before) begin
            fault("STATUS kept by writes at counts 1 to 255", $sformatf("STATUS %h, %h before", status, status_before));
        end
        if (free !== free_before) begin
            fault("FIFO_FREE kept by writes at counts 1 to 255", $sformatf("FIFO_FREE %0d, %0d before", free,
                                                                            free_before));
        end

        // the same start at count zero runs BIST to its end
        frame(8'd0, RING_WRITE, REG_CONTROL, 32'h1, returned);
        cycles = 0;
        status = '0;
        while (status[STATUS_DONE] !== 1'b1 && cycles < BIST_RING_CYCLES) begin
            read_register(REG_STATUS, status);
            cycles += 3;
        end
        if (status[STATUS_DONE] !== 1'b1) begin
            fault("BIST start at count zero runs", $sformatf("STATUS %h after %0d ring cycles", status, cycles));
        end else begin
            $display("BIST run ended after about %0d ring cycles, STATUS %h", cycles, status);
        end

        // and the same push at count zero opens a command, whose word counts as used (after the run, since a
        // start is refused while a command is open)
        settled_state(status, free_before);
        frame(8'd0, RING_WRITE, REG_PUSH_FIRST, NODE_WRITE_FIRST, returned);
        settled_state(status, free);
        if (free !== free_before - 1) begin
            fault("push at count zero taken", $sformatf("FIFO_FREE %0d after the push, %0d before", free, free_before));
        end

        begin
            automatic int failed = 0;
            foreach (check_names[i]) begin
                if (check_faults[check_names[i]] == 0) begin
                    $display("PASS %s", check_names[i]);
                end else begin
                    $display("FAIL %s: %0d faults", check_names[i], check_faults[check_names[i]]);
                    failed++;
                end
            end
            $display("ring hop check: %0d of %0d checks failed", failed, check_names.size());
            if (failed != 0) begin
                $error("ring hop check failed");
            end
        end
        $finish;
    end

    // watchdog
    initial begin
        #200000;
        $display("FAIL watchdog at %0.3f ns", $realtime);
        $display("ring hop check: did not finish");
        $error("ring hop check did not finish");
        $finish;
    end

endmodule
