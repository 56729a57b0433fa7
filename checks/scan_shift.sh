#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/scan}
netlist=${1:-build/flow/3_2_detail_place.v}
chains=${2:-build/flow/3_1_global_place_scan_chains.txt}
log=$build/shift.log
mkdir -p "$build"

fail() {
  echo "FAIL scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given in SIMULATE"
for file in "$netlist" "$chains" checks/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# CHAINS
# The flow's record has a row for each flop: chain, clock, edge and instance.
lengths=$(awk '
  NF != 4 || $1 !~ /^[0-7]$/ || $3 !~ /^(rise|fall)$/ { bad = NR; exit }
  { count[$1]++; if ($3 == "fall") falling[$1]++ }
  END {
    if (bad) { print "bad row " bad; exit }
    for (chain = 0; chain < 8; chain++) {
      if (!count[chain]) { print "chain " chain " has no flops"; exit }
      plusargs = plusargs sprintf("+length%d=%d +falling%d=%d ", chain, count[chain], chain, falling[chain] + 0)
    }
    print plusargs
  }' "$chains")
case "$lengths" in
  +length*) ;;
  *) fail "$chains cannot be read: $lengths" ;;
esac

# The record must belong to this netlist: the same scan flops, no more and no fewer. Spare
# flops, named with SPARE_PREFIX where the layout has them, count only where the record lists
# them, since a metal-only change can join one to a chain. The others are left out.
spare=${SPARE_PREFIX:-}
membership=$(awk -v spare="$spare" '
  FNR == NR {
    name = $4; gsub(/^\{|\}$/, "", name); gsub(/\\/, "", name)
    listed[name] = 1; rows++
    next
  }
  $1 ~ /^SDF[HL]x/ {
    name = $2; sub(/^\\/, "", name)
    if (spare != "" && index(name, spare) == 1) {
      if (!(name in listed)) { left++; next }
      joined++
    }
    flops[name] = 1; count++
  }
  END {
    for (name in listed)
      if (!(name in flops)) { missing++; if (!example) example = name }
    if (missing) print "mismatch " missing " flops of the record are not scan flops of the netlist, such as " example
    else if (rows != count) print "mismatch the record lists " rows " flops and the netlist has " count " scan flops"
    else print "spares " joined + 0 " " left + 0
  }' "$chains" "$netlist")
case "$membership" in
  "spares "*) ;;
  "mismatch "*) fail "${membership#mismatch }" ;;
  *) fail "$netlist cannot be compared with $chains" ;;
esac
if [ -n "$spare" ]; then
  set -- $membership
  echo "scan shift: spare flops named $spare*: $2 in the record and counted, $3 in no chain and left out"
fi

cells=$(checks/cell_models.sh) || fail "the cell models cannot be prepared"

# RUN
timeout 1800 $SIMULATE rtl/models/fakeram*.sv $cells "$netlist" checks/scan_shift_tb.sv $lengths > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the flush timed out after 30 minutes, see $log"
grep -E '^SCAN chain' "$log" | sed 's/^SCAN /  /'
result=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
case "$result" in
  "SCAN PASS"*)
    [ $status -eq 0 ] || fail "the simulator ended with status $status, see $log"
    echo "PASS scan shift: ${result#SCAN PASS } flushed in $netlist"
    echo "scan shift: PASS" ;;
  "SCAN FAIL"*)
    echo "FAIL scan shift: ${result#SCAN FAIL } in $netlist"
    echo "scan shift: FAIL"
    exit 1 ;;
  *)
    fail "no verdict (status $status), see $log" ;;
esac
