"""Setup paths by class: start and end register groups, endpoints and worst slack.

Reads the TSV of report_failing_paths (one row per end register group, slack in ps) and prints, for the slow
scene's setup checks, one row per pair of start and end group, bit indices taken out, worst first.
Usage: python3 scripts/path_classes.py PATHS.tsv [SCENE]
"""
import csv
import re
import sys


def group(name):
    name = name.split("/")[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    scene = sys.argv[2] if len(sys.argv) == 3 else "slow"
    with open(sys.argv[1], newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"register", "start_register", "check", "scene", "slack", "ends"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"{sys.argv[1]}: no rows, or columns missing of {sorted(needed)}")
    classes = {}
    for row in rows:
        if row["check"] != "setup" or row["scene"] not in (scene, "default"):
            continue
        key = (group(row["start_register"]), group(row["register"]))
        ends, worst = classes.get(key, (0, float("inf")))
        classes[key] = (ends + int(row["ends"]), min(worst, float(row["slack"]) / 1000.0))
    if not classes:
        sys.exit(f"{sys.argv[1]}: no setup rows at scene {scene}")
    print(f"{'worst ns':>9}  {'ends':>5}  start -> end")
    for (start, end), (ends, worst) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{worst:+9.3f}  {ends:5d}  {start} -> {end}")


main()
