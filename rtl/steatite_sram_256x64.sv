module steatite_sram_256x64 (
    input  logic        clk,
    input  logic        test_enable,

    input  logic        read_en,
    input  logic [7:0]  read_addr,
    output logic [63:0] read_data,

    input  logic        write_en,
    input  logic [7:0]  write_addr,
    input  logic [63:0] write_data,

    input  logic        bist_en,
    input  logic        bist_write,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        chip_enable;
    logic        memory_clk;
    logic        compare_due;
    logic        expected;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] data_in;

    // access select: BIST, then writes, then lookups
    assign chip_enable  = bist_en | write_en | read_en;
    assign write_enable = bist_en ? bist_write : write_en;
    assign address      = bist_en ? bist_addr : (write_en ? write_addr : read_addr);
    assign data_in      = bist_en ? {64{bist_data}} : write_data;

    // The macro is clocked through a gate of its own, so that it sees the same gate delay as the gated
    // registers that launch its address and take its data.
    steatite_clock_gate u_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clk   (memory_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (memory_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (data_in),
        .rd_out  (read_data)
    );

    // march compare, one cycle after the read that the controller marks
    always_ff @(posedge clk) begin
        compare_due <= bist_compare;
        expected    <= bist_expect;
    end

    always_ff @(posedge clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_due && (read_data != {64{expected}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
