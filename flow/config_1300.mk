# The 1.3 GHz speed grade: the base settings, with the grade's constraints and ECO 2's M5 straps over the
# command FIFO macro in the power grid from the start. Outline, pins, bumps and layers are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the constraints that the tree step and the repairs read again, at the grade's period
export CTS_SDC_FILE = $(PROJECT_DIR)/sdc/flow_1300.sdc

# the straps are placed by querying the macro, its stripes and the core grid, after the grid is built
export POST_PDN_TCL = $(FLOW_DIR)/eco2_straps.tcl

# clock tree: the key registers' leaves are brought forward to the earliest key leaf, within 25 ps of the
# core_clk mean (the floorplan description, section Speed grade at 1.3 GHz)
export KEY_CLOCK_TCL     = $(FLOW_DIR)/key_clock.tcl
export KEY_CLOCK_ADVANCE = 0
export KEY_CLOCK_BOUND   = 25
