module steatite_cmd_fifo (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        push_first,
    input  logic        push_next,
    input  logic [63:0] push_word,
    input  logic        bist_pending,
    output logic        fifo_clearing,
    output logic        fifo_reset,
    output logic        command_open,
    output logic        fifo_drained,
    output logic [7:0]  free_words,
    output logic        push_dropped,
    output logic        push_overflow,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        clear_hold,
    input  logic        bist_request_seen,
    output logic        fifo_released,
    output logic        command_ready,
    output logic        fifo_empty,
    input  logic        read_request,
    output logic        read_valid,
    output logic [63:0] read_data,

    input  logic        select_core,
    output logic        core_selected,
    input  logic        test_mode,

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
    logic [7:0]  read_gray_masked;
    logic [7:0]  read_gray_seen;
    logic [7:0]  read_pointer_seen;
    logic        ring_fifo_reset;
    logic        fifo_reset_ack;
    logic        core_busy_seen;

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
    logic        fifo_reset_synced;
    logic        fifo_reset_seen;
    logic [1:0]  clear_state;
    logic        clear_request;
    logic        core_busy;
    logic        released;
    logic [7:0]  read_pointer;
    logic [7:0]  read_gray;
    logic [7:0]  started_count;
    logic        header_pending;
    logic [2:0]  words_left;
    logic        reading;

    localparam logic [1:0] CLEAR_WAIT_LOW  = 2'd0;
    localparam logic [1:0] CLEAR_WAIT_HIGH = 2'd1;
    localparam logic [1:0] CLEAR_HOLD      = 2'd2;
    localparam logic [1:0] CLEAR_DONE      = 2'd3;

    // ring side: crossings in
    // the request and core_busy share one synchronizer, and the flop behind it
    // rises at the edge that zeroes the ring side, so the core never sees the
    // FIFO reset before the zeroing
    steatite_sync #(.WIDTH(2)) u_core_clear_sync (
        .clk      (ring_clk),
        .async_in ({core_busy, clear_request}),
        .sync_out ({core_busy_seen, ring_fifo_reset})
    );

    always_ff @(posedge ring_clk) begin
        fifo_reset_ack <= ring_fifo_reset;
    end

    // the read pointer copy is held at zero through the FIFO reset, so that
    // no value from before a clear reaches the free count or the BIST check
    assign read_gray_masked = ring_fifo_reset ? 8'd0 : read_gray;

    steatite_sync #(.WIDTH(8)) u_read_pointer_sync (
        .clk      (ring_clk),
        .async_in (read_gray_masked),
        .sync_out (read_gray_seen)
    );

    assign read_pointer_seen = gray_to_binary(read_gray_seen);
    assign fifo_reset        = ring_fifo_reset;
    assign fifo_clearing     = ring_fifo_reset | fifo_reset_ack | core_busy_seen | ring_reset;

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

    // a ring reset drops only the open command
    always_ff @(posedge ring_clk) begin
        if (ring_fifo_reset) begin
            write_pointer   <= 8'd0;
            commit_pointer  <= 8'd0;
            words_remaining <= 3'd0;
        end else if (ring_reset) begin
            write_pointer   <= commit_pointer;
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

    always_ff @(posedge ring_clk) begin
        if (ring_fifo_reset) begin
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

    steatite_sync #(.WIDTH(1)) u_fifo_reset_sync (
        .clk      (core_clk),
        .async_in (fifo_reset_ack),
        .sync_out (fifo_reset_synced)
    );

    assign commit_count_now = gray_to_binary(commit_gray_seen);

    // both crossings take a third stage, the count's for timing, so that the
    // FIFO reset and the zeroed count arrive at the same edge after power-on
    always_ff @(posedge core_clk) begin
        commit_count_seen <= commit_count_now;
        fifo_reset_seen   <= fifo_reset_synced;
    end

    // core side: clear
    // the request rises only after the FIFO reset has been seen low, so a
    // copy left high by an earlier clear cannot end this one
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            clear_state   <= CLEAR_WAIT_LOW;
            clear_request <= 1'b0;
            core_busy     <= 1'b1;
        end else begin
            case (clear_state)
                CLEAR_WAIT_LOW: begin
                    if (!fifo_reset_seen) begin
                        clear_state   <= CLEAR_WAIT_HIGH;
                        clear_request <= 1'b1;
                    end
                end

                CLEAR_WAIT_HIGH: begin
                    if (fifo_reset_seen && (commit_count_seen == 8'd0) && !bist_request_seen) begin
                        clear_state   <= CLEAR_DONE;
                        clear_request <= 1'b0;
                        core_busy     <= 1'b0;
                    end
                end

                CLEAR_DONE: begin
                    if (clear_hold) begin
                        clear_state <= CLEAR_HOLD;
                        core_busy   <= 1'b1;
                    end
                end

                default: begin
                    if (!clear_hold) begin
                        clear_state <= CLEAR_WAIT_LOW;
                    end
                end
            endcase
        end
    end

    assign released      = clear_state == CLEAR_DONE;
    assign fifo_released = released;

    // core side: reads
    assign reading       = header_pending | (words_left != 3'd0);
    assign command_ready = released & ~reading & (commit_count_seen != started_count);
    assign fifo_empty    = released & ~reading & (commit_count_seen == started_count);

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
        if (core_reset || !released) begin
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
    assert property (@(posedge core_clk) disable iff ((core_reset !== 1'b0) || (released !== 1'b1))
                     (commit_count_now - commit_count_seen) <= 8'd1);

    steatite_fifo_ram u_ram (
        .ring_clk      (ring_clk),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .test_mode     (test_mode),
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
