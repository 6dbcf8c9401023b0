# Unit testbench of the pyramid builder: make (or make CASES="--case 0 --case 4")
ROOT  := ../../..
BUILD := $(ROOT)/build/pyr/tb
CASES ?=

SOURCES := $(ROOT)/rtl/fba_pkg.sv $(ROOT)/rtl/fba_cg.sv $(ROOT)/rtl/fba_sram_64x256.sv \
           $(ROOT)/rtl/fba_pyr_div25.sv $(ROOT)/rtl/fba_pyr_pack.sv $(ROOT)/rtl/fba_pyr.sv \
           $(ROOT)/sim/ICGx2_ASAP7_75t_L.v $(ROOT)/sim/fakeram7_64x256.v tb_pyr.sv

.PHONY: run division clean

run: $(BUILD)/Vtb_pyr division
	python3 run.py $(BUILD)/Vtb_pyr $(BUILD)/work $(CASES)

division:
	python3 check_div25.py

$(BUILD)/Vtb_pyr: $(SOURCES)
	verilator --binary --timing --assert -O2 -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_pyr \
	  -Mdir $(BUILD) -o Vtb_pyr $(SOURCES)

clean:
	rm -rf $(BUILD)
