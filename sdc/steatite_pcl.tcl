if {![info exists sdc_mode] || $sdc_mode ni {func bist shift capture flow}} {
    error "steatite_pcl.tcl: set sdc_mode to func, bist, shift, capture or flow before sourcing"
}
set functional [expr {$sdc_mode in {func bist flow}}]

# Speed grade: the 1.2 GHz block (1200) or its 1.3 GHz grade (1300). core_period is core_clk's period, and
# every bound of one core period below follows it; port_budget is the key and result ports' delay outside
# the block, 65% of the period as the specification's budgets give it (section Budgets).
if {![info exists sdc_grade] || $sdc_grade ni {1200 1300}} {
    error "steatite_pcl.tcl: set sdc_grade to 1200 or 1300 before sourcing"
}
set core_period [dict get {1200 833.3 1300 769.2} $sdc_grade]
set port_budget [dict get {1200 540 1300 500} $sdc_grade]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test_clk
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# shift clocks
foreach group {0 1 2 3} edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}} {
    # The Johnson counter on test_clk gives four 200 MHz phases a quarter period apart. Each is defined on the
    # buffer after the counter, since the tree builder fails on a clock defined at a divider's own output.
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges $edges \
        [get_pins u_test_clocks.u_shift_buffer$group.u_cell/Y]
    set_clock_uncertainty -setup 25 [get_clocks shift_clk$group]
    set_clock_uncertainty -hold 10 [get_clocks shift_clk$group]
}

# forwarded clocks
# test_phase carries shift_clk0 and shift_clk1 to the south edge, so that the tester times the scan ports
# against the phases that the block really uses.
create_generated_clock -name shift_clk0_out -source [get_ports test_clk] -edges {1 5 9} [get_ports {test_phase[0]}]
create_generated_clock -name shift_clk1_out -source [get_ports test_clk] -edges {3 7 11} [get_ports {test_phase[1]}]
set_clock_uncertainty -setup 25 [get_clocks {shift_clk0_out shift_clk1_out}]
set_clock_uncertainty -hold 10 [get_clocks {shift_clk0_out shift_clk1_out}]

# test_mode and test_scan_en change only while test_clk is stopped, so each mode holds them as constants.
switch $sdc_mode {
    func -
    bist {
        # functional modes: clock muxes on core_clk and ring_clk, scan enables low
        set_case_analysis 0 [get_ports test_mode]
        # scan shifting is off in the functional modes
        set_case_analysis 0 [get_ports test_scan_en]
    }
    shift {
        # scan modes: clock muxes on the shift clocks
        set_case_analysis 1 [get_ports test_mode]
        # every group shifts its chains
        set_case_analysis 1 [get_ports test_scan_en]
    }
    capture {
        # scan modes: clock muxes on the shift clocks
        set_case_analysis 1 [get_ports test_mode]
        # one capture edge per group, with the scan enables low
        set_case_analysis 0 [get_ports test_scan_en]
    }
}

# FIFO write clock
# The FIFO macro's write clock is the OR of ring_clk and core_clk, each behind a clock gate that the switch's
# handshake opens. Holding the unused input of the OR at 0 times the macro on one clock, as the switch does.
set write_merge u_cmd_fifo.u_ram.u_write_clock_switch.u_merge
switch $sdc_mode {
    func {
        # functional traffic: ring pushes write the FIFO on ring_clk, and the core-side gate stays shut
        set_case_analysis 0 [get_pins $write_merge/B]
    }
    flow {
        # The flow passes both functional clocks to the macro. The RTL shuts the core-side gate whenever
        # test_mode is high, so the shift clocks reach the macro on the ring side only.
        set_sense -type clock -stop_propagation -clocks [get_clocks {test_clk shift_clk*}] [get_pins $write_merge/B]
    }
    bist {
        # the march writes the FIFO on core_clk, and the ring-side gate stays shut
        set_case_analysis 0 [get_pins $write_merge/A]
    }
}

# derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAMs have a typical view only, so their cell delays get twice the derate of the kit's cells.
# The layout flow plans their reads at 320 ps, the typical 218 ps slowed as the kit's cells slow at SS.
set sram_late_derate 1.10
if {$sdc_mode eq "flow"} {
    set sram_late_derate 1.47
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late $sram_late_derate [get_lib_cells */$macro]
}
# The views' setup at the SRAM pins is a flat 50 ps from the typical view. At the grade the flow plans those
# checks as it plans the reads, with the same derate (about 73.5 ps), so that paths into the address, enable
# and write data pins are not laid out on a figure about 23 ps kinder than SS.
if {$sdc_mode eq "flow" && $sdc_grade == 1300} {
    foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
        set_timing_derate -cell_check -late $sram_late_derate [get_lib_cells */$macro]
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Each port budget counts from the mean arrival of its clock at the registers, which takes a pass over
# every register to find once the tree is built, so it is found once for each clock.
foreach clock {core_clk ring_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
    set outside($clock) [at_mean_arrival $clock]
}

# key and result interface, in group 0
if {$functional} {
    set clock core_clk
    set budget $port_budget
} else {
    set clock shift_clk0
    set budget 2500
}
set key_ports [get_ports {key_valid key_data[*] key_tag[*]}]
set result_ports [get_ports {res_valid res_hit res_rule_id[*] res_action[*] res_tag[*]}]
set_input_delay {*}$outside($clock) -max $budget $key_ports
set_input_delay {*}$outside($clock) -min 0 $key_ports
set_output_delay {*}$outside($clock) -max $budget $result_ports
set_output_delay {*}$outside($clock) -min 0 $result_ports

# core reset, synchronized beside its pin in group 0
if {$functional} {
    set clock core_clk
    set budget $port_budget
} else {
    set clock shift_clk0
    set budget 2500
}
set_input_delay {*}$outside($clock) -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside($clock) -min 0 [get_ports core_rst_n]

# ring interface, in group 3
if {$functional} {
    set clock ring_clk
    set budget 1800
} else {
    set clock shift_clk3
    set budget 2500
}
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_last ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_last ring_out_data[*]}]
set_input_delay {*}$outside($clock) -max $budget $ring_inputs
set_input_delay {*}$outside($clock) -min 0 $ring_inputs
set_output_delay {*}$outside($clock) -max $budget $ring_outputs
set_output_delay {*}$outside($clock) -min 0 $ring_outputs

# In the flow the functional ports are also timed against their groups' shift clocks, as the scan modes
# time them, so that hold repair covers the scan modes' port paths too.
if {$sdc_mode eq "flow"} {
    foreach {clock inputs outputs} [list \
            shift_clk0 [concat $key_ports [get_ports core_rst_n]] $result_ports \
            shift_clk3 $ring_inputs $ring_outputs] {
        set_input_delay {*}$outside($clock) -max 2500 -add_delay $inputs
        set_input_delay {*}$outside($clock) -min 0 -add_delay $inputs
        set_output_delay {*}$outside($clock) -max 2500 -add_delay $outputs
        set_output_delay {*}$outside($clock) -min 0 -add_delay $outputs
    }
}

