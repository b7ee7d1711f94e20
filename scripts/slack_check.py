#!/usr/bin/env python3
# ------------------------------------------------------------------
# slack_check.py    Estimated against extracted setup slack per endpoint
# ------------------------------------------------------------------

import argparse
import math
import sys


def read_slacks(path):
    header = {}
    slacks = {}
    with open(path) as table:
        for line in table:
            if line.startswith("# "):
                key, _, value = line[2:].strip().partition(" ")
                header[key] = value
            elif line.strip():
                slack, endpoint = line.split(None, 1)
                slacks[endpoint.strip()] = float(slack)
    if "stage" not in header or not slacks:
        sys.exit(f"{path}: not a slack table from correlate_slacks.tcl")
    return header, slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description="Compare estimated with extracted setup slack per endpoint")
    parser.add_argument("--estimate", required=True, help="slack table of the estimating stage")
    parser.add_argument("--extracted", required=True, help="slack table of the extracted routed block")
    parser.add_argument("--endpoints", type=int, default=500, help="worst endpoints by extracted slack")
    parser.add_argument("--limit", type=float, help="largest difference allowed, ps")
    parser.add_argument("--list", type=int, default=10, help="worst endpoints to list")
    args = parser.parse_args()

    estimate_header, estimate = read_slacks(args.estimate)
    extracted_header, extracted = read_slacks(args.extracted)
    if len(extracted) < args.endpoints:
        sys.exit(f"{args.extracted}: {len(extracted)} endpoints, fewer than {args.endpoints}")
    worst = sorted(extracted, key=lambda name: (extracted[name], name))[:args.endpoints]
    missing = [name for name in worst if name not in estimate]

    print(f"estimate      {estimate_header['stage']:<7} {estimate_header.get('database', '')}")
    print(f"extracted     {extracted_header['stage']:<7} {extracted_header.get('database', '')}")
    print(f"wns           {estimate_header.get('wns', '-')} estimated, {extracted_header.get('wns', '-')} extracted")
    # Judged, every one of the worst endpoints must be compared. For the
    # stage correlation, endpoints that the stage does not have yet (the
    # scan outputs before stitching) are left out.
    if missing and args.limit is not None:
        for name in missing[:args.list]:
            print(f"FAIL missing {name}: no slack in the estimate")
        print(f"slack check FAILED: {len(missing)} of the {args.endpoints} worst endpoints have no estimated slack")
        sys.exit(1)
    if missing:
        print(f"left out     {len(missing)} endpoints without an estimate: {', '.join(missing[:args.list])}")
        worst = [name for name in worst if name in estimate]

    differences = [estimate[name] - extracted[name] for name in worst]
    mean = sum(differences) / len(differences)
    spread = math.sqrt(sum((d - mean) ** 2 for d in differences) / (len(differences) - 1))
    largest = max(worst, key=lambda name: abs(estimate[name] - extracted[name]))
    print(f"endpoints     {len(worst)} worst by extracted slack, from {extracted[worst[0]]:.1f} "
          f"to {extracted[worst[-1]]:.1f} ps")
    print("difference    estimated minus extracted slack, ps")
    print(f"  mean        {mean:+8.1f}")
    print(f"  std dev     {spread:8.1f}")
    print(f"  mean abs    {sum(abs(d) for d in differences) / len(differences):8.1f}")
    print(f"  5% .. 95%   {percentile(differences, 0.05):+8.1f} .. {percentile(differences, 0.95):+.1f}")
    print(f"  range       {min(differences):+8.1f} .. {max(differences):+.1f}")
    print(f"  largest     {estimate[largest] - extracted[largest]:+8.1f}  {largest}")
    print()
    print(f"{'extracted':>10} {'estimated':>10} {'diff':>8}  worst endpoints")
    for name in worst[:args.list]:
        print(f"{extracted[name]:10.1f} {estimate[name]:10.1f} {estimate[name] - extracted[name]:+8.1f}  {name}")

    if args.limit is None:
        return
    beyond = [name for name in worst if abs(estimate[name] - extracted[name]) > args.limit]
    print()
    for name in sorted(beyond, key=lambda name: -abs(estimate[name] - extracted[name]))[:args.list]:
        print(f"FAIL endpoint {name}: {estimate[name]:.1f} ps estimated, {extracted[name]:.1f} ps extracted")
    if beyond:
        print(f"slack check FAILED: {len(beyond)} of {len(worst)} endpoints differ by more than {args.limit:g} ps")
        sys.exit(1)
    print(f"slack check passed: every one of {len(worst)} endpoints within {args.limit:g} ps")


if __name__ == "__main__":
    main()
