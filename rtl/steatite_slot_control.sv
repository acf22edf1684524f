module steatite_slot_control (
    input  logic       clk,
    input  logic       reset,

    input  logic       slot_request,
    input  logic [2:0] slot_kind,
    input  logic [1:0] slot_select,
    input  logic       key_present,
    output logic       slot_taken,
    output logic       slot_done,

    output logic       root_write,
    output logic       pattern_write,
    output logic       fields_write,
    output logic       set_valid,
    output logic [3:0] node_write,
    output logic [3:0] rule_write
);

    localparam logic [2:0] KIND_ROOT          = 3'd1;
    localparam logic [2:0] KIND_TERNARY_WRITE = 3'd2;
    localparam logic [2:0] KIND_TERNARY_CLEAR = 3'd3;
    localparam logic [2:0] KIND_NODE          = 3'd4;
    localparam logic [2:0] KIND_RULE          = 3'd5;

    logic [9:1] slot_stage;

    assign slot_taken = slot_request & ~key_present & ~|slot_stage;

    // the slot follows the lookup stages to time each write
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_stage <= '0;
        end else begin
            slot_stage <= {slot_stage[8:1], slot_taken};
        end
    end

    assign slot_done = slot_stage[9];

    // write strobes
    assign root_write    = slot_taken & (slot_kind == KIND_ROOT);
    assign pattern_write = slot_taken & ((slot_kind == KIND_TERNARY_WRITE) | (slot_kind == KIND_TERNARY_CLEAR));
    assign set_valid     = slot_kind == KIND_TERNARY_WRITE;
    assign fields_write  = slot_stage[1] & (slot_kind == KIND_TERNARY_WRITE);

    assign node_write[0] = slot_taken & (slot_kind == KIND_NODE) & (slot_select == 2'd0);
    for (genvar k = 1; k < 4; k++) begin : g_node
        assign node_write[k] = slot_stage[2*k] & (slot_kind == KIND_NODE) & (slot_select == 2'(k));
    end

    for (genvar r = 0; r < 4; r++) begin : g_rule
        assign rule_write[r] = slot_stage[8] & (slot_kind == KIND_RULE) & (slot_select == 2'(r));
    end

endmodule
