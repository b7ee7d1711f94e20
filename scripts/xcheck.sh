#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh    Four-state check of control outputs after reset
# ------------------------------------------------------------------
#
# scripts/xcheck.sh [--design JSON] [--fault PATCH] [--elaborate] [--out DIR]
#
# The design file names the RTL (default design.json). A patched copy
# of the RTL, such as an ECO's, has its own.
#
# With --fault the patch is applied to a copy of the RTL in DIR, and the
# run is expected to report unknown outputs. With --elaborate the RTL is
# first written out by Yosys as plain Verilog, for SystemVerilog that
# Icarus cannot parse. Its multiplexers then pass an unknown select on as
# X where the RTL's if statements would pick a branch.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
design=design.json
fault=""
elaborate=0
while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --elaborate) elaborate=1; shift ;;
        --out)   out=$2;   shift 2 ;;
        *)       echo "usage: scripts/xcheck.sh [--design JSON] [--fault PATCH] [--elaborate] [--out DIR]"; exit 2 ;;
    esac
done

for tool in yosys iverilog vvp python3 patch; do
    command -v "$tool" > /dev/null || { echo "xcheck: $tool not found"; echo "XCHECK FAIL"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# Design files in compile order
[ -f "$design" ] || { echo "xcheck: missing $design"; echo "XCHECK FAIL"; exit 1; }
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in "${files[@]}" tests/cases/xcheck_tb.sv tests/cases/ICGx1_ASAP7_75t_R.v; do
    [ -f "$file" ] || { echo "xcheck: missing $file"; echo "XCHECK FAIL"; exit 1; }
done

# Faulty copy
if [ -n "$fault" ]; then
    for file in "${files[@]}"; do
        mkdir -p "$out/copy/$(dirname "$file")"
        cp "$file" "$out/copy/$file"
    done
    # The patch names files from the RTL's root: rtl/NAME.sv
    root=$(dirname "$(dirname "${files[0]}")")
    patch -s -p1 -d "$out/copy/$root" < "$fault" || { echo "xcheck: $fault does not apply"; echo "XCHECK FAIL"; exit 1; }
    files=("${files[@]/#/$out/copy/}")
fi

# Optional plain Verilog from Yosys, macros and clock gate kept as cells
sources=("${files[@]}")
if [ "$elaborate" -eq 1 ]; then
    {
        echo "read_verilog -lib rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v tests/cases/ICGx1_ASAP7_75t_R.v"
        echo "read_slang ${files[*]} --top sort_slice"
        echo "hierarchy -top sort_slice"
        echo "proc"
        echo "bwmuxmap"
        echo "opt_clean"
        echo "write_verilog -noattr $out/sort_slice.v"
    } > "$out/elaborate.ys"
    yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 \
        || { tail -20 "$out/elaborate.log"; echo "XCHECK FAIL"; exit 1; }
    sources=("$out/sort_slice.v")
fi

# Build and run
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
    "${sources[@]}" rtl/macros/*.v tests/cases/ICGx1_ASAP7_75t_R.v tests/cases/xcheck_tb.sv \
    > "$out/build.log" 2>&1 || { grep -v "sorry\|warning" "$out/build.log" || true; echo "XCHECK FAIL"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"

if grep -qx 'XCHECK PASS' "$out/run.log"; then
    exit 0
fi
grep -q '^XCHECK FAIL' "$out/run.log" || echo "XCHECK FAIL"
exit 1
