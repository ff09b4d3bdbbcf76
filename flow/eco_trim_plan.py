#!/usr/bin/env python3
# =============================================================================
# eco_trim_plan.py : supply via stacks inside the die, for a metal-only ECO
# =============================================================================
"""Plans the supply via stacks that replace those across the die's edge."""

import argparse
import collections
import pathlib
import re
import sys

# Stack geometry in nm: the cut sizes, cut spacings and enclosures that the
# ECO's vias take, all within the sky130 rules of their layers. Distances in
# y count inward from the die's edge.
VIA1 = {"cut": 150, "space": 170, "enclosure": 85, "inner": 260, "outer": 0}
VIA2 = {"cut": 200, "space": 200, "enclosure_met2": 85, "enclosure_met3": 90,
        "met2_inner": 305, "met3_inner": 330, "met4_enclosure": 100}
SPACING = {"met1": 140, "met2": 140, "met3": 300}
WIRE_WIDTH = {"met1": 140, "met2": 140, "met3": 300, "met4": 300, "li1": 170}
EDGE_ROWS = 6000      # cells whose origin lies this close to an edge are read
GRID = 5              # manufacturing grid
NEAR_EDGE = 2000      # shapes this close to an edge are compared with the new stacks


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_trim_plan: no {name} section")
    return match.group(1)


def read_vias(paths):
    vias = {}
    for path in paths:
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", pathlib.Path(path).read_text(), re.S | re.M):
            rects, layer = [], None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if found:
                    rects.append((layer, [round(float(v) * 1000) for v in found.groups()]))
            vias[match.group(1)] = rects
    return vias


def read_masters(path):
    """met1 to met3 shapes of each cell's signal pins and blockages, in nm."""
    masters = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
        if not size:
            continue
        rects = []
        for block in re.finditer(r"(PIN\s+(\S+).*?END\s+\2|OBS.*?END)", match.group(2), re.S):
            if block.group(2) in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            layer = None
            for line in block.group(1).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if found and layer in SPACING:
                    rects.append((layer, [round(float(v) * 1000) for v in found.groups()]))
        masters[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), rects)
    return masters


def place(rect, x, y, width, height, orient):
    a, b, c, d = rect
    boxes = {"N": (x + a, y + b, x + c, y + d), "FS": (x + a, y + height - d, x + c, y + height - b),
             "FN": (x + width - c, y + b, x + width - a, y + d),
             "S": (x + width - c, y + height - d, x + width - a, y + height - b)}
    if orient not in boxes:
        sys.exit(f"eco_trim_plan: a cell in orientation {orient} stands by the edge")
    return boxes[orient]


def points(text):
    found, last = [], (None, None)
    for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = (int(a) if a != "*" else last[0], int(b) if b != "*" else last[1])
        found.append(last)
    return found


def read_def(path, vias, masters):
    text = pathlib.Path(path).read_text()
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    if re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1) != "1000":
        sys.exit("eco_trim_plan: the DEF's units are not nm")
    foreign = collections.defaultdict(list)

    # Signal wires, their vias and patches
    for entry in section(text, "NETS").split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            piece = piece.split("+")[0] if not piece.lstrip().startswith("+") else ""
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", piece)
            path_points = points(piece.split("RECT")[0])
            if rect and path_points:
                x, y = path_points[0]
                r = [int(v) for v in rect.groups()]
                foreign[layer].append(((x + r[0], y + r[1], x + r[2], y + r[3]), name.group(1)))
                continue
            if len(path_points) >= 2:
                half = WIRE_WIDTH.get(layer, 140) // 2
                xs = [p[0] for p in path_points]
                ys = [p[1] for p in path_points]
                foreign[layer].append(((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half),
                                       name.group(1)))
            via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", piece.strip())
            if via and path_points:
                if via.group(1) not in vias:
                    sys.exit(f"eco_trim_plan: no definition of via {via.group(1)}")
                x, y = path_points[-1]
                for via_layer, r in vias[via.group(1)]:
                    foreign[via_layer].append(((x + r[0], y + r[1], x + r[2], y + r[3]), name.group(1)))

    # Cells along the north and south edges
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section(text, "COMPONENTS")):
        name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), \
            match.group(5)
        if die[1] + EDGE_ROWS <= y <= die[3] - EDGE_ROWS or master not in masters:
            continue
        width, height, rects = masters[master]
        for layer, rect in rects:
            foreign[layer].append((place(rect, x, y, width, height, orient), "cell " + name))

    # Supply shapes: straps and via stacks across the die's north or south edge
    straps, stacks = [], set()
    for entry in section(text, "SPECIALNETS").split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            piece = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", " ", piece)
            words = piece.split()
            path_points = points(piece)
            if not words or not path_points:
                continue
            via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", piece.strip())
            if via and len(path_points) == 1:
                x, y = path_points[0]
                if y in (die[1], die[3]):
                    stacks.add((name.group(1), x, "S" if y == die[1] else "N"))
                continue
            if words[0] == "met4" and len(path_points) == 2:
                width = int(words[1])
                (x0, y0), (x1, y1) = path_points
                if x0 == x1 and (min(y0, y1) < die[1] or max(y0, y1) > die[3]):
                    for edge, crossed in (("S", min(y0, y1) < die[1]), ("N", max(y0, y1) > die[3])):
                        if crossed:
                            straps.append((name.group(1), x0, width, edge))
    # Only shapes near the north and south edges can stand by a new stack
    near = {layer: [(box, owner) for box, owner in boxes
                    if box[1] < die[1] + NEAR_EDGE or box[3] > die[3] - NEAR_EDGE]
            for layer, boxes in foreign.items()}
    return die, collections.defaultdict(list, near), straps, stacks


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def band(edge, die, inner, outer=0):
    """y range from 'outer' to 'inner' nm inside the edge."""
    if edge == "N":
        return die[3] - inner, die[3] - outer
    return die[1] + outer, die[1] + inner


