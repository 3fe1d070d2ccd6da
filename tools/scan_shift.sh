#!/bin/bash
# scan shift through every chain of a gate netlist in the simulator
# usage: tools/scan_shift.sh OUT_DIR NETLIST CHAIN_REPORT [--assume CHAIN=LENGTH:PARITY]..
set -uo pipefail
out_dir=$1
netlist=$2
chain_report=$3
shift 3
mkdir -p "$out_dir"
rm -f "$out_dir/run.log"

if ! python3 scripts/scan_shift.py "$netlist" --report "$chain_report" \
    --cells "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell" --out "$out_dir" "$@" \
    > "$out_dir/trace.log" 2>&1; then
  cat "$out_dir/trace.log"
  echo "scan shift: FAILED, the chains do not trace"
  exit 1
fi
grep -v "^scan trace: bench" "$out_dir/trace.log"

# the kit's models carry timing checks and paths of zero delay only
cd "$out_dir"
start=$(date +%s)
if ! timeout 900 poppy sim -f files.f --top rrc_scan_tb -nospecify --threads 4 > run.log 2>&1; then
  tail -20 run.log
  echo "scan shift: FAILED, the simulator stopped"
  exit 1
fi
grep "^scan shift: chain" run.log
summary=$(grep "^scan shift: [0-9]* of [0-9]* chains shift correctly" run.log)
if [ -z "$summary" ]; then
  tail -20 run.log
  echo "scan shift: FAILED, no summary line"
  exit 1
fi
echo "$summary, $(( $(date +%s) - start )) s"
chains=$(grep -c "^scan shift: chain" run.log)
passed=$(grep -c "^scan shift: chain .*, pass$" run.log)
read -r shifted total <<< "$(echo "$summary" | sed 's/^scan shift: \([0-9]*\) of \([0-9]*\) .*/\1 \2/')"
if [ "$chains" -ne 16 ] || [ "$passed" -ne 16 ] || [ "$shifted" -ne 16 ] || [ "$total" -ne 16 ]; then
  echo "scan shift: FAILED"
  exit 1
fi
