#!/bin/sh
# Mutants of release 1.4's new logic: each patch in eco/faults goes on a fresh patched copy of the sources,
# whose bench sign-off then runs. Every mutant must fail a run, except those that eco/faults/survivors.txt
# lists with the reason no run can see them; a listed survivor that a run catches fails too, as the list
# is then out of date.
# Usage: eco_faults.sh OUT_DIR [MUTANT...]; SURVIVORS names another list
set -u
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
repo=$(pwd)
mutants=${*:-$(cd eco/faults && ls *.patch | sed 's/\.patch$//')}
survivors=$(grep -v '^#' "${SURVIVORS:-eco/faults/survivors.txt}" | awk '{print $1}')

run_one() {
  mutant=$1
  copy=$out/$mutant/src
  rm -rf "$out/$mutant" && mkdir -p "$copy"
  cp -r rtl tb sim tests design.json designs formal constraints tools flow checks signoff doc Makefile "$copy/"
  for patch in eco/*.patch "eco/faults/$mutant.patch"; do
    patch -p1 -s -d "$copy" < "$patch" || { echo "$mutant: patch $patch does not apply"; return; }
  done
  (cd "$copy" && signoff run signoff/vpt_top.toml --only design,bench --out "$out/$mutant/signoff" \
    > "$out/$mutant/signoff.log" 2>&1)
  if grep -q '^FAIL  bench' "$out/$mutant/signoff.log"; then
    echo "$mutant: caught by $(grep -l 'BENCH FAIL' "$out/$mutant"/signoff/bench/run.*.log | sed 's/.*run\.//; s/\.log$//' | tr '\n' ' ')"
  elif grep -q '^PASS  bench' "$out/$mutant/signoff.log"; then
    echo "$mutant: not caught, every run passed"
  else
    echo "$mutant: no verdict, see $out/$mutant/signoff.log"
  fi
}

status=0
for mutant in $mutants; do
  result=$(run_one "$mutant")
  echo "$result"
  listed=0
  for survivor in $survivors; do
    [ "$survivor" = "$mutant" ] && listed=1
  done
  case "$result" in
    *": caught by"*) [ $listed -eq 0 ] || { echo "FAIL $mutant is listed as a survivor but was caught"; status=1; } ;;
    *": not caught"*) [ $listed -eq 1 ] || { echo "FAIL $mutant survived"; status=1; } ;;
    *) echo "FAIL $mutant gave no verdict"; status=1 ;;
  esac
done
[ $status -eq 0 ] && echo "PASS every mutant of the new logic caught, or listed with its reason"
exit $status
