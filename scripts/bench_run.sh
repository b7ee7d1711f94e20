#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_run.sh    Testbench runs of a design file
# ------------------------------------------------------------------
#
# scripts/bench_run.sh --design JSON --test NAME [--test NAME ...] [--timeout US] [--out DIR]
#
# The bench is built once, and each run writes DIR/NAME.log and a line
# RUN PASS NAME or RUN FAIL NAME. Exit status 0 when every run ends in
# BENCH PASS, 1 when one fails, 2 when the bench cannot be built.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_run
design=""
tests=()
timeout=""
while [ $# -gt 0 ]; do
    case "$1" in
        --design)  design=$2;     shift 2 ;;
        --test)    tests+=("$2"); shift 2 ;;
        --timeout) timeout=$2;    shift 2 ;;
        --out)     out=$2;        shift 2 ;;
        *)         echo "usage: scripts/bench_run.sh --design JSON --test NAME [--test NAME ...] [--timeout US] [--out DIR]"; exit 2 ;;
    esac
done

stop() {
    echo "bench_run: $1"
    echo "RUN ERROR"
    exit 2
}

[ -n "$design" ] && [ ${#tests[@]} -gt 0 ] || stop "--design and --test are required"
for tool in verilator python3 make; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

[ -f "$design" ] || stop "missing $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
models=(rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v tests/cases/ICGx1_ASAP7_75t_R.v)
for file in "${files[@]}" "${bench[@]}" "${models[@]}"; do
    [ -f "$file" ] || stop "missing $file"
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The C++ is built at -O1, as the sign-off bench is, and never with
# -march=native, which GCC 12 miscompiles.
verilator --binary --timing --timescale 1ns/1ps --top-module sort_slice_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --build-jobs "${BENCH_THREADS:-4}" \
    --Mdir "$out/obj" -o bench \
    "${models[@]}" "${files[@]}" "${bench[@]}" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; stop "build failed, see $out/build.log"; }

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# Verilator's own report follows the bench's last line, so the verdict
# is the last BENCH line, from a run that ended without a crash.
result=0
for test in "${tests[@]}"; do
    plusargs=("+test=$test" +period_ns=1.25)
    [ -n "$timeout" ] && plusargs+=("+timeout_us=$timeout")
    log="$out/$test.log"
    start=$SECONDS
    status=0
    "$out/obj/bench" "${plusargs[@]}" > "$log" 2>&1 || status=$?
    echo "bench_run: $test took $((SECONDS - start)) s, $(grep -oE 'finish at [0-9]+[a-z]+' "$log" | tail -1 || true)"
    grep -E "^(RUN|SUMMARY|BENCH)" "$log" | head -30 || true

    verdict=$(grep -E "^BENCH" "$log" | tail -1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
        echo "RUN PASS $test"
    else
        echo "RUN FAIL $test"
        result=1
    fi
done
exit $result
