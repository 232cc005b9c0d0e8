#!/usr/bin/env bash
# every step runs; a failing step fails the run unless signoff/pending lists it by name
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict
threads="${THREADS:-8}"
passed=0
failed=0
listed=0
failures=""
misses=""
declare -A times
run_start=$SECONDS

listed_in_pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# a step leaves its verdict and wall time in build/ci/NAME.verdict for tally
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  elif listed_in_pending "$name"; then
    verdict=MISS
  fi
  local seconds=$((SECONDS - start))
  case $verdict in
    PASS)
      echo "PASS $name ($seconds s)"
      ;;
    MISS)
      echo "MISS $name ($seconds s), listed in signoff/pending"
      tail -n 15 "build/ci/$name.log"
      ;;
    FAIL)
      echo "FAIL $name ($seconds s)"
      tail -n 40 "build/ci/$name.log"
      ;;
  esac
  echo "$verdict $seconds" > "build/ci/$name.verdict"
}

# a step that left no verdict did not run to its end, so it fails
tally() {
  local name=$1
  local verdict=FAIL
  local seconds=0
  if [ -s "build/ci/$name.verdict" ]; then
    read -r verdict seconds < "build/ci/$name.verdict"
  else
    echo "FAIL $name: no verdict"
  fi
  case $verdict in
    PASS)
      passed=$((passed + 1))
      ;;
    MISS)
      listed=$((listed + 1))
      misses="$misses $name"
      ;;
    *)
      failed=$((failed + 1))
      failures="$failures $name"
      ;;
  esac
  times[$name]=$(printf '%6s s  %s' "$seconds" "$verdict")
}

# The function group judges the delivered revision, the patched copy of
# release 1.5, which needs no synthesis. It shares no file with the flow, so
# it runs beside it with 4 jobs next to the flow's threads. Its report is
# printed once it ends.
echo "=== function runs beside the flow, log build/ci/function.log"
make rev3-src > build/ci/rev3_src.log 2>&1 || { cat build/ci/rev3_src.log; echo "FAIL the patched copy"; exit 1; }
step function signoff run signoff/tdmap_rev3.toml -D build=build/tdmap --only lock,design,bench,coverage,mutants -j 4 \
  --out build/ci/function > build/ci/function.report 2>&1 &
function_pid=$!

# The early check needs only the placed design and takes about as long as
# the rest of the flow, so it runs beside it once placement is done. It is
# called directly, not through make, so that two makes never rewrite the
# same stage stamps.
step place make place THREADS="$threads"
tally place
echo "=== early runs beside the flow, log build/ci/early.log"
step early signoff run signoff/tdmap.toml -D build=build/tdmap --early build/tdmap/place/tdmap.def --out build/tdmap/early \
  > build/ci/early.report 2>&1 &
early_pid=$!

step flow make ci-flow THREADS="$threads"
tally flow
step floorplan make check
tally floorplan
step lanes bash -c "make -s -f tools/sim.mk bench-paced SOURCE=build/tdmap/rev3/src LANES=2 && make -s -f tools/sim.mk bench-paced SOURCE=build/tdmap/rev3/src LANES=3"
tally lanes
step equivalence make equivalence EQUIV_STAGE=trim EQUIV_WALL_S=900
tally equivalence

wait "$early_pid"
cat build/ci/early.report
tally early
wait "$function_pid"
cat build/ci/function.report
tally function

echo "wall time per step:"
for name in function place flow floorplan lanes early equivalence; do
  printf '  %-12s %s\n' "$name" "${times[$name]}"
done
printf '  %-12s %6s s\n' total "$((SECONDS - run_start))"
[ -z "$misses" ] || echo "listed misses:$misses"
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
