# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

database = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
sram_cell = setting("sram_cell")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_cell]
halo = round(number("macro_halo") * dbu)
results = []


def check(name, passed, detail=""):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")


def expand(names):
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


def keepout(inst):
    box = inst.getBBox()
    return (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
            min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))


# ============================================================================
# Utilization
# ============================================================================

# The requirement holds utilization at RTL freeze, where it sized the
# outline: the floorplan database's cells (synthesized netlist, scan
# twins and taps) with the repair allowance of the sizing, over the core
# less each macro with its halo. The placed design, with every repair and
# clock buffer, is held to the same target. CI checks a legalized global
# placement without the repair (CHECK_REPAIRED=0), where the placed figure
# says nothing, so there it is reported and not judged.
def cell_area_of(source):
    cells = taps = 0
    for inst in source.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or "decap" in master.getName():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getName() == setting("tap_cell"):
            taps += area
        else:
            cells += area
    return cells, taps


free_area = core.dx() * core.dy()
for inst in macros:
    x1, y1, x2, y2 = keepout(inst)
    free_area -= (x2 - x1) * (y2 - y1)
target = number("core_utilization")
tolerance = number("utilization_tolerance")

floorplan_path = os.path.join(os.path.dirname(database), "2_floorplan.odb")
floorplan_db = odb.dbDatabase.create()
floorplan_block = None
if os.path.exists(floorplan_path):
    odb.read_db(floorplan_db, floorplan_path)
    floorplan_block = floorplan_db.getChip().getBlock()
if floorplan_block is None:
    check("utilization at freeze", False, f"no floorplan database {floorplan_path}")
else:
    cells, taps = cell_area_of(floorplan_block)
    planned = (cells * (1.0 + number("repair_fraction")) + taps) / free_area
    check("utilization at freeze", abs(planned - target) <= tolerance,
          f"{100 * planned:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f} "
          f"(netlist and taps, {100 * number('repair_fraction'):.0f}% repair allowance)")

cells, taps = cell_area_of(block)
utilization = (cells + taps) / free_area
detail = f"{100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}"
if os.environ.get("CHECK_REPAIRED", "1") == "0":
    print(f"SKIP  {'placed utilization':<34} {detail}, not judged: the database holds no repair")
else:
    check("placed utilization", abs(utilization - target) <= tolerance, detail)

# The outline of RTL freeze: the core of the flow settings, and the die
# against the locked goal and the requirement's 1.6:1 with the long edge
# south, so that an edit of the settings alone cannot pass.
with open("signoff/tce.limits.toml", "rb") as limits_file:
    die_goal = [goal for goal in tomllib.load(limits_file).get("goal", []) if goal.get("figure") == "die_area_um2"]
