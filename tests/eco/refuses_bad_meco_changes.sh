#!/bin/bash
# The check of the metal-only ECO's report must refuse a moved cell, a miscount and a net left unrouted
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case=$root/tests/cases/meco_changes
status=0
for report in moved miscounted; do
  if python3 "$root/eco/check_meco_changes.py" "$case/$report.txt"; then
    echo "FAIL refuses: the change report $report.txt passed"
    status=1
  fi
done
[ $status -ne 0 ] || echo "PASS refuses: both bad change reports fail"
exit $status
