#!/usr/bin/env python3
"""Tables of the rates probe (tools/rates_probe.mk) from its simulation logs.

Each PROBE line gives one batch drawn alone: its PERF_DRAW_CYCLES and the model's bound. 'extra' is their
difference, the clocks that the Rates formulas leave out. A log that did not end with exit 0 and the bench's
PASS line, or holds no PROBE line, fails the script.
"""
import re
import sys
from collections import defaultdict

LINE = re.compile(r"PROBE (\w+) lanes (\d+) S (\d+) L (\d+) count (\d+) every (\d+) segments (\d+) "
                  r"draw (\d+) bound ([\d.]+) beats (\d+) extra (-?[\d.]+)")


def changes(count, every, segments):
    """Full columns followed by a flat one, over the batch's columns in order."""
    columns = [every > 0 and c % every == every - 1 for _ in range(segments) for c in range(count)]
    return sum(1 for a, b in zip(columns, columns[1:]) if a and not b)


def read(path):
    text = open(path).read()
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "exit 0" or "BENCH PASS" not in text or "ERROR" in text:
        sys.exit(f"rates_probe: {path} did not pass (exit status, BENCH PASS or an ERROR)")
    rows = [LINE.search(line) for line in lines]
    rows = [m.groups() for m in rows if m]
    if not rows:
        sys.exit(f"rates_probe: {path} holds no PROBE line")
    return rows


def main(paths):
    for path in paths:
        rows = read(path)
        lanes = int(rows[0][1])
        print(f"== {lanes} lanes ({path})")
        print("pipeline: one segment drawn alone; extra with its last column flat / full, for COUNT 1, 4, 32")
        flat, full = [], []
        table = defaultdict(dict)
        for name, _, s, l, count, every, segments, draw, bound, beats, extra in rows:
            if name != "pipeline":
                continue
            table[(int(s), int(l))][(int(count), int(every))] = float(extra)
            (full if every == "1" else flat).append(float(extra))
        for (s, l), cells in sorted(table.items()):
            lane_clocks = s * l / lanes
            print(f"  S {s:2d} L {l:2d} (S*L/LANES {lane_clocks:5.2f}): " + "  ".join(
                f"{count:2d}: {cells.get((count, 0), float('nan')):4.1f} / {cells.get((count, 1), float('nan')):4.1f}"
                for count in (1, 4, 32)))
        print(f"  extra, last column flat: {min(flat):.1f} to {max(flat):.1f}; full: {min(full):.1f} to {max(full):.1f}")
        print("changes: 8-column segments, every k-th column full; extra for 1 and 8 segments, and per change")
        print("         (a full column followed by a flat one) the growth from 1 to 8 segments")
        grouped = defaultdict(dict)
        for name, _, s, l, count, every, segments, draw, bound, beats, extra in rows:
            if name == "changes":
                grouped[(int(s), int(every))][int(segments)] = (float(extra), changes(int(count), int(every), int(segments)))
        costs = []
        for (s, every), runs in sorted(grouped.items()):
            one = runs.get(1)
            eight = runs.get(8)
            if one and eight and eight[1] > one[1]:
                cost = (eight[0] - one[0]) / (eight[1] - one[1])
                costs.append(cost)
                print(f"  S {s:2d} every {every}: {one[0]:4.1f} ({one[1]} changes), {eight[0]:4.1f} ({eight[1]} changes), "
                      f"{cost:.2f} a change")
            elif one:
                print(f"  S {s:2d} every {every}: {one[0]:4.1f} ({one[1]} changes); no 8-segment batch fits")
        if costs:
            print(f"  per change: {min(costs):.2f} to {max(costs):.2f} clocks")
        print()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: rates_probe.py LOG...")
    main(sys.argv[1:])
