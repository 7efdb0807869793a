#!/usr/bin/env bash
# Release netlist check

set -uo pipefail
cd "$(dirname "$0")/.."

out=${RELEASE_DIR:-build/g12/releases}
threads=${THREADS:-4}
commit_10=${RELEASE_10_COMMIT:-9835da5}
commit_11=${RELEASE_11_COMMIT:-9835da5}
compare_only=${RELEASE_COMPARE_ONLY:-0}
[[ $out == build/?* ]] || { echo "release: $out is not a folder under build/"; exit 1; }

# Keep the caller's make settings away from the release builds
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES DEFINES GRADE_SOURCES FLOW_GRADE SYNTH_SDC SYNTH_DIR RTL_LIST FLOW_DIR ECO_DIR

netlist_10_release=$out/v1.0/tree/build/flow/synth/creek_mse.v
netlist_11_release=$out/v1.1/tree/build/eco/synth/creek_mse.v
netlist_10_head=$out/head/flow/synth/creek_mse.v
netlist_11_head=$out/head/eco/synth/creek_mse.v

# Run one make call into a log, and stop the check when it fails
build() {
    local name=$1 folder=$2 log=$3
    shift 3
    echo "release: $name, make $* THREADS=$threads"
    local start=$(date +%s)
    if ! make --no-print-directory -C "$folder" "$@" THREADS="$threads" > "$log" 2>&1; then
        tail -20 "$log"
        echo "release: $name failed, see $log"
        exit 1
    fi
    echo "release: $name took $(( $(date +%s) - start )) s"
}

# Unpack a release commit into a work tree of its own
unpack() {
    local commit=$1 tree=$2
    git cat-file -e "$commit^{commit}" 2>/dev/null || { echo "release: commit $commit is not in this clone"; exit 1; }
    mkdir -p "$tree"
    git archive --format=tar "$commit" | tar -x -C "$tree" || { echo "release: cannot unpack $commit"; exit 1; }
    echo "release: $commit unpacked into $tree"
}

if [[ $compare_only != 1 ]]; then
    rm -rf "$out"
    mkdir -p "$out/logs"

    # Synthesize 1.0 at its release commit
    unpack "$commit_10" "$out/v1.0/tree"
    build "1.0 at $commit_10" "$out/v1.0/tree" "$out/logs/v1.0.log" synth FLOW_DIR=build/flow

    # Synthesize the patched copy of 1.1 at its release commit
    unpack "$commit_11" "$out/v1.1/tree"
    build "1.1 at $commit_11" "$out/v1.1/tree" "$out/logs/v1.1.log" eco-source eco-synth FLOW_DIR=build/flow ECO_DIR=build/eco

    # Synthesize both releases from the sources of this tree, without the grade's define
    head=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
    changed=$(git status --porcelain -- rtl eco constraints tools design.json 2>/dev/null | wc -l)
    echo "release: this tree is commit $head with $changed changed or new files in rtl, eco, constraints, tools and design.json"
    build "1.0 at this tree" . "$out/logs/head_v1.0.log" synth FLOW_DIR="$out/head/flow" DEFINES=
    build "1.1 at this tree" . "$out/logs/head_v1.1.log" eco-source eco-synth FLOW_DIR="$out/head/flow" \
        ECO_DIR="$out/head/eco" DEFINES=
fi

# Compare whole files, the header line with the synthesis version included
echo "release: SHA-256 of each netlist, whole file with its header line"
table=$out/netlists.txt
: > "$table"
row() {
    local release=$1 at=$2 netlist=$3 hash
    if [[ -s $netlist ]]; then
        hash=$(sha256sum < "$netlist" | cut -d' ' -f1)
    else
        hash=missing
    fi
    printf '%-8s %-22s %-64s %s\n' "$release" "$at" "$hash" "$netlist" | tee -a "$table"
    printf -v "hash_$4" %s "$hash"
}
printf '%-8s %-22s %-64s %s\n' release built-at sha256 netlist | tee -a "$table"
row 1.0 "commit $commit_10" "$netlist_10_release" 10_release
row 1.0 "this tree" "$netlist_10_head" 10_head
row 1.1 "commit $commit_11" "$netlist_11_release" 11_release
row 1.1 "this tree" "$netlist_11_head" 11_head
header=$(head -1 "$netlist_10_release" 2>/dev/null)
echo "release: header of the 1.0 release netlist: $header"

# Judge each release
failed=0
for release in 1.0 1.1; do
    key=${release/./}
    release_hash=hash_${key}_release
    head_hash=hash_${key}_head
    if [[ ${!release_hash} != missing && ${!release_hash} == "${!head_hash}" ]]; then
        echo "release: $release identical" | tee -a "$table"
    else
        echo "release: $release DIFFERS" | tee -a "$table"
        failed=$((failed + 1))
    fi
done
echo "release: $(( 2 - failed )) passed, $failed failed"
test $failed -eq 0
