#!/bin/sh
# Mutant demonstrations of the warp bench, each on a patched scratch copy of rtl/ and sim/
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
scratch=${MUTANT_DIR:-$root/build/mutants/warp}
status=0

# mutant, result the cases must give on it, cases
demo() {
  mutant=$1
  expect=$2
  shift 2
  copy=$scratch/$mutant
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/sim" "$copy"
  patch -s -p1 -d "$copy" < "$here/$mutant.patch" || { echo "mutant $mutant: patch does not apply"; status=1; return; }
  # A failure counts only with the bench's own verdict, so that a build error is never taken for a catch.
  if WARP_SOURCE=$copy WARP_BUILD=$copy/build python3 "$here/../run.py" "$@" > "$copy/log" 2>&1; then
    got=pass
  elif grep -q "^warp unit test: FAIL" "$copy/log"; then
    got=fail
  else
    got=broken
  fi
  grep -E "ERROR|FAIL$" "$copy/log" | head -3
  if WARP_BUILD=$scratch/rtl python3 "$here/../run.py" "$@" > "$scratch/rtl_$mutant.log" 2>&1; then real=pass; else real=fail; fi
  if [ "$got" = "$expect" ] && [ "$real" = pass ]; then verdict=ok; else verdict=WRONG; status=1; fi
  echo "mutant $mutant ($*): $got on the mutant (expected $expect), $real on the RTL: $verdict"
}

# The band start of mutant 2 moves by 128 columns where the frame is 244 pixels wide. Every
# output and the cycle count stay exact, and only the requested beats show it.
demo 2 fail chroma_edge
demo 93 fail restart
demo 101 fail identity
# Mutant 106 only shows where the commit stage waits while the first stage is empty, which
# the narrow last strip of narrow brings about and the full strips of identity do not.
demo 106 fail narrow
# survivors of an earlier draw of the sign-off testbench of the warp alone, whose outputs stay
# exact: the word age check catches the first, the read bound of row_word the second
demo held_fresh_stuck fail identity
demo held_fresh_short fail row_word

# survivors of the latest draw of the warp alone
# A flat pixel 0 on an even row also asks for the next odd row. Where every tap of a strip
# lies above the frame, that row is never fetched and the job never ends.
demo unit19 fail zoom_in
# The first group of a row needs three new words of bank 0 for entries that the group before
# used. It books one and waits, and the mutant then commits with a word that finds no slot.
demo unit8 fail late_three
demo unit27 fail late_three_high
# Both frames above lie outside the supported range. Inside it, the first group of row 47 books
# a new word of bank 0 in slot c + 4, and the second needs new words for entries 0 and 1 (2 and
# 3 in the second case) with one slot free, so the mutants commit with a word that finds no slot.
demo unit8 fail late_in_range
demo unit27 fail late_in_range_high
# The luma rows of the first group of an even row are written just as the five groups before
# it commit. Their reads keep the even banks busy while the last two words of the group's even
# chroma row wait in the queues, and with the mutant the group reads them before they are
# written.
demo unit0 fail chroma_behind
# The first group of a row books a new word of bank 1 for entry 2 in slot c + 4, and the second
# needs new words for entries 0 and 1 with one slot free. The mutant commits, and entry 1 gets no slot.
demo unit9 fail late_two

# Nothing seen, so each must pass. In starved_tall a group waits for ring 2 alone, but for one
# cycle only, when the row's last word has already been written (0). The count added by 26
# never decides a commit, pixels 0 and 3 are never three rows apart (17), and the product is
# only read after the set-up has loaded it (101).
demo unit0 pass starved_tall
demo unit0 pass strip_edge_wide
demo unit17 pass refused_model
demo unit26 pass shallow
demo unit101 pass restart_strip

exit $status
