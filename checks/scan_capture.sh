#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/capture}
netlist=${1:-}
chains=${2:-}
flop=${CAPTURE_FLOP:-}
packer=${CAPTURE_PACKER:-}
most_x=${CAPTURE_MOST_X:-}
log=$build/capture.log
mkdir -p "$build"

fail() {
  echo "FAIL scan capture: $*"
  echo "scan capture: FAIL"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command is given in SIMULATE"
[ -n "$flop" ] && [ -n "$packer" ] || fail "CAPTURE_FLOP and CAPTURE_PACKER must name the flop and its bit packer"
for file in "$netlist" "$chains" checks/scan_capture_tb.sv checks/scan_capture.py; do
  [ -f "$file" ] || fail "${file:-the netlist or the chain record} is missing"
done
cells=$(checks/cell_models.sh) || fail "the cell models cannot be prepared"
macros=$(ls rtl/models/fakeram*.sv) || fail "the SRAM models are missing"

# The load runs as long as the longest chain, and so does the unload.
cycles=$(awk '
  { count[$1]++ }
  END { for (chain in count) if (count[chain] > most) most = count[chain]; print most + 0 }' "$chains")
[ "$cycles" -gt 0 ] || fail "$chains has no rows"

# STATE THAT THE LOAD DOES NOT SET
rm -f "$build/scan_capture_state.svh" "$build/nets.txt" "$log"
python3 checks/scan_capture.py prepare --netlist "$netlist" --chains "$chains" --cells $cells --macros $macros \
  --nets "$build/nets.txt" --out "$build/scan_capture_state.svh" > "$build/prepare.log" 2>&1
status=$?
cat "$build/prepare.log"
[ $status -eq 0 ] || fail "the bench's tasks cannot be written for $netlist, see $build/prepare.log"

# RUN
# Pattern 2 leaves bit packer 1's total within the raw size when loaded into release 1.3's
# chains, so the packer's gate that the LOSSLESS flop drives passes that flop's unknown to the
# result flops there. Another pattern can mask the gate and leave that path unseen.
pattern=${CAPTURE_PATTERN:-2}
timeout 1800 $SIMULATE +incdir+"$build" $macros $cells "$netlist" checks/scan_capture_tb.sv \
  +cycles=$cycles +pattern=$pattern > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the run timed out after 30 minutes, see $log"
[ $status -eq 0 ] || fail "the simulator ended with status $status, see $log"

# VERDICT
# Any flop with an unknown clock edge fails the capture. CAPTURE_MOST_X bounds the flops that
# capture an unknown value in any one capture.
python3 checks/scan_capture.py judge --netlist "$netlist" --chains "$chains" --cells $cells --macros $macros \
  --nets "$build/nets.txt" --log "$log" --flop "$flop" --packer "$packer" --report "$build/x_sources.rpt" \
  ${most_x:+--most-x "$most_x"} > "$build/judge.log" 2>&1
status=$?
cat "$build/judge.log"
result=$(grep -E '^(PASS|FAIL) scan capture' "$build/judge.log" | tail -1)
case "$result" in
  PASS*)
    [ $status -eq 0 ] || fail "the verdict ended with status $status, see $build/judge.log"
    echo "scan capture: PASS" ;;
  FAIL*)
    echo "scan capture: FAIL"
    exit 1 ;;
  *)
    fail "no verdict (status $status), see $build/judge.log" ;;
esac
