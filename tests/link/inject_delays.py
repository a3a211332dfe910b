#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inject_delays.py  Wire delays in a copy of the input FIFO
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

READ_BACK_INSTANCES = ("u_pix_catch_return_sync", "u_core_catch_return_sync")


def fail(text):
    sys.exit(f"inject_delays: {text}")


def block_end(text, start):
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    fail("always_ff block without its closing end")


def delay_pointer_enable(text, delay):
    blocks = []
    for found in re.finditer(r"\balways_ff\b", text):
        end = block_end(text, found.start())
        if re.search(r"\bwr_gray\s*<=", text[found.start():end]):
            blocks.append((found.start(), end))
    if len(blocks) != 1:
        fail(f"expected one always_ff block assigning wr_gray, found {len(blocks)}")
    start, end = blocks[0]
    block = text[start:end]

    enables = list(re.finditer(r"\belse\s+if\s*\((.+?)\)\s*begin", block))
    if len(enables) != 1:
        fail(f"expected one enable in the wr_gray block, found {len(enables)}")
    enable = enables[0]
    if not re.search(r"\bwr_gray\s*<=", block[enable.end():]):
        fail("the wr_gray block's enable does not guard a wr_gray assignment")

    late = (f"logic pointer_enable_late;\n"
            f"  assign #{delay} pointer_enable_late = ({enable.group(1).strip()});\n\n  ")
    block = block[:enable.start(1)] + "pointer_enable_late" + block[enable.end(1):]
    return text[:start] + late + block + text[end:]


def delay_read_back(text, delay):
    for name in READ_BACK_INSTANCES:
        places = [m.start() for m in re.finditer(r"\b" + name + r"\s*\(", text)]
        if len(places) != 1:
            fail(f"expected one instance {name}, found {len(places)}")
        head = text.rfind("tce_sync", 0, places[0])
        tail = text.find(");", places[0])
        if head < 0 or tail < 0:
            fail(f"instance {name} not in the expected form")
        instance = text[head:tail]

        connections = list(re.finditer(r"\.d(\s*)\(\s*([^()]+?)\s*\)", instance))
        if len(connections) != 1:
            fail(f"expected one .d connection of {name}, found {len(connections)}")
        connection = connections[0]
        late_name = name.removeprefix("u_").removesuffix("_sync") + "_late"
        instance = (instance[:connection.start()] + f".d{connection.group(1)}({late_name})"
                    + instance[connection.end():])
        late = (f"logic {late_name};\n"
                f"  assign #{delay} {late_name} = {connection.group(2)};\n\n  ")
        text = text[:head] + late + instance + text[tail:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a copy of tce_async_fifo.sv with wire delays.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pointer-enable-ns", type=float,
                        help="delay of the write pointer's enable against the storage flops")
    parser.add_argument("--read-back-ns", type=float,
                        help="delay of each catcher into its read-back synchronizer")
    options = parser.parse_args()

    if options.pointer_enable_ns is None and options.read_back_ns is None:
        fail("no delay asked for")
    try:
        text = options.source.read_text()
    except OSError as error:
        fail(f"cannot read {options.source}: {error}")
    if not re.search(r"^\s*module\s+tce_async_fifo\b", text, re.MULTILINE):
        fail(f"{options.source} holds no module tce_async_fifo")

    if options.pointer_enable_ns is not None:
        text = delay_pointer_enable(text, options.pointer_enable_ns)
    if options.read_back_ns is not None:
        text = delay_read_back(text, options.read_back_ns)

    # The delays need a time unit of their own, whatever file comes first.
    options.target.parent.mkdir(parents=True, exist_ok=True)
    options.target.write_text("`timescale 1ns/1ps\n" + text)


if __name__ == "__main__":
    main()
