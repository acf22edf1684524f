FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR      = $(FLOW_HOME)/platforms/asap7

# design
export PLATFORM            = asap7
export DESIGN_NAME         = steatite_pcl
export DESIGN_NICKNAME     = steatite_pcl
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/steatite_pcl.v
export SDC_FILE            ?= $(PROJECT_DIR)/build/synth/steatite_pcl.sdc

# libraries: SS for the netlist, SS and FF for repair
export ASAP7_USE_VT   ?= LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LEFS      = $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS      = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline and pins
export DIE_AREA    = 0 0 178.686 285.93
export CORE_AREA   = 2.16 3.51 176.526 282.42
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/protect.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# floorplan: macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2
export POST_TAPCELL_TCL    = $(FLOW_DIR)/preplace.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# routing layers: signals on M2 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/ternary_columns.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# repair
export HOLD_SLACK_MARGIN  = 20
# Sign-off's setup slack came within 3 ps of the flow's on the closure layout (r18.2), and r19 ended 1.7 ps
# short at a port, so repair aims 5 ps past zero.
export SETUP_SLACK_MARGIN = 5
# In r19 the hold slack into an SRAM address pin fell from the tree's 20 ps to -2.5 ps once extracted, so the
# pads behind registers that feed SRAM pins aim for twice the margin.
export MACRO_HOLD_SLACK_MARGIN = 40
export TNS_END_PERCENT    = 100
# Scan inputs are repaired apart at a smaller margin: from global route to extraction their hold slack
# moved by -4.3 ps at the 1st percentile, and most hops between neighbours meet 10 ps unpadded.
export SCAN_HOLD_SLACK_MARGIN = 10

# reports: the stock metrics time every path before repair, which takes minutes here
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# clock tree: wires on M5, SRAM clock pins hung on the register tree, ports timed from the built tree
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CTS_SDC_FILE           = $(PROJECT_DIR)/sdc/flow.sdc
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_L $(FLOW_CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1

# global route
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/route_scan.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route: fillers go in first, so the router sees them, and the clock subtrees are trimmed on
# extracted wires
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route_balance.tcl
# Repair on the extracted design aims 5 ps past zero for setup. Hold aims for 3 ps, since on r20 the key
# port paths stalled at 3.8 ps, timed against both core_clk and shift_clk0, and a margin of 5 ps added 1,300
# buffers for them; sign-off read hold 1.3 ps below the flow on the closure layout.
export ROUTE_SETUP_SLACK_MARGIN     = 5
export ROUTE_HOLD_SLACK_MARGIN      = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
