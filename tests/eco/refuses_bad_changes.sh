#!/bin/bash
# The check of the ECO's change report must refuse counts that disagree with the entries, and unparsed entries
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case=$root/tests/cases/eco_changes
status=0
for report in miscounted unparsed; do
  if python3 "$root/eco/check_changes.py" "$case/$report.txt"; then
    echo "FAIL refuses: the change report $report.txt passed"
    status=1
  fi
done
[ $status -ne 0 ] || echo "PASS refuses: both bad change reports fail"
exit $status
