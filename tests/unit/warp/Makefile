# Warp unit test
.PHONY: test
test:
	python3 run.py
