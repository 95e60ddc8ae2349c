#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix from a Yosys stat report."""

import re
import sys

counts = {}
area = None
with open(sys.argv[1]) as report:
    for line in report:
        cell = re.match(r"\s+(\d+)\s+[\d.]+(?:E[+-]?\d+)?\s+(\w+)\s*$", line)
        if cell:
            if cell.group(2) != "cells":
                counts[cell.group(2)] = counts.get(cell.group(2), 0) + int(cell.group(1))
        total = re.search(r"Chip area for module '\\\S+': ([\d.]+)", line)
        if total:
            area = float(total.group(1))
if not counts or area is None:
    sys.exit(f"{sys.argv[1]}: no cell table or chip area found")

standard = {name: count for name, count in counts.items() if "_ASAP7_75t_" in name}
macros = sum(count for name, count in counts.items() if name not in standard)
cells = sum(standard.values())
flops = sum(count for name, count in standard.items() if name.startswith("DFF"))
gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
print(f"cells {cells}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"area_um2 {area:.1f}")
for vt in ("L", "R", "SL"):
    share = sum(count for name, count in standard.items() if name.endswith(f"_ASAP7_75t_{vt}"))
    print(f"vt_{vt}_pct {100.0 * share / cells:.1f}")
