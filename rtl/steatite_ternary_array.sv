module steatite_ternary_array #(
    parameter int ENTRIES = 16
) (
    input  logic         clk,
    input  logic         test_enable,

    input  logic [127:0] key,
    input  logic         key_valid,
    input  logic         match_valid,

    input  logic         pattern_write,
    input  logic         fields_write,
    input  logic         set_valid,
    input  logic         init_clear,
    input  logic [4:0]   write_entry,
    input  logic [255:0] write_pattern,
    input  logic [9:0]   write_rule_id,
    input  logic [11:0]  write_priority,
    input  logic [15:0]  write_action,

    input  logic [4:0]   query_entry,
    output logic         query_valid,
    output logic [9:0]   query_rule_id,

    output logic         winner_hit,
    output logic [9:0]   winner_rule_id,
    output logic [11:0]  winner_priority,
    output logic [15:0]  winner_action
);

    logic [127:0]              must_be_one;
    logic [127:0]              must_be_zero;
    logic                      valid_in;
    logic [ENTRIES-1:0][3:0]   match;
    logic [ENTRIES-1:0]        entry_valid;
    logic [ENTRIES-1:0][9:0]   entry_rule_id;
    logic [ENTRIES-1:0][11:0]  entry_priority;
    logic [ENTRIES-1:0][15:0]  entry_action;
    logic [ENTRIES-1:0][3:0]   match_stage;
    logic [ENTRIES-1:0]        hit;
    logic [ENTRIES-1:0][ENTRIES-1:0] beats;
    logic                      best_hit;
    logic [9:0]                best_rule_id;
    logic [11:0]               best_priority;
    logic [15:0]               best_action;
    logic                      match_clk;
    logic                      winner_clk;

    // write bus, shared by every entry
    assign must_be_one  = write_pattern[255:128] & write_pattern[127:0];
    assign must_be_zero = ~write_pattern[255:128] & write_pattern[127:0];
    assign valid_in     = set_valid & ~init_clear;

    // a clear loads the pattern too, which is harmless with valid low
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic load_pattern;
        logic load_fields;

        assign load_pattern = init_clear | (pattern_write & (write_entry == 5'(i)));
        assign load_fields  = fields_write & (write_entry == 5'(i));

        steatite_ternary_entry u_entry (
            .clk             (clk),
            .test_enable     (test_enable),
            .key             (key),
            .match           (match[i]),
            .load_pattern    (load_pattern),
            .load_fields     (load_fields),
            .must_be_one_in  (must_be_one),
            .must_be_zero_in (must_be_zero),
            .valid_in        (valid_in),
            .rule_id_in      (write_rule_id),
            .priority_in     (write_priority),
            .action_in       (write_action),
            .valid           (entry_valid[i]),
            .rule_id         (entry_rule_id[i]),
            .rule_priority   (entry_priority[i]),
            .action          (entry_action[i])
        );
    end

    // compare, cycle 1
    steatite_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (key_valid),
        .test_enable (test_enable),
        .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
        match_stage <= match;
    end

    // pairwise order, kept with the fields so the select needs no compare
    steatite_ternary_order #(
        .ENTRIES (ENTRIES)
    ) u_order (
        .clk            (clk),
        .test_enable    (test_enable),
        .compare_write  (pattern_write & set_valid),
        .fields_write   (fields_write),
        .write_entry    (write_entry),
        .write_rule_id  (write_rule_id),
        .write_priority (write_priority),
        .rule_id        (entry_rule_id),
        .rule_priority  (entry_priority),
        .beats          (beats)
    );

    // priority select, cycle 2
    for (genvar i = 0; i < ENTRIES; i++) begin : g_hit
        assign hit[i] = &match_stage[i];
    end

    steatite_ternary_select #(
        .ENTRIES (ENTRIES)
    ) u_select (
        .hit           (hit),
        .beats         (beats),
        .rule_id       (entry_rule_id),
        .rule_priority (entry_priority),
        .action        (entry_action),
        .best_hit      (best_hit),
        .best_rule_id  (best_rule_id),
        .best_priority (best_priority),
        .best_action   (best_action)
    );

    steatite_clock_gate u_winner_gate (
        .clk         (clk),
        .enable      (match_valid),
        .test_enable (test_enable),
        .gated_clk   (winner_clk)
    );

    always_ff @(posedge winner_clk) begin
        winner_hit      <= best_hit;
        winner_rule_id  <= best_rule_id;
        winner_priority <= best_priority;
        winner_action   <= best_action;
    end

    // entry read-back
    always_comb begin
        query_valid   = 1'b0;
        query_rule_id = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (query_entry == 5'(i)) begin
                query_valid   = entry_valid[i];
                query_rule_id = entry_rule_id[i];
            end
        end
    end

endmodule
