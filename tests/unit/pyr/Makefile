# Unit testbench of the pyramid builder: make (or make CASES="--case 0 --case 4")
ROOT  := ../../..
BUILD := $(ROOT)/build/pyr/tb
CASES ?=

SOURCES := $(ROOT)/rtl/fba_pkg.sv $(ROOT)/rtl/fba_cg.sv $(ROOT)/rtl/fba_sram_64x256.sv \
           $(ROOT)/rtl/fba_pyr_div25.sv $(ROOT)/rtl/fba_pyr_pack.sv $(ROOT)/rtl/fba_pyr.sv \
           $(ROOT)/sim/ICGx2_ASAP7_75t_L.v $(ROOT)/sim/fakeram7_64x256.v tb_pyr.sv

.PHONY: run division divider mutants clean

run: $(BUILD)/Vtb_pyr division divider
	python3 run.py $(BUILD)/Vtb_pyr $(BUILD)/work $(CASES)

division:
	python3 check_div25.py

# every 15-bit total through the divider RTL (RTL=<folder> takes another copy of rtl/)
RTL ?= $(ROOT)
DIVIDER_BUILD ?= $(ROOT)/build/pyr/div25
TABLE ?=

divider:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_div25 -Mdir $(DIVIDER_BUILD) \
	  -o Vtb_div25 $(RTL)/rtl/fba_pyr_div25.sv tb_div25.sv >/dev/null
	$(DIVIDER_BUILD)/Vtb_div25 $(if $(TABLE),+table=$(TABLE)) | tee $(DIVIDER_BUILD)/log
	grep -q "RESULT errors 0" $(DIVIDER_BUILD)/log

$(BUILD)/Vtb_pyr: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -O2 -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_pyr \
	  -Mdir $(BUILD) -o Vtb_pyr $(SOURCES)

mutants:
	sh mutants/run.sh

clean:
	rm -rf $(BUILD)
