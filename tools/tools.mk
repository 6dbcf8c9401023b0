# Tools behind each step of the build; tools/README.rst lists their versions

THREADS ?= 8

# Synthesis
SYNTH_NETLIST = $(BUILD)/synth/fba.v
SYNTH_INPUTS = $(ROOT)/tools/synth.tcl
define synth-run
rm -rf $(BUILD)/synth/rtl
mkdir -p $(BUILD)/synth/rtl
tar -C $(ROOT) -cf - $(RTL_FILES) | tar -C $(BUILD)/synth/rtl -xf -
echo $(RTL_FILES) > $(BUILD)/synth/rtl/files
cd $(BUILD)/synth && env FBA_ROOT=$(ROOT) SYNTH_DIR=$(BUILD)/synth SYNTH_THREADS=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" gatesyn $(ROOT)/tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || \
  { tail -20 $(BUILD)/synth/synth.log; exit 1; }
grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth/synth.log
endef

# Place and route
# The stock flow runs on laypnr, which takes the synthesized netlist in place of its own synthesis. Its tree
# builder bounds skew only when told.
PNR_EXE = $(shell command -v laypnr)
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) FBA_TREE_ARGS="-max_skew 60" \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/route_post.tcl
# Files behind the settings above, which every layout stage depends on
FLOW_TOOL_INPUTS = $(ROOT)/tools/tools.mk $(ROOT)/tools/route_post.tcl
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# The kit update's ECO runs on the layout stages' pinned thread count, since its result follows it
ECO_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)
ECO_TOOL_ENV =
ECO_TOOL_INPUTS =

# Pictures come from OpenROAD, because laypnr draws none
PICTURE_EXE = openroad

# Equivalence of a layout netlist with the RTL that synthesis read, kept beside its netlist
EQUIV_INPUTS = $(ROOT)/tools/eqcheck.sh
define equiv-run
$(ROOT)/tools/eqcheck.sh $(1) $(BUILD)/equivalence $(BUILD)/synth/rtl "$$(cat $(BUILD)/synth/rtl/files)" $(THREADS)
endef

# Every tool above must be installed
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck openroad; do command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; done
