`timescale 1ps/1ps

module switch_tb;

    localparam int ROUND_TRIPS = 60;
    localparam int PHASES = 3;
    localparam int RESET_ONE_IN = 4;
    localparam int CORE_HOLD_MAX = 40;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic core_reset = 1'b1;
    logic select_core = 1'b0;
    logic test_mode = 1'b0;
    logic clk_out;
    logic ring_selected;
    logic core_selected;

    steatite_clock_switch dut (.*);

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
            $display("FAIL %s at %0d ps: %s", name, $time, message);
        end
    endfunction

    initial begin
        declare("gates never open together");
        declare("write clock pulse widths");
        declare("ring gate follows ring_selected");
        declare("core gate follows core_selected");
        declare("ring released after the core gate is seen closed");
        declare("ring taken after select_core rises");
        declare("core selected after ring_selected is seen low");
        declare("core released at select_core low or reset");
        declare("handover finishes");
        declare("core reset inside each handover");
    end

    // ring_clk registers between ring_selected and the core-side synchronizer
    int ring_registers;

    initial begin
        if (!$value$plusargs("ring_registers=%d", ring_registers) || ring_registers < 0) begin
            $fatal(1, "switch check needs +ring_registers=N");
        end
    end

    // clocks
    // Each segment restarts both clocks from low with its own periods and start offsets, so that the
    // handovers meet the other clock at many phases.
    int core_period = 833;
    int ring_period = 4000;
    int core_offset = 0;
    int ring_offset = 0;
    bit clocks_running = 0;

    initial forever begin
        wait (clocks_running);
        #(core_offset);
        while (clocks_running) begin
            core_clk = 1'b1;
            #(core_period / 2);
            core_clk = 1'b0;
            #(core_period - core_period / 2);
        end
    end

    initial forever begin
        wait (clocks_running);
        #(ring_offset);
        while (clocks_running) begin
            ring_clk = 1'b1;
            #(ring_period / 2);
            ring_clk = 1'b0;
            #(ring_period - ring_period / 2);
        end
    end

    bit checking = 0;

    // value histories
    // A flop samples the value from before its edge, so a change at the same instant as the edge may be
    // taken at that edge or the next. sampled() gives both values in that case.
    longint release_times [$];
    bit     release_values [$];
    longint crossing_times [$];
    bit     crossing_values [$];

    function automatic bit [1:0] sampled(ref longint times [$], ref bit values [$], input longint at);
        bit [1:0] result = 2'b00;
        bit       value = 1'b0;
        foreach (times[i]) begin
            if (times[i] < at) begin
                value = values[i];
            end else if (times[i] == at) begin
                result[values[i]] = 1'b1;
            end
        end
        result[value] = 1'b1;
        return result;
    endfunction

    function automatic void record(ref longint times [$], ref bit values [$], input bit value);
        times.push_back($time);
        values.push_back(value);
        if (times.size() > 32) begin
            void'(times.pop_front());
            void'(values.pop_front());
        end
    endfunction

    // expected release, from the ports
    // The ring side may be released only at a core edge that samples core_selected already low, or in
    // reset. A release launched at the edge where core_selected falls is the fault to catch.
    bit     release_expected = 1'b0;
    longint release_rise = -1;
    int     ring_edges_after_release = 0;

    always @(posedge core_clk) begin
        automatic bit release_next = (core_reset === 1'b1) || (select_core === 1'b0 && core_selected === 1'b0);
        if (release_next != release_expected) begin
            record(release_times, release_values, release_next);
        end
        if (release_next && !release_expected) begin
            release_rise = $time;
            ring_edges_after_release = 0;
        end
        release_expected = release_next;
    end

    // A ring edge at the same instant as the release's rise samples the value from before it, so only later
    // edges are counted.
    always @(posedge ring_clk) begin
        if ($time > release_rise) begin
            ring_edges_after_release++;
        end
    end

    // input of the core-side synchronizer, rebuilt from ring_selected and ring_clk
    bit ring_stages [$];
    bit crossing_value = 1'b0;

    always @(ring_selected) begin
        if (ring_registers == 0) begin
            crossing_value = ring_selected === 1'b1;
            record(crossing_times, crossing_values, crossing_value);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_registers > 0) begin
            ring_stages.push_front(ring_selected === 1'b1);
            while (ring_stages.size() > ring_registers) begin
                void'(ring_stages.pop_back());
            end
            if (ring_stages.size() == ring_registers && ring_stages[ring_registers - 1] != crossing_value) begin
                crossing_value = ring_stages[ring_registers - 1];
                record(crossing_times, crossing_values, crossing_value);
            end
        end
    end

    int to_core = 0;
    int to_ring = 0;

    always @(posedge core_selected) begin
        if (checking) begin
            to_core++;
        end
    end

    always @(posedge ring_selected) begin
        if (checking) begin
            to_ring++;
        end
    end

    // ring side, checked between ring edges
    // ring_selected after a ring edge is the release as the synchronizer sampled it one edge earlier.
    longint ring_edge_last = -1;
    longint ring_edge_before = -1;
    bit     ring_selected_before;
    longint ring_gate_rise = -1;

    always @(posedge ring_clk) begin
        ring_edge_before = ring_edge_last;
        ring_edge_last = $time;
        ring_selected_before = ring_selected;
    end

    always @(posedge dut.ring_gated_clk) begin
        ring_gate_rise = $time;
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            automatic bit [1:0] allowed = sampled(release_times, release_values, ring_edge_before);

            if ((ring_gate_rise == ring_edge_last) != ring_selected_before) begin
                fault("ring gate follows ring_selected", $sformatf("ring_selected was %b before the ring edge at %0d ps, gate pulsed %b",
                    ring_selected_before, ring_edge_last, ring_gate_rise == ring_edge_last));
            end

            if (ring_selected !== 1'b0 && ring_selected !== 1'b1) begin
                fault("handover finishes", "ring_selected unknown");
            end else if (!allowed[ring_selected]) begin
                if (ring_selected && !ring_selected_before) begin
                    fault("ring released after the core gate is seen closed",
                        $sformatf("ring_selected rose at %0d ps, but the release was not due at the ring edge at %0d ps", ring_edge_last, ring_edge_before));
                end else if (!ring_selected && ring_selected_before) begin
                    fault("ring taken after select_core rises",
                        $sformatf("ring_selected fell at %0d ps, but the release was not withdrawn at the ring edge at %0d ps", ring_edge_last, ring_edge_before));
                end else begin
                    fault("handover finishes", $sformatf("ring_selected still %b after the ring edge at %0d ps", ring_selected, ring_edge_last));
                end
            end
        end
    end

    // core side, checked between core edges
    // core_selected after a core edge is select_core, outside reset, while the synchronizer's input was low
    // as it sampled it two edges earlier.
    longint core_edges [3] = '{-1, -1, -1};
    bit     core_selected_before;
    bit     core_select_sampled;
    bit     core_reset_sampled;
    longint core_gate_rise = -1;

    always @(posedge core_clk) begin
        core_edges[2] = core_edges[1];
        core_edges[1] = core_edges[0];
        core_edges[0] = $time;
        core_selected_before = core_selected;
        core_select_sampled = select_core;
        core_reset_sampled = core_reset;
    end

    always @(posedge dut.core_gated_clk) begin
        core_gate_rise = $time;
    end

    always @(negedge core_clk) begin
        if (checking) begin
            automatic bit [1:0] ring_seen = sampled(crossing_times, crossing_values, core_edges[2]);

            if ((core_gate_rise == core_edges[0]) != core_selected_before) begin
                fault("core gate follows core_selected", $sformatf("core_selected was %b before the core edge at %0d ps, gate pulsed %b",
                    core_selected_before, core_edges[0], core_gate_rise == core_edges[0]));
            end

            if (core_reset_sampled || !core_select_sampled) begin
                if (core_selected !== 1'b0) begin
                    fault("core released at select_core low or reset", $sformatf("core_selected is %b after the core edge at %0d ps", core_selected, core_edges[0]));
                end
            end else if (core_selected !== 1'b0 && core_selected !== 1'b1) begin
                fault("handover finishes", "core_selected unknown");
            end else if (!ring_seen[!core_selected]) begin
                if (core_selected) begin
                    fault("core selected after ring_selected is seen low",
                        $sformatf("core_selected is high after the core edge at %0d ps, but the ring side was selected at the edge at %0d ps", core_edges[0], core_edges[2]));
                end else begin
                    fault("handover finishes",
                        $sformatf("core_selected still low after the core edge at %0d ps, though the ring side was released at the edge at %0d ps", core_edges[0], core_edges[2]));
                end
            end
        end
    end

    // core resets inside a handover
    // A reset counts when its first core edge comes after the edge that sampled the change of select_core,
    // and before core_selected or ring_selected takes it up.
    int ring_to_core_resets = 0;
    int core_to_ring_resets = 0;
    bit reset_before = 1'b0;
    bit select_before = 1'b0;
    bit to_core_started = 1'b0;
    bit to_ring_started = 1'b0;

    always @(posedge core_clk) begin
        if (checking && core_reset === 1'b1 && !reset_before) begin
            if (to_core_started && core_selected === 1'b0) begin
                ring_to_core_resets++;
            end
            if (to_ring_started && ring_selected === 1'b0) begin
                core_to_ring_resets++;
            end
        end
        reset_before = core_reset === 1'b1;
        to_core_started = !reset_before && select_core === 1'b1 && core_selected === 1'b0;
        to_ring_started = !reset_before && select_core === 1'b0 && ring_selected === 1'b0 && (select_before || to_ring_started);
        select_before = select_core === 1'b1;
    end

    // gated clocks and the merged write clock
    int     core_high;
    int     core_low;
    int     ring_high;
    int     ring_low;
    longint ring_gate_fall = -1;
    longint core_gate_fall = -1;
    bit     ring_gate_last = 1;
    longint core_to_ring_gap;
    longint ring_to_core_gap;
    longint clk_out_rise = -1;
    longint clk_out_fall = -1;

    always @(posedge dut.ring_gated_clk) begin
        if (checking) begin
            if (dut.core_gated_clk !== 1'b0) begin
                fault("gates never open together", "ring gate opened while the core gate passes a pulse");
            end
            if (!ring_gate_last && $time - core_gate_fall < core_to_ring_gap) begin
                core_to_ring_gap = $time - core_gate_fall;
            end
        end
        ring_gate_last = 1;
    end

    always @(posedge dut.core_gated_clk) begin
        if (checking) begin
            if (dut.ring_gated_clk !== 1'b0) begin
                fault("gates never open together", "core gate opened while the ring gate passes a pulse");
            end
            if (ring_gate_last && $time - ring_gate_fall < ring_to_core_gap) begin
                ring_to_core_gap = $time - ring_gate_fall;
            end
        end
        ring_gate_last = 0;
    end

    always @(negedge dut.ring_gated_clk) begin
        ring_gate_fall = $time;
    end

    always @(negedge dut.core_gated_clk) begin
        core_gate_fall = $time;
    end

    always @(clk_out) begin
        if (checking) begin
            if (clk_out === 1'b1 && $time - clk_out_fall < ((core_low < ring_low) ? core_low : ring_low)) begin
                fault("write clock pulse widths", $sformatf("clk_out low for %0d ps", $time - clk_out_fall));
            end
            if (clk_out === 1'b0 && $time - clk_out_rise < ((core_high < ring_high) ? core_high : ring_high)) begin
                fault("write clock pulse widths", $sformatf("clk_out high for %0d ps", $time - clk_out_rise));
            end
            if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
                fault("write clock pulse widths", "clk_out unknown");
            end
        end
        if (clk_out === 1'b1) begin
            clk_out_rise = $time;
        end else begin
            clk_out_fall = $time;
        end
    end

    // stimulus
    int resets = 0;

    typedef enum {NO_RESET, RESET_TO_CORE, RESET_CORE_HOLDS, RESET_TO_RING, RESET_RING_HOLDS} reset_case_t;

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    function automatic longint ring_edge_after(input longint at);
        longint next_edge = ring_edge_last;
        while (next_edge <= at) begin
            next_edge += ring_period;
        end
        return next_edge;
    endfunction

    // A core reset drops select_core, as the core control does. The caller raises select_core again as soon
    // as wait_ring_selected allows.
    task automatic pulse_reset();
        core_reset <= 1'b1;
        select_core <= 1'b0;
        wait_core($urandom_range(4, 1));
        core_reset <= 1'b0;
        resets++;
    endtask

    // select_core may rise only once the core side reads the ring as running. That takes ring_selected high
    // with nothing but the release left in the ring synchronizer (two ring edges after the release last
    // rose, since a reset in a handover to the core can leave a withdrawal there), then one ring edge for each
    // register ahead of the core-side synchronizer, then three core edges. With a shorter wait the core gate
    // opens while ring_selected is still high. The core control keeps this by its initialization after every
    // run and reset. The wait looks at falling core edges, after the release model has taken the rising one.
    task automatic wait_ring_selected(input int limit);
        int cycles = 0;
        @(negedge core_clk);
        while ((ring_selected !== 1'b1 || ring_edges_after_release < 2) && cycles < limit) begin
            @(negedge core_clk);
            cycles++;
        end
        repeat (ring_registers) @(posedge ring_clk);
        wait_core(3);
    endtask

    task automatic round_trip(input int limit);
        int cycles;
        int edges;
        longint first;
        longint crossing;
        longint ring_rise;
        reset_case_t reset_case = NO_RESET;

        if ($urandom_range(RESET_ONE_IN - 1) == 0) begin
            reset_case = reset_case_t'($urandom_range(RESET_RING_HOLDS, RESET_TO_CORE));
        end

        // ring to core
        select_core <= 1'b1;

        // The reset lands at a core edge from the one after select_core is sampled up to the one at which
        // core_selected would rise, where the reset wins.
        if (reset_case == RESET_TO_CORE) begin
            @(posedge core_clk);
            first = $time;
            crossing = ring_edge_after(first) + (1 + ring_registers) * ring_period;
            edges = (crossing - first) / core_period + 3;
            wait_core($urandom_range(edges - 1));
            pulse_reset();
            wait_ring_selected(limit);
            return;
        end

        cycles = 0;
        while (core_selected !== 1'b1 && cycles < limit) begin
            @(posedge core_clk);
            cycles++;
        end

        // core side holds the write clock
        wait_core($urandom_range(CORE_HOLD_MAX, 1));
        if (reset_case == RESET_CORE_HOLDS) begin
            pulse_reset();
            wait_ring_selected(limit);
            return;
        end

        // core to ring
        select_core <= 1'b0;

        // The reset lands at a core edge from the one after select_core is sampled low up to the last one
        // before ring_selected rises.
        if (reset_case == RESET_TO_RING) begin
            @(posedge core_clk);
            first = $time;
            ring_rise = ring_edge_after(first + core_period) + ring_period;
            edges = (ring_rise - 1 - first) / core_period;
            wait_core($urandom_range(edges - 1));
            pulse_reset();
            wait_ring_selected(limit);
            return;
        end

        wait_ring_selected(limit);
        if (reset_case == RESET_RING_HOLDS) begin
            wait_core($urandom_range(limit));
            pulse_reset();
            wait_ring_selected(limit);
            return;
        end
        wait_core($urandom_range(limit));
    endtask

    task automatic segment(input int core_ps, input int ring_ps);
        int limit;

        // stop both clocks low, then restart them with new periods
        checking = 0;
        clocks_running = 0;
        #(2 * (core_period + ring_period));
        core_period = core_ps;
        ring_period = ring_ps;
        core_high = core_ps / 2;
        core_low = core_ps - core_ps / 2;
        ring_high = ring_ps / 2;
        ring_low = ring_ps - ring_ps / 2;
        core_offset = $urandom_range(core_ps - 1);
        ring_offset = $urandom_range(ring_ps - 1);
        clocks_running = 1;

        // waits are bounded well above the ring edges and three core edges of a handover
        limit = (4 + ring_registers) * (ring_ps / core_ps + 1) + 8;

        core_reset = 1'b1;
        select_core = 1'b0;
        wait_core(4);
        core_reset <= 1'b0;
        wait_ring_selected(limit);
        wait_core(limit);

        core_to_ring_gap = 64'h7fff_ffff_ffff_ffff;
        ring_to_core_gap = 64'h7fff_ffff_ffff_ffff;
        checking = 1;
        repeat (ROUND_TRIPS) begin
            round_trip(limit);
        end
        checking = 0;
        $display("core_clk %0d ps, ring_clk %0d ps, offsets %0d and %0d ps: shortest gap between the gates %0d ps core to ring, %0d ps ring to core",
            core_ps, ring_ps, core_offset, ring_offset, core_to_ring_gap, ring_to_core_gap);
    endtask

    // period pairs: the specified clocks first, then other ratios with ring_clk below six core periods,
    // the bound that keeps the last ring pulse clear of the first core pulse
    int core_periods [] = '{833, 833, 833, 1250, 2000};
    int ring_periods [] = '{4000, 2500, 1100, 4000, 700};

    initial begin
        automatic int seed = 1;
        automatic int core_ps;
        void'($value$plusargs("seed=%d", seed));
        process::self().srandom(seed);

        // a speed grade gives its own core_clk period in place of the 833 ps pairs
        if ($value$plusargs("core_period_ps=%d", core_ps)) begin
            foreach (core_periods[i]) begin
                if (core_periods[i] == 833) begin
                    core_periods[i] = core_ps;
                end
            end
        end

        foreach (core_periods[i]) begin
            repeat (PHASES) begin
                segment(core_periods[i], ring_periods[i]);
            end
        end

        if (to_core < ROUND_TRIPS || to_ring < ROUND_TRIPS) begin
            fault("handover finishes", $sformatf("only %0d handovers to the core and %0d to the ring", to_core, to_ring));
        end
        if (ring_to_core_resets == 0 || core_to_ring_resets == 0) begin
            fault("core reset inside each handover", $sformatf("%0d resets inside a handover to the core and %0d inside one to the ring",
                ring_to_core_resets, core_to_ring_resets));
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
            $display("switch check: %0d of %0d checks failed, %0d handovers to the core, %0d to the ring, %0d core resets (%0d inside a handover to the core, %0d inside one to the ring), %0d ring_clk registers ahead of the core-side synchronizer",
                failed, check_names.size(), to_core, to_ring, resets, ring_to_core_resets, core_to_ring_resets, ring_registers);
            if (failed != 0) begin
                $error("switch check failed");
            end
        end
        $finish;
    end

    // watchdog
    initial begin
        #100_000_000;
        $fatal(1, "switch check timed out");
    end

endmodule
