module steatite_fifo_ram (
    input  logic        ring_clk,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        test_mode,

    input  logic        select_core,
    output logic        ring_selected,
    output logic        core_selected,

    input  logic        write_en,
    input  logic [6:0]  write_addr,
    input  logic [63:0] write_data,

    input  logic        read_en,
    input  logic [6:0]  read_addr,
    output logic [63:0] read_data,

    input  logic        bist_en,
    input  logic        bist_write,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        write_clk;
    logic        bist_in_range;
    logic        compare_due;
    logic        expected;
    logic        macro_read_en;
    logic [6:0]  macro_read_addr;
    logic        macro_write_en;
    logic [6:0]  macro_write_addr;
    logic [63:0] macro_write_data;

    steatite_clock_switch u_write_clock_switch (
        .ring_clk      (ring_clk),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .select_core   (select_core),
        .test_mode     (test_mode),
        .clk_out       (write_clk),
        .ring_selected (ring_selected),
        .core_selected (core_selected)
    );

    // access select
    // the macro has 128 words, so the march skips addresses from 128 up
    assign bist_in_range    = bist_en & ~bist_addr[7];
    assign macro_read_en    = bist_en ? (bist_in_range & ~bist_write) : read_en;
    assign macro_read_addr  = bist_en ? bist_addr[6:0] : read_addr;
    assign macro_write_en   = bist_en ? (bist_in_range & bist_write) : write_en;
    assign macro_write_addr = bist_en ? bist_addr[6:0] : write_addr;
    assign macro_write_data = bist_en ? {64{bist_data}} : write_data;

    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (macro_read_addr),
        .ren_in    (macro_read_en),
        .rclk      (core_clk),
        .waddr_in  (macro_write_addr),
        .wen_in    (macro_write_en),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .wclk      (write_clk)
    );

    // march compare, one cycle after the read that the controller marks
    always_ff @(posedge core_clk) begin
        compare_due <= bist_compare & ~bist_addr[7];
        expected    <= bist_expect;
    end

    always_ff @(posedge core_clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_due && (read_data != {64{expected}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
