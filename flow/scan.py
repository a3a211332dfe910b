# ----------------------------------------------------------------------------
# scan.py  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

import sys

import odb
from openroad import Design, Tech

step, source_odb, target_odb = sys.argv[1], sys.argv[2], sys.argv[3]

tech = Tech()
design = Design(tech)
design.readDb(source_odb)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
pairs = design.evalTclString("array get scan_twin").split()
twin = dict(zip(pairs[0::2], pairs[1::2]))
scan_masters = set(twin.values())
supply_types = ("POWER", "GROUND")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# ============================================================================
# Swap
# ============================================================================

def swap():
    count = 0
    for inst in list(block.getInsts()):
        plain = inst.getMaster().getName()
        if plain not in twin:
            continue
        name = inst.getName()
        connections = {iterm.getMTerm().getName(): iterm.getNet()
                       for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getSigType() not in supply_types}
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, db.findMaster(twin[plain]), name)
        for terminal, net in connections.items():
            scan_inst.findITerm(terminal).connect(net)
        count += 1
    left = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
            and inst.getMaster().getName() not in scan_masters
            and "clkp" not in inst.getMaster().getName()]
    print(f"scan: {count} flops swapped, {len(left)} sequential cells left as they are")
    for name in left:
        print(f"scan: not swapped {name}")


# ============================================================================
# Clock domains
# ============================================================================

def clock_sinks(port_name):
    # Follow the clock from its port through buffers, gates and the scan
    # clock mux to the flops' clock pins.
    sinks = set()
    seen = set()
    pending = [port_net(port_name)]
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
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return sinks


def domains():
    # The pixel domain is traced first, because the scan clock mux also
    # carries clk_core into it.
    names = {}
    for domain in ("pix", "core"):
        for name in clock_sinks(setting(f"scan_domain_port({domain})")):
            names.setdefault(name, domain)
    return names


def first_stages(domain_of):
    # A flop whose D comes from the other domain, a port or a tie cell is
    # the first stage of a synchronizer and must not end a chain.
    marked = set()
    for name, domain in domain_of.items():
        net = block.findInst(name).findITerm("D").getNet()
        if net is None or net.getBTerms():
            marked.add(name)
            continue
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getMaster().getName() == setting("tie_low_cell"):
                marked.add(name)
            elif domain_of.get(driver.getName(), domain) != domain:
                marked.add(name)
    return marked


# ============================================================================
# Stitch
# ============================================================================

def serpentine(insts, band):
    def key(inst):
        x, y = inst.getLocation()
        row = -(y // band)
        return (row, x if row % 2 == 0 else -x, inst.getName())
    return sorted(insts, key=key)


def split_by_x(insts, count):
    ordered = sorted(insts, key=lambda inst: (inst.getLocation()[0], inst.getName()))
    size, extra = divmod(len(ordered), count)
    parts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(ordered[start:end])
        start = end
    return parts


def remove_dead_driver(net):
    # Drop the tie cell or buffer that drove a port before stitching.
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            return
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        odb.dbNet_destroy(net)
        net = None
        for driver in drivers:
            if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in driver.getITerms()):
                continue
            inputs = [iterm.getNet() for iterm in driver.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            odb.dbInst_destroy(driver)
            if inputs:
                net = inputs[0]


def port_buffer(name, source, target, location):
    buffer = odb.dbInst_create(block, db.findMaster(setting("scan_buffer_cell")), name)
    buffer.findITerm("A").connect(source)
    buffer.findITerm("X").connect(target)
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    return buffer


def pin_location(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    x = min(max(box.xCenter(), core.xMin()), core.xMax())
    y = min(max(box.yCenter(), core.yMin()), core.yMax() - round(float(setting("row_height")) * dbu))
    return x, y


def enable_tree(flops):
    # Buffer scan_en by location before any repair sees it: one net to
    # nine thousand scan flops stalls repair_design in its Steiner trees.
    fanout = int(setting("scan_enable_fanout"))
    cell = db.findMaster(setting("scan_enable_cell"))
    loads = [inst.findITerm("SCE") for inst in flops]
    level = 0
    while len(loads) > fanout:
        level += 1
        drivers = []
        for start in range(0, len(loads), fanout):
            group = loads[start:start + fanout]
            name = f"scan_enable_{level}_{start // fanout}"
            net = odb.dbNet_create(block, name)
            for iterm in group:
                iterm.connect(net)
            xs = [iterm.getInst().getLocation()[0] for iterm in group]
            ys = [iterm.getInst().getLocation()[1] for iterm in group]
            buffer = odb.dbInst_create(block, cell, f"{name}_buffer")
            buffer.findITerm("X").connect(net)
            buffer.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
            buffer.setPlacementStatus("PLACED")
            drivers.append(buffer.findITerm("A"))
        loads = drivers
    root = port_net(setting("scan_enable_port"))
    for iterm in loads:
        iterm.connect(root)
    return level


def stitch():
    domain_of = domains()
    marked = first_stages(domain_of)
    band = round(float(setting("scan_band")) * dbu)
    scan_in, scan_out = setting("scan_in_port"), setting("scan_out_port")
    report = []
    chained = []

    for domain in ("core", "pix"):
        chain_ids = [int(index) for index in setting(f"scan_chains({domain})").split()]
        members = [block.findInst(name) for name, owner in domain_of.items() if owner == domain]
        for chain, part in zip(chain_ids, split_by_x(members, len(chain_ids))):
            order = serpentine(part, band)
            plain = [index for index, inst in enumerate(order) if inst.getName() not in marked]
            order.append(order.pop(plain[-1]))

            in_bterm = block.findBTerm(f"{scan_in}[{chain}]")
            in_net = port_net(in_bterm.getName())
            buffered = odb.dbNet_create(block, f"scan_in_buffered_{chain}")
            port_buffer(f"scan_in_buffer_{chain}", in_net, buffered, pin_location(in_bterm))
            previous = buffered

            for inst in order:
                inst.findITerm("SCD").connect(previous)
                q_net = inst.findITerm("Q").getNet()
                if q_net is None:
                    q_net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
                    inst.findITerm("Q").connect(q_net)
                previous = q_net

            out_bterm = block.findBTerm(f"{scan_out}[{chain}]")
            old_net = out_bterm.getNet()
            if old_net is not None:
                out_bterm.disconnect()
                remove_dead_driver(old_net)
            out_net = odb.dbNet_create(block, f"{scan_out}_{chain}")
            out_bterm.connect(out_net)
            port_buffer(f"scan_out_buffer_{chain}", previous, out_net, pin_location(out_bterm))

            report.append((chain, domain, len(order), order[0].getName(), order[-1].getName()))
            chained += order

    levels = enable_tree(chained)

    lengths = [entry[2] for entry in report]
    with open(sys.argv[4], "w") as summary:
        summary.write(f"{'chain':<6} {'domain':<6} {'length':>6}  first / last\n")
        for chain, domain, length, first, last in sorted(report):
            summary.write(f"{chain:<6} {domain:<6} {length:>6}  {first} / {last}\n")
    print(f"scan: {len(report)} chains, lengths {min(lengths)} to {max(lengths)}, enable tree of {levels} levels")


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
else:
    sys.exit(f"scan: unknown step {step}")

design.writeDb(target_odb)
