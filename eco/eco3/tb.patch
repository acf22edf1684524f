--- a/tb/steatite_pcl_tb.sv
+++ b/tb/steatite_pcl_tb.sv
@@ -4033,6 +4033,299 @@
         check_counters("after the miss reset run");
     endtask
 
+    // A start whose outcome has not shown after this many STATUS reads, about
+    // 1,900 core_clk cycles or six times a mirrored value's longest age, counts as hung.
+    localparam int START_STATUS_READS = 30;
+
+    // keys in every cycle, so the engine reads the MISS_WRITE and holds it for a slot
+    task automatic hold_miss_write(bit [15:0] action, output bit [31:0] count_before);
+        int unsigned free;
+        traffic(TRAFFIC_FULL);
+        wait_core(4);
+        read_register(REG_COMMAND_COUNT, count_before);
+        held_ceiling = versions.latest();
+        version_floor = held_ceiling;
+        ceiling_held = 1;
+        push_command(miss_write(action));
+        ring_flush();
+        for (int polls = 0; polls < 40; polls++) begin
+            wait_core(50);
+            read_free(free);
+            if (free == FIFO_WORDS) begin
+                return;
+            end
+        end
+        fail($sformatf("FIFO_FREE %0d, the engine does not read the MISS_WRITE", free));
+    endtask
+
+    // A start that the ring side takes and the core refuses, with a ring
+    // reset a set number of cycles after the edge that samples the start.
+    task automatic refused_start(int unsigned delay, int unsigned reset_edges, bit earlier_run, string what);
+        bit [31:0] status;
+        bit busy_seen;
+        bit ended;
+        longint number;
+        longint start_edge;
+        clear_flags();
+        write_register(REG_CONTROL, 32'h1);
+        number = ring_words_queued;
+
+        // delays of 0 and 1 both put the first low sample one edge after the start
+        wait (ring_words_driven >= number);
+        start_edge = ring_edge + 1;
+        repeat (delay) @(posedge ring_clk);
+        ring_reset_assert();
+        repeat (reset_edges) @(posedge ring_clk);
+        ring_reset_release();
+        $display("%s: start sampled at ring edge %0d, ring_rst_n sampled low at edges %0d to %0d", what, start_edge,
+                 start_edge + delay, start_edge + delay + reset_edges - 1);
+        wait_ring(2);
+
+        // STATUS until the start's outcome shows. A refusal also waits for
+        // ready, because mirrored bits read zero until the first mirror load
+        // after the ring reset and bist_done is checked beside it.
+        busy_seen = 0;
+        ended = 0;
+        for (int reads = 0; reads < START_STATUS_READS && !ended; reads++) begin
+            wait_core(50);
+            read_register(REG_STATUS, status);
+            busy_seen |= status[BIST_BUSY];
+            ended = status[READY] && !status[BIST_BUSY] && (status[BIST_DONE] || status[BIST_REFUSED]);
+        end
+        if (!ended) begin
+            fail($sformatf("%s: STATUS %h after %0d reads, the start shows neither a finished run nor a refusal",
+                           what, status, START_STATUS_READS));
+        end else if (!status[BIST_REFUSED]) begin
+            fail($sformatf("%s: STATUS %h reads as a finished run, but the core refused the start and no test ran",
+                           what, status));
+        end else if (status[BIST_DONE] != earlier_run) begin
+            fail($sformatf("%s: STATUS %h, bist_done should read %0d", what, status, earlier_run));
+        end
+        if (busy_seen) begin
+            fail($sformatf("%s: bist_busy was seen for a refused start", what));
+        end
+
+        // a refused start runs no march
+        march_armed = 0;
+        expect_bist_refused = 1;
+        check_flags(what);
+    endtask
+
+    // a slot for the held MISS_WRITE, which must run once
+    task automatic release_miss_write(bit [15:0] action, bit [31:0] count_before, string what);
+        int unsigned executed;
+        longint from_edge;
+        ceiling_held = 0;
+        traffic(TRAFFIC_GAPS, 20);
+        wait_clear(what);
+        wait_commands(what);
+        executed_since(count_before, executed);
+        if (executed != 1) begin
+            fail($sformatf("%s: %0d commands ran, the held MISS_WRITE must run once", what, executed));
+        end
+        from_edge = core_edge;
+        wait_core(200);
+        void'(check_misses(from_edge, core_edge, action, what));
+    endtask
+
+    task automatic run_bist_ring_reset();
+        bit [31:0] count_before;
+        bit [31:0] status;
+        bit busy_seen;
+        keep_results = 1;
+
+        // no BIST run since the core reset
+        hold_miss_write(16'h0b11, count_before);
+        refused_start(1, 4, 0, "refused start, reset at once for 4 edges");
+        refused_start(3, 16, 0, "refused start, reset 3 cycles on for 16 edges");
+        refused_start(5, 9, 0, "refused start, reset 5 cycles on for 9 edges");
+        release_miss_write(16'h0b11, count_before, "MISS_WRITE held through refused starts");
+
+        // one passing run first
+        drain();
+        version_floor = versions.clear_tables();
+        host_table = versions.latest_state().copy();
+        clear_flags();
+        write_register(REG_CONTROL, 32'h1);
+        wait_bist("BIST before the refused starts", status, busy_seen);
+        if (!busy_seen || status[BIST_REFUSED]) begin
+            fail($sformatf("STATUS %h after the BIST run before the refused starts", status));
+        end
+        wait_mirror();
+        expect_register(REG_STATUS, 32'h0000_080f, 32'h0000_000d, "BIST run before the refused starts, STATUS");
+        expect_register(REG_BIST_RESULT, '1, 32'h0, "BIST run before the refused starts, BIST_RESULT");
+
+        // the same starts after that run
+        hold_miss_write(16'h0b22, count_before);
+        refused_start(2, 16, 1, "refused start after a run, reset 2 cycles on for 16 edges");
+        refused_start(4, 4, 1, "refused start after a run, reset 4 cycles on for 4 edges");
+        refused_start(1, 12, 1, "refused start after a run, reset at once for 12 edges");
+
+        // a refusal already read survives a ring reset
+        clear_flags();
+        write_register(REG_CONTROL, 32'h1);
+        for (int reads = 0; reads < START_STATUS_READS; reads++) begin
+            wait_core(50);
+            read_register(REG_STATUS, status);
+            if (status[BIST_REFUSED]) begin
+                break;
+            end
+        end
+        march_armed = 0;
+        if (!status[BIST_REFUSED]) begin
+            fail($sformatf("STATUS %h, a start refused with no ring reset is not shown", status));
+        end
+        ring_reset_assert();
+        repeat (6) @(posedge ring_clk);
+        ring_reset_release();
+        expect_bist_refused = 1;
+        check_flags("a refusal read before a ring reset");
+        release_miss_write(16'h0b22, count_before, "MISS_WRITE held through refused starts after a run");
+
+        clear_flags();
+        check_flags("after the refused starts");
+        check_counters("after the refused starts");
+    endtask
+
+    // an accepted start reaches the march about 45 core_clk cycles after its frame
+    localparam int MARCH_START_EDGES = 400;
+
+    task automatic refuse_with_open_command(command_t open, string what);
+        push_first(open);
+        push_next(open.word[1]);
+        write_register(REG_CONTROL, 32'h1);
+        march_armed = 0;
+        expect_bist_refused = 1;
+        check_flags(what);
+    endtask
+
+    task automatic run_bist_refused();
+        bit [31:0] count_before;
+        bit [31:0] status;
+        bit busy_seen;
+        longint low_from;
+
+        // refused with a command open, then a core reset alone
+        clear_flags();
+        refuse_with_open_command(ternary_write(9, 10'd950, 12'd4000, 16'h0950, '0, '0),
+                                 "a start refused with a command open");
+        core_reset_assert();
+        wait_ring(6);
+        expect_register(REG_STATUS, (32'h1 << BIST_REFUSED) | (32'h1 << FIFO_CLEARING),
+                        (32'h1 << BIST_REFUSED) | (32'h1 << FIFO_CLEARING),
+                        "STATUS in a core reset after a refused start");
+        core_reset_release();
+        wait_ready("core reset after a refused start");
+        take_baseline();
+        check_flags("a refusal read before a core reset, after the reset's FIFO clear");
+
+        // refused by the core, whose engine holds a MISS_WRITE, then a core reset alone
+        clear_flags();
+        hold_miss_write(16'h0b33, count_before);
+        write_register(REG_CONTROL, 32'h1);
+        status = '0;
+        for (int reads = 0; reads < START_STATUS_READS && !status[BIST_REFUSED]; reads++) begin
+            wait_core(50);
+            read_register(REG_STATUS, status);
+        end
+        march_armed = 0;
+        if (!status[BIST_REFUSED]) begin
+            fail($sformatf("STATUS %h, a start that the core refuses is not shown", status));
+        end
+        expect_bist_refused = 1;
+        core_reset_assert();
+        wait_core(8);
+        core_reset_release();
+        wait_ready("core reset after a start refused by the core");
+        take_baseline();
+        drain();
+        check_flags("a refusal by the core read before a core reset");
+
+        // A start in the first frame after a core reset. fifo_clearing is
+        // read set before the release, and the clear cannot end until its
+        // request and the FIFO reset have crossed both ways after it, which
+        // takes longer than the three ring_clk cycles or so to the start.
+        clear_flags();
+        core_reset_assert();
+        wait_ring(6);
+        expect_register(REG_STATUS, 32'h1 << FIFO_CLEARING, 32'h1 << FIFO_CLEARING, "STATUS in a core reset");
+        core_reset_release();
+        write_register(REG_CONTROL, 32'h1);
+        march_armed = 0;
+        read_register(REG_STATUS, status);
+        if (!status[BIST_REFUSED]) begin
+            fail($sformatf("STATUS %h, a start during the FIFO clear is not refused", status));
+        end
+        expect_bist_refused = 1;
+        wait_ready("after a start refused in the FIFO clear");
+        take_baseline();
+        check_flags("a start refused in the FIFO clear, after the clear");
+        expect_register(REG_STATUS,
+                        (32'h1 << READY) | (32'h1 << BIST_BUSY) | (32'h1 << BIST_DONE) | (32'h1 << FIFO_CLEARING),
+                        32'h1 << READY, "STATUS after a start refused in the FIFO clear");
+
+        // a second start during an accepted run
+        clear_flags();
+        version_floor = versions.clear_tables();
+        host_table = versions.latest_state().copy();
+        write_register(REG_CONTROL, 32'h1);
+        for (int edges = 0; edges < MARCH_START_EDGES && march_armed; edges++) begin
+            @(negedge core_clk);
+        end
+        if (march_armed) begin
+            fail("an accepted BIST start runs no march");
+        end
+        write_register(REG_CONTROL, 32'h1);
+        march_armed = 0;
+        expect_bist_refused = 1;
+        wait_mirror();
+        read_register(REG_STATUS, status);
+        if (!status[BIST_BUSY] || !status[BIST_REFUSED]) begin
+            fail($sformatf("STATUS %h, a second start during a BIST run is not refused", status));
+        end
+        wait_bist("BIST run with a second start", status, busy_seen);
+        if (!status[BIST_REFUSED] || !status[BIST_PASS]) begin
+            fail($sformatf("STATUS %h at the end of a BIST run that refused a second start", status));
+        end
+        check_flags("a second start refused during a BIST run, after the run");
+
+        // both resets together, as at power-on, clear it
+        ring_reset_assert();
+        core_reset_assert();
+        low_from = ring_edge + 1;
+        repeat (4) @(posedge ring_clk);
+        ring_reset_release();
+        $display("both resets after a refusal: ring_rst_n sampled low at ring edges %0d to %0d", low_from,
+                 low_from + 3);
+        wait_core(40);
+        core_reset_release();
+        wait_ready("both resets after a refusal");
+        take_baseline();
+        check_flags("both resets after a refusal, after the FIFO clear");
+
+        // a ring reset alone, with the core idle, keeps it
+        clear_flags();
+        refuse_with_open_command(ternary_write(10, 10'd951, 12'd4001, 16'h0951, '0, '0),
+                                 "a start refused with a command open before a ring reset");
+        ring_reset_assert();
+        repeat (4) @(posedge ring_clk);
+        ring_reset_release();
+        expect_bist_refused = 1;
+        check_flags("a refusal read before a ring reset with the core idle");
+        wait_clear("ring reset after a refusal");
+
+        // lookups and a command after the resets
+        clear_flags();
+        small_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        push_command(ternary_write(11, 10'd952, 12'd4002, 16'h0952, '0, '0));
+        wait_commands("a command after the refused starts");
+        wait_core(200);
+        drain();
+        check_flags("after the refused starts");
+        check_counters("after the refused starts");
+    endtask
+
     // each run in its own process, which keeps the generated code of each one apart
     bit started = '0;
     bit finished = '0;
@@ -4081,6 +4374,8 @@
         wait (started);
         if (test_name == "ring_reset") begin
             run_ring_reset();
+            run_bist_ring_reset();
+            run_bist_refused();
             finished = 1;
         end
     end
@@ -4133,6 +4428,22 @@
         end
     end
 
+    initial begin
+        wait (started);
+        if (test_name == "bist_ring_reset") begin
+            run_bist_ring_reset();
+            finished = 1;
+        end
+    end
+
+    initial begin
+        wait (started);
+        if (test_name == "bist_refused") begin
+            run_bist_refused();
+            finished = 1;
+        end
+    end
+
     // scan outputs and the shift clocks stay low in the functional modes
     always @(negedge core_clk) begin
         if (results_checked && test_mode === 1'b0 && (test_scan_out !== 16'h0000 || test_phase !== 2'b00)) begin
@@ -4175,7 +4486,9 @@
             "bist_fault",
             "shift",
             "miss",
-            "miss_reset": begin
+            "miss_reset",
+            "bist_ring_reset",
+            "bist_refused": begin
                 started = 1;
                 wait (finished);
             end
