#!/usr/bin/env python3
# =============================================================================
# picture_edge.py : close-up of one supply via stack at the die's edge
# =============================================================================
"""Draws one via stack of ECO 2's plan before and after the ECO, side by side."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
          "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}
COLOURS = {"met1": 0x3060ff, "via": 0xffffff, "met2": 0xff4040, "via2": 0xffffff,
           "met3": 0x40c040, "via3": 0xffffff, "met4": 0xc040ff}
HALF = 2.0     # um round the stack


def site(plan):
    for line in pathlib.Path(plan).read_text().splitlines():
        if line.startswith("#"):
            continue
        net, x, edge, x1, n1, x23, n23 = line.split("\t")
        if (n1, n23) != ("4", "4") or x1 != x or x23 != x:
            return int(x) / 1000.0, edge
    sys.exit("picture_edge: the plan has no narrowed stack")


def draw(gds, die_top, x, edge, out):
    view = lay.LayoutView()
    view.load_layout(str(gds), True)
    layout = view.active_cellview().layout()
    view.max_hier()
    view.clear_layers()
    for name, (layer, datatype) in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 5 if "via" in name else 2
        props.name = name
        view.insert_layer(view.end_layers(), props)
    y = die_top if edge == "N" else 0.0
    marker = lay.Marker(view)
    marker.set(db.DBox(x - HALF, y - 0.001, x + HALF, y + 0.001))
    marker.color = 0xffffff
    marker.line_width = 2
    view.zoom_box(db.DBox(x - HALF, y - HALF, x + HALF, y + HALF))
    view.set_config("background-color", "#000000")
    view.save_image(str(out), 600, 600)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS before the ECO")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--plan", required=True, help="the ECO's plan")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF, for the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    x, edge = site(args.plan)
    text = pathlib.Path(args.def_file).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("picture_edge: no DIEAREA in the DEF")
    die_top = int(die.group(4)) / units
    out = pathlib.Path(args.out)
    halves = [out.with_suffix(".before.png"), out.with_suffix(".after.png")]
    draw(args.before, die_top, x, edge, halves[0])
    draw(args.after, die_top, x, edge, halves[1])
    print(f"picture_edge: stack at x {x} um on the {edge} edge, in {halves[0]} and {halves[1]}")


if __name__ == "__main__":
    main()
