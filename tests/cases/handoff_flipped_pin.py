#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_flipped_pin.py    Turns one output into an input
# ------------------------------------------------------------------
#
# tests/cases/handoff_flipped_pin.py ABSTRACT COPY
#
# gather_last keeps its shape on the south edge.
#
# Fails: gather_last

import re
import sys
from pathlib import Path

abstract, copy = sys.argv[1:3]
text = Path(abstract).read_text()
text, count = re.subn(r"(^  PIN gather_last\n\s+DIRECTION )OUTPUT", r"\1INPUT", text, flags=re.M)
if count != 1:
    sys.exit("handoff_flipped_pin: no output gather_last")
Path(copy).write_text(text)
print("handoff_flipped_pin: gather_last is now an input")
