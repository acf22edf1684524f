module steatite_lookup #(
    parameter int TERNARY_ENTRIES = 16
) (
    input  logic [3:0]   group_clk,
    input  logic [3:0]   test_enable,
    input  logic         reset,
    input  logic         accept,
    input  logic         key_valid,
    input  logic [127:0] key_data,
    input  logic [15:0]  key_tag,
    output logic         res_valid,
    output logic         res_hit,
    output logic [9:0]   res_rule_id,
    output logic [15:0]  res_action,
    output logic [15:0]  res_tag,
    output logic         count_valid,
    output logic         count_hit,
    input  logic         slot_request,
    input  logic [2:0]   slot_kind,
    input  logic [4:0]   slot_entry,
    input  logic [1:0]   slot_select,
    input  logic [7:0]   slot_index,
    input  logic [9:0]   slot_rule_id,
    input  logic [11:0]  slot_priority,
    input  logic [15:0]  slot_action,
    input  logic [255:0] slot_data,
    output logic         slot_taken,
    output logic         slot_done,
    input  logic [4:0]   query_entry,
    output logic         query_valid,
    output logic [9:0]   query_rule_id,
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
    output logic [7:0]   bist_fail
);

    logic [127:0] key;
    logic [127:0] tree_key;
    logic [12:0]  stage_valid;
    logic [15:0]  tag;

    logic         root_write;
    logic         pattern_write;
    logic         fields_write;
    logic         set_valid;
    logic [3:0]   node_write;
    logic [3:0]   rule_write;

    logic         ternary_hit;
    logic [9:0]   ternary_rule_id;
    logic [11:0]  ternary_priority;
    logic [15:0]  ternary_action;
    logic         held_hit;
    logic [9:0]   held_rule_id;
    logic [11:0]  held_priority;
    logic [15:0]  held_action;

    logic         bucket_read;
    logic [7:0]   bucket_index;
    logic [103:0] bucket_key;

    logic         tree_hit;
    logic [9:0]   tree_rule_id;
    logic [11:0]  tree_priority;
    logic [15:0]  tree_action;

    // input register, valid bits, tag and ternary winner (group 0)
    steatite_key_pipeline u_key_pipeline (
        .clk              (group_clk[0]),
        .test_enable      (test_enable[0]),
        .reset            (reset),
        .accept           (accept),
        .key_valid        (key_valid),
        .key_data         (key_data),
        .key_tag          (key_tag),
        .key              (key),
        .tree_key         (tree_key),
        .stage_valid      (stage_valid),
        .tag              (tag),
        .ternary_hit      (ternary_hit),
        .ternary_rule_id  (ternary_rule_id),
        .ternary_priority (ternary_priority),
        .ternary_action   (ternary_action),
        .held_hit         (held_hit),
        .held_rule_id     (held_rule_id),
        .held_priority    (held_priority),
        .held_action      (held_action)
    );

    steatite_slot_control u_slot_control (
        .clk           (group_clk[0]),
        .reset         (reset),
        .slot_request  (slot_request),
        .slot_kind     (slot_kind),
        .slot_select   (slot_select),
        .key_present   (stage_valid[0]),
        .slot_taken    (slot_taken),
        .slot_done     (slot_done),
        .root_write    (root_write),
        .pattern_write (pattern_write),
        .fields_write  (fields_write),
        .set_valid     (set_valid),
        .node_write    (node_write),
        .rule_write    (rule_write)
    );

    // ternary array (group 1)
    steatite_ternary_array #(
        .ENTRIES (TERNARY_ENTRIES)
    ) u_ternary_array (
        .clk             (group_clk[1]),
        .test_enable     (test_enable[1]),
        .key             (key),
        .key_valid       (stage_valid[0]),
        .match_valid     (stage_valid[1]),
        .pattern_write   (pattern_write),
        .fields_write    (fields_write),
        .set_valid       (set_valid),
        .init_clear      (init_clear),
        .write_entry     (slot_entry),
        .write_pattern   (slot_data),
        .write_rule_id   (slot_rule_id),
        .write_priority  (slot_priority),
        .write_action    (slot_action),
        .query_entry     (query_entry),
        .query_valid     (query_valid),
        .query_rule_id   (query_rule_id),
        .winner_hit      (ternary_hit),
        .winner_rule_id  (ternary_rule_id),
        .winner_priority (ternary_priority),
        .winner_action   (ternary_action)
    );

    // tree engine (group 2)
    steatite_tree_engine u_tree_engine (
        .clk          (group_clk[2]),
        .test_enable  (test_enable[2]),
        .key          (tree_key),
        .stage_valid  (stage_valid[8:0]),
        .root_write   (root_write),
        .node_write   (node_write),
        .write_index  (slot_index),
        .write_node   (slot_data[63:0]),
        .init_clear   (init_clear),
        .init_write   (init_write),
        .init_index   (init_index),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3:0]),
        .bucket_read  (bucket_read),
        .bucket_index (bucket_index),
        .bucket_key   (bucket_key)
    );

    // leaf match (group 3)
    steatite_leaf_match u_leaf_match (
        .clk             (group_clk[3]),
        .test_enable     (test_enable[3]),
        .bucket_read     (bucket_read),
        .bucket_index    (bucket_index),
        .bucket_key      (bucket_key),
        .compare_valid   (stage_valid[9]),
        .select_valid    (stage_valid[10]),
        .rule_write      (rule_write),
        .write_index     (slot_index),
        .write_rule      (slot_data),
        .init_write      (init_write),
        .init_index      (init_index),
        .bist_en         (bist_en),
        .bist_write      (bist_write),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_compare    (bist_compare),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[7:4]),
        .winner_hit      (tree_hit),
        .winner_rule_id  (tree_rule_id),
        .winner_priority (tree_priority),
        .winner_action   (tree_action)
    );

    // merge and result register (group 0)
    steatite_merge u_merge (
        .clk              (group_clk[0]),
        .test_enable      (test_enable[0]),
        .reset            (reset),
        .merge_valid      (stage_valid[11]),
        .result_valid     (stage_valid[12]),
        .ternary_hit      (held_hit),
        .ternary_rule_id  (held_rule_id),
        .ternary_priority (held_priority),
        .ternary_action   (held_action),
        .tree_hit         (tree_hit),
        .tree_rule_id     (tree_rule_id),
        .tree_priority    (tree_priority),
        .tree_action      (tree_action),
        .tag              (tag),
        .res_valid        (res_valid),
        .res_hit          (res_hit),
        .res_rule_id      (res_rule_id),
        .res_action       (res_action),
        .res_tag          (res_tag),
        .count_valid      (count_valid),
        .count_hit        (count_hit)
    );

endmodule
