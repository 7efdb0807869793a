#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants that change only entries outside a queue's count
#
# usage: scripts/mutant_proofs.sh proofs|demo OUT THREADS
#
# Each row runs 'make mutant-equivalence': the module as the mutant changes it, written back into its
# source by scripts/mutant_source.py, against the unchanged source, both from reset and behind the wrapper
# that shows what the module's users read. The equivalence check leaves its result in the row's folder:
# equivalent, different, or no answer. The proofs must end equivalent. The demonstration must end
# different: bad inputs that change counted entries, and the mutants without the wrapper, whose outputs
# do differ where no user reads them. No answer, or a row that leaves no result, fails the script.
set -u
set -o pipefail

kind=${1:?proofs or demo}
out=${2:?output folder}
threads=${3:-4}

alloc="allocator_seen tests/mutants/allocator_seen.sv rtl/line_allocator.sv"
closes="close_queue_seen tests/mutants/close_queue_seen.sv rtl/coalescer_close_queue.sv"
bare_alloc="line_allocator - rtl/line_allocator.sv"
bare_closes="coalescer_close_queue - rtl/coalescer_close_queue.sv"

# name, expected result, top, wrapper, file, change, define
case $kind in
    proofs) rows=(
        "allocator equivalent $alloc allocator_append7 -"
        "closes equivalent $closes closes_take4 -"
        "closes_g12 equivalent $closes closes_take4 CREEK_MSE_G12") ;;
    demo) rows=(
        "bad_allocator different $alloc bad_allocator_append -"
        "bad_closes different $closes bad_closes_take0 -"
        "bad_closes_g12 different $closes bad_closes_take0 CREEK_MSE_G12"
        "bare_allocator different $bare_alloc allocator_append7 -"
        "bare_closes different $bare_closes closes_take4 -"
        "bare_closes_g12 different $bare_closes closes_take4 CREEK_MSE_G12") ;;
    *) echo "mutant proofs: unknown kind $kind"; exit 2 ;;
esac

mkdir -p "$out"
run_row() {
    local name=$1 expect=$2 top=$3 wrapper=$4 file=$5 change=$6 define=$7
    [[ $wrapper == - ]] && wrapper=
    [[ $define == - ]] && define=
    rm -f "$out/$name.log"
    make --no-print-directory mutant-equivalence MUTANT_DIR="$out/$name" MUTANT_TOP="$top" MUTANT_WRAPPER="$wrapper" \
        MUTANT_FILE="$file" MUTANT_CHANGE="$change" MUTANT_DEFINES="$define" THREADS="$threads" > "$out/$name.log" 2>&1
}

start=$(date +%s)
pids=()
for row in "${rows[@]}"; do
    run_row $row &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

failed=0
for row in "${rows[@]}"; do
    read -r name expect top wrapper file change define <<< "$row"
    [[ $define == - ]] && define=
    result_file="$out/$name/result"
    if [[ ! -s $result_file ]]; then
        echo "mutant proofs: $name left no result (see $out/$name.log): FAIL"
        failed=$((failed + 1))
        continue
    fi
    result=$(< "$result_file")
    if [[ $result == "$expect" ]]; then
        echo "mutant proofs: $name ($change${define:+ $define}, $top): $result as expected: pass"
    else
        echo "mutant proofs: $name ($change${define:+ $define}, $top): $result, expected $expect: FAIL"
        failed=$((failed + 1))
    fi
done
echo "mutant proofs: $kind: ${#rows[@]} rows, $failed failed, $(( $(date +%s) - start )) s"
test $failed -eq 0
