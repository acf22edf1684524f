module steatite_core_control (
    input  logic        clk,
    input  logic        reset,

    output logic        accept,
    output logic        init_clear,
    output logic        init_write,
    output logic [7:0]  init_index,
    input  logic        result_valid,
    input  logic        result_hit,

    output logic        march_start,
    input  logic        march_done,
    input  logic [9:0]  bist_fail,

    output logic        select_core,
    input  logic        core_selected,
    output logic        fifo_clear_hold,
    input  logic        fifo_released,
    input  logic        fifo_empty,
    input  logic        engine_idle,

    input  logic        bist_request,
    output logic        bist_request_seen,
    output logic        bist_reply,
    output logic        bist_refused,

    output logic        bist_busy,
    output logic        bist_done,
    output logic        bist_pass,
    output logic [9:0]  bist_result,
    output logic [31:0] lookup_count,
    output logic [31:0] hit_count
);

    typedef enum logic [2:0] {
        INIT,
        READY,
        DRAIN,
        SWITCH,
        MARCH,
        RESTORE
    } state_t;

    state_t     state;
    logic [8:0] step;
    logic       bist_pending;

    steatite_sync u_bist_request_sync (
        .clk      (clk),
        .async_in (bist_request),
        .sync_out (bist_request_seen)
    );

    // starts are taken only once the FIFO clear has ended, which also needs
    // the request seen low, so a start that a clear withdrew is never taken
    assign bist_pending    = bist_request_seen & ~bist_reply & fifo_released;
    assign init_index      = step[7:0];
    assign fifo_clear_hold = (state == DRAIN) || (state == SWITCH) || (state == MARCH) || (state == RESTORE);

    // edge 0 samples core_rst_n high and reset falls after edge 1, so index 0
    // is presented at edge 2, index 255 at edge 257, and accept rises at edge
    // 259 for the first key at edge 260
    always_ff @(posedge clk) begin
        if (reset) begin
            state            <= INIT;
            step             <= 9'd0;
            init_clear       <= 1'b1;
            init_write       <= 1'b1;
            accept           <= 1'b0;
            select_core      <= 1'b0;
            march_start      <= 1'b0;
            bist_reply       <= 1'b0;
            bist_refused     <= 1'b0;
            bist_busy        <= 1'b0;
            bist_done        <= 1'b0;
            bist_pass        <= 1'b0;
            bist_result      <= 10'd0;
        end else begin
            init_clear  <= 1'b0;
            march_start <= 1'b0;
            // an accepted start gets no reply, because the clear after the
            // march withdraws it on the ring side
            if (bist_reply && !bist_request_seen) begin
                bist_reply <= 1'b0;
            end

            case (state)
                INIT: begin
                    step <= step + 9'd1;
                    if (step == 9'd255) begin
                        init_write <= 1'b0;
                    end
                    if (step == 9'd257) begin
                        state  <= READY;
                        accept <= 1'b1;
                        if (bist_busy) begin
                            bist_busy <= 1'b0;
                            bist_done <= 1'b1;
                        end
                    end
                end

                READY: begin
                    if (bist_pending) begin
                        if (fifo_empty && engine_idle) begin
                            state        <= DRAIN;
                            step         <= 9'd0;
                            accept       <= 1'b0;
                            bist_busy    <= 1'b1;
                            bist_refused <= 1'b0;
                        end else begin
                            bist_reply   <= 1'b1;
                            bist_refused <= 1'b1;
                        end
                    end
                end

                // the last key accepted reads the rule SRAMs 9 cycles later
                DRAIN: begin
                    step <= step + 9'd1;
                    if (step == 9'd12) begin
                        state       <= SWITCH;
                        select_core <= 1'b1;
                    end
                end

                SWITCH: begin
                    if (core_selected) begin
                        state       <= MARCH;
                        march_start <= 1'b1;
                    end
                end

                MARCH: begin
                    if (march_done) begin
                        state       <= RESTORE;
                        select_core <= 1'b0;
                        bist_result <= bist_fail;
                        bist_pass   <= bist_fail == 10'd0;
                    end
                end

                RESTORE: begin
                    if (!core_selected) begin
                        state      <= INIT;
                        step       <= 9'd0;
                        init_clear <= 1'b1;
                        init_write <= 1'b1;
                    end
                end

                default: begin
                    state <= INIT;
                end
            endcase
        end
    end

    // result counters
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_count <= 32'd0;
            hit_count    <= 32'd0;
        end else if (result_valid) begin
            lookup_count <= lookup_count + 32'd1;
            if (result_hit) begin
                hit_count <= hit_count + 32'd1;
            end
        end
    end

endmodule
