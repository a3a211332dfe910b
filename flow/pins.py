# ----------------------------------------------------------------------------
# pins.py  Signal pin placement on the south and north edges
# ----------------------------------------------------------------------------

import bisect
import re
import sys

import odb
from openroad import Design, Tech

source_odb, target_odb = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source_odb)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def expand(names):
    # s_axis_tdata[0:63] stands for the bits in that order
    ports = []
    for name in names.split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not bus:
            ports.append(name)
            continue
        first, last = int(bus.group(2)), int(bus.group(3))
        step = 1 if last >= first else -1
        ports += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    return ports


block = design.getBlock()
layers = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layer = layers.findLayer(setting("pin_layer_horizontal"))
tracks = sorted(block.findTrackGrid(layer).getGridX())
pin_width = round(float(setting("pin_width")) * dbu)
pin_depth = round(float(setting("pin_depth")) * dbu)
inset = round(float(setting("pin_edge_inset")) * dbu)
north_pitch = round(float(setting("north_pin_pitch")) * dbu)


def nearest_track(x):
    index = bisect.bisect_left(tracks, x)
    candidates = tracks[max(index - 1, 0):index + 1]
    return min(candidates, key=lambda track: abs(track - x))


def place(name, x, edge):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"pins: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    x = nearest_track(x)
    if edge == "south":
        y1, y2 = die.yMin(), die.yMin() + pin_depth
    else:
        y1, y2 = die.yMax() - pin_depth, die.yMax()
    odb.dbBox_create(pin, layer, x - pin_width // 2, y1, x + pin_width // 2, y2)
    pin.setPlacementStatus("FIRM")
    return edge, x


placed = {}

# ============================================================================
# South edge
# ============================================================================

south = expand(setting("south_pins"))
left, right = die.xMin() + inset, die.xMax() - inset
pitch = (right - left) / (len(south) - 1)
for index, name in enumerate(south):
    placed[name] = place(name, round(left + index * pitch), "south")

# ============================================================================
# North edge
# ============================================================================

# The two gaps that border the centre-top macro take the clock and scan
# groups, so that no north pin stands over a macro.
sram_cell = setting("sram_cell")
spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax())
               for inst in block.getInsts() if inst.getMaster().getName() == sram_cell)
centre = (core.xMin() + core.xMax()) // 2
stack = min(spans, key=lambda span: abs((span[0] + span[1]) // 2 - centre))
west_gap = (max(right_edge for left_edge, right_edge in spans if right_edge <= stack[0]), stack[0])
east_gap = (stack[1], min(left_edge for left_edge, right_edge in spans if left_edge >= stack[1]))

for names, gap in ((setting("north_west_pins"), west_gap), (setting("north_east_pins"), east_gap)):
    group = expand(names)
    middle = (gap[0] + gap[1]) // 2
    start = middle - (len(group) - 1) * north_pitch // 2
    if start <= gap[0] or start + (len(group) - 1) * north_pitch >= gap[1]:
        sys.exit("pins: north group does not fit its channel")
    for index, name in enumerate(group):
        placed[name] = place(name, start + index * north_pitch, "north")

# ============================================================================
# Completeness
# ============================================================================

signals = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
missing = sorted(set(signals) - set(placed))
if missing:
    sys.exit(f"pins: no place for {' '.join(missing)}")
if len(set(placed.values())) != len(placed):
    sys.exit("pins: two pins on one track of one edge")

print(f"pins: {len(south)} south at {pitch / dbu:.2f} um, {len(placed) - len(south)} north")
design.writeDb(target_odb)
