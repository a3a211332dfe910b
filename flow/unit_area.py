# ----------------------------------------------------------------------------
# unit_area.py  Cell count and area of each unit in a netlist
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

netlist_path, liberty_paths = sys.argv[1], sys.argv[2:]

# ============================================================================
# Liberty areas
# ============================================================================

areas = {}
sequential = set()
for path in liberty_paths:
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        areas[name] = float(area.group(1)) if area else 0.0
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)

# ============================================================================
# Cells by unit
# ============================================================================

# A unit is the first level of the instance path, and a lane's units the
# first two (g_lane[k].u_resample).
instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
cells = defaultdict(int)
flops = defaultdict(int)
cell_area = defaultdict(float)
macros = defaultdict(int)
for line in open(netlist_path):
    match = instance.match(line)
    if not match or match.group(1) == "module":
        continue
    master, name = match.group(1), match.group(2).lstrip("\\")
    if master not in areas:
        sys.exit(f"unit_area: no Liberty area for {master}")
    parts = name.split(".")
    if len(parts) == 1:
        unit = "(top level)"
    elif parts[0].startswith("g_lane[") and len(parts) > 2:
        unit = ".".join(parts[:2])
    else:
        unit = parts[0]
    if "sram" in master.lower() or master.startswith("RM_"):
        macros[unit] += 1
        continue
    cells[unit] += 1
    cell_area[unit] += areas[master]
    if master in sequential:
        flops[unit] += 1

# ============================================================================
# Table
# ============================================================================

print(f"# Written by flow/unit_area.py from {netlist_path}")
print("# Standard cells only; macros are counted apart.")
print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'area_um2':>12} {'macros':>7}")
for unit in sorted(cells, key=lambda unit: (unit == "(top level)", unit)):
    print(f"{unit:<24} {cells[unit]:8d} {flops[unit]:8d} {cell_area[unit]:12.1f} {macros[unit]:7d}")
print(f"{'total':<24} {sum(cells.values()):8d} {sum(flops.values()):8d} "
      f"{sum(cell_area.values()):12.1f} {sum(macros.values()):7d}")
