`include "macros/steatite_macro_access.svh"

// simulation model with the pins of the macro's LEF and Liberty views
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        wclk
);

    logic [63:0] mem [128];

    // The top read bit sticks at 1 when +stuck_macro gives the end of this
    // instance's path, so that a run can check that BIST flags it. The end
    // alone is compared because a flattened netlist prefixes the names.
    string path;
    string stuck_name;
    bit    stuck;
    int unsigned instance_number;

    initial begin
        path = $sformatf("%m");
        instance_number = steatite_macro_access_pkg::enroll(path);
        stuck = 1'b0;
        if ($value$plusargs("stuck_macro=%s", stuck_name) && path.len() > stuck_name.len()) begin
            stuck = path.substr(path.len() - stuck_name.len(), path.len() - 1) == stuck_name;
        end
    end

    // enabled edges of each port, for the testbench
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            steatite_macro_access_pkg::report(instance_number, 1'b1, $isunknown({wen_in, waddr_in}), waddr_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in !== 1'b0) begin
            steatite_macro_access_pkg::report(instance_number, 1'b0, $isunknown({ren_in, raddr_in}), raddr_in);
        end
    end

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in] | {stuck, 63'd0};
        end
    end

endmodule
