# ----------------------------------------------------------------------------
# macros.py  Template store macro placement and channel blockages
# ----------------------------------------------------------------------------

import math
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


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = round(float(setting("manufacturing_grid")) * dbu)
site = round(float(setting("site_width")) * dbu)
halo = round(float(setting("macro_halo")) * dbu)
clearance = round(float(setting("macro_edge_clearance")) * dbu)
channel = round(float(setting("macro_channel")) * dbu)
mouth = round(float(setting("channel_mouth")) * dbu)
row_pitch = round(float(setting("macro_row_pitch")) * dbu)
row_offset = round(float(setting("macro_row_offset")) * dbu)
core = block.getCoreArea()


def top_edge_below(limit):
    # Highest permitted top edge at or below the limit
    return (limit - row_offset) // row_pitch * row_pitch + row_offset


def site_above(x):
    return core.xMin() + math.ceil((x - core.xMin()) / site) * site


def site_below(x):
    return core.xMin() + (x - core.xMin()) // site * site


# ============================================================================
# Banks
# ============================================================================

sram_cell = setting("sram_cell")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == sram_cell:
        macros[inst.getName().replace("\\", "").split(".")[-1]] = inst

plan = setting("macro_plan").split()
plan = [(plan[index], plan[index + 1], int(plan[index + 2]), plan[index + 3]) for index in range(0, len(plan), 4)]
missing = sorted({bank for bank, _, _, _ in plan} ^ set(macros))
if missing:
    sys.exit(f"macros: plan and netlist differ in {' '.join(missing)}")

master = next(iter(macros.values())).getMaster()
width, height = master.getWidth(), master.getHeight()

# ============================================================================
# Grid
# ============================================================================

# Three levels from the north edge down, each top edge on the permitted
# offsets, with one channel between levels.
tops = []
limit = core.yMax() - clearance
for level in range(3):
    top = top_edge_below(limit)
    tops.append(top)
    limit = top - height - channel
bottoms = [top - height for top in tops]
if bottoms[2] - core.yMin() < clearance:
    sys.exit("macros: the core is too low for three macro levels")

columns = {
    "west": site_above(core.xMin() + clearance),
    "centre": site_below((core.xMin() + core.xMax() - width) // 2),
    "east": site_below(core.xMax() - clearance - width),
}
west_x, centre_x, east_x = columns["west"], columns["centre"], columns["east"]
placements = [(macros[bank], columns[column], bottoms[level], orient) for bank, column, level, orient in plan]

for inst, x, y, orient in placements:
    if x % grid or y % grid:
        sys.exit(f"macros: {inst.getName()} is off the manufacturing grid")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    print(f"macros: {inst.getName():40s} {x / dbu:9.2f} {y / dbu:9.2f} {orient}")

# ============================================================================
# Soft blockages
# ============================================================================

# Keep global placement out of the channels and their mouths, where the
# macro pins need the routing. Buffers may still be legalized there.
def soft_blockage(x1, y1, x2, y2):
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    blockage.setSoft()


column_right = west_x + width
column_left = east_x
for lower, upper in ((bottoms[2], bottoms[1]), (bottoms[1], bottoms[0])):
    soft_blockage(core.xMin(), lower + height, column_right + mouth, upper)
    soft_blockage(column_left - mouth, lower + height, core.xMax(), upper)

soft_blockage(core.xMin(), bottoms[2] - halo, west_x, core.yMax())
soft_blockage(east_x + width, bottoms[2] - halo, core.xMax(), core.yMax())

# The two corners where the lower gaps open onto the south band beside
# the centre-bottom macro. Run M's global route overflowed at the
# south-west one (usage 32 against a capacity of 14 in one routing
# cell), where the nets of the fit units that spread into the lower west
# gap turn under the macro beside its write pins (run record
# pnr-centre). Global placement keeps out of a square this deep beyond
# the halo, above and below the macro's lower edge, so the cells of the
# pin side of the corner leave their routing tracks to the turning nets.
corner = round(float(setting("gap_corner")) * dbu)
bottom_centre = [(x, y) for inst, x, y, orient in placements if x == centre_x and y == bottoms[2]]
if len(bottom_centre) != 1:
    sys.exit("macros: no single centre-bottom macro for the gap corners")
centre_bottom_y = bottom_centre[0][1]
soft_blockage(centre_x - halo - corner, centre_bottom_y - halo - corner, centre_x, centre_bottom_y + corner)
soft_blockage(centre_x + width, centre_bottom_y - halo - corner, centre_x + width + halo + corner,
              centre_bottom_y + corner)
print(f"macros: gap corners of {corner / dbu:.1f} um beside the centre-bottom macro")

# A strip without rows under the centre-bottom macro's halo. The
# repair's buffers on nets between the middle and the band were legalized
# out of the macro into the top band rows under it, and their nets ran
# along the macro's lower edge: the trial route of run F, and of its tree
# with the detour buffers, overflowed there and across the macro's lower
# part (run record pnr-link). Without cells, the strip is a corridor for
# those nets and for the macro's write pins.
strip = round(float(setting("centre_under_strip")) * dbu)
under_strip = (centre_x - halo, centre_bottom_y - halo - strip, centre_x + width + halo, centre_bottom_y - halo)
print(f"macros: a strip of {strip / dbu:.1f} um without rows under the centre-bottom macro's halo")

# Areas without rows hold no cell, and global placement already keeps out
# of them, so legalization never has to empty them. These are the strips
# between the top macros and the north core edge: the nets between the
# two gaps route through the strip above the centre macro, and
# legalization once moved 205 cells there (run record pnr-second-pass).
# Each row that reaches into one of them keeps only its spans outside.
keepouts = [
    (core.xMin(), tops[0], column_right, core.yMax()),
    (centre_x, tops[0], centre_x + width, core.yMax()),
    (column_left, tops[0], core.xMax(), core.yMax()),
    under_strip,
]
cut_rows = 0
for row in list(block.getRows()):
    box = row.getBBox()
    strips = [(x1, x2) for x1, y1, x2, y2 in keepouts if box.yMin() < y2 and box.yMax() > y1]
    if not strips:
        continue
    site = row.getSite()
    pitch = row.getSpacing()
    origin_x, origin_y = row.getOrigin()
    count = row.getSiteCount()
    spans = []
    start = None
    for index in range(count):
        left = origin_x + index * pitch
        right = left + site.getWidth()
        blocked = any(left < high and right > low for low, high in strips)
        if not blocked and start is None:
            start = index
        if blocked and start is not None:
            spans.append((start, index))
            start = None
    if start is not None:
        spans.append((start, count))
    name = row.getName()
    orient = row.getOrient()
    direction = row.getDirection()
    odb.dbRow_destroy(row)
    cut_rows += 1
    for part, (first, end) in enumerate(spans):
        odb.dbRow_create(block, f"{name}_{part}", site, origin_x + first * pitch, origin_y,
                         orient, direction, end - first, pitch)
print(f"macros: {cut_rows} rows cut under the north strips and the centre-bottom strip")

design.writeDb(target_odb)
