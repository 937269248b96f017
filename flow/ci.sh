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

# a step in the background, whose outcome is collected by finish_steps
pending_steps=()
step_background() {
    local name=$1
    shift
    ( step "$name" "$@" > "build/ci/$name.outcome" ) &
    pending_steps+=("$name:$!")
}

finish_steps() {
    local entry
    for entry in "${pending_steps[@]}"; do
        wait "${entry#*:}"
        local name=${entry%%:*}
        cat "build/ci/$name.outcome"
        if grep -q "^ci: $name passed" "build/ci/$name.outcome"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
    pending_steps=()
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

# the sources of both levels are judged beside the bank's layout
step_background bank_sources signoff_step build/ci/bank_sources.signoff signoff/rpc_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/rpc_bank.sources
step_background top_sources signoff_step build/ci/top_sources.signoff signoff/genista_rpc.toml --only lock,design,bench,coverage,mutants --out build/signoff/genista_rpc.sources

step bank_layout make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 chains modes
step bank_floorplan make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 check check-fault
step bank_equivalence make -f flow/equiv.mk LEVEL=rpc_bank equiv equiv-fault

step bank_early signoff_step build/ci/bank_early.signoff signoff/rpc_bank.toml --early build/rpc_bank/6_chains.def --out build/signoff/rpc_bank.early
step top_synthesis make -f flow/flow.mk LEVEL=genista_rpc BANK_SOURCE=7_place THREADS=8 synth
step top_early signoff_step build/ci/top_early.signoff signoff/genista_rpc.toml --early build/genista_rpc/1_synth.v --out build/signoff/genista_rpc.early

finish_steps
echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
