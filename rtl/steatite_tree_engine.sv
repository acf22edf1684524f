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

    logic               root_clk;
    logic [63:0]        root;
    logic [8:1]         stage_clk;
    logic [8:0][127:0]  key_stage;
    logic [3:0][63:0]   node;
    logic [7:0]         memory_index;
    logic [63:0]        memory_node;

    // root
    steatite_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_write | init_clear),
        .test_enable (test_enable),
        .gated_clk   (root_clk)
    );

    always_ff @(posedge root_clk) begin
        root <= write_node & {64{~init_clear}};
    end

    // key copies, one per stage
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
        logic [63:0] parent;
        logic [7:0]  child_index;
        logic [63:0] read_node;
        logic [63:0] node_copy;

        if (k == 0) begin : g_root
            assign parent = root;
        end else begin : g_node
            assign parent = node[k-1];
        end

        steatite_node_select u_select (
            .node        (parent),
            .key         (key_stage[2*k]),
            .child_index (child_index)
        );

        steatite_sram_256x64 u_memory (
            .clk          (clk),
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

        always_ff @(posedge stage_clk[2*k+2]) begin
            node_copy <= read_node;
        end

        assign node[k] = node_copy;
    end

    // bucket index, cycle 9
    steatite_node_select u_bucket_select (
        .node        (node[3]),
        .key         (key_stage[8]),
        .child_index (bucket_index)
    );

    assign bucket_read = stage_valid[8];
    assign bucket_key  = key_stage[8][127:24];

endmodule
