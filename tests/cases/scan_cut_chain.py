#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_cut_chain.py    Cuts one scan input on a netlist copy
# ------------------------------------------------------------------
#
# tests/cases/scan_cut_chain.py NETLIST ORDER COPY
#
# The flip-flop halfway along chain 3 loses its SI connection. Every
# stage after it then holds X, and the shift check must refuse it.
#
# Fails: chain 3

import re
import sys
from pathlib import Path

netlist, order, copy = sys.argv[1:4]
flops = [line.split(maxsplit=2)[2] for line in Path(order).read_text().splitlines() if line.split()[0] == "3"]
victim = flops[len(flops) // 2].replace("\\", "")

text = Path(netlist).read_text()
statement = re.compile(r"(\s\\" + re.escape(victim) + r" \s*\([^;]*?\.SI\()([^)]*)(\)[^;]*;)", re.S)
text, count = statement.subn(r"\1\3", text)
if count != 1:
    sys.exit(f"scan_cut_chain: {count} matches for {victim}")
Path(copy).write_text(text)
print(f"scan_cut_chain: SI of {victim} left open")
