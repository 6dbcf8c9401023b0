# Flow settings of the 1.25 GHz speed grade fba_1g25 (make GRADE=1g25): release 1.2's settings, with the grade's
# constraints and its own hooks. The Makefile runs the flow on the kit update's copy of the platform.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FBA_ROOT)/constraints/fba_1g25_func.sdc
export FBA_SDC_FILE = $(SDC_FILE)

# The floorplan stage's timing repair reads the barred cells, as every later stage does
export PRE_FLOORPLAN_TCL = $(FBA_ROOT)/flow/grade/floorplan_pre.tcl

# Named repair steps that may take SLVT logic: after the clock tree and on the routed layout. The placement repair
# keeps to LVT and RVT, because with SLVT it ended 23 ps worse on the same netlist.
export POST_CTS_TCL = $(FBA_ROOT)/flow/grade/cts_post.tcl

# Spare clusters with flops, more of them at the control registers
export POST_GLOBAL_PLACE_TCL = $(FBA_ROOT)/flow/grade/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FBA_ROOT)/flow/grade/detail_place_post.tcl