def span(cuts, cut, space):
    return cuts * cut + (cuts - 1) * space


def new_metal(edge, die, x1, n1, x2, n2):
    """The metal of the new stack, by layer."""
    half1 = span(n1, VIA1["cut"], VIA1["space"]) // 2 + VIA1["enclosure"]
    half2 = span(n2, VIA2["cut"], VIA2["space"]) // 2
    y1 = band(edge, die, VIA1["inner"])
    shapes = {"met1": [(x1 - half1, y1[0], x1 + half1, y1[1])],
              "met2": [(x1 - half1, y1[0], x1 + half1, y1[1]),
                       (x2 - half2 - VIA2["enclosure_met2"], *band(edge, die, VIA2["met2_inner"])[:1],
                        x2 + half2 + VIA2["enclosure_met2"], band(edge, die, VIA2["met2_inner"])[1])],
              "met3": [(x2 - half2 - VIA2["enclosure_met3"], band(edge, die, VIA2["met3_inner"])[0],
                        x2 + half2 + VIA2["enclosure_met3"], band(edge, die, VIA2["met3_inner"])[1])]}
    return shapes


def free(shapes, foreign, net):
    for layer, boxes in shapes.items():
        for box in boxes:
            for other, owner in foreign[layer]:
                if owner != net and gap(box, other) < SPACING[layer]:
                    return False
    return True


def plan(die, foreign, stack, width):
    net, x, edge = stack
    strap = (x - width // 2, x + width // 2)
    for n2 in (4, 3, 2, 1):  # four cuts fill a 1.6 um strap
        half2 = span(n2, VIA2["cut"], VIA2["space"]) // 2 + VIA2["met4_enclosure"]
        centres2 = range(strap[0] + half2, strap[1] - half2 + 1, GRID)
        for x2 in sorted(centres2, key=lambda c: (abs(c - x), c)):
            met2_half = span(n2, VIA2["cut"], VIA2["space"]) // 2 + VIA2["enclosure_met2"]
            for n1 in (4, 3, 2, 1):
                half1 = span(n1, VIA1["cut"], VIA1["space"]) // 2 + VIA1["enclosure"]
                centres1 = range(x2 - met2_half + half1, x2 + met2_half - half1 + 1, GRID)
                for x1 in sorted(centres1, key=lambda c: (abs(c - x2), c)):
                    if free(new_metal(edge, die, x1, n1, x2, n2), foreign, net):
                        return x1, n1, x2, n2
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vias = read_vias([args.tech_lef])
    masters = read_masters(args.cell_lef)
    die, foreign, straps, stacks = read_def(args.def_file, vias, masters)
    if not straps:
        sys.exit("eco_trim_plan: no met4 strap crosses the die's edge")
    widths = {(net, x): width for net, x, width, _ in straps}
    rows, narrowed = [], 0
    for stack in sorted(stacks):
        net, x, edge = stack
        if (net, x) not in widths:
            sys.exit(f"eco_trim_plan: the stack of {net} at x {x} on the {edge} edge has no strap across the edge")
        found = plan(die, foreign, stack, widths[(net, x)])
        if found is None:
            sys.exit(f"eco_trim_plan: no legal stack for {net} at x {x} on the {edge} edge")
        x1, n1, x2, n2 = found
        if (n1, n2) != (4, 4) or x1 != x or x2 != x:
            narrowed += 1
        rows.append(f"{net}\t{x}\t{edge}\t{x1}\t{n1}\t{x2}\t{n2}")
    pathlib.Path(args.out).write_text(
        "# Generated by flow/eco_trim_plan.py from " + args.def_file + "\n"
        "# net\tstrap_x\tedge\tvia1_x\tvia1_cuts\tvia23_x\tvia23_cuts\n" + "\n".join(rows) + "\n")
    print(f"eco_trim_plan: {len(straps)} strap ends across the edge, {len(rows)} via stacks, "
          f"{narrowed} of them narrowed or moved for nearby shapes")


if __name__ == "__main__":
    main()