# scan ports, bit 4g + c in group g
foreach group {0 1 2 3} {
    set bits [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
    set scan_inputs [get_ports [lmap bit $bits { string cat test_scan_in\[$bit\] }]]
    set scan_outputs [get_ports [lmap bit $bits { string cat test_scan_out\[$bit\] }]]
    set_input_delay {*}$outside(shift_clk$group) -max 2500 $scan_inputs
    set_input_delay {*}$outside(shift_clk$group) -min 0 $scan_inputs
    set_output_delay {*}$outside(shift_clk$group) -max 2500 $scan_outputs
    set_output_delay {*}$outside(shift_clk$group) -min 0 $scan_outputs
}

# static test controls
set static_ports [get_ports {test_mode test_scan_en}]
if {$sdc_mode eq "flow"} {
    # The flow leaves test_mode and test_scan_en free so that shift paths get hold repair. They change
    # only while test_clk is stopped, so a delay of zero from its edge stands for a settled level.
    set_input_delay -clock test_clk -max 0 $static_ports
    set_input_delay -clock test_clk -min 0 $static_ports
} else {
    set_input_delay {*}$outside(shift_clk0) -max 2500 $static_ports
    set_input_delay {*}$outside(shift_clk0) -min 0 $static_ports
}

# crossings between ring_clk and core_clk
if {$functional} {
    set core_side {
        u_cmd_fifo.u_commit_sync u_cmd_fifo.u_fifo_reset_sync u_cmd_fifo.u_ram.u_write_clock_switch.u_ring_seen_sync
        u_status_mirror.u_request_sync u_core_control.u_bist_request_sync
    }
    set ring_side {
        u_cmd_fifo.u_read_pointer_sync u_cmd_fifo.u_core_clear_sync u_cmd_fifo.u_ram.u_write_clock_switch.u_release_sync
        u_status_mirror.u_acknowledge_sync u_ring_regs.u_bist_reply_sync
    }
    set core_side_stages [get_cells [lmap sync $core_side { string cat $sync .stage1* }]]
    set ring_side_stages [get_cells [lmap sync $ring_side { string cat $sync .stage1* }]]
    set held_values [get_cells {u_status_mirror.snapshot* u_core_control.bist_refused*}]

    # The commit count (Gray), the ring side's FIFO reset, the write-clock handover, the snapshot request and the BIST
    # request enter two-flop synchronizers on core_clk. The bound keeps the skew between the bits of the Gray
    # count under one core_clk period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_side_stages
    # ring_clk and core_clk are asynchronous, so a synchronizer's first stage has no hold relation
    set_false_path -hold -from [get_clocks ring_clk] -to $core_side_stages

    # The read pointer (Gray), the core's clear request and busy flag, the write-clock release, the snapshot acknowledge and the
    # BIST reply enter two-flop synchronizers on ring_clk, under the same bound.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_side_stages
    # core_clk and ring_clk are asynchronous, so a synchronizer's first stage has no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to $ring_side_stages

    # The status snapshot and the BIST refusal are loaded before the acknowledge or reply that announces them
    # passes a two-flop synchronizer on ring_clk, so they are stable for two ring_clk periods when taken.
    set_max_delay $core_period -ignore_clock_latency -from $held_values -to [get_clocks ring_clk]
    # the snapshot and the refusal hold still while the ring side samples them
    set_false_path -hold -from $held_values -to [get_clocks ring_clk]
}

# FIFO macro write port
set fifo_write_pins [get_pins {u_cmd_fifo.u_ram.u_macro/waddr_in[*] u_cmd_fifo.u_ram.u_macro/wen_in u_cmd_fifo.u_ram.u_macro/wdata_in[*]}]
if {$sdc_mode eq "flow"} {
    # In the flow both write clocks reach the macro, so that the march's writes on core_clk get hold repair
    # as well as the ring pushes. Each side's controls are timed on their own clock, and the paths from one
    # side's controls to the other side's clock are bounded as in func and bist.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -through $fifo_write_pins -to [get_clocks ring_clk]
    # the march controls are static while ring_clk writes the FIFO
    set_false_path -hold -from [get_clocks core_clk] -through $fifo_write_pins -to [get_clocks ring_clk]
    set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -through $fifo_write_pins -to [get_clocks core_clk]
    # the ring-side write controls are static while core_clk writes the FIFO
    set_false_path -hold -from [get_clocks ring_clk] -through $fifo_write_pins -to [get_clocks core_clk]
}
if {$sdc_mode eq "func"} {
    # The march's controls reach the FIFO macro's write pins, which run on ring_clk here. The march starts
    # only after the switch has handed the write clock to core_clk, so they hold still while ring_clk writes.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fifo_write_pins
    # the march controls are static while ring_clk writes the FIFO
    set_false_path -hold -from [get_clocks core_clk] -to $fifo_write_pins
}
if {$sdc_mode eq "bist"} {
    # Ring pushes are refused from the BIST start until its end, so the ring-side write address, data and
    # enable hold still while core_clk writes the FIFO macro. The bound is one ring_clk period, since these
    # controls settle from the ring side's own clock before the march begins.
    set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to $fifo_write_pins
    # the ring-side write controls are static while the march writes the FIFO
    set_false_path -hold -from [get_clocks ring_clk] -to $fifo_write_pins
}

# Scan inputs in the functional modes. Their budgets count from the shift clocks, which reach no register
# here, and each feeds the SI pin of its chain's first register, which test_scan_en low deselects. The
# chains exist once the layout has stitched them, so the bound is set only where SI pins are found.
if {$sdc_mode in {func bist}} {
    if {[llength [get_pins -quiet */SI]] > 0} {
        # The bound is one shift_clk period, the scan input's own cycle in shift mode. The arrival counts the
        # 2,500 ps that the scan budget leaves outside and the shift clock's insertion at its reference register.
        set_max_delay 5000 -ignore_clock_latency -from [get_ports {test_scan_in[*]}] -to [get_clocks {core_clk ring_clk}]
        # a scan input is held still while the functional clocks run, so it has no hold relation to them
        set_false_path -hold -from [get_ports {test_scan_in[*]}] -to [get_clocks {core_clk ring_clk}]
    }
}

# Lockup latches in the functional modes. Each joins the ring and core subtrees inside a chain, so in
# these modes a latch and the register after it run on asynchronous clocks. The chains exist once the
# layout has stitched them, so the bound is set only where the latches are found.
if {$sdc_mode in {func bist}} {
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups] > 0} {
        # Each latch feeds only the SI pin of the next register, which test_scan_en low deselects here;
        # the bound of one core_clk period is that of every crossing between the two clocks.
        set_max_delay $core_period -ignore_clock_latency -from $lockups
        # the latch and the register after it are on asynchronous clocks here, so there is no hold relation
        set_false_path -hold -from $lockups
    }
}

