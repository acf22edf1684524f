module steatite_ternary_order #(
    parameter int ENTRIES = 16
) (
    input  logic                             clk,
    input  logic                             test_enable,

    input  logic                             compare_write,
    input  logic                             fields_write,
    input  logic [4:0]                       write_entry,
    input  logic [9:0]                       write_rule_id,
    input  logic [11:0]                      write_priority,
    input  logic [ENTRIES-1:0][9:0]          rule_id,
    input  logic [ENTRIES-1:0][11:0]         rule_priority,

    output logic [ENTRIES-1:0][ENTRIES-1:0]  beats
);

    logic [21:0]              write_rank;
    logic [ENTRIES-1:0]       written;
    logic [ENTRIES-1:0]       write_at_least;
    logic [ENTRIES-1:0]       write_above;
    logic                     compare_clk;
    logic                     order_clk;

    // the write bus is ranked against every entry at s+1 and the order bits load at s+2 with the
    // fields, which is exact because no other entry is written while one slot is in flight
    assign write_rank = {write_priority, ~write_rule_id};

    steatite_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_write),
        .test_enable (test_enable),
        .gated_clk   (compare_clk)
    );

    for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
        logic [21:0] rank;

        assign rank = {rule_priority[i], ~rule_id[i]};

        always_ff @(posedge compare_clk) begin
            written[i]        <= write_entry == 5'(i);
            write_at_least[i] <= write_rank >= rank;
            write_above[i]    <= write_rank > rank;
        end
    end

    steatite_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (fields_write),
        .test_enable (test_enable),
        .gated_clk   (order_clk)
    );

    // each pair keeps one bit, set when the lower entry wins or the ranks are equal
    for (genvar i = 0; i < ENTRIES; i++) begin : g_row
        assign beats[i][i] = 1'b1;

        for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
            logic lower_wins;

            always_ff @(posedge order_clk) begin
                if (written[i]) begin
                    lower_wins <= write_at_least[j];
                end else if (written[j]) begin
                    lower_wins <= ~write_above[i];
                end
            end

            assign beats[i][j] = lower_wins;
            assign beats[j][i] = ~lower_wins;
        end
    end

endmodule
