#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_check.py    Flow layer RC against the routed block's extraction
# ------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from correlate_rc import MIN_SHARE, Nets, fit  # noqa: E402

LIMIT = 0.10


def read_flow_rc(path):
    values = {}
    source = ""
    with open(path) as table:
        for line in table:
            line = line.strip()
            if line.startswith("# source "):
                source = line.split(None, 2)[2]
            elif line and not line.startswith(("#", "layer,")):
                name, resistance, capacitance = line.split(",")
                values[name] = (float(resistance), float(capacitance))
    return source, values


def main():
    parser = argparse.ArgumentParser(description="Judge the flow's layer RC against an OpenRCX extraction")
    parser.add_argument("--nets", required=True, help="net table from correlate_extract.tcl")
    parser.add_argument("--flow-rc", required=True, help="table from correlate_layer_rc.tcl")
    args = parser.parse_args()

    nets = Nets(args.nets)
    source, flow = read_flow_rc(args.flow_rc)
    missing = [layer for layer in nets.layers if layer not in flow]
    if missing:
        sys.exit(f"{args.flow_rc}: no flow value for {', '.join(missing)}")

    # Layers too thin to fit take the flow's value, so they neither
    # pass nor fail on their own.
    result = fit(nets, flow)
    failed = []
    print(f"flow RC       {source}")
    print(f"extraction    {nets.database}")
    print(f"nets          {result['nets']}  (R squared {result['resistance_r2']:.3f} resistance, "
          f"{result['capacitance_r2']:.3f} capacitance)")
    print(f"limit         {100 * LIMIT:.0f}% on layers with at least {100 * MIN_SHARE:.1f}% of the wire")
    print("error         standard error of the extracted capacitance")
    print()
    print(f"{'':6} {'layer':<6} {'share':>7} {'R flow':>9} {'R extr':>9} {'diff':>7} "
          f"{'C flow':>8} {'C extr':>8} {'error':>6} {'diff':>7}")
    print(f"{'':6} {'':6} {'':>7} {'ohm/um':>9} {'ohm/um':>9} {'':>7} {'fF/um':>8} {'fF/um':>8}")
    for layer in nets.layers:
        flow_r, flow_c = flow[layer]
        share = result["shares"][layer]
        if layer not in result["fitted"]:
            print(f"{'SKIP':6} {layer:<6} {100 * share:6.1f}% {flow_r:9.3f} {'-':>9} {'-':>7} "
                  f"{flow_c:8.4f} {'-':>8} {'-':>6} {'-':>7}")
            continue
        extracted_r, extracted_c = result["values"][layer]
        diff_r = flow_r / extracted_r - 1
        diff_c = flow_c / extracted_c - 1
        bad = [name for name, diff in (("resistance", diff_r), ("capacitance", diff_c)) if abs(diff) > LIMIT]
        verdict = "FAIL" if bad else "PASS"
        error = result["errors"][layer][1] / extracted_c
        print(f"{verdict:6} {layer:<6} {100 * share:6.1f}% {flow_r:9.3f} {extracted_r:9.3f} {100 * diff_r:+6.1f}% "
              f"{flow_c:8.4f} {extracted_c:8.4f} {100 * error:5.1f}% {100 * diff_c:+6.1f}%")
        if bad:
            failed.append(f"{layer} {' and '.join(bad)}")
    print()
    if failed:
        print(f"layer RC check FAILED: {'; '.join(failed)} beyond {100 * LIMIT:.0f}%")
        sys.exit(1)
    print("layer RC check passed")


if __name__ == "__main__":
    main()