# In the flow both the functional and the shift clocks pass the clock muxes. Only one side is selected at a
# time, so paths between the two sides are not real.
if {$sdc_mode eq "flow"} {
    set_clock_groups -logically_exclusive \
        -group [get_clocks {core_clk ring_clk}] \
        -group [get_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk0_out shift_clk1_out}]

    # test_mode is static and changes only while test_clk is stopped. Its gating checks at the five clock
    # muxes are cut so that hold repair after the clock tree does not chase them.
    set mux_selects [get_pins {u_core_mux*.u_cell/A2 u_core_mux*.u_cell/B2 u_ring_mux.u_cell/A2 u_ring_mux.u_cell/B2}]
    set_false_path -from [get_ports test_mode] -through $mux_selects

    # test_mode clears the divider asynchronously and changes only while test_clk is stopped, so its removal
    # check against test_clk is cut for the same reason.
    set_false_path -hold -from [get_ports test_mode] -to [get_pins {u_test_clocks.count_q*/RESETN}]

    # test_mode gates each scan output and is static while the chains shift, so this path has no timing.
    set_false_path -from [get_ports test_mode] -to [get_ports {test_scan_out[*]}]

    # A scan input is selected only with test_scan_en high, in shift mode, where the muxes pass the shift
    # clocks. Paths into SI pins are therefore timed on the shift clocks alone, which also covers the
    # lockup latches between the ring and core subtrees. The scan pins exist once the flow has swapped
    # the flops.
    set scan_inputs [get_pins -quiet */SI]
    if {[llength $scan_inputs] > 0} {
        set_false_path -from [get_clocks {core_clk ring_clk}] -through $scan_inputs
    }
}
