--- a/design.json
+++ b/design.json
@@ -84,7 +84,9 @@
       "+test=bist",
       "+test=bist_busy",
       "+test=bist_fault +stuck_macro=u_lookup.u_tree_engine.g_level[2].u_memory.u_macro",
-      "+test=shift"
+      "+test=shift",
+      "+test=miss",
+      "+test=miss_reset"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/steatite_pcl_tb.sv
+++ b/tb/steatite_pcl_tb.sv
@@ -154,6 +154,9 @@
     longint idle_edge = '0;
     int unsigned last_version = '0;
     int latency_seen = -1;
+    longint idle_edges [$];
+    bit keep_results = '0;
+    result_t seen_at_edge [longint];
     longint results_since_reset = '0;
     longint hits_since_reset = '0;
     longint count_ternary = '0;
@@ -781,6 +784,7 @@
         end else if (floor_at_idle) begin
             floor_at_idle = 0;
             idle_edge = core_edge;
+            idle_edges.push_back(core_edge);
             version_floor = idle_floor;
             held_ceiling = idle_floor;
         end
@@ -869,6 +873,9 @@
         seen.hit = res_hit;
         seen.rule_id = res_rule_id;
         seen.action = res_action;
+        if (keep_results) begin
+            seen_at_edge[record.edge_number] = seen;
+        end
         low = (record.low > last_version) ? record.low : last_version;
         found = versions.find(record.key, seen, low, record.high, engine);
         if (found < 0) begin
@@ -1511,7 +1518,7 @@
         pushes_refused = 1;
         free_estimate = FIFO_WORDS;
         commit_queue.delete();
-        version_floor = versions.clear_tables();
+        version_floor = versions.reset_tables();
         ceiling_held = 0;
         host_table = versions.latest_state().copy();
     endtask
@@ -3400,6 +3407,632 @@
         check_counters("after shift");
     endtask
 
