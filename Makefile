# Build of fba: synthesis, layout, views and checks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# GRADE=1g25 builds the 1.25 GHz speed grade, level fba_1g25, in build/1g25: its own design file, constraints,
# flow settings (flow/grade_1g25.mk) and tool settings (tools/grade.mk), on the kit update from synthesis on.
# Without GRADE the targets build the 1.1 GHz levels fba (the frozen design) and fba_eco (its kit-update ECO).
GRADE ?=
BUILD := $(ROOT)/build$(if $(GRADE),/$(GRADE))
DESIGN_FILE := $(if $(GRADE),designs/fba_$(GRADE).json,design.json)
FUNC_SDC := constraints/fba$(if $(GRADE),_$(GRADE))_func.sdc
SHIFT_SDC := constraints/fba_shift.sdc
FLOW_CONFIG := flow/$(if $(GRADE),grade_$(GRADE).mk,config.mk)
LIMITS := signoff/fba$(if $(GRADE),_$(GRADE)).limits.toml
LEVEL_CONFIG := signoff/fba$(if $(GRADE),_$(GRADE)).toml
# Files behind the grade's own flow hooks, which its layout stages depend on
GRADE_INPUTS := $(if $(GRADE),$(FLOW_CONFIG) $(sort $(wildcard $(ROOT)/flow/grade/*)))
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
# The speed grade's outline basis: the cell area of its frozen netlist, every flop counted as its scan twin (um2)
GRADE_FLOORPLAN_ARGS := $(if $(GRADE),--basis 24301.4)
STAMPS := $(BUILD)/stamps
EXPORT := $(BUILD)/export
FLOW_HOME ?= /opt/orfs/flow
RESULTS := $(BUILD)/flow/results/asap7/fba/base
RTL_FILES := $(shell python3 $(ROOT)/scripts/rtl_files.py --design $(DESIGN_FILE))
STAMP := python3 $(ROOT)/scripts/stamp.py
export FLOW_HOME

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/checks.mk
ifneq ($(GRADE),)
include $(ROOT)/tools/grade.mk
endif

# The platform sets DONT_USE_CELLS itself, so the flow gets it on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* $(FLOW_SLVT_DONT_USE) $(GRADE_DONT_USE)
# SLVT is linked for the clock tree's buffers: every other SLVT cell is barred by name where the flow reads this
# list (placement, resizing, clock tree, global route). The floorplan stage's timing repair does not read it and
# takes SLVT on critical paths (297 cells in run 26).
SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOW_SLVT_DONT_USE := $(shell sed -n 's/^MACRO \([A-Za-z0-9_]*_SL\) *$$/\1/p' $(SLVT_LEF) | grep -v -e '^BUFx12f_' -e '^BUFx16f_')
# The layout stages always run on 8 threads, because their results follow the thread count; THREADS sets the rest
FLOW_THREADS := 8
# The speed grade's named repair steps may take SLVT logic: they bar only the rest of the list
FLOW_REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL $(GRADE_DONT_USE)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) $(GRADE_FLOW_ARGS) \
  $(if $(GRADE),FBA_REPAIR_DONT_USE="$(FLOW_REPAIR_DONT_USE)") \
  WORK_HOME=$(BUILD)/flow FBA_ROOT=$(ROOT) FBA_BUILD=$(BUILD) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_ARGS)
FLOW_ENV = FBA_ROOT=$(ROOT) RESULTS_DIR=$(RESULTS) EXPORT_DIR=$(EXPORT) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FBA_SDC_FILE=$(ROOT)/$(FUNC_SDC)
SLOW_LIBS = $(shell $(FLOW) -s print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
FAST_LIBS = $(shell $(FLOW) -s print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: all synth floorplan place cts route final views stage-views equivalence early check-floorplan report paths clock-stage power-sources picture picture-final picture-placement \
  own-checks signoff bench-refuses ci clean kit eco stage-eco eco-views stage-eco-views views-list eco-checks \
  band-sweep signoff-1g1 signoff-1g25
all: place

# Synthesis
synth: $(GRADE_SYNTH_DEPS)
	@$(STAMP) $(STAMPS)/synth --inputs $(RTL_FILES) $(DESIGN_FILE) $(FUNC_SDC) $(SYNTH_INPUTS) \
	  --outputs $(SYNTH_NETLIST) $(RESULTS)/1_synth.odb -- $(MAKE) --no-print-directory stage-synth

stage-synth:
	$(synth-run)
	$(FLOW) do-yosys do-1_synth

# Floorplan, power grid and scan swap
floorplan: synth
	@$(STAMP) $(STAMPS)/floorplan --inputs $(STAMPS)/synth $(FLOW_CONFIG) flow/floorplan.py flow/pdn.tcl \
	  flow/scan_swap.tcl $(FLOW_TOOL_INPUTS) $(GRADE_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory stage-floorplan

stage-floorplan:
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(PLATFORM_LEFS) --out $(BUILD)/floorplan $(GRADE_FLOORPLAN_ARGS)
	$(FLOW) do-floorplan

# Placement, scan stitching and spares
place: floorplan
	@$(STAMP) $(STAMPS)/place --inputs $(STAMPS)/floorplan flow/global_place_post.tcl flow/resize_post.tcl flow/scan_stitch.tcl \
	  flow/spares.tcl flow/export.tcl $(GRADE_INPUTS) --outputs $(RESULTS)/3_place.odb $(EXPORT)/fba_placed.def \
	  -- $(MAKE) --no-print-directory stage-place

stage-place:
	$(FLOW) do-place
	mkdir -p $(EXPORT)
	env $(FLOW_ENV) $(PNR_SCRIPT) $(ROOT)/flow/export.tcl > $(EXPORT)/export.log 2>&1 || { tail $(EXPORT)/export.log; exit 1; }

# Clock tree
cts: place
	@$(STAMP) $(STAMPS)/cts --inputs $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl $(GRADE_INPUTS) \
	  --outputs $(RESULTS)/4_cts.odb -- $(FLOW) do-cts

# Routing
route: cts
	@$(STAMP) $(STAMPS)/route --inputs $(STAMPS)/cts $(GRADE_INPUTS) --outputs $(RESULTS)/5_route.odb -- $(FLOW) do-route

# Final database, reports and GDS
final: route
	@$(STAMP) $(STAMPS)/final --inputs $(STAMPS)/route flow/final_report_pre.tcl $(GRADE_INPUTS) \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- $(FLOW) do-finish do-gds

# Hand-off views of a database: GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode
# The timing views are written without the ports' driving cells, which the model would count into every arc
# and which name the slow library that the fast session lacks. Each corner reads the database through links in a
# folder of its own, one session a corner, so the database's own SDC is never edited.
# $(1) views folder, $(2) database folder, $(3) slow SPEF, $(4) fast SPEF
VIEW_NAMES := fba.gds fba.lef fba_slow.lib fba_fast.lib fba.v fba_slow.spef fba_fast.spef fba_func.sdc fba_shift.sdc
define views-run
rm -rf $(1)
for corner in slow fast; do \
  mkdir -p $(1)/$$corner && \
  ln -s $(2)/6_final.odb $(1)/$$corner/ && \
  if [ $$corner = slow ]; then ln -s $(3) $(1)/$$corner/6_final.spef; else ln -s $(4) $(1)/$$corner/6_final.spef; fi && \
  sed '/^set_driving_cell/d' $(2)/6_final.sdc > $(1)/$$corner/6_final.sdc && \
  $(FLOW) do-generate_abstract CORNERS=$$corner RESULTS_DIR=$(1)/$$corner LOG_DIR=$(1)/$$corner \
    REPORTS_DIR=$(1)/$$corner > $(1)/$$corner/views.log 2>&1 || \
    { tail -20 $(1)/$$corner/views.log; exit 1; }; \
done
cp $(1)/slow/fba_slow.lib $(1)/fast/fba_fast.lib $(1)/
cp $(1)/slow/fba.lef $(1)/fba.lef
cp $(2)/6_final.gds $(1)/fba.gds
cp $(2)/6_final.v $(1)/fba.v
cp $(3) $(1)/fba_slow.spef
cp $(4) $(1)/fba_fast.spef
cp $(FUNC_SDC) $(1)/fba_func.sdc
cp $(SHIFT_SDC) $(1)/fba_shift.sdc
endef

# Every view present, and the fast Liberty faster than the slow one
define views-check
status=0; for view in $(addprefix $(1)/,$(VIEW_NAMES)); do \
  test -s $$view || { echo "FAIL views: $$view is missing or empty"; status=1; }; done; \
  [ $$status -ne 0 ] || echo "PASS views: $(words $(VIEW_NAMES)) files in $(1)"; \
  python3 scripts/view_corners.py $(1)/fba_slow.lib $(1)/fba_fast.lib || status=1; exit $$status
endef

# The frozen design: the kit has one set of extraction rules, so both corners' SPEF are the flow's one extraction
VIEWS := $(BUILD)/views
views: final
	@$(STAMP) $(STAMPS)/views --inputs $(STAMPS)/final $(FUNC_SDC) $(SHIFT_SDC) \
	  --outputs $(addprefix $(VIEWS)/,$(VIEW_NAMES)) -- $(MAKE) --no-print-directory stage-views
	@$(call views-check,$(VIEWS))

stage-views:
	$(call views-run,$(VIEWS),$(RESULTS),$(RESULTS)/6_final.spef,$(RESULTS)/6_final.spef)

# The ECO, with each corner's SPEF on the kit update's extraction rules
ECO_VIEWS := $(BUILD)/eco_views
eco-views: eco
	@$(STAMP) $(STAMPS)/eco_views --inputs $(STAMPS)/eco constraints/fba_func.sdc constraints/fba_shift.sdc \
	  --outputs $(addprefix $(ECO_VIEWS)/,$(VIEW_NAMES)) -- $(MAKE) --no-print-directory stage-eco-views
	@$(call views-check,$(ECO_VIEWS))

stage-eco-views:
	$(call views-run,$(ECO_VIEWS),$(ECO),$(ECO)/6_final_slow.spef,$(ECO)/6_final_fast.spef)

# Where each view lands
views-list:
	@for folder in $(VIEWS) $(ECO_VIEWS); do for view in $(VIEW_NAMES); do \
	  if [ -s $$folder/$$view ]; then echo "$$folder/$$view"; else echo "$$folder/$$view (not built)"; fi; \
	done; done

# Kit update: banned cells and the new wire capacitance, from the installed kit
KIT := $(BUILD)/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_SCALE = M1-M4=1.10 M5-M7=1.06
# The flow links LVT and RVT. SLVT is banned too, so that a later swap of flavour cannot bring a banned cell back.
KIT_FLAVOURS = RVT LVT SLVT
KIT_RULES = $(foreach corner,slow typical fast,$(corner)=$(KIT_PLATFORM)/rcx_patterns.rules)
KIT_FILES = $(addprefix $(KIT)/,banned.txt setRC.tcl rcx_slow.rules rcx_typical.rules rcx_fast.rules)
kit:
	@$(STAMP) $(STAMPS)/kit --inputs eco/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	  --outputs $(KIT_FILES) -- python3 $(ROOT)/eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT) \
	  --flavours $(KIT_FLAVOURS) --scale $(KIT_SCALE) --rules $(KIT_RULES)
	@grep -v "^#" $(KIT)/banned.txt | awk '{print "kit: banned " $$1 " (next size " $$2 ")"}'

# ECO of the kit update on the signed-off database
# The start is the flow's final database unless ECO_START names another folder with 6_final.odb, .def and .sdc.
# The stage copies it into its own folder first, so the start can be rebuilt while the ECO is judged.
ECO := $(BUILD)/eco
ECO_START ?= $(RESULTS)
ECO_FILES = $(addprefix $(ECO)/6_final.,odb def v sdc gds) $(ECO)/6_final_slow.spef $(ECO)/6_final_fast.spef $(ECO)/changes.txt
FLOW_PRINT = $(shell $(FLOW) -s print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
ECO_ENV = ECO_START=$(ECO)/start ECO_DIR=$(ECO) KIT_DIR=$(KIT) PLATFORM_DIR=$(KIT_PLATFORM) \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  FILL_CELLS="$(call FLOW_PRINT,FILL_CELLS)" MIN_ROUTING_LAYER=$(call FLOW_PRINT,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call FLOW_PRINT,MAX_ROUTING_LAYER) SETUP_MARGIN=$(call FLOW_PRINT,SETUP_SLACK_MARGIN) \
  HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_TOOL_ENV)
# Hold is repaired to the margin of the routed stage's last repair (ps), which the signed-off database was closed to.
# The flow's larger HOLD_SLACK_MARGIN of 10 ps added 1,544 hold buffers to the ECO.
ECO_HOLD_MARGIN = 5

eco: kit $(if $(filter $(RESULTS),$(ECO_START)),final)
	@$(STAMP) $(STAMPS)/eco --inputs $(STAMPS)/kit eco/kit_update.tcl flow/config.mk $(FLOW_TOOL_INPUTS) $(ECO_TOOL_INPUTS) \
	  $(addprefix $(ECO_START)/6_final.,odb def sdc) --outputs $(ECO_FILES) \
	  -- $(MAKE) --no-print-directory stage-eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	@grep "^eco: count" $(ECO)/eco.log

stage-eco:
	rm -rf $(ECO)
	mkdir -p $(ECO)/start $(ECO)/logs
	cp $(addprefix $(ECO_START)/6_final.,odb def sdc) $(ECO)/start/
	env $(ECO_ENV) $(ECO_SCRIPT) $(ROOT)/eco/kit_update.tcl > $(ECO)/eco.log 2>&1 || { tail -30 $(ECO)/eco.log; exit 1; }
	grep "^eco:" $(ECO)/eco.log
	$(FLOW) do-gds RESULTS_DIR=$(ECO) OBJECTS_DIR=$(ECO)/objects LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports \
	  > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

# Checks of the placed layout
equivalence: place
	@$(STAMP) $(STAMPS)/equivalence --inputs $(STAMPS)/place $(EQUIV_INPUTS) -- $(MAKE) --no-print-directory stage-equivalence

stage-equivalence:
	$(call equiv-run,$(EXPORT)/fba_placed.v)

# Each level's early run keeps its own folder, beside the whole runs
early: place
	signoff run $(LEVEL_CONFIG) --early $(EXPORT)/fba_placed.def --out $(BUILD)/early/$(notdir $(basename $(LEVEL_CONFIG)))

check-floorplan: place
	env $(FLOW_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_SCRIPT) $(ROOT)/flow/check_place.tcl > $(EXPORT)/check_place.log 2>&1; \
	  status=$$?; grep "^check:" $(EXPORT)/check_place.log; \
	  if grep -E "STA-[0-9]+.*(not found|matches nothing)" $(EXPORT)/check_place.log; then status=1; fi; exit $$status
	python3 scripts/check_floorplan.py --def $(EXPORT)/fba_placed.def --floorplan $(BUILD)/floorplan/floorplan.json \
	  --config $(FLOW_CONFIG) --limits $(LIMITS) --lef $(PLATFORM_LEFS)

# Slack, skew and area of one stage (make report STAGE=4_cts)
STAGE ?= 3_place
report:
	mkdir -p $(BUILD)/reports
	env $(FLOW_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" STAGE_DB=$(RESULTS)/$(STAGE).odb \
	  TREE_BUILT=$(if $(filter 3_% 2_%,$(STAGE)),0,1) ROUTED=$(if $(filter 5_% 6_%,$(STAGE)),1,0) $(PNR_SCRIPT) $(ROOT)/flow/report_stage.tcl > $(BUILD)/reports/$(STAGE).log 2>&1
	grep "^report:" $(BUILD)/reports/$(STAGE).log

# Endpoint slack of one stage's database at the slow corner, grouped by unit and path family (make paths STAGE=3_place)
SLACK_MAX ?= 50
paths:
	mkdir -p $(BUILD)/reports
	env $(FLOW_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" STAGE_DB=$(RESULTS)/$(STAGE).odb SLACK_MAX=$(SLACK_MAX) \
	  TREE_BUILT=$(if $(filter 3_% 2_%,$(STAGE)),0,1) ROUTED=$(if $(filter 5_% 6_%,$(STAGE)),1,0) \
	  PATHS_FILE=$(BUILD)/reports/$(STAGE)_paths.tsv \
	  $(PNR_SCRIPT) $(ROOT)/flow/paths.tcl > $(BUILD)/reports/$(STAGE)_paths.log 2>&1 || \
	  { tail $(BUILD)/reports/$(STAGE)_paths.log; exit 1; }
	grep "^paths:" $(BUILD)/reports/$(STAGE)_paths.log
	python3 scripts/timing_families.py $(BUILD)/reports/$(STAGE)_paths.tsv

# Own clock report of one stage's database at both corners, wires estimated from placement (make clock-stage STAGE=4_cts)
clock-stage:
	mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  env $(FLOW_ENV) LIB_FILES="$$libs" CORNER=$$corner STAGE_DB=$(RESULTS)/$(STAGE).odb SDC=$(ROOT)/$(FUNC_SDC) \
	    $(PNR_SCRIPT) $(ROOT)/scripts/clock_report.tcl > $(BUILD)/reports/$(STAGE)_clock_$$corner.log 2>&1; \
	  grep -E "^(clock|clk|hclk|  earliest|  late)|(PASS|FAIL) clock" $(BUILD)/reports/$(STAGE)_clock_$$corner.log; \
	done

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

# Cells coloured by unit and the macros labelled, large and small. PLACEMENT_DEF can name another layout's DEF,
# which then is drawn without building the final stage.
PLACEMENT_DEF ?= $(RESULTS)/6_final.def
picture-placement: $(if $(filter $(RESULTS)/6_final.def,$(PLACEMENT_DEF)),final)
	mkdir -p $(BUILD)/pictures
	python3 scripts/placement_picture.py --def $(PLACEMENT_DEF) --lef $(PLATFORM_LEFS) \
	  --image $(BUILD)/pictures/fba_placement.png 2400 --image $(BUILD)/pictures/fba_placement_small.png 900 \
	  > $(BUILD)/pictures/placement.log 2>&1 || { tail $(BUILD)/pictures/placement.log; exit 1; }
	grep "^placement:" $(BUILD)/pictures/placement.log

# Own checks of the final layout (doc/own_checks.rst)
# Every check runs even when another fails, and the target fails if any did. Each log is build/checks/NAME.log.
CHECKS := $(BUILD)/checks
OWN_CHECKS := clock_slow clock_fast vt_share scan xcheck_rtl xcheck_synth xcheck_final equiv_final $(if $(GRADE),banned)
.PHONY: $(addprefix check-,$(OWN_CHECKS))
STA = sta
clock-report = env LIB_FILES="$(1)" CORNER=$(2) NETLIST=$(or $(3),$(RESULTS)/6_final.v) \
  SPEF=$(or $(4),$(RESULTS)/6_final.spef) SDC=$(ROOT)/$(FUNC_SDC) $(STA) -no_init -exit \
  $(ROOT)/scripts/clock_report.tcl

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
	$(call own-check,vt_share,python3 $(ROOT)/scripts/vt_share.py $(RESULTS)/6_final.def $(if $(GRADE),--units))

# The speed grade never uses a cell that the kit update bans
check-banned:
	$(call own-check,banned,python3 $(ROOT)/eco/check_banned.py $(RESULTS)/6_final.def --banned $(KIT)/banned.txt)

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

# Own checks of the kit update ECO, run like those of the final layout
# The clock is measured on each corner's SPEF from the updated rules. ECO_BANNED_DEF lets the banned-cell check
# read another layout, such as the signed-off start, on which it must fail.
ECO_CHECKS := eco_banned eco_changes eco_clock_slow eco_clock_fast eco_vt_share eco_scan eco_refusal
ECO_BANNED_DEF ?= $(ECO)/6_final.def
.PHONY: eco-checks $(addprefix check-,$(ECO_CHECKS))
eco-checks: eco
	@rm -f $(foreach check,$(ECO_CHECKS),$(CHECKS)/$(check).log)
	@$(MAKE) --no-print-directory -k $(addprefix check-,$(ECO_CHECKS)); status=$$?; \
	  for check in $(ECO_CHECKS); do \
	    echo "== $$check"; if [ -f $(CHECKS)/$$check.log ]; then \
	      grep -E "^(clk|hclk|clock|  earliest|flavour|total|[LRS]+VT|scan: |[a-z_]+ +[0-9]+$$)|(^|: )(PASS|FAIL) " \
	        $(CHECKS)/$$check.log; \
	    else echo "FAIL $$check: no log"; status=1; fi; \
	  done; exit $$status

check-eco_banned:
	$(call own-check,eco_banned,python3 $(ROOT)/eco/check_banned.py $(ECO_BANNED_DEF) --banned $(KIT)/banned.txt)

check-eco_changes:
	$(call own-check,eco_changes,python3 $(ROOT)/eco/check_changes.py $(ECO)/changes.txt)

check-eco_clock_slow:
	$(call own-check,eco_clock_slow,test -n "$(strip $(SLOW_LIBS))" || { echo "FAIL clock: no slow Liberty"; exit 1; }; \
	  $(call clock-report,$(SLOW_LIBS),slow,$(ECO)/6_final.v,$(ECO)/6_final_slow.spef))

check-eco_clock_fast:
	$(call own-check,eco_clock_fast,test -n "$(strip $(FAST_LIBS))" || { echo "FAIL clock: no fast Liberty"; exit 1; }; \
	  $(call clock-report,$(FAST_LIBS),fast,$(ECO)/6_final.v,$(ECO)/6_final_fast.spef))

check-eco_vt_share:
	$(call own-check,eco_vt_share,python3 $(ROOT)/scripts/vt_share.py $(ECO)/6_final.def)

check-eco_scan:
	$(call own-check,eco_scan,env THREADS=$(THREADS) $(ROOT)/tests/scan/run.sh $(ECO)/6_final.v $(CHECKS)/eco_scan)

# The model of review finding W2 on the ECO's netlist: refused, with no frame read and no beat written
check-eco_refusal:
	$(call own-check,eco_refusal,env THREADS=$(THREADS) BAND_WORK=$(CHECKS)/eco_refusal \
	  $(ROOT)/tests/band/run_refusal.sh netlist $(ECO)/6_final.v \
	  && echo "PASS refusal: the ECO's netlist refuses W2 and accepts it at k = 1/64" \
	  || { echo "FAIL refusal: the ECO's netlist does not refuse W2 as the interface specifies"; exit 1; })

# Band sweep of the range check (make band-sweep RULE=1.1 runs release 1.1's check, which must fail)
RULE ?= 1.2
band-sweep:
	python3 tests/band/sweep.py --rule $(RULE)

# Sign-off from this checkout: every level, the frozen design fba, its kit-update ECO fba_eco and the speed grade
# fba_1g25, each with its whole sign-off run and its own checks, which run whatever the verdict was. Each run
# stands on a line of its own, without $(MAKE), so that make -n only prints it, and hands its exit code on through
# a file. One whole run at a time: seven jobs took some 25 GB.
SIGNOFF_JOBS ?= 7
SIGNOFF_STATUS := $(BUILD)/signoff_status
# SIGNOFF_FLAGS passes on --release or --record.
SIGNOFF_FLAGS ?=
ifeq ($(GRADE),)
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-1g1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS) || status=1; \
	  $(MAKE) --no-print-directory signoff GRADE=1g25 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS) || status=1; \
	  exit $$status

signoff-1g25:
	@$(MAKE) --no-print-directory signoff GRADE=1g25 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS)

# The 1.1 GHz levels
signoff-1g1: views eco-views
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/fba.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/fba
	@signoff run signoff/fba_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/fba_eco
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_STATUS)/own_checks
	@$(MAKE) --no-print-directory eco-checks; echo $$? > $(SIGNOFF_STATUS)/eco_checks
	@status=0; for step in fba fba_eco own_checks eco_checks; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); echo "signoff: $$step exit $$code"; \
	  [ "$$code" = 0 ] || status=1; done; exit $$status
else
# The speed grade: its whole sign-off run, then its own checks, which run whatever the verdict was
signoff: views
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/fba_$(GRADE)
	@$(MAKE) --no-print-directory own-checks GRADE=$(GRADE); echo $$? > $(SIGNOFF_STATUS)/own_checks
	@status=0; for step in fba_$(GRADE) own_checks; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); echo "signoff: $$step exit $$code"; \
	  [ "$$code" = 0 ] || status=1; done; exit $$status
endif

# The bench's reset release assertion against a copy of the RTL whose AXI valid and ready flops stay 1 in reset
bench-refuses:
	env THREADS=$(THREADS) tests/release/refuses_release_flop.sh

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/flow $(BUILD)/export $(BUILD)/stamps $(BUILD)/views $(BUILD)/equivalence \
	  $(BUILD)/kit $(BUILD)/eco $(BUILD)/eco_views

# One step of the stock flow by hand, with these settings and no stamps (make flow-do-cts)
flow-%:
	$(FLOW) $*
