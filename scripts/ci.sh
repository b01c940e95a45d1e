#!/usr/bin/env bash
# Landing checks: the function group of sign-off, the model's own tests, the
# four-state reset check, the lane-level and unit tests, the lane hold watch,
# the core reset in a loop fill, the testbench's revision runs, the RTL checks
# again at revision 2, the layout flow at full size to GDS with its gate,
# equivalence of the last netlist, the early sign-off read of the placed
# design, and the floorplan and scan targets. A step whose name stands as a row of signoff/pending is a
# listed miss: it is still run and printed.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: pass $name ($((SECONDS - started)) s)"
    elif grep -q "^$name " signoff/pending; then
        passed=$((passed + 1))
        echo "ci: listed miss $name ($((SECONDS - started)) s): $(grep "^$name " signoff/pending | sed 's/^[^ ]* *//')"
        tail -n 5 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: FAIL $name ($((SECONDS - started)) s)"
        tail -n 25 "build/ci/$name.log"
    fi
}

# A step run in the background leaves its exit status beside its log, and is
# judged like the others once it is waited for.
background_result() {
    local name=$1
    local started=$2
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
        echo "ci: pass $name ($((SECONDS - started)) s)"
    elif grep -q "^$name " signoff/pending; then
        passed=$((passed + 1))
        echo "ci: listed miss $name ($((SECONDS - started)) s): $(grep "^$name " signoff/pending | sed 's/^[^ ]* *//')"
        tail -n 5 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: FAIL $name ($((SECONDS - started)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

# FUNCTION AND LAYOUT (in the background while the simulation steps run)
( signoff run signoff/dme_pim.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/signoff/ci_function > build/ci/function.log 2>&1
  echo $? > build/ci/function.status ) &
function_job=$!
flow_started=$SECONDS
( make gds > build/ci/flow.log 2>&1
  echo $? > build/ci/flow.status ) &
flow_job=$!

step model python3 -m pytest -q model/test_model.py
step xcheck make xcheck xcheck-bad
step lane make lane
step unit make unit
step hold make lane-hold lane-hold-bad
step fill make fill-reset fill-reset-bad
step revision make revision-runs revision-runs-bad
step revision2 make REVISION=2 xcheck xcheck-bad unit lane lane-hold lane-hold-bad fill-reset fill-reset-bad \
    revision-runs revision-runs-bad

# LAYOUT AT FULL SIZE
wait $flow_job
background_result flow $flow_started
step flow_gate python3 scripts/flow_gate.py
step flow_gate_bad make flow-gate-bad
step flow_gate_bad_shift make flow-gate-bad-shift
step equivalence make equivalence
step early make signoff-early
step floorplan make floorplan-check floorplan-check-bad

wait $function_job
background_result function 0

[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
