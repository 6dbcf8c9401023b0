# Unit testbench of the register slave, crossings and sequencer: make (make SEED=n starts every flop at random),
# make mutants for the band rule's mutants
ROOT    := ../../..
SEED    ?=
THREADS ?= 4
RANDOM_START := $(if $(SEED),+verilator+rand+reset+2 +verilator+seed+$(SEED))

# The bench expects the band rule of rtl/fba_ctrl.sv. BAND=0 leaves out the band cases and expects no
# band refusal, and CTRL=<file> takes another copy of the sequencer.
CTRL  ?= $(ROOT)/rtl/fba_ctrl.sv
BAND  ?= 1
BUILD ?= $(ROOT)/build/ctrl/tb$(if $(filter 0,$(BAND)),_noband)
DEFINES := $(if $(filter 1,$(BAND)),+define+BAND_RULE)

SOURCES := $(ROOT)/rtl/fba_pkg.sv $(ROOT)/rtl/fba_cg.sv $(ROOT)/rtl/fba_sync.sv $(ROOT)/rtl/fba_rst_sync.sv \
           $(ROOT)/rtl/fba_regs.sv $(ROOT)/rtl/fba_cdc.sv $(CTRL) \
           $(ROOT)/sim/ICGx2_ASAP7_75t_L.v tb_ctrl.sv

.PHONY: run mutants clean

run: $(BUILD)/Vtb_ctrl
	$(BUILD)/Vtb_ctrl $(RANDOM_START) | tee $(BUILD)/log
	@grep -q "^PASS tb_ctrl" $(BUILD)/log

$(BUILD)/Vtb_ctrl: $(SOURCES) band_cases.svh Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing --build-jobs $(THREADS) --output-split-cfuncs 0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --no-sched-zero-delay --x-initial unique -Wno-LATCH -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_ctrl \
	  -I$(CURDIR) $(DEFINES) -Mdir $(BUILD) -o Vtb_ctrl $(SOURCES)

mutants:
	sh mutants/run.sh

clean:
	rm -rf $(BUILD)
