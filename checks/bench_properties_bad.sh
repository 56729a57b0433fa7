#!/bin/sh
set -u
cd "$(dirname "$0")/.."

# Each surviving mutant of the mutant check, planted by hand in a copy of the sources, must fail
# the property check: tile buffer 0's read select inverted (mutant 21), and the classifiers'
# result flag set by reset (mutant 109).
root=${SOURCE_ROOT:?SOURCE_ROOT must name a copy of the patched sources}
work=${BAD:-build/checks/properties_bad}
rm -rf "$work" && mkdir -p "$work"

plant() {
  name=$1 file=$2 from=$3 to=$4
  copy=$work/$name
  cp -r "$root" "$copy"
  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
    sys.exit(f"{path} holds {text.count(old)} copies of {old}") if text.count(old) != 1 else open(path, "w").write(text.replace(old, new))' \
    "$copy/$file" "$from" "$to" || { echo "FAIL bench properties bad inputs: cannot plant $name"; exit 1; }
  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new))' \
    "$copy/design.json" "$root/" "$copy/"
}

plant mutant_21 rtl/voghera_enc.sv "assign buffer_read_select[0] = rd_en & (rd_id == 2'd0);" \
  "assign buffer_read_select[0] = ~(rd_en & (rd_id == 2'd0));"
plant mutant_109 rtl/classifier.sv "class_valid_q <= 1'b0;" "class_valid_q <= 1'b1;"

status=0
for name in mutant_21 mutant_109; do
  # Only a run that a checker stopped counts; a copy that cannot be built or read fails here.
  if CHECK_BUILD=$work/$name/runs DESIGN_JSON=$work/$name/design.json CHECKERS=$work/$name/tb/voghera_enc_checks.sv \
      checks/bench_properties.sh > "$work/$name.log" 2>&1; then
    echo "FAIL bench properties bad inputs: $name passed"
    status=1
  elif ! grep -q "^FAIL bench properties: +.*voghera_enc_checks.sv" "$work/$name.log"; then
    echo "FAIL bench properties bad inputs: $name failed, but no checker stopped a run: $(grep -m1 '^FAIL' "$work/$name.log" | cut -c1-200)"
    status=1
  else
    echo "PASS bench properties bad inputs: $name failed in $(grep -c '^FAIL bench properties: +' "$work/$name.log") runs:" \
      "$(grep -m1 '^FAIL bench properties: +' "$work/$name.log" | sed 's/.*: //' | cut -c1-160)"
  fi
done
exit $status
