#!/bin/bash
# Four-state reset check of fba in poppy: xcheck.sh rtl [SOURCE_ROOT] or xcheck.sh netlist NETLIST
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/xcheck}
seeds=${SEEDS:-1 2 3 4}
mode=${1:?rtl or netlist}
mkdir -p "$work"

# Sources
list=$work/$mode.f
options=()
case $mode in
  rtl)
    source_root=$(realpath "${2:-$root}")
    for file in $(python3 "$source_root/scripts/rtl_files.py" --design "${XCHECK_DESIGN:-design.json}"); do
      echo "$source_root/$file"
    done > "$list"
    ls "$source_root"/sim/*.v >> "$list"
    ;;
  netlist)
    netlist=$(realpath "${2:?netlist}")
    python3 "$root/scripts/cell_models.py" --out "$work/cells.v" --own "$root"/sim/*.v
    { echo "$netlist"; echo "$work/cells.v"; ls "$root"/sim/*.v; } > "$list"
    options+=(-nospecify)
    ;;
  *)
    echo "xcheck: unknown mode $mode" >&2
    exit 2
    ;;
esac
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$list"

# One run a seed; the seed moves the fabric clock's phase, and poppy exits 1 on any error of the bench
status=0
for seed in $seeds; do
  log=$work/$mode.seed$seed.log
  if poppy sim -f "$list" --top xcheck_tb --seed "$seed" --threads 1 --build-threads 2 --timescale 1ps/1ps "${options[@]}" > "$log" 2>&1; then
    grep -h "^PASS xcheck" "$log" | sed "s/^/seed $seed: /"
  else
    status=1
    grep -h -A1 "^ERROR" "$log" | head -6
    echo "FAIL xcheck: $mode, seed $seed, see $log"
  fi
  if ! grep -q "xcheck:" "$log"; then
    status=1
    echo "FAIL xcheck: $mode, seed $seed ended without a verdict"
  fi
done
exit $status
