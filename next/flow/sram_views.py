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
DEFAULT_LIMITED = ("din0", "csb0", "web0")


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


# The other inputs of port 0 fall under the library's default_max_transition,
# which neither timer applied to them (sign-off read 0.80 ns on din0 with no
# miss). From the clock tree on, the layout reads a copy that names the
# default on these pins, so that repair holds them to it.
def limited_liberty(text):
    limit = re.search(r"default_max_transition\s*:\s*([\d.]+)\s*;", text)
    if not limit:
        return text, 0
    out = []
    group = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*(?:bus|pin)\s*\(\s*(\w+)\s*\)", line)
        if start:
            group = start.group(1)
        out.append(line)
        if group in DEFAULT_LIMITED and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}max_transition : {limit.group(1)};\n")
            added += 1
            group = None
    return "".join(out), added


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

    limited, named = limited_liberty(lib)
    if named != len(DEFAULT_LIMITED):
        sys.exit(f"sram_views: expected {len(DEFAULT_LIMITED)} inputs under the default limit in {args.lib}, found {named}")
    (args.out / args.lib.name.replace(".lib", "_limited.lib")).write_text(limited)

    print(f"sram_views: {added} antenna areas, {dropped} bus limits dropped, {named} default limits named, in {args.out}")


if __name__ == "__main__":
    main()
