#!/bin/sh
set -eu

: "${DESIGN_TOP:?}" "${RTL_FILES:?}" "${LIB_FILES:?}" "${THREADS:?}"
: "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_CLOCKS:?}"
held=${EQUIV_HELD:-}
removed=${EQUIV_REMOVED:-}
ignored=${EQUIV_IGNORED:-}
budget=${EQUIV_BUDGET:-1800}

test -s "$EQUIV_NETLIST" || { echo "equiv: FAILED, no netlist $EQUIV_NETLIST"; exit 1; }

# FOLDERS
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its working
# folder, so it runs in the real folder with every input one folder below.
mkdir -p "$EQUIV_DIR"
run=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$run/in" "$run/job.yaml" "$run/ref.log" "$run/eqcheck.log" "$run/eqcheck.out" "$run/report.json"
mkdir "$run/in"

libs=""
lib_list=""
for lib in $LIB_FILES; do
  lib=$(readlink -f "$lib")
  test -f "$lib" || { echo "equiv: FAILED, no library $lib"; exit 1; }
  libs="$libs --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# REFERENCE
# One flat module of word-level cells, with the outputs that only the scan chains drive taken off.
remove_ports=""
for port in $removed; do
  remove_ports="$remove_ports --remove-port $port"
done
gatesyn ref --top "$DESIGN_TOP" $libs $remove_ports --threads "$THREADS" \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" $RTL_FILES > "$run/ref.log" 2>&1 \
  || { tail -20 "$run/ref.log"; echo "equiv: FAILED, the reference was not written, see $run/ref.log"; exit 1; }
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$run/in/ref.findings" | sed 's/^/equiv: reference finding: /' || true

# NETLIST COPY
# The same outputs leave the top module's port list and become plain wires.
awk -v top="$DESIGN_TOP" -v ports="$removed" '
  BEGIN { split(ports, list, " "); for (i in list) drop[list[i]] = 1 }
  !done && $1 == "module" && ($2 == top || $2 == top "(") { header = 1; text = "" }
  header {
    text = text $0 " "
    if ($0 ~ /\);/) {
      sub(/^[^(]*\(/, "", text); sub(/\);.*$/, "", text)
      count = split(text, names, ",")
      kept = ""
      for (i = 1; i <= count; i++) {
        name = names[i]; gsub(/[ \t]/, "", name)
        if (name in drop) { found[name] = 1; continue }
        kept = kept (kept == "" ? "" : ",\n    ") name
      }
      print "module " top " (" kept ");"
      header = 0; done = 1
    }
    next
  }
  ($1 == "output") && (substr($NF, 1, length($NF) - 1) in drop) && ($NF ~ /;$/) { sub(/output/, "wire") }
  { print }
  END { for (name in drop) if (!(name in found)) { print "no port " name > "/dev/stderr"; exit 1 } }
' "$EQUIV_NETLIST" > "$run/in/netlist.v" \
  || { echo "equiv: FAILED, the netlist copy was not written"; exit 1; }

# JOB
clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
constants=$(echo $held | sed 's/=/: /g; s/ \([^ ]*:\)/, \1/g')
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$constants}
ignored_cells: [$(echo $ignored | sed 's/ /, /g')]
budget_wall_s: $budget
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
EOF

# CHECK
# Exit 0 alone is a proof. Exit 2 (no answer within the budget) fails as well, since a real
# difference can end that way.
cd "$run"
status=0
timeout $((budget + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv: FAILED (exit $status), see $run/eqcheck.out"
  exit 1
fi
echo "equiv: PASS"
