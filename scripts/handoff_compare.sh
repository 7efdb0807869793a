#!/usr/bin/env bash
# Hand-off views against the routed design

set -uo pipefail
stage=${HANDOFF_STAGE:-15_eco}
flow_dir=${FLOW_DIR:-build/flow}
views=${HANDOFF_DIR:-build/handoff}
name=${HANDOFF_NAME:-creek_mse}
read -r -a corners <<< "${HANDOFF_CORNERS:-slow fast}"
project_sdc=${PROJECT_SDC:-constraints/$name}
out_dir=${COMPARE_DIR:-$views/compare}
threads=${THREADS:-1}
sessions=${COMPARE_JOBS:-16}
python=${PYTHON_EXE:-python3}
timer="openroad -no_splash -exit -threads $threads"
# The model is calibrated at no input slew and the constraints' load, so the ports are also timed at a second point
second_slew=${SECOND_SLEW:-40}
second_load=${SECOND_LOAD:-12}
# The router's own timer, when given, times the flat layout too, to tell the model's error from the timers' differences
router_timer=${ROUTER_TIMER:-}

# Check that the views and the flow settings belong to one design
# The flat sessions read the functional constraints that the flow settings name, which FLOW_GRADE selects.
expected=creek_mse${FLOW_GRADE:+_$FLOW_GRADE}
[[ $name == "$expected" ]] || { echo "compare: views named $name, but the flow settings are those of $expected (FLOW_GRADE)"; exit 2; }
for view in $name.lef $name.v $name.gds $(printf "${name}_%s.lib " "${corners[@]}") ${name}_func.sdc ${name}_shift.sdc; do
    [[ -s $views/$view ]] || { echo "compare: $views/$view is missing, run make handoff"; exit 2; }
done
for mode in func shift; do
    [[ -s ${project_sdc}_$mode.sdc ]] || { echo "compare: ${project_sdc}_$mode.sdc is missing"; exit 2; }
done
mkdir -p "$out_dir"
failed=0

# Run a timer session in the background, at most $sessions at once
session() {
    local log=$1; shift
    while (( $(jobs -rp | wc -l) >= sessions )); do wait -n; done
    ( env FLOW_DIR="$flow_dir" HANDOFF_STAGE="$stage" THREADS="$threads" "$@" > "$out_dir/$log.log" 2>&1 \
        || echo "compare: $log failed, see $out_dir/$log.log" ) &
}

# Compare the pins and obstructions
echo "compare: LEF pins and obstructions against $stage.def"
python3 -B scripts/handoff_pins.py "$views/$name.lef" "$flow_dir/$stage.def" | tee "$out_dir/pins.txt" || failed=$((failed + 1))

# Compare the netlist and the GDS
echo "compare: netlist against $stage.def"
python3 -B scripts/handoff_netlist.py "$views/$name.v" "$flow_dir/$stage.def" | tee "$out_dir/netlist.txt" || failed=$((failed + 1))
echo "compare: GDS against $stage.def"
$python -B scripts/handoff_gds.py "$views/$name.gds" "$flow_dir/$stage.def" 2> "$out_dir/gds.log" | tee "$out_dir/gds.txt" || failed=$((failed + 1))

# Compare the port capacitance and limits of each model with the layout's nets and the kit's cells
for corner in "${corners[@]}"; do
    echo "compare: port capacitance and limits at the $corner corner"
    libraries=$(printf 'source flow/settings.tcl\nsource scripts/handoff_corners.tcl\nputs [concat [corner_libraries %s] $macro_libs]\n' \
        "$corner" | tclsh) || exit 2
    python3 -B scripts/handoff_port_electrical.py "$views/${name}_$corner.lib" "$flow_dir/$stage.def" "$flow_dir/$stage.spef" \
        "$corner" $libraries | tee "$out_dir/electrical_$corner.txt" || failed=$((failed + 1))
done

# Time the ports, flat and model
python3 -B scripts/handoff_wrapper.py "$views/$name.v" "$out_dir/${name}_wrapper.v" || exit 2
for corner in "${corners[@]}"; do
    library=$views/${name}_$corner.lib
    echo "compare: port timing at the $corner corner, flat and model"
    session ports_flat_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_flat_$corner.txt" \
        $timer scripts/handoff_port_timing.tcl
    session ports_model_$corner env HANDOFF_VIEW=model HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_model_$corner.txt" \
        HANDOFF_LIB="$library" HANDOFF_WRAPPER="$out_dir/${name}_wrapper.v" sta -no_init -exit scripts/handoff_port_timing.tcl
    echo "compare: port timing at the $corner corner with $second_slew ps input slew and $second_load fF loads, flat and model"
    session ports_flat_second_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_flat_second_$corner.txt" \
        HANDOFF_INPUT_SLEW=$second_slew HANDOFF_OUTPUT_LOAD=$second_load $timer scripts/handoff_port_timing.tcl
    session ports_model_second_$corner env HANDOFF_VIEW=model HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_model_second_$corner.txt" \
        HANDOFF_INPUT_SLEW=$second_slew HANDOFF_OUTPUT_LOAD=$second_load HANDOFF_LIB="$library" \
        HANDOFF_WRAPPER="$out_dir/${name}_wrapper.v" sta -no_init -exit scripts/handoff_port_timing.tcl
    if [[ -n $router_timer ]]; then
        session ports_router_$corner env HANDOFF_VIEW=flat HANDOFF_CORNER=$corner HANDOFF_REPORT="$out_dir/ports_router_$corner.txt" \
            $router_timer scripts/handoff_port_timing.tcl
    fi
done
wait

# Time both constraint files in each mode
for mode in func shift; do
    for corner in "${corners[@]}"; do
        echo "compare: $mode constraints at the $corner corner, project and written"
        session slack_project_${mode}_$corner env HANDOFF_CORNER=$corner HANDOFF_SDC=${project_sdc}_$mode.sdc \
            $timer scripts/handoff_sdc_slack.tcl
        session slack_written_${mode}_$corner env HANDOFF_CORNER=$corner HANDOFF_SDC="$views/${name}_$mode.sdc" \
            $timer scripts/handoff_sdc_slack.tcl
    done
done
wait

# Sum up
for corner in "${corners[@]}"; do
    python3 -B scripts/handoff_port_diff.py "$out_dir/ports_flat_$corner.txt" "$out_dir/ports_model_$corner.txt" $corner \
        | tee "$out_dir/ports_$corner.txt" || failed=$((failed + 1))
    python3 -B scripts/handoff_port_diff.py "$out_dir/ports_flat_second_$corner.txt" "$out_dir/ports_model_second_$corner.txt" "$corner second" \
        | tee "$out_dir/ports_second_$corner.txt" || failed=$((failed + 1))
done
if [[ -n $router_timer ]]; then
    for corner in "${corners[@]}"; do
        python3 -B scripts/handoff_port_diff.py "$out_dir/ports_router_$corner.txt" "$out_dir/ports_model_$corner.txt" $corner \
            | tee "$out_dir/ports_router_diff_$corner.txt" || true
    done
fi
grep -h "^slack:" "$out_dir"/slack_*.log | sort -k3,4 -k2 | tee "$out_dir/slack.txt"
[[ $(wc -l < "$out_dir/slack.txt") -eq $((4 * ${#corners[@]})) ]] || { echo "compare: not every timing session ended"; failed=$((failed + 1)); }
echo "compare: $failed comparisons with differences"
test $failed -eq 0
