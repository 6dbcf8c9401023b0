# Flow settings of fba on OpenROAD-flow-scripts, asap7

FBA_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FBA_BUILD ?= $(FBA_ROOT)/build
FBA_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = fba
export DESIGN_NICKNAME = fba
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(FBA_ROOT)/rtl/*.sv))
export SDC_FILE = $(FBA_ROOT)/constraints/fba_func.sdc
export FBA_SDC_FILE = $(SDC_FILE)
export FBA_ROOT

# Libraries
# LVT is named first, so flops and clock gates are LVT. SLVT is linked for the clock tree's buffers; the Makefile
# bars every other SLVT cell by name at the stages that read DONT_USE_CELLS, and the floorplan stage's timing
# repair, which does not, takes SLVT on critical paths. The macros have a typical view only, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
FBA_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(FBA_MACROS),$(FBA_PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FBA_MACROS),$(FBA_PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline, macro places and pins are written by flow/floorplan.py from the synthesized netlist.
-include $(FBA_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FBA_BUILD)/floorplan/macros.tcl
export FOOTPRINT_TCL = $(FBA_BUILD)/floorplan/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FBA_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(FBA_ROOT)/flow/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FBA_ROOT)/flow/global_place_post.tcl
export POST_RESIZE_TCL = $(FBA_ROOT)/flow/resize_post.tcl

# Clock tree
# SLVT tree buffers: about 12% less delay a stage than LVT, which takes some 35 ps off the insertion
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr half $(FBA_TREE_ARGS)
export PRE_CTS_TCL = $(FBA_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FBA_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 25

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = $(FBA_ROOT)/flow/final_report_pre.tcl
