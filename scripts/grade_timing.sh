#!/usr/bin/env bash
# Grade timing of a layout

set -uo pipefail
def=${GRADE_DEF:-build/flow/15_eco.def}
stage=$(basename "$def" .def)
out=${GRADE_OUT:-build/g12_timing/$stage}
threads=${THREADS:-4}
timer=${GRADE_TIMER:-openroad -no_splash -exit -threads $threads}
layout=${GRADE_LAYOUT:-$stage}
excerpt=${GRADE_EXCERPT:-}
python=${PYTHON_EXE:-python3}
mkdir -p "$out/logs"

# Time each mode, setup at the slow corner and hold at the fast one
# The slow sessions go first, because the first of them extracts the wires that the others read.
# GRADE_TABULATE_ONLY=1 writes the tables again from the sessions' last output.
failed=0
corners="slow fast"
[[ ${GRADE_TABULATE_ONLY:-0} == 1 ]] && corners=""
for corner in $corners; do
    for mode in func shift; do
        log=$out/logs/${mode}_$corner.log
        echo "grade: $mode mode at the $corner corner, log $log"
        start=$(date +%s)
        GRADE_DEF=$def GRADE_MODE=$mode GRADE_CORNER=$corner GRADE_OUT=$out THREADS=$threads \
            $timer scripts/grade_timing.tcl > "$log" 2>&1
        status=$?
        if [[ $status -eq 0 ]] && grep -q "^grade: wrote" "$log"; then
            grep -E "^grade: .*(endpoints short|worst)" "$log"
        else
            grep -E "^(Error|\[ERROR)" "$log" | tail -5
            echo "grade: $mode mode at the $corner corner failed"
            failed=$((failed + 1))
        fi
        echo "grade: took $(( $(date +%s) - start )) s"
    done
done
if [[ $failed -ne 0 ]]; then
    echo "grade: $failed of 4 sessions failed"
    exit 1
fi

# Tabulate each check over both modes
for check in setup hold; do
    $python -B scripts/grade_timing_table.py --check $check --layout "$layout" --out "$out/grade_timing_$check.txt" \
        "$out/func_$check" "$out/shift_$check" || exit 1
    if [[ -n $excerpt ]]; then
        cp "$out/grade_timing_$check.txt" "${excerpt}_$check.txt"
        echo "grade: wrote ${excerpt}_$check.txt"
    fi
done
