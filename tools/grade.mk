# Tool settings of the 1.25 GHz speed grade (make GRADE=1g25): the settings of tools.mk, with synthesis on the
# kit update and the grade's constraints, and the routed repair on the kit update's extraction rules

# The kit update from the start: its banned cells are kept out of synthesis and every layout stage, and the
# layout stages run on a copy of the platform whose wire RC and extraction rules are the kit update's
KIT_BANNED = $(shell awk '!/^\#/ {print $$1}' $(KIT)/banned.txt 2>/dev/null)
GRADE_DONT_USE = $(KIT_BANNED)
FLOW_PLATFORM_DIR = $(KIT)/platform
GRADE_FLOW_ARGS = PLATFORM_DIR=$(KIT)/platform
GRADE_SYNTH_DEPS = kit-platform

SYNTH_INPUTS = $(ROOT)/tools/synth_grade.tcl $(STAMPS)/kit
define synth-run
rm -rf $(or $(1),$(BUILD)/synth)/rtl
mkdir -p $(or $(1),$(BUILD)/synth)/rtl
tar -C $(ROOT) -cf - $(or $(2),$(RTL_FILES)) | tar -C $(or $(1),$(BUILD)/synth)/rtl -xf -
echo $(or $(2),$(RTL_FILES)) > $(or $(1),$(BUILD)/synth)/rtl/files
test -n "$(KIT_BANNED)" || { echo "no banned cells in $(KIT)/banned.txt"; exit 1; }
cd $(or $(1),$(BUILD)/synth) && env FBA_ROOT=$(ROOT) SYNTH_DIR=$(or $(1),$(BUILD)/synth) SYNTH_THREADS=$(THREADS) \
  RTL_FILES="$(or $(2),$(RTL_FILES))" SYNTH_SDC=$(FUNC_SDC) BANNED_CELLS="$(KIT_BANNED)" \
  gatesyn $(ROOT)/tools/synth_grade.tcl > $(or $(1),$(BUILD)/synth)/synth.log 2>&1 || \
  { tail -20 $(or $(1),$(BUILD)/synth)/synth.log; exit 1; }
grep -E "FLOW-040|^wns|^tns" $(or $(1),$(BUILD)/synth)/synth.log
endef

FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) FBA_TREE_ARGS="-max_skew 60" \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/route_post_grade.tcl FBA_TOOL_SETTINGS=$(ROOT)/tools/pnr_settings_grade.tcl \
  FBA_CTS_REPAIR=$(ROOT)/tools/cts_repair_grade.tcl
FLOW_TOOL_INPUTS = $(ROOT)/tools/tools.mk $(ROOT)/tools/grade.mk $(ROOT)/tools/route_post_grade.tcl \
  $(ROOT)/tools/pnr_settings_grade.tcl $(ROOT)/tools/cts_repair_grade.tcl

# The platform copy: links to the installed platform, with the kit update's setRC.tcl and extraction rules
.PHONY: kit-platform stage-kit-platform
kit-platform: kit
	@$(STAMP) $(STAMPS)/kit_platform --inputs $(STAMPS)/kit $(ROOT)/tools/grade.mk --outputs $(KIT)/platform/config.mk \
	  $(KIT)/platform/setRC.tcl -- $(MAKE) --no-print-directory stage-kit-platform

stage-kit-platform:
	rm -rf $(KIT)/platform
	cp -rs $(KIT_PLATFORM) $(KIT)/platform
	rm $(KIT)/platform/setRC.tcl $(KIT)/platform/rcx_patterns.rules
	cp $(KIT)/setRC.tcl $(KIT)/platform/setRC.tcl
	cp $(KIT)/rcx_slow.rules $(KIT)/platform/rcx_patterns.rules
