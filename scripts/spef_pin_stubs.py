#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_pin_stubs.py  Pin stubs of a global-route SPEF
# ----------------------------------------------------------------------------

# Usage: spef_pin_stubs.py pins|none IN.spef OUT.spef
#
# The global router's parasitics join each pin to the centre of its routing
# cell by a wire on the pin's layer, and put half of that wire's capacitance
# on the pin node. OpenROAD's SPEF writer leaves pin nodes out of the *CAP
# section, so a SPEF read back loses those halves. Mode "pins" puts them
# back, so that the read-back equals the router's own estimate. Mode "none"
# removes every stub: its resistance becomes 1e-6 and its other half leaves
# the cell-centre node.

import collections
import re
import sys
from pathlib import Path

KIT_FILE = Path(__file__).resolve().parent.parent / "flow" / "kit" / "sky130hd.tcl"
STUB_LAYER = {"cell": "met1", "sram": "met4", "port": "met3"}


def layer_values(name):
    text = KIT_FILE.read_text()
    block = re.search(r"array set " + name + r" \{([^}]*)\}", text)
    if block is None:
        sys.exit(f"spef_pin_stubs: no {name} in {KIT_FILE}")
    pairs = block.group(1).split()
    return {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}


def rewrite_net(lines, mode, resistance, capacitance, totals):
    kinds = {}
    head, caps, resistors, tail = [], [], [], []
    section = "head"
    for line in lines:
        if line.startswith(("*CAP", "*RES")):
            section = line[1:4].lower()
            continue
        if line.startswith("*END"):
            section = "tail"
        fields = line.split()
        if section == "cap" and len(fields) == 3:
            caps.append([fields[1], float(fields[2])])
        elif section == "res" and len(fields) == 4:
            resistors.append([fields[1], fields[2], float(fields[3])])
        elif section == "tail":
            tail.append(line)
        else:
            if fields and fields[0] in ("*I", "*P"):
                if fields[0] == "*P":
                    kinds[fields[1]] = "port"
                elif "sky130_sram" in line:
                    kinds[fields[1]] = "sram"
                else:
                    kinds[fields[1]] = "cell"
            head.append(line)

    cap_index = {node: i for i, (node, _) in enumerate(caps)}
    for resistor in resistors:
        first, second, value = resistor
        pin = first if first in kinds else second if second in kinds else None
        if pin is None or value <= 1e-6:
            continue
        grid_node = second if pin == first else first
        layer = STUB_LAYER[kinds[pin]]
        length = value / resistance[layer]
        stub_cap = length * capacitance[layer]
        totals["stubs"] += 1
        totals["length_um"] += length
        totals["cap_pf"] += stub_cap
        if mode == "pins":
            caps.append([pin, stub_cap / 2])
        else:
            resistor[2] = 1e-6
            if grid_node in cap_index:
                entry = caps[cap_index[grid_node]]
                entry[1] = max(0.0, entry[1] - stub_cap / 2)

    lines_out = head + ["*CAP\n"]
    lines_out += [f"{i} {node} {value:.6g}\n" for i, (node, value) in enumerate(caps, 1)]
    lines_out += ["*RES\n"]
    lines_out += [f"{i} {a} {b} {value:.6g}\n" for i, (a, b, value) in enumerate(resistors, 1)]
    return lines_out + tail


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("pins", "none"):
        sys.exit("usage: spef_pin_stubs.py pins|none IN.spef OUT.spef")
    mode, source, target = sys.argv[1:]
    resistance = layer_values("layer_resistance")
    capacitance = layer_values("layer_capacitance")
    totals = collections.Counter()
    nets = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        net = None
        for line in spef_in:
            if line.startswith("*D_NET"):
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    spef_out.writelines(rewrite_net(net, mode, resistance, capacitance, totals))
                    nets += 1
                    net = None
            else:
                spef_out.write(line)
    if nets == 0 or net is not None:
        sys.exit(f"spef_pin_stubs: {source} has no complete net")
    print(f"{nets} nets, {totals['stubs']} stubs, {totals['length_um'] / 1e6:.3f} m, "
          f"{totals['cap_pf']:.1f} pF")


if __name__ == "__main__":
    main()
