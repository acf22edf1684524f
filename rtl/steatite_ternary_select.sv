module steatite_ternary_select #(
    parameter int ENTRIES = 16
) (
    input  logic [ENTRIES-1:0]       hit,
    input  logic [ENTRIES-1:0][9:0]  rule_id,
    input  logic [ENTRIES-1:0][11:0] rule_priority,
    input  logic [ENTRIES-1:0][15:0] action,
    output logic                     best_hit,
    output logic [9:0]               best_rule_id,
    output logic [11:0]              best_priority,
    output logic [15:0]              best_action
);

    localparam int FIRST_GROUPS  = (ENTRIES + 3) / 4;
    localparam int SECOND_GROUPS = (FIRST_GROUPS + 3) / 4;

    // unused inputs of a group are tied to a miss and fold away in synthesis
    logic [4*FIRST_GROUPS-1:0]        first_hit;
    logic [4*FIRST_GROUPS-1:0][9:0]   first_rule_id;
    logic [4*FIRST_GROUPS-1:0][11:0]  first_priority;
    logic [4*FIRST_GROUPS-1:0][15:0]  first_action;

    logic [4*SECOND_GROUPS-1:0]       second_hit;
    logic [4*SECOND_GROUPS-1:0][9:0]  second_rule_id;
    logic [4*SECOND_GROUPS-1:0][11:0] second_priority;
    logic [4*SECOND_GROUPS-1:0][15:0] second_action;

    always_comb begin
        first_hit      = '0;
        first_rule_id  = '0;
        first_priority = '0;
        first_action   = '0;
        first_hit[ENTRIES-1:0]      = hit;
        first_rule_id[ENTRIES-1:0]  = rule_id;
        first_priority[ENTRIES-1:0] = rule_priority;
        first_action[ENTRIES-1:0]   = action;
    end

    // first level
    for (genvar g = 0; g < FIRST_GROUPS; g++) begin : g_first
        steatite_priority_select u_select (
            .hit           (first_hit[4*g +: 4]),
            .rule_id       (first_rule_id[4*g +: 4]),
            .rule_priority (first_priority[4*g +: 4]),
            .action        (first_action[4*g +: 4]),
            .best_hit      (second_hit[g]),
            .best_rule_id  (second_rule_id[g]),
            .best_priority (second_priority[g]),
            .best_action   (second_action[g])
        );
    end

    for (genvar g = FIRST_GROUPS; g < 4 * SECOND_GROUPS; g++) begin : g_second_pad
        assign second_hit[g]      = 1'b0;
        assign second_rule_id[g]  = '0;
        assign second_priority[g] = '0;
        assign second_action[g]   = '0;
    end

    // second level, and a third only above 16 entries
    if (FIRST_GROUPS == 1) begin : g_one_level
        assign best_hit      = second_hit[0];
        assign best_rule_id  = second_rule_id[0];
        assign best_priority = second_priority[0];
        assign best_action   = second_action[0];
    end else begin : g_more_levels
        logic [SECOND_GROUPS-1:0]       third_hit;
        logic [SECOND_GROUPS-1:0][9:0]  third_rule_id;
        logic [SECOND_GROUPS-1:0][11:0] third_priority;
        logic [SECOND_GROUPS-1:0][15:0] third_action;

        for (genvar g = 0; g < SECOND_GROUPS; g++) begin : g_second
            steatite_priority_select u_select (
                .hit           (second_hit[4*g +: 4]),
                .rule_id       (second_rule_id[4*g +: 4]),
                .rule_priority (second_priority[4*g +: 4]),
                .action        (second_action[4*g +: 4]),
                .best_hit      (third_hit[g]),
                .best_rule_id  (third_rule_id[g]),
                .best_priority (third_priority[g]),
                .best_action   (third_action[g])
            );
        end

        if (SECOND_GROUPS == 1) begin : g_two_levels
            assign best_hit      = third_hit[0];
            assign best_rule_id  = third_rule_id[0];
            assign best_priority = third_priority[0];
            assign best_action   = third_action[0];
        end else begin : g_three_levels
            logic [3:0]       last_hit;
            logic [3:0][9:0]  last_rule_id;
            logic [3:0][11:0] last_priority;
            logic [3:0][15:0] last_action;

            always_comb begin
                last_hit      = '0;
                last_rule_id  = '0;
                last_priority = '0;
                last_action   = '0;
                last_hit[SECOND_GROUPS-1:0]      = third_hit;
                last_rule_id[SECOND_GROUPS-1:0]  = third_rule_id;
                last_priority[SECOND_GROUPS-1:0] = third_priority;
                last_action[SECOND_GROUPS-1:0]   = third_action;
            end

            steatite_priority_select u_select (
                .hit           (last_hit),
                .rule_id       (last_rule_id),
                .rule_priority (last_priority),
                .action        (last_action),
                .best_hit      (best_hit),
                .best_rule_id  (best_rule_id),
                .best_priority (best_priority),
                .best_action   (best_action)
            );
        end
    end

endmodule
