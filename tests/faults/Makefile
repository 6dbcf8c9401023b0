# Refill and result cases: make [DESIGN=/path/to/design.json] [CASES="late_beat tall_frame"] [THREADS=4]
ROOT := $(abspath ../..)
DESIGN ?= $(ROOT)/design.json
CASES ?= late_beat stray_read tall_frame result_reset
THREADS ?= 4

.PHONY: run cases

run:
	DESIGN=$(abspath $(DESIGN)) THREADS=$(THREADS) ./run.sh $(CASES)

# expected results from the reference model
cases:
	python3 gen_cases.py
