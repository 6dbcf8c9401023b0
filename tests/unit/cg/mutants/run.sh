#!/bin/sh
# Mutant demonstration of the clock gate bench on a patched scratch copy of rtl/ and sim/
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
scratch=${MUTANT_DIR:-$root/build/mutants/cg}
copy=$scratch/8

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$root/sim" "$copy"
patch -s -p1 -d "$copy" < "$here/8.patch" || exit 1

# A failure counts only with the bench's own error count, so that a build error is never taken for a catch.
if make -s -C "$here/.." test RTL="$copy" BUILD="$copy/build" > "$copy/log" 2>&1; then
  got=pass
elif grep -q "RESULT errors [1-9]" "$copy/log"; then
  got=fail
else
  got=broken
fi
grep ERROR "$copy/log"
if make -s -C "$here/.." test BUILD="$scratch/rtl" > "$scratch/rtl.log" 2>&1; then real=pass; else real=fail; fi

echo "mutant 8: $got on the mutant (expected fail), $real on the RTL"
[ "$got" = fail ] && [ "$real" = pass ]
