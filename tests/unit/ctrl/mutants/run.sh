#!/bin/sh
# Band rule mutants of the sequencer, each on a patched scratch copy of rtl/fba_ctrl.sv
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
scratch=${MUTANT_DIR:-$root/build/mutants/ctrl}
threads=${THREADS:-4}
mkdir -p "$scratch"

# A catch means something only while the bench passes on the sequencer as it is
if make -s -C "$here/.." run BUILD="$scratch/ctrl" THREADS="$threads" > "$scratch/ctrl.log" 2>&1; then
  echo "rtl/fba_ctrl.sv: pass"
else
  tail -5 "$scratch/ctrl.log"
  echo "FAIL mutants: the bench fails on rtl/fba_ctrl.sv itself"
  exit 1
fi

# A catch counts only when the bench reports failures, so that a build error is never taken for one
caught=0
total=0
missed=""
for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$scratch/$name
  total=$((total + 1))
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root/rtl/fba_ctrl.sv" "$copy/rtl/"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "mutant $name: patch does not apply"
    missed="$missed $name"
    continue
  fi
  make -s -C "$here/.." run CTRL="$copy/rtl/fba_ctrl.sv" BUILD="$copy/build" THREADS="$threads" \
    > "$copy/log" 2>&1
  if grep -q "^FAILED tb_ctrl: [1-9][0-9]* failures" "$copy/log"; then
    caught=$((caught + 1))
    echo "mutant $name: caught, $(grep -c '^FAIL ' "$copy/log") failing checks, first job: $(grep -m1 '^FAIL .*\(WARP\|ALIGN\)' "$copy/log" | cut -d' ' -f3-)"
  elif grep -q "^PASS tb_ctrl" "$copy/log"; then
    echo "mutant $name: SURVIVED"
    missed="$missed $name"
  else
    tail -5 "$copy/log"
    echo "mutant $name: broken (no verdict of the bench)"
    missed="$missed $name"
  fi
done

echo "mutants: $caught of $total caught"
if [ -n "$missed" ]; then
  echo "FAIL mutants:$missed"
  exit 1
fi
