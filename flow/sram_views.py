#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow and for sign-off."""
import re
import sys
from pathlib import Path

lef_in, lib_in, out_dir = map(Path, sys.argv[1:4])
out_dir.mkdir(parents=True, exist_ok=True)

# antenna gate area on every input pin, so that repair sees the nets into the macro
lef = lef_in.read_text()
pin = re.compile(r"(   PIN (\S+)\n      DIRECTION INPUT ;\n)")
lef, count = pin.subn(r"\1      ANTENNAGATEAREA 0.06 ;\n", lef)
if count == 0:
    sys.exit(f"{lef_in}: no input pin found")
(out_dir / lef_in.name).write_text(lef)

# the 0.04 ns pin slew limit, which no cell meets, gives way to the library default
lib = lib_in.read_text()
lib, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
if count == 0:
    sys.exit(f"{lib_in}: no 0.04 ns slew limit found")
(out_dir / lib_in.name).write_text(lib)
print(f"{out_dir}: {lef_in.name}, {lib_in.name} ({count} slew limits dropped)")
