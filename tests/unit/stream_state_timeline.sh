#!/usr/bin/env bash
# Stream state timeline of both structures

set -uo pipefail
out_dir=${TIMELINE_OUT:-build/unit/stream_state_timeline}
simulate=${SIMULATE:?give the simulator command}
options=${SIMULATE_OPTIONS:-}
grade_plusargs=${GRADE_PLUSARGS:-}
mkdir -p "$out_dir"

# Run the bench on the release structure and on the grade structure
# GRADE_PLUSARGS adds words to the grade run only, such as +timeline_extra_deny=40 to show a difference.
status=0
for structure in release grade; do
    define=""
    extra=""
    if [[ $structure == grade ]]; then
        define="+define+CREEK_MSE_G12"
        extra=$grade_plusargs
    fi
    echo "timeline: running the bench on the $structure structure"
    # shellcheck disable=SC2086
    $simulate -f tests/unit/stream_state.f --top stream_state_tb $options $define \
        +timeline="$out_dir/$structure.txt" $extra > "$out_dir/$structure.log" 2>&1
    if [[ $? -ne 0 ]] || ! grep -qx "BENCH PASS" "$out_dir/$structure.log" || [[ ! -s $out_dir/$structure.txt ]]; then
        echo "timeline: the $structure run failed (see $out_dir/$structure.log)"
        status=1
    fi
done
[[ $status -eq 0 ]] || { echo "timeline: FAIL"; exit 1; }

# Compare the cycles of each record
# The grade may take a record from the lane earlier, but every later stage must see it in the same cycle.
awk -v limit=10 '
    FNR == 1 { next }
    FNR == NR { release[$1] = $0; count++; next }
    {
        seen++
        if (!($1 in release)) { print "timeline: record " $1 " only in the grade run"; bad++; next }
        split(release[$1], r, " ")
        if ($2 > r[2]) { if (bad++ < limit) print "timeline: record " $1 " taken at " $2 ", in the release at " r[2] }
        else if ($2 < r[2]) { earlier++ }
        for (field = 3; field <= 7; field++) {
            if ($field != r[field]) {
                if (bad++ < limit) print "timeline: record " $1 " " name[field] " at cycle " $field ", in the release at " r[field]
            }
        }
    }
    BEGIN { split("record take main first grant decision retire", name, " ") }
    END {
        if (seen != count) { print "timeline: " count " records in the release run, " seen " in the grade run"; bad++ }
        print "timeline: " seen " records compared, " earlier + 0 " taken earlier by the grade, " bad + 0 " differences"
        exit bad != 0
    }' "$out_dir/release.txt" "$out_dir/grade.txt"
if [[ $? -ne 0 ]]; then
    echo "timeline: FAIL, the grade moves a record in another cycle"
    exit 1
fi
echo "timeline: PASS, every record reaches S2, the grant, the decision and the entry write in the same cycle"
