#!/usr/bin/env bash
# Coalescer bench runs

set -uo pipefail
simulate=${SIMULATE:?give the simulator command}
options=${SIMULATE_OPTIONS:-}
out_dir=${UNIT_OUT:-build/unit/coalescer}
chip_list=${1:-}
unit_list=tests/unit/coalescer.f
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log
failed=0

# Judge a run by its exit status and log
# A good input must end in BENCH PASS, and a bad one must fail with the given message.
judge() {
    local name=$1 expect=$2 status=$3
    local log=$out_dir/$name.log
    if [[ $expect == PASS ]]; then
        if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log"; then
            echo "coalescer checks: $name passed"
        else
            echo "coalescer checks: $name FAILED, see $log"
            failed=$((failed + 1))
        fi
    elif [[ $status -ne 0 ]] && grep -q -- "$expect" "$log"; then
        echo "coalescer checks: $name failed as it should: $(grep -m1 -- "$expect" "$log" | sed 's/^ *//')"
    else
        echo "coalescer checks: $name did not report \"$expect\", see $log"
        failed=$((failed + 1))
    fi
}

# Run the unit bench with the given words
unit() {
    local name=$1 expect=$2
    shift 2
    echo "coalescer checks: unit bench, $name"
    # shellcheck disable=SC2086
    $simulate -f "$unit_list" --top coalescer_tb $options "$@" > "$out_dir/$name.log" 2>&1
    judge "$name" "$expect" $?
}

# Run the released structure and the grade's, then each bad input of the grade's
unit released PASS
unit grade PASS +define+CREEK_MSE_G12
unit bad_release_query "released with a write in the bank" +define+CREEK_MSE_G12 +bad_release_query
unit bad_idle "idle with line" +define+CREEK_MSE_G12 +bad_idle
unit bad_single_release "close queue cases never reached" +define+CREEK_MSE_G12 +bad_single_release
unit bad_open_lines "open lines shown as 0" +define+CREEK_MSE_G12 +bad_open_lines
unit bad_release_hold "release register changed" +define+CREEK_MSE_G12 +bad_release_hold
unit bad_buffers_idle "idle with 1 writes" +define+CREEK_MSE_G12 +bad_buffers_idle

# Run the control-logic survivor M99 of the grade's draw (M97 of 1.0's and 1.1's), buffers_empty
# blind to one bank, for each bank in both structures
for bank in 0 1 2 3 4 5 6 7; do
    unit "mutant_buffers_empty_bank$bank" "idle with [0-9]* writes in the bank $bank buffer" \
        "+mutant_buffers_empty_bank=$bank"
    unit "mutant_buffers_empty_bank${bank}_grade" "idle with [0-9]* writes in the bank $bank buffer" \
        +define+CREEK_MSE_G12 "+mutant_buffers_empty_bank=$bank"
done

# Run the close look-up survivors of the sign-off mutation draws, M6 and M10, in both structures
unit mutant_queue_compare "free with a write of the line held" +mutant_queue_compare
unit mutant_queue_compare_grade "free with a write of the line held" +define+CREEK_MSE_G12 +mutant_queue_compare
unit mutant_buffer_valid "blocked with no write of the line held" +mutant_buffer_valid
unit mutant_buffer_valid_grade "blocked with no write of the line held" +define+CREEK_MSE_G12 +mutant_buffer_valid

# Run the clock gate check of the whole design without the enable's look-ahead terms
# The list must hold the grade's define, the design and the macro and cell models.
if [[ -n $chip_list ]]; then
    echo "coalescer checks: workload run, coalescer gate enable without look-ahead"
    # shellcheck disable=SC2086
    $simulate -f "$chip_list" -f tb/creek_mse_tb.f tests/unit/coalescer_gate_demo.sv \
        --top creek_mse_tb --top coalescer_gate_demo $options +test=workload +period_ns=1.0 \
        > "$out_dir/bad_gate_enable.log" 2>&1
    judge bad_gate_enable "coalescer clock gate closed while the coalescer works" $?
else
    echo "coalescer checks: no design list given, gate demonstration not run"
    failed=$((failed + 1))
fi

echo "coalescer checks: $failed runs did not end as expected"
test $failed -eq 0
