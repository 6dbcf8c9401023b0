#!/bin/sh
# Mutant demonstration of the divider bench on a patched scratch copy of rtl/
# The bench writes the quotient of every 15-bit total, so equal tables show the mutant equivalent.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
scratch=${MUTANT_DIR:-$root/build/mutants/pyr}
copy=$scratch/12

rm -rf "$copy"
mkdir -p "$copy" "$scratch/rtl"
cp -r "$root/rtl" "$root/sim" "$copy"
patch -s -p1 -d "$copy" < "$here/12.patch" || exit 1

if make -s -C "$here/.." divider RTL="$copy" DIVIDER_BUILD="$copy/build" TABLE="$copy/table.hex" > "$copy/log" 2>&1; then got=pass; else got=fail; fi
if make -s -C "$here/.." divider DIVIDER_BUILD="$scratch/rtl" TABLE="$scratch/rtl/table.hex" > "$scratch/rtl.log" 2>&1; then real=pass; else real=fail; fi
if cmp -s "$copy/table.hex" "$scratch/rtl/table.hex"; then same=equal; else same=different; fi

echo "mutant 12: $got on the mutant, $real on the RTL, quotients of all 32,768 totals $same"
[ "$got" = pass ] && [ "$real" = pass ] && [ "$same" = equal ]
