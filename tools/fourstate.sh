#!/bin/bash
# four-state reset check in poppy: outputs at their reset values from the edge that defines them,
# and no control output unknown after reset
# usage: tools/fourstate.sh OUT_DIR DESIGN_FILES..
#        tools/fourstate.sh OUT_DIR --netlist NETLIST
set -uo pipefail
out_dir=$1
shift
root=$(pwd)
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
design=()
options=()

# a netlist runs on the kit's cell models from unknown registers, without timing
if [ "${1:-}" = "--netlist" ]; then
  netlist=$(realpath "$2")
  if ! python3 scripts/power_models.py --kit "$kit/verilog/stdcell" --netlist "$netlist" --out "$out_dir" \
      > "$out_dir/models.log" 2>&1; then
    cat "$out_dir/models.log"
    echo "four-state reset check: FAILED, no cell models"
    exit 1
  fi
  design=("$netlist" "$out_dir/cells.v")
  options=(-nospecify --threads 4 +netlist)
else
  for file in "$@"; do
    design+=("$root/$file")
  done
fi

files=()
for file in tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/asap7_icg.v tests/fourstate/rrc_reset_tb.sv; do
  files+=("$root/$file")
done
cd "$out_dir"
start=$(date +%s)
if ! timeout 600 poppy sim "${options[@]}" "${design[@]}" "${files[@]}" --top rrc_reset_tb > run.log 2>&1; then
  grep -m 20 -i "error" run.log || tail -20 run.log
  echo "four-state reset check: FAILED"
  exit 1
fi
result=$(grep "^four-state reset check: [0-9]* core cycles with known controls, [0-9]* core and [0-9]* hclk cycles at reset values" run.log)
if [ -z "$result" ]; then
  tail -20 run.log
  echo "four-state reset check: no result line"
  exit 1
fi
echo "$result, $(( $(date +%s) - start )) s"
read -r known core hclk <<< "$(echo "$result" | sed 's/[^0-9]\+/ /g')"
if [ "$known" -eq 0 ] || [ "$core" -eq 0 ] || [ "$hclk" -eq 0 ]; then
  echo "four-state reset check: FAILED, a domain was never checked"
  exit 1
fi
