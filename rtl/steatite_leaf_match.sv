module steatite_leaf_match (
    input  logic         clk,
    input  logic         test_enable,

    input  logic         bucket_read,
    input  logic [7:0]   bucket_index,
    input  logic [103:0] bucket_key,
    input  logic         compare_valid,
    input  logic         select_valid,

    input  logic [3:0]   rule_write,
    input  logic [7:0]   write_index,
    input  logic [255:0] write_rule,
    input  logic         init_write,
    input  logic [7:0]   init_index,

    input  logic         bist_en,
    input  logic         bist_write,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_compare,
    input  logic         bist_expect,
    input  logic         bist_clear,
    output logic [3:0]   bist_fail,

    output logic         winner_hit,
    output logic [9:0]   winner_rule_id,
    output logic [11:0]  winner_priority,
    output logic [15:0]  winner_action
);

    logic               match_clk;
    logic               winner_clk;
    logic [7:0]         memory_index;
    logic [255:0]       memory_rule;
    logic [3:0]         match;
    logic [3:0][9:0]    rule_id;
    logic [3:0][11:0]   rule_priority;
    logic [3:0][15:0]   action;
    logic [3:0]         match_stage;
    logic [3:0][9:0]    rule_id_stage;
    logic [3:0][11:0]   priority_stage;
    logic [3:0][15:0]   action_stage;
    logic               best_hit;
    logic [9:0]         best_rule_id;
    logic [11:0]        best_priority;
    logic [15:0]        best_action;

    // the initialization sweep writes zero through the rule write port
    assign memory_index = init_write ? init_index : write_index;
    assign memory_rule  = write_rule & {256{~init_write}};

    // four rule slots, read and compared in cycle 10
    for (genvar r = 0; r < 4; r++) begin : g_slot
        logic         key_clk;
        logic [255:0] rule;
        logic [103:0] key;

        // Each slot keeps its own key copy, loaded in cycle 9 and placed beside its SRAM's read data,
        // because the four matchers lie at both ends of the compare channel.
        steatite_clock_gate u_key_gate (
            .clk         (clk),
            .enable      (bucket_read),
            .test_enable (test_enable),
            .gated_clk   (key_clk)
        );

        always_ff @(posedge key_clk) begin
            key <= bucket_key;
        end

        steatite_sram_256x256 u_memory (
            .clk          (clk),
            .read_en      (bucket_read),
            .read_addr    (bucket_index),
            .read_data    (rule),
            .write_en     (init_write | rule_write[r]),
            .write_addr   (memory_index),
            .write_data   (memory_rule),
            .bist_en      (bist_en),
            .bist_write   (bist_write),
            .bist_addr    (bist_addr),
            .bist_data    (bist_data),
            .bist_compare (bist_compare),
            .bist_expect  (bist_expect),
            .bist_clear   (bist_clear),
            .bist_fail    (bist_fail[r])
        );

        steatite_rule_match u_match (
            .rule          (rule),
            .key           (key),
            .match         (match[r]),
            .rule_id       (rule_id[r]),
            .rule_priority (rule_priority[r]),
            .action        (action[r])
        );
    end

    steatite_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (test_enable),
        .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
        match_stage    <= match;
        rule_id_stage  <= rule_id;
        priority_stage <= rule_priority;
        action_stage   <= action;
    end

    // bucket select, cycle 11
    steatite_priority_select u_select (
        .hit           (match_stage),
        .rule_id       (rule_id_stage),
        .rule_priority (priority_stage),
        .action        (action_stage),
        .best_hit      (best_hit),
        .best_rule_id  (best_rule_id),
        .best_priority (best_priority),
        .best_action   (best_action)
    );

    steatite_clock_gate u_winner_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (test_enable),
        .gated_clk   (winner_clk)
    );

    always_ff @(posedge winner_clk) begin
        winner_hit      <= best_hit;
        winner_rule_id  <= best_rule_id;
        winner_priority <= best_priority;
        winner_action   <= best_action;
    end

endmodule
