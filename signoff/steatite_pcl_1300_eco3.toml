include = ["signoff/steatite_pcl_1300.limits.toml", "signoff/ir_${ircase}_1300.limits.toml"]
name = "steatite_pcl_1300_eco3-$ircase"
design = "build/grade_eco3/design_1300.json"
# the functional modes' timing sessions took about an hour each on the closure layout, at the default time-out
patience = 3

# Release 2.2: ECO 3 on the routed database of the 1.3 GHz grade's release 2.1 (run g8, the frozen start),
# which keeps a BIST refusal through a ring reset. The shift case is run with -D ircase=shift
# -D workload=test=shift, because the workload can't follow ircase by itself.
[vars]
ircase = "func"
workload = "test=workload"
run = "g8_eco3"

[files]
synth = "build/grade_eco3/synth/steatite_pcl.v"
def = "build/flow/results/asap7/steatite_pcl/$run/6_final.def"
gds = "build/flow/results/asap7/steatite_pcl/$run/6_final.gds"

# The patch changes the next state of one register, u_ring_regs.bist_refused_flag, which the ring reset
# clears only while the core is busy. The netlist stage gives its D input a new cone of seven gates and removes
# what the old cone leaves driving nothing (build/grade_eco3/layout/removed_cells.txt).
[frozen]
start = "build/flow/results/asap7/steatite_pcl/g8/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_50854_", "_50855_", "_50856_", "hold9472", "hold9473", "hold9474"]
reason = "the three gates of the flag's old D cone, the last of which cleared it with the ring reset, and the three hold buffers between them and the flop, are left driving nothing by the patched cone and removed"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["sdc/func_1300.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist_1300.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift_1300.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture_1300.sdc"]

# macros, with the project's own models: the kit's fakeram models OR a write into the old word, and its
# fakeregfile model has another macro's ports
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, added by the scan stitching, hold a chain's bit for half a cycle where it passes between the ring and core subtrees of one group"

[[inserted]]
hold = { test_mode = 0, test_scan_en = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, so the RTL ties test_scan_out low and leaves test_scan_in unread"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.commit_gray", "u_cmd_fifo.read_gray"]
reason = "Gray-coded command count and read pointer of the command FIFO, which change by one step at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.clear_request", "u_cmd_fifo.core_busy", "u_cmd_fifo.fifo_reset_ack",
        "u_status_mirror.request", "u_status_mirror.acknowledge",
        "u_ring_regs.bist_request", "u_core_control.bist_reply",
        "u_cmd_fifo.u_ram.u_write_clock_switch.ring_release",
        "u_cmd_fifo.u_ram.u_write_clock_switch.ring_release_mirror"]
reason = "single-bit handshake levels of the FIFO clear, the status mirror, the BIST start and the FIFO write-clock switch"

[[crossing]]
scheme = "static"
from = ["u_bist.*"]
to = ["u_cmd_fifo.u_ram.u_macro.wen_in", "u_cmd_fifo.u_ram.u_macro.waddr_in", "u_cmd_fifo.u_ram.u_macro.wdata_in"]
modes = ["func"]
reason = "the march's controls reach the FIFO macro's write pins through the write port select and hold still in functional mode, where ring_clk writes the macro"

[[crossing]]
scheme = "static"
from = ["u_cmd_fifo.*", "u_ring_regs.*", "u_ring_node.*", "u_ring_reset_sync.*"]
to = ["u_cmd_fifo.u_ram.u_macro.wen_in", "u_cmd_fifo.u_ram.u_macro.waddr_in", "u_cmd_fifo.u_ram.u_macro.wdata_in"]
modes = ["bist"]
reason = "pushes are refused from the BIST start until its end, so the ring side's write controls hold still while core_clk writes the macro"

[[crossing]]
scheme = "qualified"
from = ["u_status_mirror.snapshot", "u_core_control.bist_refused"]
reason = "held by the core until the acknowledge or reply that announces them has passed a synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset port enters a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes the reset synchronizers run on shift clocks and are loaded through the chains, and the reset ports are timed against their group's shift clock"

# Views of release 2.2, held equal to the ones built from the ECO's routed database. The parent keeps its
# floorplan, so the abstract must equal release 1.0's.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_grade_eco3/*.lef"

[[rebuilt]]
committed = "views/rel22/*.lib"
built = "build/views_grade_eco3/*.lib"

[[rebuilt]]
committed = "views/rel22/*.sdc"
built = "build/views_grade_eco3/*.sdc"

# supply: each rail is fed at its own bumps, where its M9 and M8 straps cross under the bump; the block is
# written by scripts/power_sources.py from the die size, and make check compares the two
[power]
workload = "$workload"

[power.sources]
VDD = [
    ["M9", 23.5, 23.5], ["M9", 23.5, 123.5], ["M9", 23.5, 223.5],
    ["M9", 73.5, 73.5], ["M9", 73.5, 173.5], ["M9", 73.5, 273.5],
    ["M9", 123.5, 23.5], ["M9", 123.5, 123.5], ["M9", 123.5, 223.5],
    ["M9", 173.5, 73.5], ["M9", 173.5, 173.5], ["M9", 173.5, 273.5],
]
VSS = [
    ["M9", 26.5, 76.5], ["M9", 26.5, 176.5], ["M9", 26.5, 276.5],
    ["M9", 76.5, 26.5], ["M9", 76.5, 126.5], ["M9", 76.5, 226.5],
    ["M9", 126.5, 76.5], ["M9", 126.5, 176.5], ["M9", 126.5, 276.5],
    ["M9", 176.5, 26.5], ["M9", 176.5, 126.5], ["M9", 176.5, 226.5],
]

# goals on the frozen figures: no start cell moves or changes size, and the netlist stage adds seven gates
# and removes six
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 2.1's worst setup and hold slack in sign-off (run signoff_g8), which the change may not lower
[[goal]]
figure = "worst_setup_slack_ns"
value = "min(setup_slack_func_SS_ns, setup_slack_bist_SS_ns, setup_slack_shift_SS_ns, setup_slack_capture_SS_ns)"
min = 0.00264

[[goal]]
figure = "worst_hold_slack_ns"
value = "min(hold_slack_func_FF_ns, hold_slack_bist_FF_ns, hold_slack_shift_FF_ns, hold_slack_capture_FF_ns, hold_slack_func_SS_ns, hold_slack_shift_SS_ns)"
min = 0.00854

# faults that the tests must catch: a ring node that compares its hop count with zero without bit 31, so that
# a frame sent at a hop count of 128 acts as if it were addressed to it. The ring hop check sends a read and
# writes at every count from 1 to 255, and the read at 128 comes back with its data word replaced.
# The fault is planted in the frozen RTL, and the build remakes release 2.2's sources from it.
[[fault]]
name = "ring_node_hop_bit31"
patch = "tests/cases/ring_node_hop_bit31.patch"
build = "make grade-eco3-design"
command = "make ring-hop-check RING_HOP_DESIGN=build/grade_eco3/design_1300.json"
says = "FAIL read data word kept at counts 1 to 255"
