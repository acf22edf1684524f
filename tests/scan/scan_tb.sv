`timescale 1ns/1ps

module scan_tb;

    localparam real TEST_PERIOD = 1.25;
    localparam int  SETTLE_PERIODS = 2;
    localparam int  ORDER_READS = 16;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         key_valid;
    logic [127:0] key_data;
    logic [15:0]  key_tag;
    logic         res_valid;
    logic         res_hit;
    logic [9:0]   res_rule_id;
    logic [15:0]  res_action;
    logic [15:0]  res_tag;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         ring_in_valid;
    logic         ring_in_last;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_last;
    logic [31:0]  ring_out_data;
    logic         test_clk = 1'b0;
    logic         test_mode = 1'b0;
    logic         test_scan_en = 1'b0;
    logic [15:0]  test_scan_in = '0;
    logic [15:0]  test_scan_out;
    logic [1:0]   test_phase;

    steatite_pcl dut (.*);

    scan_flops flops ();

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
        if (check_prints[name] < 8) begin
            check_prints[name]++;
            $display("FAIL %s: %s", name, message);
        end
    endfunction

    // applied scan-in bits and sampled scan-out bits, by shift period
    bit   scan_in_bits [$];
    logic scan_out_bits [$];
    int   period = 0;

    // One shift clock period: every group sees one rising edge, group g on the
    // g+1th test_clk edge. Inputs change and outputs are sampled while
    // test_clk is low before the first edge.
    task automatic shift_period(bit [15:0] scan_in, output logic [15:0] scan_out);
        localparam logic [1:0] PHASES [4] = '{2'b01, 2'b11, 2'b10, 2'b00};
        scan_out = test_scan_out;
        test_scan_in = scan_in;
        #(TEST_PERIOD / 2);
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
            test_clk = 1'b1;
            #(TEST_PERIOD / 2);
            if (test_phase !== PHASES[edge_index]) begin
                fault("test_phase sequence", $sformatf("test_phase %b after test_clk edge %0d of period %0d, expected %b",
                    test_phase, edge_index + 1, period, PHASES[edge_index]));
            end
            test_clk = 1'b0;
            #(TEST_PERIOD / 2);
        end
        period++;
    endtask

    // capture period: each group's data inputs are read just before its edge
    task automatic capture_period();
        #(TEST_PERIOD / 2);
        flops.counting = 1;
        for (int group = 0; group < 4; group++) begin
            flops.read_d(group);
            test_clk = 1'b1;
            #(TEST_PERIOD / 2);
            test_clk = 1'b0;
            #(TEST_PERIOD / 2);
        end
        flops.counting = 0;
        period++;
    endtask

    // stream bit that entered a chain in a given period
    bit stream [16][$];

    function automatic bit expected_q(int flop, int at_period);
        return stream[flops.flop_chain[flop]][at_period - 1 - flops.flop_position[flop]] ^ flops.flop_inverted[flop];
    endfunction

    // flop contents against the stream, once every flop has been filled from it
    function automatic void check_order(int at_period);
        flops.read_q();
        for (int flop = 0; flop < flops.FLOPS; flop++) begin
            if (at_period - 1 - flops.flop_position[flop] >= SETTLE_PERIODS
                    && flops.q[flop] !== expected_q(flop, at_period)) begin
                fault("flop order and inversion", $sformatf("chain %0d position %0d (%s) holds %b in period %0d, expected %b",
                    flops.flop_chain[flop], flops.flop_position[flop], flops.flop_name[flop], flops.q[flop], at_period,
                    expected_q(flop, at_period)));
            end
        end
    endfunction

    logic previous [flops.FLOPS];
    logic captured [];
    logic observed [16][$];

    initial begin
        logic [15:0] scan_out;
        int          shift_periods;
        int          held;
        int          unknown;
        int          changed;

        declare("test_phase sequence");
        declare("chain length and inversion");
        declare("flop order and inversion");
        declare("single capture edge");
        declare("capture of the data inputs");
        declare("unload after capture");

        key_valid = 1'b1;
        key_data = {$urandom, $urandom, $urandom, $urandom};
        key_tag = 16'($urandom);
        ring_in_valid = 1'b1;
        ring_in_last = 1'b0;
        ring_in_data = $urandom;

        // scan mode entered with test_clk stopped
        #5;
        test_scan_en = 1'b1;
        #5;
        test_mode = 1'b1;
        #5;
        if (test_phase !== 2'b00) begin
            fault("test_phase sequence", $sformatf("test_phase %b on entry to scan mode", test_phase));
        end

        // a random stream through every chain, twice the longest chain
        shift_periods = 2 * flops.LONGEST + SETTLE_PERIODS + 8;
        for (int shift = 0; shift < shift_periods; shift++) begin
            bit [15:0] scan_in;
            scan_in = 16'($urandom);
            for (int chain = 0; chain < 16; chain++) begin
                stream[chain].push_back(scan_in[chain]);
            end
            if (shift > flops.LONGEST + SETTLE_PERIODS
                    && (shift - flops.LONGEST) % ((shift_periods - flops.LONGEST) / ORDER_READS) == 0) begin
                check_order(period);
            end
            shift_period(scan_in, scan_out);
            for (int chain = 0; chain < 16; chain++) begin
                observed[chain].push_back(scan_out[chain]);
            end
        end

        // scan-out against the stream, with the recorded length and inversion
        for (int chain = 0; chain < 16; chain++) begin
            int length;
            int errors;
            int found;
            bit found_inverted;
            length = flops.chain_length[chain];
            errors = 0;
            for (int shift = length + SETTLE_PERIODS; shift < shift_periods; shift++) begin
                if (observed[chain][shift] !== (stream[chain][shift - length] ^ flops.chain_out_inverted[chain])) begin
                    errors++;
                end
            end
            if (errors == 0) begin
                $display("chain %0d: %0d flops, scan-out %s, as recorded", chain, length,
                    flops.chain_out_inverted[chain] ? "inverted" : "not inverted");
                continue;
            end

            // the delay and inversion that the chain does show, if any
            found = -1;
            for (int delay = 1; delay < shift_periods - SETTLE_PERIODS - 8 && found < 0; delay++) begin
                for (int inverted = 0; inverted < 2 && found < 0; inverted++) begin
                    automatic bit agrees = 1;
                    for (int shift = delay + SETTLE_PERIODS; shift < shift_periods && agrees; shift++) begin
                        agrees = observed[chain][shift] === (stream[chain][shift - delay] ^ inverted);
                    end
                    if (agrees) begin
                        found = delay;
                        found_inverted = inverted;
                    end
                end
            end
            fault("chain length and inversion", found < 0
                ? $sformatf("chain %0d: scan-out follows no delay of the stream, recorded %0d flops", chain, length)
                : $sformatf("chain %0d: %0d flops, scan-out %s, recorded %0d flops %s", chain, found,
                    found_inverted ? "inverted" : "not inverted", length,
                    flops.chain_out_inverted[chain] ? "inverted" : "not inverted"));
        end

        // capture: the enable flops take test_scan_en at each group's edge, so the
        // chains shift once more after it falls, and capture in the period after
        test_scan_en = 1'b0;
        begin
            bit [15:0] scan_in;
            scan_in = 16'($urandom);
            for (int chain = 0; chain < 16; chain++) begin
                stream[chain].push_back(scan_in[chain]);
            end
            shift_period(scan_in, scan_out);
        end
        test_scan_en = 1'b1;
        check_order(period);
        previous = flops.q;
        foreach (flops.pulses[flop]) begin
            flops.pulses[flop] = 0;
        end
        capture_period();

        // what each flop must hold: its data input at its one edge, or its old
        // value where a closed clock gate gave it none
        captured = new [flops.FLOPS];
        held = 0;
        unknown = 0;
        changed = 0;
        flops.read_q();
        for (int flop = 0; flop < flops.FLOPS; flop++) begin
            case (flops.pulses[flop])
                0: begin
                    captured[flop] = previous[flop];
                    held++;
                end
                1: begin
                    captured[flop] = flops.d[flop];
                end
                default: begin
                    captured[flop] = 1'bx;
                    fault("single capture edge", $sformatf("%s had %0d clock edges in the capture period",
                        flops.flop_name[flop], flops.pulses[flop]));
                end
            endcase
            if ($isunknown(captured[flop])) begin
                unknown++;
            end
            if (captured[flop] !== previous[flop]) begin
                changed++;
            end
            if (flops.q[flop] !== captured[flop]) begin
                fault("capture of the data inputs", $sformatf("%s holds %b after capture, expected %b",
                    flops.flop_name[flop], flops.q[flop], captured[flop]));
            end
        end
        $display("capture: %0d flops took their data input, %0d kept their value behind a closed clock gate, %0d changed, %0d captured an unknown",
            flops.FLOPS - held, held, changed, unknown);

        // unload, with the scan-out of each period compared flop by flop
        for (int chain = 0; chain < 16; chain++) begin
            observed[chain].delete();
        end
        for (int shift = 0; shift < flops.LONGEST; shift++) begin
            shift_period(16'($urandom), scan_out);
            for (int chain = 0; chain < 16; chain++) begin
                observed[chain].push_back(scan_out[chain]);
            end
        end
        for (int flop = 0; flop < flops.FLOPS; flop++) begin
            automatic int chain = flops.flop_chain[flop];
            automatic int shift = flops.chain_length[chain] - 1 - flops.flop_position[flop];
            automatic logic expected = captured[flop] ^ flops.flop_inverted[flop] ^ flops.chain_out_inverted[chain];
            if (observed[chain][shift] !== expected) begin
                fault("unload after capture", $sformatf("chain %0d position %0d (%s) unloads %b, captured %b",
                    chain, flops.flop_position[flop], flops.flop_name[flop], observed[chain][shift], expected));
            end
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
            $display("scan check: %0d of %0d checks failed, %0d flops in 16 chains", failed, check_names.size(), flops.FLOPS);
            if (failed != 0) begin
                $error("scan check failed");
            end
        end
        $finish;
    end

endmodule
