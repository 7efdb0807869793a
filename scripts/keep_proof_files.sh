#!/usr/bin/env bash
# Keep proof models

# The mutants check deletes its proof models when it ends, so copy each one as it appears, until the run's log ends.
set -uo pipefail
src=$1
dst=$2
log=$3
mkdir -p "$dst"
echo "keep: copying the proof models of $src into $dst until $log ends"
while ! grep -q "^SIGNOFF" "$log" 2>/dev/null; do
    for file in "$src"/proof*.blif "$src"/proof.aig "$src"/proof.json "$src"/proof*.log.cmd; do
        [[ -f $file ]] || continue
        copy=$dst/$(basename "$file")
        [[ -f $copy && ! $file -nt $copy ]] || cp -p "$file" "$copy" 2>/dev/null
    done
    sleep 0.3
done
echo "keep: $(ls "$dst" | wc -l) files in $dst"
