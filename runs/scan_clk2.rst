scan_clk2: a broken shift clock in the routed netlist
=====================================================

One of the mutants over all modules inverts the input of the shift_clk2
buffer. In the RTL that clock drives no register, since the chains are
stitched only in the layout, so no RTL run can see it and it survives. The
run that does see a broken shift clock is the scan simulation of the routed
netlist (``make scan-check SCAN_STAGE=final``), which shifts through every
chain and captures once.

To show it, the buffer of shift_clk2 in r22's routed netlist (the release
sign-off's build) was replaced by an inverter of the same drive, the
mutant's change in gates, and the check was run on that copy::

    sed 's/BUFx4_ASAP7_75t_R \\u_test_clocks.u_shift_buffer2.u_cell/INVx4_ASAP7_75t_R &/' 6_final.v
    make scan-check SCAN_STAGE=final SCAN_NETLIST=6_final_shift2_inverted.v \
        SCAN_RECORD=.../r22/scan_chains.tsv

(the sed line is shortened here; the copy differs from 6_final.v in that one
cell's type and nothing else). The check failed in 34 s::

    FAIL capture of the data inputs: u_lookup.u_key_pipeline.stage_valid[4]$_SDFF_PP0_ holds 1 after capture, expected 0
    FAIL unload after capture: chain 11 position 439 (u_lookup.u_key_pipeline.stage_valid[4]$_SDFF_PP0_) unloads 1, captured 0
    scan check: 2 of 6 checks failed, 11640 flops in 16 chains
    fail stitched (.../6_final_shift2_inverted.v, 19 s, see build/checks/scan/stitched.log)

Shifting alone still passed, since group 2's chains all move on the same
edge of the inverted clock. The inversion moves group 2's capture edge by
half a shift period, past another group's edge, and four flops of chain 11
then held values other than their data inputs had at the expected edge.
Which group feeds them was not traced.
The unmodified netlist passes the same check in the release sign-off.
