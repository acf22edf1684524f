module steatite_ring_node (
    input  logic        clk,
    input  logic        reset,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic        out_last,
    output logic [31:0] out_data,

    output logic [7:0]  read_address,
    input  logic [31:0] read_data,
    output logic        write_strobe,
    output logic [7:0]  write_address,
    output logic [31:0] write_data
);

    localparam logic [3:0] OPERATION_READ  = 4'd1;
    localparam logic [3:0] OPERATION_WRITE = 4'd2;

    logic        expect_header;
    logic        data_word_next;
    logic        frame_is_read;
    logic        header_word;
    logic        data_word;
    logic        addressed;
    logic [31:0] next_data;

    assign header_word = in_valid & expect_header;
    assign data_word   = in_valid & ~expect_header & data_word_next;
    assign addressed   = (in_data[31:24] == 8'd0)
                       && ((in_data[23:20] == OPERATION_READ) || (in_data[23:20] == OPERATION_WRITE));

    // frame tracking
    always_ff @(posedge clk) begin
        if (reset) begin
            expect_header  <= 1'b1;
            data_word_next <= 1'b0;
        end else if (in_valid) begin
            expect_header  <= in_last;
            data_word_next <= header_word & ~in_last & addressed;
        end
    end

    always_ff @(posedge clk) begin
        if (header_word) begin
            frame_is_read <= in_data[23:20] == OPERATION_READ;
            read_address  <= in_data[7:0];
        end
    end

    // forwarded word
    always_comb begin
        next_data = in_data;
        if (header_word) begin
            next_data[31:24] = in_data[31:24] - 8'd1;
        end else if (data_word && frame_is_read) begin
            next_data = read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_data  <= 32'd0;
        end else begin
            out_valid <= in_valid;
            if (in_valid) begin
                out_last <= in_last;
                out_data <= next_data;
            end
        end
    end

    // register write, one cycle after the data word
    always_ff @(posedge clk) begin
        if (reset) begin
            write_strobe <= 1'b0;
        end else begin
            write_strobe <= data_word & ~frame_is_read;
        end
    end

    always_ff @(posedge clk) begin
        if (data_word) begin
            write_address <= read_address;
            write_data    <= in_data;
        end
    end

endmodule
