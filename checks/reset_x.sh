#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/reset_x}
netlist=${NETLIST:-build/flow/1_synth.v}
mkdir -p "$build"

fail() {
  echo "FAIL reset x: $*"
  echo "reset x: FAIL"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given in SIMULATE"
[ -n "${SIM_NETLIST:-}" ] || fail "no netlist options are given in SIM_NETLIST"

# SOURCES
# A file given on the command line stands in for the design file of the same name.
design=${DESIGN_JSON:-design.json}
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "$design cannot be read"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement is missing"
  sources=$(echo "$sources" | tr ' ' '\n' | sed "s#^.*/$(basename "$replacement")\$#$replacement#" | tr '\n' ' ')
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") ||
  fail "$design names no clock period"
for file in $sources $netlist checks/reset_x_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
cells=$(checks/cell_models.sh) || fail "the cell models cannot be prepared"

# RUNS
# The netlist takes the kit's cells and the team's SRAM models. The clock gate model of the RTL
# is left out there, since the kit models that cell.
verdict=PASS
run() {
  name=$1
  shift
  log=$build/$name.log
  timeout 1200 "$@" > "$log" 2>&1
  status=$?
  result=$(grep -E '^RESET_X (PASS|FAIL)' "$log" | tail -1)
  case "$result" in
    "RESET_X PASS")
      if [ $status -eq 0 ]; then
        echo "PASS reset x $name: $(grep -E '^RESET_X samples' "$log" | cut -d' ' -f2-)"
        return
      fi
      echo "FAIL reset x $name: the simulator ended with status $status, see $log" ;;
    "RESET_X FAIL"*)
      echo "FAIL reset x $name: ${result#RESET_X FAIL }"
      grep -E '^RESET_X .* unknown in ' "$log" | sed "s/^RESET_X /  /" ;;
    *)
      echo "FAIL reset x $name: no verdict (status $status), see $log" ;;
  esac
  verdict=FAIL
}

run rtl $SIMULATE rtl/models/*.sv $sources checks/reset_x_tb.sv +period_ns=$period
run netlist $SIMULATE $SIM_NETLIST rtl/models/fakeram*.sv $cells $netlist checks/reset_x_tb.sv +period_ns=$period

echo "reset x: $verdict at cclk $period ns"
[ $verdict = PASS ]
