#!/bin/bash
# The kit update script must read the installed kit and refuse a Liberty with no inverter and rules it cannot read
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
case=$root/tests/cases/kit_update
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run() {
  python3 "$root/eco/kit_update.py" --platform "$platform" --out "$work/out" --scale M1-M4=1.10 M5-M7=1.06 "$@"
}

# The installed kit passes and bans the smallest inverter
if ! run --rules slow="$platform/rcx_patterns.rules" > "$work/good.log" 2>&1 || \
   ! grep -q "^INVxp33_ASAP7_75t_R " "$work/good.log"; then
  cat "$work/good.log"
  echo "FAIL kit: the installed kit was not read"
  status=1
fi

# A Liberty without an inverter
if run --liberty "$case/no_inverter.lib" > "$work/no_inverter.log" 2>&1 || \
   ! grep -q "has no inverter" "$work/no_inverter.log"; then
  cat "$work/no_inverter.log"
  echo "FAIL kit: a Liberty with no inverter was taken"
  status=1
fi

# Rules with a pattern the script does not know, made from the kit's own at run time
sed 's/^Metal 3 OVER 2$/Metal 3 SIDEWAYS 2/' "$platform/rcx_patterns.rules" > "$work/unknown.rules"
if run --rules slow="$work/unknown.rules" > "$work/unknown.log" 2>&1 || ! grep -q "unparsed line" "$work/unknown.log"; then
  cat "$work/unknown.log"
  echo "FAIL kit: rules with an unknown pattern were scaled"
  status=1
fi

[ $status -ne 0 ] || echo "PASS kit: the installed kit is read, and a Liberty with no inverter and unknown rules are refused"
exit $status
