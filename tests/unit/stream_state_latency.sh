#!/usr/bin/env bash
# Lane pin to filter decision latency in the sign-off testbench

set -uo pipefail
out_dir=${LATENCY_OUT:-build/unit/stream_state_latency}
simulate=${SIMULATE:?give the simulator command}
options=${SIMULATE_OPTIONS:-}
clocks=${LATENCY_CLOCKS:-+mc_period_ns=0.833 +hclk_period_ns=2.0}
seeds=${LATENCY_SEEDS:-1 2 3 4 5 6 7 8}
kit_cells=${FLOW_HOME:?give FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out_dir"

# List the design with the checker bound into it, once per structure
for structure in release grade; do
    {
        [[ $structure == grade ]] && echo "+define+CREEK_MSE_G12"
        echo "-f rtl/creek_mse.f"
        printf '%s\n' model/macros/*.v
        echo "-v $kit_cells"
        echo "tests/unit/stream_state_latency.sv"
    } > "$out_dir/$structure.f"
done

# Run the workload, in which both lanes send at the full rate, at several seeds for several lane
# phases, with the limit on every record
# Extra words in LATENCY_PLUSARGS go to every run, such as +latency_limit=7.5 to show a miss.
status=0
for seed in $seeds; do
    for structure in release grade; do
        log=$out_dir/$structure.seed$seed.log
        # shellcheck disable=SC2086
        $simulate -f "$out_dir/$structure.f" -f tb/creek_mse_tb.f --top creek_mse_tb $options \
            +test=workload +seed=$seed +latency_every_record $clocks ${LATENCY_PLUSARGS:-} +period_ns=1.0 > "$log" 2>&1
        code=$?
        if [[ $code -ne 0 ]] || ! grep -qx "BENCH PASS" "$log"; then
            echo "latency: seed $seed on the $structure structure: testbench failed (see $log)"
            status=1
        fi
        if ! grep -qx "LATENCY PASS" "$log"; then
            echo "latency: seed $seed on the $structure structure: FAIL"
            status=1
        fi
        grep "^LATENCY lane" "$log" | sed "s/^LATENCY/latency: seed $seed, $structure,/" | tee "$out_dir/$structure.seed$seed.txt"
    done

    # The grade must decide every record in the same cycle as the release
    if ! cmp -s <(sed 's/^[^,]*, [a-z]*,//' "$out_dir/release.seed$seed.txt") \
                <(sed 's/^[^,]*, [a-z]*,//' "$out_dir/grade.seed$seed.txt"); then
        echo "latency: seed $seed: the structures differ"
        status=1
    fi
done

if [[ $status -ne 0 ]]; then
    echo "latency: FAIL"
    exit 1
fi
echo "latency: PASS, every record decided within the limit, alike on both structures"
