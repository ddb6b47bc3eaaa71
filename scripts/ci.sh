#!/usr/bin/env bash
# Checks of every landing; each step runs even when an earlier one failed.
set -u
cd "$(dirname "$0")/.."

out=build/ci
threads=${NUM_CORES:-8}
flow=build/flow/results/asap7
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name ($(date -u +%H:%M:%S))"
  if "$@" >"$out/$name.log" 2>&1; then
    echo PASS >"$out/$name.result"
    echo "PASS $name ($(($(date +%s) - start)) s)"
  else
    echo FAIL >"$out/$name.result"
    echo "FAIL $name ($(($(date +%s) - start)) s, log: $out/$name.log)"
    tail -20 "$out/$name.log"
  fi
  grep -h "^SIGNOFF" "$out/$name.log" | tail -1
}

# FUNCTION
# The top's mutants hold the longest step, so the other function checks run
# beside them in a lane of their own. The mutants' proof steps took up to
# 36 GB in one process, so no second mutant check runs beside them.
mutant_lane() {
  # hearne_cmp_ci.toml is the top's configuration at the tools' usual
  # time-outs, which cuts the mutants' unfinished proofs from about an hour.
  step bench_top signoff run signoff/hearne_cmp_ci.toml --only lock,design,bench,mutants --out "$out/bench_top"
}

function_lane() {
  step bench_partition signoff run signoff/cmp_partition.toml --only lock,design,bench -j "$threads" --out "$out/bench_partition"
  step reset_x tests/reset_x/run
  step encoding tests/unit/encoding/run
  step coverage_top signoff run signoff/hearne_cmp.toml --only coverage -j "$threads" --out "$out/coverage_top"
  step coverage_partition signoff run signoff/cmp_partition.toml --only coverage -j "$threads" --out "$out/coverage_partition"
}

# TOP SYNTHESIS
top_synthesis() {
  step synth_top make ci-synth-top NUM_CORES=2
}

# PARTITION THROUGH GLOBAL PLACEMENT
# Its checks and the partition's early run read the placed database while the
# views are written from it. The top's early run needs those views and the
# top's netlist.
partition_checks() {
  step check_partition make ci-place NUM_CORES="$threads"
  step plan_partition env PLAN_DB="$flow/cmp_partition/ci/3_3_place_gp.odb" PLAN_LEVEL=cmp_partition \
    PLAN_SETTINGS="flow/common/settings.mk flow/cmp_partition/config.mk" \
    openroad -exit -no_init -no_splash scripts/check_plan.tcl
}

top_early() {
  step views_partition make abstract VARIANT=ci ABSTRACT_SOURCE=3_3_place_gp NUM_CORES="$threads"
  while [ ! -f "$out/synth_top.result" ] && kill -0 "$synthesis_pid" 2>/dev/null; do
    sleep 5
  done
  step early_top signoff run signoff/hearne_cmp.toml --early "$flow/hearne_cmp/ci/1_2_yosys.v" \
    -D partition="$flow/cmp_partition/ci" -j "$threads" --out "$out/early_top"
}

flow_lane() {
  step place_partition make ci-global-place NUM_CORES="$threads"
  partition_checks >"$out/checks_branch.txt" 2>&1 &
  local checks_pid=$!
  step early_partition signoff run signoff/cmp_partition.toml --early "$flow/cmp_partition/ci/3_3_place_gp.odb" \
    -j "$threads" --out "$out/early_partition" >"$out/early_branch.txt" 2>&1 &
  local early_pid=$!
  top_early
  wait "$checks_pid" "$early_pid"
  cat "$out/checks_branch.txt" "$out/early_branch.txt"
}

ci_start=$(date +%s)
top_synthesis >"$out/synthesis_lane.txt" 2>&1 &
synthesis_pid=$!
mutant_lane >"$out/mutant_lane.txt" 2>&1 &
mutant_pid=$!
function_lane >"$out/function_lane.txt" 2>&1 &
function_pid=$!
flow_lane >"$out/flow_lane.txt" 2>&1 &
flow_pid=$!
wait "$mutant_pid" "$function_pid" "$flow_pid" "$synthesis_pid"
cat "$out/mutant_lane.txt" "$out/function_lane.txt" "$out/synthesis_lane.txt" "$out/flow_lane.txt"

expected="encoding bench_top bench_partition coverage_top coverage_partition reset_x synth_top place_partition
  check_partition plan_partition early_partition views_partition early_top"
passed=0
failed=0
for name in $expected; do
  if [ "$(cat "$out/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed in $(($(date +%s) - ci_start)) s"
[ "$failed" -eq 0 ]
