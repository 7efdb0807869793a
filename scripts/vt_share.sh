#!/usr/bin/env bash
# Threshold voltage share

set -euo pipefail
netlist=${1:-${FLOW_DIR:-build/flow}/14_final.v}
limit=${VT_SLVT_LIMIT_PCT:-25}
out_dir=${CHECK_DIR:-build/checks}
[[ -r $netlist ]] || { echo "vt: cannot read $netlist"; exit 2; }
mkdir -p "$out_dir"
echo "vt: counting cells of $netlist by flavour"

# Count instances by flavour, leaving out fill, decap and taps, which carry no logic
# Any statement that is neither a declaration nor a kit or macro instance stops the count.
report=$out_dir/vt_share.txt
awk -v limit="$limit" -v report="$report" '
    skipping { if ($0 ~ /;[ \t]*$/) skipping = 0; next }
    NF == 0 || $1 ~ /^\/\// || $1 == "endmodule" { next }
    $1 ~ /^(module|input|output|inout|wire|assign)$/ { if ($0 !~ /;[ \t]*$/) skipping = 1; next }
    inside { if ($0 ~ /;[ \t]*$/) inside = 0; next }
    {
        cell = $1
        if ($0 !~ /;[ \t]*$/) inside = 1
        if (cell ~ /^(FILLER|DECAP|TAPCELL)/) { physical++; next }
        if (cell ~ /^fake/) { macros++; next }
        if (cell ~ /_ASAP7_75t_SL$/) { slvt++; next }
        if (cell ~ /_ASAP7_75t_L$/) { lvt++; next }
        if (cell ~ /_ASAP7_75t_R$/) { rvt++; next }
        printf "vt: cannot read line %d: %s\n", NR, $0
        bad = 1
        exit
    }
    END {
        if (bad) exit 2
        cells = lvt + rvt + slvt
        if (cells == 0) { print "vt: no standard cells found"; exit 2 }
        share = 100.0 * slvt / cells
        printf "vt: %d cells: %d LVT, %d RVT, %d SLVT; %d fill, decap and tap cells and %d macros left out\n", \
            cells, lvt, rvt, slvt, physical, macros
        printf "vt_cells %d\nvt_lvt_cells %d\nvt_rvt_cells %d\nvt_slvt_cells %d\nvt_slvt_pct %.2f\nvt_slvt_limit_pct %s\n", \
            cells, lvt, rvt, slvt, share, limit > report
        verdict = share <= limit + 0 ? "ok" : "MISS"
        printf "vt: SLVT share %.2f%% against %s%% %s\n", share, limit, verdict
        exit verdict == "ok" ? 0 : 1
    }' "$netlist"
