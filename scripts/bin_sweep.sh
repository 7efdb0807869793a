#!/usr/bin/env bash
# Bin count sweep
# Runs the workload and line-pool runs of the testbench with NUM_ROW_BINS at each value given,
# on a copy of the top whose default is changed, since the bench never overrides a parameter.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BIN_SWEEP_DIR:-build/bins}
threads=${THREADS:-4}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0
mkdir -p "$out"

for bins in "${@:-8 16 24}"; do
    work=$out/bins_$bins
    mkdir -p "$work"

    # Copy the top with the bin count as its default
    sed -E "s/parameter int NUM_ROW_BINS = [0-9]+/parameter int NUM_ROW_BINS = $bins/" rtl/creek_mse.sv > "$work/creek_mse.sv"
    grep -q "NUM_ROW_BINS = $bins" "$work/creek_mse.sv" || { echo "bins: could not set NUM_ROW_BINS to $bins"; exit 1; }
    { grep -v '^rtl/creek_mse.sv$' rtl/creek_mse.f; echo "$work/creek_mse.sv"; ls model/macros/*.v; echo "$cell_models"; cat tb/creek_mse_tb.f; } > "$work/files.f"

    # Build the bench
    echo "bins: building with NUM_ROW_BINS = $bins"
    verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        -f "$work/files.f" --top-module creek_mse_tb -Mdir "$work/obj" -o bench > "$work/build.log" 2>&1 \
        || { echo "bins: build failed, see $work/build.log"; exit 1; }

    # Run the workload and the line-pool runs
    for test in workload pool; do
        log=$work/$test.log
        if timeout 120 "$work/obj/bench" "+test=$test" +period_ns=1.0 > "$log" 2>&1 \
            && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
            verdict=pass
        else
            verdict=FAIL
            status=1
        fi
        rate=$(sed -n 's/^FIGURE records_per_kcycle //p' "$log")
        burst=$(sed -n 's/^mean burst length in the windows: \([0-9.]*\).*/\1/p' "$log")
        echo "bins: NUM_ROW_BINS $bins $test $verdict${rate:+ records_per_kcycle $rate}${burst:+ mean_burst $burst}"
    done
done
exit $status
