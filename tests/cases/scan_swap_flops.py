#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_swap_flops.py    Swaps two neighbours of a chain on a copy
# ------------------------------------------------------------------
#
# tests/cases/scan_swap_flops.py NETLIST ORDER COPY
#
# Two neighbouring flip-flops of chain 5 trade places. The chain keeps
# its length and still shifts cleanly from scan_in to scan_out, so only
# the state of the flip-flops shows the new order.
#
# Fails: chain 5

import re
import sys
from pathlib import Path

netlist, order, copy = sys.argv[1:4]
flops = [line.split(maxsplit=2)[2].replace("\\", "") for line in Path(order).read_text().splitlines()
         if line.split()[0] == "5"]
middle = len(flops) // 2
before, first, second, after = flops[middle - 1:middle + 3]
text = Path(netlist).read_text()


def pin(name, pin_name):
    match = re.search(r"\s\\" + re.escape(name) + r" \s*\([^;]*?\." + pin_name + r"\(([^)]*)\)", text, re.S)
    if not match:
        sys.exit(f"scan_swap_flops: no {pin_name} on {name}")
    return match.group(1)


def connect(name, net):
    global text
    statement = re.compile(r"(\s\\" + re.escape(name) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = statement.subn(lambda match: match.group(1) + net + match.group(3), text)
    if count != 1:
        sys.exit(f"scan_swap_flops: {count} matches for {name}")


# Order before: before, first, second, after. After: before, second, first, after.
nets = {name: pin(name, "QN") for name in (before, first, second)}
connect(second, nets[before])
connect(first, nets[second])
connect(after, nets[first])
Path(copy).write_text(text)
print(f"scan_swap_flops: {first} and {second} swapped")
