#!/usr/bin/env bash
# every step runs; a failing step fails the run unless signoff/pending lists it by name
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads="${THREADS:-8}"
passed=0
failed=0
listed=0
failures=""
misses=""

listed_in_pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif listed_in_pending "$name"; then
    listed=$((listed + 1))
    misses="$misses $name"
    echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending"
    tail -n 15 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step function signoff run signoff/tdmap.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function
step flow make ci-flow THREADS="$threads"
step floorplan make check
step early make early
step equivalence make equivalence EQUIV_STAGE=trim EQUIV_WALL_S=900

[ -z "$misses" ] || echo "listed misses:$misses"
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
