#!/usr/bin/env bash
# ============================================================================
# c_faults.sh : planted faults of the C RTL against the C bench
# ============================================================================

set -u
build=$1
cpus=$2
period=$3
name=$4
fault=${5:-}
source_dir=${C_SRC:-build/c/src}
cases=${C_CASES:-build/c/cases}
out=$build/$name

rm -rf "$out" && mkdir -p "$out"
cp -r "$source_dir/rtl" "$out/rtl"
if [ -n "$fault" ]; then
    patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d "$out" -i "$PWD/$fault" > "$out/patch.log" 2>&1 \
        || { echo "$name ERROR patch does not apply" | tee "$out/result"; exit 1; }
fi

# ---------------------------------------------------------------- build
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$out/rtl/#g")
taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module jtb_tb \
    -Mdir "$out/obj" $files macros/*.sv "$CELLS" "$source_dir/tb/jtb_tb.sv" > "$out/build.log" 2>&1 \
    || { echo "$name ERROR bench does not build" | tee "$out/result"; exit 1; }

# ---------------------------------------------------------------- runs
failed=0
total=0
first=""
while read -r run; do
    [ -z "$run" ] && continue
    total=$((total + 1))
    log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
    timeout 120 taskset -c "${cpus%%[,-]*}" "$out/obj/Vjtb_tb" $run +cases="$cases" +period_ns="$period" > "$log" 2>&1
    if grep -v '^- ' "$log" | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-24s %-32s pass\n' "$name" "$run" >> "$out/runs.txt"
    else
        failed=$((failed + 1))
        line=$(grep -m1 'BENCH FAIL' "$log" || echo "no BENCH PASS (exit or time-out)")
        printf '%-24s %-32s FAIL  %s\n' "$name" "$run" "$line" >> "$out/runs.txt"
        [ -z "$first" ] && first="$run: $line"
    fi
done < eco/c/plusargs.txt

[ "$total" -gt 0 ] || { echo "$name ERROR no bench runs listed" | tee "$out/result"; exit 1; }
echo "$name $failed of $total runs failed${first:+, first $first}" | tee "$out/result"
