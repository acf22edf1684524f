module steatite_status_mirror (
    input  logic        core_clk,
    input  logic        ready,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [9:0]  bist_result,
    input  logic [31:0] lookup_count,
    input  logic [31:0] hit_count,
    input  logic [15:0] executed_count,
    input  logic [15:0] flagged_count,

    input  logic        ring_clk,
    input  logic        ring_reset,
    output logic        mirror_ready,
    output logic        mirror_bist_busy,
    output logic        mirror_bist_done,
    output logic        mirror_bist_pass,
    output logic [9:0]  mirror_bist_result,
    output logic [31:0] mirror_lookup_count,
    output logic [31:0] mirror_hit_count,
    output logic [15:0] mirror_executed_count,
    output logic [15:0] mirror_flagged_count,
    output logic        flagged_changed
);

    localparam int WIDTH = 110;

    logic [WIDTH-1:0] snapshot;
    logic [WIDTH-1:0] mirror;
    logic             request;
    logic             request_seen;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic             primed;
    logic             loaded;
    logic             answer;

    // core side: take a snapshot for every new request
    steatite_sync u_request_sync (
        .clk      (core_clk),
        .async_in (request),
        .sync_out (request_seen)
    );

    always_ff @(posedge core_clk) begin
        acknowledge <= request_seen;
        if (request_seen != acknowledge) begin
            snapshot <= {ready, bist_busy, bist_done, bist_pass, bist_result,
                         lookup_count, hit_count, executed_count, flagged_count};
        end
    end

    // ring side
    steatite_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    assign answer = acknowledge_seen == request;

    // the first answer after a ring reset may belong to a request from before
    // it, while the core is still taking that snapshot, so it is not loaded
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            request <= 1'b0;
            primed  <= 1'b0;
            loaded  <= 1'b0;
            mirror  <= '0;
        end else if (answer) begin
            request <= ~request;
            primed  <= 1'b1;
            if (primed) begin
                loaded <= 1'b1;
                mirror <= snapshot;
            end
        end
    end

    assign {mirror_ready, mirror_bist_busy, mirror_bist_done, mirror_bist_pass, mirror_bist_result,
            mirror_lookup_count, mirror_hit_count, mirror_executed_count, mirror_flagged_count} = mirror;

    // after a core reset the engine flags nothing before the sweep ends, which
    // is far longer than one request, so a drop to zero is not a flag
    assign flagged_changed = answer & primed & loaded
                           & (snapshot[15:0] != mirror_flagged_count)
                           & (snapshot[15:0] != 16'd0);

endmodule
