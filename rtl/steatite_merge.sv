module steatite_merge (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        reset,

    input  logic        merge_valid,
    input  logic        result_valid,

    input  logic        ternary_hit,
    input  logic [9:0]  ternary_rule_id,
    input  logic [11:0] ternary_priority,
    input  logic [15:0] ternary_action,
    input  logic        tree_hit,
    input  logic [9:0]  tree_rule_id,
    input  logic [11:0] tree_priority,
    input  logic [15:0] tree_action,
    input  logic [15:0] tag,

    output logic        res_valid,
    output logic        res_hit,
    output logic [9:0]  res_rule_id,
    output logic [15:0] res_action,
    output logic [15:0] res_tag,
    output logic        count_valid,
    output logic        count_hit
);

    logic        ternary_wins;
    logic        use_ternary;
    logic        use_tree;
    logic        merge_clk;
    logic        result_clk;
    logic        merged_hit;
    logic [9:0]  merged_rule_id;
    logic [15:0] merged_action;

    // merge, cycle 12
    assign ternary_wins = {ternary_hit, ternary_priority, ~ternary_rule_id}
                       >= {tree_hit, tree_priority, ~tree_rule_id};
    assign use_ternary  = ternary_hit & ternary_wins;
    assign use_tree     = tree_hit & ~ternary_wins;

    steatite_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_valid),
        .test_enable (test_enable),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merged_hit     <= ternary_hit | tree_hit;
        merged_rule_id <= (ternary_rule_id & {10{use_ternary}}) | (tree_rule_id & {10{use_tree}});
        merged_action  <= (ternary_action & {16{use_ternary}}) | (tree_action & {16{use_tree}});
    end

    // result register at the west pins, cycle 13
    steatite_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        res_hit     <= merged_hit;
        res_rule_id <= merged_rule_id;
        res_action  <= merged_action;
        res_tag     <= tag;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= result_valid;
        end
    end

    // The block's counters read copies of res_valid and res_hit, so that each res_ register drives only
    // its pin.
    always_ff @(posedge result_clk) begin
        count_hit <= merged_hit;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= result_valid;
        end
    end

endmodule
