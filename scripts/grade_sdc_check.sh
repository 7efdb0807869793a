#!/usr/bin/env bash
# Constraint check of the speed grade

set -uo pipefail
def=${GRADE_DEF:-build/flow/15_eco.def}
out=${GRADE_OUT:-build/g12_timing/sdc}
threads=${THREADS:-4}
timer=${GRADE_TIMER:-openroad -no_splash -exit -threads $threads}
mkdir -p "$out"
passed=0
failed=0

# Run one check and compare its verdict with the expected one
check() {
    local name=$1 sdc=$2 tree=$3 free=$4 expected=$5
    local log=$out/$name.log
    echo "sdc: $name, $sdc, clock tree built $tree, scan controls free $free"
    GRADE_SDC=$sdc GRADE_DEF=$def GRADE_TREE=$tree GRADE_SCAN_FREE=$free GRADE_LIBRARY_DIR=$out/libraries THREADS=$threads \
        $timer scripts/grade_sdc_check.tcl > "$log" 2>&1
    local status=$?
    local verdict=fail
    if [[ $status -eq 0 ]] && grep -q "^sdc: .* clean$" "$log"; then verdict=clean; fi
    grep "^sdc: miss" "$log" | head -3
    if [[ $verdict == "$expected" ]]; then
        echo "sdc: $name $verdict as it should be"
        passed=$((passed + 1))
    else
        grep -E "^(Error|\[ERROR)" "$log" | tail -3
        echo "sdc: $name $verdict, expected $expected"
        failed=$((failed + 1))
    fi
}

# Check both modes before and after the clock tree, and as the layout flow reads them
check func_ideal constraints/creek_mse_g12_func.sdc 0 0 clean
check func_tree constraints/creek_mse_g12_func.sdc 1 0 clean
check func_layout constraints/creek_mse_g12_func.sdc 1 1 clean
check shift_ideal constraints/creek_mse_g12_shift.sdc 0 0 clean
check shift_tree constraints/creek_mse_g12_shift.sdc 1 0 clean

# Show the check failing on a misspelled register and on an input left without a budget
printf '# Grade constraints with a misspelled register\n\nsource constraints/creek_mse_g12_func.sdc\nset_max_delay 400 -from [get_cells {u_lane0.write_grey_q*}] -to [get_clocks mc_clk]\n' \
    > "$out/bad_name.sdc"
check bad_name "$out/bad_name.sdc" 1 0 fail
mkdir -p "$out/bad_input"
grep -v sched_occupancy constraints/creek_mse_common.sdc > "$out/bad_input/creek_mse_common.sdc"
cp constraints/creek_mse_g12.sdc constraints/creek_mse_g12_func.sdc "$out/bad_input/"
check bad_input "$out/bad_input/creek_mse_g12_func.sdc" 1 0 fail

echo "$passed passed, $failed failed"
test $failed -eq 0
