module steatite_key_pipeline (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         reset,

    input  logic         accept,
    input  logic         key_valid,
    input  logic [127:0] key_data,
    input  logic [15:0]  key_tag,

    output logic [127:0] key,
    output logic [127:0] tree_key,
    output logic [12:0]  stage_valid,
    output logic [15:0]  tag,

    input  logic         ternary_hit,
    input  logic [9:0]   ternary_rule_id,
    input  logic [11:0]  ternary_priority,
    input  logic [15:0]  ternary_action,
    output logic         held_hit,
    output logic [9:0]   held_rule_id,
    output logic [11:0]  held_priority,
    output logic [15:0]  held_action
);

    logic [15:0]        input_tag;
    logic [12:1]        stage_clk;
    logic [12:0][15:0]  tag_stage;
    logic [11:2][38:0]  winner_stage;

    // the input register is not gated, because key_valid arrives too late for a gate enable
    always_ff @(posedge clk) begin
        key       <= key_data;
        input_tag <= key_tag;
    end

    // The tree takes its own copy of the input register, so that the wire to the root select carries no
    // ternary load and has the whole of cycle 1. Synthesis keeps both copies.
    always_ff @(posedge clk) begin
        tree_key <= key_data;
    end

    assign tag_stage[0] = input_tag;

    // valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[11:0], key_valid & accept};
        end
    end

    for (genvar j = 1; j <= 12; j++) begin : g_stage
        logic [15:0] tag_copy;

        steatite_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[j-1]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[j])
        );

        always_ff @(posedge stage_clk[j]) begin
            tag_copy <= tag_stage[j-1];
        end

        assign tag_stage[j] = tag_copy;
    end

    // ternary winner held from cycle 2 to the merge
    assign winner_stage[2] = {ternary_hit, ternary_rule_id, ternary_priority, ternary_action};

    for (genvar j = 3; j <= 11; j++) begin : g_winner
        logic [38:0] winner_copy;

        always_ff @(posedge stage_clk[j]) begin
            winner_copy <= winner_stage[j-1];
        end

        assign winner_stage[j] = winner_copy;
    end

    assign tag = tag_stage[12];
    assign {held_hit, held_rule_id, held_priority, held_action} = winner_stage[11];

endmodule
