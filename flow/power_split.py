#!/usr/bin/env python3
# =============================================================================
# power_split.py : power of a sign-off run by class and unit
# =============================================================================

import argparse
import collections
import re
import sys

CLASSES = [
    ("allowance", "SRAM allowance of the limits"),
    ("sram", "SRAM Liberty power"),
    ("clock", "Clock cells"),
    ("table", "Table flip-flops"),
    ("register", "Other flip-flops and latches"),
    ("logic", "Other logic"),
]

TABLE_REGISTERS = re.compile(r"^u_(compensator\.gain_(table|color)|predictor\.point(s|_color))")


def cell_class(instance, cell):
    name = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "sram"
    if re.match(r"(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)", name):
        return "clock"
    if re.match(r"(sdf|sedf|df|edf|dlx|dlr)", name):
        return "table" if TABLE_REGISTERS.match(instance) else "register"
    return "logic"


def unit_of(instance):
    match = re.match(r"^(u_[a-z0-9_]+)\.", instance)
    if not match:
        return "top"
    unit = match.group(1)
    if re.match(r"u_(grid|acc)_", unit):
        return "SRAM wrappers"
    if unit.startswith("u_cg_"):
        return "SRAM clock gates"
    return unit


def read(path):
    split = collections.defaultdict(float)
    units = collections.defaultdict(float)
    counts = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_split: {path} has no instance table header")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_split: {path}:{number} cannot be read")
            instance = fields[0]
            watts = float(fields[total_column])
            kind = cell_class(instance, fields[1])
            split[kind] += watts * 1e3
            counts[kind] += 1
            units[unit_of(instance)] += watts * 1e3
    return split, units, counts


def table(title, rows, runs):
    width = max(len(row[0]) for row in rows + [(title,)])
    rule = "=" * width + "  " + "  ".join("=" * 10 for _ in runs)
    lines = [rule, title.ljust(width) + "  " + "  ".join(run.rjust(10) for run in runs), rule]
    for name, *values in rows:
        lines.append(name.ljust(width) + "  " + "  ".join(f"{value:10.2f}" for value in values))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=2, metavar=("NAME", "INSTANCES"), required=True)
    parser.add_argument("--allowance-mw", type=float, required=True)
    arguments = parser.parse_args()

    names = [name for name, _ in arguments.run]
    results = [read(path) for _, path in arguments.run]
    for split, _, _ in results:
        split["allowance"] = arguments.allowance_mw

    rows = [(label, *[split[key] for split, _, _ in results]) for key, label in CLASSES]
    rows.append(("Total", *[sum(split.values()) for split, _, _ in results]))
    print(table("Class (mW)", rows, names))
    print()
    print(table("Cells of each class", [(label, *[counts[key] for _, _, counts in results])
                                         for key, label in CLASSES[1:]], names).replace(".00", "   "))
    print()
    unit_names = sorted(set().union(*[units.keys() for _, units, _ in results]),
                        key=lambda unit: -max(units.get(unit, 0.0) for _, units, _ in results))
    rows = [(unit, *[units.get(unit, 0.0) for _, units, _ in results]) for unit in unit_names]
    print(table("Unit, allowance aside (mW)", rows, names))


if __name__ == "__main__":
    main()
