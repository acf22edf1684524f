module steatite_test_clocks (
    input  logic       test_clk,
    input  logic       test_mode,
    input  logic       test_scan_en,
    output logic [3:0] shift_clk,
    output logic [1:0] test_phase,
    output logic [3:0] scan_enable
);

    logic       count_q0;
    logic       count_q1;
    logic [3:0] scan_enable_flop;

    // johnson counter: 00, 01, 11, 10
    always_ff @(posedge test_clk or negedge test_mode) begin
        if (!test_mode) begin
            count_q0 <= 1'b0;
            count_q1 <= 1'b0;
        end else begin
            count_q0 <= ~count_q1;
            count_q1 <= count_q0;
        end
    end

    // shift clock roots, one buffer each for the generated clocks
    steatite_clock_buffer u_shift_buffer0 (
        .clk_in  (count_q0),
        .clk_out (shift_clk[0])
    );

    steatite_clock_buffer u_shift_buffer1 (
        .clk_in  (count_q1),
        .clk_out (shift_clk[1])
    );

    steatite_clock_buffer u_shift_buffer2 (
        .clk_in  (~count_q0),
        .clk_out (shift_clk[2])
    );

    steatite_clock_buffer u_shift_buffer3 (
        .clk_in  (~count_q1),
        .clk_out (shift_clk[3])
    );

    // phase outputs kept off the clock roots
    steatite_clock_buffer u_phase_buffer0 (
        .clk_in  (count_q0),
        .clk_out (test_phase[0])
    );

    steatite_clock_buffer u_phase_buffer1 (
        .clk_in  (count_q1),
        .clk_out (test_phase[1])
    );

    // scan enable of each group
    for (genvar group = 0; group < 4; group++) begin : g_scan_enable
        always_ff @(posedge shift_clk[group]) begin
            scan_enable_flop[group] <= test_scan_en;
        end
    end

    // the flop can still hold 1 from a scan unload when test_mode falls with
    // test_clk stopped, so the mode is applied after it, in a kit cell that
    // synthesis keeps as the named driver of the group's enable tree
    for (genvar group = 0; group < 4; group++) begin : g_scan_enable_gate
        AND2x4_ASAP7_75t_R u_gate (
            .A (scan_enable_flop[group]),
            .B (test_mode),
            .Y (scan_enable[group])
        );
    end

endmodule
