# Build of fba: synthesis, layout, views and checks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
STAMPS := $(BUILD)/stamps
EXPORT := $(BUILD)/export
FLOW_HOME ?= /opt/orfs/flow
RESULTS := $(BUILD)/flow/results/asap7/fba/base
RTL_FILES := $(shell python3 $(ROOT)/scripts/rtl_files.py)
STAMP := python3 $(ROOT)/scripts/stamp.py
export FLOW_HOME

include $(ROOT)/tools/tools.mk

# The platform sets DONT_USE_CELLS itself, so the flow gets it on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow FBA_ROOT=$(ROOT) FBA_BUILD=$(BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_ARGS)
FLOW_ENV = FBA_ROOT=$(ROOT) RESULTS_DIR=$(RESULTS) EXPORT_DIR=$(EXPORT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FBA_SDC_FILE=$(ROOT)/constraints/fba_func.sdc
SLOW_LIBS = $(shell $(FLOW) -s print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
FAST_LIBS = $(shell $(FLOW) -s print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: all synth floorplan place cts route final views eqcheck early check-floorplan report power-sources picture signoff ci clean
all: place

# Synthesis
synth:
	@$(STAMP) $(STAMPS)/synth --inputs $(RTL_FILES) design.json constraints/fba_func.sdc $(SYNTH_INPUTS) \
	  --outputs $(SYNTH_NETLIST) $(RESULTS)/1_synth.odb -- $(MAKE) --no-print-directory stage-synth

stage-synth:
	$(synth-run)
	$(FLOW) do-yosys do-1_synth

# Floorplan, power grid and scan swap
floorplan: synth
	@$(STAMP) $(STAMPS)/floorplan --inputs $(STAMPS)/synth flow/config.mk flow/floorplan.py flow/pdn.tcl \
	  flow/scan_swap.tcl $(FLOW_TOOL_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory stage-floorplan

stage-floorplan:
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(PLATFORM_LEFS) --out $(BUILD)/floorplan
	$(FLOW) do-floorplan

# Placement, scan stitching and spares
place: floorplan
	@$(STAMP) $(STAMPS)/place --inputs $(STAMPS)/floorplan flow/global_place_post.tcl flow/resize_post.tcl flow/scan_stitch.tcl \
	  flow/spares.tcl flow/export.tcl --outputs $(RESULTS)/3_place.odb $(EXPORT)/fba_placed.def \
	  -- $(MAKE) --no-print-directory stage-place

stage-place:
	$(FLOW) do-place
	mkdir -p $(EXPORT)
	env $(FLOW_ENV) $(PNR_SCRIPT) $(ROOT)/flow/export.tcl > $(EXPORT)/export.log 2>&1 || { tail $(EXPORT)/export.log; exit 1; }

# Clock tree
cts: place
	@$(STAMP) $(STAMPS)/cts --inputs $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl \
	  --outputs $(RESULTS)/4_cts.odb -- $(FLOW) do-cts

# Routing
route: cts
	@$(STAMP) $(STAMPS)/route --inputs $(STAMPS)/cts --outputs $(RESULTS)/5_route.odb -- $(FLOW) do-route

# Final database, reports and GDS
final: route
	@$(STAMP) $(STAMPS)/final --inputs $(STAMPS)/route flow/final_report_pre.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- $(FLOW) do-finish do-gds

# Hand-off views: each corner's timing view in a session of its own
views: final
	@$(STAMP) $(STAMPS)/views --inputs $(STAMPS)/final constraints/fba_func.sdc \
	  --outputs $(BUILD)/views/fba.gds -- $(MAKE) --no-print-directory stage-views

# The timing views are written without the ports' driving cells, which the model would count into every arc
# and which name the slow library that the fast session lacks.
stage-views:
	mkdir -p $(BUILD)/views
	cp $(RESULTS)/6_final.sdc $(BUILD)/views/6_final_with_drivers.sdc
	sed -i '/^set_driving_cell/d' $(RESULTS)/6_final.sdc
	$(FLOW) do-generate_abstract CORNERS=slow
	cp $(RESULTS)/fba.lef $(BUILD)/views/fba.lef
	cp $(RESULTS)/fba_slow.lib $(BUILD)/views/fba_slow.lib
	$(FLOW) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/fba_fast.lib $(BUILD)/views/fba_fast.lib
	cp $(RESULTS)/6_final.gds $(BUILD)/views/fba.gds
	cp $(RESULTS)/6_final.v $(BUILD)/views/fba.v
	cp $(RESULTS)/6_final.spef $(BUILD)/views/fba.spef
	cp constraints/fba_func.sdc $(BUILD)/views/fba.sdc
	cp $(BUILD)/views/6_final_with_drivers.sdc $(RESULTS)/6_final.sdc

# Checks of the placed layout
eqcheck: place
	@$(STAMP) $(STAMPS)/eqcheck --inputs $(STAMPS)/place $(EQUIV_INPUTS) -- $(MAKE) --no-print-directory stage-eqcheck

stage-eqcheck:
	$(call equiv-run,$(EXPORT)/fba_placed.v)

early: place
	signoff run signoff/fba.toml --early $(EXPORT)/fba_placed.def

check-floorplan: place
	env $(FLOW_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_SCRIPT) $(ROOT)/flow/check_place.tcl > $(EXPORT)/check_place.log 2>&1; \
	  status=$$?; grep "^check:" $(EXPORT)/check_place.log; \
	  if grep -E "STA-[0-9]+.*(not found|matches nothing)" $(EXPORT)/check_place.log; then status=1; fi; exit $$status
	python3 scripts/check_floorplan.py --def $(EXPORT)/fba_placed.def --floorplan $(BUILD)/floorplan/floorplan.json \
	  --config flow/config.mk --limits signoff/fba.limits.toml --lef $(PLATFORM_LEFS)

# Slack, skew and area of one stage (make report STAGE=4_cts)
STAGE ?= 3_place
report:
	mkdir -p $(BUILD)/reports
	env $(FLOW_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" STAGE_DB=$(RESULTS)/$(STAGE).odb \
	  TREE_BUILT=$(if $(filter 3_% 2_%,$(STAGE)),0,1) ROUTED=$(if $(filter 5_% 6_%,$(STAGE)),1,0) $(PNR_SCRIPT) $(ROOT)/flow/report_stage.tcl > $(BUILD)/reports/$(STAGE).log 2>&1
	grep "^report:" $(BUILD)/reports/$(STAGE).log

# Feed points for sign-off's drop analysis, to go under [power] of the sign-off configuration
power-sources: floorplan
	env $(FLOW_ENV) SOURCES_FILE=$(BUILD)/floorplan/power_sources.toml $(PNR_SCRIPT) $(ROOT)/flow/power_sources.tcl \
	  > $(BUILD)/floorplan/power_sources.log 2>&1
	cat $(BUILD)/floorplan/power_sources.toml

picture: place
	mkdir -p $(BUILD)/pictures
	cd $(BUILD)/pictures && env QT_QPA_PLATFORM=offscreen DEF=$(EXPORT)/fba_placed.def LEFS="$(PLATFORM_LEFS)" \
	  IMAGE=$(BUILD)/pictures/fba_placed.png $(PICTURE_EXE) -no_init -exit $(ROOT)/flow/picture.tcl > picture.log 2>&1

# Sign-off from this checkout
signoff: views
	signoff run signoff/fba.toml

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/flow $(BUILD)/export $(BUILD)/stamps $(BUILD)/views $(BUILD)/eqcheck

# One step of the stock flow by hand, with these settings and no stamps (make flow-do-cts)
flow-%:
	$(FLOW) $*
