#!/usr/bin/env python3
"""One clock gate per enable group.

Synthesis splits each enable group over gates of at most eight flops, each with the same clock, enable and test
enable. The gates of a group are one function, so the first keeps every flop and the others go; the layout then
builds a buffered subtree behind each gate. The AXI4-Lite gate is left as it is.

usage: clock_gate_merge.py IN.v OUT.v [REPORT]
The report lists each kept gate with its enable net, the number of gates merged into it and their names.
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
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    source, target = sys.argv[1:3]
    report = sys.argv[3] if len(sys.argv) == 4 else None
    text = open(source).read()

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
    for key, members in groups.items():
        kept, kept_output, _ = members[0]
        for instance, output, span in members[1:]:
            renames[output] = kept_output
            drops.append(span)
        lines.append("\t".join([kept, key[1], str(len(members))] + [member[0] for member in members[1:]]))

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
            handle.write("gate\tenable\tgates merged\tmerged gates\n" + "\n".join(lines) + "\n")
    print(f"clock_gate_merge: {gates} gates in {len(groups)} enable groups, {len(drops)} merged away, "
          f"{moved} clock pins moved")


if __name__ == "__main__":
    main()
