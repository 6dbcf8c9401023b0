#!/usr/bin/env python3
"""Checks the task lengths of a traced run against the model's cycle count.

The first task is left out, because its window is still arriving while it runs.
"""

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fba_model.match import search_cycles  # noqa: E402

candidates = int(sys.argv[1])
begins = {}
errors = 0
tasks = 0
for line in sys.stdin:
    found = re.match(r"task (\d+) fine (\d) begins at (\d+)", line)
    if found:
        begins[int(found[1])] = (int(found[2]), int(found[3]))
    found = re.match(r"task (\d+) ends at (\d+)", line)
    if found:
        index = int(found[1])
        if index == 0:
            continue
        fine, begin = begins[index]
        expected = search_cycles(bool(fine), candidates, index % 6)
        tasks += 1
        if int(found[2]) - begin != expected:
            print(f"ERROR task {index} took {int(found[2]) - begin} cycles, model {expected}")
            errors += 1
print(f"cycles: {tasks - errors} passed, {errors} failed")
sys.exit(1 if errors or tasks == 0 else 0)
