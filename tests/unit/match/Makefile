# Unit testbench of the block matcher: make (or make CANDIDATES=8 SEED=3), and make cycles for the task lengths
ROOT       := ../../..
CANDIDATES ?= 16
SEED       ?= 1
BUILD      := $(ROOT)/build/match/tb_$(CANDIDATES)
CASES      := shift odd flat single grid

SOURCES := $(ROOT)/rtl/fba_pkg.sv $(wildcard $(ROOT)/rtl/fba_match*.sv) $(ROOT)/rtl/fba_sram_256x128.sv \
           $(ROOT)/rtl/fba_sram_256x64.sv $(ROOT)/rtl/fba_cg.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.v \
           $(ROOT)/sim/fakeram_256x128.v $(ROOT)/sim/fakeram_256x64.v tb_match.sv

.PHONY: run cycles clean

run: $(BUILD)/Vtb_match
	@for case in $(CASES); do \
	  python3 gen.py $$case $(BUILD)/$$case --seed $(SEED) || exit 1; \
	  $(BUILD)/Vtb_match +dir=$(BUILD)/$$case +seed=$(SEED) | tee $(BUILD)/$$case/log.txt | grep -E "ERROR|PASS|FAIL|matching" | head -20; \
	  grep -q "^PASS" $(BUILD)/$$case/log.txt || exit 1; \
	done

# task lengths against the model with memory that is never late
cycles: $(BUILD)/Vtb_match
	@python3 gen.py shift $(BUILD)/shift --seed $(SEED)
	@$(BUILD)/Vtb_match +dir=$(BUILD)/shift +trace +latency=0 +gaps=0 +stalls=0 | python3 cycles.py $(CANDIDATES)

$(BUILD)/Vtb_match: $(SOURCES)
	verilator --binary --timing -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN -O2 \
	  --top-module tb_match -GCANDIDATES=$(CANDIDATES) -Mdir $(BUILD) -o Vtb_match $(SOURCES)

clean:
	rm -rf $(BUILD)
