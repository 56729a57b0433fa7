#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/properties}
design=${DESIGN_JSON:-design.json}
checkers=${CHECKERS:-tb/voghera_enc_checks.sv}
mkdir -p "$build"

fail() {
  echo "FAIL bench properties: $*"
  echo "bench properties: FAIL"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given in SIMULATE"

# SOURCES
# The checkers bind into the design, so they run here and not in the sign-off's bench.
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "$design cannot be read"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") ||
  fail "$design names no bench"
includes=$(python3 -c 'import json, sys; print(" ".join("+incdir+" + path for path in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design") ||
  fail "$design names no bench include folders"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") ||
  fail "$design names no clock period"
for file in $sources $bench "$checkers"; do
  [ -f "$file" ] || fail "$file is missing"
done
models=$(ls rtl/models/*.sv)

# RUNS
# Every run of the bench, each with the checkers bound in; a run passes on exit 0 and BENCH PASS.
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$build/runs.txt" ||
  fail "$design names no bench runs"
[ -s "$build/runs.txt" ] || fail "$design names no bench runs"
passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /_/g; s/=/-/g')
  log=$build/$name.log
  timeout 600 $SIMULATE $includes $models $sources $bench "$checkers" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'FATAL|Fatal|Assertion|Error|BENCH FAIL' "$log" | cut -c1-200)
    echo "FAIL bench properties: $plusargs ended with status $status and '${verdict:-no verdict}': ${first:-see $log}"
  fi
done < "$build/runs.txt"

if [ $failed -eq 0 ]; then
  echo "PASS bench properties: $passed runs with the tile buffer and classifier checkers at cclk $period ns"
  echo "bench properties: PASS"
else
  echo "bench properties: FAIL, $failed of $((passed + failed)) runs failed"
  exit 1
fi
