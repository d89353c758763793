#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration steps for both levels
# =============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
  tail -n 25 "build/ci/$name.log"
}

# signoff verdicts other than PASS, OPEN or PARTIAL fail the step
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local rc=$?
  tail -n 1 "$log"
  [ $rc -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# lock, design, bench, mutants and coverage
for level in sde_partition sde_top; do
  step "bench_$level" signoff_step "build/ci/bench_$level.signoff.log" \
    "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "build/ci/so_bench_$level"
done

# flow at full size through detailed routing and GDS, the partition first
step synth_sde_partition make synth-sde_partition
step final_sde_partition make final-sde_partition
step views_sde_partition make views
step synth_sde_top make synth-sde_top
step final_sde_top make final-sde_top

# early sign-off on the placed layouts
step early_sde_partition signoff_step build/ci/early_sde_partition.signoff.log \
  signoff/sde_partition.toml --early build/sde_partition/place/placed.def
step early_sde_top signoff_step build/ci/early_sde_top.signoff.log \
  signoff/sde_top.toml --early build/sde_top/place/placed.def

# floorplan and scan targets
step floorplan_sde_partition make build/sde_partition/place/check.log
step floorplan_sde_top make build/sde_top/place/check.log

# router violations, slack, limits and clocks on the routed layouts; a miss
# that signoff/pending does not list fails the step
for level in sde_partition sde_top; do
  step "routed_$level" signoff_step "build/ci/routed_$level.signoff.log" \
    "signoff/$level.toml" --only lock,routing,slack,electrical,clocks --out "build/ci/so_routed_$level"
done

# equivalence of the last netlist, four-state reset and scan shift
for level in sde_partition sde_top; do
  step "equiv_$level" make "equiv-$level" NETLIST="build/$level/layout/final.v"
  step "fourstate_$level" make "fourstate-$level" NETLIST="build/$level/layout/final.v" \
    PARTITION_NETLIST=build/sde_partition/layout/final.v
done
step scan_shift make scan-shift
step shift_exceptions make check-shift-exceptions-sde_top

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
