`timescale 1ns/1ps

package steatite_stimulus_pkg;

    import steatite_reference_pkg::*;

    // Stimulus uses its own generator so that both simulators, and the
    // netlist runs that reseed $urandom, see the same sequence for a seed.
    class steatite_random;

        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == '0) begin
                state = 64'h1;
            end
        endfunction

        function bit [63:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state * 64'h2545_f491_4f6c_dd1d;
        endfunction

        function int unsigned below(int unsigned limit);
            return int'(next() % 64'(limit));
        endfunction

        function int unsigned between(int unsigned low, int unsigned high);
            return low + below(high - low + 1);
        endfunction

        function bit [127:0] wide();
            return {next(), next()};
        endfunction

        function bit chance(int unsigned percent);
            return below(100) < percent;
        endfunction

    endclass

    function automatic bit [127:0] make_key(bit [31:0] source, bit [31:0] destination, bit [15:0] source_port,
                                            bit [15:0] destination_port, bit [7:0] protocol, bit [11:0] vlan,
                                            bit [3:0] virtual_port, bit [7:0] flags);
        return {source, destination, source_port, destination_port, protocol, vlan, virtual_port, flags};
    endfunction

    function automatic bit [255:0] make_rule(bit [9:0] id, bit [11:0] priority_level, bit [15:0] action,
                                             bit [31:0] source, bit [5:0] source_length,
                                             bit [31:0] destination, bit [5:0] destination_length,
                                             bit [15:0] source_low, bit [15:0] source_high,
                                             bit [15:0] destination_low, bit [15:0] destination_high,
                                             bit [7:0] protocol, bit any_protocol);
        bit [255:0] word;
        word = '0;
        word[0] = 1'b1;
        word[10:1] = id;
        word[22:11] = priority_level;
        word[38:23] = action;
        word[70:39] = source;
        word[76:71] = source_length;
        word[108:77] = destination;
        word[114:109] = destination_length;
        word[130:115] = source_low;
        word[146:131] = source_high;
        word[162:147] = destination_low;
        word[178:163] = destination_high;
        word[186:179] = protocol;
        word[187] = any_protocol;
        return word;
    endfunction

    // Selectors past the ascending run are filled with a terminator and
    // noise, so that every node also checks the end-of-list rule.
    function automatic bit [63:0] make_node(bit [7:0] base, int unsigned selector [$], bit [63:0] noise);
        bit [63:0] node;
        bit [6:0] last;
        node = noise;
        node[63:56] = base;
        for (int i = 0; i < selector.size(); i++) begin
            node[7 * i +: 7] = 7'(selector[i]);
        end
        if (selector.size() < 8) begin
            last = node[7 * (selector.size() - 1) +: 7];
            node[7 * selector.size() +: 7] = (last >= 7'(noise[2:0])) ? last - 7'(noise[2:0]) : '0;
        end
        return node;
    endfunction

    function automatic bit [63:0] make_header(bit [3:0] opcode, bit [9:0] id, bit [4:0] entry, bit [7:0] index,
                                              bit [1:0] place, bit [11:0] priority_level, bit [15:0] action);
        bit [63:0] header;
        header = '0;
        header[63:60] = opcode;
        header[59:57] = 3'(opcode_length(opcode));
        header[56:47] = id;
        header[46:42] = entry;
        header[41:34] = index;
        header[33:32] = place;
        header[31:20] = priority_level;
        header[19:4] = action;
        return header;
    endfunction

    // command builders
    function automatic command_t ternary_write(int unsigned entry, bit [9:0] id, bit [11:0] priority_level,
                                               bit [15:0] action, bit [127:0] value, bit [127:0] mask);
        command_t command;
        command.length = 5;
        command.word[0] = make_header(TERN_WRITE, id, 5'(entry), '0, '0, priority_level, action);
        command.word[1] = value[127:64];
        command.word[2] = value[63:0];
        command.word[3] = mask[127:64];
        command.word[4] = mask[63:0];
        return command;
    endfunction

    function automatic command_t ternary_clear(int unsigned entry, bit [9:0] id);
        command_t command;
        command.length = 1;
        command.word = '{default: '0};
        command.word[0] = make_header(TERN_CLEAR, id, 5'(entry), '0, '0, '0, '0);
        return command;
    endfunction

    function automatic command_t rule_write(int unsigned bucket, int unsigned slot, bit [255:0] word);
        command_t command;
        command.length = 5;
        command.word[0] = make_header(RULE_WRITE, word[10:1], '0, 8'(bucket), 2'(slot), '0, '0);
        command.word[1] = word[255:192];
        command.word[2] = word[191:128];
        command.word[3] = word[127:64];
        command.word[4] = word[63:0];
        return command;
    endfunction

    function automatic command_t rule_clear(int unsigned bucket, int unsigned slot, bit [9:0] id);
        command_t command;
        command.length = 1;
        command.word = '{default: '0};
        command.word[0] = make_header(RULE_CLEAR, id, '0, 8'(bucket), 2'(slot), '0, '0);
        return command;
    endfunction

    function automatic command_t node_write(int unsigned level, int unsigned index, bit [63:0] node);
        command_t command;
        command.length = 2;
        command.word = '{default: '0};
        command.word[0] = make_header(NODE_WRITE, '0, '0, 8'(index), 2'(level), '0, '0);
        command.word[1] = node;
        return command;
    endfunction

    function automatic command_t root_write(bit [63:0] node);
        command_t command;
        command.length = 2;
        command.word = '{default: '0};
        command.word[0] = make_header(ROOT_WRITE, '0, '0, '0, '0, '0, '0);
        command.word[1] = node;
        return command;
    endfunction

    // ternary form of a rule on a source prefix, protocol and a port prefix
    function automatic bit [127:0] prefix_mask(int unsigned high_bit, int unsigned length);
        bit [127:0] mask;
        mask = '0;
        for (int i = 0; i < length; i++) begin
            mask[high_bit - i] = 1'b1;
        end
        return mask;
    endfunction

endpackage
