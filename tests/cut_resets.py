#!/usr/bin/env python3
# =============================================================================
# cut_resets.py : netlist copy with chosen flip-flops left unreset
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.registers) as listing:
        registers = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
    with open(args.netlist) as netlist:
        text = netlist.read()

    # Each register is matched by its RTL name at the start of an escaped
    # instance name, since synthesis appends a suffix of its own
    for register in registers:
        pattern = re.compile(r"(\\" + re.escape(register) + r"(?:\$\S*)?\s+\()([^;]*?)\.RESET_B\(([^()]*)\)", re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"cut_resets: {len(found)} flip-flops with a RESET_B pin named {register}")
        text = pattern.sub(lambda match: match[1] + match[2] + ".RESET_B(1'b1)", text)
        print(f"cut_resets: {register} reset by {found[0][2].strip()} now tied off")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
