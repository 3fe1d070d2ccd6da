#!/bin/bash
# every bench run on a gate netlist in poppy: four-state from unknown registers, and two-state
# from a random start
# usage: tools/gatesim.sh OUT_DIR NETLIST [RUN..], RUN as in design.json (+test=idle), all by default
set -uo pipefail
out_dir=$1
netlist=$(realpath "$2")
shift 2
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
# covers a host three times as slow as the one measured, where the longest run (two-state races) took
# 1,020 s on the 1.3 layout
limit=${GATESIM_TIMEOUT:-3100}

if ! python3 scripts/power_models.py --kit "$kit/verilog/stdcell" --netlist "$netlist" --out "$out_dir" \
    > "$out_dir/models.log" 2>&1; then
  cat "$out_dir/models.log"
  echo "gatesim: FAILED, no cell models"
  exit 1
fi

# runs and bench files as design.json lists them
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "$#" -eq 0 ] || runs=("$@")
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
if [ "${#runs[@]}" -eq 0 ] || [ -z "$top" ] || [ "${#bench[@]}" -eq 0 ]; then
  echo "gatesim: FAILED, no bench runs in design.json"
  exit 1
fi
models=(tb/models/*.sv tb/models/asap7_icg.v)

# two-state covers the whole netlist, macros' models included
declare -A state_options=([fourstate]="" [twostate]="--two-state=random:1 --two-state-module rrc")
failed=0
total_start=$(date +%s)

for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$run"
  name=$(echo "$run" | sed 's/+//g; s/ \+/,/g')
  for state in fourstate twostate; do
    read -r -a options <<< "${state_options[$state]}"
    log="$out_dir/${state}_${name}.log"
    start=$(date +%s.%N)
    timeout "$limit" poppy sim -nospecify --threads 4 "${options[@]}" -I tb -I tb/models \
      "$netlist" "$out_dir/cells.v" "${models[@]}" "${bench[@]}" --top "$top" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep "^BENCH " "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
      verdict="FAILED, time-out after $limit s"
    elif [ "$status" -ne 0 ]; then
      verdict="FAILED, exit $status"
    elif grep -q "^BENCH FAIL" "$log"; then
      verdict="FAILED, $(grep -m1 '^BENCH FAIL' "$log"), first: $(grep -m1 '^ERROR' "$log")"
    elif [ "$last" != "BENCH PASS" ]; then
      verdict="FAILED, no BENCH PASS"
    else
      verdict="pass"
    fi
    [ "$verdict" = "pass" ] || failed=$((failed + 1))
    printf "gatesim: %-9s %-18s %7.1f s  %s\n" "$state" "$name" "$seconds" "$verdict"
  done
done

echo "gatesim: $(( 2 * ${#runs[@]} - failed )) of $(( 2 * ${#runs[@]} )) runs pass, $(( $(date +%s) - total_start )) s"
[ "$failed" -eq 0 ] || { echo "gatesim: FAILED"; exit 1; }
