# Clock gate unit test: make (RTL=<folder> runs it on another copy of rtl/ and sim/)
ROOT  := ../../..
RTL   ?= $(ROOT)
BUILD ?= $(ROOT)/build/unit/cg

SOURCES := $(RTL)/rtl/fba_cg.sv $(RTL)/sim/ICGx2_ASAP7_75t_L.v tb_cg.sv

.PHONY: test mutants clean

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_cg -Mdir $(BUILD) -o Vtb_cg $(SOURCES) >/dev/null
	$(BUILD)/Vtb_cg | tee $(BUILD)/log
	grep -q "RESULT errors 0" $(BUILD)/log

mutants:
	sh mutants/run.sh

clean:
	rm -rf $(BUILD)
