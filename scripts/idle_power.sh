#!/usr/bin/env bash
# Idle power against the sustained workload

set -euo pipefail
file_list=${1:?give the netlist file list for simulation}
netlist=${2:?give the routed netlist}
spef=${3:?give its extracted parasitics}
limit=${IDLE_POWER_LIMIT_PCT:-15}
out_dir=${CHECK_DIR:-build/checks}
work=$out_dir/power
source_dir=${SOURCE_DIR:-.}
for file in "$file_list" "$netlist" "$spef" $source_dir/tb/creek_mse_tb.f $source_dir/tests/cases/power_window.sv scripts/idle_power.tcl; do
    [[ -r $file ]] || { echo "power: cannot read $file"; exit 2; }
done
mkdir -p "$work"
bench="-f $source_dir/tb/creek_mse_tb.f +incdir+$source_dir/tb +incdir+$source_dir/tests/cases"
# A speed grade gives its clocks, such as +mc_period_ns=0.833, ahead of each run's own words
clocks=${POWER_PLUSARGS:-}

# Print a figure from a log
figure() {
    local value
    value=$(grep -E "^FIGURE $2 " "$1" | tail -1 | awk '{print $3}') || true
    [[ -n $value ]] || { echo "power: no FIGURE $2 in $1" >&2; exit 2; }
    echo "$value"
}

# Check that a bench run passed
passed() {
    [[ $(grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -1) == "BENCH PASS" ]] || {
        tail -5 "$1"
        echo "power: the bench failed on the netlist, see $1"
        exit 2
    }
}

# Simulate each run on the netlist, then again dumping only its window
# The first run finds the window, which the bench prints only once it is over.
for run in workload idle; do
    start=$(date +%s)
    echo "power: $run run on the netlist"
    timeout 1800 $SIMULATE $SIMULATE_NETLIST -f "$file_list" $bench --top creek_mse_tb $SIMULATE_OPTIONS $clocks +test=$run \
        > "$work/$run.log" 2>&1 || { tail -5 "$work/$run.log"; echo "power: the $run run did not finish"; exit 2; }
    passed "$work/$run.log"
    from=$(figure "$work/$run.log" ${run}_start_ns)
    to=$(figure "$work/$run.log" ${run}_end_ns)
    echo "power: $run window $from to $to ns, dumping it"
    timeout 1800 $SIMULATE $SIMULATE_NETLIST -f "$file_list" $bench $source_dir/tests/cases/power_window.sv --top power_window \
        $SIMULATE_OPTIONS $clocks +test=$run +dump_from_ns=$from +dump_to_ns=$to +dump_file=$work/$run.vcd \
        > "$work/${run}_dump.log" 2>&1 || { tail -5 "$work/${run}_dump.log"; echo "power: the $run dump did not finish"; exit 2; }
    passed "$work/${run}_dump.log"
    [[ $(figure "$work/${run}_dump.log" ${run}_start_ns) == "$from" && $(figure "$work/${run}_dump.log" ${run}_end_ns) == "$to" ]] || {
        echo "power: the $run window moved between the two runs"
        exit 2
    }
    python3 scripts/idle_power.py "$netlist" "$work/$run.vcd" "$work/${run}_pins.vcd"
    rm -f "$work/$run.vcd"
    echo "${run}_from_ns $from" > "$work/$run.window"
    echo "${run}_to_ns $to" >> "$work/$run.window"
    echo "power: $run simulated and dumped in $(( $(date +%s) - start )) s"
done

# Report each window's power at the typical corner, both at once
start=$(date +%s)
echo "power: typical-corner power of both windows"
for run in workload idle; do
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$work/${run}_pins.vcd POWER_SCOPE=power_window/bench/dut POWER_WINDOW=$run \
        POWER_SDC=${POWER_SDC:-constraints/creek_mse_func.sdc} CHECK_THREADS=2 timeout 3600 $TIMER scripts/idle_power.tcl > "$work/${run}_power.log" 2>&1 &
done
status=0
wait -n || status=$?
wait -n || status=$?
for run in workload idle; do
    grep -E "^power:" "$work/${run}_power.log" || true
    missing=$(grep -c "^Warning 1652" "$work/${run}_power.log" || true)
    [[ $missing -eq 0 ]] || echo "power: $missing pin references of the parasitics are not in the netlist and were dropped"
done
[[ $status -eq 0 ]] || { echo "power: the timer failed, see $work/*_power.log"; exit 2; }
echo "power: reported in $(( $(date +%s) - start )) s"

# Compare the standard-cell figures
workload=$(grep -E "^POWER workload_cell_mw " "$work/workload_power.log" | awk '{print $3}') || true
idle=$(grep -E "^POWER idle_cell_mw " "$work/idle_power.log" | awk '{print $3}') || true
[[ -n $workload && -n $idle ]] || { echo "power: no standard-cell figure in the power logs"; exit 2; }
{
    cat "$work/workload.window" "$work/idle.window"
    grep -h "^POWER " "$work/workload_power.log" "$work/idle_power.log" | awk '{print "power_" $2, $3}'
    awk -v idle="$idle" -v workload="$workload" -v limit="$limit" \
        'BEGIN { printf "power_idle_ratio_pct %.2f\npower_idle_limit_pct %s\n", 100 * idle / workload, limit }'
} > "$out_dir/idle_power.txt"
cat "$out_dir/idle_power.txt"
echo "power: standard cells only, the macros' own power is left out"
awk -v idle="$idle" -v workload="$workload" -v limit="$limit" 'BEGIN {
    ratio = 100 * idle / workload
    printf "power: idle %.4f mW against workload %.4f mW is %.2f%%, limit %s%% %s\n", idle, workload, ratio, limit, ratio <= limit ? "ok" : "MISS"
    exit ratio <= limit ? 0 : 1
}'
