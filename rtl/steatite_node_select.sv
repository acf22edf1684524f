module steatite_node_select (
    input  logic [63:0]  node,
    input  logic [127:0] key,
    output logic [7:0]   child_index
);

    logic [7:0][6:0] selector;
    logic [7:0]      used;
    logic [7:0]      key_bit;

    for (genvar i = 0; i < 8; i++) begin : g_selector
        assign selector[i] = node[7*i +: 7];
        assign key_bit[i]  = key[selector[i]] & used[i];
    end

    // the used selectors form the ascending run from selector 0
    assign used[0] = 1'b1;
    for (genvar i = 1; i < 8; i++) begin : g_run
        assign used[i] = used[i-1] & (selector[i] > selector[i-1]);
    end

    // the sum wraps at 256
    assign child_index = node[63:56] + key_bit;

endmodule
