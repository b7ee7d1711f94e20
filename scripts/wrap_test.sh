#!/usr/bin/env bash
# ------------------------------------------------------------------
# wrap_test.sh    Testbench run across the batch number wrap
# ------------------------------------------------------------------
#
# scripts/wrap_test.sh [--design JSON] [--fault PATCH] [--timeout US] [--out DIR]
#
# Exit status 0 on BENCH PASS, 1 on a failed run, 2 when the bench
# cannot be built. With --fault the patch is applied to a copy of the
# RTL in DIR first. The design file names the RTL and the bench
# (default design.json).

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/wrap
design=design.json
fault=""
timeout=""
while [ $# -gt 0 ]; do
    case "$1" in
        --design)  design=$2;  shift 2 ;;
        --fault)   fault=$2;   shift 2 ;;
        --timeout) timeout=$2; shift 2 ;;
        --out)     out=$2;     shift 2 ;;
        *)         echo "usage: scripts/wrap_test.sh [--design JSON] [--fault PATCH] [--timeout US] [--out DIR]"; exit 2 ;;
    esac
done

stop() {
    echo "wrap_test: $1"
    echo "WRAP ERROR"
    exit 2
}

for tool in verilator python3 patch make; do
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

if [ -n "$fault" ]; then
    for file in "${files[@]}"; do
        mkdir -p "$out/copy/$(dirname "$file")"
        cp "$file" "$out/copy/$file"
    done
    # The patch names files from the RTL's root: rtl/NAME.sv
    root=$(dirname "$(dirname "${files[0]}")")
    patch -s -p1 -d "$out/copy/$root" < "$fault" || stop "$fault does not apply"
    files=("${files[@]/#/$out/copy/}")
fi

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The C++ is built at -O1, as the sign-off bench is, and never with
# -march=native, which GCC 12 miscompiles.
verilator --binary --timing --timescale 1ns/1ps --top-module sort_slice_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --build-jobs "${WRAP_THREADS:-4}" \
    --Mdir "$out/obj" -o bench \
    "${models[@]}" "${files[@]}" "${bench[@]}" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; stop "build failed, see $out/build.log"; }

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

plusargs=(+test=wrap +period_ns=1.25)
[ -n "$timeout" ] && plusargs+=("+timeout_us=$timeout")

# Verilator's own report follows the bench's last line, so the verdict
# is the last BENCH line, from a run that ended without a crash.
start=$SECONDS
status=0
"$out/obj/bench" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
echo "wrap_test: run took $((SECONDS - start)) s"
grep -E "^(RUN|WRAP|SUMMARY|BENCH)" "$out/run.log" | head -30 || true

verdict=$(grep -E "^BENCH" "$out/run.log" | tail -1 || true)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$out/run.log"; then
    echo "WRAP PASS"
    exit 0
fi
echo "WRAP FAIL"
exit 1
