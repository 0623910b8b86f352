#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the block.

usage: lef_compare.py REFERENCE.lef CANDIDATE.lef

The macro's class, origin and size must be equal, and so must the pins: the same names in the same order, and for
each pin its direction, use and every port shape, layer by layer. Antenna figures, which follow the routing inside,
and obstructions are not compared; their counts are reported. Exit 0 if equal, 1 with each difference listed, 2 if
a file can't be read as one macro.
"""

import re
import sys


def fail(text, code=2):
    print(f"lef_compare: {text}")
    sys.exit(code)


def read(path):
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        fail(str(error))
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, where one was expected")
    macro = {"name": macros[0], "pins": [], "shapes": {}, "fields": {}, "antenna": 0, "obstructions": 0}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            macro["pins"].append(pin)
            macro["shapes"][pin] = []
            macro["fields"][pin] = {}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] in ("RECT", "POLYGON"):
            macro["obstructions"] += 1
        elif pin is not None:
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                macro["fields"][pin][words[0]] = words[1]
            elif words[0].startswith("ANTENNA"):
                macro["antenna"] += 1
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                macro["shapes"][pin].append((layer, words[0], tuple(round(float(value), 3) for value in words[1:])))
        elif words[0] in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
            macro.setdefault("outline", {})[words[0]] = " ".join(words[1:])
    if not macro["pins"]:
        fail(f"{path}: no pins")
    return macro


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    reference, candidate = read(sys.argv[1]), read(sys.argv[2])
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"macro {reference['name']} against {candidate['name']}")
    for key in sorted(set(reference.get("outline", {})) | set(candidate.get("outline", {}))):
        old, new = reference.get("outline", {}).get(key), candidate.get("outline", {}).get(key)
        if old != new:
            differences.append(f"{key}: {old} against {new}")
    if reference["pins"] != candidate["pins"]:
        gone = [pin for pin in reference["pins"] if pin not in candidate["shapes"]]
        new = [pin for pin in candidate["pins"] if pin not in reference["shapes"]]
        differences.append(f"pin list or order differs: {len(gone)} pins gone (first {gone[:3]}), "
                           f"{len(new)} new (first {new[:3]})")
    for pin in reference["pins"]:
        if pin not in candidate["shapes"]:
            continue
        if reference["fields"][pin] != candidate["fields"][pin]:
            differences.append(f"pin {pin}: {reference['fields'][pin]} against {candidate['fields'][pin]}")
        if sorted(reference["shapes"][pin]) != sorted(candidate["shapes"][pin]):
            differences.append(f"pin {pin}: shapes {sorted(reference['shapes'][pin])[:2]} against "
                               f"{sorted(candidate['shapes'][pin])[:2]}")
    shapes = sum(len(shapes) for shapes in reference["shapes"].values())
    print(f"lef_compare: {len(reference['pins'])} pins with {shapes} port shapes, outline "
          f"{reference.get('outline', {}).get('SIZE')}; antenna lines {reference['antenna']} against "
          f"{candidate['antenna']} and obstruction shapes {reference['obstructions']} against "
          f"{candidate['obstructions']}, not compared")
    for difference in differences:
        print(f"DIFFERENT {difference}")
    if differences:
        print(f"lef_compare: {len(differences)} differences")
        sys.exit(1)
    print("lef_compare: outline and pins equal")


if __name__ == "__main__":
    main()
