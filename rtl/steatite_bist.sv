module steatite_bist (
    input  logic       clk,
    input  logic       reset,
    input  logic       start,
    output logic       done,

    output logic       bist_en,
    output logic       bist_write,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    output logic       bist_compare,
    output logic       bist_expect,
    output logic       bist_clear
);

    // march C- elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
    // 4 down r1 w0, 5 r0
    logic [2:0] element;
    logic       write_phase;
    logic       descending;
    logic       read_value;
    logic       last_address;
    logic       element_done;
    logic       finishing;

    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign read_value   = (element == 3'd2) || (element == 3'd4);
    assign bist_data    = (element == 3'd1) || (element == 3'd3);
    assign bist_write   = (element == 3'd0) || write_phase;
    assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

    // one address is finished after its write, or after its only access
    assign element_done = last_address && (bist_write || (element == 3'd5));

    // address sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            bist_en     <= 1'b0;
            bist_clear  <= 1'b0;
            element     <= 3'd0;
            write_phase <= 1'b0;
            bist_addr   <= 8'd0;
        end else if (start) begin
            bist_en     <= 1'b1;
            bist_clear  <= 1'b1;
            element     <= 3'd0;
            write_phase <= 1'b0;
            bist_addr   <= 8'd0;
        end else if (bist_en) begin
            bist_clear <= 1'b0;
            if ((element == 3'd0) || (element == 3'd5) || write_phase) begin
                write_phase <= 1'b0;
                if (element_done) begin
                    if (element == 3'd5) begin
                        bist_en <= 1'b0;
                    end else begin
                        element   <= element + 3'd1;
                        bist_addr <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    end
                end else begin
                    bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
                end
            end else begin
                write_phase <= 1'b1;
            end
        end
    end

    // Compare and expect are given in the read cycle. Each SRAM wrapper registers them beside its macro
    // and compares in the cycle after the read, so the broadcast to the ten wrappers has a whole cycle.
    assign bist_compare = bist_en & ~bist_write;
    assign bist_expect  = read_value;

    always_ff @(posedge clk) begin
        if (reset) begin
            finishing <= 1'b0;
            done      <= 1'b0;
        end else begin
            finishing <= bist_en & element_done & (element == 3'd5);
            done      <= finishing;
        end
    end

endmodule
