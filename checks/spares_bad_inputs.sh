#!/bin/sh
# The spare check on damaged copies of a layout: each copy must fail, and on the item named.
set -u
cd "$(dirname "$0")/.."

def=${SPARES_DEF:?SPARES_DEF names the layout}
config=${SPARES_CONFIG:-flow/spares_config.tcl}
bad=${SPARES_BAD:-build/checks/spares_bad}
lef=${LEF_FILES:?LEF_FILES names the LEF files}
change=${SPARES_CHANGE:-}
mkdir -p "$bad"
[ -f "$def" ] || { echo "spares bad inputs: $def is missing"; exit 1; }
missed=""

# $1 copy, $2 item that must fail; the copy is made by the rest of the line from $def
expect_failure() {
  name=$1
  item=$2
  log=$bad/$name.log
  if python3 checks/spares.py --def "$bad/$name.def" --lef $lef --config "$config" ${change:+--change "$change"} \
      > "$log" 2>&1; then
    echo "spares bad inputs: $name passed, see $log"
    missed="$missed $name"
  elif ! grep -q "^FAIL spares $item" "$log"; then
    echo "spares bad inputs: $name failed, but not on $item, see $log"
    missed="$missed $name"
  else
    echo "spares bad inputs: $name failed as it must: $(grep "^FAIL spares $item" "$log")"
  fi
}

# Group g15, the north-west one, removed: its cells and their pins on nets
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && /^    - spare_g15_/ { skipping = 1 }
  skipping { if (/;[ ]*$/) skipping = 0; removed++; next }
  { lines[++n] = $0 }
  END {
    for (i = 1; i <= n; i++) {
      line = lines[i]
      if (line ~ /^COMPONENTS /) { split(line, w, " "); line = "COMPONENTS " (w[2] - removed) " ;" }
      gsub(/\( spare_g15_[^ ]+ [^ ]+ \)/, "", line)
      print line
    }
  }' "$def" > "$bad/group_removed.def"
expect_failure group_removed reach

# One cell of group g07 removed
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && /^    - spare_g07_xor2_0 / { skipping = 1 }
  skipping { if (/;[ ]*$/) skipping = 0; next }
  /^COMPONENTS / { $2 = $2 - 1 }
  { gsub(/\( spare_g07_xor2_0 [^ ]+ \)/, ""); print }' "$def" > "$bad/cell_removed.def"
expect_failure cell_removed complete

# One input of a spare NAND gate taken off its tie net
sed 's/( spare_g03_nand2_0 A )//' "$def" > "$bad/input_untied.def"
expect_failure input_untied tied

copies=3

# With a change, the output of one spare cell that it uses taken off its net
if [ -n "$change" ]; then
  sed 's/( spare_g28_and2_0 Y )//' "$def" > "$bad/output_unused.def"
  expect_failure output_unused used
  copies=4
fi

if [ -n "$missed" ]; then
  echo "spares bad inputs: FAIL, passed or failed elsewhere:$missed"
  exit 1
fi
echo "spares bad inputs: PASS, all $copies damaged copies failed on their item"
