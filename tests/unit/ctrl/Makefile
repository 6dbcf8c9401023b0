# Unit testbench of the register slave, crossings and sequencer: make (make SEED=n starts every flop at random)
ROOT  := ../../..
BUILD := $(ROOT)/build/ctrl/tb
SEED  ?=
RANDOM_START := $(if $(SEED),+verilator+rand+reset+2 +verilator+seed+$(SEED))

SOURCES := $(ROOT)/rtl/fba_pkg.sv $(ROOT)/rtl/fba_cg.sv $(ROOT)/rtl/fba_sync.sv $(ROOT)/rtl/fba_rst_sync.sv \
           $(ROOT)/rtl/fba_regs.sv $(ROOT)/rtl/fba_cdc.sv $(ROOT)/rtl/fba_ctrl.sv \
           $(ROOT)/sim/ICGx2_ASAP7_75t_L.v tb_ctrl.sv

.PHONY: run clean

run: $(BUILD)/Vtb_ctrl
	$(BUILD)/Vtb_ctrl $(RANDOM_START)

$(BUILD)/Vtb_ctrl: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --build-jobs 8 --output-split-cfuncs 0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --no-sched-zero-delay --x-initial unique -Wno-LATCH -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_ctrl \
	  -Mdir $(BUILD) -o Vtb_ctrl $(SOURCES)

clean:
	rm -rf $(BUILD)
