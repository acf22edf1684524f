`include "macros/steatite_macro_access.svh"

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

    // enabled edges, for the testbench
    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            steatite_macro_access_pkg::report(instance_number, we_in === 1'b1, $isunknown({ce_in, we_in, addr_in}),
                                              addr_in);
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] | {stuck, 255'd0};
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
