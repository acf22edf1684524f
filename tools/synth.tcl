set out $env(SYNTH_OUT)
file mkdir $out

# libraries, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# cells
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# settings
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

read_rtl -top $env(SYNTH_TOP) -parameter TERNARY_ENTRIES=$env(TERNARY_ENTRIES) $env(SYNTH_RTL)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# clock gates stay, even where an enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$env(SYNTH_TOP).v
