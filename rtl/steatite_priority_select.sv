module steatite_priority_select (
    input  logic [3:0]       hit,
    input  logic [3:0][9:0]  rule_id,
    input  logic [3:0][11:0] rule_priority,
    input  logic [3:0][15:0] action,
    output logic             best_hit,
    output logic [9:0]       best_rule_id,
    output logic [11:0]      best_priority,
    output logic [15:0]      best_action
);

    logic [3:0][22:0] rank;
    logic [3:0][3:0]  beats;
    logic [3:0]       chosen;

    // a hit first, then the larger priority, then the lower rule id
    for (genvar i = 0; i < 4; i++) begin : g_rank
        assign rank[i] = {hit[i], rule_priority[i], ~rule_id[i]};
    end

    // six compares in parallel, with an exact tie going to the lower candidate
    for (genvar i = 0; i < 4; i++) begin : g_row
        for (genvar j = 0; j < 4; j++) begin : g_column
            if (i == j) begin : g_self
                assign beats[i][j] = 1'b1;
            end else if (i < j) begin : g_upper
                assign beats[i][j] = rank[i] >= rank[j];
            end else begin : g_lower
                assign beats[i][j] = ~beats[j][i];
            end
        end
        assign chosen[i] = &beats[i];
    end

    assign best_hit = |hit;

    always_comb begin
        best_rule_id  = '0;
        best_priority = '0;
        best_action   = '0;
        for (int i = 0; i < 4; i++) begin
            best_rule_id  |= rule_id[i] & {10{chosen[i]}};
            best_priority |= rule_priority[i] & {12{chosen[i]}};
            best_action   |= action[i] & {16{chosen[i]}};
        end
    end

endmodule
