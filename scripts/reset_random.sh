#!/usr/bin/env bash
# Random-start reset runs

set -uo pipefail
rtl_list=${1:?give the RTL file list}
seeds=${RANDOM_SEEDS:-1 2 3 4}
runs=${RANDOM_RUNS:-together alone transfer clear}
plusargs=${RANDOM_PLUSARGS:-}
out_dir=${CHECK_DIR:-build/checks}
simulate=${SIMULATE:?give the simulator command}
two_state=${SIMULATE_TWO_STATE_START:?give the random two-state start option}
bench_list=${SOURCE_DIR:-.}/tests/reset/reset_random_tb.f
for file in "$rtl_list" $bench_list $(grep -v '^+' $bench_list); do
    [[ -r $file ]] || { echo "reset-random: cannot read $file"; exit 2; }
done
mkdir -p "$out_dir/reset_random"
report=$out_dir/reset_random.txt
: > "$report"
count=0
failed=0
start_all=$(date +%s)

# Run one case from a random start and record its verdict
# A run that cannot finish or prints no verdict fails the whole check at once.
run_case() {
    local run=$1 seed=$2
    local name=${run}_$seed
    local log=$out_dir/reset_random/$name.log
    local start=$(date +%s)
    local status=0
    timeout 600 $simulate -f "$rtl_list" -f $bench_list --top reset_random_tb ${SIMULATE_OPTIONS:-} \
        $two_state$seed +test=$run +seed=$seed $plusargs > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 ]]; then
        echo "reset-random: $name timed out, see $log"
        exit 2
    fi
    local verdict
    verdict=$(grep -E "^RESET (PASS|FAIL)$" "$log" | tail -1) || true
    if [[ -z $verdict ]]; then
        tail -5 "$log"
        echo "reset-random: no verdict in $log"
        exit 2
    fi
    count=$((count + 1))
    if [[ $verdict == "RESET PASS" && $status -eq 0 ]]; then
        echo "reset_random_${name}_ok 1" >> "$report"
        echo "reset-random: $name PASS in $(( $(date +%s) - start )) s"
    else
        echo "reset_random_${name}_ok 0" >> "$report"
        failed=$((failed + 1))
        grep -E "ERROR" "$log" | head -5 | sed "s/^/reset-random: $name: /"
        echo "reset-random: $name FAIL (exit $status) in $(( $(date +%s) - start )) s, see $log"
    fi
}

# Run every case at every seed
echo "reset-random: runs $runs at two-state seeds $seeds${plusargs:+ with $plusargs}"
for seed in $seeds; do
    for run in $runs; do
        run_case "$run" "$seed"
    done
done

# Sum up
echo "reset_random_runs $count" >> "$report"
echo "reset_random_runs_failed $failed" >> "$report"
echo "reset_random_seconds $(( $(date +%s) - start_all ))" >> "$report"
cat "$report"
if [[ $failed -ne 0 ]]; then
    echo "reset-random: $failed of $count runs failed in $(( $(date +%s) - start_all )) s"
    exit 1
fi
echo "reset-random: $count runs passed in $(( $(date +%s) - start_all )) s"
