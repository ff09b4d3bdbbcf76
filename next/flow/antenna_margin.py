#!/usr/bin/env python3
# =============================================================================
# antenna_margin.py : gate pins near or over their antenna limits
# =============================================================================

import argparse
import re
import sys

RATIO    = re.compile(r"^(Partial|Cumulative) area ratio:\s+(\S+)$")
REQUIRED = re.compile(r"^Required ratio:\s+(\S+)\s+\(([^)]*)\)(\s+\(VIOLATED\))?$")


def near_limits(path, margin):
    """Pins whose ratio on a layer reaches (1 - margin) of the limit."""
    found = {}
    net = pin = layer = None
    ratio = None
    pins = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("Net: "):
            net, pin, layer, ratio = text.split()[1], None, None, None
        elif text.startswith("Pin: "):
            pin, layer, ratio = text.split()[1], None, None
            pins += 1
        elif text.startswith("Layer: "):
            layer, ratio = text.split()[1], None
        elif match := RATIO.match(text):
            ratio = float(match.group(2))
        elif match := REQUIRED.match(text):
            if None in (net, pin, layer, ratio):
                sys.exit(f"antenna_margin: {path}:{number}: a limit without its ratio")
            limit = float(match.group(1))
            if limit > 0 and ratio >= (1 - margin / 100) * limit:
                key = (net, pin)
                share = ratio / limit
                if key not in found or share > found[key][0]:
                    found[key] = (share, layer, ratio, limit, match.group(2))
            ratio = None
        else:
            sys.exit(f"antenna_margin: {path}:{number}: unparsed line: {text}")
    if pins == 0:
        sys.exit(f"antenna_margin: {path} holds no pin")
    return pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, required=True, help="percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, found = near_limits(args.report, args.margin)
    over = sum(1 for share, *_ in found.values() if share >= 1.0)
    with open(args.out, "w") as out:
        for (net, pin), (share, layer, ratio, limit, kind) in sorted(found.items(), key=lambda item: -item[1][0]):
            out.write(f"{net}\t{pin}\t{layer}\t{ratio:.2f}\t{limit:.2f}\t{share:.3f}\t{kind}\n")
    print(f"antenna_margin: {pins} pins read, {len(found)} within {args.margin:g}% of a limit, {over} over it")


if __name__ == "__main__":
    main()
