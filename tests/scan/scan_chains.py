# ----------------------------------------------------------------------------
# scan_chains.py  Scan chain trace and capture comparison
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

CHAINS        = 8
OUTPUT_PINS   = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
BUFFER_CELL   = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INSTANCE      = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION    = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGNMENT    = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS      = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(text):
    print(f"problem: {text}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    text = Path(path).read_text()
    drivers = {}
    masters = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = name.rstrip()
        connections = dict(CONNECTION.findall(body))
        masters[name] = master
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    for target, source in ASSIGNMENT.findall(text):
        drivers[target] = ("assign", source)
    return drivers, masters, pins


# Walks back from scan_out through buffers, Q to SCD, to scan_in. Each net
# has one driver, so a broken link shows as the first driver that is
# neither a buffer nor a scan flop.
def trace(chain, drivers, masters, pins):
    port_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    while net != port_in:
        driver = drivers.get(net)
        if driver is None:
            return flops, f"net {net} has no driver"
        name, pin = driver
        if name == "assign":
            net = pin
        elif BUFFER_CELL.search(masters[name]) and pin == "X":
            net = pins[name]["A"]
        elif pin == "Q" and "SCD" in pins[name]:
            flops.append(name)
            net = pins[name]["SCD"]
        else:
            return flops, f"net {net} driven by {masters[name]} {name} pin {pin}"
        if len(flops) > 100000:
            return flops, "loop"
    return flops, None


def read_report(path):
    lengths = {}
    if not Path(path).is_file():
        return lengths
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


# ============================================================================
# Commands
# ============================================================================

def command_trace(netlist, report, hold_name, out):
    drivers, masters, pins = read_netlist(netlist)
    reported = read_report(report)
    problems = 0
    if not reported:
        print(f"note: no chain report at {report}, lengths from the netlist alone")

    with open(Path(out) / "chains.txt", "w") as order:
        for chain in range(CHAINS):
            flops, broken = trace(chain, drivers, masters, pins)
            for position, name in enumerate(flops):
                order.write(f"{chain} {position} {name}\n")
            if broken:
                problems += 1
                print(f"problem: chain {chain} broken {len(flops)} flops from scan_out: {broken}")
                length = reported.get(chain)
            else:
                length = len(flops)
                if chain in reported and reported[chain] != length:
                    problems += 1
                    print(f"problem: chain {chain} has {length} flops in the netlist, {reported[chain]} in the report")
            if length is None:
                fail(f"no length known for chain {chain}")
            print(f"length {chain} {length}")
            if hold_name:
                for position, name in enumerate(flops):
                    if hold_name in name:
                        print(f"hold {chain} {position} {name}")

    return problems


def read_captures(log):
    captures = {}
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "capture":
            captures[int(fields[1])] = fields[3]
    return captures


# Positions are counted from scan_out, as in chains.txt, and a hex digit
# holds four of them, the lowest position in its lowest bit.
def command_compare(out, logs):
    names = {}
    for line in (Path(out) / "chains.txt").read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        names[(int(chain), int(position))] = name

    runs = [read_captures(log) for log in logs]
    differing = []
    for chain in range(CHAINS):
        texts = [run.get(chain) for run in runs]
        if None in texts:
            fail(f"chain {chain} has no capture line in every run")
        if any(re.search(r"[^0-9a-f]", text) for text in texts):
            fail(f"chain {chain} capture holds unknown digits")
        for digit in range(len(texts[0])):
            values = {int(text[digit], 16) if digit < len(text) else -1 for text in texts}
            if len(values) == 1:
                continue
            for bit in range(4):
                bits = {(value >> bit) & 1 for value in values}
                if len(bits) > 1:
                    differing.append((chain, 4 * digit + bit))

    for chain, position in differing[:20]:
        print(f"unknown: chain {chain} position {position} {names.get((chain, position), '?')}")
    print(f"captures: {len(differing)} bits differ between {len(runs)} starts")
    return 1 if differing else 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "trace":
        hold = sys.argv[5] if len(sys.argv) > 5 else ""
        sys.exit(1 if command_trace(sys.argv[2], sys.argv[3], hold, sys.argv[4]) else 0)
    if len(sys.argv) >= 4 and sys.argv[1] == "compare":
        sys.exit(command_compare(sys.argv[2], sys.argv[3:]))
    fail("usage: scan_chains.py trace NETLIST REPORT OUT [HOLD] | compare OUT LOG...")
