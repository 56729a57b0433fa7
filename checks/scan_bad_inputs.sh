#!/bin/sh
set -u
cd "$(dirname "$0")/.."

bad=${BAD:-build/checks/bad_scan}
mkdir -p "$bad"
missed=""

for setting in SCAN_NETLIST SCAN_CHAINS SCAN_FLOP SPARE_PREFIX CAPTURE_PACKER \
               SIM_CHECK SIM_NETLIST; do
  eval "value=\${$setting:-}"
  [ -n "$value" ] || { echo "scan bad inputs: $setting is not given"; exit 1; }
done
for file in "$SCAN_NETLIST" "$SCAN_CHAINS"; do
  [ -f "$file" ] || { echo "scan bad inputs: $file is missing"; exit 1; }
done

# Each check must fail on its bad input; its own verdict lines are kept in a log.
expect_failure() {
  name=$1
  shift
  log=$bad/$name.log
  if "$@" > "$log" 2>&1; then
    echo "scan bad inputs: $name passed a bad input, see $log"
    missed="$missed $name"
  else
    echo "scan bad inputs: $name failed as it must: $(grep -E '^FAIL' "$log" | head -1)"
  fi
}

# NETLIST COPY
# The link through the named flop is cut: the flop after it in the record takes its scan input
# from the net that feeds the named flop. Synthesis may add a suffix to a register's name
# (lossless_q$_DFFE_PP_), so the name matches with or without one.
following=$(awk -v flop="$SCAN_FLOP" '
  { name = $4; gsub(/^\{|\}$/, "", name); gsub(/\\/, "", name) }
  found && $1 == chain { print name; exit }
  name == flop || index(name, flop "$") == 1 { found = 1; chain = $1 }' "$SCAN_CHAINS")
[ -n "$following" ] || { echo "scan bad inputs: $SCAN_FLOP has no successor in $SCAN_CHAINS"; exit 1; }
awk -v flop="$SCAN_FLOP" -v following="$following" '
  /^ *[A-Za-z0-9_]+ +[^ (]+ +\(/ { name = $2; sub(/^\\/, "", name) }
  FNR == NR {
    if ((name == flop || index(name, flop "$") == 1) && match($0, /\.SI\([^)]*\)/)) feed = substr($0, RSTART + 4, RLENGTH - 5)
    next
  }
  name == following && feed != "" { sub(/\.SI\([^)]*\)/, ".SI(" feed ")") }
  { print }' "$SCAN_NETLIST" "$SCAN_NETLIST" > "$bad/cut_link.v"
if cmp -s "$SCAN_NETLIST" "$bad/cut_link.v"; then
  echo "scan bad inputs: $bad/cut_link.v came out unchanged, so its damage no longer applies"
  exit 1
fi

# The first clock gate of synthesis takes its enable from the last stage of the first synchronizer
# in the netlist, which the load leaves unknown, so its flops see an unknown clock edge.
awk '
  FNR == NR {
    if ($0 ~ /^ *[A-Za-z0-9_]+ +[^ (]+ +\(/) inside = ($2 ~ /sync.*stage2_q/)
    if (inside && net == "" && match($0, /\.QN\([^)]*\)/)) net = substr($0, RSTART + 4, RLENGTH - 5)
    next
  }
  !done && net != "" && /^ *ICG[A-Za-z0-9_]+ +\\clockgate\$_[0-9]+ +\(\.ENA\(/ {
    sub(/\.ENA\([^)]*\)/, ".ENA(" net ")")
    done = 1
  }
  { print }' "$SCAN_NETLIST" "$SCAN_NETLIST" > "$bad/blind_gate.v"
if cmp -s "$SCAN_NETLIST" "$bad/blind_gate.v"; then
  echo "scan bad inputs: $bad/blind_gate.v came out unchanged, so its damage no longer applies"
  exit 1
fi

# RUNS
expect_failure scan_shift env CHECK_BUILD=$bad/scan SIMULATE="$SIM_CHECK scan_shift_tb $SIM_NETLIST" \
  SPARE_PREFIX="$SPARE_PREFIX" checks/scan_shift.sh "$bad/cut_link.v" "$SCAN_CHAINS"
expect_failure scan_capture env CHECK_BUILD=$bad/capture SIMULATE="$SIM_CHECK scan_capture_tb $SIM_NETLIST" \
  CAPTURE_FLOP="$SCAN_FLOP" CAPTURE_PACKER="$CAPTURE_PACKER" checks/scan_capture.sh "$bad/cut_link.v" "$SCAN_CHAINS"
expect_failure scan_capture_clock env CHECK_BUILD=$bad/capture_clock SIMULATE="$SIM_CHECK scan_capture_tb $SIM_NETLIST" \
  CAPTURE_FLOP="$SCAN_FLOP" CAPTURE_PACKER="$CAPTURE_PACKER" checks/scan_capture.sh "$bad/blind_gate.v" "$SCAN_CHAINS"

if [ -n "$missed" ]; then
  echo "scan bad inputs: FAIL,$missed"
  exit 1
fi
echo "scan bad inputs: PASS, every check failed on its bad input"
