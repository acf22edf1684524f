module steatite_tree_engine (
    input  logic         clk,
    input  logic         test_enable,

    input  logic [127:0] key,
    input  logic [8:0]   stage_valid,

    input  logic         root_write,
    input  logic [3:0]   node_write,
    input  logic [7:0]   write_index,
    input  logic [63:0]  write_node,
    input  logic         init_clear,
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

    output logic         bucket_read,
    output logic [7:0]   bucket_index,
    output logic [103:0] bucket_key
);

    logic                   root_clk;
    logic [63:0]            root_node;
    logic [8:1]             stage_clk;
    logic [8:0][127:0]      key_stage;
    logic [4:0][7:0]        parent_base;
    logic [4:0][7:0][7:0]   parent_high;
    logic [4:0][7:0][15:0]  parent_low;
    logic [7:0]             memory_index;
    logic [63:0]            memory_node;

    // selector i above selector i-1
    function automatic logic [7:1] ascending_selectors(input logic [63:0] node);
        logic [7:1] ascending;
        for (int i = 1; i < 8; i++) begin
            ascending[i] = node[7*i +: 7] > node[7*(i-1) +: 7];
        end
        return ascending;
    endfunction

    // the used selectors form the ascending run from selector 0
    function automatic logic [7:0] used_selectors(input logic [7:1] ascending);
        logic [7:0] used;
        used[0] = 1'b1;
        for (int i = 1; i < 8; i++) begin
            used[i] = used[i-1] & ascending[i];
        end
        return used;
    endfunction

    // selector bits 6:4 and 3:0, decoded to one-hot words
    function automatic logic [7:0][7:0] high_selects(input logic [63:0] node, input logic [7:0] used);
        logic [7:0][7:0] high;
        for (int i = 0; i < 8; i++) begin
            for (int h = 0; h < 8; h++) begin
                high[i][h] = used[i] & (node[7*i+4 +: 3] == 3'(h));
            end
        end
        return high;
    endfunction

    function automatic logic [7:0][15:0] low_selects(input logic [63:0] node);
        logic [7:0][15:0] low;
        for (int i = 0; i < 8; i++) begin
            for (int l = 0; l < 16; l++) begin
                low[i][l] = node[7*i +: 4] == 4'(l);
            end
        end
        return low;
    endfunction

    // root
    steatite_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_write | init_clear),
        .test_enable (test_enable),
        .gated_clk   (root_clk)
    );

    // The root changes only by slot writes, so it is held decoded and the level-0 index starts from
    // registers that need no compare or decode in cycle 1.
    assign root_node = write_node & {64{~init_clear}};

    always_ff @(posedge root_clk) begin
        parent_base[0] <= root_node[63:56];
        parent_high[0] <= high_selects(root_node, used_selectors(ascending_selectors(root_node)));
        parent_low[0]  <= low_selects(root_node);
    end

    // key copies, one per stage, from the tree's own input register
    assign key_stage[0] = key;

    for (genvar j = 1; j <= 8; j++) begin : g_stage
        logic [127:0] key_copy;

        steatite_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[j-1]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[j])
        );

        always_ff @(posedge stage_clk[j]) begin
            key_copy <= key_stage[j-1];
        end

        assign key_stage[j] = key_copy;
    end

    // the initialization sweep writes zero through the node write port
    assign memory_index = init_write ? init_index : write_index;
    assign memory_node  = write_node & {64{~init_write}};

    // level k, index in cycle 2k+1 and read in cycle 2k+2
    for (genvar k = 0; k < 4; k++) begin : g_level
        logic [7:0]  child_index;
        logic [63:0] read_node;
        logic [63:0] node_copy;
        logic [7:1]  ascending_copy;

        steatite_node_select u_select (
            .base        (parent_base[k]),
            .high_select (parent_high[k]),
            .low_select  (parent_low[k]),
            .key         (key_stage[2*k]),
            .child_index (child_index)
        );

        steatite_sram_256x64 u_memory (
            .clk          (clk),
            .test_enable  (test_enable),
            .read_en      (stage_valid[2*k]),
            .read_addr    (child_index),
            .read_data    (read_node),
            .write_en     (init_write | node_write[k]),
            .write_addr   (memory_index),
            .write_data   (memory_node),
            .bist_en      (bist_en),
            .bist_write   (bist_write),
            .bist_addr    (bist_addr),
            .bist_data    (bist_data),
            .bist_compare (bist_compare),
            .bist_expect  (bist_expect),
            .bist_clear   (bist_clear),
            .bist_fail    (bist_fail[k])
        );

        // Only the selector compares run in the read cycle, after the SRAM access. Their ascending run is
        // taken in the index cycle, where the high selects wait for the low selects and the key anyway.
        always_ff @(posedge stage_clk[2*k+2]) begin
            node_copy      <= read_node;
            ascending_copy <= ascending_selectors(read_node);
        end

        assign parent_base[k+1] = node_copy[63:56];
        assign parent_high[k+1] = high_selects(node_copy, used_selectors(ascending_copy));
        assign parent_low[k+1]  = low_selects(node_copy);
    end

    // bucket index, cycle 9
    steatite_node_select u_bucket_select (
        .base        (parent_base[4]),
        .high_select (parent_high[4]),
        .low_select  (parent_low[4]),
        .key         (key_stage[8]),
        .child_index (bucket_index)
    );

    assign bucket_read = stage_valid[8];
    assign bucket_key  = key_stage[8][127:24];

endmodule
