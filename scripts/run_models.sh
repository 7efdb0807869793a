#!/usr/bin/env bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"
limit=300
threads=2

# Check the tools
for tool in rumur cc timeout stdbuf; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (install the rumur package for the model checker)"
        exit 1
    fi
done
mkdir -p "$build"

status=0
for model in credit_lines stream_pipeline lane_clear_start; do
    source="$root/model/murphi/$model.m"
    log="$build/$model.log"

    # Generate the verifier
    echo "$model: generating the verifier"
    if ! rumur --threads "$threads" --output "$build/$model.c" "$source" > "$build/$model.rumur.log" 2>&1; then
        echo "$model: FAIL, rumur stopped (see $build/$model.rumur.log)"
        status=1
        continue
    fi

    # Compile it
    echo "$model: compiling"
    if ! cc -O2 -mcx16 -std=c11 -o "$build/$model" "$build/$model.c" -lpthread > "$build/$model.cc.log" 2>&1; then
        echo "$model: FAIL, compile error (see $build/$model.cc.log)"
        status=1
        continue
    fi

    # Run it under the time limit
    echo "$model: checking, limit $limit s, $threads threads"
    start=$(date +%s)
    timeout "$limit" stdbuf -oL "$build/$model" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
    problem=$(grep -h -m1 -A2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')
    if [ -z "$problem" ]; then
        problem=$(grep -h -m1 'violated' "$log" | sed 's/^[[:space:]]*//; s/:$//')
    fi

    # Report the verdict
    if [ "$code" -eq 124 ]; then
        verdict="FAIL, time-out after $limit s"
    elif [ "$code" -ne 0 ]; then
        verdict="FAIL, ${problem:-exit code $code}"
    elif ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
        verdict="FAIL, run did not finish"
    else
        verdict="PASS"
    fi
    echo "$model: $verdict, ${states:-unknown} states, $seconds s (log $log)"
    if [ "$verdict" != "PASS" ]; then
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "run_models: all models PASS"
else
    echo "run_models: FAIL"
fi
exit "$status"
