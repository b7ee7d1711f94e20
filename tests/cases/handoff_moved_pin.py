#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_moved_pin.py    Moves one west pin to the south edge
# ------------------------------------------------------------------
#
# tests/cases/handoff_moved_pin.py ABSTRACT COPY
#
# run_valid keeps its layer, size and direction, but its shape now
# lies on the south edge at x = 20 um.
#
# Fails: run_valid

import re
import sys
from pathlib import Path

abstract, copy = sys.argv[1:3]
text = Path(abstract).read_text()
block = re.search(r"^  PIN run_valid\n.*?^  END run_valid\n", text, re.M | re.S)
if not block:
    sys.exit("handoff_moved_pin: no pin run_valid")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}20 0 {20 + x1 - x0:g} {y1 - y0:g} ;"


pin, count = re.subn(r"(RECT\s+)([-0-9. ]+?)\s*;", moved, block.group(0))
if count == 0:
    sys.exit("handoff_moved_pin: run_valid has no rectangle")
Path(copy).write_text(text[:block.start()] + pin + text[block.end():])
print(f"handoff_moved_pin: run_valid moved to the south edge ({count} shapes)")
