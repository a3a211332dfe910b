#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_views.py  Run-time copies of the sky130 SRAM views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
INPUT_PINS = 59
LIMITED_BUSES = ("addr0", "wmask0", "addr1")
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty_without_pin_limit(text):
    # Drop the 0.04 ns max_transition of the address and mask buses, which
    # no standard cell meets at the slow corner. The SDC sets the limit.
    bus = None
    removed = []
    lines = []
    for line in text.splitlines(keepends=True):
        opening = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opening:
            bus = opening.group(1)
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed.append(bus)
            continue
        lines.append(line)
    if sorted(removed) != sorted(LIMITED_BUSES):
        sys.exit(f"sram_views: expected the limit on {LIMITED_BUSES}, found it on {removed}")
    return "".join(lines)


def lef_with_antenna_area(text):
    # Give each input pin a gate area, so that the router's antenna check
    # sees the nets that end on the macro.
    count = 0
    lines = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            lines.append(ANTENNA_LINE)
            count += 1
    if count != INPUT_PINS:
        sys.exit(f"sram_views: expected {INPUT_PINS} input pins, found {count}")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the sky130 SRAM views.")
    parser.add_argument("--out", default="build/kit/sky130hd", help="folder for the copies")
    args = parser.parse_args()

    macros = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    source_lib = macros / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    source_lef = macros / "lef" / f"{MACRO}.lef"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    liberty = liberty_without_pin_limit(source_lib.read_text())
    (out / f"{MACRO}.lib").write_text(liberty)

    lef = lef_with_antenna_area(source_lef.read_text())
    (out / f"{MACRO}.lef").write_text(lef)

    print(f"sram_views: wrote {out / (MACRO + '.lib')} and {out / (MACRO + '.lef')}")


if __name__ == "__main__":
    main()
