module steatite_pcl #(
    parameter int TERNARY_ENTRIES = 24
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         key_valid,
    input  logic [127:0] key_data,
    input  logic [15:0]  key_tag,
    output logic         res_valid,
    output logic         res_hit,
    output logic [9:0]   res_rule_id,
    output logic [15:0]  res_action,
    output logic [15:0]  res_tag,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic         ring_in_last,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_last,
    output logic [31:0]  ring_out_data,

    input  logic         test_clk,
    input  logic         test_mode,
    input  logic         test_scan_en,
    input  logic [15:0]  test_scan_in,
    output logic [15:0]  test_scan_out,
    output logic [1:0]   test_phase
);

    localparam int RING_GROUP = 3;

    // clocks and scan enables
    logic [3:0] shift_clk;
    logic [3:0] scan_enable;
    logic [3:0] group_clk;
    logic       ring_group_clk;

    // resets
    logic core_reset;
    logic ring_reset;

    // lookup control
    logic       accept;
    logic       init_clear;
    logic       init_write;
    logic [7:0] init_index;

    // BIST broadcast
    logic       march_start;
    logic       march_done;
    logic       bist_en;
    logic       bist_write;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_compare;
    logic       bist_expect;
    logic       bist_clear;
    logic [7:0] lookup_bist_fail;
    logic       map_bist_fail;
    logic       fifo_bist_fail;

    // update slot
    logic         slot_request;
    logic [2:0]   slot_kind;
    logic [4:0]   slot_entry;
    logic [1:0]   slot_select;
    logic [7:0]   slot_index;
    logic [9:0]   slot_rule_id;
    logic [11:0]  slot_priority;
    logic [15:0]  slot_action;
    logic [255:0] slot_data;
    logic         slot_done;
    logic [4:0]   query_entry;
    logic         query_valid;
    logic [9:0]   query_rule_id;

    // location map
    logic        map_read_en;
    logic [7:0]  map_read_addr;
    logic [63:0] map_read_data;
    logic        engine_map_write_en;
    logic [7:0]  engine_map_write_addr;
    logic [63:0] engine_map_write_data;
    logic        map_write_en;
    logic [7:0]  map_write_addr;
    logic [63:0] map_write_data;

    // command FIFO
    logic        push_first;
    logic        push_next;
    logic [63:0] push_word;
    logic        push_dropped;
    logic        push_overflow;
    logic        fifo_clearing;
    logic        fifo_reset;
    logic        command_open;
    logic        fifo_drained;
    logic [7:0]  free_words;
    logic        fifo_clear_hold;
    logic        fifo_released;
    logic        command_ready;
    logic        fifo_empty;
    logic        fifo_read_request;
    logic        fifo_read_valid;
    logic [63:0] fifo_read_data;
    logic        select_core;
    logic        core_selected;

    // core status
    logic        engine_idle;
    logic [15:0] executed_count;
    logic [15:0] flagged_count;
    logic        bist_request;
    logic        bist_request_seen;
    logic        bist_pending;
    logic        bist_reply;
    logic        bist_refused;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic [9:0]  bist_result;
    logic [31:0] lookup_count;
    logic [31:0] hit_count;

    // ring-side copies
    logic        mirror_ready;
    logic        mirror_bist_busy;
    logic        mirror_bist_done;
    logic        mirror_bist_pass;
    logic [9:0]  mirror_bist_result;
    logic [31:0] mirror_lookup_count;
    logic [31:0] mirror_hit_count;
    logic [15:0] mirror_executed_count;
    logic [15:0] mirror_flagged_count;
    logic        flagged_changed;

    // ring node
    logic [7:0]  register_read_address;
    logic [31:0] register_read_data;
    logic        register_write;
    logic [7:0]  register_write_address;
    logic [31:0] register_write_data;

    steatite_test_clocks u_test_clocks (
        .test_clk     (test_clk),
        .test_mode    (test_mode),
        .test_scan_en (test_scan_en),
        .shift_clk    (shift_clk),
        .test_phase   (test_phase),
        .scan_enable  (scan_enable)
    );

    // group clock muxes
    steatite_clock_mux u_core_mux0 (
        .functional_clk (core_clk),
        .test_clk       (shift_clk[0]),
        .select_test    (test_mode),
        .clk_out        (group_clk[0])
    );

    steatite_clock_mux u_core_mux1 (
        .functional_clk (core_clk),
        .test_clk       (shift_clk[1]),
        .select_test    (test_mode),
        .clk_out        (group_clk[1])
    );

    steatite_clock_mux u_core_mux2 (
        .functional_clk (core_clk),
        .test_clk       (shift_clk[2]),
        .select_test    (test_mode),
        .clk_out        (group_clk[2])
    );

    steatite_clock_mux u_core_mux3 (
        .functional_clk (core_clk),
        .test_clk       (shift_clk[3]),
        .select_test    (test_mode),
        .clk_out        (group_clk[3])
    );

    steatite_clock_mux u_ring_mux (
        .functional_clk (ring_clk),
        .test_clk       (shift_clk[RING_GROUP]),
        .select_test    (test_mode),
        .clk_out        (ring_group_clk)
    );

    // the chains are stitched in the layout
    assign test_scan_out = 16'd0;

    // resets
    steatite_reset_sync u_core_reset_sync (
        .clk      (group_clk[3]),
        .rst_n_in (core_rst_n),
        .reset    (core_reset)
    );

    steatite_reset_sync u_ring_reset_sync (
        .clk      (ring_group_clk),
        .rst_n_in (ring_rst_n),
        .reset    (ring_reset)
    );

    logic         count_valid;
    logic         count_hit;

    // lookup
    steatite_lookup #(
        .TERNARY_ENTRIES (TERNARY_ENTRIES)
    ) u_lookup (
        .group_clk     (group_clk),
        .test_enable   (scan_enable),
        .reset         (core_reset),
        .accept        (accept),
        .key_valid     (key_valid),
        .key_data      (key_data),
        .key_tag       (key_tag),
        .res_valid     (res_valid),
        .res_hit       (res_hit),
        .res_rule_id   (res_rule_id),
        .res_action    (res_action),
        .res_tag       (res_tag),
        .count_valid   (count_valid),
        .count_hit     (count_hit),
        .slot_request  (slot_request),
        .slot_kind     (slot_kind),
        .slot_entry    (slot_entry),
        .slot_select   (slot_select),
        .slot_index    (slot_index),
        .slot_rule_id  (slot_rule_id),
        .slot_priority (slot_priority),
        .slot_action   (slot_action),
        .slot_data     (slot_data),
        .slot_taken    (),
        .slot_done     (slot_done),
        .query_entry   (query_entry),
        .query_valid   (query_valid),
        .query_rule_id (query_rule_id),
        .init_clear    (init_clear),
        .init_write    (init_write),
        .init_index    (init_index),
        .bist_en       (bist_en),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (lookup_bist_fail)
    );

    // core control and BIST
    steatite_core_control u_core_control (
        .clk               (group_clk[3]),
        .reset             (core_reset),
        .accept            (accept),
        .init_clear        (init_clear),
        .init_write        (init_write),
        .init_index        (init_index),
        .result_valid      (count_valid),
        .result_hit        (count_hit),
        .march_start       (march_start),
        .march_done        (march_done),
        .bist_fail         ({fifo_bist_fail, map_bist_fail, lookup_bist_fail}),
        .select_core       (select_core),
        .core_selected     (core_selected),
        .fifo_clear_hold   (fifo_clear_hold),
        .fifo_released     (fifo_released),
        .fifo_empty        (fifo_empty),
        .engine_idle       (engine_idle),
        .bist_request      (bist_request),
        .bist_request_seen (bist_request_seen),
        .bist_reply        (bist_reply),
        .bist_refused      (bist_refused),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass),
        .bist_result       (bist_result),
        .lookup_count      (lookup_count),
        .hit_count         (hit_count)
    );

    steatite_bist u_bist (
        .clk          (group_clk[3]),
        .reset        (core_reset),
        .start        (march_start),
        .done         (march_done),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear)
    );

    // location map, zeroed by the sweep
    assign map_write_en   = init_write | engine_map_write_en;
    assign map_write_addr = init_write ? init_index : engine_map_write_addr;
    assign map_write_data = init_write ? 64'd0 : engine_map_write_data;

    steatite_sram_256x64 u_location_map (
        .clk          (group_clk[3]),
        .test_enable  (scan_enable[3]),
        .read_en      (map_read_en),
        .read_addr    (map_read_addr),
        .read_data    (map_read_data),
        .write_en     (map_write_en),
        .write_addr   (map_write_addr),
        .write_data   (map_write_data),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (map_bist_fail)
    );

    // update engine
    steatite_update_engine #(
        .TERNARY_ENTRIES (TERNARY_ENTRIES)
    ) u_update_engine (
        .clk            (group_clk[3]),
        .reset          (core_reset),
        .enable         (accept),
        .command_ready  (command_ready),
        .read_request   (fifo_read_request),
        .read_valid     (fifo_read_valid),
        .read_data      (fifo_read_data),
        .map_read_en    (map_read_en),
        .map_read_addr  (map_read_addr),
        .map_read_data  (map_read_data),
        .map_write_en   (engine_map_write_en),
        .map_write_addr (engine_map_write_addr),
        .map_write_data (engine_map_write_data),
        .slot_request   (slot_request),
        .slot_kind      (slot_kind),
        .slot_entry     (slot_entry),
        .slot_select    (slot_select),
        .slot_index     (slot_index),
        .slot_rule_id   (slot_rule_id),
        .slot_priority  (slot_priority),
        .slot_action    (slot_action),
        .slot_data      (slot_data),
        .slot_done      (slot_done),
        .query_entry    (query_entry),
        .query_valid    (query_valid),
        .query_rule_id  (query_rule_id),
        .idle           (engine_idle),
        .executed_count (executed_count),
        .flagged_count  (flagged_count)
    );

    // command FIFO
    steatite_cmd_fifo u_cmd_fifo (
        .ring_clk          (ring_group_clk),
        .ring_reset        (ring_reset),
        .push_first        (push_first),
        .push_next         (push_next),
        .push_word         (push_word),
        .bist_pending      (bist_pending),
        .fifo_clearing     (fifo_clearing),
        .fifo_reset        (fifo_reset),
        .command_open      (command_open),
        .fifo_drained      (fifo_drained),
        .free_words        (free_words),
        .push_dropped      (push_dropped),
        .push_overflow     (push_overflow),
        .core_clk          (group_clk[3]),
        .core_reset        (core_reset),
        .clear_hold        (fifo_clear_hold),
        .bist_request_seen (bist_request_seen),
        .fifo_released     (fifo_released),
        .command_ready     (command_ready),
        .fifo_empty        (fifo_empty),
        .read_request      (fifo_read_request),
        .read_valid        (fifo_read_valid),
        .read_data         (fifo_read_data),
        .select_core       (select_core),
        .core_selected     (core_selected),
        .test_mode         (test_mode),
        .bist_en           (bist_en),
        .bist_write        (bist_write),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_clear        (bist_clear),
        .bist_fail         (fifo_bist_fail)
    );

    // core values seen from the ring
    steatite_status_mirror u_status_mirror (
        .core_clk              (group_clk[3]),
        .ready                 (accept),
        .bist_busy             (bist_busy),
        .bist_done             (bist_done),
        .bist_pass             (bist_pass),
        .bist_result           (bist_result),
        .lookup_count          (lookup_count),
        .hit_count             (hit_count),
        .executed_count        (executed_count),
        .flagged_count         (flagged_count),
        .ring_clk              (ring_group_clk),
        .ring_reset            (ring_reset),
        .mirror_ready          (mirror_ready),
        .mirror_bist_busy      (mirror_bist_busy),
        .mirror_bist_done      (mirror_bist_done),
        .mirror_bist_pass      (mirror_bist_pass),
        .mirror_bist_result    (mirror_bist_result),
        .mirror_lookup_count   (mirror_lookup_count),
        .mirror_hit_count      (mirror_hit_count),
        .mirror_executed_count (mirror_executed_count),
        .mirror_flagged_count  (mirror_flagged_count),
        .flagged_changed       (flagged_changed)
    );

    // control ring
    steatite_ring_node u_ring_node (
        .clk           (ring_group_clk),
        .reset         (ring_reset),
        .in_valid      (ring_in_valid),
        .in_last       (ring_in_last),
        .in_data       (ring_in_data),
        .out_valid     (ring_out_valid),
        .out_last      (ring_out_last),
        .out_data      (ring_out_data),
        .read_address  (register_read_address),
        .read_data     (register_read_data),
        .write_strobe  (register_write),
        .write_address (register_write_address),
        .write_data    (register_write_data)
    );

    steatite_ring_regs u_ring_regs (
        .clk                  (ring_group_clk),
        .reset                (ring_reset),
        .read_address         (register_read_address),
        .read_data            (register_read_data),
        .write_strobe         (register_write),
        .write_address        (register_write_address),
        .write_data           (register_write_data),
        .push_first           (push_first),
        .push_next            (push_next),
        .push_word            (push_word),
        .push_dropped         (push_dropped),
        .push_overflow        (push_overflow),
        .fifo_clearing        (fifo_clearing),
        .fifo_reset           (fifo_reset),
        .command_open         (command_open),
        .fifo_drained         (fifo_drained),
        .free_words           (free_words),
        .bist_request         (bist_request),
        .bist_pending         (bist_pending),
        .bist_reply           (bist_reply),
        .bist_refused_by_core (bist_refused),
        .ready                (mirror_ready),
        .bist_busy            (mirror_bist_busy),
        .bist_done            (mirror_bist_done),
        .bist_pass            (mirror_bist_pass),
        .bist_result          (mirror_bist_result),
        .lookup_count         (mirror_lookup_count),
        .hit_count            (mirror_hit_count),
        .executed_count       (mirror_executed_count),
        .flagged_count        (mirror_flagged_count),
        .flagged_changed      (flagged_changed)
    );

endmodule
