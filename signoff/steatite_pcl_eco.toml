include = ["signoff/steatite_pcl.limits.toml", "signoff/ir_$ircase.limits.toml", "signoff/steatite_pcl_eco_frozen.toml"]
name = "steatite_pcl_eco-$ircase"
design = "build/eco/design.json"
# the functional modes' timing sessions took about an hour each on the closure layout, at the default time-out
patience = 3

# ECO 1 on the routed database of release 1.0 (run r22, the frozen start); the shift case is run with -D ircase=shift
# -D workload=test=shift, because the workload can't follow ircase by itself
[vars]
ircase = "func"
workload = "test=workload"
run = "r22_eco1"

[files]
synth = "build/eco/synth/steatite_pcl.v"
def = "build/flow/results/asap7/steatite_pcl/$run/6_final.def"
gds = "build/flow/results/asap7/steatite_pcl/$run/6_final.gds"


# modes, the functional one first
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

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
        "u_cmd_fifo.u_ram.u_write_clock_switch.u_release_sync.sync_out"]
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

# views of release 1.1, held equal to the ones built from the ECO's routed database; its LEF abstract is
# the one of release 1.0, unchanged
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_eco1/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/views_eco1/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/views_eco1/*.sdc"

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

# ECO goals on the frozen figures, derived in the ECO's run record (runs/eco1.rst): no start cell moves or
# changes size; the removed cells are the old logic that the patch leaves dead; the added cells are the
# patched cones, the new gates' clock buffers, and hold buffers on the rebuilt macro inputs, about five each
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 328

[[goal]]
figure = "cells_added"
max = 655

# every rerouted net joins an added, removed or moved cell, and a cell has two to three signal nets
[[goal]]
figure = "nets_rerouted_per_changed_cell"
value = "nets_rerouted / (cells_added + cells_removed + 54)"
max = 2.0

# faults that the tests must catch: a ring node that compares its hop count with zero without bit 31, so that
# a frame sent at a hop count of 128 acts as if it were addressed to it. The ring hop check sends a read and
# writes at every count from 1 to 255, and the read at 128 comes back with its data word replaced.
# The fault is planted in the frozen RTL, and the build remakes release 1.1's sources from it.
[[fault]]
name = "ring_node_hop_bit31"
patch = "tests/cases/ring_node_hop_bit31.patch"
build = "make eco-src"
command = "make ring-hop-check RING_HOP_DESIGN=build/eco/design.json"
says = "FAIL read data word kept at counts 1 to 255"
