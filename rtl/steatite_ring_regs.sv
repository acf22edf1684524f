module steatite_ring_regs (
    input  logic        clk,
    input  logic        reset,

    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_strobe,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    output logic        push_first,
    output logic        push_next,
    output logic [63:0] push_word,
    input  logic        push_dropped,
    input  logic        push_overflow,
    input  logic        fifo_clearing,
    input  logic        fifo_reset,
    input  logic        command_open,
    input  logic        fifo_drained,
    input  logic [7:0]  free_words,

    output logic        bist_request,
    output logic        bist_pending,
    input  logic        bist_reply,
    input  logic        bist_refused_by_core,

    input  logic        ready,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [9:0]  bist_result,
    input  logic [31:0] lookup_count,
    input  logic [31:0] hit_count,
    input  logic [15:0] executed_count,
    input  logic [15:0] flagged_count,
    input  logic        flagged_changed
);

    localparam logic [7:0] ADDRESS_STATUS        = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
    localparam logic [7:0] ADDRESS_FIFO_FREE     = 8'h02;
    localparam logic [7:0] ADDRESS_PUSH_LOW      = 8'h03;
    localparam logic [7:0] ADDRESS_PUSH_FIRST    = 8'h04;
    localparam logic [7:0] ADDRESS_PUSH_NEXT     = 8'h05;
    localparam logic [7:0] ADDRESS_BIST_RESULT   = 8'h06;
    localparam logic [7:0] ADDRESS_LOOKUP_COUNT  = 8'h07;
    localparam logic [7:0] ADDRESS_HIT_COUNT     = 8'h08;
    localparam logic [7:0] ADDRESS_COMMAND_COUNT = 8'h09;

    logic [31:0] push_low;
    logic        control_write;
    logic        bist_start;
    logic        bist_start_refused;
    logic        flags_clear;
    logic        bist_reply_seen;
    logic        core_refusal;
    logic        push_dropped_flag;
    logic        cmd_overflow_flag;
    logic        cmd_error_flag;
    logic        bist_refused_flag;

    // push registers
    always_ff @(posedge clk) begin
        if (reset) begin
            push_low <= 32'd0;
        end else if (write_strobe && (write_address == ADDRESS_PUSH_LOW)) begin
            push_low <= write_data;
        end
    end

    assign push_first = write_strobe && (write_address == ADDRESS_PUSH_FIRST);
    assign push_next  = write_strobe && (write_address == ADDRESS_PUSH_NEXT);
    assign push_word  = {write_data, push_low};

    // control
    assign control_write      = write_strobe && (write_address == ADDRESS_CONTROL);
    assign bist_start         = control_write & write_data[0];
    assign flags_clear        = control_write & write_data[1];
    // a command whose count is still crossing is invisible to the core, so the
    // ring side also waits until the core has read every committed word
    assign bist_start_refused = bist_start & (command_open | ~fifo_drained | bist_pending | fifo_clearing);

    // BIST request, and the refusal in four phases
    steatite_sync u_bist_reply_sync (
        .clk      (clk),
        .async_in (bist_reply),
        .sync_out (bist_reply_seen)
    );

    assign bist_pending = bist_request | bist_reply_seen;
    assign core_refusal = bist_request & bist_reply_seen & bist_refused_by_core;

    // a ring reset keeps a start that the core may have taken, and only the
    // FIFO clear withdraws it
    always_ff @(posedge clk) begin
        if (fifo_reset) begin
            bist_request <= 1'b0;
        end else if (bist_start && !bist_start_refused) begin
            bist_request <= 1'b1;
        end else if (bist_reply_seen) begin
            bist_request <= 1'b0;
        end
    end

    // sticky flags
    always_ff @(posedge clk) begin
        if (reset) begin
            push_dropped_flag <= 1'b0;
            cmd_overflow_flag <= 1'b0;
            cmd_error_flag    <= 1'b0;
            bist_refused_flag <= 1'b0;
        end else begin
            push_dropped_flag <= (push_dropped_flag & ~flags_clear) | push_dropped;
            cmd_overflow_flag <= (cmd_overflow_flag & ~flags_clear) | push_overflow;
            cmd_error_flag    <= (cmd_error_flag & ~flags_clear) | flagged_changed;
            bist_refused_flag <= (bist_refused_flag & ~flags_clear) | bist_start_refused | core_refusal;
        end
    end

    // read data
    always_comb begin
        case (read_address)
            ADDRESS_STATUS: begin
                read_data = {20'd0, bist_refused_flag, cmd_error_flag, cmd_overflow_flag, push_dropped_flag,
                             3'd0, fifo_clearing, bist_pass, bist_done & ~bist_pending & ~fifo_clearing, bist_busy, ready};
            end
            ADDRESS_FIFO_FREE:     read_data = {24'd0, free_words};
            ADDRESS_BIST_RESULT:   read_data = {22'd0, bist_result};
            ADDRESS_LOOKUP_COUNT:  read_data = lookup_count;
            ADDRESS_HIT_COUNT:     read_data = hit_count;
            ADDRESS_COMMAND_COUNT: read_data = {flagged_count, executed_count};
            default:               read_data = 32'd0;
        endcase
    end

endmodule
