#!/bin/bash
# usage: tools/purge_check.sh OUT_DIR, from the repository root
set -u

out_dir=${1:-}
bench=tests/bench/rrc_purge_group_tb.sv
top=rrc_purge_group_tb
patch_file=tests/faults/purge_group.patch
limit_seconds=300

give_up() {
  echo "purge-check: $1"
  echo "purge-check: FAILED"
  exit 1
}

[ -n "$out_dir" ] || give_up "usage: tools/purge_check.sh OUT_DIR"

# inputs
for file in design.json tb/rrc_tb_pkg.sv "$bench" "$patch_file"; do
  [ -f "$file" ] || give_up "no $file"
done
command -v poppy > /dev/null || give_up "poppy is not on the PATH"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || give_up "design.json gives no source list"
[ -n "$rtl_files" ] || give_up "design.json lists no sources"
for file in $rtl_files; do
  [ -f "$file" ] || give_up "no $file"
done

# patched copy of the rtl
mkdir -p "$out_dir" || give_up "cannot make $out_dir"
rm -rf "$out_dir/patched"
mkdir -p "$out_dir/patched"
cp -r rtl "$out_dir/patched/" || give_up "cannot copy rtl to $out_dir/patched"
patch -p1 --batch --forward --no-backup-if-mismatch -d "$out_dir/patched" < "$patch_file" > "$out_dir/patch.log" 2>&1 \
  || give_up "$patch_file does not apply, see $out_dir/patch.log"
diff -rq rtl "$out_dir/patched/rtl" > /dev/null
case $? in
  0) give_up "$patch_file changes nothing" ;;
  1) ;;
  *) give_up "cannot compare rtl with $out_dir/patched/rtl" ;;
esac
patched_files=""
for file in $rtl_files; do
  case $file in
    rtl/*) patched_files="$patched_files $out_dir/patched/$file" ;;
    *) patched_files="$patched_files $file" ;;
  esac
done

# one bench run, its verdict in the variable verdict: pass, fail or broken
run_bench() {
  local name=$1
  shift
  local log=$out_dir/$name.log
  local status=0
  local start=$SECONDS
  timeout --kill-after=10 "$limit_seconds" poppy sim --threads 1 --build-threads 2 -I tb -I tb/models "$@" tb/models/*.sv tb/models/*.v \
    tb/rrc_tb_pkg.sv "$bench" --top "$top" +test=purge_group > "$log" 2>&1 || status=$?
  local last
  last=$(grep '^BENCH ' "$log" | tail -1)
  local first_error
  first_error=$(grep -m 1 '^ERROR' "$log")
  if [ "$status" -eq 124 ]; then
    verdict=broken
    echo "purge-check: $name timed out after $limit_seconds s, see $log"
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=pass
    echo "purge-check: $name BENCH PASS in $((SECONDS - start)) s"
  elif [ "$status" -eq 1 ] && grep -q '^BENCH FAIL' "$log"; then
    verdict=fail
    echo "purge-check: $name $last in $((SECONDS - start)) s, first: $first_error"
  else
    verdict=broken
    echo "purge-check: $name ended with status $status and no verdict of the bench, see $log"
    tail -5 "$log"
  fi
}

# the rtl must pass, the patched copy must fail
run_bench rtl $rtl_files
rtl_verdict=$verdict
run_bench patched $patched_files
patched_verdict=$verdict

if [ "$rtl_verdict" = pass ] && [ "$patched_verdict" = fail ]; then
  echo "purge-check: passed"
  exit 0
fi
[ "$rtl_verdict" = pass ] || echo "purge-check: the bench must pass on rtl, it gave $rtl_verdict"
[ "$patched_verdict" = fail ] || echo "purge-check: the bench must fail on the patched copy, it gave $patched_verdict"
echo "purge-check: FAILED"
exit 1
