module steatite_ternary_entry (
    input  logic         clk,
    input  logic         test_enable,
    input  logic [127:0] key,
    output logic [3:0]   match,

    input  logic         load_pattern,
    input  logic         load_fields,
    input  logic [127:0] must_be_one_in,
    input  logic [127:0] must_be_zero_in,
    input  logic         valid_in,
    input  logic [9:0]   rule_id_in,
    input  logic [11:0]  priority_in,
    input  logic [15:0]  action_in,

    output logic         valid,
    output logic [9:0]   rule_id,
    output logic [11:0]  rule_priority,
    output logic [15:0]  action
);

    logic         pattern_clk;
    logic         fields_clk;
    logic [127:0] must_be_one;
    logic [127:0] must_be_zero;

    steatite_clock_gate u_pattern_gate (
        .clk         (clk),
        .enable      (load_pattern),
        .test_enable (test_enable),
        .gated_clk   (pattern_clk)
    );

    steatite_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (load_fields),
        .test_enable (test_enable),
        .gated_clk   (fields_clk)
    );

    // value and mask are held as the bits that must be one and must be zero,
    // so each key bit costs one and-or gate against the shared key and its inverse
    always_ff @(posedge pattern_clk) begin
        must_be_one  <= must_be_one_in;
        must_be_zero <= must_be_zero_in;
        valid        <= valid_in;
    end

    always_ff @(posedge fields_clk) begin
        rule_id       <= rule_id_in;
        rule_priority <= priority_in;
        action        <= action_in;
    end

    // The compare ends in one partial match for each 32-bit quarter of the key, and the select joins the
    // four in cycle 2, so the wire between the quarters leaves the broadcast cycle.
    for (genvar q = 0; q < 4; q++) begin : g_quarter
        logic quarter_match;

        assign quarter_match = ~|((must_be_one[32*q +: 32] & ~key[32*q +: 32]) | (must_be_zero[32*q +: 32] & key[32*q +: 32]));

        if (q == 0) begin : g_valid
            assign match[q] = valid & quarter_match;
        end else begin : g_plain
            assign match[q] = quarter_match;
        end
    end

endmodule
