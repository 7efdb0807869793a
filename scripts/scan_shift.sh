#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
file_list=${1:?give the netlist file list}
chains=${2:?give the scan stitch listing}
out_dir=${CHECK_DIR:-build/checks}
log=$out_dir/scan_shift.log
for file in "$file_list" "$chains" ${SOURCE_DIR:-.}/tests/scan/scan_shift_tb.sv; do
    [[ -r $file ]] || { echo "scan: cannot read $file"; exit 2; }
done
mkdir -p "$out_dir"

# Take each chain's length from the stitch listing
# Each line holds chain, clock, position and flop; positions must run from 0 without a gap.
lengths=$(awk '
    NF != 4 { printf "scan: cannot read line %d of the listing: %s\n", NR, $0 > "/dev/stderr"; exit 2 }
    $3 != count[$1] + 0 { printf "scan: chain %s skips to position %s\n", $1, $3 > "/dev/stderr"; exit 2 }
    { count[$1]++ }
    END { for (chain = 0; chain < 8; chain++) { if (!count[chain]) exit 2; printf "+length%d=%d ", chain, count[chain] } }
' "$chains") || { echo "scan: $chains does not list 8 chains"; exit 2; }
echo "scan: chain lengths from $chains: $lengths"

# Shift through every chain at 100 MHz on all four clocks
start=$(date +%s)
echo "scan: simulating $file_list in four states"
if ! timeout 1800 $SIMULATE $SIMULATE_NETLIST -f "$file_list" ${SOURCE_DIR:-.}/tests/scan/scan_shift_tb.sv --top scan_shift_tb \
        $SIMULATE_OPTIONS $lengths > "$log" 2>&1; then
    tail -20 "$log"
    echo "scan: the simulation did not finish, see $log"
    exit 2
fi
seconds=$(( $(date +%s) - start ))
grep "^scan:" "$log"

# Record each chain's verdict
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$log" | tail -1) || true
[[ -n $verdict ]] || { echo "scan: no verdict in $log"; exit 2; }
awk -v seconds="$seconds" '
    /^scan: chain [0-9]+ length/ {
        chain = $3; length_of = $5; sub(",", "", length_of)
        printf "scan_chain%d_length %d\nscan_chain%d_ok %d\n", chain, length_of, chain, ($NF == "ok")
        chains++; passed += ($NF == "ok")
    }
    END { printf "scan_chains %d\nscan_chains_ok %d\nscan_seconds %d\n", chains, passed, seconds }
' "$log" > "$out_dir/scan_shift.txt"
grep -q "^scan_chains 8$" "$out_dir/scan_shift.txt" || { echo "scan: the bench did not report 8 chains"; exit 2; }
echo "scan: simulation took $seconds s"
cat "$out_dir/scan_shift.txt"
[[ $verdict == "SCAN PASS" ]] || { echo "scan: a chain does not shift its length"; exit 1; }
echo "scan: all 8 chains shift their length"
