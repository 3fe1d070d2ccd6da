#!/bin/sh
# Model checks of the tracker. rumur writes a verifier in C for each model,
# which is compiled and run with a time limit.

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$out" || exit 2

status=0
for model in rrc_messages rrc_pipeline; do
  log=$out/$model.log

  # the host can always issue a request, so progress is checked by the models
  if ! rumur --threads "$threads" --deadlock-detection off \
       --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
    echo "$model: rumur failed, see $out/$model.rumur.log"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.cc.log" 2>&1; then
    echo "$model: compile failed, see $out/$model.cc.log"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))

  counts=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
  if [ "$rc" -eq 124 ]; then
    result="TIME-OUT after $limit s"
  elif [ "$rc" -ne 0 ]; then
    result="FAIL: $(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")"
  elif ! grep -q "No error found" "$log"; then
    result="FAIL: no result in $log"
  else
    result="pass"
  fi
  echo "$model: ${counts:-no state count}, $seconds s, $result"
  if [ "$result" != pass ]; then
    echo "$model: trace in $log"
    status=1
  fi
done

exit $status
