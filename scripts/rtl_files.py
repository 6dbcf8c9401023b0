#!/usr/bin/env python3
"""RTL sources in compile order: the design file's list, then any rtl/*.sv that the frozen design does not name yet."""

import argparse
import json
from pathlib import Path

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="design file, relative to the project's root")
args = parser.parse_args()
files = json.loads((root / args.design).read_text())["files"]
named = json.loads((root / "design.json").read_text())["files"]
files += [str(path.relative_to(root)) for path in sorted((root / "rtl").glob("*.sv")) if str(path.relative_to(root)) not in named]
print(" ".join(files))
