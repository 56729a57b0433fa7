#!/bin/sh
set -e
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=build/checks/cells
mkdir -p $cells

# The kit models the RVT cells only. The other flavors have the same function, so their models
# are copies under the flavor's suffix. The empty models stand for taps, fillers and decaps.
for model in $kit/asap7sc7p5t_*_RVT_TT_*.v $kit/empty.v; do
  [ -f "$model" ] || { echo "no cell models in $kit" >&2; exit 1; }
  echo "$model"
  for flavor in L SL; do
    copy=$cells/$(basename "$model" .v)_$flavor.v
    if [ ! -s "$copy" ] || [ "$model" -nt "$copy" ]; then
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$copy.new"
      mv "$copy.new" "$copy"
    fi
    echo "$copy"
  done
done
