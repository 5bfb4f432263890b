#!/usr/bin/env python3
"""Prints a simulator file list: kit cell models, SRAM models, the RTL of design.json and the given benches."""

import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"

design = json.loads((ROOT / "design.json").read_text())
files = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
files += sorted((ROOT / "tb/models").glob("*.v"))
files += [ROOT / name for name in design["files"]]
files += [Path(name).resolve() for name in sys.argv[1:]]
for path in files:
    if not path.is_file():
        sys.exit(f"rtl_files: {path} is missing")
    print(path)
