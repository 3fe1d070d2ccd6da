#!/bin/bash
# four-state reset check in the simulator: no control output unknown in or after reset
# usage: tools/fourstate.sh OUT_DIR DESIGN_FILES..
set -uo pipefail
out_dir=$1
shift
root=$(pwd)
mkdir -p "$out_dir"
files=()
for file in "$@" tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/asap7_icg.v tests/fourstate/rrc_reset_tb.sv; do
  files+=("$root/$file")
done
cd "$out_dir"
if ! timeout 600 poppy sim "${files[@]}" --top rrc_reset_tb > run.log 2>&1; then
  tail -20 run.log
  echo "four-state reset check: FAILED"
  exit 1
fi
if ! grep -q "^four-state reset check: [0-9]* core cycles with known controls" run.log; then
  tail -20 run.log
  echo "four-state reset check: no result line"
  exit 1
fi
grep "^four-state reset check" run.log
