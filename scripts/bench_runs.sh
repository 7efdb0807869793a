#!/usr/bin/env bash
# Sign-off testbench runs in the simulator

set -uo pipefail
rtl_list=${1:?give the RTL file list}
out_dir=${BENCH_OUT:-build/checks/bench}
jobs=${BENCH_JOBS:-3}
plusargs=${BENCH_PLUSARGS:-}
simulate=${SIMULATE:?give the simulator command}
bench_list=${SOURCE_DIR:-.}/tb/creek_mse_tb.f
design=${SOURCE_DIR:-.}/design.json
for file in "$rtl_list" "$bench_list" "$design" $(grep -v '^+' "$bench_list"); do
    [[ -r $file ]] || { echo "bench-runs: cannot read $file"; exit 2; }
done

# Take the runs and mc_clk's period from the design file, as the sign-off command does
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[[ ${#runs[@]} -gt 0 && -n $period ]] || { echo "bench-runs: no runs or no period in $design"; exit 2; }
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.result
start_all=$(date +%s)
echo "bench-runs: ${#runs[@]} runs, $jobs at a time, with ${plusargs:-no added plusargs} and +period_ns=$period last"

# Run one entry and write its verdict, figure and first error
# The sign-off command's own order is kept: the entry, then the added plusargs, then +period_ns.
run_entry() {
    local entry=$1
    local name
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    local log=$out_dir/$name.log
    local start=$(date +%s)
    local status=0
    # shellcheck disable=SC2086
    timeout 600 $simulate -f "$rtl_list" -f "$bench_list" --top creek_mse_tb ${SIMULATE_OPTIONS:-} \
        $entry $plusargs +period_ns=$period > "$log" 2>&1 || status=$?
    local verdict="FAIL"
    if [[ $status -eq 124 ]]; then
        verdict="TIMEOUT"
    elif [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" && ! grep -qx "BENCH FAIL" "$log"; then
        verdict="PASS"
    elif ! grep -qE "^BENCH (PASS|FAIL)$" "$log"; then
        verdict="NOVERDICT"
    fi
    local figure error
    figure=$(sed -n 's/^FIGURE records_per_kcycle //p' "$log" | tail -1)
    error=$(grep -m1 "ERROR" "$log" | sed 's/^\[[0-9.]*\] //')
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "${figure:--}" "${error:--}" \
        > "$out_dir/$name.result"
    echo "bench-runs: $name $verdict in $(( $(date +%s) - start )) s${figure:+, $figure records per 1000 mc_clk cycles}"
}

# Keep the given number of runs going
for entry in "${runs[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do wait -n; done
    run_entry "$entry" &
done
wait

# Sum up in the order of the design file
summary=$out_dir/summary.txt
{
    echo "added plusargs: ${plusargs:-none}, +period_ns=$period last"
    printf '%-16s %-9s %5s %8s  %s\n' run verdict s figure "first error"
    for entry in "${runs[@]}"; do
        name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
        if [[ -r $out_dir/$name.result ]]; then
            IFS=$'\t' read -r run verdict seconds figure error < "$out_dir/$name.result"
        else
            run=$name verdict=NORESULT seconds=- figure=- error=-
        fi
        printf '%-16s %-9s %5s %8s  %s\n' "$run" "$verdict" "$seconds" "$figure" "$error"
    done
} > "$summary"
cat "$summary"
failed=$(tail -n +3 "$summary" | awk '$2 != "PASS"' | wc -l)
if [[ $failed -ne 0 ]]; then
    echo "bench-runs: $failed of ${#runs[@]} runs failed in $(( $(date +%s) - start_all )) s"
    exit 1
fi
echo "bench-runs: ${#runs[@]} runs passed in $(( $(date +%s) - start_all )) s"
