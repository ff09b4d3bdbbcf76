#!/usr/bin/env python3
# =============================================================================
# swap_pins.py : netlist copy with flip-flop pins swapped or inverted
# =============================================================================

"""Copy of a netlist with the nets of pairs of flip-flop pins swapped, or
with an inverter put ahead of one flip-flop pin"""

import argparse
import csv
import re
import sys


def flop_at(chains, chain, position):
    for row in chains:
        if row["chain"] == chain and row["position"] == position and row["kind"] == "flop":
            return row["instance"]
    sys.exit(f"swap_pins: no flip-flop at position {position} of chain {chain}")


def reference(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


# Span of an instance's connections in the netlist text
def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape(reference(name)) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"swap_pins: no instance {name} in the netlist")
    return match.end(), text.index(");", match.end())


PIN = r"\.{pin}\(((?:\\\S+ )|[^()]*?)\)"


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(PIN.format(pin=pin)).search(text, start, end)
    if not match:
        sys.exit(f"swap_pins: {name} has no pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the stitch stage (TSV)")
    parser.add_argument("--edits", required=True, help="pin pairs by chain and position (TSV)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.chains, newline="") as handle:
        chains = list(csv.DictReader(handle, delimiter="\t"))
    with open(arguments.edits, newline="") as handle:
        edits = list(csv.DictReader(handle, delimiter="\t"))

    inverters = []
    for edit in edits:
        if edit["edit"] == "invert":
            flop = flop_at(chains, edit["chain"], edit["position"])
            match = pin_net(text, flop, edit["pin"])
            net = match.group(1)
            number = len(inverters)
            text = text[:match.start(1)] + f"swap_pins_inverted_{number}" + text[match.end(1):]
            inverters.append(f"  wire swap_pins_inverted_{number};\n"
                             f"  {edit['other_pin']} swap_pins_inverter_{number} (\n"
                             f"    .A({net}),\n    .Y(swap_pins_inverted_{number})\n  );\n")
            print(f"swap_pins: {flop}/{edit['pin']} behind an inverter from {net.strip().lstrip(chr(92))}")
            continue
        if edit["edit"] != "swap":
            sys.exit(f"swap_pins: unknown edit {edit['edit']}")
        first = flop_at(chains, edit["chain"], edit["position"])
        second = flop_at(chains, edit["other_chain"], edit["other_position"])
        first_match = pin_net(text, first, edit["pin"])
        second_match = pin_net(text, second, edit["other_pin"])
        first_net, second_net = first_match.group(1), second_match.group(1)
        spans = sorted([(first_match.span(1), second_net), (second_match.span(1), first_net)], reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + text[end:]
        print(f"swap_pins: {first}/{edit['pin']} on {second_net.strip().lstrip(chr(92))}, "
              f"{second}/{edit['other_pin']} on {first_net.strip().lstrip(chr(92))}")

    if inverters:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(inverters) + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(f"// Written by tests/swap_pins.py from {arguments.netlist} with {arguments.edits}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
