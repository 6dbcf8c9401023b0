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
include $(ROOT)/tools/checks.mk

# The platform sets DONT_USE_CELLS itself, so the flow gets it on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
# The layout stages always run on 8 threads, because their results follow the thread count; THREADS sets the rest
FLOW_THREADS := 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow FBA_ROOT=$(ROOT) FBA_BUILD=$(BUILD) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_ARGS)
FLOW_ENV = FBA_ROOT=$(ROOT) RESULTS_DIR=$(RESULTS) EXPORT_DIR=$(EXPORT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FBA_SDC_FILE=$(ROOT)/constraints/fba_func.sdc
SLOW_LIBS = $(shell $(FLOW) -s print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
FAST_LIBS = $(shell $(FLOW) -s print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: all synth floorplan place cts route final views stage-views eqcheck early check-floorplan report power-sources picture picture-final \
  own-checks signoff bench-refuses ci clean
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
	@$(STAMP) $(STAMPS)/cts --inputs $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl \
	  --outputs $(RESULTS)/4_cts.odb -- $(FLOW) do-cts

# Routing
route: cts
	@$(STAMP) $(STAMPS)/route --inputs $(STAMPS)/cts --outputs $(RESULTS)/5_route.odb -- $(FLOW) do-route

# Final database, reports and GDS
final: route
	@$(STAMP) $(STAMPS)/final --inputs $(STAMPS)/route flow/final_report_pre.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- $(FLOW) do-finish do-gds

# Hand-off views: each corner's timing view in a session of its own
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/,fba.gds fba.lef fba_slow.lib fba_fast.lib fba.v fba.spef fba.sdc)
views: final
	@$(STAMP) $(STAMPS)/views --inputs $(STAMPS)/final constraints/fba_func.sdc \
	  --outputs $(VIEW_FILES) -- $(MAKE) --no-print-directory stage-views
	@status=0; for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "FAIL views: $$view is missing or empty"; status=1; }; done; \
	  [ $$status -ne 0 ] || echo "PASS views: $(words $(VIEW_FILES)) files in $(VIEWS)"; \
	  python3 scripts/view_corners.py $(VIEWS)/fba_slow.lib $(VIEWS)/fba_fast.lib || status=1; exit $$status

# The timing views are written without the ports' driving cells, which the model would count into every arc
# and which name the slow library that the fast session lacks. Each corner reads the final database through
# links in a folder of its own, so the flow's own 6_final.sdc is never edited.
stage-views:
	rm -rf $(VIEWS)
	for corner in slow fast; do \
	  mkdir -p $(VIEWS)/$$corner && \
	  ln -s $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEWS)/$$corner/ && \
	  sed '/^set_driving_cell/d' $(RESULTS)/6_final.sdc > $(VIEWS)/$$corner/6_final.sdc && \
	  $(FLOW) do-generate_abstract CORNERS=$$corner RESULTS_DIR=$(VIEWS)/$$corner LOG_DIR=$(VIEWS)/$$corner \
	    REPORTS_DIR=$(VIEWS)/$$corner > $(VIEWS)/$$corner/views.log 2>&1 || \
	    { tail -20 $(VIEWS)/$$corner/views.log; exit 1; }; \
	done
	cp $(VIEWS)/slow/fba_slow.lib $(VIEWS)/fast/fba_fast.lib $(VIEWS)/
	cp $(VIEWS)/slow/fba.lef $(VIEWS)/fba.lef
	cp $(RESULTS)/6_final.gds $(VIEWS)/fba.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/fba.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/fba.spef
	cp constraints/fba_func.sdc $(VIEWS)/fba.sdc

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

# The routed layout, large and small
picture-final: final
	mkdir -p $(BUILD)/pictures
	for width in 1200 640; do \
	  cd $(BUILD)/pictures && env QT_QPA_PLATFORM=offscreen WIDTH=$$width DEF=$(RESULTS)/6_final.def LEFS="$(PLATFORM_LEFS)" \
	    IMAGE=$(BUILD)/pictures/fba_final_$$width.png $(PICTURE_EXE) -no_init -exit $(ROOT)/flow/picture.tcl \
	    > picture_final_$$width.log 2>&1 || exit 1; \
	done

# Own checks of the final layout (doc/own_checks.rst)
# Every check runs even when another fails, and the target fails if any did. Each log is build/checks/NAME.log.
CHECKS := $(BUILD)/checks
OWN_CHECKS := clock_slow clock_fast vt_share scan xcheck_rtl xcheck_synth xcheck_final equiv_final
.PHONY: $(addprefix check-,$(OWN_CHECKS))
STA = sta
clock-report = env LIB_FILES="$(1)" CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final.spef \
  SDC=$(ROOT)/constraints/fba_func.sdc $(STA) -no_init -exit $(ROOT)/scripts/clock_report.tcl

