#!/bin/bash
# Usage: flat_cases.sh CHECK TOP_NETLIST PORT_NETLIST TOP_SPEF PORT_SPEF OUT_DIR
# CHECK is flat_timing or port_skew, run on the clean inputs and then once for
# each case under tests/cases/CHECK. A case edits one net of the top's SPEF
# (its lines other than comments are the arguments of spef_scale.py), and the
# check must then fail on the item that its first line names, which the clean
# inputs pass:
#   flat_timing  "# expect: MODE CORNER setup|hold REGION", from MODE.CORNER.rpt
#   port_skew    "# expect: CORNER GROUP", a line of CORNER.rpt
# A case.sdc replaces the mode's constraints instead (see below).
# FLAT_CLOCKS and the other settings of the check pass through.
set -uo pipefail
if [ $# -ne 6 ]; then
  echo "flat_cases: usage: flat_cases.sh CHECK TOP_NETLIST PORT_NETLIST TOP_SPEF PORT_SPEF OUT_DIR" >&2
  exit 1
fi
check=$1
top_netlist=$2
port_netlist=$3
top_spef=$4
port_spef=$5
out=$6
here=$(dirname "$0")

case $check in
  flat_timing) verdict_pattern='^FLAT TIMING ' ;;
  port_skew) verdict_pattern='^PORT SKEW ' ;;
  *) echo "flat_cases: no check $check" >&2; exit 1 ;;
esac
shopt -s nullglob
cases=(tests/cases/$check/*.case)
sdc_cases=(tests/cases/$check/*.sdc)
if [ ${#cases[@]} -eq 0 ]; then
  echo "flat_cases: no cases under tests/cases/$check" >&2
  exit 1
fi
mkdir -p "$out"

# Prints the item's figure and whether it fails, or nothing where the report lacks it
judge() {
  local dir=$1
  shift
  if [ $check = flat_timing ]; then
    local mode=$1 corner=$2 kind=$3 region=$4
    awk -v kind="$kind" -v region="$region" '$1 == kind && $2 == region && $3 == "worst" {
      print $4 " ps", ($4 < 0 ? "fails" : "passes"); exit }' "$dir/$mode.$corner.rpt" 2>/dev/null
  else
    local corner=$1
    shift
    grep -F -- "$*" "$dir/$corner.rpt" 2>/dev/null | head -1 |
      sed -n 's/.*, \([0-9][0-9]*\) over the limit$/\1/p' |
      awk '{ print $1 " over the limit", ($1 > 0 ? "fails" : "passes") }'
  fi
}

"$here/$check.sh" "$top_netlist" "$port_netlist" "$top_spef" "$port_spef" "$out/clean" >"$out/clean.log" 2>&1
if ! grep -q "$verdict_pattern" "$out/clean.log"; then
  echo "flat_cases: $check gave no verdict on the clean inputs, see $out/clean.log" >&2
  exit 1
fi
grep "$verdict_pattern" "$out/clean.log" | sed 's/^/clean: /'

missed=0
for case in "${cases[@]}"; do
  name=$(basename "$case" .case)
  expect=$(sed -n '1s/^# expect: *//p' "$case")
  read -r -a arguments <<<"$(grep -v '^#' "$case" | tr '\n' ' ')"
  if [ -z "$expect" ] || [ ${#arguments[@]} -eq 0 ]; then
    echo "case $name: names no expected item or no edit"
    missed=$((missed + 1))
    continue
  fi
  read -r -a item <<<"$expect"
  clean=$(judge "$out/clean" "${item[@]}")
  if [ -z "$clean" ] || [[ $clean == *fails ]]; then
    echo "case $name: shows nothing, because the clean inputs give ${clean:-no figure} for $expect"
    missed=$((missed + 1))
    continue
  fi

  # The same edit in the SPEF of each corner
  mkdir -p "$out/$name"
  case_spef=$out/$name/top.spef
  corners=(one)
  if [[ $top_spef == *CORNER* ]]; then
    case_spef=$out/$name/top.CORNER.spef
    corners=(SS FF)
  fi
  edited=1
  for corner in "${corners[@]}"; do
    if ! python3 "$here/spef_scale.py" "${top_spef//CORNER/$corner}" "${case_spef//CORNER/$corner}" \
      "${arguments[@]}" >>"$out/$name/edit.log" 2>&1; then
      edited=0
    fi
  done
  if [ $edited -eq 0 ]; then
    echo "case $name: the edit failed, see $out/$name/edit.log"
    missed=$((missed + 1))
    continue
  fi

  status=0
  "$here/$check.sh" "$top_netlist" "$port_netlist" "$case_spef" "$port_spef" "$out/$name/run" \
    >"$out/$name/check.log" 2>&1 || status=$?
  result=$(judge "$out/$name/run" "${item[@]}")
  if [ $status -ne 0 ] && [[ $result == *fails ]] && grep -q "${verdict_pattern}FAIL" "$out/$name/check.log"; then
    echo "case $name: fails on $expect as it should (${clean% *} clean, ${result% *} here)"
    grep "$verdict_pattern" "$out/$name/check.log" | sed 's/^/    /'
  else
    echo "case $name: did not fail on $expect (exit $status, ${result:-no figure}), see $out/$name/check.log"
    missed=$((missed + 1))
  fi
done

# Constraint cases: an SDC that leaves registers without a clock edge, run in
# one mode and corner, "# expect: MODE CORNER unclocked". The check must stop
# with its error on the clock pins, where the clean inputs finished.
for case in "${sdc_cases[@]}"; do
  name=$(basename "$case" .sdc)
  read -r mode corner kind <<<"$(sed -n '1s/^# expect: *//p' "$case")"
  if [ -z "$corner" ] || [ "$kind" != unclocked ]; then
    echo "case $name: names no mode, corner and 'unclocked'"
    missed=$((missed + 1))
    continue
  fi
  if ! grep -q '^RESULT ' "$out/clean/$mode.$corner.log" 2>/dev/null; then
    echo "case $name: shows nothing, because the clean inputs did not finish $mode $corner"
    missed=$((missed + 1))
    continue
  fi
  mkdir -p "$out/$name"
  status=0
  FLAT_TOP_NETLIST=$top_netlist FLAT_PORT_NETLIST=$port_netlist FLAT_TOP_SPEF=$top_spef FLAT_PORT_SPEF=$port_spef \
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$case FLAT_REPORT=$out/$name/$mode.$corner.rpt \
    timeout 3600 sta -no_init -no_splash -exit "$here/$check.tcl" >"$out/$name/check.log" 2>&1 || status=$?
  error=$(grep -m1 '^FLAT ERROR: .* register clock pins have no rising or no falling clock arrival' "$out/$name/check.log")
  if [ $status -ne 0 ] && [ -n "$error" ]; then
    echo "case $name: fails on $mode $corner as it should"
    echo "    ${error:0:160}"
  else
    echo "case $name: did not stop on unclocked registers (exit $status), see $out/$name/check.log"
    missed=$((missed + 1))
  fi
done

total=$((${#cases[@]} + ${#sdc_cases[@]}))
if [ $missed -ne 0 ]; then
  echo "flat_cases: $missed of $total $check cases missed"
  exit 1
fi
echo "flat_cases: all $total $check cases failed as they should"
