module steatite_node_select (
    input  logic [7:0]        base,
    input  logic [7:0][7:0]   high_select,
    input  logic [7:0][15:0]  low_select,
    input  logic [127:0]      key,
    output logic [7:0]        child_index
);

    logic [7:0]      key_bit;
    logic [3:0][7:0] carry_out;
    logic [3:0][7:0] propagate;

    // Each selector comes decoded to one-hot words, so a key bit passes two and-or levels instead of a
    // seven-level mux. An unused selector has no high select bit and gives zero.
    for (genvar i = 0; i < 8; i++) begin : g_pick
        logic [7:0] group_bit;

        for (genvar h = 0; h < 8; h++) begin : g_group
            assign group_bit[h] = high_select[i][h] & |(key[16*h +: 16] & low_select[i]);
        end

        assign key_bit[i] = |group_bit;
    end

    // child index, base plus the selected bits
    assign carry_out[0] = base & key_bit;
    assign propagate[0] = base ^ key_bit;

    // Kogge-Stone carries, three levels for eight bits
    for (genvar level = 1; level <= 3; level++) begin : g_level
        localparam int SPAN = 1 << (level - 1);

        for (genvar i = 0; i < 8; i++) begin : g_bit
            if (i < SPAN) begin : g_copy
                assign carry_out[level][i] = carry_out[level-1][i];
                assign propagate[level][i] = propagate[level-1][i];
            end else begin : g_merge
                assign carry_out[level][i] = carry_out[level-1][i] | (propagate[level-1][i] & carry_out[level-1][i-SPAN]);
                assign propagate[level][i] = propagate[level-1][i] & propagate[level-1][i-SPAN];
            end
        end
    end

    // the carry out of bit 7 is dropped, so the index wraps at 256
    assign child_index = propagate[0] ^ {carry_out[3][6:0], 1'b0};

endmodule
