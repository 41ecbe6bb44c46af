#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# Lists the RTL sources of the design in read order
# ============================================================================

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"

if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    package = "rtl/wld_pkg.sv"
    others = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    files = [package] + [name for name in others if name != package]

missing = [name for name in files if not (root / name).is_file()]
if missing:
    sys.exit("rtl_files: missing " + " ".join(missing))
print(" ".join(files))
