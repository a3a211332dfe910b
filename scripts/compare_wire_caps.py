#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_wire_caps.py  Estimated against extracted wire capacitance
# ----------------------------------------------------------------------------

# Usage: compare_wire_caps.py ESTIMATE.csv EXTRACTED.csv
# Both files come from report_wire_caps.tcl on the same placement.

import csv
import random
import sys

BINS = [0, 20, 50, 100, 200, 500, 1000, 2000, float("inf")]


def load(path):
    with open(path, newline="") as handle:
        return {row["net"]: (float(row["hpwl_um"]), float(row["wire_ff"])) for row in csv.DictReader(handle)}


estimate = load(sys.argv[1])
extracted = load(sys.argv[2])
missing = set(estimate) ^ set(extracted)
if missing:
    sys.exit(f"compare_wire_caps: {len(missing)} nets are in one file only, such as {sorted(missing)[0]}")

print(f"{'HPWL (um)':<14} {'nets':>7} {'estimate (pF)':>14} {'extracted (pF)':>15} {'ratio':>7}")
for low, high in zip(BINS, BINS[1:]):
    names = [name for name, (hpwl, _) in extracted.items() if low <= hpwl < high]
    est = sum(estimate[name][1] for name in names) / 1000.0
    ext = sum(extracted[name][1] for name in names) / 1000.0
    ratio = f"{est / ext:7.3f}" if ext > 0 else "      -"
    label = f"{low:g} to {high:g}" if high != float("inf") else f"{low:g} and up"
    print(f"{label:<14} {len(names):>7} {est:>14.1f} {ext:>15.1f} {ratio}")
est = sum(value[1] for value in estimate.values()) / 1000.0
ext = sum(value[1] for value in extracted.values()) / 1000.0
print(f"{'all':<14} {len(extracted):>7} {est:>14.1f} {ext:>15.1f} {est / ext:7.3f}")

# Sample: the ten longest nets and ten drawn with a fixed seed
print()
print(f"{'net':<48} {'HPWL (um)':>10} {'estimate (fF)':>14} {'extracted (fF)':>15}")
longest = sorted(extracted, key=lambda name: -extracted[name][0])[:10]
drawn = random.Random(1).sample(sorted(extracted), 10)
for name in longest + drawn:
    print(f"{name[:48]:<48} {extracted[name][0]:>10.1f} {estimate[name][1]:>14.2f} {extracted[name][1]:>15.2f}")
