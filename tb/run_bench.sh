#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=build/tb
model=$build/model
mkdir -p "$build"

# SOURCES
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls rtl/models/*.sv rtl/models/*.v 2>/dev/null || true)

# BUILD
stale=1
if [ -x "$model/Vvoghera_enc_tb" ]; then
  newer=$(find $sources $models tb/voghera_enc_tb.sv tb/voghera_enc_checks.sv tests/cases -newer "$model/Vvoghera_enc_tb" | head -1)
  [ -z "$newer" ] && stale=0
fi
if [ $stale = 1 ]; then
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itests/cases \
    --top-module voghera_enc_tb -j 4 --Mdir "$model" \
    $models $sources tb/voghera_enc_tb.sv tb/voghera_enc_checks.sv > "$build/build.log" 2>&1 || {
      grep -E '%Error' "$build/build.log" | head -20
      echo "build failed, see $build/build.log"
      exit 1
    }
fi

# RUNS
run() {
  name=$(echo "$*" | sed 's/+//g; s/ /_/g; s/=/-/g')
  start=$(date +%s.%N)
  "$model/Vvoghera_enc_tb" "$@" +period_ns=0.9009 > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$*" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
}

# Each fault below must make its run fail.
if [ "$1" = faults ]; then
  faults=$build/faults
  mkdir -p "$faults"
  sed 's/^module voghera_enc (/module voghera_enc_core (/' rtl/voghera_enc.sv > "$faults/voghera_enc_core.sv"
  core_sources=$(echo $sources | sed "s#rtl/voghera_enc.sv#$faults/voghera_enc_core.sv#")
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itests/cases \
    --top-module voghera_enc_tb -j 4 --Mdir "$faults/model" \
    $models $core_sources tb/voghera_enc_faults.sv tb/voghera_enc_tb.sv > "$faults/build.log" 2>&1 || {
      grep -E '%Error' "$faults/build.log" | head -20
      exit 1
    }
  model=$faults/model
  build=$faults
  for pair in none:workload payload:workload header_head:library last:library sequence:library \
              hold_change:backpressure hold_drop:backpressure lose_tile:library valid_in_reset:core_reset \
              lost_credit:library close_credit:workload extra_credit:registers slow_credit:workload \
              early_credit:lane_reset stall_stream:library \
              read_data:library single_error:registers; do
    run +test=${pair#*:} +fault=${pair%%:*}
  done
  exit 0
fi

if [ "$1" = all ]; then
  run +test=workload
  run +test=library
  run +test=backpressure
  run +test=lane_reset
  run +test=core_reset
  run +test=bus_reset
  run +test=registers
  run +test=near_raw
  run +test=dense_image
  run +test=random +seed=1
  run +test=random +seed=2
  run +test=random +seed=3
elif [ $# -eq 0 ]; then
  echo "usage: tb/run_bench.sh TEST [SEED] [PLUSARGS...] | all | faults"
  exit 2
else
  test=$1
  seed=${2:-1}
  [ $# -gt 0 ] && shift
  [ $# -gt 0 ] && shift
  run +test="$test" +seed="$seed" "$@"
  log=$(echo "+test=$test +seed=$seed $*" | sed 's/ *$//' | sed 's/+//g; s/ /_/g; s/=/-/g')
  grep -E '^(ERROR|NOTE|FIGURE|SUMMARY|BENCH)' "$build/$log.log" | head -40
fi
