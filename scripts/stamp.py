#!/usr/bin/env python3
"""Run a stage again only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path


def digest(paths, command):
    total = hashlib.sha256(" ".join(command).encode())
    for name in paths:
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for item in files:
            total.update(str(item).encode())
            total.update(item.read_bytes() if item.exists() else b"missing")
    return total.hexdigest()


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and re.fullmatch(r"-?[A-Za-z]+", flags[0]) is not None and "n" in flags[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("the command follows --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    stamp = Path(args.stamp)
    wanted = digest(args.inputs, command)
    outputs_present = all(Path(name).exists() for name in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{stamp.stem}: inputs unchanged, not run again")
        return 0

    # Under make -n the command still runs, because it names $(MAKE), but only prints. The stamp is then left
    # as it was, or a later make would take the stage as built.
    if dry_run():
        return subprocess.run(command).returncode

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode:
        return result.returncode
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
