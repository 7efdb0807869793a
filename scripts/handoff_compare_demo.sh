#!/usr/bin/env bash
# Hand-off comparisons on damaged views

set -uo pipefail
stage=${HANDOFF_STAGE:-15_eco}
flow_dir=${FLOW_DIR:-build/flow}
views=${HANDOFF_DIR:-build/handoff}
name=${HANDOFF_NAME:-creek_mse}
demo_dir=${DEMO_DIR:-$views/compare_demo}
python=${PYTHON_EXE:-python3}
mkdir -p "$demo_dir"
passed=0

# Run one comparison on a damaged copy, which must fail with the expected line
expect_miss() {
    local label=$1 pattern=$2; shift 2
    echo "demo: $label"
    if "$@" > "$demo_dir/$label.txt" 2>&1; then
        echo "demo: the comparison passed a damaged view"; passed=$((passed + 1))
    elif grep -E -m1 "$pattern" "$demo_dir/$label.txt"; then
        echo "demo: failed as it should"
    else
        tail -3 "$demo_dir/$label.txt"; echo "demo: failed without naming the damage"; passed=$((passed + 1))
    fi
}

# Open half of the M3 obstruction
awk '/^    LAYER M3 ;/ { m3 = 1 } m3 && /RECT/ { $5 = $5 / 2; $0 = "     " $0; m3 = 0 } { print }' "$views/$name.lef" > "$demo_dir/$name.lef"
expect_miss obstruction "^obs: MISS M3 covers" python3 -B scripts/handoff_pins.py "$demo_dir/$name.lef" "$flow_dir/$stage.def"

# Move one register's data input to another net
awk '!done && /^ +\.D\(/ { if (first == "") { first = $0; print; next } sub(/\.D\([^)]*\)/, "." "D(" substr(first, index(first, "(") + 1, index(first, ")") - index(first, "(") - 1) ")"); done = 1 } { print }' \
    "$views/$name.v" > "$demo_dir/$name.v"
expect_miss netlist "^netlist: MISS .* in the DEF, .* in the netlist" python3 -B scripts/handoff_netlist.py "$demo_dir/$name.v" "$flow_dir/$stage.def"

# Take one cell out of the GDS
$python - "$views/$name.gds" "$demo_dir/$name.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if not layout.cell(instance.cell_index).name.startswith("VIA"):
        print(f"demo: removing {layout.cell(instance.cell_index).name} at {instance.trans}")
        instance.delete()
        break
layout.write(sys.argv[2])
EOF
expect_miss gds "^gds: MISS .* in the DEF only" $python -B scripts/handoff_gds.py "$demo_dir/$name.gds" "$flow_dir/$stage.def"

# Raise one input's capacitance in the slow model
sed '0,/^      capacitance : /s/^      capacitance : \([0-9.]*\);/      capacitance : 9\1;/' "$views/${name}_slow.lib" > "$demo_dir/${name}_slow.lib"
libraries=$(printf 'source flow/settings.tcl\nsource scripts/handoff_corners.tcl\nputs [concat [corner_libraries slow] $macro_libs]\n' | tclsh)
expect_miss electrical "^electrical: slow .* capacitance .* OVER" python3 -B scripts/handoff_port_electrical.py \
    "$demo_dir/${name}_slow.lib" "$flow_dir/$stage.def" "$flow_dir/$stage.spef" slow $libraries

echo "demo: $passed of 4 damaged views passed their comparison"
test $passed -eq 0
