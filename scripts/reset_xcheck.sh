#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

# Give - as the RTL file list to run the netlists alone
rtl_list=${1:?give the RTL file list, or -}
netlist_list=${2:-}
synth_list=${3:-}
seeds=${RESET_SEEDS:-1 2 3 4}
extra=${RESET_PLUSARGS:-}
out_dir=${CHECK_DIR:-build/checks}
inputs=( $netlist_list $synth_list ${SOURCE_DIR:-.}/tests/reset/reset_xcheck_tb.sv )
[[ $rtl_list == - ]] || inputs+=( "$rtl_list" )
for file in "${inputs[@]}"; do
    [[ -r $file ]] || { echo "reset: cannot read $file"; exit 2; }
done
mkdir -p "$out_dir/reset"
report=$out_dir/reset_xcheck.txt
: > "$report"
runs=0
failed=0
clocks=
echo "reset: plusargs ${extra:-none}"

# Run one case and record its verdict
run_case() {
    local name=$1
    shift
    local log=$out_dir/reset/$name.log
    local start=$(date +%s)
    if ! timeout 600 "$@" $extra > "$log" 2>&1; then
        tail -5 "$log"
        echo "reset: $name did not finish, see $log"
        exit 2
    fi
    local verdict
    verdict=$(grep -E "^RESET (PASS|FAIL)$" "$log" | tail -1) || true
    [[ -n $verdict ]] || { echo "reset: no verdict in $log"; exit 2; }
    runs=$((runs + 1))

    # Print the bench's clocks once, and stop if a later run took others
    local line
    line=$(grep -m1 "^reset: clocks " "$log") || { echo "reset: no clock periods in $log"; exit 2; }
    if [[ -z $clocks ]]; then
        clocks=$line
        echo "$clocks"
    elif [[ $line != "$clocks" ]]; then
        echo "reset: $name ran at other clocks than the first run: ${line#reset: }"
        exit 2
    fi
    grep -E "^reset: case|unknown in" "$log" | sed "s/^reset: /reset: $name: /"
    if [[ $verdict == "RESET PASS" ]]; then
        echo "reset_${name}_ok 1" >> "$report"
    else
        echo "reset_${name}_ok 0" >> "$report"
        failed=$((failed + 1))
    fi
    echo "reset: $name ${verdict#RESET } in $(( $(date +%s) - start )) s"
}

# Check the source from an unknown start
if [[ $rtl_list == - ]]; then
    echo "reset: no source runs"
else
    echo "reset: source from an unknown state, all resets, then mc_rst_n alone at seeded times"
    run_case rtl_all $SIMULATE -f "$rtl_list" ${SOURCE_DIR:-.}/tests/reset/reset_xcheck_tb.sv --top reset_xcheck_tb $SIMULATE_OPTIONS +case=all
    for seed in $seeds; do
        run_case rtl_mc_after_all_$seed $SIMULATE -f "$rtl_list" ${SOURCE_DIR:-.}/tests/reset/reset_xcheck_tb.sv --top reset_xcheck_tb \
            $SIMULATE_OPTIONS +case=mc_after_all +seed=$seed
    done
fi

# Check each netlist from an unknown state, then from random cell states with mc_rst_n pulsed alone
for entry in "routed:$netlist_list" "synth:$synth_list"; do
    name=${entry%%:*}
    list=${entry#*:}
    [[ -n $list ]] || continue
    echo "reset: $list from an unknown state, then from random cell states"
    run_case ${name}_all $SIMULATE $SIMULATE_NETLIST -f "$list" ${SOURCE_DIR:-.}/tests/reset/reset_xcheck_tb.sv --top reset_xcheck_tb \
        $SIMULATE_OPTIONS +case=all
    for seed in $seeds; do
        run_case ${name}_mc_from_start_$seed $SIMULATE $SIMULATE_NETLIST $SIMULATE_RANDOM_START$seed -f "$list" \
            ${SOURCE_DIR:-.}/tests/reset/reset_xcheck_tb.sv --top reset_xcheck_tb $SIMULATE_OPTIONS +case=mc_from_start +seed=$seed
    done
done

# Sum up
[[ $runs -gt 0 ]] || { echo "reset: no runs"; exit 2; }
echo "reset_runs $runs" >> "$report"
echo "reset_runs_failed $failed" >> "$report"
cat "$report"
if [[ $failed -ne 0 ]]; then
    echo "reset: $failed of $runs runs left a control output unknown"
    exit 1
fi
echo "reset: no control output unknown after reset in $runs runs"
