#!/usr/bin/env python3
"""Clock gates by enable group, each wide enough to cost little against what it stops.

Synthesis splits each enable group over gates of at most eight flops, each with the same clock, enable and test
enable. The gates of a group are one function, so they are merged, in the netlist's order, into gates of at most
MAX_FLOPS flops (64 by default: eight leaf buffers of eight flops, the most that one gate drives with a single
level of buffers behind it, so gated flops sit as deep in the tree as free ones). The AXI4-Lite gate is left as it
is.

usage: clock_gate_merge.py IN.v OUT.v [REPORT] [--max-flops N]
The report lists each kept gate with its enable net, its flops, the number of gates merged into it and their names.
"""

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
KEEP = r"\u_clock_reset.u_lite_gate.u_cell"
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
GATE = re.compile(rf"^[ \t]*{GATE_CELL}\s+({NAME})\s*\(([^;]*)\)\s*;[ \t]*\n?", re.M)


def fail(text):
    print(f"clock_gate_merge: {text}", file=sys.stderr)
    sys.exit(1)


def pin(connections, name):
    match = re.search(rf"\.{name}\s*\(\s*({NAME})\s*\)", connections)
    return match.group(1).strip() if match else None


def main():
    arguments = sys.argv[1:]
    max_flops = 64
    if "--max-flops" in arguments:
        index = arguments.index("--max-flops")
        try:
            max_flops = int(arguments[index + 1])
        except (IndexError, ValueError):
            fail("--max-flops needs a number")
        del arguments[index:index + 2]
    if len(arguments) not in (2, 3) or max_flops < 1:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    source, target = arguments[:2]
    report = arguments[2] if len(arguments) == 3 else None
    text = open(source).read()
    clock_pins = {}
    for net in re.findall(rf"\.CLK\s*\(\s*({NAME})\s*\)", text):
        clock_pins[net.strip()] = clock_pins.get(net.strip(), 0) + 1

    groups = {}
    gates = 0
    for match in GATE.finditer(text):
        instance = match.group(1).strip()
        if instance == KEEP:
            continue
        nets = [pin(match.group(2), name) for name in ("CLK", "GATE", "SCE", "GCLK")]
        if None in nets:
            fail(f"{instance} lacks a net on one of CLK, GATE, SCE, GCLK")
        groups.setdefault(tuple(nets[:3]), []).append((instance, nets[3], match.span()))
        gates += 1
    if not gates:
        fail(f"no {GATE_CELL} in {source}")

    renames = {}
    drops = []
    lines = []
    kept_gates = 0

    def close(chunk, flops):
        nonlocal kept_gates
        kept, kept_output, _ = chunk[0]
        for instance, output, span in chunk[1:]:
            renames[output] = kept_output
            drops.append(span)
        lines.append("\t".join([kept, key[1], str(flops), str(len(chunk))] + [member[0] for member in chunk[1:]]))
        kept_gates += 1

    for key, members in groups.items():
        chunk = []
        flops = 0
        for member in members:
            count = clock_pins.get(member[1], 0)
            if chunk and flops + count > max_flops:
                close(chunk, flops)
                chunk = []
                flops = 0
            chunk.append(member)
            flops += count
        close(chunk, flops)

    # Drop the merged gates.
    pieces = []
    position = 0
    for start, end in sorted(drops):
        pieces.append(text[position:start])
        position = end
    text = "".join(pieces) + text[position:]

    # Drop their output wires and move every pin on them to the kept gate's output, in one pass.
    def wire(match):
        return "" if match.group(1).strip() in renames else match.group(0)

    text = re.sub(rf"^[ \t]*wire\s+({NAME})\s*;[ \t]*\n", wire, text, flags=re.M)
    moved = 0

    def connect(match):
        nonlocal moved
        net = match.group(1).strip()
        if net in renames:
            moved += 1
            return f"({renames[net]})"
        return match.group(0)

    text = re.sub(rf"\(\s*({NAME})\s*\)", connect, text)
    words = set(re.findall(r"\\\S+|[A-Za-z_][\w$]*", text))
    left = [net for net in renames if net in words]
    if left:
        fail(f"{len(left)} merged outputs are still used, first {left[0]}")

    with open(target, "w") as handle:
        handle.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write("gate\tenable\tflops\tgates merged\tmerged gates\n" + "\n".join(lines) + "\n")
    print(f"clock_gate_merge: {gates} gates in {len(groups)} enable groups, {kept_gates} kept with at most "
          f"{max_flops} flops each, {len(drops)} merged away, {moved} clock pins moved")


if __name__ == "__main__":
    main()
