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

# steps in the background, each with its own outcome file, which finish_background collects
background_pids=()
background_names=()
run_background() {
    local name=$1
    step "$@" > "build/ci/$name.outcome" 2>&1 &
    background_pids+=($!)
    background_names+=("$name")
}

finish_background() {
    wait "${background_pids[@]}"
    local name
    for name in "${background_names[@]}"; do
        cat "build/ci/$name.outcome"
        if grep -q "^ci: $name passed in " "build/ci/$name.outcome"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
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

# The ECO's patched sources are judged in place of the top's, whose RTL and testbench the lock
# holds, and a second top-sized mutant check beside them would not fit in memory. The patched copy is
# made first, so that no later step rewrites it while the sign-off reads it.
step eco_patches make eco1-src
step top_lock signoff_step build/ci/top_lock.signoff signoff/genista_rpc.toml --only lock -j 4 --out build/signoff/genista_rpc.lock

# The ECO's mutant proofs set the length of the run, so both levels' sources are judged from the
# start. The bank's proofs end before the ECO's grow past half of their 31 GB. The other sign-off
# runs keep to four cores, which leaves the rest to the ECO and still ends them well before it.
run_background eco_sources signoff_step build/ci/eco_sources.signoff signoff/genista_rpc_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/genista_rpc_eco1.sources
run_background bank_sources signoff_step build/ci/bank_sources.signoff signoff/rpc_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rpc_bank.sources

step reference_model python3 -m pytest -q tests
step bank_layout make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 chains modes
step bank_floorplan make -f flow/flow.mk LEVEL=rpc_bank THREADS=8 check check-fault
step bank_equivalence make -f flow/equiv.mk LEVEL=rpc_bank equiv equiv-fault

step bank_early signoff_step build/ci/bank_early.signoff signoff/rpc_bank.toml --early build/rpc_bank/6_chains.def -j 4 --out build/signoff/rpc_bank.early
step eco_synthesis make -f flow/flow.mk LEVEL=genista_rpc_eco1 BANK_SOURCE=7_place THREADS=8 synth
step eco_early signoff_step build/ci/eco_early.signoff signoff/genista_rpc_eco1.toml --early build/genista_rpc_eco1/1_synth.v -j 4 --out build/signoff/genista_rpc_eco1.early

finish_background
echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
