#!/usr/bin/env bash
# Hand-off views against the routed design

set -uo pipefail
stage=${HANDOFF_STAGE:-15_eco}
flow_dir=${FLOW_DIR:-build/flow}
views=${HANDOFF_DIR:-build/handoff}
out_dir=${COMPARE_DIR:-$views/compare}
threads=${THREADS:-1}
timer="openroad -no_splash -exit -threads $threads"
# The model is calibrated at no input slew and the constraints' load, so the ports are also timed at a second point
second_slew=${SECOND_SLEW:-40}
second_load=${SECOND_LOAD:-12}
# The router's own timer, when given, times the flat layout too, to tell the model's error from the timers' differences
router_timer=${ROUTER_TIMER:-}
for view in creek_mse.lef creek_mse_slow.lib creek_mse_fast.lib creek_mse.v creek_mse_func.sdc creek_mse_shift.sdc; do
    [[ -s $views/$view ]] || { echo "compare: $views/$view is missing, run make handoff"; exit 2; }
done
mkdir -p "$out_dir"
failed=0

# Run a timer session in the background
session() {
    local log=$1; shift
    ( env FLOW_DIR="$flow_dir" HANDOFF_STAGE="$stage" THREADS="$threads" "$@" > "$out_dir/$log.log" 2>&1 \
        || echo "compare: $log failed, see $out_dir/$log.log" ) &
}

# Compare the pins
echo "compare: LEF pins against $stage.def"
python3 -B scripts/handoff_pins.py "$views/creek_mse.lef" "$flow_dir/$stage.def" | tee "$out_dir/pins.txt" || failed=$((failed + 1))

# Time the ports, flat and model
python3 -B scripts/handoff_wrapper.py "$views/creek_mse.v" "$out_dir/creek_mse_wrapper.v" || exit 2
for corner in slow fast; do
    echo "compare: port timing at the $corner corner, flat and model"
    session ports_flat_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_flat_$corner.txt" \
        $timer scripts/handoff_port_timing.tcl
    session ports_model_$corner env HANDOFF_VIEW=model HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_model_$corner.txt" \
        HANDOFF_LIB="$views/creek_mse_$corner.lib" HANDOFF_WRAPPER="$out_dir/creek_mse_wrapper.v" sta -no_init -exit scripts/handoff_port_timing.tcl
    echo "compare: port timing at the $corner corner with $second_slew ps input slew and $second_load fF loads, flat and model"
    session ports_flat_second_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_flat_second_$corner.txt" \
        HANDOFF_INPUT_SLEW=$second_slew HANDOFF_OUTPUT_LOAD=$second_load $timer scripts/handoff_port_timing.tcl
    session ports_model_second_$corner env HANDOFF_VIEW=model HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_model_second_$corner.txt" \
        HANDOFF_INPUT_SLEW=$second_slew HANDOFF_OUTPUT_LOAD=$second_load HANDOFF_LIB="$views/creek_mse_$corner.lib" \
        HANDOFF_WRAPPER="$out_dir/creek_mse_wrapper.v" sta -no_init -exit scripts/handoff_port_timing.tcl
    if [[ -n $router_timer ]]; then
        session ports_router_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_router_$corner.txt" \
            $router_timer scripts/handoff_port_timing.tcl
    fi
done
wait

# Time both constraint files in each mode
for mode in func shift; do
    for corner in slow fast; do
        echo "compare: $mode constraints at the $corner corner, project and written"
        session slack_project_${mode}_$corner env HANDOFF_CORNER=$corner HANDOFF_SDC=constraints/creek_mse_$mode.sdc \
            $timer scripts/handoff_sdc_slack.tcl
        session slack_written_${mode}_$corner env HANDOFF_CORNER=$corner HANDOFF_SDC="$views/creek_mse_$mode.sdc" \
            $timer scripts/handoff_sdc_slack.tcl
    done
    wait
done

# Sum up
for corner in slow fast; do
    python3 -B scripts/handoff_port_diff.py "$out_dir/ports_flat_$corner.txt" "$out_dir/ports_model_$corner.txt" $corner \
        | tee "$out_dir/ports_$corner.txt" || failed=$((failed + 1))
    python3 -B scripts/handoff_port_diff.py "$out_dir/ports_flat_second_$corner.txt" "$out_dir/ports_model_second_$corner.txt" "$corner second" \
        | tee "$out_dir/ports_second_$corner.txt" || failed=$((failed + 1))
done
if [[ -n $router_timer ]]; then
    for corner in slow fast; do
        python3 -B scripts/handoff_port_diff.py "$out_dir/ports_router_$corner.txt" "$out_dir/ports_model_$corner.txt" $corner \
            | tee "$out_dir/ports_router_diff_$corner.txt" || true
    done
fi
grep -h "^slack:" "$out_dir"/slack_*.log | sort -k3,4 -k2 | tee "$out_dir/slack.txt"
[[ $(wc -l < "$out_dir/slack.txt") -eq 8 ]] || { echo "compare: not every timing session ended"; failed=$((failed + 1)); }
echo "compare: $failed comparisons with differences"
test $failed -eq 0
