`ifndef STEATITE_MACRO_ACCESS_SVH
`define STEATITE_MACRO_ACCESS_SVH

// Each macro model enrolls its instance path here and reports every edge at which one of its ports is enabled.
// Reports are dropped until a testbench sets listening, so other simulations keep nothing.
package steatite_macro_access_pkg;

    typedef struct {
        int unsigned macro;
        bit write;
        bit unknown;
        int unsigned address;
    } access_t;

    string paths [$];
    access_t accesses [$];
    bit listening = 1'b0;

    function automatic int unsigned enroll(string path);
        paths.push_back(path);
        return paths.size() - 1;
    endfunction

    function automatic void report(int unsigned macro, bit write, bit unknown, int unsigned address);
        access_t access;
        if (listening) begin
            access.macro = macro;
            access.write = write;
            access.unknown = unknown;
            access.address = address;
            accesses.push_back(access);
        end
    endfunction

endpackage

`endif
