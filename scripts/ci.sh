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
# Simulation takes a few threads and the flow the rest, so the two lanes run
# side by side.
function_lane() {
  step encoding tests/unit/encoding/run
  step bench_top signoff run signoff/hearne_cmp.toml --only lock,design,bench,mutants --out "$out/bench_top"
  step bench_partition signoff run signoff/cmp_partition.toml --only lock,design,bench --out "$out/bench_partition"
  step reset_x tests/reset_x/run
}

# PARTITION THROUGH GLOBAL PLACEMENT, THEN THE TOP FROM ITS NETLIST
# The partition is a black box in the top's synthesis, and the early check
# reads views written from the partition placed here.
flow_lane() {
  step place_partition make ci-place NUM_CORES="$threads"
  step plan_partition env PLAN_DB="$flow/cmp_partition/ci/3_3_place_gp.odb" PLAN_LEVEL=cmp_partition \
    PLAN_SETTINGS="flow/common/settings.mk flow/cmp_partition/config.mk" \
    openroad -exit -no_init -no_splash scripts/check_plan.tcl
  step early_partition signoff run signoff/cmp_partition.toml --early "$flow/cmp_partition/ci/3_3_place_gp.odb" \
    --out "$out/early_partition"
  step views_partition make abstract VARIANT=ci ABSTRACT_SOURCE=3_3_place_gp NUM_CORES="$threads"
  step synth_top make synth LEVEL=hearne_cmp VARIANT=ci PARTITION_VARIANT=ci NUM_CORES="$threads" \
    SYNTH_BLACKBOXES=cmp_partition SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= TYPICAL_BLOCK_LIBS=
  step early_top signoff run signoff/hearne_cmp.toml --early "$flow/hearne_cmp/ci/1_2_yosys.v" \
    -D partition="$flow/cmp_partition/ci" --out "$out/early_top"
}

function_lane >"$out/function_lane.txt" 2>&1 &
function_pid=$!
flow_lane >"$out/flow_lane.txt" 2>&1 &
flow_pid=$!
wait "$function_pid" "$flow_pid"
cat "$out/function_lane.txt" "$out/flow_lane.txt"

expected="encoding bench_top bench_partition reset_x place_partition plan_partition early_partition views_partition synth_top early_top"
passed=0
failed=0
for name in $expected; do
  if [ "$(cat "$out/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
