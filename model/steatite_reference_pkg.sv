`timescale 1ns/1ps

package steatite_reference_pkg;

    localparam int TERNARY_ENTRIES = 24;
    localparam int LEVELS = 4;
    localparam int NODES = 256;
    localparam int SLOTS = 4;
    localparam int RULE_IDS = 1024;
    localparam int LATENCY = 13;
    localparam int TERNARY_COPIES_MAX = 31;
    localparam int TREE_COPIES_MAX = 1023;

    localparam bit [3:0] TERN_WRITE = 4'd1;
    localparam bit [3:0] TERN_CLEAR = 4'd2;
    localparam bit [3:0] RULE_WRITE = 4'd3;
    localparam bit [3:0] RULE_CLEAR = 4'd4;
    localparam bit [3:0] NODE_WRITE = 4'd5;
    localparam bit [3:0] ROOT_WRITE = 4'd6;

    typedef struct {
        int unsigned length;
        bit [63:0] word [5];
    } command_t;

    typedef struct {
        bit [127:0] value;
        bit [127:0] mask;
        bit valid;
        bit [9:0] rule_id;
        bit [11:0] priority_level;
        bit [15:0] action;
    } ternary_entry_t;

    typedef struct {
        bit hit;
        bit [9:0] rule_id;
        bit [11:0] priority_level;
        bit [15:0] action;
    } candidate_t;

    typedef struct packed {
        bit hit;
        bit [9:0] rule_id;
        bit [15:0] action;
    } result_t;

    typedef enum {
        ENGINE_NONE,
        ENGINE_TERNARY,
        ENGINE_TREE
    } engine_e;

    // command fields
    function automatic bit [3:0] header_opcode(bit [63:0] header);
        return header[63:60];
    endfunction

    function automatic int unsigned header_length(bit [63:0] header);
        return header[59:57];
    endfunction

    function automatic int unsigned opcode_length(bit [3:0] opcode);
        case (opcode)
            TERN_WRITE: return 5;
            TERN_CLEAR: return 1;
            RULE_WRITE: return 5;
            RULE_CLEAR: return 1;
            NODE_WRITE: return 2;
            ROOT_WRITE: return 2;
            default: return 0;
        endcase
    endfunction

    // a first word that the push side refuses
    function automatic bit header_refused(bit [63:0] header);
        int unsigned expected;
        expected = opcode_length(header_opcode(header));
        return expected == 0 || expected != header_length(header);
    endfunction

    // priority order shared by both engines and the merge
    function automatic bit beats(candidate_t challenger, candidate_t holder);
        if (!challenger.hit) begin
            return 0;
        end
        if (!holder.hit) begin
            return 1;
        end
        if (challenger.priority_level != holder.priority_level) begin
            return challenger.priority_level > holder.priority_level;
        end
        return challenger.rule_id < holder.rule_id;
    endfunction

    function automatic bit ternary_matches(ternary_entry_t entry, bit [127:0] key);
        return entry.valid && (((key ^ entry.value) & entry.mask) == '0);
    endfunction

    function automatic bit prefix_matches(bit [31:0] address, bit [31:0] prefix, bit [5:0] length);
        bit [31:0] mask;
        if (length == 0) begin
            return 1;
        end
        if (length >= 32) begin
            mask = '1;
        end else begin
            mask = ~(32'hffff_ffff >> length);
        end
        return ((address ^ prefix) & mask) == '0;
    endfunction

    function automatic bit rule_matches(bit [255:0] rule, bit [127:0] key);
        if (!rule[0]) begin
            return 0;
        end
        if (!prefix_matches(key[127:96], rule[70:39], rule[76:71])) begin
            return 0;
        end
        if (!prefix_matches(key[95:64], rule[108:77], rule[114:109])) begin
            return 0;
        end
        if (key[63:48] < rule[130:115] || key[63:48] > rule[146:131]) begin
            return 0;
        end
        if (key[47:32] < rule[162:147] || key[47:32] > rule[178:163]) begin
            return 0;
        end
        return rule[187] || key[31:24] == rule[186:179];
    endfunction

    function automatic candidate_t rule_candidate(bit [255:0] rule);
        candidate_t candidate;
        candidate.hit = 1;
        candidate.rule_id = rule[10:1];
        candidate.priority_level = rule[22:11];
        candidate.action = rule[38:23];
        return candidate;
    endfunction

    // selectors in use: the strictly ascending run from selector 0
    function automatic int unsigned used_selectors(bit [63:0] node);
        int unsigned count;
        count = 1;
        for (int i = 1; i < 8; i++) begin
            if (node[7 * i +: 7] > node[7 * (i - 1) +: 7]) begin
                count++;
            end else begin
                break;
            end
        end
        return count;
    endfunction

    function automatic bit [7:0] child_index(bit [63:0] node, bit [127:0] key);
        bit [7:0] index;
        int unsigned count;
        count = used_selectors(node);
        index = node[63:56];
        for (int i = 0; i < count; i++) begin
            if (key[node[7 * i +: 7]]) begin
                index = index + 8'(1 << i);
            end
        end
        return index;
    endfunction

    function automatic bit [127:0] selected_bits(bit [63:0] node);
        bit [127:0] bits;
        int unsigned count;
        bits = '0;
        count = used_selectors(node);
        for (int i = 0; i < count; i++) begin
            bits[node[7 * i +: 7]] = 1'b1;
        end
        return bits;
    endfunction

    class steatite_table;

        ternary_entry_t ternary [TERNARY_ENTRIES];
        bit [63:0] root;
        bit [63:0] node [LEVELS][NODES];
        bit [255:0] rule [SLOTS][NODES];
        bit [15:0] location [RULE_IDS];

        function new();
            clear();
        endfunction

        function void clear();
            foreach (ternary[e]) begin
                ternary[e] = '{default: '0};
            end
            root = '0;
            foreach (node[level, index]) begin
                node[level][index] = '0;
            end
            foreach (rule[slot, index]) begin
                rule[slot][index] = '0;
            end
            foreach (location[id]) begin
                location[id] = '0;
            end
        endfunction

        function steatite_table copy();
            steatite_table duplicate;
            duplicate = new();
            duplicate.ternary = ternary;
            duplicate.root = root;
            duplicate.node = node;
            duplicate.rule = rule;
            duplicate.location = location;
            return duplicate;
        endfunction

        // tree walk
        function bit [7:0] bucket_of(bit [127:0] key);
            bit [7:0] index;
            index = child_index(root, key);
            for (int level = 0; level < LEVELS; level++) begin
                index = child_index(node[level][index], key);
            end
            return index;
        endfunction

        // key bits that steer the walk
        function bit [127:0] route_bits(bit [127:0] key);
            bit [127:0] bits;
            bit [7:0] index;
            bits = selected_bits(root);
            index = child_index(root, key);
            for (int level = 0; level < LEVELS; level++) begin
                bits |= selected_bits(node[level][index]);
                index = child_index(node[level][index], key);
            end
            return bits;
        endfunction

        function candidate_t ternary_winner(bit [127:0] key);
            candidate_t best;
            candidate_t candidate;
            best = '{default: '0};
            for (int e = 0; e < TERNARY_ENTRIES; e++) begin
                if (ternary_matches(ternary[e], key)) begin
                    candidate.hit = 1;
                    candidate.rule_id = ternary[e].rule_id;
                    candidate.priority_level = ternary[e].priority_level;
                    candidate.action = ternary[e].action;
                    if (beats(candidate, best)) begin
                        best = candidate;
                    end
                end
            end
            return best;
        endfunction

        function candidate_t tree_winner(bit [127:0] key);
            candidate_t best;
            candidate_t candidate;
            bit [7:0] bucket;
            best = '{default: '0};
            bucket = bucket_of(key);
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (rule_matches(rule[slot][bucket], key)) begin
                    candidate = rule_candidate(rule[slot][bucket]);
                    if (beats(candidate, best)) begin
                        best = candidate;
                    end
                end
            end
            return best;
        endfunction

        function result_t lookup(bit [127:0] key, output engine_e engine);
            candidate_t from_ternary;
            candidate_t from_tree;
            candidate_t best;
            result_t result;
            from_ternary = ternary_winner(key);
            from_tree = tree_winner(key);
            if (beats(from_tree, from_ternary)) begin
                best = from_tree;
                engine = ENGINE_TREE;
            end else begin
                best = from_ternary;
                engine = from_ternary.hit ? ENGINE_TERNARY : ENGINE_NONE;
            end
            result.hit = best.hit;
            result.rule_id = best.hit ? best.rule_id : '0;
            result.action = best.hit ? best.action : '0;
            return result;
        endfunction

        // location map records
        function int unsigned ternary_copies(bit [9:0] id);
            return location[id][4:0];
        endfunction

        function int unsigned tree_copies(bit [9:0] id);
            return location[id][14:5];
        endfunction

        function void set_copies(bit [9:0] id, int unsigned ternary_count, int unsigned tree_count);
            location[id][4:0] = 5'(ternary_count);
            location[id][14:5] = 10'(tree_count);
            location[id][15] = ternary_count != 0 || tree_count != 0;
        endfunction

        // returns 1 when executed, 0 when flagged with no write
        function bit execute(command_t command);
            bit [63:0] header;
            bit [3:0] opcode;
            bit [9:0] id;
            bit [4:0] entry;
            bit [7:0] index;
            bit [1:0] place;
            bit [255:0] word;
            int unsigned old_count;
            int unsigned new_count;
            header = command.word[0];
            opcode = header_opcode(header);
            id = header[56:47];
            entry = header[46:42];
            index = header[41:34];
            place = header[33:32];
            if (header_refused(header) || command.length != header_length(header)) begin
                return 0;
            end
            case (opcode)
                TERN_WRITE: begin
                    if (entry >= TERNARY_ENTRIES) begin
                        return 0;
                    end

                    // the old rule loses a copy before the new one gains it
                    if (ternary[entry].valid) begin
                        old_count = ternary_copies(ternary[entry].rule_id);
                        if (old_count == 0) begin
                            return 0;
                        end
                        if (ternary[entry].rule_id != id) begin
                            new_count = ternary_copies(id);
                            if (new_count == TERNARY_COPIES_MAX) begin
                                return 0;
                            end
                            set_copies(ternary[entry].rule_id, old_count - 1, tree_copies(ternary[entry].rule_id));
                            set_copies(id, new_count + 1, tree_copies(id));
                        end
                    end else begin
                        new_count = ternary_copies(id);
                        if (new_count == TERNARY_COPIES_MAX) begin
                            return 0;
                        end
                        set_copies(id, new_count + 1, tree_copies(id));
                    end
                    ternary[entry].value = {command.word[1], command.word[2]};
                    ternary[entry].mask = {command.word[3], command.word[4]};
                    ternary[entry].valid = 1;
                    ternary[entry].rule_id = id;
                    ternary[entry].priority_level = header[31:20];
                    ternary[entry].action = header[19:4];
                end
                TERN_CLEAR: begin
                    if (entry >= TERNARY_ENTRIES) begin
                        return 0;
                    end
                    if (!ternary[entry].valid || ternary[entry].rule_id != id || ternary_copies(id) == 0) begin
                        return 0;
                    end
                    set_copies(id, ternary_copies(id) - 1, tree_copies(id));
                    ternary[entry].valid = 0;
                end
                RULE_WRITE: begin
                    word = {command.word[1], command.word[2], command.word[3], command.word[4]};
                    if (!word[0] || word[10:1] != id || tree_copies(id) == TREE_COPIES_MAX) begin
                        return 0;
                    end
                    set_copies(id, ternary_copies(id), tree_copies(id) + 1);
                    rule[place][index] = word;
                end
                RULE_CLEAR: begin
                    if (tree_copies(id) == 0) begin
                        return 0;
                    end
                    set_copies(id, ternary_copies(id), tree_copies(id) - 1);
                    rule[place][index] = '0;
                end
                NODE_WRITE: begin
                    node[place][index] = command.word[1];
                end
                ROOT_WRITE: begin
                    root = command.word[1];
                end
                default: begin
                    return 0;
                end
            endcase
            return 1;
        endfunction

    endclass

    // Every accepted command, and every clearing of the tables, makes a new
    // version. Identifiers only grow, so a version that was discarded is never
    // matched by a lookup that was recorded before the discard.
    class steatite_versions;

        steatite_table state [$];
        int unsigned identifier [$];
        int unsigned next_identifier;

        function new();
            steatite_table empty;
            empty = new();
            state.push_back(empty);
            identifier.push_back(0);
            next_identifier = 1;
        endfunction

        function int unsigned latest();
            return identifier[identifier.size() - 1];
        endfunction

        function steatite_table latest_state();
            return state[state.size() - 1];
        endfunction

        function int unsigned apply(command_t command, output bit executed);
            steatite_table next;
            next = latest_state().copy();
            executed = next.execute(command);
            state.push_back(next);
            identifier.push_back(next_identifier);
            next_identifier++;
            return latest();
        endfunction

        function int unsigned clear_tables();
            steatite_table empty;
            empty = new();
            state.push_back(empty);
            identifier.push_back(next_identifier);
            next_identifier++;
            return latest();
        endfunction

        // drop every version after the one kept, which becomes the latest
        function void discard_after(int unsigned kept);
            while (identifier.size() > 1 && identifier[identifier.size() - 1] > kept) begin
                void'(state.pop_back());
                void'(identifier.pop_back());
            end
        endfunction

        function void forget_before(int unsigned oldest);
            while (identifier.size() > 1 && identifier[1] <= oldest) begin
                void'(state.pop_front());
                void'(identifier.pop_front());
            end
        endfunction

        function steatite_table at(int unsigned version);
            for (int i = identifier.size() - 1; i >= 0; i--) begin
                if (identifier[i] <= version) begin
                    return state[i];
                end
            end
            return state[0];
        endfunction

        // the oldest version in the window whose answer equals the result seen
        function int find(bit [127:0] key, result_t seen, int unsigned low, int unsigned high, output engine_e engine);
            result_t expected;
            engine = ENGINE_NONE;
            for (int i = 0; i < identifier.size(); i++) begin
                if (identifier[i] > high) begin
                    break;
                end
                if (identifier[i] >= low || i + 1 == identifier.size() || identifier[i + 1] > low) begin
                    expected = state[i].lookup(key, engine);
                    if (expected == seen) begin
                        return (identifier[i] >= low) ? int'(identifier[i]) : int'(low);
                    end
                end
            end
            return -1;
        endfunction

    endclass

endpackage
