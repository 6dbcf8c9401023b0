# Warp unit test: make (run.py), make cases (the sign-off testbench's expected outputs),
# make mutants (the sign-off command's mutants of the warp alone), make mutant-demos (patches),
# make reach (how near the cases come to the conditions of the surviving mutants), make top-hold
# (the top-level testbench's runs with the planner monitor of mutant 106)
ROOT := ../../..
JOBS ?= 3

.PHONY: test cases mutants mutant-demos reach top-hold

test:
	python3 run.py

cases:
	python3 gen_unit_cases.py

mutants:
	cd $(ROOT) && signoff run signoff/warp_unit.toml --only design,bench,mutants --out build/signoff_warp -j $(JOBS)

mutant-demos:
	sh mutants/run.sh

reach:
	WARP_REACH=1 python3 run.py

top-hold:
	python3 top_hold.py