die_area = die.dx() * die.dy() / dbu / dbu
aspect = die.dx() / die.dy()
check("outline of RTL freeze",
      abs(core.dx() / dbu - number("core_width_fixed")) < 0.01
      and abs(core.dy() / dbu - number("core_height_fixed")) < 0.01
      and len(die_goal) == 1 and abs(die_area - die_goal[0]["max"]) <= 1.0
      and abs(aspect - number("core_aspect")) <= 0.02,
      f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {die_area:.0f} um2, aspect {aspect:.3f}")

# ============================================================================
# Macros
# ============================================================================

check("macro count", len(macros) == int(setting("sram_count")), f"{len(macros)}")

grid = round(number("manufacturing_grid") * dbu)
row_pitch = round(number("macro_row_pitch") * dbu)
row_offset = round(number("macro_row_offset") * dbu)
allowed = setting("allowed_orientations").split()
clearance = round(number("macro_edge_clearance") * dbu)
channel = round(number("macro_channel") * dbu)

bad = [inst.getName() for inst in macros if inst.getOrient() not in allowed]
check("macro orientation", not bad, " ".join(bad))

bad = [inst.getName() for inst in macros
       if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid
       or (inst.getBBox().yMax() - row_offset) % row_pitch]
check("macro grid and top edge", not bad, " ".join(bad))

bad = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
check("macro fixed", not bad, " ".join(bad))

bad = []
for inst in macros:
    box = inst.getBBox()
    if min(box.xMin() - core.xMin(), box.yMin() - core.yMin(),
           core.xMax() - box.xMax(), core.yMax() - box.yMax()) < clearance:
        bad.append(inst.getName())
check("macro clearance to core edge", not bad, " ".join(bad))

bad = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        if max(gap_x, gap_y) < clearance:
            bad.append(f"{first.getName()}/{second.getName()}")
check("macro clearance to neighbours", not bad, " ".join(bad))

bad = []
for inst in macros:
    box = inst.getHalo()
    if box is None or (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != (halo,) * 4:
        bad.append(inst.getName())
check("macro halo", not bad, " ".join(bad))

# ============================================================================
# Arrangement and channels
# ============================================================================

# dout1 leaves the north edge in R0 and MY and the south edge in MX and
# R180; addr1 and csb1 sit on the east edge in R0 and MX.
def read_edge(inst):
    return "north" if inst.getOrient() in ("R0", "MY") else "south"


def address_side(inst):
    return "east" if inst.getOrient() in ("R0", "MX") else "west"


def group(inst):
    name = inst.getName().replace("\\", "")
    if re.search(setting("sram_even_pattern"), name):
        return "even"
    if re.search(setting("sram_odd_pattern"), name):
        return "odd"
    return "none"


def bank(inst):
    return inst.getName().replace("\\", "").split(".")[-1]


# Columns west to east and levels north to south, as the macros stand
xs = sorted({inst.getLocation()[0] for inst in macros})
ys = sorted({inst.getLocation()[1] for inst in macros}, reverse=True)
column_names = dict(zip(xs, ("west", "centre", "east"))) if len(xs) == 3 else {}
plan = setting("macro_plan").split()
plan = {plan[index]: (plan[index + 1], int(plan[index + 2]), plan[index + 3]) for index in range(0, len(plan), 4)}
bad = []
for inst in macros:
    x, y = inst.getLocation()
    found = (column_names.get(x), ys.index(y), inst.getOrient())
    if plan.get(bank(inst)) != found:
        bad.append(f"{bank(inst)} {found[0]} {found[1]} {found[2]}")
check("macro grid and orientations", len(xs) == 3 and len(ys) == 3 and not bad,
      f"{len(xs)} columns, {len(ys)} levels {' '.join(bad)}")

columns = {}
for inst in macros:
    columns.setdefault(column_names.get(inst.getLocation()[0]), []).append(inst)
for members in columns.values():
    members.sort(key=lambda inst: inst.getLocation()[1])
layout_ok = sorted(len(members) for members in columns.values()) == [2, 3, 3] and None not in columns
if layout_ok:
    west, centre, east = columns["west"], columns["centre"], columns["east"]
    layout_ok = (all(group(inst) == "even" for inst in west) and all(group(inst) == "odd" for inst in east)
                 and group(centre[0]) == "odd" and group(centre[1]) == "even")
check("macro columns", layout_ok, "even west, odd east, even over odd in the centre")

if layout_ok:
    bad = [inst.getName() for inst in west if address_side(inst) != "east"]
    bad += [inst.getName() for inst in east if address_side(inst) != "west"]
    bad += [inst.getName() for inst in centre if address_side(inst) != ("west" if group(inst) == "even" else "east")]
    check("read address sides", not bad, " ".join(bad))

    # Each read edge faces a channel of its column or, in the centre, the
    # open middle; none faces a core edge or the band under the macros.
    bad = []
    for members in (west, centre, east):
        for place, inst in enumerate(members):
            neighbour = place + 1 if read_edge(inst) == "north" else place - 1
            if not 0 <= neighbour < len(members):
                bad.append(f"{inst.getName()} {read_edge(inst)}")
                continue
            a, b = inst.getBBox(), members[neighbour].getBBox()
            if max(b.yMin() - a.yMax(), a.yMin() - b.yMax()) < channel:
                bad.append(f"{inst.getName()}/{members[neighbour].getName()}")
    open_middle = centre[1].getBBox().yMin() - centre[0].getBBox().yMax() - 2 * halo
    check("read edges face channels", not bad and read_edge(centre[0]) == "north" and read_edge(centre[1]) == "south",
          f"open middle {open_middle / dbu:.1f} um high {' '.join(bad)}")

    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    bad = []
    for members in (west, east):
        for lower, upper in zip(members, members[1:]):
            low, high = lower.getBBox().yMax(), upper.getBBox().yMin()
            covered = any(box.yMin() <= low and box.yMax() >= high
                          and box.xMin() <= lower.getBBox().xMin() and box.xMax() >= lower.getBBox().xMax()
                          for box in soft)
            if not covered:
                bad.append(f"{lower.getName()}/{upper.getName()}")
    check("soft blockage over channels", not bad, " ".join(bad))

bad = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        x1, y1, x2, y2 = keepout(macro)
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            bad.append(inst.getName())
            break
check("no cell in a keep-out", not bad, f"{len(bad)} cells {' '.join(bad[:5])}")

# ============================================================================
# Read registers
# ============================================================================

# Each dout1 pin drives exactly one register, no farther from the pin than
# the halo, the register band and a register width.
reach = round(number("read_register_reach") * dbu)
bad = []
for macro in macros:
    for iterm in macro.getITerms():
        if not re.fullmatch(r"dout1\[\d+\]", iterm.getMTerm().getName()):
            continue
        net = iterm.getNet()
        loads = [] if net is None else [load.getInst() for load in net.getITerms()
                                        if load.getInst() != macro and load.isInputSignal()
                                        and load.getInst().getMaster().isSequential()]
        pin = iterm.getBBox()
        if len(loads) != 1:
            bad.append(f"{macro.getName()}/{iterm.getMTerm().getName()}:{len(loads)}")
            continue
        box = loads[0].getBBox()
        distance = (abs((box.xMin() + box.xMax()) - (pin.xMin() + pin.xMax())) // 2
                    + abs((box.yMin() + box.yMax()) - (pin.yMin() + pin.yMax())) // 2)
        if distance > reach:
            bad.append(f"{loads[0].getName()}:{distance / dbu:.0f}um")
check("read registers beside dout1", not bad, f"{len(bad)} {' '.join(bad[:3])}")

# ============================================================================
# Pins
# ============================================================================

pin_layers = {setting("pin_layer_horizontal"), setting("pin_layer_vertical")}


def pin_box(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    pins = list(bterm.getBPins())
    if len(pins) != 1:
        return None
    boxes = list(pins[0].getBoxes())
    return boxes[0] if len(boxes) == 1 else None


south = expand(setting("south_pins"))
boxes = [pin_box(name) for name in south]
missing = [name for name, box in zip(south, boxes) if box is None]
check("south pins placed", not missing, " ".join(missing[:5]))
if not missing:
    on_edge = all(box.yMin() == die.yMin() for box in boxes)
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    check("south pins in order", on_edge and all(a < b for a, b in zip(xs, xs[1:])), f"{len(south)} pins")

north = expand(setting("north_west_pins")) + expand(setting("north_east_pins"))
boxes = {name: pin_box(name) for name in north}
bad = [name for name, box in boxes.items() if box is None or box.yMax() != die.yMax()]
check("north pins on the north edge", not bad, " ".join(bad))

spans = [(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros]
centre_x = (core.xMin() + core.xMax()) // 2
bad = []
for name in ("clk_core", "clk_pix"):
    box = boxes.get(name)
    if box is None or any(low <= (box.xMin() + box.xMax()) // 2 <= high for low, high in spans):
        bad.append(name)
if not bad and not boxes["clk_pix"].xMax() < centre_x < boxes["clk_core"].xMin():
    bad.append("clk_pix west of clk_core")
check("clock pins over the gaps", not bad, " ".join(bad))

bad = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        bad += [bterm.getName() for box in pin.getBoxes() if box.getTechLayer().getName() not in pin_layers]
check("signal pin layers", not bad, " ".join(bad[:5]))

# ============================================================================
# Routing layers
# ============================================================================

with open("signoff/tce.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)
routing = limits["routing"]
check("signal layer limit", setting("signal_layer_max") == routing["top_layer"]
      and setting("clock_layer_max") == routing["top_layer"], setting("signal_layer_max"))
check("supply layer limit", setting("supply_layer_max") == routing["top_supply_layer"], setting("supply_layer_max"))

layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers()}
top_signal = layer_order[routing["top_layer"]]
top_supply = layer_order[routing["top_supply_layer"]]

bad = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_supply:
                bad.add(net.getName())
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_signal:
            bad.add(net.getName())
            break
        opcode = decoder.next()
check("wires within layer limits", not bad, " ".join(sorted(bad)[:5]))

# ============================================================================
# Scan chains
# ============================================================================

scan_masters = set(design.evalTclString("array get scan_twin").split()[1::2])
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]


def clock_sinks(port_name):
    sinks, seen = set(), set()
    bterm = block.findBTerm(port_name)
    pending = [bterm.getNet()] if bterm and bterm.getNet() else []
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() in scan_masters:
                if iterm.getMTerm().getName() == "CLK":
                    sinks.add(inst.getName())
                continue
            pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return sinks


domain_of = {}
for domain in ("pix", "core"):
    for name in clock_sinks(setting(f"scan_domain_port({domain})")):
        domain_of.setdefault(name, domain)


def first_stage(inst):
    net = inst.findITerm("D").getNet()
    if net is None or net.getBTerms():
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            if driver.getMaster().getName() == setting("tie_low_cell"):
                return True
            if domain_of.get(driver.getName(), domain_of.get(inst.getName())) != domain_of.get(inst.getName()):
                return True
    return False


def is_buffer(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    name = inst.getMaster().getName()
    return len(inputs) == 1 and len(outputs) == 1 and re.search(r"__(buf|clkbuf|dlygate|dlymetal)", name)


scan_out_prefix = setting("scan_out_port") + "["


def successors(net):
    # Scan inputs and ports reached from a net through buffers only
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bterm.getName()) for bterm in current.getBTerms()
                  if bterm.getName().startswith(scan_out_prefix)]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() in scan_masters and iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif is_buffer(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


chained = set()
lengths = {"core": [], "pix": []}
problems = []
stitched = any(kind == "flop" for kind, _ in successors(block.findBTerm(f"{setting('scan_in_port')}[0]").getNet()))
for domain in ("core", "pix"):
    for chain in (int(index) for index in setting(f"scan_chains({domain})").split()):
        net = block.findBTerm(f"{setting('scan_in_port')}[{chain}]").getNet()
        members = []
        while True:
            steps = successors(net)
            flops = [target for kind, target in steps if kind == "flop"]
            ports = [target for kind, target in steps if kind == "port"]
            if len(flops) == 1 and not ports:
                members.append(flops[0])
                net = flops[0].findITerm("Q").getNet()
                continue
            break
        end = f"{setting('scan_out_port')}[{chain}]"
        if stitched and not (len(ports) == 1 and ports[0] == end and not flops):
            problems.append(f"chain {chain} does not end on {end}")
        if any(domain_of.get(inst.getName()) != domain for inst in members):
            problems.append(f"chain {chain} leaves the {domain} domain")
        if members and first_stage(members[-1]):
            problems.append(f"chain {chain} ends on synchronizer stage {members[-1].getName()}")
        chained.update(inst.getName() for inst in members)
        lengths[domain].append(len(members))

if stitched:
    check("chains stitched", not problems, "; ".join(problems[:4]))
    unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    check("every scan flop chained", not unchained, f"{len(unchained)} left")
    balance = all(max(values) - min(values) <= 1 for values in lengths.values() if values)
    check("chains balanced per domain", balance,
          " ".join(f"{domain} {min(values)}-{max(values)}" for domain, values in lengths.items() if values))
else:
    check("scan flops swapped", bool(scan_flops), f"{len(scan_flops)} flops, chains not stitched yet")

enable_nets, pending = set(), [block.findBTerm(setting("scan_enable_port")).getNet()]
while pending:
    net = pending.pop()
    if net is None or net.getId() in enable_nets:
        continue
    enable_nets.add(net.getId())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            pending += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
loose = [inst.getName() for inst in scan_flops
         if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getId() not in enable_nets]
check("scan enable connected", not loose, f"{len(loose)} loose")

# ============================================================================
# Verdict
# ============================================================================

# A failing check that one of the project's own rows of the pending list
# names (key "floorplan", reason starting with the check's name) is an
# open miss, as the sign-off command's open items are: it is still run
# and printed as a failure. The run fails on any failing check that no
# row names, on a row whose check ran and passed (the row must go), and
# on a pending list that can't be read.
pending_path = os.environ.get("PENDING_FILE", "signoff/pending")
try:
    with open(pending_path) as pending_file:
        rows = [line.split(None, 1)[1].strip() for line in pending_file
                if len(line.split(None, 1)) == 2 and line.split(None, 1)[0] == "floorplan"]
except OSError as error:
    rows = []
    check("pending list read", False, str(error))


def listed(name):
    return any(row == name or row.startswith(name + " ") for row in rows)


failing = [name for name, ok in results if not ok]
unlisted = [name for name in failing if not listed(name)]
stale = [name for name, ok in results if ok and listed(name)]
for name in failing:
    print(f"{'OPEN' if listed(name) else 'MISS'}  {name:<34} "
          f"{'listed in ' + pending_path if listed(name) else 'not listed in ' + pending_path}")
for name in stale:
    print(f"STALE {name:<34} passes, but {pending_path} lists it")
passed = len(results) - len(failing)
print(f"{passed} passed, {len(failing)} failed ({len(failing) - len(unlisted)} listed as open, "
      f"{len(unlisted)} not listed), {len(stale)} listed rows passing")

# The OpenROAD interpreter turns every SystemExit into status 1 with a
# traceback, so only a failure leaves early.
if unlisted or stale:
    sys.stdout.flush()
    os._exit(1)
