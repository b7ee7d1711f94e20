#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_dropped_pin.py    Leaves one notch pin out of the abstract
# ------------------------------------------------------------------
#
# tests/cases/handoff_dropped_pin.py ABSTRACT COPY
#
# Fails: suffix_req_valid

import re
import sys
from pathlib import Path

abstract, copy = sys.argv[1:3]
text = Path(abstract).read_text()
text, count = re.subn(r"^  PIN suffix_req_valid\n.*?^  END suffix_req_valid\n", "", text, flags=re.M | re.S)
if count != 1:
    sys.exit("handoff_dropped_pin: no pin suffix_req_valid")
Path(copy).write_text(text)
print("handoff_dropped_pin: suffix_req_valid left out")
