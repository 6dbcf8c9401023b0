#!/bin/bash
# The banned-cell check must fail on the signed-off start of the ECO, which still holds the banned cells
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
start=${1:-$root/build/eco/start/6_final.def}
work=$root/build/checks/eco_banned_refuses
mkdir -p "$work"

make -C "$root" --no-print-directory check-eco_banned ECO_BANNED_DEF="$start" CHECKS="$work"
if [ $? -eq 0 ] || ! grep -q "^FAIL banned:" "$work/eco_banned.log"; then
  echo "FAIL refuses: the signed-off layout passed the banned-cell check"
  exit 1
fi
grep -E "^[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ +[0-9]+$|^FAIL banned:" "$work/eco_banned.log"
echo "PASS refuses: the signed-off layout fails the banned-cell check"
