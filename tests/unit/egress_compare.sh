#!/usr/bin/env bash
# Egress against its released structure in the simulator

set -euo pipefail
out_dir=${1:?give the output folder}
shift
simulate=${SIMULATE:?give the simulator command}
mkdir -p "$out_dir"

# Compile the released structure a second time, under its own name and without the grade define
released=$out_dir/egress_released.sv
{ echo '`undef CREEK_MSE_G12'; sed 's/^module egress (/module egress_released (/' rtl/egress.sv; } > "$released"
grep -q '^module egress_released (' "$released" || { echo "egress-compare: cannot name the released module"; exit 2; }
echo "egress-compare: rtl/egress.sv with the given defines against $released"

# shellcheck disable=SC2086
$simulate -f tests/unit/egress_compare.f "$released" --top egress_compare_tb ${SIMULATE_OPTIONS:-} "$@"