# A check passes on exit 0 with a PASS line and no FAIL line in its log, so one that stops early fails
define own-check
@mkdir -p $(CHECKS)
@( $(2) ) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
  grep -qE "(^|: )PASS [a-z]+:" $(CHECKS)/$(1).log || status=1; \
  ! grep -qE "(^|: )FAIL [a-z]+:" $(CHECKS)/$(1).log || status=1; \
  if [ $$status -eq 0 ]; then echo "$(1): passed"; else echo "$(1): FAILED, see $(CHECKS)/$(1).log"; fi; \
  exit $$status
endef

own-checks: final
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECKS)/$(check).log)
	@$(MAKE) --no-print-directory -k $(addprefix check-,$(OWN_CHECKS)); status=$$?; \
	  for check in $(OWN_CHECKS); do \
	    echo "== $$check"; if [ -f $(CHECKS)/$$check.log ]; then \
	      grep -E "^(clk|hclk|clock|  earliest|flavour|total|[LRS]+VT|scan: )|(^|: )(PASS|FAIL) " $(CHECKS)/$$check.log; \
	    else echo "FAIL $$check: no log"; status=1; fi; \
	  done; exit $$status

# The slow and fast corner read the Liberty that the flow reads for its own corners
check-clock_slow:
	$(call own-check,clock_slow,test -n "$(strip $(SLOW_LIBS))" || { echo "FAIL clock: no slow Liberty"; exit 1; }; \
	  $(call clock-report,$(SLOW_LIBS),slow))

check-clock_fast:
	$(call own-check,clock_fast,test -n "$(strip $(FAST_LIBS))" || { echo "FAIL clock: no fast Liberty"; exit 1; }; \
	  $(call clock-report,$(FAST_LIBS),fast))

check-vt_share:
	$(call own-check,vt_share,python3 $(ROOT)/scripts/vt_share.py $(RESULTS)/6_final.def)

check-scan:
	$(call own-check,scan,env THREADS=$(THREADS) $(ROOT)/tests/scan/run.sh $(RESULTS)/6_final.v $(CHECKS)/scan)

check-xcheck_rtl:
	$(call own-check,xcheck_rtl,$(call xcheck-run,$(CHECKS)/xcheck_rtl,rtl))

check-xcheck_synth:
	$(call own-check,xcheck_synth,$(call xcheck-run,$(CHECKS)/xcheck_synth,netlist $(SYNTH_NETLIST)))

check-xcheck_final:
	$(call own-check,xcheck_final,$(call xcheck-run,$(CHECKS)/xcheck_final,netlist $(RESULTS)/6_final.v))

# Stands in for the sign-off rtl check, which cannot pair the registers that synthesis drops or joins
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
check-equiv_final:
	$(call own-check,equiv_final,$(call equiv-final-run,$(EQUIV_NETLIST),$(CHECKS)/equiv_final) \
	  && echo "PASS equiv: the final netlist is proved equal to the RTL" \
	  || { echo "FAIL equiv: the final netlist is not proved equal to the RTL"; exit 1; })

# Sign-off from this checkout: the whole run and the own checks, which run whatever the verdict was
# The first whole run fitted in memory with four jobs. The run stands on a line of its own, without $(MAKE),
# so that make -n only prints it, and hands its exit code to the next line through a file.
SIGNOFF_JOBS ?= 4
SIGNOFF_STATUS := $(BUILD)/signoff.status
signoff: views
	@rm -f $(SIGNOFF_STATUS); signoff run signoff/fba.toml -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory own-checks; checks=$$?; run=$$(cat $(SIGNOFF_STATUS) 2>/dev/null || echo 1); \
	  echo "signoff: sign-off command exit $$run, own checks exit $$checks"; [ $$run -eq 0 ] && [ $$checks -eq 0 ]

# The bench's reset release assertion against a copy of the RTL whose AXI valid and ready flops stay 1 in reset
bench-refuses:
	env THREADS=$(THREADS) tests/release/refuses_release_flop.sh

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/flow $(BUILD)/export $(BUILD)/stamps $(BUILD)/views $(BUILD)/eqcheck

# One step of the stock flow by hand, with these settings and no stamps (make flow-do-cts)
flow-%:
	$(FLOW) $*
