# Tools behind each step of the build; tools/README.rst lists their versions

THREADS ?= 8

# Synthesis
SYNTH_NETLIST = $(BUILD)/synth/fba.v
SYNTH_INPUTS = $(ROOT)/tools/synth.tcl
# $(1) folder (default build/synth), $(2) RTL files (default design.json's)
define synth-run
rm -rf $(or $(1),$(BUILD)/synth)/rtl
mkdir -p $(or $(1),$(BUILD)/synth)/rtl
tar -C $(ROOT) -cf - $(or $(2),$(RTL_FILES)) | tar -C $(or $(1),$(BUILD)/synth)/rtl -xf -
echo $(or $(2),$(RTL_FILES)) > $(or $(1),$(BUILD)/synth)/rtl/files
cd $(or $(1),$(BUILD)/synth) && env FBA_ROOT=$(ROOT) SYNTH_DIR=$(or $(1),$(BUILD)/synth) SYNTH_THREADS=$(THREADS) \
  RTL_FILES="$(or $(2),$(RTL_FILES))" gatesyn $(ROOT)/tools/synth.tcl > $(or $(1),$(BUILD)/synth)/synth.log 2>&1 || \
  { tail -20 $(or $(1),$(BUILD)/synth)/synth.log; exit 1; }
grep -E "FLOW-040|^wns|^tns" $(or $(1),$(BUILD)/synth)/synth.log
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

# Synthesis estimate of the warp with each submodule counted apart (make unit-size)
UNIT_TOP ?= fba_warp
UNIT_FILES ?= rtl/fba_pkg.sv rtl/fba_cg.sv rtl/fba_sram_256x128.sv rtl/fba_coord.sv rtl/fba_warp.sv rtl/fba_warp_plan.sv \
  rtl/fba_warp_fetch.sv rtl/fba_warp_resample.sv rtl/fba_warp_pack.sv
UNIT_KEEP ?= fba_warp_plan fba_warp_resample fba_warp_fetch fba_warp_pack fba_coord
unit-size:
	mkdir -p $(BUILD)/unit_size/$(UNIT_TOP)
	cd $(BUILD)/unit_size/$(UNIT_TOP) && env FBA_ROOT=$(ROOT) SYNTH_THREADS=$(THREADS) UNIT_TOP=$(UNIT_TOP) \
	  UNIT_FILES="$(UNIT_FILES)" UNIT_KEEP="$(UNIT_KEEP)" gatesyn $(ROOT)/tools/unit_size.tcl > size.log 2>&1 || \
	  { tail -20 size.log; exit 1; }
	awk '/^=== /{module=$$2} / cells$$/ && module != "" {printf "%-24s %8d cells\n", module, $$1; module=""}' \
	  $(BUILD)/unit_size/$(UNIT_TOP)/size.log
	grep -E "FLOW-040" $(BUILD)/unit_size/$(UNIT_TOP)/size.log

# Register record (make register-record): the fate of every register bit when synthesis may drop or join them,
# and the class of each bit that it would drop. Only the constant, equal and dead bits are printed, since the
# block's synthesis drops unread bits anyway.
.PHONY: register-record
register-record:
	mkdir -p $(BUILD)/record
	cd $(BUILD)/record && env FBA_ROOT=$(ROOT) RECORD_DIR=$(BUILD)/record SYNTH_THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_FILES)" gatesyn $(ROOT)/tools/register_record.tcl > record.log 2>&1 || \
	  { tail -20 record.log; exit 1; }
	awk -F'\t' 'NR > 2 && $$2 != "kept" && $$2 != "plain"' $(BUILD)/record/classes.txt
	awk -F'\t' 'NR > 2 && $$2 != "kept" && $$6 != "unused"' $(BUILD)/record/registers.txt
