module steatite_clock_switch (
    input  logic ring_clk,
    input  logic core_clk,
    input  logic core_reset,
    input  logic select_core,
    input  logic test_mode,
    output logic clk_out,
    output logic ring_selected,
    output logic core_selected
);

    logic ring_seen;
    logic ring_release;
    logic ring_gated_clk;
    logic core_gated_clk;
    logic core_enable;

    // core side
    steatite_sync u_ring_seen_sync (
        .clk      (core_clk),
        .async_in (ring_selected),
        .sync_out (ring_seen)
    );

    // core_clk is enabled only after ring_clk is seen stopped, and ring_clk is
    // released only after core_clk has stopped, so the gated clocks never overlap
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            core_selected <= 1'b0;
            ring_release  <= 1'b1;
        end else begin
            core_selected <= select_core & ~ring_seen;
            ring_release  <= ~select_core;
        end
    end

    // ring side
    steatite_sync u_release_sync (
        .clk      (ring_clk),
        .async_in (ring_release),
        .sync_out (ring_selected)
    );

    // gates and merge
    // In the scan modes both inputs carry the same shift clock and the handshake flops shift with the
    // chains, so test_mode opens the ring gate and closes the core gate. test_mode changes only while
    // the clocks are stopped, so it needs no synchronizer here.
    assign core_enable = core_selected & ~test_mode;

    steatite_clock_gate u_ring_gate (
        .clk         (ring_clk),
        .enable      (ring_selected),
        .test_enable (test_mode),
        .gated_clk   (ring_gated_clk)
    );

    steatite_clock_gate u_core_gate (
        .clk         (core_clk),
        .enable      (core_enable),
        .test_enable (1'b0),
        .gated_clk   (core_gated_clk)
    );

    OR2x2_ASAP7_75t_R u_merge (
        .A (ring_gated_clk),
        .B (core_gated_clk),
        .Y (clk_out)
    );

endmodule
