// simulation model: writes replace the word, unlike the kit's model, which ORs them in
module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [255:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [255:0] mem [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
