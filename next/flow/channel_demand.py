# =============================================================================
# channel_demand.py : nets across each channel against its tracks
# =============================================================================

import argparse
import collections
import re
import sys

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
ACROSS = {"horizontal": ("met1", "met3"), "vertical": ("met2", "met4")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_def(path):
    """Die, components, pin positions, net terminals and routed segments."""
    design = {"components": {}, "pins": {}, "terminals": {}, "segments": collections.defaultdict(list),
              "straps": []}
    section = None
    net = None
    layer = None
    points = []

    def flush():
        for a, b in zip(points, points[1:]):
            design["segments"][net].append((layer, a[0], a[1], b[0], b[1]))

    with open(path) as stream:
        units = 1000.0
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(v) / units for v in re.findall(r"-?\d+", text)]
                design["die"] = values
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components":
                found = re.search(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    design["components"][found.group(1)] = (
                        found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
            elif section == "pins":
                found = re.match(r"- (\S+)", text)
                if found:
                    net = found.group(1)
                found = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", text)
                if found and net:
                    design["pins"][net] = (int(found.group(1)) / units, int(found.group(2)) / units)
            elif section == "special":
                found = re.search(r"(?:ROUTED|NEW) met4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", text)
                if found:
                    width, x, y0, y1 = (int(v) / units for v in found.groups())
                    design["straps"].append((x, min(y0, y1), max(y0, y1), width))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    design["terminals"][net] = []
                    points = []
                    layer = None
                if net is None:
                    continue
                if layer is None and "ROUTED" not in text:
                    design["terminals"][net] += re.findall(r"\( (\S+) (\S+) \)", text)
                else:
                    tokens = text.replace(";", " ").split()
                    index = 0
                    while index < len(tokens):
                        token = tokens[index]
                        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                            flush()
                            layer = tokens[index + 1]
                            points = []
                            index += 2
                        elif token == "(" and layer is not None:
                            x, y = tokens[index + 1], tokens[index + 2]
                            px = points[-1][0] if x == "*" else int(x) / units
                            py = points[-1][1] if y == "*" else int(y) / units
                            points.append((px, py))
                            index = tokens.index(")", index) + 1
                        else:
                            index += 1
                if text.endswith(";"):
                    flush()
                    net = None
                    layer = None
                    points = []
    return design


def macro_boxes(design, width, height):
    return {name: (x, y, x + width, y + height)
            for name, (master, x, y) in design["components"].items() if master.startswith("sky130_sram")}


def channels(macros, width, height):
    """Cuts across the two horizontal and two vertical channels of the 3 x 3 slots."""
    xs = sorted({box[0] for box in macros.values()})
    ys = sorted({box[1] for box in macros.values()})
    columns = [(x, x + width) for x in xs]
    rows = [(y, y + height) for y in ys]
    cuts = []
    for name, (below, above) in (("lower", (rows[0], rows[1])), ("upper", (rows[1], rows[2]))):
        for column_name, (x0, x1) in zip(("west", "centre", "east"), columns):
            cuts.append((f"{name} channel, {column_name} column", "horizontal", (x0 + x1) / 2, below[1], above[0]))
        cuts.append((f"{name} channel, centre column, east end", "horizontal", columns[1][1] - 30.0,
                     below[1], above[0]))
    for name, (left, right) in (("west", (columns[0], columns[1])), ("east", (columns[1], columns[2]))):
        for row_name, (y0, y1) in zip(("south", "middle", "north"), rows):
            cuts.append((f"{name} channel, {row_name} row", "vertical", (y0 + y1) / 2, left[1], right[0]))
    return cuts


def crossing_routes(design, direction, position, low, high):
    """Nets whose routed wires cross the cut, and wires by layer."""
    nets = set()
    layers = collections.Counter()
    for net, segments in design["segments"].items():
        for layer, x0, y0, x1, y1 in segments:
            if direction == "horizontal":
                hit = y0 == y1 and min(x0, x1) < position < max(x0, x1) and low <= y0 <= high
            else:
                hit = x0 == x1 and min(y0, y1) < position < max(y0, y1) and low <= x0 <= high
            if hit:
                nets.add(net)
                layers[layer] += 1
    return nets, layers


def crossing_terminals(design, macros, direction, position, low, high):
    """Nets whose terminals lie on both sides of the cut within the channel's span."""
    nets = set()
    for net, terminals in design["terminals"].items():
        points = []
        for instance, pin in terminals:
            if instance == "PIN":
                point = design["pins"].get(pin)
            elif instance in macros:
                box = macros[instance]
                point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            else:
                component = design["components"].get(instance)
                point = component[1:] if component else None
            if point:
                points.append(point)
        if len(points) < 2:
            continue
        along = [p[0] if direction == "horizontal" else p[1] for p in points]
        across = [p[1] if direction == "horizontal" else p[0] for p in points]
        if min(along) < position < max(along) and min(across) <= high and max(across) >= low:
            nets.add(net)
    return nets


def straps_across(design, direction, position, low, high):
    if direction == "horizontal":
        return 0
    return sum(1 for x, y0, y1, width in design["straps"] if low <= x <= high and y0 < position < y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reserves", required=True, help="met1=0.31,met2=0.13,...")
    parser.add_argument("--macro-size", default="683.1,416.54")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reserves = {}
    for item in args.reserves.split(","):
        layer, value = item.split("=")
        reserves[layer] = float(value)
    width, height = (float(v) for v in args.macro_size.split(","))

    design = read_def(args.def_file)
    macros = macro_boxes(design, width, height)
    if len(macros) != 8:
        sys.exit(f"channel_demand: found {len(macros)} macros in {args.def_file}")
    routed = sum(len(s) for s in design["segments"].values()) > 0

    rows = []
    for name, direction, position, low, high in channels(macros, width, height):
        span = high - low
        layers = ACROSS[direction]
        tracks = {layer: span / PITCH[layer] for layer in layers}
        straps = straps_across(design, direction, position, low, high)
        strap_tracks = straps * 3 if direction == "vertical" else 0
        capacity = sum(tracks[layer] * (1 - reserves[layer]) for layer in layers) - strap_tracks
        if routed:
            nets, wires = crossing_routes(design, direction, position, low, high)
        else:
            nets, wires = crossing_terminals(design, macros, direction, position, low, high), {}
        rows.append((name, span, tracks, straps, capacity, len(nets), wires))

    with open(args.out, "w") as report:
        kind = "routed wires" if routed else "terminals on both sides"
        report.write(f"# {args.def_file}: nets by {kind}; reserves {args.reserves}; met4 straps take 3 tracks\n")
        report.write(f"{'cut':42s} {'width':>7s} {'tracks':>15s} {'straps':>6s} {'capacity':>8s} "
                     f"{'nets':>5s} {'ratio':>6s}  wires by layer\n")
        for name, span, tracks, straps, capacity, nets, wires in rows:
            track_text = "/".join(f"{value:.0f}" for value in tracks.values())
            wire_text = " ".join(f"{layer}:{count}" for layer, count in sorted(wires.items()))
            report.write(f"{name:42s} {span:7.2f} {track_text:>15s} {straps:6d} {capacity:8.0f} "
                         f"{nets:5d} {nets / capacity:6.2f}  {wire_text}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
