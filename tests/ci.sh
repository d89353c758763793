#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration steps for both levels
# =============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci
started=$(date +%s)

# Each step leaves its log and a result file, so that steps can run side by
# side and still be counted at the end
step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
  else
    echo FAIL > "build/ci/$name.result"
  fi
  echo "--- $name: $(cat "build/ci/$name.result") in $(( $(date +%s) - begin )) s"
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

# -----------------------------------------------------------------------------
# Bench, mutants and coverage, beside the flow
# -----------------------------------------------------------------------------
verification() {
  for level in sde_partition sde_top; do
    step "bench_$level" signoff_step "build/ci/bench_$level.signoff.log" \
      "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "build/ci/so_bench_$level"
  done
}
verification &
verification_job=$!

# -----------------------------------------------------------------------------
# Partition flow, then its checks beside the top's flow
# -----------------------------------------------------------------------------
step synth_sde_partition make synth-sde_partition
step final_sde_partition make final-sde_partition
step views_sde_partition make views

partition_checks() {
  step early_sde_partition signoff_step build/ci/early_sde_partition.signoff.log \
    signoff/sde_partition.toml --early build/sde_partition/place/placed.def
  step floorplan_sde_partition make build/sde_partition/place/check.log
  step routed_sde_partition signoff_step build/ci/routed_sde_partition.signoff.log \
    signoff/sde_partition.toml --only lock,routing,macros,grid,slack,electrical,clocks --out build/ci/so_routed_sde_partition
  step equiv_sde_partition make equiv-sde_partition NETLIST=build/sde_partition/layout/final.v
  step fourstate_sde_partition make fourstate-sde_partition NETLIST=build/sde_partition/layout/final.v
}
partition_checks &
partition_job=$!

step synth_sde_top make synth-sde_top
step final_sde_top make final-sde_top

# -----------------------------------------------------------------------------
# Top checks: the routed sign-off groups beside the short checks
# -----------------------------------------------------------------------------
# The timing groups and the layout groups of the top each take some twenty
# minutes, so they run as two sign-off runs side by side. The top's clock
# group alone takes over half an hour and is left to make signoff.
step routed_timing_sde_top signoff_step build/ci/routed_timing_sde_top.signoff.log \
  signoff/sde_top.toml --only lock,slack,electrical --out build/ci/so_routed_timing_sde_top &
routed_timing_job=$!
step routed_layout_sde_top signoff_step build/ci/routed_layout_sde_top.signoff.log \
  signoff/sde_top.toml --only lock,routing,macros,grid --out build/ci/so_routed_layout_sde_top &
routed_layout_job=$!

# The early runs write under build/signoff, so the top's waits for the
# partition's checks
wait $partition_job
step early_sde_top signoff_step build/ci/early_sde_top.signoff.log \
  signoff/sde_top.toml --early build/sde_top/place/placed.def
step floorplan_sde_top make build/sde_top/place/check.log
step equiv_sde_top make equiv-sde_top NETLIST=build/sde_top/layout/final.v
step fourstate_sde_top make fourstate-sde_top NETLIST=build/sde_top/layout/final.v \
  PARTITION_NETLIST=build/sde_partition/layout/final.v
step scan_shift make scan-shift
step shift_exceptions make check-shift-exceptions-sde_top

wait $routed_timing_job
wait $routed_layout_job
wait $verification_job

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
expected=(bench_sde_partition bench_sde_top synth_sde_partition final_sde_partition views_sde_partition
  early_sde_partition floorplan_sde_partition routed_sde_partition equiv_sde_partition fourstate_sde_partition
  synth_sde_top final_sde_top routed_timing_sde_top routed_layout_sde_top early_sde_top floorplan_sde_top equiv_sde_top fourstate_sde_top
  scan_shift shift_exceptions)
passed=0
failed=0
for name in "${expected[@]}"; do
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "=== failed: $name"
    tail -n 25 "build/ci/$name.log" 2>/dev/null || echo "no log"
  fi
done
echo "ci took $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
