#!/usr/bin/env python3
# =============================================================================
# sram_views.py : run-time SRAM views for the layout
# =============================================================================
"""Writes the layout's run-time copies of the SRAM's LEF and Liberty."""

import argparse
import pathlib
import re
import sys

GATE_AREA = "0.06"
UNLIMITED_BUSES = ("addr0", "addr1", "wmask0")


# The kit's LEF gives no antenna gate area, so the router would leave the nets
# into the macro unprotected.
def antenna_lef(text):
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
            pin = None
    return "".join(out), added


# The address and mask buses carry a 0.04 ns max_transition that no cell meets
# at ss. The constraints hold those pins to their own limit instead.
def unlimited_liberty(text):
    out = []
    bus = None
    dropped = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if start:
            bus = start.group(1)
        if bus in UNLIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            dropped += 1
            continue
        out.append(line)
    return "".join(out), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)

    lef, added = antenna_lef(args.lef.read_text())
    if added == 0:
        sys.exit(f"sram_views: no input pin found in {args.lef}")
    (args.out / args.lef.name).write_text(lef)

    lib, dropped = unlimited_liberty(args.lib.read_text())
    if dropped != len(UNLIMITED_BUSES):
        sys.exit(f"sram_views: expected {len(UNLIMITED_BUSES)} bus limits in {args.lib}, found {dropped}")
    (args.out / args.lib.name).write_text(lib)

    print(f"sram_views: {added} antenna areas, {dropped} bus limits dropped, in {args.out}")


if __name__ == "__main__":
    main()
