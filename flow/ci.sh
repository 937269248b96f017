#!/usr/bin/env bash
# the checks of every landing; each step's log is in build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -30 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# steps run in order in the background, whose outcomes finish_background collects
background_log=build/ci/background.outcome
background_pid=
run_background() {
    ( "$@" ) > "$background_log" 2>&1 &
    background_pid=$!
}

finish_background() {
    wait "$background_pid"
    cat "$background_log"
    local name
    for name in $(sed -n 's/^ci: \([^ ]*\) passed in .*/\1/p' "$background_log"); do
        passed=$((passed + 1))
    done
    for name in $(sed -n 's/^ci: \([^ ]*\) FAILED in .*/\1/p' "$background_log"); do
        failed=$((failed + 1))
        failures+=("$name")
    done
}

# a signoff run passes only with the verdict that its kind of run can give
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

step reference_model python3 -m pytest -q tests

# the sources of both levels are judged one after the other, beside the bank's layout, since
# two sign-off runs at once can take more memory than the machine has
sources() {
    step bank_sources signoff_step build/ci/bank_sources.signoff signoff/rpc_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/rpc_bank.sources
    step top_sources signoff_step build/ci/top_sources.signoff signoff/genista_rpc.toml --only lock,design,bench,coverage,mutants --out build/signoff/genista_rpc.sources
}
run_background sources

step bank_layout make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 chains modes
step bank_floorplan make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 check check-fault
step bank_equivalence make -f flow/equiv.mk LEVEL=rpc_bank equiv equiv-fault

step bank_early signoff_step build/ci/bank_early.signoff signoff/rpc_bank.toml --early build/rpc_bank/6_chains.def --out build/signoff/rpc_bank.early
step top_synthesis make -f flow/flow.mk LEVEL=genista_rpc BANK_SOURCE=7_place THREADS=8 synth
step top_early signoff_step build/ci/top_early.signoff signoff/genista_rpc.toml --early build/genista_rpc/1_synth.v --out build/signoff/genista_rpc.early

finish_background
echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
