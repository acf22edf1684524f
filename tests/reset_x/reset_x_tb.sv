`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 0.8333;
    localparam real RING_PERIOD = 4.0;
    localparam int  RESET_RING_CYCLES = 6;
    localparam int  READY_EDGE = 260;
    localparam int  LATENCY = 13;
    localparam int  LAST_KEY_EDGE = 300;
    localparam int  MIRROR_RING_CYCLES = 16;
    localparam int  POLL_RING_CYCLES = 4;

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

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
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
        declare("control outputs known");
        declare("result fields known while res_valid");
        declare("ring data known while ring_out_valid");
        declare("test outputs low");
        declare("keys dropped before ready");
        declare("keys accepted from ready");
        declare("result of an empty table");
        declare("STATUS.ready after the sweep");
    end

    // core edges, numbered from the first that samples core_rst_n high
    int core_edge = -1;
    bit core_released = 0;
    bit ring_released = 0;

    always @(posedge core_clk) begin
        if (core_released) begin
            core_edge++;
        end
    end

    // keys: random during reset and the sweep, then a solid run across edge 260
    bit        key_sent [int];
    bit [15:0] key_sent_tag [int];
    int        key_number = 0;
    int        results = 0;

    always @(negedge core_clk) begin
        if (core_edge + 1 > LAST_KEY_EDGE) begin
            key_valid <= 1'b0;
        end else begin
            automatic bit valid = ($urandom_range(1) == 1)
                || (core_edge + 1 >= READY_EDGE - 3 && core_edge + 1 <= READY_EDGE + 3);
            key_valid <= valid;
            key_data <= {$urandom, $urandom, $urandom, $urandom};
            key_tag <= 16'(key_number);
            if (core_released) begin
                key_sent[core_edge + 1] = valid;
                key_sent_tag[core_edge + 1] = 16'(key_number);
            end
            key_number++;
        end
    end

    // result port, sampled between edges
    always @(negedge core_clk) begin
        automatic int launch = core_edge - LATENCY;
        automatic bit expected;

        if (core_released) begin
            if ($isunknown(res_valid)) begin
                fault("control outputs known", $sformatf("res_valid is %b after core edge %0d", res_valid, core_edge));
            end else if (res_valid && $isunknown({res_hit, res_rule_id, res_action, res_tag})) begin
                fault("result fields known while res_valid",
                    $sformatf("hit %b rule %h action %h tag %h after core edge %0d", res_hit, res_rule_id, res_action, res_tag, core_edge));
            end

            expected = launch >= READY_EDGE && key_sent.exists(launch) && key_sent[launch];
            if (res_valid === 1'b1 && !expected) begin
                fault("keys dropped before ready", $sformatf("a result after core edge %0d, for the key sampled at edge %0d", core_edge, launch));
            end
            if (res_valid !== 1'b1 && expected) begin
                fault("keys accepted from ready", $sformatf("no result after core edge %0d for the key sampled at edge %0d", core_edge, launch));
            end
            if (res_valid === 1'b1) begin
                results++;
            end
            if (res_valid === 1'b1 && expected
                    && {res_hit, res_rule_id, res_action, res_tag} !== {1'b0, 10'd0, 16'd0, key_sent_tag[launch]}) begin
                fault("result of an empty table",
                    $sformatf("hit %b rule %h action %h tag %h, expected a miss with tag %h", res_hit, res_rule_id, res_action, res_tag, key_sent_tag[launch]));
            end
        end
    end

    // ring and test ports, sampled between edges of either clock
    task automatic check_quiet_ports();
        if ($isunknown({ring_out_valid, ring_out_last, test_scan_out, test_phase})) begin
            fault("control outputs known", $sformatf("ring_out_valid %b, ring_out_last %b, test_scan_out %h, test_phase %b",
                ring_out_valid, ring_out_last, test_scan_out, test_phase));
        end else if (ring_out_valid && $isunknown(ring_out_data)) begin
            fault("ring data known while ring_out_valid", $sformatf("ring_out_data %h", ring_out_data));
        end
        if (test_scan_out !== 16'd0 || test_phase !== 2'd0) begin
            fault("test outputs low", $sformatf("test_scan_out %h, test_phase %b", test_scan_out, test_phase));
        end
    endtask

    always @(negedge ring_clk) begin
        if (ring_released) begin
            check_quiet_ports();
        end
    end

    always @(negedge core_clk) begin
        if (core_released) begin
            check_quiet_ports();
        end
    end

    // STATUS reads: a header at hop count 0 and a data word, each forwarded one ring cycle later
    bit        reading = 0;
    bit        expect_data = 0;
    bit        ready_seen = 0;
    realtime   ready_time;
    int        ready_edge_seen;

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (expect_data) begin
                expect_data = 0;
                reading = 0;
                if ($isunknown(ring_out_data[0])) begin
                    fault("STATUS.ready after the sweep", $sformatf("STATUS reads %h", ring_out_data));
                end else if (ring_out_data[0] && core_edge < READY_EDGE) begin
                    fault("STATUS.ready after the sweep", $sformatf("ready already set at core edge %0d", core_edge));
                end else if (ring_out_data[0] && !ready_seen) begin
                    ready_seen = 1;
                    ready_edge_seen = core_edge;
                end else if (!ring_out_data[0] && ready_seen) begin
                    fault("STATUS.ready after the sweep", $sformatf("ready fell again at core edge %0d", core_edge));
                end
            end else if (ring_out_data[23:20] == 4'd1) begin
                expect_data = 1;
            end
        end
    end

    task automatic read_status();
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_last <= 1'b0;
        ring_in_data <= {8'd0, 4'd1, 12'd0, 8'h00};
        reading = 1;
        @(negedge ring_clk);
        ring_in_last <= 1'b1;
        ring_in_data <= 32'd0;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_last <= 1'b0;
        repeat (POLL_RING_CYCLES - 2) @(negedge ring_clk);
    endtask

    initial begin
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

        // both resets over running clocks, then released together
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_released = 1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1;

        // The ring drops what it samples at edges 0 and 1 after its release, so
        // the first read's header is sampled at edge 2, the first edge allowed.
        repeat (1) @(negedge ring_clk);
        while (!(ready_seen && core_edge > LAST_KEY_EDGE + LATENCY + 2)) begin
            read_status();
            if (core_edge > READY_EDGE + MIRROR_RING_CYCLES * 5 && !ready_seen) begin
                fault("STATUS.ready after the sweep", $sformatf("not ready by core edge %0d", core_edge));
                break;
            end
        end
        if (ready_seen) begin
            $display("ready first read at core edge %0d", ready_edge_seen);
        end
        $display("%0d results after ready", results);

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
            $display("reset check: %0d of %0d checks failed", failed, check_names.size());
            if (failed != 0) begin
                $error("reset check failed");
            end
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000;
        $fatal(1, "reset check timed out at %0.1f ns", $realtime);
    end

endmodule
