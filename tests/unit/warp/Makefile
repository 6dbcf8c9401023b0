# Warp unit test
.PHONY: test mutants
test:
	python3 run.py

mutants:
	sh mutants/run.sh
