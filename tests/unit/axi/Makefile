# Unit testbench of the AXI masters
ROOT  := ../../..
BUILD := $(ROOT)/build/axi/tb
SEED   ?= 1
ARGS   ?=
PARAMS ?=

SOURCES := $(ROOT)/rtl/fba_cg.sv $(ROOT)/rtl/fba_axi_rd.sv $(ROOT)/rtl/fba_axi_wr_buf.sv \
           $(ROOT)/rtl/fba_axi_wr.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.v tb_axi.sv

.PHONY: run clean

run: $(BUILD)/Vtb_axi
	$(BUILD)/Vtb_axi +seed=$(SEED) $(ARGS)

$(BUILD)/Vtb_axi: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --no-sched-zero-delay -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_axi \
	  $(PARAMS) -Mdir $(BUILD) -o Vtb_axi $(SOURCES)

clean:
	rm -rf $(BUILD)
