module steatite_ternary_select #(
    parameter int ENTRIES = 16
) (
    input  logic [ENTRIES-1:0]              hit,
    input  logic [ENTRIES-1:0][ENTRIES-1:0] beats,
    input  logic [ENTRIES-1:0][9:0]         rule_id,
    input  logic [ENTRIES-1:0][11:0]        rule_priority,
    input  logic [ENTRIES-1:0][15:0]        action,
    output logic                            best_hit,
    output logic [9:0]                      best_rule_id,
    output logic [11:0]                     best_priority,
    output logic [15:0]                     best_action
);

    logic [ENTRIES-1:0] chosen;

    // an entry is chosen when it hits and beats every other entry that hits
    for (genvar i = 0; i < ENTRIES; i++) begin : g_chosen
        assign chosen[i] = hit[i] & &(beats[i] | ~hit);
    end

    assign best_hit = |hit;

    always_comb begin
        best_rule_id  = '0;
        best_priority = '0;
        best_action   = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            best_rule_id  |= rule_id[i] & {10{chosen[i]}};
            best_priority |= rule_priority[i] & {12{chosen[i]}};
            best_action   |= action[i] & {16{chosen[i]}};
        end
    end

endmodule
