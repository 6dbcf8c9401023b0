#!/usr/bin/env python3
"""RTL sources in compile order: design.json's list, then any rtl/*.sv that it does not name yet."""

import json
from pathlib import Path

root = Path(__file__).resolve().parent.parent
files = json.loads((root / "design.json").read_text())["files"]
files += [str(path.relative_to(root)) for path in sorted((root / "rtl").glob("*.sv")) if str(path.relative_to(root)) not in files]
print(" ".join(files))
