#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh    Gate-level shift of every scan chain
# ------------------------------------------------------------------
#
# scripts/scan_shift.sh [--netlist FILE] [--chains REPORT] [--out DIR]
#
# The chain report and its order file default to the reports folder
# beside the netlist. Cell models come from the slow-corner Liberty of
# PLATFORM_DIR (default: the flow's own technology view).

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/sort_slice/final.v
chains=""
out=build/scan_shift
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --chains)  chains=$2;  shift 2 ;;
        --out)     out=$2;     shift 2 ;;
        *) echo "usage: scripts/scan_shift.sh [--netlist FILE] [--chains REPORT] [--out DIR]"; exit 2 ;;
    esac
done
chains=${chains:-$(dirname "$netlist")/reports/scan_chains.rpt}
order=${chains%.rpt}.order
platform=${PLATFORM_DIR:-build/sort_slice/platform/asap7}
# Clock gate models: the RTL's gate, the drive that the clock stage
# gives every gate, and release 1.2's macro clock gates
clock_gates=(tests/cases/ICGx1_ASAP7_75t_R.v tests/cases/ICGx3_ASAP7_75t_R.v tests/cases/ICGx8DC_ASAP7_75t_L.v)

stop() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for tool in yosys iverilog vvp python3; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
for file in "$netlist" "$chains" "$order" "${clock_gates[@]}" tests/scan/scan_shift_tb.sv rtl/macros/*.v; do
    [ -f "$file" ] || stop "missing $file"
done
shopt -s nullglob
libraries=("$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)
[ ${#libraries[@]} -gt 0 ] || stop "no slow-corner Liberty under $platform/lib/NLDM"

rm -rf "$out"
mkdir -p "$out/lib"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# read_liberty leaves out the clock gates, whose function is a state
# table, so their models are taken from the test cases.
script=()
for library in "${libraries[@]}"; do
    plain=$out/lib/$(basename "${library%.gz}")
    case "$library" in
        *.gz) gzip -dc "$library" > "$plain" ;;
        *)    cp "$library" "$plain" ;;
    esac
    script+=("read_liberty -ignore_miss_func $plain;")
done
yosys -q -l "$out/models.log" -p "${script[*]} write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || { tail -20 "$out/models.log"; stop "no cell models from Liberty"; }

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

python3 scripts/scan_shift.py bench --netlist "$netlist" --chains "$chains" --order "$order" \
    --models "$out/cells.v" --extra "${clock_gates[@]}" rtl/macros/*.v --out "$out"

iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/shift.vvp" \
    "$netlist" "$out/cells.v" "$out/stubs.v" "${clock_gates[@]}" rtl/macros/*.v tests/scan/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || { grep -iv "warning\|sorry" "$out/build.log" | head -20; stop "the bench does not build"; }

start=$(date +%s)
(cd "$out" && vvp -n shift.vvp > run.log 2>&1) || { tail -20 "$out/run.log"; stop "the simulation stopped"; }
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

python3 scripts/scan_shift.py judge --chains "$chains" --order "$order" --log "$out/shift.log" --out "$out" \
    | tee "$out/verdict.txt"
