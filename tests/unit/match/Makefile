# Unit testbench of the block matcher: make (or make CANDIDATES=8 SEED=3), make cycles for the task lengths,
# make mutants for the mutant demonstration (RTL=<folder> runs the bench on another copy of rtl/ and sim/)
ROOT       := ../../..
RTL        ?= $(ROOT)
CANDIDATES ?= 16
SEED       ?= 1
THREADS    ?= 4
BUILD      ?= $(ROOT)/build/match/tb_$(CANDIDATES)
CASES      ?= shift odd two_rows flat single grid

SOURCES := $(RTL)/rtl/fba_pkg.sv $(wildcard $(RTL)/rtl/fba_match*.sv) $(RTL)/rtl/fba_sram_256x128.sv \
           $(RTL)/rtl/fba_sram_256x64.sv $(RTL)/rtl/fba_cg.sv $(RTL)/sim/ICGx2_ASAP7_75t_L.v \
           $(RTL)/sim/fakeram_256x128.v $(RTL)/sim/fakeram_256x64.v tb_match.sv

.PHONY: run cycles mutants clean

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
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN -O2 \
	  --top-module tb_match -GCANDIDATES=$(CANDIDATES) -Mdir $(BUILD) -o Vtb_match $(SOURCES)

mutants:
	sh mutants/run.sh

clean:
	rm -rf $(BUILD)
