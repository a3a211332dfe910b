# ----------------------------------------------------------------------------
# loop_wires.py  Longest wire of each loop edge before placement
# ----------------------------------------------------------------------------

import math
import re
import sys

from openroad import Design, Tech

database, regions_path = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
density = float(setting("place_density"))
layer = setting("signal_wire_layer")
capacitance = float(design.evalTclString(f"set layer_capacitance({layer})")) * 1e3
resistance = float(design.evalTclString(f"set layer_resistance({layer})")) * 1e3

# ============================================================================
# Repeater timing at the slow corner
# ============================================================================

text = open(design.evalTclString("set liberty(slow)")).read()
prefix = setting("kit_prefix")
repeaters = {}
for size in (4, 8, 16):
    cell = f"{prefix}buf_{size}"
    start = text.index(f'cell ("{cell}")')
    body = text[start:text.index("\n    cell (", start + 1)]

    def table(name):
        match = re.search(name + r' \("[^"]+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);'
                          r'\s*values\((.*?)\);', body, re.S)
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        return ([float(value) for value in match.group(1).split(",")],
                [float(value) for value in match.group(2).split(",")], rows)

    input_cap = float(re.search(r'pin \("A"\).*?capacitance : ([0-9.]+)', body, re.S).group(1))
    repeaters[cell] = (input_cap, [(table("cell_rise"), table("rise_transition")),
                                   (table("cell_fall"), table("fall_transition"))])


def lookup(data, slew, load):
    slews, loads, rows = data

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i, edge in enumerate(axis) if edge > value), len(axis)) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, a = bracket(slews, slew)
    j, b = bracket(loads, load)
    return ((1 - a) * (1 - b) * rows[i][j] + a * (1 - b) * rows[i + 1][j]
            + (1 - a) * b * rows[i][j + 1] + a * b * rows[i + 1][j + 1])


def chain_delay(length, count, input_cap, arcs):
    # Equal segments, one repeater driving each into the next repeater's
    # input; ns, worse of rise and fall
    segment = length / count
    wire_r = resistance * segment / 1e3
    wire_c = capacitance * segment / 1e3
    total = 0.0
    for delays, transitions in arcs:
        slew, arc = first_slew, 0.0
        for _ in range(count):
            load = wire_c + input_cap
            elmore = wire_r * (wire_c / 2 + input_cap)
            arc += lookup(delays, slew, load) + elmore
            slew = math.hypot(lookup(transitions, slew, load), math.log(9) * elmore)
        total = max(total, arc)
    return total


def wire_delay(length):
    # Best repeater and segment count, less the same first repeater with no
    # wire, so that only what the wire adds is left
    best = None
    for cell, (input_cap, arcs) in repeaters.items():
        for count in range(1, 40):
            added = chain_delay(length, count, input_cap, arcs) - chain_delay(0.0, 1, input_cap, arcs)
            if best is None or added < best[0]:
                best = (added, count, cell)
    return best


first_slew = 0.3

# ============================================================================
# Areas and units
# ============================================================================

regions = {}
for line in open(regions_path):
    words = line.split()
    if len(words) > 5 and not line.startswith("#") and words[0] != "region":
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        regions[words[0]] = (x1, y1, x2, y2)


def centre(region):
    x1, y1, x2, y2 = regions[region]
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


unit_area = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    unit = ".".join(name.split(".")[:2]) if name.startswith("g_lane[") else name.split(".")[0]
    unit_area[unit] = unit_area.get(unit, 0.0) + inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


def span(*units):
    # Corner to corner of a square block at the placement density
    return 2 * math.sqrt(sum(unit_area[unit] for unit in units) / density)


hub = centre("hub")
lane_areas = setting("lane_areas").split()
farthest_lane = max(lane_areas, key=lambda area: distance(centre(area), hub))
lane_reach = distance(centre(farthest_lane), hub)

# ============================================================================
# Macro pins
# ============================================================================

sram_cell = setting("sram_cell")
address = []
reach = {}
read = []
registers = []
for inst in block.getInsts():
    if inst.getMaster().getName() != sram_cell:
        continue
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        box = iterm.getBBox()
        point = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if pin.startswith("addr1["):
            address.append((distance(point, hub), inst.getName().replace("\\", ""), pin))
            edge = {"0": "read", "1": "read", "7": "write", "8": "write"}.get(pin[6:-1], "side")
            key = (inst.getName().replace("\\", ""), inst.getOrient(), edge)
            reach[key] = max(reach.get(key, 0.0), distance(point, hub))
        if pin.startswith("dout1[") and iterm.getNet() is not None:
            for load in iterm.getNet().getITerms():
                if load.getInst() != inst and load.getInst().getMaster().isSequential():
                    other = load.getInst().getBBox()
                    place = ((other.xMin() + other.xMax()) / 2 / dbu, (other.yMin() + other.yMax()) / 2 / dbu)
                    read.append((distance(point, place), inst.getName().replace("\\", ""), pin))
                    registers.append((distance(place, hub), load.getInst().getName().replace("\\", "")))
address.sort(reverse=True)
read.sort(reverse=True)
registers.sort(reverse=True)

# ============================================================================
# Table
# ============================================================================

lane = span("g_lane[0].u_resample", "g_lane[0].u_compare")
edges = [
    (1, "gain product", lane, "corner to corner of one lane at the placement density"),
    (2, "residual", lane, "as edge 1"),
    (3, "error products", lane, "as edge 1"),
    (4, "lane products to the adder trees", lane_reach, f"{farthest_lane} to the hub, centre to centre"),
    (5, "loop filter", span("u_tracker"), "corner to corner of the tracker at the placement density"),
    (6, "address to the macros", address[0][0],
     f"hub centre to {address[0][1]}/{address[0][2]}; lane weights {lane_reach:.0f} um"),
    (7, "SRAM read", read[0][0], f"{read[0][1]}/{read[0][2]} to its read register"),
    (8, "crossbar, horizontal blend", registers[0][0] + lane_reach,
     f"{registers[0][1]} to the hub, then to {farthest_lane}"),
    (9, "vertical blend", lane, "as edge 1"),
]
print(f"# Written by flow/loop_wires.py from {database} and {regions_path}")
print(f"# {layer} at {resistance:.3f} ohm/um and {capacitance:.4f} fF/um; each segment driven by a repeater "
      f"at the slow corner, {first_slew} ns into the first")
print(f"{'edge':<5} {'work':<34} {'wire_um':>8} {'delay_ns':>9} {'segments':>9} {'repeater':<24}  path")
for edge, work, length, path in edges:
    delay, count, cell = wire_delay(length)
    print(f"{edge:<5} {work:<34} {length:8.0f} {delay:9.3f} {count:9d} {cell:<24}  {path}")

print()
print("# addr1 pins from the hub centre by macro edge, um")
print(f"{'macro':<24} {'orient':<7} {'read':>7} {'side':>7} {'write':>7}")
for name, orient in sorted({(name, orient) for name, orient, _ in reach}):
    print(f"{name:<24} {orient:<7} " + " ".join(f"{reach[(name, orient, edge)]:7.0f}" for edge in ("read", "side", "write")))
