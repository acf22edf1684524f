module steatite_update_engine #(
    parameter int TERNARY_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         enable,

    input  logic         command_ready,
    output logic         read_request,
    input  logic         read_valid,
    input  logic [63:0]  read_data,

    output logic         map_read_en,
    output logic [7:0]   map_read_addr,
    input  logic [63:0]  map_read_data,
    output logic         map_write_en,
    output logic [7:0]   map_write_addr,
    output logic [63:0]  map_write_data,

    output logic         slot_request,
    output logic [2:0]   slot_kind,
    output logic [4:0]   slot_entry,
    output logic [1:0]   slot_select,
    output logic [7:0]   slot_index,
    output logic [9:0]   slot_rule_id,
    output logic [11:0]  slot_priority,
    output logic [15:0]  slot_action,
    output logic [255:0] slot_data,
    input  logic         slot_done,

    output logic [4:0]   query_entry,
    input  logic         query_valid,
    input  logic [9:0]   query_rule_id,

    output logic         idle,
    output logic [15:0]  executed_count,
    output logic [15:0]  flagged_count
);

    localparam logic [3:0] TERN_WRITE = 4'd1;
    localparam logic [3:0] TERN_CLEAR = 4'd2;
    localparam logic [3:0] RULE_WRITE = 4'd3;
    localparam logic [3:0] RULE_CLEAR = 4'd4;
    localparam logic [3:0] NODE_WRITE = 4'd5;
    localparam logic [3:0] ROOT_WRITE = 4'd6;

    typedef enum logic [3:0] {
        IDLE,
        HEADER,
        BODY,
        LOCATE,
        MAP_READ,
        MAP_LOAD,
        MAP_CHECK,
        MAP_WRITE,
        SLOT
    } state_t;

    // record fields: ternary copies 4:0, tree copies 14:5, installed 15
    function automatic logic [15:0] record_of(input logic [63:0] word, input logic [1:0] position);
        record_of = word[16 * position +: 16];
    endfunction

    function automatic logic change_fits(input logic [15:0] record, input logic tree, input logic decrement);
        if (tree) begin
            change_fits = decrement ? (record[14:5] != 10'd0) : (record[14:5] != 10'd1023);
        end else begin
            change_fits = decrement ? (record[4:0] != 5'd0) : (record[4:0] != 5'd31);
        end
    endfunction

    function automatic logic [63:0] changed_word(input logic [63:0] word, input logic [1:0] position,
                                                 input logic tree, input logic decrement);
        logic [15:0] record;
        logic [4:0]  ternary_copies;
        logic [9:0]  tree_copies;
        record         = word[16 * position +: 16];
        ternary_copies = record[4:0];
        tree_copies    = record[14:5];
        if (tree) begin
            tree_copies = decrement ? tree_copies - 10'd1 : tree_copies + 10'd1;
        end else begin
            ternary_copies = decrement ? ternary_copies - 5'd1 : ternary_copies + 5'd1;
        end
        changed_word = word;

        // Each record is written through a constant slice, because a slice at 16 * position is written out
        // in netlists as a part-select at a negative offset, which Verilator reads as zero.
        for (int i = 0; i < 4; i++) begin
            if (position == 2'(i)) begin
                changed_word[16 * i +: 16] = {(ternary_copies != 5'd0) || (tree_copies != 10'd0), tree_copies, ternary_copies};
            end
        end
    endfunction

    state_t      state;
    logic [63:4] header;
    logic [2:0]  requests_left;
    logic [2:0]  words_left;

    logic [3:0]  opcode;
    logic [9:0]  rule_id;
    logic        ternary_command;
    logic        entry_in_range;
    logic        command_valid;

    logic [9:0]  first_rule;
    logic        first_tree;
    logic        first_decrement;
    logic        second_used;
    logic        on_second;
    logic        write_pass;
    logic [9:0]  current_rule;
    logic        current_tree;
    logic        current_decrement;
    logic        current_fits;
    logic [63:0] map_word;

    // header fields
    assign opcode          = header[63:60];
    assign rule_id         = header[56:47];
    assign slot_entry      = header[46:42];
    assign slot_index      = header[41:34];
    assign slot_select     = header[33:32];
    assign slot_priority   = header[31:20];
    assign slot_action     = header[19:4];
    assign slot_rule_id    = rule_id;
    assign query_entry     = header[46:42];
    assign ternary_command = (opcode == TERN_WRITE) || (opcode == TERN_CLEAR);
    assign entry_in_range  = 32'(slot_entry) < TERNARY_ENTRIES;

    always_comb begin
        case (opcode)
            TERN_WRITE: slot_kind = 3'd2;
            TERN_CLEAR: slot_kind = 3'd3;
            NODE_WRITE: slot_kind = 3'd4;
            ROOT_WRITE: slot_kind = 3'd1;
            default:    slot_kind = 3'd5;
        endcase
    end

    // conditions that need no map record
    always_comb begin
        case (opcode)
            TERN_CLEAR: command_valid = entry_in_range && query_valid && (query_rule_id == rule_id);
            TERN_WRITE: command_valid = entry_in_range;
            RULE_WRITE: command_valid = slot_data[0] && (slot_data[10:1] == rule_id);
            default:    command_valid = 1'b1;
        endcase
    end

    // record in hand: the first, or the new rule of an overwrite
    assign current_rule      = on_second ? rule_id : first_rule;
    assign current_tree      = on_second ? 1'b0 : first_tree;
    assign current_decrement = on_second ? 1'b0 : first_decrement;

    // an overwrite with the same rule leaves its count as it was, so the
    // increment is not checked against the count before the decrement
    assign current_fits = (on_second && !write_pass && (rule_id == first_rule))
                       || change_fits(record_of(map_word, current_rule[1:0]), current_tree, current_decrement);

    // FIFO and map ports
    assign read_request   = ((state == IDLE) && enable && command_ready) || ((state == BODY) && (requests_left != 3'd0));
    assign map_read_en    = state == MAP_READ;
    assign map_read_addr  = current_rule[9:2];
    assign map_write_en   = state == MAP_WRITE;
    assign map_write_addr = current_rule[9:2];
    assign map_write_data = map_word;
    assign idle           = state == IDLE;

    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= IDLE;
            header[63:60]  <= 4'd0;
            slot_request   <= 1'b0;
            executed_count <= 16'd0;
            flagged_count  <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (read_request) begin
                        state <= HEADER;
                    end
                end

                // the FIFO takes no request while the header is returned
                HEADER: begin
                    if (read_valid) begin
                        header        <= read_data[63:4];
                        slot_data     <= 256'd0;
                        requests_left <= read_data[59:57] - 3'd1;
                        words_left    <= read_data[59:57] - 3'd1;
                        state         <= (read_data[59:57] == 3'd1) ? LOCATE : BODY;
                    end
                end

                // words fill slot_data from the bottom, so a node lands in 63:0
                BODY: begin
                    if (read_request) begin
                        requests_left <= requests_left - 3'd1;
                    end
                    if (read_valid) begin
                        slot_data  <= {slot_data[191:0], read_data};
                        words_left <= words_left - 3'd1;
                        if (words_left == 3'd1) begin
                            state <= LOCATE;
                        end
                    end
                end

                // choose the map records to change
                LOCATE: begin
                    on_second       <= 1'b0;
                    write_pass      <= 1'b0;
                    first_rule      <= rule_id;
                    first_tree      <= (opcode == RULE_WRITE) || (opcode == RULE_CLEAR);
                    first_decrement <= (opcode == TERN_CLEAR) || (opcode == RULE_CLEAR);
                    second_used     <= 1'b0;
                    if (!command_valid) begin
                        flagged_count <= flagged_count + 16'd1;
                        state         <= IDLE;
                    end else if (!ternary_command && (opcode != RULE_WRITE) && (opcode != RULE_CLEAR)) begin
                        slot_request <= 1'b1;
                        state        <= SLOT;
                    end else begin
                        if ((opcode == TERN_WRITE) && query_valid) begin
                            first_rule      <= query_rule_id;
                            first_decrement <= 1'b1;
                            second_used     <= 1'b1;
                        end
                        state <= MAP_READ;
                    end
                end

                MAP_READ: begin
                    state <= MAP_LOAD;
                end

                // The map word is registered before it is checked and changed, because the SRAM's access
                // leaves too little of the cycle for the count update. The changed word replaces it in the
                // same register, which every MAP_WRITE follows directly.
                MAP_LOAD: begin
                    map_word <= map_read_data;
                    state    <= MAP_CHECK;
                end

                // every record is checked before the first is written
                MAP_CHECK: begin
                    map_word <= changed_word(map_word, current_rule[1:0], current_tree, current_decrement);
                    if (write_pass) begin
                        state <= MAP_WRITE;
                    end else if (!current_fits) begin
                        flagged_count <= flagged_count + 16'd1;
                        state         <= IDLE;
                    end else if (second_used && !on_second) begin
                        on_second <= 1'b1;
                        state     <= MAP_READ;
                    end else begin
                        on_second  <= 1'b0;
                        write_pass <= 1'b1;
                        state      <= MAP_READ;
                    end
                end

                MAP_WRITE: begin
                    if (second_used && !on_second) begin
                        on_second <= 1'b1;
                        state     <= MAP_READ;
                    end else begin
                        slot_request <= 1'b1;
                        state        <= SLOT;
                    end
                end

                SLOT: begin
                    if (slot_done) begin
                        slot_request   <= 1'b0;
                        executed_count <= executed_count + 16'd1;
                        state          <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
