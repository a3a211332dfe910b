#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_pieces.py  Nets whose extracted wires are in pieces
# ----------------------------------------------------------------------------

# Usage: spef_pieces.py IN.spef [OUT.txt]
#
# A net is in pieces when its resistors do not join all of its connection
# points. The names of such nets are printed, one a line, and written to
# OUT.txt. The exit status is 2 for a file that cannot be read as SPEF.

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def pieces(path):
    names = {}
    broken = []
    nets = 0
    section = None
    net = None
    points = []
    parent = {}

    def close():
        if net is None or len(points) < 2:
            return
        roots = {find(parent, point) for point in points}
        if len(roots) > 1:
            broken.append((names.get(net, net), len(roots)))

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                close()
                net, points, parent = words[1], [], {}
                nets += 1
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                close()
                net = None
                section = None
            elif section == "*CONN" and key in ("*P", "*I"):
                points.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                first, second = find(parent, words[1]), find(parent, words[2])
                parent[first] = second
    if nets == 0:
        print(f"spef_pieces: no *D_NET in {path}", file=sys.stderr)
        sys.exit(2)
    return nets, broken


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: spef_pieces.py IN.spef [OUT.txt]")
    nets, broken = pieces(sys.argv[1])
    lines = [name for name, _ in broken]
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write("".join(line + "\n" for line in lines))
    for name, count in broken:
        print(f"{name} {count} pieces")
    print(f"spef_pieces: {len(broken)} of {nets} nets in pieces")


if __name__ == "__main__":
    main()
