#!/bin/bash
# idle and workload power by clock, clock-tree level and unit, from the runs of tools/power_ratio.sh:
# laypnr traces the clock trees and data logic of the final database, scripts/power_breakdown.py adds up
# usage: tools/power_breakdown.sh POWER_DIR FINAL_DIR
set -uo pipefail
power_dir=$(realpath "$1")
final_dir=$(realpath "$2")

IN_DIR=$final_dir OUT_FILE=$power_dir/cells.tsv timeout 600 laypnr -threads 4 -exit scripts/power_breakdown.tcl \
  > "$power_dir/breakdown_trace.log" 2>&1 \
  || { tail -20 "$power_dir/breakdown_trace.log"; echo "power breakdown: FAILED, clock tree trace"; exit 1; }
grep "^breakdown:" "$power_dir/breakdown_trace.log"

python3 scripts/power_breakdown.py --cells "$power_dir/cells.tsv" \
  --idle-power "$power_dir/power_idle.log" --workload-power "$power_dir/power_workload.log" \
  --idle-vcd "$power_dir/idle.vcd" --workload-vcd "$power_dir/workload.vcd" | tee "$power_dir/breakdown.txt"
exit "${PIPESTATUS[0]}"
