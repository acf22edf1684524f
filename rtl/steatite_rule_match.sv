module steatite_rule_match (
    input  logic [255:0] rule,
    input  logic [103:0] key,
    output logic         match,
    output logic [9:0]   rule_id,
    output logic [11:0]  rule_priority,
    output logic [15:0]  action
);

    logic [31:0] source_address;
    logic [31:0] destination_address;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0]  protocol;

    logic        valid;
    logic [31:0] source_prefix;
    logic [5:0]  source_length;
    logic [31:0] destination_prefix;
    logic [5:0]  destination_length;
    logic [15:0] source_port_low;
    logic [15:0] source_port_high;
    logic [15:0] destination_port_low;
    logic [15:0] destination_port_high;
    logic [7:0]  rule_protocol;
    logic        any_protocol;

    logic [31:0] source_mask;
    logic [31:0] destination_mask;
    logic        source_match;
    logic        destination_match;
    logic        ports_match;
    logic        protocol_match;

    // key fields, from bit 127 of the full key down to bit 24
    assign source_address      = key[103:72];
    assign destination_address = key[71:40];
    assign source_port         = key[39:24];
    assign destination_port    = key[23:8];
    assign protocol            = key[7:0];

    // rule word
    assign valid                 = rule[0];
    assign rule_id               = rule[10:1];
    assign rule_priority         = rule[22:11];
    assign action                = rule[38:23];
    assign source_prefix         = rule[70:39];
    assign source_length         = rule[76:71];
    assign destination_prefix    = rule[108:77];
    assign destination_length    = rule[114:109];
    assign source_port_low       = rule[130:115];
    assign source_port_high      = rule[146:131];
    assign destination_port_low  = rule[162:147];
    assign destination_port_high = rule[178:163];
    assign rule_protocol         = rule[186:179];
    assign any_protocol          = rule[187];

    // address bit b is compared when the length exceeds 31 - b
    for (genvar b = 0; b < 32; b++) begin : g_mask
        assign source_mask[b]      = source_length > 6'(31 - b);
        assign destination_mask[b] = destination_length > 6'(31 - b);
    end

    assign source_match      = ~|((source_address ^ source_prefix) & source_mask);
    assign destination_match = ~|((destination_address ^ destination_prefix) & destination_mask);

    assign ports_match = (source_port >= source_port_low) & (source_port <= source_port_high)
                       & (destination_port >= destination_port_low) & (destination_port <= destination_port_high);

    assign protocol_match = any_protocol | (protocol == rule_protocol);

    assign match = valid & source_match & destination_match & ports_match & protocol_match;

endmodule
