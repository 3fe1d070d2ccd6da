#!/bin/bash
# idle against full-load standard-cell power of the final netlist, by one method:
# poppy gate-level runs dump each run's activity, laypnr reports power at TT with
# the typical parasitics, scripts/power_ratio.py compares
# usage: tools/power_ratio.sh OUT_DIR FINAL_DIR RTL_FILES..
set -uo pipefail
out_dir=$1
final_dir=$(realpath "$2")
shift 2
root=$(pwd)
rtl=()
for file in "$@"; do
  rtl+=("$root/$file")
done
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
bench=("$root/tb/rrc_tb_pkg.sv" "$root/tb/rrc_tb.sv")
models=("$root"/tb/models/*.sv "$root/tb/models/asap7_icg.v")

# windows inside each run's steady state, which the rtl runs give
declare -A window=([idle]="2703 4703" [workload]="3703 5703")

# a run counts only when poppy ends cleanly and the bench's last word is BENCH PASS
bench_passed() {
  local log=$1
  local status=$2
  if [ "$status" -ne 0 ] || grep -q "^BENCH FAIL" "$log" || [ "$(grep "^BENCH " "$log" | tail -1)" != "BENCH PASS" ]; then
    grep -m 5 "^ERROR\|^BENCH" "$log" || tail -20 "$log"
    return 1
  fi
}

python3 scripts/power_models.py --kit "$kit/verilog/stdcell" --netlist "$final_dir/rrc.v" --out "$out_dir" || exit 1

cd "$out_dir"
for run in idle workload; do
  read -r from to <<< "${window[$run]}"
  timeout 900 poppy sim -I "$root/tb" -I "$root/tb/models" "${rtl[@]}" "${models[@]}" "${bench[@]}" \
    --top rrc_tb "+test=$run" > "rtl_$run.log" 2>&1
  bench_passed "rtl_$run.log" $? || { echo "idle power: FAILED, rtl run $run"; exit 1; }

  # the dump stops the gate-level run at the window's end, so the same run is also carried to its end
  if ! timeout 900 poppy sim -nospecify -initreg random:1 --threads 4 -I "$root/tb" -I "$root/tb/models" \
      "$final_dir/rrc.v" cells.v "${models[@]}" "${bench[@]}" rrc_power.sv --top rrc_power \
      "+test=$run" "+from_ns=$from" "+to_ns=$to" "+vcd=$run.vcd" > "sim_$run.log" 2>&1 \
      || grep -q "^BENCH FAIL\|^ERROR" "sim_$run.log"; then
    grep -m 5 "^ERROR\|^BENCH" "sim_$run.log" || tail -20 "sim_$run.log"
    echo "idle power: FAILED, gate-level run $run"
    exit 1
  fi
  timeout 900 poppy sim -nospecify -initreg random:1 --threads 4 -I "$root/tb" -I "$root/tb/models" \
    "$final_dir/rrc.v" cells.v "${models[@]}" "${bench[@]}" --top rrc_tb "+test=$run" > "gate_$run.log" 2>&1
  bench_passed "gate_$run.log" $? || { echo "idle power: FAILED, gate-level bench run $run"; exit 1; }
  (cd "$root" && PLATFORM_DIR=$kit IN_DIR=$final_dir SDC_FILES=constraints/func.sdc VCD_SCOPE=rrc_power/bench/dut \
    VCD_FILE=$out_dir/$run.vcd timeout 900 laypnr -threads 4 -exit scripts/power.tcl) > "power_$run.log" 2>&1 \
    || { tail -20 "power_$run.log"; echo "idle power: FAILED, power report $run"; exit 1; }
done

cd "$root"
python3 scripts/power_ratio.py --idle-power "$out_dir/power_idle.log" --workload-power "$out_dir/power_workload.log" \
  --idle-sim "$out_dir/sim_idle.log" --workload-sim "$out_dir/sim_workload.log" \
  --idle-bench "$out_dir/rtl_idle.log" --workload-bench "$out_dir/rtl_workload.log" | tee "$out_dir/summary.txt"
exit "${PIPESTATUS[0]}"
