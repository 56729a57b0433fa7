#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/latency}
log=$build/workload.log
mkdir -p "$build"

fail() {
  echo "FAIL decision latency: $*"
  echo "decision latency: FAIL"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given in SIMULATE"

# SOURCES
# A file given on the command line stands in for the design file of the same name.
design=${DESIGN_JSON:-design.json}
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "$design cannot be read"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement is missing"
  sources=$(echo "$sources" | tr ' ' '\n' | sed "s#^.*/$(basename "$replacement")\$#$replacement#" | tr '\n' ' ')
done
bench_file=${BENCH:-tb/voghera_enc_tb.sv}
for file in $sources $bench_file checks/decision_probe.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# RUN
includes=$(python3 -c 'import json, sys; print(" ".join("+incdir+" + path for path in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design") ||
  fail "$design names no bench include folders"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") ||
  fail "$design names no clock period"
timeout 1200 $SIMULATE $includes rtl/models/*.sv $sources $bench_file checks/decision_probe.sv \
  +test=workload +period_ns=$period > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the workload run timed out after 20 minutes, see $log"

# FIGURES
bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
idle=$(grep -E '^PROBE idle ' "$log" | tail -1)
busy=$(grep -E '^PROBE busy ' "$log" | tail -1)
faults=$(grep -E '^PROBE flat ' "$log" | tail -1 | awk '{print $6}')
[ -n "$idle" ] && [ -n "$busy" ] && [ -n "$faults" ] || fail "the probe reported nothing (status $status), see $log"

verdict=PASS
judge() {
  # PROBE CASE tiles N exempt N worst N bound N NOTE
  set -- $1
  name=$2 tiles=$4 exempt=$6 worst=$8 bound=${10}
  shift 10
  if [ "$tiles" -eq 0 ]; then
    echo "FAIL decision latency $name: no tile was measured ($exempt exempt)"
    verdict=FAIL
  elif [ "$worst" -gt "$bound" ]; then
    echo "FAIL decision latency $name: worst $worst cycles, at most $bound ($tiles tiles, $exempt exempt; $*)"
    verdict=FAIL
  else
    echo "PASS decision latency $name: worst $worst cycles, at most $bound ($tiles tiles, $exempt exempt; $*)"
  fi
}
judge "$idle"
judge "$busy"

if [ "$faults" -ne 0 ]; then
  echo "FAIL decision latency: the probe met $faults buffer accesses it cannot follow, see $log"
  verdict=FAIL
fi
if [ "$bench" != "BENCH PASS" ] || [ $status -ne 0 ]; then
  echo "FAIL decision latency: the workload run ended with '${bench:-no verdict}' and status $status, see $log"
  verdict=FAIL
fi

echo "decision latency: $verdict at cclk $period ns"
[ $verdict = PASS ]
