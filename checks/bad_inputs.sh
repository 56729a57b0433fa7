#!/bin/sh
set -u
cd "$(dirname "$0")/.."

bad=build/checks/bad
mkdir -p "$bad"
stage=${STAGE:-build/flow/3_2_detail_place}
netlist=${SCAN_NETLIST:-$stage.v}
missed=""

for setting in PNR_RUN SIM_CHECK SIM_NETLIST SLOW_LIB_FILES; do
  eval "value=\${$setting:-}"
  [ -n "$value" ] || { echo "bad inputs: $setting is not given"; exit 1; }
done
for file in "$stage.def" "$netlist"; do
  [ -f "$file" ] || { echo "bad inputs: $file is missing"; exit 1; }
done

# Each check must fail on its bad input; its own verdict lines are kept in a log.
expect_failure() {
  name=$1
  shift
  log=$bad/$name.log
  if "$@" > "$log" 2>&1; then
    echo "bad inputs: $name passed a bad input, see $log"
    missed="$missed $name"
  else
    echo "bad inputs: $name failed as it must: $(grep -E '^FAIL' "$log" | head -1)"
  fi
}

# LAYOUT COPIES
# A lane 0 capture flop moved to the east edge, and the stream valid flop to the west edge
awk '
  /^    - u_lane_rx_0\.capture_rise_q\\\[0\\\]/ { sub(/\( [0-9]+ /, "( 300000 ") }
  /^    - u_stream_out\.stream_valid_q/ { sub(/\( [0-9]+ /, "( 4000 ") }
  { print }' "$stage.def" > "$bad/moved_flops.def"
# Every RVT cell swapped for its SLVT twin
sed -E 's/^(    - [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$stage.def" > "$bad/slvt.def"
# Every placed cell pushed towards the west edge
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && / \+ PLACED \( / {
    match($0, /\+ PLACED \( [0-9]+/)
    x = substr($0, RSTART + 11, RLENGTH - 11)
    $0 = substr($0, 1, RSTART + 10) int(x / 4) substr($0, RSTART + RLENGTH)
  }
  { print }' "$stage.def" > "$bad/crowded_west.def"

# DESIGN COPIES
# The tile reader starts its first read a cycle late
sed 's/      running_next = ~new_image | image_ready;/      running_next = 1'"'"'b0;/' rtl/tile_reader.sv > "$bad/tile_reader.sv"
# The stream valid flop loses its reset
sed '0,/      stream_valid_q <= 1'"'"'b0;/{//d}' rtl/stream_out.sv > "$bad/stream_out.sv"
# One scan input in the middle of the netlist tied low
awk '/\.SI\(/ { count++; if (count == 1000) sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' "$netlist" \
  > "$bad/broken_chain.v"

# CONSTRAINT COPIES
# The functional constraints without the lane clocks' duty uncertainty
awk '/^# LANE CLOCK DUTY/ { skip = 1 } /^# CODED STREAM/ { skip = 0 } !skip { print }' \
  constraints/func.sdc > "$bad/no_duty.sdc"

# DAMAGE APPLIED
for pair in rtl/tile_reader.sv:tile_reader.sv rtl/stream_out.sv:stream_out.sv $netlist:broken_chain.v \
            $stage.def:moved_flops.def $stage.def:slvt.def $stage.def:crowded_west.def \
            constraints/func.sdc:no_duty.sdc; do
  if cmp -s "${pair%%:*}" "$bad/${pair#*:}"; then
    echo "bad inputs: $bad/${pair#*:} came out unchanged, so its damage no longer applies"
    missed="$missed ${pair#*:}"
  fi
done

# RUNS
for check in lane_window clock_skew; do
  expect_failure $check env DESIGN=$bad/moved_flops.def SDC_FILE=constraints/func.sdc CORNER=SS \
    LIB_FILES="$SLOW_LIB_FILES" SPEF_FILE= timeout 1800 $PNR_RUN checks/$check.tcl
done
expect_failure lane_duty env DESIGN=$stage.def SDC_FILE=$bad/no_duty.sdc CORNER=SS \
  LIB_FILES="$SLOW_LIB_FILES" SPEF_FILE= timeout 1800 $PNR_RUN checks/lane_duty.tcl
expect_failure slvt_share python3 checks/slvt_share.py "$bad/slvt.def"
expect_failure utilization env DESIGN=$bad/crowded_west.def timeout 1800 $PNR_RUN checks/utilization.tcl
expect_failure decision_latency env CHECK_BUILD=$bad/latency SIMULATE="$SIM_CHECK voghera_enc_tb" \
  checks/decision_latency.sh "$bad/tile_reader.sv"
expect_failure reset_x env CHECK_BUILD=$bad/reset_x SIMULATE="$SIM_CHECK reset_x_tb" \
  checks/reset_x.sh "$bad/stream_out.sv"
expect_failure scan_shift env CHECK_BUILD=$bad/scan SIMULATE="$SIM_CHECK scan_shift_tb $SIM_NETLIST" \
  checks/scan_shift.sh "$bad/broken_chain.v"

if [ -n "$missed" ]; then
  echo "bad inputs: FAIL,$missed"
  exit 1
fi
echo "bad inputs: PASS, every check failed on its bad input"
