# ----------------------------------------------------------------------------
# guides.py  Read registers and unit guides before global placement
# ----------------------------------------------------------------------------

import random
import re
import sys

import odb
from openroad import Design, Tech

source_odb, target_odb = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common.tcl")
design.evalTclString(f"load_stage {source_odb}")


def setting(name):
    return design.evalTclString(f"set {name}")


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = round(float(setting("macro_halo")) * dbu)
random.seed(int(setting("random_seed")))

# ============================================================================
# Netlist clean-up
# ============================================================================

# Synthesis buffers high-fanout nets as long chains (the shared phase
# weights of all eight lanes among them). They are removed here, so the
# repair after placement builds balanced trees from the placed loads.
design.evalTclString("remove_buffers")
design.evalTclString("buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# ============================================================================
# Read registers
# ============================================================================

# Each macro's read register stands in the rows just outside its halo on
# the read edge, in the order of the dout1 pins, so that the half cycle
# after the falling edge holds only the macro and a short wire. A macro
# mirrored about x (MX, R180) has its read edge at the bottom.
rows = {}
for row in block.getRows():
    rows.setdefault(row.getBBox().yMin(), []).append(row)
row_height = round(float(setting("row_height")) * dbu)
site_width = round(float(setting("site_width")) * dbu)


def row_at(y, x_low, x_high):
    for row in rows.get(y, []):
        box = row.getBBox()
        if box.xMin() <= x_low and box.xMax() >= x_high:
            return row
    return None


# Cells already fixed in the rows (taps) keep their sites.
occupied = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


def free_from(y, x, width):
    moved = True
    while moved:
        moved = False
        for low, high in occupied.get(y, []):
            if x < high and x + width > low:
                x = core.xMin() + (high - core.xMin() + site_width - 1) // site_width * site_width
                moved = True
    return x


# The electrical repair may size a fixed register up in place, so each
# register keeps the width of the widest cell of its family.
family_widths = {}
for library in design.getDb().getLibs():
    for master in library.getMasters():
        family = re.sub(r"_\d+$", "", master.getName())
        family_widths[family] = max(family_widths.get(family, 0), master.getWidth())


def reserved_width(master):
    return family_widths[re.sub(r"_\d+$", "", master.getName())]


placed_registers = 0
register_starts = set()
for macro in sorted(macros, key=lambda inst: inst.getName()) if int(setting("place_read_registers")) else []:
    registers = []
    for iterm in macro.getITerms():
        match = re.fullmatch(r"dout1\[(\d+)\]", iterm.getMTerm().getName())
        net = iterm.getNet()
        if not match or net is None:
            continue
        loads = [load for load in net.getITerms()
                 if load.getInst() != macro and load.isInputSignal()
                 and load.getInst().getMaster().isSequential()]
        if len(loads) != 1:
            sys.exit(f"guides: {macro.getName()}/{iterm.getMTerm().getName()} drives "
                     f"{len(loads)} registers, expected one read register")
        pin_box = iterm.getBBox()
        x_pin = (pin_box.xMin() + pin_box.xMax()) // 2
        registers.append((x_pin, loads[0].getInst()))
    if len(registers) != 32:
        sys.exit(f"guides: {macro.getName()} has {len(registers)} read registers, expected 32")

    # Two rows, alternately, so that the registers keep pace with the
    # pins, whose pitch is below a scan flop's width.
    box = macro.getBBox()
    read_top = macro.getOrient() in ("R0", "MY")
    cursors = {}
    for order, (x_pin, register) in enumerate(sorted(registers, key=lambda pair: pair[0])):
        width = reserved_width(register.getMaster())
        level = order % 2
        while True:
            if read_top:
                y = box.yMax() + halo + level * row_height
            else:
                y = box.yMin() - halo - (level + 1) * row_height
            y = core.yMin() + (y - core.yMin() + row_height - 1) // row_height * row_height
            x = max(x_pin - width // 2, cursors.get(level, core.xMin()))
            x = core.xMin() + (x - core.xMin() + site_width - 1) // site_width * site_width
            x = free_from(y, x, width)
            row = row_at(y, x, x + width)
            if row is not None:
                break
            level += 2
            if level > 5:
                sys.exit(f"guides: no row beside the read edge of {macro.getName()}")
        register.setOrient(row.getOrient())
        register.setLocation(x, y)
        register.setPlacementStatus("FIRM")
        occupied.setdefault(y, []).append((x, x + width))
        register_starts.add((y, x))
        cursors[level] = x + width
        placed_registers += 1
print(f"guides: {placed_registers} read registers placed beside the dout1 edges")

# The band rows run on through the channel beside each macro, and global
# placement filled the stack channel's bands with 433 lane cells, which
# legalization then spread along their 1,229 um (run record pnr-rc).
# Within each macro's span and halo, the free band sites take fixed fill
# cells, so the rows and their wells stay whole. A slot is left free
# after every few registers for the registers' clock and antenna cells.
band_rows = {}
for macro in macros:
    box = macro.getBBox()
    span = (max(box.xMin() - halo, core.xMin()), min(box.xMax() + halo, core.xMax()))
    for iterm in macro.getITerms():
        if not re.fullmatch(r"dout1\[\d+\]", iterm.getMTerm().getName()) or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            inst = load.getInst()
            if inst.getPlacementStatus() == "FIRM" and not inst.getMaster().isBlock():
                band_rows.setdefault(inst.getLocation()[1], set()).add(span)

band_slot = int(setting("band_slot_sites")) * site_width
band_slot_every = int(setting("band_slot_every"))
fill_masters = sorted((design.getDb().findMaster(name) for name in setting("fill_cells").split()),
                      key=lambda master: -master.getWidth())
fill_count = 0
for y, spans in sorted(band_rows.items()):
    row = next((row for row in rows.get(y, []) if any(row.getBBox().xMin() <= low < row.getBBox().xMax()
                                                      for low, _ in spans)), None)
    if row is None:
        continue
    for low, high in sorted(spans):
        low = core.xMin() + (low - core.xMin() + site_width - 1) // site_width * site_width
        blocked = sorted((a, b) for a, b in occupied.get(y, []) if b > low and a < high)
        registers_passed = 0
        x = low
        for a, b in blocked + [(high, high)]:
            end = min(a, high)
            if registers_passed and registers_passed % band_slot_every == 0:
                x += band_slot
            while x < end:
                master = next((m for m in fill_masters if x + m.getWidth() <= end), None)
                if master is None:
                    break
                fill = odb.dbInst_create(block, master, f"band_fill_{fill_count}")
                fill.setOrient(row.getOrient())
                fill.setLocation(x, y)
                fill.setPlacementStatus("FIRM")
                fill_count += 1
                x += master.getWidth()
            if (y, a) in register_starts:
                registers_passed += 1
            x = max(x, b)
print(f"guides: {fill_count} fill cells fix the free band sites of {len(band_rows)} band rows")

# ============================================================================
# Unit areas
# ============================================================================

# The open middle between the columns and the two centre macros, with
# the gaps above and below it, holds the loop logic: the tracker, the
# address generator and both crossbars in a hub at its centre, and the
# lanes around the hub. The band under the lowest macros holds the other
# units along the stream pins.
west_right = max(inst.getBBox().xMax() for inst in macros
                 if inst.getBBox().xMax() < core.xMin() + core.dx() // 3) + halo
east_left = min(inst.getBBox().xMin() for inst in macros
                if inst.getBBox().xMin() > core.xMin() + 2 * core.dx() // 3) - halo
centre_macros = [inst for inst in macros if west_right < inst.getBBox().xMin() and inst.getBBox().xMax() < east_left]
centre_left = min(inst.getBBox().xMin() for inst in centre_macros) - halo
centre_right = max(inst.getBBox().xMax() for inst in centre_macros) + halo
middle_low = min(inst.getBBox().yMax() for inst in centre_macros) + halo
middle_high = max(inst.getBBox().yMin() for inst in centre_macros) - halo
band_top = min(inst.getBBox().yMin() for inst in macros) - halo
if len(centre_macros) != 2 or middle_high <= middle_low:
    sys.exit("guides: no open middle between two centre macros")

hub_half = round(float(setting("hub_width")) * dbu) // 2
hub_centre = (west_right + east_left) // 2
hub_left, hub_right = hub_centre - hub_half, hub_centre + hub_half
middle_y = (middle_low + middle_high) // 2
areas = {
    "hub": (hub_left, middle_low, hub_right, middle_high),
    "west_flank_upper": (west_right, middle_y, hub_left, middle_high),
    "west_flank_lower": (west_right, middle_low, hub_left, middle_y),
    "east_flank_upper": (hub_right, middle_y, east_left, middle_high),
    "east_flank_lower": (hub_right, middle_low, east_left, middle_y),
    "upper_west_gap": (west_right, middle_high, centre_left, core.yMax()),
    "lower_west_gap": (west_right, band_top, centre_left, middle_low),
    "upper_east_gap": (centre_right, middle_high, east_left, core.yMax()),
    "lower_east_gap": (centre_right, band_top, east_left, middle_low),
}
lane_count = int(setting("lane_count"))
lane_areas = setting("lane_areas").split()
if len(lane_areas) != lane_count:
    sys.exit(f"guides: {len(lane_areas)} lane areas for {lane_count} lanes")
for lane, area in enumerate(lane_areas):
    areas[f"lane{lane}"] = areas[area]

band_parts = setting("band_parts").split()

guides = []
for line in setting("unit_guides").splitlines():
    words = line.split()
    if len(words) != 2:
        continue
    pattern, area = words
    if "{lane}" in pattern:
        for lane in range(lane_count):
            guides.append((pattern.replace("{lane}", str(lane)), area.replace("{lane}", str(lane))))
    else:
        guides.append((pattern, area))
for pattern, area in guides:
    if area not in areas and area not in band_parts:
        sys.exit(f"guides: unknown area {area} for {pattern}")
expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern, _ in guides]

# ============================================================================
# Units by name
# ============================================================================

movable = [inst for inst in block.getInsts()
           if not inst.getMaster().isBlock() and inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER")]
unit_of = [None] * len(movable)
counts = {pattern: 0 for pattern, _ in guides}
unit_area = {pattern: 0 for pattern, _ in guides}
for number, inst in enumerate(movable):
    name = inst.getName().replace("\\", "")
    for guide, expression in enumerate(expressions):
        if expression.fullmatch(name):
            unit_of[number] = guide
            pattern = guides[guide][0]
            counts[pattern] += 1
            unit_area[pattern] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
            break
for pattern, area in guides:
    if counts[pattern] == 0:
        sys.exit(f"guides: {pattern} matches no instance")

# The band is cut west to east into its parts in proportion to their
# units' area, so that every part is planned at the same density.
part_area = {part: sum(unit_area[pattern] for pattern, area in guides if area == part) for part in band_parts}
total = sum(part_area.values())
left = core.xMin()
for part in band_parts:
    right = left + round(core.dx() * part_area[part] / total) if part != band_parts[-1] else core.xMax()
    areas[part] = (left, core.yMin(), right, band_top)
    left = right

# ============================================================================
# Planned density
# ============================================================================

# Each area against the cells planned for it, before any repair. Fixed
# cells inside it (taps, read registers and band fill) count as well.
fixed_area = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    for area, (x1, y1, x2, y2) in areas.items():
        if area.startswith("lane"):
            continue
        if x1 <= box.xMin() < x2 and y1 <= box.yMin() < y2:
            fixed_area[area] = fixed_area.get(area, 0) + box.getDX() * box.getDY()
planned = {}
for pattern, area in guides:
    region = lane_areas[int(area[4:])] if area.startswith("lane") else area
    planned.setdefault(region, []).append(pattern)
limit = float(setting("region_density_limit"))
over = []
report = open(f"{setting('report_dir')}/regions.txt", "w")
report.write("# Written by flow/guides.py before global placement; areas in um2\n")
report.write(f"{'region':<18} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'area':>10} {'units':>10} "
             f"{'fixed':>8} {'density':>8}  units\n")
for region, patterns in planned.items():
    x1, y1, x2, y2 = areas[region]
    size = (x2 - x1) * (y2 - y1)
    cells = sum(unit_area[pattern] for pattern in patterns)
    fixed = fixed_area.get(region, 0)
    density = (cells + fixed) / size
    if density > limit:
        over.append(region)
    report.write(f"{region:<18} {x1 / dbu:8.1f} {y1 / dbu:8.1f} {x2 / dbu:8.1f} {y2 / dbu:8.1f} "
                 f"{size / dbu / dbu:10.0f} {cells / dbu / dbu:10.0f} {fixed / dbu / dbu:8.0f} "
                 f"{100 * density:7.1f}%  {' '.join(patterns)}\n")
report.close()
for pattern, area in guides:
    print(f"guides: {pattern:24s} {area:18s} {counts[pattern]:6d} instances "
          f"{unit_area[pattern] / dbu / dbu:10.0f} um2")
if over:
    sys.exit(f"guides: {' '.join(over)} planned above {100 * limit:.0f}%")

# ============================================================================
# Starting positions
# ============================================================================

# Each instance named for a unit starts at a random point of its unit's
# area, and every other movable cell at the mean of its nets' centres,
# found by repeated averaging. Global placement starts from these
# positions, so the units keep their areas while the cells spread.
index = {inst.getName(): number for number, inst in enumerate(movable)}
position_x = [0.0] * len(movable)
position_y = [0.0] * len(movable)
anchored = [False] * len(movable)
for number, guide in enumerate(unit_of):
    if guide is None:
        continue
    x1, y1, x2, y2 = areas[guides[guide][1]]
    position_x[number] = random.uniform(x1, x2)
    position_y[number] = random.uniform(y1, y2)
    anchored[number] = True

if not int(setting("place_unit_guides")):
    print("guides: unit guides off, global placement starts from its own initial placement")
else:
    max_fanout = int(setting("guide_net_fanout"))
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = []
        fixed = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            number = index.get(inst.getName())
            if number is None:
                box = inst.getBBox()
                fixed.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            else:
                members.append(number)
        for bterm in net.getBTerms():
            found, x, y = bterm.getFirstPinLocation()
            if found:
                fixed.append((x, y))
        if 2 <= len(members) + len(fixed) <= max_fanout and members:
            nets.append((members, fixed))

    centre_x, centre_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
    for number in range(len(movable)):
        if not anchored[number]:
            position_x[number], position_y[number] = centre_x, centre_y

    for iteration in range(int(setting("guide_iterations"))):
        sum_x = [0.0] * len(movable)
        sum_y = [0.0] * len(movable)
        weight = [0] * len(movable)
        for members, fixed in nets:
            net_x = sum(position_x[number] for number in members) + sum(point[0] for point in fixed)
            net_y = sum(position_y[number] for number in members) + sum(point[1] for point in fixed)
            size = len(members) + len(fixed)
            net_x /= size
            net_y /= size
            for number in members:
                sum_x[number] += net_x
                sum_y[number] += net_y
                weight[number] += 1
        for number in range(len(movable)):
            if not anchored[number] and weight[number]:
                position_x[number] = sum_x[number] / weight[number]
                position_y[number] = sum_y[number] / weight[number]

    for number, inst in enumerate(movable):
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = min(max(round(position_x[number]) - width // 2, core.xMin()), core.xMax() - width)
        y = min(max(round(position_y[number]) - height // 2, core.yMin()), core.yMax() - height)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    print(f"guides: {sum(anchored)} of {len(movable)} movable cells anchored to unit areas")

design.writeDb(target_odb)
