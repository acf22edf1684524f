module steatite_cmd_fifo (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        push_first,
    input  logic        push_next,
    input  logic [63:0] push_word,
    input  logic        bist_pending,
    output logic        fifo_clearing,
    output logic        command_open,
    output logic        fifo_drained,
    output logic [7:0]  free_words,
    output logic        push_dropped,
    output logic        push_overflow,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        clear_start,
    input  logic        clear_hold,
    output logic        clear_now,
    output logic        command_ready,
    output logic        fifo_empty,
    input  logic        read_request,
    output logic        read_valid,
    output logic [63:0] read_data,

    input  logic        select_core,
    output logic        core_selected,

    input  logic        bist_en,
    input  logic        bist_write,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    localparam logic [7:0] DEPTH = 8'd128;

    function automatic logic [2:0] command_length(input logic [3:0] opcode);
        case (opcode)
            4'd1, 4'd3: command_length = 3'd5;
            4'd2, 4'd4: command_length = 3'd1;
            4'd5, 4'd6: command_length = 3'd2;
            default:    command_length = 3'd0;
        endcase
    endfunction

    function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        gray_to_binary[7] = gray[7];
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    logic        ring_selected;
    logic        write_en;
    logic [6:0]  write_addr;

    logic [7:0]  write_pointer;
    logic [7:0]  commit_pointer;
    logic [2:0]  words_remaining;
    logic [7:0]  commit_gray;
    logic [7:0]  read_gray_seen;
    logic [7:0]  read_pointer_seen;
    logic        ring_needs_clear;
    logic        clear_request;
    logic        clear_raise;
    logic        clear_zeroing;
    logic        clear_ack_seen;
    logic        core_needs_seen;

    logic        push_refused;
    logic [2:0]  header_length;
    logic        header_valid;
    logic        header_fits;
    logic        accept_first;
    logic        accept_next;
    logic        commit;

    logic [7:0]  commit_gray_seen;
    logic [7:0]  commit_count_now;
    logic [7:0]  commit_count_seen;
    logic        clear_request_seen;
    logic [1:0]  clear_state;
    logic        core_needs_clear;
    logic        clear_ack;
    logic        clear_masked;
    logic [7:0]  read_pointer;
    logic [7:0]  read_gray;
    logic [7:0]  started_count;
    logic        header_pending;
    logic [2:0]  words_left;
    logic        reading;

    // ring side: crossings in
    steatite_sync #(.WIDTH(8)) u_read_pointer_sync (
        .clk      (ring_clk),
        .async_in (read_gray),
        .sync_out (read_gray_seen)
    );

    steatite_sync #(.WIDTH(2)) u_core_clear_sync (
        .clk      (ring_clk),
        .async_in ({clear_ack, core_needs_clear}),
        .sync_out ({clear_ack_seen, core_needs_seen})
    );

    assign read_pointer_seen = gray_to_binary(read_gray_seen);

    // ring side: clear handshake
    // a ring reset leaves a raised request up, because the core may already
    // have answered it, and a new request waits until the acknowledge is low
    assign clear_zeroing = clear_ack_seen & (read_pointer_seen == 8'd0);
    assign fifo_clearing = ring_needs_clear | clear_request | core_needs_seen | clear_ack_seen;

    assign clear_raise = ~ring_reset & (ring_needs_clear | core_needs_seen) & ~clear_ack_seen;

    // a case rather than an if, so that an unknown request at power-up
    // resolves in four-state simulation once the acknowledge is seen low
    always_ff @(posedge ring_clk) begin
        case (clear_request)
            1'b1: begin
                if (clear_zeroing) begin
                    clear_request <= 1'b0;
                end
            end

            default: begin
                if (clear_raise) begin
                    clear_request    <= 1'b1;
                    ring_needs_clear <= 1'b0;
                end
            end
        endcase
        if (ring_reset) begin
            ring_needs_clear <= 1'b1;
        end
    end

    // ring side: framing
    assign push_refused  = fifo_clearing | bist_pending | ~ring_selected;
    assign header_length = command_length(push_word[63:60]);
    assign header_valid  = (header_length != 3'd0) && (push_word[59:57] == header_length);
    assign header_fits   = {5'd0, header_length} <= (DEPTH - (commit_pointer - read_pointer_seen));

    assign accept_first = push_first & ~push_refused & header_valid & header_fits;
    assign accept_next  = push_next & ~push_refused & (words_remaining != 3'd0);
    assign write_en     = accept_first | accept_next;
    assign write_addr   = accept_first ? commit_pointer[6:0] : write_pointer[6:0];
    assign commit       = accept_first ? (header_length == 3'd1) : (accept_next && (words_remaining == 3'd1));

    assign push_dropped  = (push_first & ~accept_first) | (push_next & ~accept_next) | (push_first & command_open);
    assign push_overflow = push_first & ~push_refused & header_valid & ~header_fits;

    always_ff @(posedge ring_clk) begin
        if (ring_reset || clear_zeroing) begin
            write_pointer   <= 8'd0;
            commit_pointer  <= 8'd0;
            words_remaining <= 3'd0;
        end else if (push_first) begin
            if (accept_first) begin
                write_pointer   <= commit_pointer + 8'd1;
                words_remaining <= header_length - 3'd1;
                if (header_length == 3'd1) begin
                    commit_pointer <= commit_pointer + 8'd1;
                end
            end else begin
                write_pointer   <= commit_pointer;
                words_remaining <= 3'd0;
            end
        end else if (accept_next) begin
            write_pointer   <= write_pointer + 8'd1;
            words_remaining <= words_remaining - 3'd1;
            if (words_remaining == 3'd1) begin
                commit_pointer <= write_pointer + 8'd1;
            end
        end
    end

    // the count keeps its value through a ring reset and is zeroed only while
    // the core holds its acknowledge, because the core reads it until then
    always_ff @(posedge ring_clk) begin
        if (clear_zeroing) begin
            commit_gray <= 8'd0;
        end else if (commit) begin
            commit_gray <= binary_to_gray(gray_to_binary(commit_gray) + 8'd1);
        end
    end

    assign command_open = words_remaining != 3'd0;
    assign fifo_drained = read_pointer_seen == commit_pointer;
    assign free_words   = fifo_clearing ? 8'd0 : DEPTH - (write_pointer - read_pointer_seen);

    // core side: crossings in
    steatite_sync #(.WIDTH(8)) u_commit_sync (
        .clk      (core_clk),
        .async_in (commit_gray),
        .sync_out (commit_gray_seen)
    );

    steatite_sync #(.WIDTH(1)) u_clear_request_sync (
        .clk      (core_clk),
        .async_in (clear_request),
        .sync_out (clear_request_seen)
    );

    assign commit_count_now = gray_to_binary(commit_gray_seen);

    always_ff @(posedge core_clk) begin
        commit_count_seen <= commit_count_now;
    end

    // core side: clear handshake
    // a command whose header has been read is read to its end before the
    // clear, so the engine always holds whole commands
    localparam logic [1:0] CLEAR_IDLE   = 2'b00;
    localparam logic [1:0] CLEAR_CALL   = 2'b01;
    localparam logic [1:0] CLEAR_ANSWER = 2'b10;

    assign clear_ack        = clear_state[1];
    assign core_needs_clear = clear_state[0];
    assign reading          = header_pending | (words_left != 3'd0);
    assign clear_masked     = (clear_state != CLEAR_IDLE) | clear_request_seen;
    assign clear_now        = ~core_reset & ~clear_hold & ~clear_ack & clear_request_seen & ~reading;

    // the acknowledge stays up until the zeroed count has crossed, and a core
    // reset keeps it up because the ring side may already have acted on it
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            case (clear_state)
                CLEAR_ANSWER: clear_state <= CLEAR_ANSWER;
                default:      clear_state <= CLEAR_CALL;
            endcase
        end else begin
            case (clear_state)
                CLEAR_IDLE: begin
                    if (clear_now) begin
                        clear_state <= CLEAR_ANSWER;
                    end else if (clear_start) begin
                        clear_state <= CLEAR_CALL;
                    end
                end

                CLEAR_CALL: begin
                    if (clear_now) begin
                        clear_state <= CLEAR_ANSWER;
                    end
                end

                CLEAR_ANSWER: begin
                    if (!clear_request_seen && (commit_count_seen == 8'd0)) begin
                        clear_state <= CLEAR_IDLE;
                    end
                end

                default: begin
                    clear_state <= CLEAR_CALL;
                end
            endcase
        end
    end

    // core side: reads
    assign command_ready = ~clear_masked & ~reading & (commit_count_seen != started_count);
    assign fifo_empty    = ~clear_masked & ~reading & (commit_count_seen == started_count);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            header_pending <= 1'b0;
            words_left     <= 3'd0;
            read_valid     <= 1'b0;
        end else begin
            read_valid <= read_request;
            if (header_pending) begin
                header_pending <= 1'b0;
                words_left     <= read_data[59:57] - 3'd1;
            end else if (read_request) begin
                if (reading) begin
                    words_left <= words_left - 3'd1;
                end else begin
                    header_pending <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset || clear_now) begin
            read_pointer  <= 8'd0;
            read_gray     <= 8'd0;
            started_count <= 8'd0;
        end else if (read_request) begin
            read_pointer <= read_pointer + 8'd1;
            read_gray    <= binary_to_gray(read_pointer + 8'd1);
            if (!reading) begin
                started_count <= started_count + 8'd1;
            end
        end
    end

    // command count steps by one at most
    assert property (@(posedge core_clk) disable iff ((core_reset !== 1'b0) || (clear_masked !== 1'b0))
                     (commit_count_now - commit_count_seen) <= 8'd1);

    steatite_fifo_ram u_ram (
        .ring_clk      (ring_clk),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .select_core   (select_core),
        .ring_selected (ring_selected),
        .core_selected (core_selected),
        .write_en      (write_en),
        .write_addr    (write_addr),
        .write_data    (push_word),
        .read_en       (read_request),
        .read_addr     (read_pointer[6:0]),
        .read_data     (read_data),
        .bist_en       (bist_en),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail)
    );

endmodule
