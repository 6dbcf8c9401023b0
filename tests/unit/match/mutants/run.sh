#!/bin/sh
# Mutant demonstration of the matcher bench on a patched scratch copy of rtl/ and sim/
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
scratch=${MUTANT_DIR:-$root/build/mutants/match}
copy=$scratch/9
status=0

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$root/sim" "$copy"
patch -s -p1 -d "$copy" < "$here/9.patch" || { echo "mutant 9: patch does not apply"; exit 1; }

# A failure counts only when the bench itself reports FAIL, so that a build error is never taken for a catch.
result() {
  if make -s -C "$here/.." run "$@" > "$log" 2>&1; then
    echo pass
  elif grep -q "^FAIL" "$log"; then
    echo fail
  else
    echo broken
  fi
}

# case, result the mutant must give on it
demo() {
  name=$1
  expect=$2
  log=$copy/$name.log
  got=$(result RTL="$copy" BUILD="$copy/build" CASES="$name")
  grep ERROR "$log" | head -3
  log=$scratch/rtl_$name.log
  real=$(result BUILD="$scratch/rtl" CASES="$name")
  if [ "$got" = "$expect" ] && [ "$real" = pass ]; then verdict=ok; else verdict=WRONG; status=1; fi
  echo "mutant 9 ($name): $got on the mutant (expected $expect), $real on the RTL: $verdict"
}

demo two_rows fail
# bit 0 already set in an odd row count hides the fault
demo odd pass

exit $status
