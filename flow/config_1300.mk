# The 1.3 GHz speed grade: the base settings, with the grade's constraints and ECO 2's M5 straps over the
# command FIFO macro in the power grid from the start. Outline, pins, bumps and layers are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the constraints that the tree step and the repairs read again, at the grade's period
export CTS_SDC_FILE = $(PROJECT_DIR)/sdc/flow_1300.sdc

# the straps are placed by querying the macro, its stripes and the core grid, after the grid is built
export POST_PDN_TCL = $(FLOW_DIR)/eco2_straps.tcl

# route repair: the pads between the key ports and their registers become SLVT, whose delay rises less from
# FF to SS, and hold is repaired again with SLVT cells alone (the floorplan description, section Speed grade
# at 1.3 GHz)
export PORT_PADS_TCL = $(FLOW_DIR)/key_pads.tcl

# Route repair mends slew, capacitance and fanout once more after the timing repairs, with 10% margin on each
# limit: in g6 a hold buffer at the far end of a 68 fF net to three SRAMs saw 336 ps of slew at SS against
# the specification's 320 ps (runs/g6.rst).
export ROUTE_DESIGN_MARGIN = 10
