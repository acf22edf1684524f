`timescale 1ns/1ps

module steatite_pcl_tb;

    import steatite_reference_pkg::*;
    import steatite_stimulus_pkg::*;

    localparam bit [7:0] REG_STATUS = 8'h00;
    localparam bit [7:0] REG_CONTROL = 8'h01;
    localparam bit [7:0] REG_FIFO_FREE = 8'h02;
    localparam bit [7:0] REG_PUSH_LOW = 8'h03;
    localparam bit [7:0] REG_PUSH_FIRST = 8'h04;
    localparam bit [7:0] REG_PUSH_NEXT = 8'h05;
    localparam bit [7:0] REG_BIST_RESULT = 8'h06;
    localparam bit [7:0] REG_LOOKUP_COUNT = 8'h07;
    localparam bit [7:0] REG_HIT_COUNT = 8'h08;
    localparam bit [7:0] REG_COMMAND_COUNT = 8'h09;

    localparam int READY = 0;
    localparam int BIST_BUSY = 1;
    localparam int BIST_DONE = 2;
    localparam int BIST_PASS = 3;
    localparam int FIFO_CLEARING = 4;
    localparam int PUSH_DROPPED = 8;
    localparam int CMD_OVERFLOW = 9;
    localparam int CMD_ERROR = 10;
    localparam int BIST_REFUSED = 11;
    localparam bit [31:0] STICKY_FLAGS = 32'h0000_0f00;
    localparam bit [31:0] STATUS_RESERVED = 32'hffff_f0e0;

    localparam bit [3:0] RING_READ = 4'd1;
    localparam bit [3:0] RING_WRITE = 4'd2;

    localparam int FIFO_WORDS = 128;
    localparam int INIT_EDGES = 260;
    localparam int BIST_CYCLES = 2800;
    localparam int RESULT_OVERDUE = 24;
    localparam int MIRROR_RING_CYCLES = 70;
    localparam longint NEVER_READY = 64'h7fff_ffff_ffff_ffff;

    // ports
    logic core_clk;
    logic core_rst_n = 1'b0;
    logic key_valid = 1'b0;
    logic [127:0] key_data = '0;
    logic [15:0] key_tag = '0;
    logic res_valid;
    logic res_hit;
    logic [9:0] res_rule_id;
    logic [15:0] res_action;
    logic [15:0] res_tag;
    logic ring_clk;
    logic ring_rst_n = 1'b0;
    logic ring_in_valid = 1'b0;
    logic ring_in_last = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic ring_out_valid;
    logic ring_out_last;
    logic [31:0] ring_out_data;
    logic test_clk = 1'b0;
    logic test_mode;
    logic test_scan_en;
    logic [15:0] test_scan_in = '0;
    logic [15:0] test_scan_out;
    logic [1:0] test_phase;

    steatite_pcl dut (.*);

    // run options and shared state
    string test_name;
    int unsigned seed = '0;
    real core_period = 0.8333;
    real ring_period = 4.0;
    real test_period = 1.25;
    steatite_random random;
    steatite_random traffic_random;
    steatite_versions versions;
    steatite_table host_table;
    int errors = '0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // clocks, scheduled on absolute times so that rounding does not drift
    initial begin
        longint unsigned edges;
        core_clk = 1'b0;
        void'($value$plusargs("period_ns=%f", core_period));
        edges = 0;
        forever begin
            edges++;
            #(edges * core_period / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    // The ring clock starts at an odd offset so that its edges walk across
    // the core clock's.
    initial begin
        longint unsigned edges;
        ring_clk = 1'b0;
        edges = 0;
        forever begin
            edges++;
            #(0.37 + edges * ring_period / 2.0 - $realtime);
            ring_clk = ~ring_clk;
        end
    end

    // key scoreboard
    typedef enum {
        KEY_MUST,
        KEY_MAYBE,
        KEY_NEVER
    } key_mode_e;

    typedef struct {
        longint edge_number;
        bit [127:0] key;
        bit [15:0] tag;
        key_mode_e mode;
        int unsigned low;
        int unsigned high;
        int expected_rule;
    } key_record_t;

    typedef struct {
        longint edge_number;
        bit given;
    } outcome_t;

    typedef struct {
        int unsigned version;
        bit executed;
    } processed_t;

    key_record_t pending [$];
    outcome_t maybe_outcomes [$];
    longint core_edge = '0;
    longint ready_edge = NEVER_READY;
    longint assert_edge = '0;
    longint release_edge = '0;
    bit bist_window = '0;
    bit results_checked = '0;
    int unsigned version_floor = '0;
    bit ceiling_held = '0;
    int unsigned held_ceiling = '0;
    bit floor_at_idle = '0;
    int unsigned idle_floor = '0;
    longint idle_edge = '0;
    int unsigned last_version = '0;
    int latency_seen = -1;
    longint results_since_reset = '0;
    longint hits_since_reset = '0;
    longint count_ternary = '0;
    longint count_tree = '0;
    longint count_miss = '0;
    longint window_results = '0;
    real window_first = 0.0;
    real window_last = 0.0;
    bit window_open = '0;

    // traffic
    typedef enum {
        TRAFFIC_OFF,
        TRAFFIC_FULL,
        TRAFFIC_GAPS
    } traffic_e;

    typedef struct {
        bit [127:0] key;
        int expected_rule;
    } pool_entry_t;

    typedef struct {
        bit [127:0] seed;
        bit [255:0] word;
        bit [127:0] route;
    } tree_target_t;

    typedef struct {
        bit [127:0] value;
        bit [127:0] mask;
    } ternary_target_t;

    traffic_e traffic_mode = TRAFFIC_OFF;
    int unsigned idle_percent = 20;
    int unsigned idle_requests = '0;
    int unsigned random_percent = '0;
    int unsigned tag_counter = '0;
    int driven_expected_rule = -1;
    bit workload_keys = '0;
    bit pool_in_order = '0;
    int unsigned pool_next = '0;
    pool_entry_t key_pool [$];
    tree_target_t tree_targets [$];
    ternary_target_t ternary_targets [$];

    // ring
    typedef struct {
        bit valid;
        bit last;
        bit [31:0] data;
        bit commit;
        bit want;
    } ring_word_t;

    ring_word_t ring_queue [$];
    command_t commit_queue [$];
    processed_t processing_order [$];
    bit [31:0] ring_returned [longint];
    longint ring_edge = '0;
    longint ring_words_queued = '0;
    longint ring_words_driven = '0;
    longint ring_words_finished = '0;
    longint ring_last_driven = '0;
    bit ring_last_want = '0;
    bit ring_driving_commit = '0;
    bit ring_checked = '0;
    bit ring_in_reset = 1'b1;
    bit ring_release_due = '0;
    longint ring_quiet_until = '0;
    int ring_position = '0;
    bit [31:0] ring_header = '0;
    bit expect_compare = '0;
    bit expect_valid = '0;
    bit expect_last = '0;
    bit expect_capture = '0;
    bit [31:0] expect_data = '0;
    logic sent_last = 1'b0;
    logic [31:0] sent_data = '0;

    // push side prediction
    bit push_open = '0;
    int unsigned open_remaining = '0;
    command_t open_command;
    int unsigned free_estimate = FIFO_WORDS;
    bit pushes_refused = 1'b1;
    bit expect_push_dropped = '0;
    bit expect_overflow = '0;
    bit expect_cmd_error = '0;
    bit expect_bist_refused = '0;
    bit [15:0] base_executed = '0;
    bit [15:0] base_flagged = '0;
    bit reuse_push_low = '0;
    bit push_low_known = '0;
    bit [31:0] push_low_value = '0;

    // macro enables
    localparam int MACROS = 10;
    localparam int MAP_MACRO = 8;
    localparam int FIFO_MACRO = 9;
    localparam int MARCH_EDGES = 2560;
    localparam int SWEEP_EDGES = 256;
    localparam int SWEEP_WAIT_EDGES = 100;
    localparam int ACCESS_WAIT_EDGES = 4000;
    localparam int KEY_HISTORY = 64;

    typedef enum {
        PHASE_NORMAL,
        PHASE_RESET,
        PHASE_MARCH,
        PHASE_AFTER_MARCH,
        PHASE_SWEEP
    } enable_phase_e;

    typedef enum {
        LOOKUP_NONE,
        LOOKUP_TAKEN,
        LOOKUP_OPEN
    } lookup_e;

    typedef struct packed {
        bit write;
        bit [7:0] address;
    } macro_access_t;

    // Each queue sits in a class and is reached through a handle, because an
    // array of queues lost entries at push_back and pop_front in Verilator
    // 5.046.
    class access_list;
        macro_access_t items [$];
    endclass

    string macro_names [MACROS];
    int macro_of [$];
    bit macros_found = '0;
    access_list accesses_due [MACROS];
    macro_access_t pushes_due [$];
    longint lookup_edge [KEY_HISTORY];
    lookup_e lookup_kind [KEY_HISTORY];
    bit [7:0] lookup_reads [KEY_HISTORY];
    enable_phase_e enable_phase = PHASE_RESET;
    longint phase_start = '0;
    bit reset_due = '0;
    longint reset_from = '0;
    longint reset_release = NEVER_READY;
    longint accept_from = NEVER_READY;
    longint accept_until = NEVER_READY;
    longint accept_next = NEVER_READY;
    bit march_armed = '0;
    int unsigned fifo_write_pointer = '0;
    int unsigned fifo_commit_pointer = '0;
    longint enables_checked = '0;

    initial begin
        foreach (accesses_due[m]) begin
            accesses_due[m] = new();
        end
        steatite_macro_access_pkg::listening = 1'b1;
    end

    function automatic macro_access_t macro_access(bit write, int unsigned address);
        macro_access_t access;
        access.write = write;
        access.address = 8'(address);
        return access;
    endfunction

    function automatic string access_text(macro_access_t access);
        string kind;
        kind = "read";
        if (access.write) begin
            kind = "write";
        end
        return $sformatf("%s at %0d", kind, access.address);
    endfunction

    // each model reports its path, which a flattened netlist prefixes
    function automatic void find_macros();
        int found [MACROS];
        string path;
        string name;
        for (int k = 0; k < 4; k++) begin
            macro_names[k] = $sformatf("u_lookup.u_tree_engine.g_level[%0d].u_memory.u_macro", k);
            macro_names[4 + k] = $sformatf("u_lookup.u_leaf_match.g_slot[%0d].u_memory.u_macro", k);
        end
        macro_names[MAP_MACRO] = "u_location_map.u_macro";
        macro_names[FIFO_MACRO] = "u_cmd_fifo.u_ram.u_macro";
        found = '{default: 0};
        foreach (steatite_macro_access_pkg::paths[i]) begin
            path = steatite_macro_access_pkg::paths[i];
            macro_of.push_back(-1);
            for (int m = 0; m < MACROS; m++) begin
                name = macro_names[m];
                if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
                    macro_of[i] = m;
                    found[m]++;
                end
            end
            if (macro_of[i] < 0) begin
                fail($sformatf("macro model %s is none of the ten macros", path));
            end
        end
        foreach (found[m]) begin
            if (found[m] != 1) begin
                fail($sformatf("%0d macro models end in %s", found[m], macro_names[m]));
            end
        end
        macros_found = 1;
    endfunction

    // Keys are accepted up to the edge after the first low sample of a reset
    // and again from the ready edge of its release. Keys in a BIST window may
    // or may not be accepted, so their reads are judged when the result comes
    // or is overdue.
    function automatic void note_lookup(longint edge_number);
        int slot;
        slot = int'(edge_number % KEY_HISTORY);
        lookup_edge[slot] = edge_number;
        lookup_kind[slot] = LOOKUP_NONE;
        lookup_reads[slot] = '0;
        if (edge_number >= accept_next) begin
            accept_from = accept_next;
            accept_until = NEVER_READY;
            accept_next = NEVER_READY;
        end
        if (edge_number >= accept_from && edge_number <= accept_until) begin
            lookup_kind[slot] = bist_window ? LOOKUP_OPEN : LOOKUP_TAKEN;
        end
    endfunction

    function automatic lookup_e lookup_of(longint edge_number);
        int slot;
        slot = int'(edge_number % KEY_HISTORY);
        return (edge_number >= 0 && lookup_edge[slot] == edge_number) ? lookup_kind[slot] : LOOKUP_NONE;
    endfunction

    function automatic void settle_lookup(longint edge_number, bit answered);
        bit [7:0] reads;
        int slot;
        slot = int'(edge_number % KEY_HISTORY);
        if (lookup_of(edge_number) == LOOKUP_OPEN) begin
            reads = lookup_reads[slot];
            if (answered && reads != '1) begin
                fail($sformatf("the key sampled at edge %0d was answered, but only SRAMs %b read it", edge_number,
                               reads));
            end else if (!answered && reads != '0) begin
                fail($sformatf("the key sampled at edge %0d was dropped, but SRAMs %b read it", edge_number, reads));
            end
            lookup_kind[slot] = LOOKUP_NONE;
        end
    endfunction

    // FIFO words that the push side takes, and the engine's reads of each committed command
    function automatic void push_taken(bit first, bit commit);
        int unsigned address;
        address = first ? fifo_commit_pointer : fifo_write_pointer;
        pushes_due.push_back(macro_access(1, address % FIFO_WORDS));
        fifo_write_pointer = address + 1;
        if (commit) begin
            for (int unsigned word = fifo_commit_pointer; word < fifo_write_pointer; word++) begin
                expect_access(FIFO_MACRO, 0, word % FIFO_WORDS);
            end
            fifo_commit_pointer = fifo_write_pointer;
        end
    endfunction

    function automatic void expect_access(int macro, bit write, int unsigned address);
        access_list due;
        due = accesses_due[macro];
        due.items.push_back(macro_access(write, address));
    endfunction

    function automatic void expect_map(bit write, bit [9:0] rule_id);
        expect_access(MAP_MACRO, write, rule_id[9:2]);
    endfunction

    // The engine reads a record to check it and again to change it, and
    // checks every record of a command before it writes any. A command
    // stops at the record that flags it.
    function automatic void expect_command(steatite_table tables, command_t command);
        bit [63:0] header;
        bit [9:0] id;
        bit [9:0] old_id;
        bit [4:0] entry;
        bit [7:0] index;
        bit [1:0] place;
        bit [255:0] word;
        header = command.word[0];
        id = header[56:47];
        entry = header[46:42];
        index = header[41:34];
        place = header[33:32];
        case (header_opcode(header))
            TERN_WRITE: begin
                if (entry >= TERNARY_ENTRIES) begin
                    return;
                end
                if (tables.ternary[entry].valid) begin
                    old_id = tables.ternary[entry].rule_id;
                    expect_map(0, old_id);
                    if (tables.ternary_copies(old_id) == 0) begin
                        return;
                    end
                    expect_map(0, id);
                    if (old_id != id && tables.ternary_copies(id) == TERNARY_COPIES_MAX) begin
                        return;
                    end
                    expect_map(0, old_id);
                    expect_map(1, old_id);
                    expect_map(0, id);
                    expect_map(1, id);
                end else begin
                    expect_map(0, id);
                    if (tables.ternary_copies(id) == TERNARY_COPIES_MAX) begin
                        return;
                    end
                    expect_map(0, id);
                    expect_map(1, id);
                end
            end
            TERN_CLEAR: begin
                if (entry >= TERNARY_ENTRIES || !tables.ternary[entry].valid || tables.ternary[entry].rule_id != id) begin
                    return;
                end
                expect_map(0, id);
                if (tables.ternary_copies(id) == 0) begin
                    return;
                end
                expect_map(0, id);
                expect_map(1, id);
            end
            RULE_WRITE: begin
                word = {command.word[1], command.word[2], command.word[3], command.word[4]};
                if (!word[0] || word[10:1] != id) begin
                    return;
                end
                expect_map(0, id);
                if (tables.tree_copies(id) == TREE_COPIES_MAX) begin
                    return;
                end
                expect_map(0, id);
                expect_map(1, id);
                expect_access(4 + int'(place), 1, index);
            end
            RULE_CLEAR: begin
                expect_map(0, id);
                if (tables.tree_copies(id) == 0) begin
                    return;
                end
                expect_map(0, id);
                expect_map(1, id);
                expect_access(4 + int'(place), 1, index);
            end
            NODE_WRITE: begin
                expect_access(int'(place), 1, index);
            end
            default: begin
            end
        endcase
    endfunction

    // March C-: w0 up, then r0 w1 and r1 w0 up, r0 w1 and r1 w0 down, then r0 up
    function automatic macro_access_t march_access(int unsigned step);
        int unsigned pair;
        int unsigned index;
        if (step < 256) begin
            return macro_access(1, step);
        end
        if (step >= MARCH_EDGES - 256) begin
            return macro_access(0, step - (MARCH_EDGES - 256));
        end
        pair = (step - 256) / 2;
        index = pair % 256;
        return macro_access(step % 2, (pair < 512) ? index : 255 - index);
    endfunction

    function automatic void check_access(int macro, bit seen, macro_access_t access, bit due, macro_access_t expected);
        if (seen && !due) begin
            fail($sformatf("%s enabled at edge %0d (%s), with nothing due", macro_names[macro], core_edge,
                           access_text(access)));
        end else if (!seen && due) begin
            fail($sformatf("%s not enabled at edge %0d, where a %s is due", macro_names[macro], core_edge,
                           access_text(expected)));
        end else if (seen && access != expected) begin
            fail($sformatf("%s: %s at edge %0d, where a %s is due", macro_names[macro], access_text(access),
                           core_edge, access_text(expected)));
        end
    endfunction

    // an access that no lookup explains must be the engine's next one
    function automatic void check_command_access(int macro, macro_access_t access, string port);
        access_list due;
        due = accesses_due[macro];
        if (due.items.size() == 0) begin
            fail($sformatf("%s%s enabled at edge %0d (%s), with no lookup or command access due", macro_names[macro],
                           port, core_edge, access_text(access)));
        end else if (due.items[0] != access) begin
            fail($sformatf("%s%s: %s at edge %0d, where the next command access is a %s", macro_names[macro], port,
                           access_text(access), core_edge, access_text(due.items[0])));
            due.items.delete();
        end else begin
            void'(due.items.pop_front());
        end
    endfunction

    function automatic void check_lookup_macro(int macro, bit seen, macro_access_t access);
        longint key_edge;
        bit taken;
        bit open;
        key_edge = core_edge - ((macro < 4) ? 1 + 2 * macro : 9);
        taken = macro < MAP_MACRO && lookup_of(key_edge) == LOOKUP_TAKEN;
        open = macro < MAP_MACRO && lookup_of(key_edge) == LOOKUP_OPEN;
        if (seen && !access.write && (taken || open)) begin
            if (open) begin
                lookup_reads[key_edge % KEY_HISTORY] |= 8'(1 << macro);
            end
        end else if (seen) begin
            if (taken) begin
                fail($sformatf("%s: %s at edge %0d, where the key sampled at edge %0d reads it", macro_names[macro],
                               access_text(access), core_edge, key_edge));
            end
            check_command_access(macro, access, "");
        end else if (taken) begin
            fail($sformatf("%s not enabled at edge %0d for the key sampled at edge %0d", macro_names[macro], core_edge,
                           key_edge));
        end
    endfunction

    // reports of the last core_clk edge, and the FIFO's ports since the last check
    function automatic void check_enables();
        steatite_macro_access_pkg::access_t report;
        bit seen [MAP_MACRO + 1];
        macro_access_t access [MAP_MACRO + 1];
        macro_access_t fifo_reads [$];
        macro_access_t fifo_writes [$];
        macro_access_t expected;
        access_list due;
        bit all_at_zero;
        bit required;
        int macro;

        if (!macros_found) begin
            find_macros();
        end
        seen = '{default: 0};
        while (steatite_macro_access_pkg::accesses.size() > 0) begin
            report = steatite_macro_access_pkg::accesses.pop_front();
            if (results_checked && report.macro < macro_of.size() && macro_of[report.macro] >= 0) begin
                macro = macro_of[report.macro];
                if (report.unknown) begin
                    fail($sformatf("%s has an unknown enable, write enable or address at %0.3f ns", macro_names[macro],
                                   $realtime));
                end
                if (macro == FIFO_MACRO) begin
                    if (report.write) begin
                        fifo_writes.push_back(macro_access(1, report.address));
                    end else begin
                        fifo_reads.push_back(macro_access(0, report.address));
                    end
                end else if (seen[macro]) begin
                    fail($sformatf("%s enabled twice at edge %0d", macro_names[macro], core_edge));
                end else begin
                    seen[macro] = 1;
                    access[macro] = macro_access(report.write, report.address);
                end
            end
        end

        // the reset's writes start at the third edge, when its commands and lookups are cut
        if (reset_due && core_edge >= reset_from) begin
            reset_due = 0;
            enable_phase = PHASE_RESET;
            foreach (accesses_due[m]) begin
                due = accesses_due[m];
                due.items.delete();
            end
            pushes_due.delete();
        end
        if (!results_checked) begin
            return;
        end
        enables_checked += fifo_reads.size() + fifo_writes.size();
        foreach (seen[m]) begin
            enables_checked += seen[m];
        end

        // phase changes
        all_at_zero = 1;
        foreach (seen[m]) begin
            all_at_zero &= seen[m] && access[m] == macro_access(1, 0);
        end
        if (enable_phase == PHASE_RESET && reset_release != NEVER_READY &&
            core_edge >= reset_release + 2 + SWEEP_EDGES) begin
            enable_phase = PHASE_NORMAL;
        end
        if (enable_phase == PHASE_MARCH && core_edge >= phase_start + MARCH_EDGES) begin
            enable_phase = PHASE_AFTER_MARCH;
            phase_start = core_edge;
            fifo_write_pointer = 0;
            fifo_commit_pointer = 0;
        end
        if (enable_phase == PHASE_AFTER_MARCH && all_at_zero) begin
            enable_phase = PHASE_SWEEP;
            phase_start = core_edge;
        end else if (enable_phase == PHASE_AFTER_MARCH && core_edge > phase_start + SWEEP_WAIT_EDGES) begin
            fail($sformatf("no initialization sweep by edge %0d, after the march", core_edge));
            enable_phase = PHASE_NORMAL;
        end
        if (enable_phase == PHASE_SWEEP && core_edge >= phase_start + SWEEP_EDGES) begin
            enable_phase = PHASE_NORMAL;
        end
        if (enable_phase == PHASE_NORMAL && march_armed && all_at_zero) begin
            enable_phase = PHASE_MARCH;
            phase_start = core_edge;
            march_armed = 0;
        end

        // node, rule and map SRAMs
        for (int m = 0; m <= MAP_MACRO; m++) begin
            required = 1;
            case (enable_phase)
                PHASE_RESET: begin
                    if (reset_release == NEVER_READY || core_edge < reset_release + 2) begin
                        expected = macro_access(1, 0);
                    end else begin
                        expected = macro_access(1, core_edge - reset_release - 2);
                    end
                end
                PHASE_MARCH: expected = march_access(core_edge - phase_start);
                PHASE_SWEEP: expected = macro_access(1, core_edge - phase_start);
                default: required = 0;
            endcase
            if (enable_phase == PHASE_NORMAL) begin
                check_lookup_macro(m, seen[m], access[m]);
            end else begin
                check_access(m, seen[m], access[m], required, expected);
            end
        end

        // FIFO ports
        if (enable_phase == PHASE_MARCH) begin
            expected = march_access(core_edge - phase_start);
            required = expected.address < FIFO_WORDS;
            check_access(FIFO_MACRO, fifo_reads.size() > 0, (fifo_reads.size() > 0) ? fifo_reads[0] : expected,
                         required && !expected.write, expected);
            check_access(FIFO_MACRO, fifo_writes.size() > 0, (fifo_writes.size() > 0) ? fifo_writes[0] : expected,
                         required && expected.write, expected);
            if (fifo_reads.size() > 1 || fifo_writes.size() > 1) begin
                fail($sformatf("%s enabled twice at edge %0d", macro_names[FIFO_MACRO], core_edge));
            end
        end else begin
            foreach (fifo_reads[i]) begin
                check_command_access(FIFO_MACRO, fifo_reads[i], " read port");
            end
            foreach (fifo_writes[i]) begin
                if (pushes_due.size() == 0) begin
                    fail($sformatf("%s write port enabled by edge %0d (%s), with no push due", macro_names[FIFO_MACRO],
                                   core_edge, access_text(fifo_writes[i])));
                end else if (pushes_due[0] != fifo_writes[i]) begin
                    fail($sformatf("%s write port: %s by edge %0d, where the next push is a %s",
                                   macro_names[FIFO_MACRO], access_text(fifo_writes[i]), core_edge,
                                   access_text(pushes_due[0])));
                    pushes_due.delete();
                end else begin
                    void'(pushes_due.pop_front());
                end
            end
        end
    endfunction

    always @(negedge core_clk) begin
        check_enables();
    end

    // every access of the commands pushed so far, before the run ends
    task automatic wait_command_accesses();
        int unsigned left;
        access_list due;
        for (int edges = 0; edges <= ACCESS_WAIT_EDGES; edges++) begin
            left = pushes_due.size();
            foreach (accesses_due[m]) begin
                due = accesses_due[m];
                left += due.items.size();
            end
            if (left == 0) begin
                return;
            end
            @(negedge core_clk);
        end
        if (pushes_due.size() > 0) begin
            fail($sformatf("%0d pushes never wrote the FIFO, the first a %s", pushes_due.size(),
                           access_text(pushes_due[0])));
        end
        foreach (accesses_due[m]) begin
            due = accesses_due[m];
            if (due.items.size() > 0) begin
                fail($sformatf("%s: %0d command accesses never came, the first a %s", macro_names[m], due.items.size(),
                               access_text(due.items[0])));
            end
        end
    endtask

    // input monitor
    always @(posedge core_clk) begin
        key_record_t record;
        core_edge++;
        if (key_valid === 1'b1) begin
            note_lookup(core_edge);
        end
        if (results_checked && key_valid === 1'b1) begin
            record.edge_number = core_edge;
            record.key = key_data;
            record.tag = key_tag;
            if (core_edge < ready_edge) begin
                record.mode = KEY_NEVER;
            end else if (bist_window) begin
                record.mode = KEY_MAYBE;
            end else begin
                record.mode = KEY_MUST;
            end
            record.low = version_floor;
            record.high = ceiling_held ? held_ceiling : versions.latest();
            record.expected_rule = driven_expected_rule;
            pending.push_back(record);
        end else if (floor_at_idle) begin
            floor_at_idle = 0;
            idle_edge = core_edge;
            version_floor = idle_floor;
            held_ceiling = idle_floor;
        end
    end

    // result monitor
    always @(negedge core_clk) begin
        if (results_checked) begin
            if ($isunknown(res_valid)) begin
                fail("res_valid is unknown");
            end else if (res_valid) begin
                take_result();
            end
            while (pending.size() > 0 && pending[0].edge_number + RESULT_OVERDUE < core_edge) begin
                settle_unanswered(pending.pop_front());
            end
        end
    end

    function automatic void settle_unanswered(key_record_t record);
        outcome_t outcome;
        if (record.mode == KEY_MUST) begin
            fail($sformatf("no result for key %h tag %h sampled at edge %0d", record.key, record.tag,
                           record.edge_number));
        end else if (record.mode == KEY_MAYBE) begin
            outcome.edge_number = record.edge_number;
            outcome.given = 0;
            maybe_outcomes.push_back(outcome);
            settle_lookup(record.edge_number, 0);
        end
    endfunction

    function automatic void take_result();
        int position;
        int latency;
        int found;
        int unsigned low;
        key_record_t record;
        result_t seen;
        result_t expected;
        engine_e engine;
        outcome_t outcome;
        if ($isunknown({res_hit, res_rule_id, res_action, res_tag})) begin
            fail($sformatf("result at edge %0d carries unknown bits", core_edge));
            return;
        end
        position = -1;
        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].tag == res_tag) begin
                position = i;
                break;
            end
        end
        if (position < 0) begin
            fail($sformatf("result at edge %0d with tag %h answers no key", core_edge, res_tag));
            return;
        end
        for (int i = 0; i < position; i++) begin
            settle_unanswered(pending.pop_front());
        end
        record = pending.pop_front();

        if (record.mode == KEY_NEVER) begin
            fail($sformatf("result at edge %0d for key tag %h sampled at edge %0d, which must be dropped", core_edge,
                           record.tag, record.edge_number));
        end else if (record.mode == KEY_MAYBE) begin
            outcome.edge_number = record.edge_number;
            outcome.given = 1;
            maybe_outcomes.push_back(outcome);
            settle_lookup(record.edge_number, 1);
        end

        // latency
        latency = int'(core_edge - record.edge_number);
        if (latency_seen < 0) begin
            latency_seen = latency;
        end else if (latency != latency_seen) begin
            fail($sformatf("latency %0d for tag %h, earlier results took %0d", latency, record.tag, latency_seen));
        end
        if (latency != LATENCY) begin
            fail($sformatf("latency %0d for tag %h sampled at edge %0d, specified %0d", latency, record.tag,
                           record.edge_number, LATENCY));
        end

        // answer under some version, never going back
        seen.hit = res_hit;
        seen.rule_id = res_rule_id;
        seen.action = res_action;
        low = (record.low > last_version) ? record.low : last_version;
        found = versions.find(record.key, seen, low, record.high, engine);
        if (found < 0) begin
            expected = versions.at(record.high).lookup(record.key, engine);
            fail({$sformatf("key %h tag %h sampled at edge %0d: seen hit %0d rule %0d action %h, ", record.key,
                            record.tag, record.edge_number, seen.hit, seen.rule_id, seen.action),
                  $sformatf("expected hit %0d rule %0d action %h (versions %0d to %0d, last seen %0d)", expected.hit,
                            expected.rule_id, expected.action, record.low, record.high, last_version)});
        end else begin
            last_version = found;
            case (engine)
                ENGINE_TERNARY: count_ternary++;
                ENGINE_TREE: count_tree++;
                default: count_miss++;
            endcase
        end
        if (record.expected_rule >= 0 && !(seen.hit && seen.rule_id == record.expected_rule)) begin
            fail($sformatf("key %h tag %h sampled at edge %0d: rule %0d must hit throughout, seen hit %0d rule %0d",
                           record.key, record.tag, record.edge_number, record.expected_rule, seen.hit, seen.rule_id));
        end

        // counters and rate
        results_since_reset++;
        if (seen.hit) begin
            hits_since_reset++;
        end
        if (window_open) begin
            if (window_results == 0) begin
                window_first = $realtime;
            end
            window_last = $realtime;
            window_results++;
        end
        if (versions.identifier.size() > 48) begin
            versions.forget_before(last_version);
        end
    endfunction

    // key generation
    function automatic bit [31:0] prefix_address(bit [31:0] prefix, bit [5:0] length, bit [31:0] noise);
        bit [31:0] mask;
        if (length == 0) begin
            return noise;
        end
        mask = (length >= 32) ? 32'hffff_ffff : ~(32'hffff_ffff >> length);
        return (prefix & mask) | (noise & ~mask);
    endfunction

    function automatic bit [15:0] port_in(bit [15:0] low, bit [15:0] high);
        if (low > high) begin
            return low;
        end
        return 16'(low + traffic_random.below(int'(high) - int'(low) + 1));
    endfunction

    function automatic bit [127:0] tree_key(tree_target_t target);
        bit [255:0] word;
        bit [127:0] key;
        word = target.word;
        key = make_key(prefix_address(word[70:39], word[76:71], traffic_random.next()),
                       prefix_address(word[108:77], word[114:109], traffic_random.next()),
                       port_in(word[130:115], word[146:131]), port_in(word[162:147], word[178:163]),
                       word[187] ? 8'(traffic_random.next()) : word[186:179], 12'(traffic_random.next()),
                       4'(traffic_random.next()), 8'(traffic_random.next()));
        return (key & ~target.route) | (target.seed & target.route);
    endfunction

    function automatic bit [127:0] next_key(output int expected_rule);
        int unsigned choice;
        ternary_target_t entry;
        expected_rule = -1;
        if (workload_keys) begin
            choice = traffic_random.below(100);
            if (choice < 35 && tree_targets.size() > 0) begin
                return tree_key(tree_targets[traffic_random.below(tree_targets.size())]);
            end
            if (choice < 70 && ternary_targets.size() > 0) begin
                entry = ternary_targets[traffic_random.below(ternary_targets.size())];
                return (traffic_random.wide() & ~entry.mask) | (entry.value & entry.mask);
            end
            return traffic_random.wide();
        end
        if (pool_in_order && key_pool.size() > 0) begin
            choice = pool_next % key_pool.size();
            pool_next++;
            expected_rule = key_pool[choice].expected_rule;
            return key_pool[choice].key;
        end
        if (key_pool.size() == 0 || traffic_random.below(100) < random_percent) begin
            return traffic_random.wide();
        end
        choice = traffic_random.below(key_pool.size());
        expected_rule = key_pool[choice].expected_rule;
        return key_pool[choice].key;
    endfunction

    always @(negedge core_clk) begin
        bit send;
        int expected_rule;
        case (traffic_mode)
            TRAFFIC_FULL: send = 1;
            TRAFFIC_GAPS: send = traffic_random.below(100) >= idle_percent;
            default: send = 0;
        endcase
        if (send && idle_requests > 0) begin
            send = 0;
            idle_requests--;
        end
        if (send) begin
            key_data = next_key(expected_rule);
            driven_expected_rule = expected_rule;
            key_tag = 16'(tag_counter * 40503);
            tag_counter++;
            key_valid = 1'b1;
        end else begin
            key_valid = 1'b0;
            key_data = traffic_random.wide();
            key_tag = 16'(traffic_random.next());
            driven_expected_rule = -1;
        end
    end

    // ring driver, which also collects the word that each driven word became
    always @(negedge ring_clk) begin
        ring_word_t word;
        if (ring_release_due) begin
            ring_release_due = 0;
            ring_rst_n = 1'b1;
            ring_quiet_until = ring_edge + 2;
            ring_in_reset = 0;
            ring_position = 0;
        end
        if (ring_last_driven > 0) begin
            if (ring_last_want) begin
                ring_returned[ring_last_driven] = ring_out_data;
            end
            ring_words_finished = ring_last_driven;
        end
        ring_last_driven = 0;
        ring_driving_commit = 0;
        if (ring_queue.size() > 0) begin
            word = ring_queue.pop_front();
            ring_in_valid = word.valid;
            ring_in_last = word.last;
            ring_in_data = word.data;
            if (word.valid) begin
                ring_words_driven++;
                ring_last_driven = ring_words_driven;
                ring_last_want = word.want;
                ring_driving_commit = word.commit;
            end
        end else begin
            ring_in_valid = 1'b0;
        end

        // last and data change freely while valid is low
        if (!ring_in_valid) begin
            ring_in_last = traffic_random.chance(50);
            ring_in_data = 32'(traffic_random.next());
        end
    end

    // ring monitor: expectation at the rising edge, comparison at the falling
    always @(posedge ring_clk) begin
        ring_edge++;
        expect_compare = ring_checked && !ring_in_reset && ring_edge > ring_quiet_until;
        expect_valid = ring_in_valid;
        expect_last = ring_in_last;
        expect_data = ring_in_data;
        expect_capture = 0;
        if (ring_in_valid === 1'b1) begin
            if (!expect_compare) begin
                ring_position = 0;
            end else begin
                if (ring_position == 0) begin
                    ring_header = ring_in_data;
                    expect_data[31:24] = ring_in_data[31:24] - 8'd1;
                end else if (ring_position == 1 && ring_header[31:24] == 8'd0 && ring_header[23:20] == RING_READ) begin
                    expect_capture = 1;
                end
                ring_position = ring_in_last ? 0 : ring_position + 1;
            end
            if (ring_driving_commit) begin
                commit_next();
            end
        end
    end

    always @(negedge ring_clk) begin
        if (expect_compare) begin
            if ($isunknown(ring_out_valid)) begin
                fail("ring_out_valid is unknown");
            end else if (ring_out_valid !== expect_valid) begin
                fail($sformatf("ring_out_valid %0d at ring edge %0d, expected %0d", ring_out_valid, ring_edge,
                               expect_valid));
            end else if (!expect_valid) begin
                if (ring_out_last !== sent_last || ring_out_data !== sent_data) begin
                    fail($sformatf("ring_out_last %0d and ring_out_data %h at idle ring edge %0d, last sent %0d and %h",
                                   ring_out_last, ring_out_data, ring_edge, sent_last, sent_data));
                end
            end else begin
                if (ring_out_last !== expect_last) begin
                    fail($sformatf("ring_out_last %0d at ring edge %0d, expected %0d", ring_out_last, ring_edge,
                                   expect_last));
                end
                if (expect_capture) begin
                    if ($isunknown(ring_out_data)) begin
                        fail($sformatf("read data %h at ring edge %0d is unknown", ring_out_data, ring_edge));
                    end
                end else if (ring_out_data !== expect_data) begin
                    fail($sformatf("ring_out_data %h at ring edge %0d, expected %h", ring_out_data, ring_edge,
                                   expect_data));
                end
            end
        end

        // the word that an idle output must hold, zero from a ring reset on
        if (ring_in_reset) begin
            sent_last = 1'b0;
            sent_data = '0;
        end else if (ring_out_valid === 1'b1) begin
            sent_last = ring_out_last;
            sent_data = ring_out_data;
        end
    end

    // model side of a commit, at the edge that samples the command's last word
    function automatic void commit_next();
        command_t command;
        processed_t entry;
        bit executed;
        if (commit_queue.size() == 0) begin
            fail("a commit word with no command behind it");
            return;
        end
        command = commit_queue.pop_front();
        expect_command(versions.latest_state(), command);
        entry.version = versions.apply(command, executed);
        entry.executed = executed;
        processing_order.push_back(entry);
        if (!executed) begin
            expect_cmd_error = 1;
        end
    endfunction

    // ring access
    function automatic void ring_enqueue(bit valid, bit last, bit [31:0] data, bit commit, bit want);
        ring_word_t word;
        word.valid = valid;
        word.last = last;
        word.data = data;
        word.commit = commit;
        word.want = want;
        ring_queue.push_back(word);
        if (valid) begin
            ring_words_queued++;
        end
    endfunction

    function automatic bit [31:0] ring_header_word(bit [7:0] hop, bit [3:0] operation, bit [7:0] address);
        return {hop, operation, 12'h000, address};
    endfunction

    task automatic ring_wait(longint number);
        int unsigned cycles;
        cycles = 0;
        while (ring_words_finished < number) begin
            @(negedge ring_clk);
            cycles++;
            if (cycles > 20000) begin
                fail("ring words are not being taken");
                return;
            end
        end
    endtask

    task automatic ring_flush();
        ring_wait(ring_words_queued);
    endtask

    function automatic void write_register(bit [7:0] address, bit [31:0] value, bit commit = 0);
        ring_enqueue(1, 0, ring_header_word(8'd0, RING_WRITE, address), 0, 0);
        ring_enqueue(1, 1, value, commit, 0);
        if (address == REG_PUSH_LOW) begin
            push_low_known = 1;
            push_low_value = value;
        end
        if (address == REG_CONTROL && value[0]) begin
            march_armed = 1;
        end
    endfunction

    // The simulator expands a task at every call, so the heavy ones run in
    // server processes below and their callers only queue a request.
    bit [7:0] read_requests [$];
    bit [31:0] read_answers [longint];
    longint reads_asked = '0;
    longint reads_served = '0;

    task automatic read_register(bit [7:0] address, output bit [31:0] value);
        longint ticket;
        read_requests.push_back(address);
        reads_asked++;
        ticket = reads_asked;
        wait (reads_served >= ticket);
        value = read_answers[ticket];
        read_answers.delete(ticket);
    endtask

    initial begin
        longint number;
        forever begin
            wait (reads_served < reads_asked);
            ring_enqueue(1, 0, ring_header_word(8'd0, RING_READ, read_requests.pop_front()), 0, 0);
            ring_enqueue(1, 1, 32'h0, 0, 1);
            number = ring_words_queued;
            ring_wait(number);
            read_answers[reads_served + 1] = ring_returned.exists(number) ? ring_returned[number] : 32'hxxxx_xxxx;
            ring_returned.delete(number);
            reads_served++;
        end
    end

    task automatic wait_ring(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_mirror();
        ring_flush();
        wait_ring(MIRROR_RING_CYCLES);
    endtask

    typedef struct {
        bit [7:0] address;
        bit [31:0] mask;
        bit [31:0] value;
        string what;
    } expectation_t;

    expectation_t expectations [$];
    longint expectations_asked = '0;
    longint expectations_served = '0;

    task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
        expectation_t expectation;
        longint ticket;
        expectation.address = address;
        expectation.mask = mask;
        expectation.value = value;
        expectation.what = what;
        expectations.push_back(expectation);
        expectations_asked++;
        ticket = expectations_asked;
        wait (expectations_served >= ticket);
    endtask

    initial begin
        expectation_t expectation;
        bit [31:0] seen;
        forever begin
            wait (expectations_served < expectations_asked);
            expectation = expectations.pop_front();
            read_register(expectation.address, seen);
            if ((seen & expectation.mask) !== (expectation.value & expectation.mask)) begin
                fail($sformatf("%s: register %02h reads %h, expected %h under mask %h", expectation.what,
                               expectation.address, seen, expectation.value, expectation.mask));
            end
            expectations_served++;
        end
    end

    // sticky flags against the prediction
    string flag_checks [$];
    bit [31:0] flag_masks [$];
    longint flag_checks_asked = '0;
    longint flag_checks_served = '0;

    task automatic check_flags(string what, bit [31:0] mask = STICKY_FLAGS);
        longint ticket;
        flag_checks.push_back(what);
        flag_masks.push_back(mask);
        flag_checks_asked++;
        ticket = flag_checks_asked;
        wait (flag_checks_served >= ticket);
    endtask

    initial begin
        bit [31:0] predicted;
        forever begin
            wait (flag_checks_served < flag_checks_asked);
            wait_mirror();
            predicted = '0;
            predicted[PUSH_DROPPED] = expect_push_dropped;
            predicted[CMD_OVERFLOW] = expect_overflow;
            predicted[CMD_ERROR] = expect_cmd_error;
            predicted[BIST_REFUSED] = expect_bist_refused;
            expect_register(REG_STATUS, flag_masks.pop_front(), predicted, flag_checks.pop_front());
            flag_checks_served++;
        end
    end

    task automatic clear_flags();
        write_register(REG_CONTROL, 32'h2);
        expect_push_dropped = 0;
        expect_overflow = 0;
        expect_cmd_error = 0;
        expect_bist_refused = 0;
        wait_mirror();
    endtask

    // pushes, with the push side's outcome predicted word by word
    task automatic push_word(bit [63:0] word, bit first, bit commit);
        // PUSH_LOW keeps its value, so long runs of commands leave out a low half that is already there
        if (!reuse_push_low || !push_low_known || push_low_value != word[31:0]) begin
            write_register(REG_PUSH_LOW, word[31:0]);
        end
        write_register(first ? REG_PUSH_FIRST : REG_PUSH_NEXT, word[63:32], commit);
    endtask

    task automatic push_first(command_t command);
        bit commit;
        commit = 0;
        if (pushes_refused || header_refused(command.word[0])) begin
            expect_push_dropped = 1;
            push_open = 0;
            fifo_write_pointer = fifo_commit_pointer;
        end else if (header_length(command.word[0]) > free_estimate) begin
            expect_push_dropped = 1;
            expect_overflow = 1;
            push_open = 0;
            fifo_write_pointer = fifo_commit_pointer;
        end else begin
            if (push_open) begin
                expect_push_dropped = 1;
                free_estimate += header_length(open_command.word[0]);
            end
            open_command = command;
            open_remaining = header_length(command.word[0]) - 1;
            free_estimate -= header_length(command.word[0]);
            push_open = open_remaining != 0;
            push_taken(1, !push_open);
            if (!push_open) begin
                commit = 1;
                commit_queue.push_back(command);
                void'(host_table.execute(command));
            end
        end
        push_word(command.word[0], 1, commit);
    endtask

    task automatic push_next(bit [63:0] word);
        bit commit;
        commit = 0;
        if (pushes_refused || !push_open) begin
            expect_push_dropped = 1;
        end else begin
            open_remaining--;
            push_taken(0, open_remaining == 0);
            if (open_remaining == 0) begin
                push_open = 0;
                commit = 1;
                commit_queue.push_back(open_command);
                void'(host_table.execute(open_command));
            end
        end
        push_word(word, 0, commit);
    endtask

    task automatic read_free(output int unsigned free);
        bit [31:0] value;
        read_register(REG_FIFO_FREE, value);
        if (value[31:8] != 0 || value[7:0] > FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE reads %h", value));
        end
        free = value[7:0];
    endtask

    // a whole command, waiting for room
    command_t push_requests [$];
    bit push_room [$];
    longint pushes_asked = '0;
    longint pushes_served = '0;

    task automatic push_command(command_t command, bit wait_room = 1);
        longint ticket;
        push_requests.push_back(command);
        push_room.push_back(wait_room);
        pushes_asked++;
        ticket = pushes_asked;
        wait (pushes_served >= ticket);
    endtask

    initial begin
        forever begin
            wait (pushes_served < pushes_asked);
            serve_push(push_requests.pop_front(), push_room.pop_front());
            pushes_served++;
        end
    end

    task automatic serve_push(command_t command, bit wait_room);
        int unsigned polls;
        polls = 0;
        while (wait_room && !pushes_refused && free_estimate < command.length) begin
            read_free(free_estimate);
            polls++;
            if (polls > 400) begin
                fail("the FIFO does not drain");
                return;
            end
            if (free_estimate < command.length) begin
                wait_ring(8);
            end
        end
        push_first(command);
        for (int i = 1; i < command.length; i++) begin
            push_next(command.word[i]);
        end
    endtask

    // commands that the engine has taken, from COMMAND_COUNT
    int unsigned synced [longint];
    longint syncs_asked = '0;
    longint syncs_served = '0;

    task automatic sync_commands(output int unsigned processed);
        longint ticket;
        syncs_asked++;
        ticket = syncs_asked;
        wait (syncs_served >= ticket);
        processed = synced[ticket];
        synced.delete(ticket);
    endtask

    initial begin
        int unsigned processed;
        forever begin
            wait (syncs_served < syncs_asked);
            serve_sync(processed);
            synced[syncs_served + 1] = processed;
            syncs_served++;
        end
    end

    task automatic serve_sync(output int unsigned processed);
        bit [31:0] value;
        bit [15:0] executed;
        bit [15:0] flagged;
        int unsigned predicted;
        read_register(REG_COMMAND_COUNT, value);
        executed = value[15:0] - base_executed;
        flagged = value[31:16] - base_flagged;
        processed = executed + flagged;
        if (processed > processing_order.size()) begin
            fail($sformatf("COMMAND_COUNT shows %0d executed and %0d flagged, but %0d commands were committed",
                           executed, flagged, processing_order.size()));
            processed = processing_order.size();
            return;
        end
        predicted = 0;
        for (int i = 0; i < processed; i++) begin
            predicted += processing_order[i].executed;
        end
        if (predicted != executed) begin
            fail($sformatf("of the first %0d commands %0d were executed, the model executes %0d", processed, executed,
                           predicted));
        end
        if (processed > 0 && processing_order[processed - 1].version > version_floor && !ceiling_held) begin
            version_floor = processing_order[processed - 1].version;
        end
    endtask

    string command_waits [$];
    longint command_waits_asked = '0;
    longint command_waits_served = '0;

    task automatic wait_commands(string what);
        longint ticket;
        command_waits.push_back(what);
        command_waits_asked++;
        ticket = command_waits_asked;
        wait (command_waits_served >= ticket);
    endtask

    initial begin
        forever begin
            wait (command_waits_served < command_waits_asked);
            serve_wait_commands(command_waits.pop_front());
            command_waits_served++;
        end
    end

    task automatic serve_wait_commands(string what);
        int unsigned processed;
        ring_flush();
        for (int polls = 0; polls < 300; polls++) begin
            sync_commands(processed);
            if (processed == processing_order.size()) begin
                return;
            end
            wait_ring(10);
        end
        fail($sformatf("%s: the engine took %0d of %0d commands", what, processed, processing_order.size()));
    endtask

    task automatic take_baseline();
        bit [31:0] value;
        read_register(REG_COMMAND_COUNT, value);
        base_executed = value[15:0];
        base_flagged = value[31:16];
        processing_order.delete();
    endtask

    // resets
    task automatic core_reset_assert();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        assert_edge = core_edge + 1;
        ready_edge = NEVER_READY;
        reset_from = assert_edge + 3;
        reset_due = 1;
        reset_release = NEVER_READY;
        accept_until = assert_edge + 1;
        accept_next = NEVER_READY;
        fifo_write_pointer = 0;
        fifo_commit_pointer = 0;
        // The reset reaches the result register through the two-flop
        // synchronizer, so a result may still leave at the two edges from
        // assert_edge on and never later.
        foreach (pending[i]) begin
            if (pending[i].mode != KEY_NEVER && pending[i].edge_number + LATENCY >= assert_edge) begin
                pending[i].mode = (pending[i].edge_number + LATENCY <= assert_edge + 1) ? KEY_MAYBE : KEY_NEVER;
            end
        end
        push_open = 0;
        pushes_refused = 1;
        free_estimate = FIFO_WORDS;
        commit_queue.delete();
        version_floor = versions.clear_tables();
        ceiling_held = 0;
        host_table = versions.latest_state().copy();
    endtask

    task automatic core_reset_release();
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_edge = core_edge + 1;
        ready_edge = release_edge + INIT_EDGES;
        reset_release = release_edge;
        accept_next = ready_edge;
        results_since_reset = 0;
        hits_since_reset = 0;
    endtask

    task automatic ring_reset_assert();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_in_reset = 1;
        push_low_known = 0;
        fifo_write_pointer = fifo_commit_pointer;
    endtask

    // The driver releases the reset, so that words queued beforehand are
    // sampled from edge 0 on, and the word at edge 2 is the first one checked.
    task automatic ring_reset_release();
        ring_release_due = 1;
        while (ring_release_due) begin
            @(negedge ring_clk);
        end
        push_open = 0;
        pushes_refused = 1;
        expect_push_dropped = 0;
        expect_overflow = 0;
        expect_cmd_error = 0;
        expect_bist_refused = 0;
    endtask

    // ready and FIFO cleared, as the ring shows them
    task automatic wait_ready(string what);
        bit [31:0] status;
        int unsigned free;
        while (core_edge < ready_edge + 2) begin
            @(negedge core_clk);
        end
        for (int polls = 0; polls < 200; polls++) begin
            read_register(REG_STATUS, status);
            if (status[READY] && !status[FIFO_CLEARING] && !status[BIST_BUSY]) begin
                pushes_refused = 0;
                read_free(free);
                if (free != FIFO_WORDS) begin
                    fail($sformatf("%s: FIFO_FREE %0d when ready, expected %0d", what, free, FIFO_WORDS));
                end
                free_estimate = free;
                return;
            end
            wait_ring(4);
        end
        fail($sformatf("%s: STATUS %h, the block does not return to ready", what, status));
    endtask

    // test_mode is pulsed high with test_clk stopped before it settles low,
    // so that the divider's asynchronous clear sees a falling edge from any
    // start state, in four-state simulation and from random starts alike.
    task automatic start_up();
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        test_mode = 1'b1;
        test_scan_en = 1'b0;
        #0.2;
        test_mode = 1'b0;
        wait_ring(8);
        ring_reset_release();
        wait_core(40);
        results_checked = 1;
        ring_checked = 1;
        core_reset_release();
        wait_ready("start");
        take_baseline();
        check_flags("after both resets");
        expect_register(REG_STATUS, STATUS_RESERVED | 32'h1f, 32'h01, "STATUS after both resets");
    endtask

    // traffic control
    task automatic set_pool(pool_entry_t entries [$], int unsigned random_share = 0);
        key_pool = entries;
        random_percent = random_share;
    endtask

    function automatic pool_entry_t pool_key(bit [127:0] key, int expected_rule = -1);
        pool_entry_t entry;
        entry.key = key;
        entry.expected_rule = expected_rule;
        return entry;
    endfunction

    task automatic traffic(traffic_e mode, int unsigned gaps = 20);
        @(negedge core_clk);
        traffic_mode = mode;
        idle_percent = gaps;
    endtask

    task automatic drain();
        traffic(TRAFFIC_OFF);
        wait_core(RESULT_OVERDUE + 4);
    endtask

    // Holds every key at the current version while keys arrive in every
    // cycle, pushes the commands, and then opens one idle cycle per command,
    // each of which the engine must take.
    command_t slot_commands [$];
    longint slot_sets_asked = '0;
    longint slot_sets_served = '0;

    task automatic exact_slots(command_t commands [$]);
        longint ticket;
        slot_commands = commands;
        slot_sets_asked++;
        ticket = slot_sets_asked;
        wait (slot_sets_served >= ticket);
    endtask

    initial begin
        forever begin
            wait (slot_sets_served < slot_sets_asked);
            serve_exact_slots(slot_commands, 160);
            slot_sets_served++;
        end
    end

    task automatic serve_exact_slots(command_t commands [$], int unsigned settle);
        int unsigned processed_before;
        int unsigned processed_after;
        int unsigned first_version;
        wait_commands("before the exact slots");
        traffic(TRAFFIC_FULL);
        wait_core(4);
        held_ceiling = versions.latest();
        version_floor = held_ceiling;
        ceiling_held = 1;
        first_version = versions.next_identifier;
        foreach (commands[i]) begin
            push_command(commands[i]);
        end
        ring_flush();
        wait_core(settle);
        sync_commands(processed_before);
        if (processed_before != processing_order.size() - commands.size()) begin
            fail("a command ran while keys arrived in every cycle");
        end
        foreach (commands[i]) begin
            @(negedge core_clk);
            idle_floor = first_version + i;
            floor_at_idle = 1;
            idle_requests = 1;
            wait_core(40);
        end
        ceiling_held = 0;
        sync_commands(processed_after);
        if (processed_after != processing_order.size()) begin
            fail($sformatf("the engine took %0d of %0d commands in their idle cycles", processed_after - processed_before,
                           commands.size()));
        end
        traffic(TRAFFIC_GAPS, 20);
    endtask

    // tree keyed on the TCP flags, used by the directed runs
    function automatic bit [127:0] steer(bit [127:0] key, int unsigned bucket);
        bit [127:0] candidate;
        for (int flags = 0; flags < 128; flags++) begin
            candidate = key;
            candidate[7:0] = 8'(flags);
            if (host_table.bucket_of(candidate) == bucket) begin
                return candidate;
            end
        end
        fail($sformatf("no TCP flags lead to bucket %0d", bucket));
        return key;
    endfunction

    task automatic build_flag_tree();
        push_command(root_write(make_node(8'd0, '{0, 1}, random.next())));
        for (int i = 0; i < 4; i++) begin
            push_command(node_write(0, i, make_node(8'(2 * i), '{2}, random.next())));
        end
        for (int j = 0; j < 8; j++) begin
            push_command(node_write(1, j, make_node(8'(j), '{7}, random.next())));
            push_command(node_write(2, j, make_node(8'(j), '{7}, random.next())));
        end
        for (int m = 0; m < 8; m++) begin
            push_command(node_write(3, m, make_node(8'(4 * m), '{3, 4}, random.next())));
        end
    endtask

    // runs
    task automatic run_workload();
        int unsigned sizes [5];
        int unsigned selector [$];
        int unsigned count;
        int unsigned next_id;
        int unsigned slot_used [256];
        bit [127:0] seed_of [256];
        bit seen [256];
        bit [127:0] key;
        bit [127:0] value;
        bit [127:0] mask;
        bit [255:0] word;
        tree_target_t target;
        ternary_target_t entry;
        bit [7:0] bucket;
        bit [5:0] lengths [6];
        bit [15:0] port;
        bit [15:0] low;
        bit [15:0] high;
        bit [15:0] source_low;
        bit [15:0] source_high;
        real rate;
        real window_start;
        real window_end;
        sizes = '{4, 8, 8, 12, 48};
        lengths = '{6'd0, 6'd8, 6'd12, 6'd16, 6'd24, 6'd32};

        // loaded under light traffic
        workload_keys = 1;
        traffic(TRAFFIC_GAPS, 40);

        // tree
        selector = '{random.between(96, 111), random.between(112, 127)};
        push_command(root_write(make_node(8'd0, selector, random.next())));
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < sizes[level]; i++) begin
                count = (level == 3) ? random.between(2, 3) : random.between(1, 2);
                selector.delete();
                for (int s = 0; s < count; s++) begin
                    selector.push_back(random.between(s * 128 / count, (s + 1) * 128 / count - 1));
                end
                push_command(node_write(level, i,
                                        make_node(8'(random.below(sizes[level + 1] - (1 << count) + 1)), selector,
                                                  random.next())));
            end
        end

        // one seed key for every bucket that random keys reach
        seen = '{default: 0};
        for (int i = 0; i < 3000; i++) begin
            key = random.wide();
            bucket = host_table.bucket_of(key);
            if (!seen[bucket]) begin
                seen[bucket] = 1;
                seed_of[bucket] = key;
            end
        end

        // leaf rules from the seeds
        next_id = 1;
        slot_used = '{default: 0};
        for (int b = 0; b < 256 && next_id <= 40; b++) begin
            if (seen[b]) begin
                count = 1 + int'(random.chance(30));
                for (int copy = 0; copy < count; copy++) begin
                    key = seed_of[b];
                    port = key[63:48];
                    source_low = random.chance(50) ? 16'd0 : 16'(port > 2000 ? port - random.below(2000) : 0);
                    source_high = random.chance(50) ? 16'hffff : 16'(port < 63000 ? port + random.below(2000) : 16'hffff);
                    port = key[47:32];
                    low = random.chance(50) ? 16'd0 : 16'(port > 3000 ? port - random.below(3000) : 0);
                    high = random.chance(50) ? 16'hffff : 16'(port < 62000 ? port + random.below(3000) : 16'hffff);
                    word = make_rule(10'(next_id), 12'(random.next()), 16'(random.next()), key[127:96],
                                     lengths[random.below(6)], key[95:64], lengths[random.below(6)], source_low,
                                     source_high, low, high, key[31:24], random.chance(50));
                    push_command(rule_write(b, slot_used[b], word));
                    target.seed = key;
                    target.word = word;
                    target.route = host_table.route_bits(key);
                    tree_targets.push_back(target);
                    slot_used[b]++;
                    next_id++;
                end
            end
        end

        // every ternary entry, in four shapes
        for (int e = 0; e < TERNARY_ENTRIES; e++) begin
            mask = '0;
            case (e % 4)
                0: mask[23:8] = '1;
                1: begin
                    mask[31:24] = '1;
                    mask[1] = 1'b1;
                end
                2: mask[127:116] = '1;
                default: mask[47:24] = '1;
            endcase
            value = random.wide() & mask;
            push_command(ternary_write(e, 10'(600 + e), 12'(random.next()), 16'(random.next()), value, mask));
            entry.value = value;
            entry.mask = mask;
            ternary_targets.push_back(entry);
        end
        wait_commands("workload tables");
        check_flags("after loading");

        // sustained keys in every cycle
        traffic(TRAFFIC_FULL);
        wait_core(40);
        count_ternary = 0;
        count_tree = 0;
        count_miss = 0;
        window_results = 0;
        window_open = 1;
        window_start = $realtime;
        wait_core(6000);
        window_end = $realtime;
        window_open = 0;
        drain();

        if (window_results < 2 || window_last <= window_first) begin
            fail("no results in the measured window");
        end else begin
            rate = (window_results - 1) / (window_last - window_first);
            $display("FIGURE lookup_rate_gps %0.5f", rate);
            if (rate < 1.2) begin
                fail($sformatf("lookup rate %0.4f per ns, at least 1.2 required", rate));
            end
        end
        $display("FIGURE window_start_ns %0.1f", window_start);
        $display("FIGURE window_end_ns %0.1f", window_end);
        $display("workload: %0d results, %0d ternary wins, %0d tree wins, %0d misses", window_results,
                 count_ternary, count_tree, count_miss);
        if (count_ternary * 10 < window_results || count_tree * 10 < window_results || count_miss * 20 < window_results) begin
            fail("the workload does not exercise both engines and misses");
        end
        check_counters("after the workload");
    endtask

    task automatic check_counters(string what);
        drain();
        wait_mirror();
        expect_register(REG_LOOKUP_COUNT, '1, 32'(results_since_reset), {what, ", LOOKUP_COUNT"});
        expect_register(REG_HIT_COUNT, '1, 32'(hits_since_reset), {what, ", HIT_COUNT"});
    endtask

    task automatic run_updates();
        pool_entry_t pool [$];
        command_t commands [$];
        bit [127:0] key_a;
        bit [127:0] key_b;
        bit [127:0] key_c;
        bit [127:0] key_d;
        bit [127:0] mask;
        bit [255:0] word;
        int unsigned b12;
        int unsigned b13;

        build_flag_tree();

        // a low-priority rule in every bucket that the flags reach, so that every node and root change shows
        for (int b = 0; b < 32; b++) begin
            push_command(rule_write(b, 2, make_rule(10'(500 + b), 12'd0, 16'(16'h5000 + b), 32'h0, 6'd0, 32'h0, 6'd0,
                                                    16'd0, 16'hffff, 16'd0, 16'hffff, 8'd0, 1'b1)));
        end
        traffic(TRAFFIC_GAPS, 30);

        // R1: overwrite of a matching ternary entry
        key_a = make_key(32'h0a00_0001, 32'h0b00_0001, 16'd1000, 16'd80, 8'd6, 12'd100, 4'd2, 8'h00);
        mask = '0;
        mask[23:12] = '1;
        push_command(ternary_write(5, 10'd17, 12'd300, 16'h1717, key_a, mask));
        push_command(rule_write(host_table.bucket_of(key_a), 0,
                                make_rule(10'd77, 12'd200, 16'h7777, 32'h0a00_0000, 6'd8, 32'h0, 6'd0, 16'd0, 16'hffff,
                                          16'd0, 16'hffff, 8'd6, 1'b0)));
        wait_commands("R1 set-up");
        pool = '{pool_key(key_a)};
        set_pool(pool);
        commands = '{ternary_write(5, 10'd42, 12'd300, 16'h4242, key_a, mask)};
        exact_slots(commands);

        // C1: the new value no longer matches the key right behind the slot
        key_b = key_a;
        key_b[23:12] = 12'd101;
        commands = '{ternary_write(5, 10'd43, 12'd300, 16'h4343, key_b, mask)};
        exact_slots(commands);

        // the other tables under exact slots: rule word, rule clear, node and root
        key_b = steer(make_key(32'h0a00_0002, 32'h0b00_0002, 16'd1000, 16'd443, 8'd6, 12'd7, 4'd0, 8'h00), 9);
        pool = '{pool_key(key_b), pool_key(steer(key_b, 10)), pool_key(steer(key_b, 3))};
        set_pool(pool);
        commands = '{rule_write(9, 1, make_rule(10'd55, 12'd900, 16'h5555, 32'h0a00_0000, 6'd16, 32'h0, 6'd0, 16'd0,
                                                16'hffff, 16'd0, 16'hffff, 8'd0, 1'b1))};
        exact_slots(commands);
        commands = '{rule_clear(9, 1, 10'd55),
                     node_write(3, 2, make_node(8'd9, '{5}, random.next())),
                     root_write(make_node(8'd0, '{1, 2}, random.next()))};
        exact_slots(commands);
        commands = '{root_write(make_node(8'd0, '{0, 1}, random.next())),
                     node_write(3, 2, make_node(8'd8, '{3, 4}, random.next()))};
        exact_slots(commands);

        // R2: one rule in two buckets, deleted, then migrated to two entries with a slot for each command
        b12 = 12;
        b13 = 13;
        word = make_rule(10'd300, 12'd3000, 16'h0300, 32'h0a01_0000, 6'd16, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0,
                         16'hffff, 8'd17, 1'b0);
        key_a = steer(make_key(32'h0a01_2345, 32'h0c00_0001, 16'd53, 16'd53, 8'd17, 12'd9, 4'd1, 8'h00), b12);
        key_b = steer(key_a, b13);
        key_c = key_a;
        key_c[127:96] = 32'h0a01_9abc;
        key_d = steer(key_c, b13);
        traffic(TRAFFIC_GAPS, 25);
        push_command(rule_write(b12, 1, word));
        push_command(rule_write(b13, 1, word));
        wait_commands("R2 set-up");
        pool = '{pool_key(key_a, 300), pool_key(key_b, 300), pool_key(key_c, 300), pool_key(key_d, 300)};
        set_pool(pool);
        wait_core(200);
        pool = '{pool_key(key_a), pool_key(key_b), pool_key(key_c), pool_key(key_d)};
        set_pool(pool);
        push_command(rule_clear(b12, 1, 10'd300));
        push_command(rule_clear(b13, 1, 10'd300));
        wait_commands("R2 delete");
        wait_core(100);
        push_command(rule_write(b12, 1, word));
        push_command(rule_write(b13, 1, word));
        wait_commands("R2 re-install");
        pool = '{pool_key(key_a, 300), pool_key(key_b, 300), pool_key(key_c, 300), pool_key(key_d, 300)};
        set_pool(pool);
        mask = '0;
        mask[127:111] = '1;
        mask[31:24] = '1;
        commands = '{ternary_write(9, 10'd300, 12'd3000, 16'h0300, key_a & mask, mask),
                     ternary_write(16, 10'd300, 12'd3000, 16'h0300, key_c & mask, mask),
                     rule_clear(b12, 1, 10'd300),
                     rule_clear(b13, 1, 10'd300)};
        exact_slots(commands);
        wait_core(100);

        // R3: a port range as six ternary entries and back
        run_port_range();

        // R13: equal priorities
        run_ties();

        // R16: parent change, then reuse of the freed node
        run_node_reuse();

        // R17: base 250 with eight selected bits
        run_wrapping_node();

        drain();
        check_flags("after the updates");
        check_counters("after the updates");
    endtask

    task automatic run_port_range();
        pool_entry_t pool [$];
        bit [255:0] word;
        bit [127:0] base;
        bit [127:0] mask;
        bit [127:0] value;
        bit [15:0] edges [8];
        int unsigned bucket;
        bucket = 20;
        word = make_rule(10'd400, 12'd2500, 16'h0400, 32'h0a02_0000, 6'd16, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd1024,
                         16'hffff, 8'd6, 1'b0);
        base = steer(make_key(32'h0a02_0101, 32'h0d00_0001, 16'd40000, 16'd0, 8'd6, 12'd3, 4'd3, 8'h00), bucket);
        edges = '{16'd1023, 16'd1024, 16'd2047, 16'd2048, 16'd32767, 16'd32768, 16'd65534, 16'd65535};
        push_command(rule_write(bucket, 0, word));
        wait_commands("R3 set-up");
        pool.delete();
        foreach (edges[i]) begin
            value = base;
            value[47:32] = edges[i];
            pool.push_back(pool_key(value, (edges[i] >= 1024) ? 400 : -1));
        end
        set_pool(pool);
        wait_core(100);

        // 1024 to 65535 as six prefixes of the destination port
        for (int length = 1; length <= 6; length++) begin
            mask = '0;
            mask[127:112] = '1;
            mask[31:24] = '1;
            mask[47 -: 16] = '0;
            for (int i = 0; i < length; i++) begin
                mask[47 - i] = 1'b1;
            end
            value = base & mask;
            value[47:32] = 16'h0000;
            value[47 - (length - 1)] = 1'b1;
            value = value & mask;
            push_command(ternary_write(9 + length, 10'd400, 12'd2500, 16'h0400, value, mask));
        end
        push_command(rule_clear(bucket, 0, 10'd400));
        wait_commands("R3 into the array");
        wait_core(150);
        push_command(rule_write(bucket, 0, word));
        for (int length = 1; length <= 6; length++) begin
            push_command(ternary_clear(9 + length, 10'd400));
        end
        wait_commands("R3 back to the tree");
        wait_core(150);
    endtask

    task automatic run_ties();
        pool_entry_t pool [$];
        bit [127:0] key_a;
        bit [127:0] key_b;
        bit [127:0] key_c;
        bit [127:0] key_d;
        bit [127:0] mask;
        mask = '0;
        mask[11:8] = '1;
        mask[31:24] = '1;
        key_a = steer(make_key(32'h0a05_0001, 32'h0b05_0001, 16'd7, 16'd7, 8'd50, 12'd5, 4'd7, 8'h00), 28);
        key_b = steer(make_key(32'h0a06_0001, 32'h0b06_0001, 16'd7, 16'd7, 8'd51, 12'd5, 4'd6, 8'h00), 25);
        key_c = steer(make_key(32'h0a07_0001, 32'h0b07_0001, 16'd7, 16'd7, 8'd52, 12'd5, 4'd5, 8'h00), 26);
        key_d = steer(make_key(32'h0a08_0001, 32'h0b08_0001, 16'd7, 16'd7, 8'd53, 12'd5, 4'd4, 8'h00), 24);

        // within the array, the lower ID in the higher entry
        push_command(ternary_write(2, 10'd9, 12'd7, 16'h0009, key_a & mask, mask));
        push_command(ternary_write(3, 10'd4, 12'd7, 16'h0004, key_a & mask, mask));

        // across the engines, the lower ID in the tree and then in the array
        push_command(ternary_write(4, 10'd9, 12'd7, 16'h0009, key_b & mask, mask));
        push_command(rule_write(25, 0, make_rule(10'd4, 12'd7, 16'h0004, 32'h0a06_0000, 6'd16, 32'h0, 6'd0, 16'd0,
                                                 16'hffff, 16'd0, 16'hffff, 8'd51, 1'b0)));
        push_command(ternary_write(6, 10'd2, 12'd8, 16'h0002, key_c & mask, mask));
        push_command(rule_write(26, 0, make_rule(10'd3, 12'd8, 16'h0003, 32'h0a07_0000, 6'd16, 32'h0, 6'd0, 16'd0,
                                                 16'hffff, 16'd0, 16'hffff, 8'd52, 1'b0)));

        // within a bucket, the lower ID in the higher slot
        push_command(rule_write(24, 0, make_rule(10'd11, 12'd7, 16'h0011, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                                 16'd0, 16'hffff, 8'd0, 1'b1)));
        push_command(rule_write(24, 3, make_rule(10'd1, 12'd7, 16'h0001, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                                 16'd0, 16'hffff, 8'd0, 1'b1)));
        wait_commands("R13 set-up");
        pool = '{pool_key(key_a, 4), pool_key(key_b, 4), pool_key(key_c, 2), pool_key(key_d, 1)};
        set_pool(pool);
        wait_core(200);
    endtask

    task automatic run_node_reuse();
        pool_entry_t pool [$];
        command_t commands [$];
        bit [127:0] key;

        // distinct rules behind the old, new and reused nodes
        for (int b = 40; b < 56; b++) begin
            push_command(rule_write(b, 0, make_rule(10'(100 + b), 12'(b), 16'(16'hb000 + b), 32'h0, 6'd0, 32'h0, 6'd0,
                                                    16'd0, 16'hffff, 16'd0, 16'hffff, 8'd0, 1'b1)));
        end
        push_command(node_write(3, 100, make_node(8'd40, '{5}, random.next())));
        push_command(node_write(3, 101, make_node(8'd42, '{5}, random.next())));
        wait_commands("R16 set-up");
        key = make_key(32'h0a08_0001, 32'h0b08_0001, 16'd9, 16'd9, 8'd9, 12'd9, 4'd9, 8'h00);
        pool.delete();
        for (int flags = 0; flags < 64; flags++) begin
            key[7:0] = 8'(flags);
            pool.push_back(pool_key(key));
        end
        set_pool(pool);

        // level-2 node 2 moves to nodes 100 and 101, then node 2 of level 3 is reused at once
        commands = '{node_write(2, 2, make_node(8'd100, '{3}, random.next())),
                     node_write(3, 2, make_node(8'd44, '{4, 5}, random.next())),
                     node_write(2, 3, make_node(8'd2, '{7}, random.next()))};
        exact_slots(commands);

        // the same under random gaps, back to back
        traffic(TRAFFIC_GAPS, 15);
        push_command(node_write(2, 2, make_node(8'd2, '{7}, random.next())));
        push_command(node_write(3, 100, make_node(8'd48, '{4}, random.next())));
        push_command(node_write(2, 2, make_node(8'd100, '{3}, random.next())));
        push_command(node_write(3, 2, make_node(8'd52, '{3, 5}, random.next())));
        wait_commands("R16 under gaps");
        wait_core(100);
    endtask

    task automatic run_wrapping_node();
        pool_entry_t pool [$];
        bit [127:0] key;
        int unsigned buckets [6];
        buckets = '{250, 255, 0, 5, 249, 4};
        foreach (buckets[i]) begin
            push_command(rule_write(buckets[i], 1, make_rule(10'(800 + i), 12'd1000, 16'(16'hc000 + i), 32'h0, 6'd0,
                                                             32'h0, 6'd0, 16'd0, 16'hffff, 16'd0, 16'hffff, 8'd0,
                                                             1'b1)));
        end
        push_command(node_write(3, 7, make_node(8'd250, '{24, 25, 26, 27, 28, 29, 30, 31}, random.next())));
        wait_commands("R17 set-up");
        key = steer(make_key(32'h0a09_0001, 32'h0b09_0001, 16'd1, 16'd1, 8'd0, 12'd1, 4'd1, 8'h00), 250);
        pool.delete();
        foreach (buckets[i]) begin
            key[31:24] = 8'(buckets[i] - 250);
            pool.push_back(pool_key(key, 800 + i));
        end
        set_pool(pool, 10);
        traffic(TRAFFIC_GAPS, 20);
        wait_core(300);
    endtask

    task automatic load_small_tables();
        bit [127:0] mask;
        bit [127:0] key;
        build_flag_tree();
        mask = '0;
        mask[23:12] = '1;
        push_command(ternary_write(0, 10'd700, 12'd500, 16'h0700, make_key(0, 0, 0, 0, 0, 12'd200, 0, 0), mask));
        push_command(ternary_write(1, 10'd701, 12'd50, 16'h0701, make_key(0, 0, 0, 0, 0, 12'd201, 0, 0), mask));
        for (int b = 0; b < 32; b++) begin
            push_command(rule_write(b, b % 4, make_rule(10'(200 + b), 12'(100 + b), 16'(16'ha000 + b), 32'h0a00_0000,
                                                        6'd8, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0, 16'hffff, 8'd0,
                                                        1'b1)));
        end
        wait_commands("small tables");
    endtask

    function automatic void small_pool();
        pool_entry_t pool [$];
        bit [127:0] key;
        for (int flags = 0; flags < 32; flags++) begin
            key = make_key(32'h0a11_2233, 32'h0b00_0000, 16'd1, 16'd2, 8'd6, (flags % 3 == 0) ? 12'd200 : 12'd201,
                           4'd0, 8'(flags));
            pool.push_back(pool_key(key));
        end
        key_pool = pool;
        random_percent = 20;
    endfunction

    task automatic run_ring();
        bit [31:0] value;
        bit [31:0] previous;
        int unsigned free;
        command_t command;
        bit [7:0] unused [7];
        bit [7:0] read_only [6];
        longint number;

        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(100);

        // R15: only a hop count of zero acts
        ring_enqueue(1, 0, ring_header_word(8'd1, RING_READ, REG_STATUS), 0, 0);
        ring_enqueue(1, 1, 32'ha5a5_5a5a, 0, 0);
        ring_enqueue(1, 0, ring_header_word(8'd1, RING_WRITE, REG_CONTROL), 0, 0);
        ring_enqueue(1, 1, 32'h1, 0, 0);
        ring_enqueue(1, 0, ring_header_word(8'd2, RING_WRITE, REG_PUSH_FIRST), 0, 0);
        ring_enqueue(1, 1, 32'h2000_0000, 0, 0);
        ring_enqueue(1, 0, ring_header_word(8'd255, RING_WRITE, REG_CONTROL), 0, 0);
        ring_enqueue(1, 1, 32'h1, 0, 0);
        ring_enqueue(1, 1, ring_header_word(8'd0, RING_WRITE, REG_CONTROL), 0, 0);
        ring_enqueue(1, 0, ring_header_word(8'd0, 4'd7, REG_CONTROL), 0, 0);
        ring_enqueue(1, 1, 32'h1, 0, 0);
        ring_flush();
        wait_mirror();
        expect_register(REG_STATUS, 32'h0000_0f1f, 32'h0000_0001, "after frames that must not act");
        read_free(free);
        if (free != FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE %0d after a push with a hop count of two", free));
        end

        // gaps inside a frame and words past the second
        ring_enqueue(1, 0, ring_header_word(8'd0, RING_READ, REG_FIFO_FREE), 0, 0);
        ring_enqueue(0, 0, 32'h0, 0, 0);
        ring_enqueue(0, 0, 32'h0, 0, 0);
        ring_enqueue(1, 0, 32'h0, 0, 1);
        number = ring_words_queued;
        ring_enqueue(1, 0, 32'h1234_5678, 0, 0);
        ring_enqueue(1, 1, 32'h9abc_def0, 0, 0);
        ring_wait(number);
        if (ring_returned[number] != FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE read through a frame with gaps gives %h", ring_returned[number]));
        end
        ring_flush();

        // every register
        expect_register(REG_STATUS, '1, 32'h0000_0001, "STATUS");
        write_register(REG_PUSH_LOW, 32'hdead_beef);
        expect_register(REG_CONTROL, '1, 32'h0, "CONTROL, write-only");
        expect_register(REG_PUSH_LOW, '1, 32'h0, "PUSH_LOW, write-only");
        expect_register(REG_PUSH_FIRST, '1, 32'h0, "PUSH_FIRST, write-only");
        expect_register(REG_PUSH_NEXT, '1, 32'h0, "PUSH_NEXT, write-only");
        expect_register(REG_FIFO_FREE, '1, FIFO_WORDS, "FIFO_FREE after reading the push registers");
        expect_register(REG_BIST_RESULT, '1, 32'h0, "BIST_RESULT");
        read_register(REG_COMMAND_COUNT, value);
        if (16'(value[15:0] - base_executed) != processing_order.size()) begin
            fail($sformatf("COMMAND_COUNT %h, expected %0d executed since %h", value, processing_order.size(),
                           base_executed));
        end
        drain();
        check_counters("ring run");
        unused = '{8'h0a, 8'h0b, 8'h10, 8'h3f, 8'h80, 8'hfe, 8'hff};
        foreach (unused[i]) begin
            expect_register(unused[i], '1, 32'h0, "unused address");
        end

        // writes that must have no effect
        read_only = '{REG_STATUS, REG_FIFO_FREE, REG_BIST_RESULT, REG_LOOKUP_COUNT, REG_HIT_COUNT, REG_COMMAND_COUNT};
        foreach (read_only[i]) begin
            read_register(read_only[i], previous);
            write_register(read_only[i], 32'hffff_ffff);
            write_register(read_only[i], 32'h0000_0000);
            wait_mirror();
            expect_register(read_only[i], '1, previous, "read-only register after writes");
        end
        foreach (unused[i]) begin
            write_register(unused[i], 32'hffff_ffff);
            expect_register(unused[i], '1, 32'h0, "unused address after a write");
        end
        check_flags("after writes to read-only and unused addresses");

        // R5: multi-word commands committed back to back
        small_pool();
        traffic(TRAFFIC_GAPS, 30);
        for (int i = 0; i < 8; i++) begin
            push_command(ternary_write(4 + i, 10'(710 + i), 12'(600 + i), 16'(16'h0710 + i),
                                       make_key(0, 0, 0, 0, 0, 12'(200 + (i % 2)), 4'(i), 0),
                                       make_key(0, 0, 0, 0, 0, 12'hfff, 4'hf, 0)));
            push_command(node_write(3, i, make_node(8'(4 * i + (i % 2)), '{3, 4}, random.next())));
            command = ternary_clear(i % 2, 10'(700 + (i % 2)));
            if (i >= 2) begin
                command = rule_clear(4 * i, i % 4, 10'(200 + 4 * i));
            end
            push_command(command);
        end
        wait_commands("R5 commits");
        wait_core(200);
        drain();
        check_flags("after the back-to-back commits");
        check_counters("after the back-to-back commits");
    endtask

    task automatic run_fifo();
        int unsigned free;
        int unsigned filled;
        command_t command;
        bit [63:0] header;

        load_small_tables();
        small_pool();

        // fill the FIFO while keys hold the engine off
        traffic(TRAFFIC_FULL);
        wait_core(4);
        ring_flush();
        filled = 0;
        read_free(free_estimate);
        while (free_estimate >= 5) begin
            push_command(rule_write(filled % 64, filled % 4, make_rule(10'(300 + filled), 12'(filled), 16'(filled),
                                                                        32'h0a00_0000, 6'd8, 32'h0, 6'd0, 16'd0,
                                                                        16'hffff, 16'd0, 16'hffff, 8'd0, 1'b1)));
            filled++;
            if (free_estimate < 5) begin
                ring_flush();
                wait_ring(40);
                read_free(free_estimate);
            end
        end
        read_free(free);
        if (free != free_estimate) begin
            fail($sformatf("FIFO_FREE %0d with the engine held off, expected %0d", free, free_estimate));
        end
        free_estimate = free;

        // a command that does not fit, then a following word with nothing open
        push_command(ternary_write(7, 10'd777, 12'd1, 16'h0777, '0, '0), 0);
        if (!expect_overflow) begin
            fail("the overflow case was not reached");
        end
        check_flags("after a command that does not fit");
        read_free(free);
        if (free != free_estimate) begin
            fail($sformatf("FIFO_FREE %0d after a dropped command, expected %0d", free, free_estimate));
        end
        if (free >= 2) begin
            push_command(node_write(3, 3, make_node(8'd12, '{3, 4}, random.next())));
        end
        clear_flags();
        check_flags("after clearing");
        push_next(64'h1111_2222_3333_4444);
        check_flags("after a following word with no open command");
        clear_flags();

        // release the engine
        traffic(TRAFFIC_GAPS, 30);
        wait_commands("the full FIFO");
        read_free(free);
        if (free != FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE %0d after the FIFO drained", free));
        end
        free_estimate = free;

        // a first word while a command is open
        command = ternary_write(8, 10'd888, 12'd4000, 16'h0888, '0, '0);
        push_first(command);
        push_next(command.word[1]);
        push_next(command.word[2]);
        push_command(node_write(3, 5, make_node(8'd20, '{3, 4}, random.next())));
        check_flags("after a first word while a command was open");
        clear_flags();
        wait_commands("after the rewind");
        read_free(free);
        if (free != FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE %0d after a rewound command", free));
        end
        free_estimate = free;

        // first words with a bad opcode or length, each with its following words
        for (int i = 0; i < 4; i++) begin
            command = ternary_write(8, 10'd889, 12'd4000, 16'h0889, '0, '0);
            case (i)
                0: command.word[0][63:60] = 4'd0;
                1: command.word[0][63:60] = 4'd7;
                2: command.word[0][59:57] = 3'd4;
                default: command.word[0][63:57] = {4'd5, 3'd5};
            endcase
            push_first(command);
            for (int w = 1; w < 5; w++) begin
                push_next(command.word[w]);
            end
        end
        check_flags("after refused first words");
        clear_flags();

        // unknown opcodes whose length field is zero
        for (int i = 0; i < 2; i++) begin
            command = ternary_clear(0, 10'd889);
            command.word[0][63:57] = {(i == 0) ? 4'd0 : 4'd9, 3'd0};
            push_first(command);
            check_flags("after an unknown opcode with a length of zero");
            clear_flags();
        end
        read_free(free);
        if (free != FIFO_WORDS) begin
            fail($sformatf("FIFO_FREE %0d after first words with a length of zero", free));
        end

        // C5: a header alone must not run, however long the following word takes
        traffic(TRAFFIC_GAPS, 30);
        command = node_write(3, 6, make_node(8'd24, '{3, 4}, random.next()));
        push_first(command);
        ring_flush();
        wait_core(400);
        wait_commands("with a header and no following word");
        push_next(command.word[1]);
        wait_commands("after the following word");

        // commands that the engine flags
        push_command(ternary_write(TERNARY_ENTRIES + 2, 10'd44, 12'd4095, 16'h0044, '0, '0));
        push_command(ternary_clear(30, 10'd5));
        push_command(ternary_clear(13, 10'd5));
        push_command(ternary_clear(0, 10'd5));
        command = rule_write(30, 2, make_rule(10'd31, 12'd1, 16'h1, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0,
                                              16'hffff, 8'd0, 1'b1));
        command.word[4][0] = 1'b0;
        push_command(command);
        command = rule_write(30, 2, make_rule(10'd31, 12'd1, 16'h1, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0,
                                              16'hffff, 8'd0, 1'b1));
        command.word[0][56:47] = 10'd32;
        push_command(command);
        push_command(rule_clear(31, 0, 10'd999));
        push_command(rule_write(31, 0, make_rule(10'd33, 12'd4095, 16'h33, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                                 16'd0, 16'hffff, 8'd0, 1'b1)));
        wait_commands("flagged commands");
        check_flags("after flagged commands");
        wait_core(200);
        clear_flags();
        expect_register(REG_STATUS, STICKY_FLAGS | 32'h1f, 32'h1, "after the final clear");
        run_copy_limit();
        drain();
        check_counters("FIFO run");
    endtask

    // A rule written over itself in one slot gains a tree copy each time, so
    // 1,023 writes take its count to the largest value. The next write is
    // flagged and leaves the slot as it was, and a clear makes room again.
    task automatic run_copy_limit();
        pool_entry_t pool [$];
        bit [255:0] word;
        bit [127:0] key;
        word = make_rule(10'd1000, 12'd4000, 16'h1000, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'd0, 16'd0, 16'hffff, 8'd0,
                         1'b1);
        key = steer(make_key(32'h0a12_3456, 32'h0b12_3456, 16'd0, 16'd80, 8'd6, 12'd5, 4'd1, 8'h00), 29);
        pool = '{pool_key(key)};
        set_pool(pool, 50);
        traffic(TRAFFIC_GAPS, 30);
        reuse_push_low = 1;
        for (int i = 0; i < TREE_COPIES_MAX; i++) begin
            push_command(rule_write(29, 3, word));
        end
        wait_commands("a rule written up to its largest tree count");
        check_flags("at the largest tree count");

        // one write past it, with another action that no lookup may see
        pool = '{pool_key(key, 1000)};
        set_pool(pool, 50);
        word[38:23] = 16'h1001;
        push_command(rule_write(29, 3, word));
        wait_commands("a write past the largest tree count");
        check_flags("after a write past the largest tree count");
        wait_core(100);
        clear_flags();

        pool = '{pool_key(key)};
        set_pool(pool, 50);
        push_command(rule_clear(29, 3, 10'd1000));
        push_command(rule_write(29, 3, word));
        wait_commands("a clear and a write at the largest tree count");
        check_flags("after a clear and a write at the largest tree count");
        wait_core(100);
        reuse_push_low = 0;
    endtask

    task automatic run_core_reset();
        command_t half;
        bit [31:0] status;
        bit busy_seen;

        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);

        // a committed command and a half-pushed one when the reset comes
        traffic(TRAFFIC_FULL);
        wait_core(4);
        push_command(ternary_write(9, 10'd909, 12'd4000, 16'h0909, '0, '0));
        half = ternary_write(10, 10'd910, 12'd4000, 16'h0910, '0, '0);
        push_first(half);
        push_next(half.word[1]);
        ring_flush();
        wait_core(100);
        core_reset_assert();
        wait_ring(6);
        expect_register(REG_STATUS, 32'h1 << FIFO_CLEARING, 32'h1 << FIFO_CLEARING, "STATUS in a core reset");
        expect_register(REG_FIFO_FREE, '1, 32'h0, "FIFO_FREE in a core reset");
        wait_core(40);

        // the first push after the reset is a following word
        core_reset_release();
        push_next(64'h0000_0000_dead_beef);
        for (int w = 2; w < 5; w++) begin
            push_next(half.word[w]);
        end
        while (core_edge < ready_edge + 60) begin
            @(negedge core_clk);
        end
        wait_ready("after the core reset");
        take_baseline();
        check_flags("after the core reset", 32'h1 << PUSH_DROPPED);
        clear_flags();

        // C18: a one-word command and a BIST start in the next frame
        drain();
        push_command(ternary_clear(0, 10'd700));
        write_register(REG_CONTROL, 32'h1);
        wait_mirror();
        read_register(REG_STATUS, status);
        if (status[BIST_BUSY] || status[BIST_DONE]) begin
            void'(versions.clear_tables());
            host_table = versions.latest_state().copy();
            wait_bist("BIST behind a one-word command", status, busy_seen);
        end else if (!status[BIST_REFUSED]) begin
            fail($sformatf("STATUS %h: a BIST start was neither refused nor run", status));
        end else begin
            expect_bist_refused = 1;
        end
        wait_commands("the one-word command ahead of a BIST start");
        check_flags("after the one-word command and the BIST start");
        clear_flags();

        // every rule is gone, in the tables and in the map
        traffic(TRAFFIC_GAPS, 30);
        wait_core(200);
        push_command(ternary_clear(0, 10'd700));
        push_command(rule_clear(5, 1, 10'd205));
        push_command(ternary_write(3, 10'd713, 12'd10, 16'h0713, '0, '0));
        wait_commands("after the core reset");
        check_flags("flagged clears after the core reset");
        wait_core(100);

        // C14: a long ring reset while the core reset's clear is requested
        for (int delay = 2; delay <= 5; delay++) begin
            traffic(TRAFFIC_GAPS, 20);
            wait_commands("before a core reset with a ring reset");
            traffic(TRAFFIC_FULL);
            wait_core(4);
            push_command(ternary_write(14, 10'd914, 12'd4000, 16'h0914, '0, '0));
            push_command(ternary_write(15, 10'd915, 12'd4001, 16'h0915, '0, '0));
            ring_flush();
            wait_core(150);
            core_reset_assert();
            wait_ring(delay);
            ring_reset_assert();
            wait_core(20);
            core_reset_release();
            wait_ring(100);
            ring_reset_release();
            wait_ready("after a core reset with a long ring reset");
            take_baseline();
            traffic(TRAFFIC_GAPS, 20);
            wait_core(300);
            wait_commands("after a core reset with a long ring reset");
        end
        drain();
        check_counters("after the core reset");
    endtask

    // fifo_clearing seen low, and the free count taken afresh
    task automatic wait_clear(string what);
        bit [31:0] status;
        for (int polls = 0; polls < 400; polls++) begin
            read_register(REG_STATUS, status);
            if (!status[FIFO_CLEARING]) begin
                pushes_refused = 0;
                read_free(free_estimate);
                return;
            end
            wait_ring(4);
        end
        fail($sformatf("%s: fifo_clearing does not end", what));
    endtask

    task automatic executed_since(bit [31:0] previous, output int unsigned executed);
        bit [31:0] value;
        wait_mirror();
        read_register(REG_COMMAND_COUNT, value);
        executed = 16'(value[15:0] - previous[15:0]);
    endtask

    // One command is read by the core and waits for a slot, a second waits
    // in the FIFO, then the ring is reset. A slot may be opened at a chosen
    // core cycle after the reset and a second ring reset may follow. Both
    // commands were committed, so both must run once, in order.
    task automatic ring_reset_case(int slot_delay, int second_reset, int unsigned step);
        command_t started;
        command_t waiting;
        bit [31:0] count_before;
        int unsigned started_version;
        int unsigned executed;
        traffic(TRAFFIC_GAPS, 20);
        wait_commands("before a ring reset case");
        traffic(TRAFFIC_FULL);
        wait_core(4);
        read_register(REG_COMMAND_COUNT, count_before);
        held_ceiling = versions.latest();
        version_floor = held_ceiling;
        ceiling_held = 1;
        started = ternary_write(12 + step % 8, 10'(940 + step), 12'(3000 + step), 16'(16'h0940 + step), '0, '0);
        waiting = ternary_write(20, 10'(990 + step % 8), 12'd4090, 16'(16'h0990 + step), '0, '0);
        push_command(started);
        push_command(waiting);
        ring_flush();
        started_version = versions.latest() - 1;
        wait_core(150);
        if (slot_delay >= 0) begin
            fork
                begin
                    wait_core(slot_delay);
                    idle_floor = started_version;
                    floor_at_idle = 1;
                    idle_requests = 1;
                end
            join_none
        end
        ring_reset_assert();
        wait_ring(3);
        ring_reset_release();
        if (second_reset > 0) begin
            wait_ring(second_reset);
            ring_reset_assert();
            wait_ring(3);
            ring_reset_release();
        end
        wait_core(80);
        ceiling_held = 0;
        traffic(TRAFFIC_GAPS, 20);
        wait_clear("ring reset case");
        wait_commands("ring reset case");
        expect_register(REG_FIFO_FREE, '1, FIFO_WORDS, "ring reset case, FIFO_FREE once the commands have run");
        executed_since(count_before, executed);
        if (executed != 2) begin
            fail($sformatf("ring reset case %0d: %0d commands ran, both committed ones must run", step, executed));
        end
        take_baseline();
    endtask

    task automatic run_ring_reset();
        command_t started;
        command_t committed [$];
        command_t open;
        command_t after;
        int unsigned executed;
        bit [31:0] count_before;
        longint number;

        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);

        // the core reads one command, two more are committed behind it and one is open
        traffic(TRAFFIC_FULL);
        wait_core(4);
        read_register(REG_COMMAND_COUNT, count_before);
        held_ceiling = versions.latest();
        version_floor = held_ceiling;
        ceiling_held = 1;
        started = ternary_write(9, 10'd919, 12'd4000, 16'h0919, '0, '0);
        push_command(started);
        ring_flush();
        wait_core(200);
        committed = '{rule_write(0, 0, make_rule(10'd920, 12'd4001, 16'h0920, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                                16'd0, 16'hffff, 8'd0, 1'b1)),
                      ternary_write(11, 10'd921, 12'd4002, 16'h0921, '0, '0)};
        foreach (committed[i]) begin
            push_command(committed[i]);
        end
        open = ternary_write(12, 10'd922, 12'd4003, 16'h0922, '0, '0);
        push_first(open);
        push_next(open.word[1]);
        ring_flush();
        wait_core(100);

        ring_reset_assert();
        wait_ring(8);

        // A BIST start sampled at edges 0 and 1 must be dropped, or it would
        // be refused and set bist_refused. The read at edge 2 is answered.
        ring_enqueue(1, 0, ring_header_word(8'd0, RING_WRITE, REG_CONTROL), 0, 0);
        ring_enqueue(1, 1, 32'h1, 0, 0);
        ring_enqueue(1, 0, ring_header_word(8'd0, RING_READ, REG_STATUS), 0, 0);
        ring_enqueue(1, 1, 32'h0, 0, 1);
        number = ring_words_queued;
        ring_reset_release();
        ring_wait(number);
        if (ring_returned[number][STICKY_FLAGS] != 0 || ring_returned[number][31:12] != 0) begin
            fail($sformatf("STATUS %h in the first frame after the ring reset", ring_returned[number]));
        end

        // the rest of the open command is dropped, and no slot has been given yet
        for (int w = 2; w < 5; w++) begin
            push_next(open.word[w]);
        end
        check_flags("the rest of a command cut by the ring reset");
        clear_flags();

        // the committed commands run in order once slots come
        ceiling_held = 0;
        traffic(TRAFFIC_GAPS, 20);
        wait_clear("after the ring reset");
        after = rule_write(1, 1, make_rule(10'd924, 12'd4005, 16'h0924, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                          16'd0, 16'hffff, 8'd0, 1'b1));
        push_command(after);
        wait_commands("after the ring reset");
        expect_register(REG_FIFO_FREE, '1, FIFO_WORDS, "FIFO_FREE once the commands have run");
        executed_since(count_before, executed);
        if (executed != 4) begin
            fail($sformatf("%0d commands ran across the ring reset, the three committed before it and one after must run",
                           executed));
        end
        wait_core(200);
        check_counters("after the ring reset");
        take_baseline();

        // C13: a second ring reset shortly after the first
        for (int delay = 1; delay <= 5; delay += 2) begin
            ring_reset_case(-1, delay, delay);
        end

        // C7: a slot that lets the core read the next command around the ring reset
        for (int delay = 0; delay <= 40; delay += 5) begin
            ring_reset_case(delay, 0, 10 + delay / 5);
        end

        // C8: a core reset in the first cycles after a ring reset
        ring_reset_assert();
        wait_ring(3);
        ring_reset_release();
        wait_ring(2);
        core_reset_assert();
        wait_core(40);
        core_reset_release();
        wait_ready("core reset right after a ring reset");
        take_baseline();
        clear_flags();
        traffic(TRAFFIC_GAPS, 20);
        push_command(rule_write(3, 1, make_rule(10'd925, 12'd4006, 16'h0925, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                               16'd0, 16'hffff, 8'd0, 1'b1)));
        wait_commands("after a core reset right after a ring reset");
        wait_core(300);
        drain();
        check_counters("after the ring reset run");
    endtask

    task automatic wait_bist(string what, output bit [31:0] status, output bit busy_seen);
        busy_seen = 0;
        for (int polls = 0; polls < 600; polls++) begin
            read_register(REG_STATUS, status);
            if (status[BIST_BUSY]) begin
                busy_seen = 1;
            end
            if (status[BIST_DONE] && status[READY] && !status[BIST_BUSY]) begin
                return;
            end
            wait_ring(2);
        end
        fail($sformatf("%s: BIST does not end, STATUS %h", what, status));
    endtask

    task automatic check_gap(string what);
        int unsigned state;
        longint first_dropped;
        longint last_dropped;
        state = 0;
        first_dropped = -1;
        last_dropped = -1;
        foreach (maybe_outcomes[i]) begin
            if (!maybe_outcomes[i].given) begin
                if (state == 2) begin
                    fail($sformatf("%s: key at edge %0d dropped after keys were accepted again", what,
                                   maybe_outcomes[i].edge_number));
                end
                if (state == 0) begin
                    first_dropped = maybe_outcomes[i].edge_number;
                end
                state = 1;
                last_dropped = maybe_outcomes[i].edge_number;
            end else if (state == 1) begin
                state = 2;
            end
        end
        if (first_dropped < 0) begin
            fail($sformatf("%s: no key was dropped", what));
        end else begin
            $display("FIGURE bist_cycles %0d", last_dropped - first_dropped + 1);
            if (last_dropped - first_dropped + 1 < BIST_CYCLES * 9 / 10 ||
                last_dropped - first_dropped + 1 > BIST_CYCLES * 11 / 10) begin
                fail($sformatf("%s: keys were dropped for %0d cycles, the test takes about %0d", what,
                               last_dropped - first_dropped + 1, BIST_CYCLES));
            end
        end
        maybe_outcomes.delete();
    endtask

    task automatic after_bist_checks(string what);
        expect_register(REG_BIST_RESULT, '1, 32'h0, {what, ", BIST_RESULT"});
        expect_register(REG_STATUS, 32'h1f, 32'h0d, {what, ", STATUS"});
        traffic(TRAFFIC_GAPS, 30);
        wait_core(200);
        push_command(ternary_clear(0, 10'd700));
        push_command(rule_clear(5, 1, 10'd205));
        push_command(node_write(3, 0, make_node(8'd0, '{3, 4}, random.next())));
        wait_commands({what, ", commands after BIST"});
        wait_core(100);
    endtask

    // every key of the pool once, in order, in back-to-back cycles
    task automatic play_in_order(pool_entry_t entries [$]);
        drain();
        key_pool = entries;
        random_percent = 0;
        pool_next = 0;
        pool_in_order = 1;
        traffic(TRAFFIC_FULL);
        while (pool_next < entries.size()) begin
            @(negedge core_clk);
        end
        drain();
        pool_in_order = 0;
        key_pool.delete();
    endtask

    function automatic bit [63:0] random_node();
        int unsigned count;
        int unsigned width;
        int unsigned start;
        int unsigned selector [$];
        bit taken [128];
        count = random.between(1, 8);
        width = 128 >> (2 * random.below(3));
        start = width * random.below(128 / width);
        taken = '{default: 0};
        for (int i = 0; i < count; i++) begin
            int unsigned pick;
            pick = start + random.below(width);
            while (taken[pick]) begin
                pick = start + (pick + 1 - start) % width;
            end
            taken[pick] = 1;
        end
        foreach (taken[i]) begin
            if (taken[i]) begin
                selector.push_back(i);
            end
        end
        return make_node(8'(random.next()), selector, random.next());
    endfunction

    // Each slot holds a port rule in a bucket of its own, beside a catch-all
    // rule of low priority in the next slot. Both port ranges take four
    // bound pairs in turn, so that every bound bit is seen at 0 and at 1, and
    // the keys sit on each bound and one bit away from it.
    task automatic run_port_bounds();
        pool_entry_t pool [$];
        bit [15:0] lows [4];
        bit [15:0] highs [4];
        bit [15:0] bound;
        bit [127:0] key;
        bit [127:0] probe;
        bit [9:0] identifier [4];
        lows = '{16'h5555, 16'h2aaa, 16'haaaa, 16'h0001};
        highs = '{16'haaaa, 16'hd555, 16'hd555, 16'h5555};
        build_flag_tree();
        for (int s = 0; s < 4; s++) begin
            push_command(rule_write(4 + s, (s + 1) % 4, make_rule(10'(10'h3fc + s), 12'd1, 16'(16'he000 + s), 32'h0,
                                                                  6'd0, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0,
                                                                  16'hffff, 8'd0, 1'b1)));
        end
        for (int c = 0; c < 4; c++) begin
            for (int s = 0; s < 4; s++) begin
                if (c > 0) begin
                    push_command(rule_clear(4 + s, s, identifier[s]));
                end
                identifier[s] = ((c % 2 == 1) ? 10'h155 : 10'h2aa) ^ 10'(s << 4);
                push_command(rule_write(4 + s, s, make_rule(identifier[s], 12'(3000 + s), 16'(16'hd000 + 16 * c + s),
                                                            32'h0a0b_0000, 6'd16, 32'h0, 6'd0, lows[c], highs[c],
                                                            lows[3 - c], highs[3 - c], 8'd17, 1'b0)));
            end
            wait_commands("port bounds");
            pool.delete();
            for (int s = 0; s < 4; s++) begin
                key = steer(make_key(32'h0a0b_1234, 32'h0c0d_0001, lows[c], lows[3 - c], 8'd17, 12'd1, 4'd2, 8'h00),
                            4 + s);
                for (int b = 0; b < 4; b++) begin
                    case (b)
                        0: bound = lows[c];
                        1: bound = highs[c];
                        2: bound = lows[3 - c];
                        default: bound = highs[3 - c];
                    endcase
                    for (int i = -2; i < 16; i++) begin
                        probe = key;
                        case (i)
                            -2: probe[((b < 2) ? 48 : 32) +: 16] = bound - 16'd1;
                            -1: probe[((b < 2) ? 48 : 32) +: 16] = bound + 16'd1;
                            default: probe[((b < 2) ? 48 : 32) +: 16] = bound ^ (16'd1 << i);
                        endcase
                        pool.push_back(pool_key(probe));
                    end
                    probe = key;
                    probe[((b < 2) ? 48 : 32) +: 16] = bound;
                    pool.push_back(pool_key(probe, identifier[s]));
                end
            end
            play_in_order(pool);
        end
        for (int s = 0; s < 4; s++) begin
            push_command(rule_clear(4 + s, s, identifier[s]));
        end
        wait_commands("port bounds cleared");
    endtask

    // Entry e cares only for key bit e, so a key with two of the low 24 bits
    // set meets exactly that pair. The first four passes write in ascending
    // and descending order, with the entry written later winning every pair
    // and then losing it. The last pass writes in a random order with
    // priorities from a narrow range, so that many pairs tie and fall to the
    // rule ID.
    task automatic run_ternary_pairs();
        pool_entry_t pool [$];
        int unsigned order [TERNARY_ENTRIES];
        bit [11:0] priority_level;
        bit [127:0] mask;
        bit [127:0] key;
        for (int phase = 0; phase < 5; phase++) begin
            foreach (order[i]) begin
                order[i] = (phase % 2 == 1) ? TERNARY_ENTRIES - 1 - i : i;
            end
            if (phase == 4) begin
                for (int i = TERNARY_ENTRIES - 1; i > 0; i--) begin
                    int unsigned j;
                    int unsigned held;
                    j = random.below(i + 1);
                    held = order[i];
                    order[i] = order[j];
                    order[j] = held;
                end
            end
            foreach (order[i]) begin
                mask = '0;
                mask[order[i]] = 1'b1;
                if (phase == 4) begin
                    priority_level = 12'(100 + random.below(6));
                end else begin
                    priority_level = 12'(100 + ((phase < 2) ? i : TERNARY_ENTRIES - 1 - i));
                end
                push_command(ternary_write(order[i], 10'(870 + 24 * phase + order[i]), priority_level,
                                           16'(16'h8000 + 256 * phase + order[i]), mask, mask));
            end
            wait_commands("ternary pairs");
            pool.delete();
            for (int a = 0; a < TERNARY_ENTRIES; a++) begin
                for (int b = a; b < TERNARY_ENTRIES; b++) begin
                    key = random.wide();
                    key[23:0] = '0;
                    key[a] = 1'b1;
                    key[b] = 1'b1;
                    pool.push_back(pool_key(key));
                end
            end
            play_in_order(pool);
        end
    endtask

    // every entry cares for every bit, and each key is an entry's value with one bit changed
    task automatic run_ternary_near_misses();
        pool_entry_t pool [$];
        bit [127:0] value [TERNARY_ENTRIES];
        bit [127:0] key;
        for (int e = TERNARY_ENTRIES - 1; e >= 0; e--) begin
            value[e] = random.wide();
            push_command(ternary_write(e, 10'(990 + e), 12'(200 + e), 16'(16'h9000 + e), value[e], '1));
        end
        wait_commands("near-miss entries");
        pool.delete();
        for (int e = 0; e < TERNARY_ENTRIES; e++) begin
            pool.push_back(pool_key(value[e], 990 + e));
            for (int i = 0; i < 128; i++) begin
                key = value[e];
                key[i] = ~key[i];
                pool.push_back(pool_key(key));
            end
        end
        play_in_order(pool);
    endtask

    // A random node at every index of every level, with one to eight used
    // selectors and a run that stops at a random later selector, and a
    // distinct catch-all rule in every bucket, so that the rule ID of each
    // result names the bucket that the key reached.
    task automatic run_tree_sweep();
        pool_entry_t pool [$];
        set_pool(pool, 100);
        traffic(TRAFFIC_GAPS, 30);
        for (int b = 0; b < 256; b++) begin
            push_command(rule_write(b, (b + 2) % 4, make_rule(10'(3 * b + 97), 12'(random.below(1000)), 16'(random.next()),
                                                              32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff, 16'd0,
                                                              16'hffff, 8'd0, 1'b1)));
        end
        push_command(root_write(random_node()));
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < 256; i++) begin
                push_command(node_write(level, i, random_node()));
            end
        end
        wait_commands("tree sweep");
        drain();
        traffic(TRAFFIC_FULL);
        wait_core(4000);
        drain();
        run_selector_sweep();
    endtask

    // A node that passes its own index on, since its one used selector
    // reads key bit 0, which the selector sweep holds low.
    function automatic bit [63:0] through_node(int unsigned index);
        return {8'(index), 56'd0};
    endfunction

    // count ascending selectors on key bits from first_bit up, within one
    // group of sixteen bits when group is not negative
    function automatic bit [63:0] sweep_node(steatite_random generator, int unsigned count, int group,
                                             int unsigned first_bit);
        int unsigned low;
        int unsigned high;
        int unsigned pick;
        int unsigned selector [$];
        bit taken [128];
        low = first_bit;
        high = 127;
        if (group >= 0) begin
            low = (16 * group > first_bit) ? 16 * group : first_bit;
            high = 16 * group + 15;
        end
        taken = '{default: 0};
        for (int i = 0; i < count; i++) begin
            pick = low + generator.below(high - low + 1);
            while (taken[pick]) begin
                pick = (pick == high) ? low : pick + 1;
            end
            taken[pick] = 1;
        end
        foreach (taken[i]) begin
            if (taken[i]) begin
                selector.push_back(i);
            end
        end
        return make_node(8'(generator.next()), selector, generator.next());
    endfunction

    // every value of the node's used key bits, at least 64 keys, with the
    // other bits random; route, when not negative, goes into key bits 4:1
    function automatic void sweep_keys(steatite_random generator, bit [63:0] node, int route,
                                       ref pool_entry_t pool [$]);
        int unsigned count;
        int unsigned repeats;
        bit [127:0] key;
        count = used_selectors(node);
        repeats = (count >= 6) ? 1 : 64 >> count;
        for (int r = 0; r < repeats; r++) begin
            for (int k = 0; k < (1 << count); k++) begin
                key = generator.wide();
                for (int i = 0; i < count; i++) begin
                    key[node[7 * i +: 7]] = k[i];
                end
                key[0] = 1'b0;
                if (route >= 0) begin
                    key[4:1] = 4'(route);
                end
                pool.push_back(pool_key(key));
            end
        end
    endfunction

    // Sixteen node shapes at the root and at each level, over the random
    // tree: eight used selectors within each group of sixteen key bits, and
    // runs of one to eight selectors spread over the key, each ended by a
    // lower selector. The keys take every child index of every shape, and a
    // wrong index leads to another random node below.
    task automatic run_selector_sweep();
        pool_entry_t pool [$];
        bit [63:0] node [16];
        int unsigned start;
        steatite_random generator;
        generator = new(64'(seed) + 64'd31);
        reuse_push_low = 1;

        // root, one shape at a time
        for (int c = 0; c < 16; c++) begin
            node[c] = sweep_node(generator, (c < 8) ? 8 : c - 7, (c < 8) ? c : -1, 1);
            push_command(root_write(node[c]));
            wait_commands("root shapes");
            pool.delete();
            sweep_keys(generator, node[c], -1, pool);
            play_in_order(pool);
        end

        // Each level takes its shapes side by side. The root reads key bits
        // 4:1, and the levels above pass the index on.
        for (int level = 0; level < 4; level++) begin
            start = generator.below(256);
            push_command(root_write(make_node(8'(start), '{1, 2, 3, 4}, '0)));
            for (int c = 0; c < 16; c++) begin
                for (int above = 0; above < level; above++) begin
                    push_command(node_write(above, (start + c) % 256, through_node((start + c) % 256)));
                end
                node[c] = sweep_node(generator, (c < 8) ? 8 : c - 7, (c < 8) ? c : -1, 5);
                push_command(node_write(level, (start + c) % 256, node[c]));
            end
            wait_commands("node shapes");
            pool.delete();
            for (int c = 0; c < 16; c++) begin
                sweep_keys(generator, node[c], c, pool);
            end
            play_in_order(pool);
        end
        reuse_push_low = 0;
    endtask

    // lookup corners on the empty tables that the march leaves
    task automatic run_lookup_corners();
        push_command(rule_clear(7, 1, 10'd961));
        run_port_bounds();
        run_ternary_pairs();
        run_ternary_near_misses();
        run_tree_sweep();
        check_flags("after the lookup corners");
        check_counters("after the lookup corners");
    endtask

    task automatic run_bist();
        bit [31:0] status;
        bit [31:0] count_before;
        bit busy_seen;
        bit ran;
        int unsigned before_start;
        int unsigned cleared;
        int unsigned executed;
        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);
        drain();
        clear_flags();

        // C16: a start, then a ring reset within two cycles; whether the test ran is read from the lookups
        read_register(REG_COMMAND_COUNT, count_before);
        before_start = versions.latest();
        cleared = versions.clear_tables();
        host_table = versions.latest_state().copy();
        write_register(REG_CONTROL, 32'h1);
        ring_flush();
        ring_reset_assert();
        wait_ring(3);
        ring_reset_release();
        wait_ring(100);
        for (int polls = 0; polls < 1000; polls++) begin
            read_register(REG_STATUS, status);
            if (status[READY] && !status[BIST_BUSY] && !status[FIFO_CLEARING]) begin
                break;
            end
            wait_ring(2);
        end
        if (!status[READY] || status[BIST_BUSY] || status[FIFO_CLEARING]) begin
            fail($sformatf("STATUS %h: no return to ready after a start and a ring reset", status));
        end
        pushes_refused = 0;
        random_percent = 0;
        traffic(TRAFFIC_GAPS, 20);
        wait_core(100);
        drain();
        ran = last_version >= cleared;
        if (!ran) begin
            versions.discard_after(before_start);
            host_table = versions.latest_state().copy();
        end
        version_floor = versions.latest();
        wait_mirror();
        read_register(REG_STATUS, status);
        if (status[BIST_PASS] != ran) begin
            fail($sformatf("STATUS %h, but the lookups show that BIST ran (%0d)", status, ran));
        end
        if (ran) begin
            $display("BIST start with a ring reset: the test ran");
        end else begin
            $display("BIST start with a ring reset: the start was withdrawn");
        end
        read_free(free_estimate);
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        push_command(rule_write(6, 1, make_rule(10'd960, 12'd4000, 16'h0960, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                               16'd0, 16'hffff, 8'd0, 1'b1)));
        wait_commands("after a start and a ring reset");
        executed_since(count_before, executed);
        if (executed != 1) begin
            fail($sformatf("%0d commands ran after a start and a ring reset, expected 1", executed));
        end
        wait_core(150);

        // a core reset so that bist_done starts low
        drain();
        core_reset_assert();
        wait_core(40);
        core_reset_release();
        wait_ready("core reset before BIST");
        take_baseline();
        clear_flags();
        load_small_tables();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);
        drain();

        // the test itself, with a push as soon as bist_done is seen (C17)
        version_floor = versions.clear_tables();
        host_table = versions.latest_state().copy();
        write_register(REG_CONTROL, 32'h1);
        busy_seen = 0;
        for (int polls = 0; polls < 1000; polls++) begin
            read_register(REG_STATUS, status);
            busy_seen |= status[BIST_BUSY];
            if (status[BIST_DONE]) begin
                break;
            end
        end
        if (!status[BIST_DONE]) begin
            fail($sformatf("STATUS %h: BIST does not end", status));
        end
        pushes_refused = 0;
        push_command(rule_write(7, 1, make_rule(10'd961, 12'd4000, 16'h0961, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                               16'd0, 16'hffff, 8'd0, 1'b1)));
        wait_commands("a push as soon as bist_done is seen");
        if (!busy_seen) begin
            fail("bist_busy was never seen");
        end
        wait_mirror();
        read_register(REG_STATUS, status);
        if (!status[BIST_PASS]) begin
            fail($sformatf("BIST fails, STATUS %h", status));
        end
        after_bist_checks("after BIST");
        drain();
        check_flags("after BIST");
        check_counters("after BIST");
        run_lookup_corners();
    endtask

    task automatic run_bist_busy();
        bit [31:0] status;
        bit busy_seen;
        command_t open;
        command_t waiting;
        int unsigned clear_version;

        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);
        clear_flags();

        // refused while a command is open
        traffic(TRAFFIC_FULL);
        wait_core(4);
        ring_flush();
        wait_commands("before BIST");
        open = ternary_write(9, 10'd930, 12'd4000, 16'h0930, '0, '0);
        push_first(open);
        push_next(open.word[1]);
        write_register(REG_CONTROL, 32'h1);
        expect_bist_refused = 1;
        for (int w = 2; w < 5; w++) begin
            push_next(open.word[w]);
        end
        check_flags("BIST start with a command open");
        clear_flags();

        // refused by the core while its engine holds that command, waiting for a slot
        wait_core(300);
        write_register(REG_CONTROL, 32'h1);
        expect_bist_refused = 1;
        check_flags("BIST start with a command in the engine");
        clear_flags();

        // C4: refused when the start follows a commit in the next frame
        push_command(ternary_write(10, 10'd932, 12'd4001, 16'h0932, '0, '0));
        write_register(REG_CONTROL, 32'h1);
        expect_bist_refused = 1;
        check_flags("BIST start right behind a commit");
        wait_core(300);
        clear_flags();

        // idle cycles let both commands run, then BIST under keys in every cycle
        traffic(TRAFFIC_GAPS, 20);
        wait_commands("before the accepted BIST start");
        traffic(TRAFFIC_FULL);
        wait_mirror();
        maybe_outcomes.delete();
        bist_window = 1;
        clear_version = versions.clear_tables();
        host_table = versions.latest_state().copy();
        write_register(REG_CONTROL, 32'h1);
        for (int polls = 0; polls < 200; polls++) begin
            read_register(REG_STATUS, status);
            if (status[BIST_BUSY]) begin
                break;
            end
        end
        if (!status[BIST_BUSY]) begin
            fail("BIST did not start under keys in every cycle");
        end
        waiting = rule_write(2, 2, make_rule(10'd931, 12'd4000, 16'h0931, 32'h0, 6'd0, 32'h0, 6'd0, 16'd0, 16'hffff,
                                            16'd0, 16'hffff, 8'd0, 1'b1));
        pushes_refused = 1;
        push_command(waiting);
        pushes_refused = 0;
        wait_bist("BIST under keys", status, busy_seen);
        if (!status[BIST_PASS]) begin
            fail($sformatf("BIST fails under keys, STATUS %h", status));
        end
        version_floor = clear_version;
        bist_window = 0;
        wait_core(RESULT_OVERDUE + 4);
        check_gap("BIST under keys");
        check_flags("push during BIST");
        clear_flags();
        take_baseline();
        after_bist_checks("after BIST under keys");
        drain();
        check_counters("after BIST under keys");
    endtask

    // The macro that +stuck_macro names reads its top bit as 1, and the
    // march must flag that macro alone. The tables stay empty, so the bit
    // changes no lookup.
    task automatic run_bist_fault();
        string macro_path [10];
        string stuck_name;
        bit [31:0] expected;
        bit [31:0] status;
        bit busy_seen;
        for (int k = 0; k < 4; k++) begin
            macro_path[k] = $sformatf("u_lookup.u_tree_engine.g_level[%0d].u_memory.u_macro", k);
            macro_path[4 + k] = $sformatf("u_lookup.u_leaf_match.g_slot[%0d].u_memory.u_macro", k);
        end
        macro_path[8] = "u_location_map.u_macro";
        macro_path[9] = "u_cmd_fifo.u_ram.u_macro";
        expected = '0;
        void'($value$plusargs("stuck_macro=%s", stuck_name));
        foreach (macro_path[i]) begin
            expected[i] = macro_path[i] == stuck_name;
        end
        if (expected == 0) begin
            fail($sformatf("+stuck_macro=%s names no macro", stuck_name));
        end

        traffic(TRAFFIC_GAPS, 20);
        wait_core(300);
        drain();
        version_floor = versions.clear_tables();
        host_table = versions.latest_state().copy();
        write_register(REG_CONTROL, 32'h1);
        wait_bist("BIST with a stuck bit", status, busy_seen);
        if (!busy_seen || status[BIST_PASS]) begin
            fail($sformatf("STATUS %h after BIST with a stuck bit", status));
        end
        expect_register(REG_BIST_RESULT, '1, expected, "BIST_RESULT with a stuck bit");
        traffic(TRAFFIC_GAPS, 20);
        wait_core(300);
        drain();
        check_flags("after BIST with a stuck bit");
        check_counters("after BIST with a stuck bit");
    endtask

    task automatic run_shift();
        bit [1:0] phase;
        int unsigned group;
        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(150);
        drain();

        // outputs mean nothing from here until both resets
        results_checked = 0;
        ring_checked = 0;
        pending.delete();
        test_mode = 1'b1;
        test_scan_en = 1'b1;
        test_scan_in = 16'h5555;
        #(test_period);
        if (test_phase !== 2'b00) begin
            fail($sformatf("test_phase %b before the first test_clk edge", test_phase));
        end

        // shift, each group's inputs changing as its own clock falls
        for (int k = 1; k <= 400; k++) begin
            test_clk = 1'b1;
            #(test_period / 2.0);
            phase[0] = ((k - 1) % 4) < 2;
            phase[1] = ((k + 2) % 4) < 2;
            if (test_phase !== phase) begin
                fail($sformatf("test_phase %b after test_clk edge %0d, expected %b", test_phase, k, phase));
            end
            group = (k + 1) % 4;
            test_scan_in[4 * group +: 4] = ~test_scan_in[4 * group +: 4];
            test_clk = 1'b0;
            #(test_period / 2.0);
        end

        // back to function
        test_scan_en = 1'b0;
        #(test_period);
        test_mode = 1'b0;
        #(test_period);
        if (test_phase !== 2'b00 || test_scan_out !== 16'h0000) begin
            fail($sformatf("test_phase %b and test_scan_out %h with test_mode low", test_phase, test_scan_out));
        end
        core_reset_assert();
        ring_reset_assert();
        wait_ring(8);
        ring_checked = 1;
        ring_reset_release();
        wait_core(40);
        results_checked = 1;
        core_reset_release();
        wait_ready("after shift");
        take_baseline();
        clear_flags();
        load_small_tables();
        small_pool();
        traffic(TRAFFIC_GAPS, 20);
        wait_core(300);
        drain();
        check_counters("after shift");
    endtask

    // each run in its own process, which keeps the generated code of each one apart
    bit started = '0;
    bit finished = '0;

    initial begin
        wait (started);
        if (test_name == "workload") begin
            run_workload();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "updates") begin
            run_updates();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "ring") begin
            run_ring();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "fifo") begin
            run_fifo();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "core_reset") begin
            run_core_reset();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "ring_reset") begin
            run_ring_reset();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "bist") begin
            run_bist();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "bist_busy") begin
            run_bist_busy();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "bist_fault") begin
            run_bist_fault();
            finished = 1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "shift") begin
            run_shift();
            finished = 1;
        end
    end

    // scan outputs and the shift clocks stay low in the functional modes
    always @(negedge core_clk) begin
        if (results_checked && test_mode === 1'b0 && (test_scan_out !== 16'h0000 || test_phase !== 2'b00)) begin
            fail($sformatf("test_scan_out %h and test_phase %b while test_mode is low", test_scan_out, test_phase));
        end
    end

    initial begin
        real limit_ns;
        limit_ns = 200000.0;
        #(limit_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random = new(64'(seed));
        traffic_random = new(64'(seed) + 64'd977);
        versions = new();
        host_table = new();
        $display("steatite_pcl_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

        start_up();
        case (test_name)
            "workload",
            "updates",
            "ring",
            "fifo",
            "core_reset",
            "ring_reset",
            "bist",
            "bist_busy",
            "bist_fault",
            "shift": begin
                started = 1;
                wait (finished);
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        drain();
        ring_flush();
        wait_command_accesses();
        $display("macro enables: %0d enabled edges checked", enables_checked);

        if (latency_seen < 0) begin
            fail("no lookup result was seen");
        end else begin
            $display("FIGURE latency_cycles %0d", latency_seen);
        end
        foreach (pending[i]) begin
            if (pending[i].mode == KEY_MUST) begin
                fail($sformatf("no result for key tag %h sampled at edge %0d", pending[i].tag, pending[i].edge_number));
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
