#!/bin/sh
# Inputs on which the threshold count must fail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/vt_share.py
status=0
for input in slvt_heavy.v unparsed.def empty.v; do
  if python3 "$script" "$here/$input"; then
    echo "vt_share passed $input, which it must refuse"
    status=1
  fi
done
exit $status
