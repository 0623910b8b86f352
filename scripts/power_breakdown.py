#!/usr/bin/env python3
"""Power of a signed-off design by class, unit, clock level and clock gate.

Reads the sign-off's per-instance power table (power/instances.tsv), the activity that the sign-off computed it
with (activity/activity.tcl) and the instance classes of scripts/power_classes.tcl, and writes plain-text
tables. Every instance of the power table must have a class and every flop's clock pin an activity; a missing
one stops the script.

usage: power_breakdown.py INSTANCES_TSV ACTIVITY_TCL CLASSES_TSV [--period NS] [--top N]
"""

import argparse
import collections
import re
import sys


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = float(fields[5])
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin name (instance.PIN, brackets unescaped) to (transitions per second, duty)."""
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_classes(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "class", "unit", "domain", "gate", "level", "leaf"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = dict(zip(header, fields))
    return rows


def register_name(instance):
    """A flop's register: its name without the bit index and the synthesis suffix."""
    name = re.sub(r"\$_[A-Z_]+_$", "", instance)
    return re.sub(r"\[[0-9]+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("classes")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--top", type=int, default=40, help="rows of the register tables")
    args = parser.parse_args()

    power = read_power(args.instances)
    activity = read_activity(args.activity)
    classes = read_classes(args.classes)
    missing = [name for name in power if name not in classes]
    if missing:
        fail(f"{len(missing)} instances have no class, first {missing[0]}")

    clock_hz = 1e3 / args.period
    clock_rate = activity.get("clk")
    if clock_rate is None:
        fail("no activity on clk")
    print(f"clk toggles {clock_rate[0]:.4g}/s, {clock_rate[0] / clock_hz:.3f} a cycle of {args.period} ns")

    def mw(watts):
        return watts * 1e3

    total = sum(power.values())
    print(f"\nTOTAL {mw(total):.2f} mW over {len(power)} instances")

    # BY CLASS
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for name, watts in power.items():
        row = by_class[classes[name]["class"]]
        row[0] += 1
        row[1] += watts
    print("\nBY CLASS\nclass\tinstances\tmW\tshare")
    for cls, (count, watts) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"{cls}\t{count}\t{mw(watts):.2f}\t{100 * watts / total:.1f}%")

    # FLOPS: GATED OR NOT
    def cycle_duty(pin):
        if pin not in activity:
            fail(f"no activity on {pin}")
        return activity[pin][0] / clock_rate[0]

    flops = {name: row for name, row in classes.items() if row["class"] in ("flop", "latch") and name in power}
    print("\nFLOPS BY DOMAIN AND GATING\ndomain\tgating\tflops\tmW\tuW each")
    groups = collections.defaultdict(list)
    for name, row in flops.items():
        groups[(row["domain"], "gated" if row["gate"] != "-" else "no gate of its own")].append(power[name])
    for (domain, gating), values in sorted(groups.items()):
        print(f"{domain}\t{gating}\t{len(values)}\t{mw(sum(values)):.2f}\t{1e6 * sum(values) / len(values):.2f}")

    # BY UNIT, FLOPS ONLY
    print("\nFLOPS BY UNIT\nunit\tflops\tungated\tmW\tungated mW")
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, row in flops.items():
        unit = row["unit"]
        if unit.startswith("gen_lane"):
            unit = "gen_lane[*]"
        entry = units[unit]
        entry[0] += 1
        entry[2] += power[name]
        if row["gate"] == "-":
            entry[1] += 1
            entry[3] += power[name]
    for unit, (count, ungated, watts, ungated_watts) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit}\t{count}\t{ungated}\t{mw(watts):.2f}\t{mw(ungated_watts):.2f}")

    # CLOCK NETWORK BY LEVEL
    print("\nCLOCK NETWORK BY LEVEL (buffers and gates)\nlevel\tdomain\tbehind a gate\tbuffers\tbuffer mW\tgates\tgate mW")
    levels = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, row in classes.items():
        if row["class"] not in ("clock_buffer", "clock_gate") or name not in power:
            continue
        key = (int(row["level"]), row["domain"], "yes" if row["gate"] != "-" else "no")
        entry = levels[key]
        if row["class"] == "clock_buffer":
            entry[0] += 1
            entry[1] += power[name]
        else:
            entry[2] += 1
            entry[3] += power[name]
    for key in sorted(levels):
        count, watts, gates, gate_watts = levels[key]
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{count}\t{mw(watts):.2f}\t{gates}\t{mw(gate_watts):.2f}")

    # LEAF BUFFERS
    leaf_drivers = collections.Counter(row["leaf"] for row in flops.values())
    leaves = collections.defaultdict(lambda: [0, 0.0])
    for name, row in classes.items():
        if row["class"] == "clock_buffer" and name in leaf_drivers:
            key = (row["domain"], "behind a gate" if row["gate"] != "-" else "no gate", row["master"])
            leaves[key][0] += 1
            leaves[key][1] += power.get(name, 0.0)
    print("\nLEAF BUFFERS (drive flops)\ndomain\tgating\tmaster\tcount\tmW")
    for key in sorted(leaves):
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{leaves[key][0]}\t{mw(leaves[key][1]):.2f}")

    # CLOCK GATES
    members = collections.defaultdict(list)
    for name, row in flops.items():
        if row["gate"] != "-":
            members[row["gate"]].append(name)
    behind = collections.defaultdict(float)
    for name, row in classes.items():
        if row["class"] == "clock_buffer" and row["gate"] != "-":
            behind[row["gate"]] += power.get(name, 0.0)
    sizes = collections.Counter(len(names) for names in members.values())
    print("\nCLOCK GATES BY FLOPS BEHIND\nflops\tgates")
    for size in sorted(sizes):
        print(f"{size}\t{sizes[size]}")
    duty_bins = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gate_rows = []
    for gate, names in members.items():
        duty = cycle_duty(f"{gate}.GCLK") / cycle_duty(f"{gate}.CLK") if cycle_duty(f"{gate}.CLK") else 0.0
        flop_watts = sum(power[name] for name in names)
        units_behind = collections.Counter(register_name(name).split(".")[0] for name in names)
        gate_rows.append((gate, len(names), duty, power.get(gate, 0.0), behind[gate], flop_watts,
                          units_behind.most_common(1)[0][0], register_name(names[0])))
        key = min(int(duty * 10), 9)
        duty_bins[key][0] += 1
        duty_bins[key][1] += len(names)
        duty_bins[key][2] += power.get(gate, 0.0)
        duty_bins[key][3] += flop_watts
    print("\nCLOCK GATES BY ENABLE DUTY (share of cycles the gate passes a pulse)\nduty\tgates\tflops\tgate mW\tflop mW")
    for key in sorted(duty_bins):
        gates, count, gate_watts, flop_watts = duty_bins[key]
        print(f"{key / 10:.1f}-{(key + 1) / 10:.1f}\t{gates}\t{count}\t{mw(gate_watts):.2f}\t{mw(flop_watts):.2f}")
    by_register = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for gate, count, duty, gate_watts, buffer_watts, flop_watts, unit, register in gate_rows:
        entry = by_register[register]
        entry[0] += 1
        entry[1] += count
        entry[2] += duty * count
        entry[3] += gate_watts + buffer_watts
        entry[4] += flop_watts
    print(f"\nGATED REGISTERS BY POWER (top {args.top}; first register behind each gate)\n"
          "register\tgates\tflops\tmean duty\tgate+tree mW\tflop mW")
    for register, (gates, count, duty_sum, gate_watts, flop_watts) in sorted(
            by_register.items(), key=lambda item: -(item[1][3] + item[1][4]))[:args.top]:
        print(f"{register}\t{gates}\t{count}\t{duty_sum / count:.3f}\t{mw(gate_watts):.2f}\t{mw(flop_watts):.2f}")

    # UNGATED REGISTERS
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, row in flops.items():
        if row["gate"] != "-":
            continue
        entry = registers[register_name(name)]
        entry[0] += 1
        entry[1] += power[name]
        entry[2] += cycle_duty(f"{name}.Q") if f"{name}.Q" in activity else 0.0
        entry[3] = row["domain"]
    print(f"\nREGISTERS WITH NO GATE OF THEIR OWN BY POWER (top {args.top})\n"
          "register\tdomain\tbits\tmW\tQ changes a cycle a bit")
    for register, (bits, watts, changes, domain) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f"{register}\t{domain}\t{bits}\t{mw(watts):.3f}\t{changes / bits:.4f}")
    quiet = [(reg, entry) for reg, entry in registers.items() if entry[2] / entry[0] < 0.05]
    print(f"\nungated registers whose bits change in under 5% of cycles: {len(quiet)} registers, "
          f"{sum(entry[0] for _, entry in quiet)} bits, {mw(sum(entry[1] for _, entry in quiet)):.2f} mW")

    # SRAMS
    print("\nSRAM ENABLES (share of cycles high at the sampling edge is approximated by the duty)\n"
          "macro\tmW\tA_MEN\tA_WEN\tB_MEN\tB_WEN")
    for name, row in sorted(classes.items()):
        if row["class"] != "macro":
            continue
        cells = [name, f"{mw(power.get(name, 0.0)):.2f}"]
        for pin in ("A_MEN", "A_WEN", "B_MEN", "B_WEN"):
            value = activity.get(f"{name}.{pin}")
            cells.append(f"{value[1]:.3f}" if value else "-")
        print("\t".join(cells))
    print("\npower_breakdown: done")


if __name__ == "__main__":
    main()