+    // miss results kept by the edge that sampled their key
+    function automatic int unsigned check_misses(longint first, longint last, bit [15:0] action, string what);
+        int unsigned misses;
+        int unsigned hits;
+        misses = 0;
+        hits = 0;
+        for (longint edge_number = first; edge_number <= last; edge_number++) begin
+            if (seen_at_edge.exists(edge_number)) begin
+                if (seen_at_edge[edge_number].hit) begin
+                    hits++;
+                end else begin
+                    misses++;
+                    if (seen_at_edge[edge_number].action != action || seen_at_edge[edge_number].rule_id != '0) begin
+                        fail($sformatf("%s: the miss of the key sampled at edge %0d gives rule %0d action %h, not %h",
+                                       what, edge_number, seen_at_edge[edge_number].rule_id,
+                                       seen_at_edge[edge_number].action, action));
+                    end
+                end
+            end
+        end
+        if (misses == 0) begin
+            fail($sformatf("%s: no miss among the keys sampled from edge %0d to %0d", what, first, last));
+        end
+        return hits;
+    endfunction
+
+    function automatic void check_miss_at(longint edge_number, bit [15:0] action, string what);
+        if (!seen_at_edge.exists(edge_number)) begin
+            fail($sformatf("%s: no result for a key sampled at edge %0d", what, edge_number));
+        end else if (seen_at_edge[edge_number].hit || seen_at_edge[edge_number].action != action) begin
+            fail($sformatf("%s: the key sampled at edge %0d gives hit %0d action %h, not a miss with action %h",
+                           what, edge_number, seen_at_edge[edge_number].hit, seen_at_edge[edge_number].action, action));
+        end
+    endfunction
+
+    // actions[0] holds up to the first slot, and actions[i + 1] from the key after slot i on
+    function automatic void check_slot_edges(int unsigned first_slot, bit [15:0] actions [$], string what);
+        longint slot;
+        longint previous;
+        if (idle_edges.size() < first_slot + actions.size() - 1) begin
+            fail($sformatf("%s: %0d slots were opened, %0d expected", what, idle_edges.size() - first_slot,
+                           actions.size() - 1));
+            return;
+        end
+        previous = idle_edges[first_slot] - 30;
+        for (int i = 0; i + 1 < actions.size(); i++) begin
+            slot = idle_edges[first_slot + i];
+            void'(check_misses(previous, slot - 1, actions[i], what));
+            check_miss_at(slot - 1, actions[i], what);
+            check_miss_at(slot + 1, actions[i + 1], what);
+            previous = slot + 1;
+        end
+        void'(check_misses(previous, previous + 30, actions[actions.size() - 1], what));
+    endfunction
+
+    // Holds the commands back under keys in every cycle, then opens a window
+    // of idle cycles, every cycle or every other one, in which the engine
+    // runs them back to back.
+    command_t window_commands [$];
+    int unsigned window_length = '0;
+    bit window_alternate = '0;
+    longint windows_asked = '0;
+    longint windows_served = '0;
+
+    task automatic idle_window(command_t commands [$], int unsigned cycles, bit alternate = 0);
+        longint ticket;
+        window_commands = commands;
+        window_length = cycles;
+        window_alternate = alternate;
+        windows_asked++;
+        ticket = windows_asked;
+        wait (windows_served >= ticket);
+    endtask
+
+    initial begin
+        forever begin
+            wait (windows_served < windows_asked);
+            serve_idle_window(window_commands, window_length, window_alternate);
+            windows_served++;
+        end
+    end
+
+    task automatic serve_idle_window(command_t commands [$], int unsigned cycles, bit alternate);
+        int unsigned processed_before;
+        int unsigned processed_after;
+        int unsigned first_version;
+        wait_commands("before the idle window");
+        traffic(TRAFFIC_FULL);
+        wait_core(4);
+        held_ceiling = versions.latest();
+        version_floor = held_ceiling;
+        ceiling_held = 1;
+        first_version = versions.next_identifier;
+        foreach (commands[i]) begin
+            push_command(commands[i]);
+        end
+        ring_flush();
+        wait_core(160);
+        sync_commands(processed_before);
+        if (processed_before != processing_order.size() - commands.size()) begin
+            fail("a command ran while keys arrived in every cycle");
+        end
+        @(negedge core_clk);
+
+        // Keys between the idle cycles may see any of the versions, so only the ceiling is let go.
+        if (alternate) begin
+            idle_floor = version_floor;
+            floor_at_idle = 1;
+            ceiling_held = 0;
+            for (int i = 0; i < cycles; i += 2) begin
+                idle_requests = 1;
+                wait_core(2);
+            end
+            wait_core(40);
+        end else begin
+            idle_floor = first_version + commands.size() - 1;
+            floor_at_idle = 1;
+            idle_requests = cycles;
+            wait_core(cycles + 40);
+        end
+        ceiling_held = 0;
+        sync_commands(processed_after);
+        if (processed_after != processing_order.size()) begin
+            fail($sformatf("the engine took %0d of %0d commands in a window of %0d idle cycles",
+                           processed_after - processed_before, commands.size(), cycles));
+        end
+        traffic(TRAFFIC_GAPS, 20);
+    endtask
+
+    // keys that no rule of the miss runs matches
+    function automatic bit [127:0] miss_key_at(int unsigned i);
+        return make_key(32'h0c00_0000 + 32'(i), 32'h0d00_0001, 16'(i), 16'd80, 8'd17, 12'hfff, 4'(i), 8'(17 * i));
+    endfunction
+
+    function automatic void miss_pool();
+        pool_entry_t pool [$];
+        for (int i = 0; i < 16; i++) begin
+            pool.push_back(pool_key(miss_key_at(i)));
+        end
+        key_pool = pool;
+        random_percent = 0;
+    endfunction
+
+    // misses from just before the window on take the actions in order, each of them at least once
+    function automatic void check_action_order(longint last, bit [15:0] actions [$], string what);
+        int unsigned step;
+        bit seen [$];
+        result_t result;
+        step = 0;
+        for (int i = 0; i < actions.size(); i++) begin
+            seen.push_back(0);
+        end
+        for (longint edge_number = idle_edges[idle_edges.size() - 1] - 10; edge_number <= last; edge_number++) begin
+            if (seen_at_edge.exists(edge_number) && !seen_at_edge[edge_number].hit) begin
+                result = seen_at_edge[edge_number];
+                while (step < actions.size() && result.action != actions[step]) begin
+                    step++;
+                end
+                if (step == actions.size()) begin
+                    fail($sformatf("%s: the miss of the key sampled at edge %0d gives action %h, out of order", what,
+                                   edge_number, result.action));
+                    return;
+                end
+                seen[step] = 1;
+            end
+        end
+        foreach (seen[i]) begin
+            if (!seen[i]) begin
+                fail($sformatf("%s: no miss gave action %h", what, actions[i]));
+            end
+        end
+    endfunction
+
+    function automatic int unsigned executed_between(bit [31:0] earlier, bit [31:0] later, string what);
+        if (later[31:16] != earlier[31:16]) begin
+            fail($sformatf("%s: COMMAND_COUNT %h after %h, %0d commands flagged", what, later, earlier,
+                           16'(later[31:16] - earlier[31:16])));
+        end
+        return 16'(later[15:0] - earlier[15:0]);
+    endfunction
+
+    // window edges: keys before the first idle cycle see the old action, keys after the last the new
+    function automatic void check_window_edges(int unsigned cycles, bit [15:0] old_action, bit [15:0] new_action,
+                                               string what);
+        longint first_idle;
+        first_idle = idle_edges[idle_edges.size() - 1];
+        void'(check_misses(first_idle - 30, first_idle - 1, old_action, what));
+        check_miss_at(first_idle - 1, old_action, what);
+        check_miss_at(first_idle + cycles, new_action, what);
+        void'(check_misses(first_idle + cycles, first_idle + cycles + 30, new_action, what));
+    endfunction
+
+    task automatic run_miss();
+        pool_entry_t pool [$];
+        command_t commands [$];
+        command_t command;
+        bit [31:0] count_before;
+        bit [31:0] count_after;
+        bit [127:0] mask;
+        bit [127:0] key;
+        int unsigned first_slot;
+        int unsigned hits;
+        longint from_edge;
+        keep_results = 1;
+        load_small_tables();
+
+        // no miss action before the first MISS_WRITE
+        small_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        from_edge = core_edge;
+        wait_core(300);
+        drain();
+        hits = check_misses(from_edge, core_edge, 16'h0000, "before any MISS_WRITE");
+        if (hits == 0) begin
+            fail("before any MISS_WRITE: no hit");
+        end
+
+        // keys up to the slot miss with the old action, keys after it with the new
+        miss_pool();
+        first_slot = idle_edges.size();
+        commands = '{miss_write(16'h5a5a)};
+        exact_slots(commands);
+        drain();
+        check_slot_edges(first_slot, '{16'h0000, 16'h5a5a}, "one MISS_WRITE");
+
+        // two in a row, each in its own slot
+        first_slot = idle_edges.size();
+        commands = '{miss_write(16'h0011), miss_write(16'h0022)};
+        exact_slots(commands);
+        drain();
+        check_slot_edges(first_slot, '{16'h5a5a, 16'h0011, 16'h0022}, "two MISS_WRITEs");
+
+        // hits keep their own action, with res_hit and the rule ID
+        small_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        from_edge = core_edge;
+        wait_core(400);
+        drain();
+        hits = check_misses(from_edge, core_edge, 16'h0022, "hits beside misses");
+        if (hits == 0) begin
+            fail("hits beside misses: no hit");
+        end
+
+        // Two MISS_WRITEs and a TERN_WRITE, whose header holds another
+        // action, each taking the first idle cycle it can. Every other cycle
+        // is idle, so keys between the slots show each write.
+        mask = '0;
+        mask[23:12] = '1;
+        read_register(REG_COMMAND_COUNT, count_before);
+        miss_pool();
+        commands = '{miss_write(16'h0033), miss_write(16'h0044),
+                     ternary_write(2, 10'd702, 12'd600, 16'h7e57, make_key(0, 0, 0, 0, 0, 12'd202, 0, 0), mask)};
+        idle_window(commands, 80, 1);
+        drain();
+        check_action_order(core_edge, '{16'h0022, 16'h0033, 16'h0044}, "MISS_WRITEs in every other cycle");
+
+        // the same in consecutive idle cycles
+        commands = '{miss_write(16'h0055), miss_write(16'h0066),
+                     ternary_write(3, 10'd703, 12'd601, 16'h3e3e, make_key(0, 0, 0, 0, 0, 12'd203, 0, 0), mask)};
+        idle_window(commands, 64);
+        drain();
+        check_window_edges(64, 16'h0044, 16'h0066, "MISS_WRITEs in consecutive idle cycles");
+        wait_mirror();
+        read_register(REG_COMMAND_COUNT, count_after);
+        if (executed_between(count_before, count_after, "MISS_WRITEs and TERN_WRITEs") != 6) begin
+            fail($sformatf("COMMAND_COUNT %h after %h, six commands were executed", count_after, count_before));
+        end
+        key = make_key(32'h0c00_0100, 32'h0d00_0001, 16'd1, 16'd80, 8'd17, 12'd202, 4'd0, 8'h00);
+        pool = '{pool_key(key, 702), pool_key(miss_key_at(1)), pool_key(miss_key_at(2))};
+        key[23:12] = 12'd203;
+        pool.push_back(pool_key(key, 703));
+        set_pool(pool);
+        traffic(TRAFFIC_GAPS, 20);
+        from_edge = core_edge;
+        wait_core(200);
+        drain();
+        hits = check_misses(from_edge, core_edge, 16'h0066, "after the MISS_WRITEs and TERN_WRITEs");
+        if (hits == 0) begin
+            fail("after the MISS_WRITEs and TERN_WRITEs: no hit");
+        end
+
+        // refused at the push with any length but one
+        miss_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        wait_mirror();
+        read_register(REG_COMMAND_COUNT, count_before);
+        for (int length = 0; length < 8; length++) begin
+            if (length != 1) begin
+                command = miss_write(16'(16'hbad0 + length));
+                command.word[0][59:57] = 3'(length);
+                push_first(command);
+                for (int w = 1; w < length; w++) begin
+                    push_next({32'h0bad_0000 + 32'(w), 32'(random.next())});
+                end
+            end
+        end
+        check_flags("after MISS_WRITEs of a wrong length");
+        clear_flags();
+        read_register(REG_COMMAND_COUNT, count_after);
+        if (count_after != count_before) begin
+            fail($sformatf("COMMAND_COUNT %h after MISS_WRITEs of a wrong length, %h before", count_after,
+                           count_before));
+        end
+        from_edge = core_edge;
+        wait_core(200);
+        drain();
+        void'(check_misses(from_edge, core_edge, 16'h0066, "after MISS_WRITEs of a wrong length"));
+
+        // every other header field set: written, executed and not flagged
+        traffic(TRAFFIC_GAPS, 20);
+        read_register(REG_COMMAND_COUNT, count_before);
+        command = miss_write(16'h6d6d);
+        command.word[0][56:20] = '1;
+        command.word[0][3:0] = '1;
+        push_command(command);
+        command = miss_write(16'h9696);
+        command.word[0][56:20] = 37'(random.next());
+        command.word[0][3:0] = 4'ha;
+        push_command(command);
+        wait_commands("MISS_WRITEs with the other fields set");
+        check_flags("after MISS_WRITEs with the other fields set");
+        wait_mirror();
+        read_register(REG_COMMAND_COUNT, count_after);
+        if (executed_between(count_before, count_after, "MISS_WRITEs with the other fields set") != 2) begin
+            fail($sformatf("COMMAND_COUNT %h after %h, two MISS_WRITEs were executed", count_after, count_before));
+        end
+        from_edge = core_edge;
+        wait_core(200);
+        drain();
+        void'(check_misses(from_edge, core_edge, 16'h9696, "after MISS_WRITEs with the other fields set"));
+
+        run_miss_fifo();
+        drain();
+        check_flags("after the miss run");
+        check_counters("after the miss run");
+    endtask
+
+    // A MISS_WRITE in every word of the FIFO, with header fields that name
+    // used rules and entries, must leave every rule where it was.
+    task automatic run_miss_fifo();
+        pool_entry_t pool [$];
+        command_t command;
+        bit [31:0] count_before;
+        bit [31:0] count_after;
+        bit [127:0] mask;
+        bit [127:0] key;
+        int unsigned free;
+        longint from_edge;
+
+        // every slot of buckets 0 and 5, each rule on a protocol of its own, and every ternary entry
+        for (int s = 0; s < SLOTS; s++) begin
+            if (s != 0) begin
+                push_command(rule_write(0, s, make_rule(10'(600 + s), 12'(300 + s), 16'(16'h6000 + s), 32'h0a00_0000,
+                                                        6'd8, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0, 16'hffff,
+                                                        8'(40 + s), 1'b0)));
+            end
+            if (s != 1) begin
+                push_command(rule_write(5, s, make_rule(10'(610 + s), 12'(310 + s), 16'(16'h6100 + s), 32'h0a00_0000,
+                                                        6'd8, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0, 16'hffff,
+                                                        8'(50 + s), 1'b0)));
+            end
+        end
+        mask = '0;
+        mask[23:12] = '1;
+        for (int e = 4; e < TERNARY_ENTRIES; e++) begin
+            push_command(ternary_write(e, 10'(720 + e), 12'(400 + e), 16'(16'h7200 + e),
+                                       make_key(0, 0, 0, 0, 0, 12'(12'h300 + e), 0, 0), mask));
+        end
+        wait_commands("rules beside the MISS_WRITEs");
+
+        pool.delete();
+        key = make_key(32'h0a33_0001, 32'h0b00_0001, 16'd7, 16'd7, 8'd6, 12'd7, 4'd0, 8'h00);
+        pool.push_back(pool_key(steer(key, 0), 200));
+        pool.push_back(pool_key(steer(key, 5), 205));
+        for (int s = 0; s < SLOTS; s++) begin
+            key[31:24] = 8'(40 + s);
+            if (s != 0) begin
+                pool.push_back(pool_key(steer(key, 0), 600 + s));
+            end
+            key[31:24] = 8'(50 + s);
+            if (s != 1) begin
+                pool.push_back(pool_key(steer(key, 5), 610 + s));
+            end
+        end
+        for (int e = 0; e < TERNARY_ENTRIES; e++) begin
+            key = make_key(32'h0c00_0200, 32'h0d00_0001, 16'd7, 16'd7, 8'd6, 12'd200, 4'd0, 8'(e));
+            case (e)
+                0: pool.push_back(pool_key(key, 700));
+                1: begin
+                    key[23:12] = 12'd201;
+                    pool.push_back(pool_key(key, 701));
+                end
+                2, 3: begin
+                    key[23:12] = 12'(200 + e);
+                    pool.push_back(pool_key(key, 700 + e));
+                end
+                default: begin
+                    key[23:12] = 12'(12'h300 + e);
+                    pool.push_back(pool_key(key, 720 + e));
+                end
+            endcase
+        end
+        pool.push_back(pool_key(miss_key_at(3)));
+        pool.push_back(pool_key(miss_key_at(4)));
+        set_pool(pool);
+        traffic(TRAFFIC_GAPS, 20);
+        wait_core(300);
+
+        // 128 one-word commands fill the FIFO while keys in every cycle hold the engine off
+        traffic(TRAFFIC_FULL);
+        wait_core(4);
+        ring_flush();
+        read_register(REG_COMMAND_COUNT, count_before);
+        read_free(free_estimate);
+        if (free_estimate != FIFO_WORDS) begin
+            fail($sformatf("FIFO_FREE %0d before the MISS_WRITEs, expected %0d", free_estimate, FIFO_WORDS));
+        end
+        for (int i = 0; i < FIFO_WORDS; i++) begin
+            command = miss_write(16'(16'h1000 + i));
+            case (i % 4)
+                1: begin
+                    command.word[0][56:47] = (i % 8 == 1) ? 10'd200 : 10'd205;
+                    command.word[0][41:34] = (i % 8 == 1) ? 8'd0 : 8'd5;
+                    command.word[0][33:32] = (i % 8 == 1) ? 2'd0 : 2'd1;
+                end
+                2: begin
+                    command.word[0][56:47] = (i % 8 == 2) ? 10'd700 : 10'd701;
+                    command.word[0][46:42] = (i % 8 == 2) ? 5'd0 : 5'd1;
+                end
+                3: begin
+                    command.word[0][56:20] = 37'(random.next());
+                    command.word[0][3:0] = 4'(random.next());
+                end
+                default: begin
+                end
+            endcase
+            push_command(command);
+
+            // Queued pushes take no time, and a long run of them in one time step stops the simulator.
+            if (i % 32 == 31) begin
+                ring_flush();
+            end
+        end
+        wait_mirror();
+        read_free(free);
+        if (free > 1) begin
+            fail($sformatf("FIFO_FREE %0d with a MISS_WRITE in every word", free));
+        end
+        check_flags("after a MISS_WRITE in every FIFO word");
+
+        // the engine runs them one slot each, and every rule still hits with its own action
+        traffic(TRAFFIC_GAPS, 20);
+        wait_commands("a MISS_WRITE in every FIFO word");
+        wait_mirror();
+        read_register(REG_COMMAND_COUNT, count_after);
+        if (executed_between(count_before, count_after, "a MISS_WRITE in every FIFO word") != FIFO_WORDS) begin
+            fail($sformatf("COMMAND_COUNT %h after %h, %0d MISS_WRITEs were executed", count_after, count_before,
+                           FIFO_WORDS));
+        end
+        from_edge = core_edge;
+        wait_core(400);
+        drain();
+        if (check_misses(from_edge, core_edge, 16'(16'h1000 + FIFO_WORDS - 1), "after a MISS_WRITE in every FIFO word")
+                < 100) begin
+            fail("after a MISS_WRITE in every FIFO word: too few hits");
+        end
+    endtask
+
+    task automatic run_miss_reset();
+        bit [31:0] count_before;
+        bit [31:0] status;
+        bit busy_seen;
+        int unsigned executed;
+        int unsigned cut_version;
+        int unsigned delay;
+        int unsigned reset_cycles;
+        longint from_edge;
+        longint slot;
+        keep_results = 1;
+        load_small_tables();
+        push_command(miss_write(16'h2468));
+        wait_commands("a miss action before the resets");
+
+        // a ring reset under keys leaves the miss action
+        small_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        wait_core(100);
+        from_edge = core_edge;
+        ring_reset_assert();
+        wait_ring(6);
+        ring_reset_release();
+        wait_ring(20);
+        wait_clear("after a ring reset under keys");
+        wait_core(200);
+        drain();
+        if (check_misses(from_edge, core_edge, 16'h2468, "across a ring reset") == 0) begin
+            fail("across a ring reset: no hit");
+        end
+
+        // a MISS_WRITE committed before a ring reset runs after it
+        miss_pool();
+        traffic(TRAFFIC_FULL);
+        wait_core(4);
+        read_register(REG_COMMAND_COUNT, count_before);
+        push_command(miss_write(16'h1357));
+        ring_flush();
+        wait_core(100);
+        ring_reset_assert();
+        wait_ring(3);
+        ring_reset_release();
+        wait_ring(20);
+        traffic(TRAFFIC_GAPS, 20);
+        wait_clear("after a ring reset with a MISS_WRITE waiting");
+        wait_commands("a MISS_WRITE committed before a ring reset");
+        executed_since(count_before, executed);
+        if (executed != 1) begin
+            fail($sformatf("%0d commands ran after a ring reset, the MISS_WRITE committed before it must run",
+                           executed));
+        end
+        from_edge = core_edge;
+        wait_core(200);
+        drain();
+        void'(check_misses(from_edge, core_edge, 16'h1357, "after a ring reset with a MISS_WRITE waiting"));
+
+        // A BIST run ends with the tables' initialization but keeps the miss
+        // action, so keys that hit before the run miss with it afterwards.
+        traffic(TRAFFIC_GAPS, 20);
+        push_command(miss_write(16'h3c5a));
+        wait_commands("a MISS_WRITE before BIST");
+        from_edge = core_edge;
+        wait_core(100);
+        drain();
+        void'(check_misses(from_edge, core_edge, 16'h3c5a, "before BIST"));
+        version_floor = versions.clear_tables();
+        host_table = versions.latest_state().copy();
+        write_register(REG_CONTROL, 32'h1);
+        wait_bist("BIST after a MISS_WRITE", status, busy_seen);
+        if (!busy_seen || !status[BIST_PASS]) begin
+            fail($sformatf("STATUS %h after BIST with a miss action", status));
+        end
+        small_pool();
+        traffic(TRAFFIC_FULL);
+        from_edge = core_edge;
+        wait_core(100);
+        drain();
+        if (check_misses(from_edge, core_edge, 16'h3c5a, "after BIST") != 0) begin
+            fail("after BIST: a key hit in the cleared tables");
+        end
+
+        // rules written after the run hit beside the kept miss action
+        load_small_tables();
+        small_pool();
+        traffic(TRAFFIC_GAPS, 20);
+        from_edge = core_edge;
+        wait_core(300);
+        drain();
+        if (check_misses(from_edge, core_edge, 16'h3c5a, "tables loaded after BIST") == 0) begin
+            fail("tables loaded after BIST: no hit");
+        end
+
+        // a core reset under keys in every cycle clears it, from the first key accepted on
+        small_pool();
+        traffic(TRAFFIC_FULL);
+        wait_core(100);
+        core_reset_assert();
+        wait_core(40);
+        core_reset_release();
+        wait_ready("after a core reset with a miss action");
+        take_baseline();
+        clear_flags();
+        wait_core(100);
+        drain();
+        check_miss_at(ready_edge, 16'h0000, "first key after a core reset");
+        void'(check_misses(ready_edge, core_edge, 16'h0000, "after a core reset"));
+
+        // A MISS_WRITE cut by a core reset at each point of its flight is
+        // lost. The earlier write shows that the action is cleared. Resets of
+        // one cycle cut it between its last stages as well.
+        miss_pool();
+        for (int cut = 0; cut < MISS_ACTION_EDGE + 3; cut++) begin
+            delay = (cut < MISS_ACTION_EDGE) ? cut : 4 * (cut - MISS_ACTION_EDGE);
+            reset_cycles = (cut < MISS_ACTION_EDGE) ? 1 : 3;
+            traffic(TRAFFIC_GAPS, 20);
+            push_command(miss_write(16'h0077));
+            wait_commands("before a cut MISS_WRITE");
+            traffic(TRAFFIC_FULL);
+            wait_core(4);
+            held_ceiling = versions.latest();
+            version_floor = held_ceiling;
+            ceiling_held = 1;
+            cut_version = versions.next_identifier;
+            push_command(miss_write(16'(16'h0a00 + delay)));
+            ring_flush();
+            wait_core(160);
+            @(negedge core_clk);
+            idle_floor = cut_version;
+            floor_at_idle = 1;
+            idle_requests = 1;
+            wait (!floor_at_idle);
+            slot = idle_edge;
+            wait_core(delay);
+            core_reset_assert();
+            $display("MISS_WRITE slot at edge %0d, core_rst_n sampled low at edges %0d to %0d", slot, assert_edge,
+                     assert_edge + reset_cycles - 1);
+            wait_core(reset_cycles - 1);
+            core_reset_release();
+            wait_ready("after a core reset that cut a MISS_WRITE");
+            take_baseline();
+            wait_core(100);
+            drain();
+            check_miss_at(ready_edge, 16'h0000, "first key after a core reset that cut a MISS_WRITE");
+            void'(check_misses(ready_edge, core_edge, 16'h0000, "after a core reset that cut a MISS_WRITE"));
+        end
+
+        // and the next one takes effect
+        traffic(TRAFFIC_GAPS, 20);
+        push_command(miss_write(16'h0ace));
+        wait_commands("a MISS_WRITE after the core resets");
+        from_edge = core_edge;
+        wait_core(200);
+        drain();
+        void'(check_misses(from_edge, core_edge, 16'h0ace, "a MISS_WRITE after the core resets"));
+        check_flags("after the miss reset run");
+        check_counters("after the miss reset run");
+    endtask
+
     // each run in its own process, which keeps the generated code of each one apart
     bit started = '0;
     bit finished = '0;
@@ -3484,6 +4117,22 @@
         end
     end
 
+    initial begin
+        wait (started);
+        if (test_name == "miss") begin
+            run_miss();
+            finished = 1;
+        end
+    end
+
+    initial begin
+        wait (started);
+        if (test_name == "miss_reset") begin
+            run_miss_reset();
+            finished = 1;
+        end
+    end
+
     // scan outputs and the shift clocks stay low in the functional modes
     always @(negedge core_clk) begin
         if (results_checked && test_mode === 1'b0 && (test_scan_out !== 16'h0000 || test_phase !== 2'b00)) begin
@@ -3524,7 +4173,9 @@
             "bist",
             "bist_busy",
             "bist_fault",
-            "shift": begin
+            "shift",
+            "miss",
+            "miss_reset": begin
                 started = 1;
                 wait (finished);
             end
--- a/tb/steatite_stimulus_pkg.sv
+++ b/tb/steatite_stimulus_pkg.sv
@@ -163,6 +163,14 @@
         return command;
     endfunction
 
+    function automatic command_t miss_write(bit [15:0] action);
+        command_t command;
+        command.length = 1;
+        command.word = '{default: '0};
+        command.word[0] = make_header(MISS_WRITE, '0, '0, '0, '0, '0, action);
+        return command;
+    endfunction
+
     // ternary form of a rule on a source prefix, protocol and a port prefix
     function automatic bit [127:0] prefix_mask(int unsigned high_bit, int unsigned length);
         bit [127:0] mask;
