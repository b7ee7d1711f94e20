#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    Scan shift bench files and verdict
# ------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

TAIL = 256          # cycles compared after the longest chain is full
SNAPSHOTS = 8       # last cycles in which every flip-flop is read


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ------------------------------------------------------------------
# Chain report and order
# ------------------------------------------------------------------

def read_chains(report, order):
    chains = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[0].isdigit():
            chains[int(fields[0])] = {
                "clock": fields[1],
                "length": int(fields[2]),
                "first": fields[7],
                "last": fields[8],
                "flops": [],
            }
    if not chains:
        fail(f"no chain rows in {report}")

    for line in Path(order).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        chain = int(chain)
        if chain not in chains:
            fail(f"{order} names chain {chain}, which the report lacks")
        if int(position) != len(chains[chain]["flops"]) + 1:
            fail(f"{order} skips a position in chain {chain} at {position}")
        chains[chain]["flops"].append(name)

    for chain, entry in sorted(chains.items()):
        flops = entry["flops"]
        if len(flops) != entry["length"]:
            fail(f"chain {chain}: {len(flops)} flip-flops in the order file, {entry['length']} in the report")
        if flops[0] != entry["first"] or flops[-1] != entry["last"]:
            fail(f"chain {chain}: the order file and the report disagree on its ends")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains in {report} are not numbered from 0")
    return chains


# OpenDB escapes brackets in instance names, and Verilog keeps them
# inside an escaped identifier.
def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


# ------------------------------------------------------------------
# Bench files
# ------------------------------------------------------------------

def top_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return text, ports


def write_bench(args):
    chains = read_chains(args.chains, args.order)
    text, ports = top_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("clk", "pclk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{args.netlist} has no port {needed}")
    out = Path(args.out)

    # Ports tied, resets released
    driven = {"clk": "clk", "pclk": "pclk", "scan_en": "1'b1", "test_mode": "1'b1",
              "rst_n": "1'b1", "presetn": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = [f"{args.top} dut ("]
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    (out / "dut.svh").write_text("\n".join(lines) + "\n")

    # Every flip-flop's QN, position 1 in the leftmost bit
    lines = []
    for chain, entry in sorted(chains.items()):
        terms = ",\n    ".join(f"dut.{verilog_name(name)}.QN" for name in entry["flops"])
        lines.append(f"wire [{entry['length'] - 1}:0] chain_{chain}_state = {{\n    {terms}\n}};")
    lines.append("task automatic write_state(input integer handle, input integer cycle);")
    for chain in sorted(chains):
        lines.append(f'    $fdisplay(handle, "state %0d {chain} %b", cycle, chain_{chain}_state);')
    lines.append("endtask")
    (out / "probes.svh").write_text("\n".join(lines) + "\n")

    # Pattern, one row a cycle, chain 0 in the rightmost bit
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + TAIL
    generators = [random.Random(7919 * chain + 1) for chain in sorted(chains)]
    rows = []
    for _ in range(cycles):
        bits = [generator.randint(0, 1) for generator in generators]
        rows.append("".join(str(bit) for bit in reversed(bits)))
    (out / "pattern.mem").write_text("\n".join(rows) + "\n")
    (out / "bench.vh").write_text(
        f"`define SCAN_CHAINS {len(chains)}\n`define SCAN_CYCLES {cycles}\n`define SCAN_SNAPSHOTS {SNAPSHOTS}\n")

    # Cells without a port and without a Liberty function (taps)
    models = Path(args.models).read_text()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models, re.M))
    defined |= {Path(extra).stem for extra in args.extra}
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", text, re.M)) - {"module", args.top}
    stubs = []
    for cell in sorted(used - defined):
        if re.search(rf"^\s*{cell}\s+\S+\s*\(\s*\)\s*;", text, re.M) and not re.search(rf"^\s*{cell}\s+\S+\s*\(\s*\.", text, re.M):
            stubs.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for cell {cell}")
    (out / "stubs.v").write_text("\n".join(stubs))
    print(f"scan_shift: {len(chains)} chains, {sum(e['length'] for e in chains.values())} flip-flops, {cycles} cycles")


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# After edge n, scan_out of a chain of length L holds the bit that
# entered on edge n - L + 1, inverted L times.
def expected(pattern, chain, cycle, length):
    entered = cycle - length + 1
    if entered < 0:
        return None
    return str(int(pattern[entered][chain]) ^ (length & 1))


def measured_length(pattern, outputs, chain):
    for length in range(1, len(outputs) - TAIL // 2):
        if all(outputs[cycle][chain] == expected(pattern, chain, cycle, length)
               for cycle in range(length - 1, len(outputs))):
            return length
    return None


def judge(args):
    chains = read_chains(args.chains, args.order)
    out = Path(args.out)
    rows = (out / "pattern.mem").read_text().split()
    pattern = [row[::-1] for row in rows]
    outputs = {}
    states = {}
    for line in Path(args.log).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["out"] and len(fields) == 3:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["state"] and len(fields) == 4:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if len(outputs) != len(pattern):
        fail(f"{len(outputs)} of {len(pattern)} cycles in {args.log}")
    outputs = [outputs[cycle] for cycle in range(len(pattern))]
    snapshot_cycles = sorted({cycle for cycle, _ in states})
    if len(snapshot_cycles) != SNAPSHOTS:
        fail(f"{len(snapshot_cycles)} of {SNAPSHOTS} state snapshots in {args.log}")

    failures = []
    print(f"{'chain':<6} {'clock':<5} {'report':>7} {'measured':>9} {'unknown':>8} {'misplaced':>10}  verdict")
    for chain, entry in sorted(chains.items()):
        length = entry["length"]
        problems = []

        # Output after the chain is full
        unknown = sum(1 for cycle in range(length - 1, len(outputs)) if outputs[cycle][chain] not in "01")
        wrong = [cycle for cycle in range(length - 1, len(outputs))
                 if outputs[cycle][chain] != expected(pattern, chain, cycle, length)]
        found = measured_length(pattern, outputs, chain)
        if unknown:
            problems.append(f"{unknown} unknown bits at scan_out")
        if found is None:
            problems.append("no shifted copy of scan_in at scan_out (broken or crossed)")
        elif found != length:
            problems.append(f"shifts through {found} stages, the report says {length}")
        elif wrong:
            problems.append(f"first wrong bit in cycle {wrong[0]}")

        # Every flip-flop in its place
        misplaced = set()
        unknown_state = 0
        for cycle in snapshot_cycles:
            state = states.get((cycle, chain))
            if state is None or len(state) != length:
                fail(f"chain {chain}: no full state for cycle {cycle}")
            for position, bit in enumerate(state, start=1):
                if bit not in "01":
                    unknown_state += 1
                    misplaced.add(position)
                elif bit != expected(pattern, chain, cycle, position):
                    misplaced.add(position)
        if unknown_state:
            problems.append(f"{unknown_state} unknown flip-flop states")
        if misplaced:
            first = min(misplaced)
            problems.append(f"{len(misplaced)} flip-flops out of place, first at position {first} "
                            f"({entry['flops'][first - 1]})")

        print(f"{chain:<6} {entry['clock']:<5} {length:>7} {found if found else '-':>9} {unknown:>8} "
              f"{len(misplaced):>10}  {'PASS' if not problems else 'FAIL'}")
        failures += [f"FAIL chain {chain}: {problem}" for problem in problems]

    for line in failures:
        print(line)
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="sort_slice")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--models")
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.chains, args.order):
        if not Path(path).is_file():
            fail(f"missing {path}")
    write_bench(args) if args.step == "bench" else judge(args)


if __name__ == "__main__":
    main()
