#!/bin/bash
# the checks run on every landing; each step counts as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
# sign-off at -j 4, as make signoff runs it: at -j 8 it builds the mutant benches of the design's bench
# and of the extra bench at once, and the compiler was killed for lack of memory on a 47 GB host
signoff_jobs=${SIGNOFF_JOBS:-4}
build=build/rrc
out=build/ci
mkdir -p "$out"

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step "reference model tests" python3 -m pytest -q tests
step "sign-off: lock, design, bench, coverage, mutants" \
  signoff run signoff/rrc.toml --only lock,design,bench,coverage,mutants -j "$signoff_jobs" --out "$out/signoff"
step "purge bench on the rtl and on a faulted copy" make purge-check BUILD=$build
step "flow through placement" timeout 1200 make place BUILD=$build THREADS="$threads"
step "equivalence of the placed netlist" timeout 1800 make equiv BUILD=$build THREADS="$threads"
step "sign-off: early, on the placed layout" \
  signoff run signoff/rrc.toml --early $build/place/rrc.def -j "$threads" --out "$out/early"
step "floorplan and scan targets" make check-floorplan BUILD=$build

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
