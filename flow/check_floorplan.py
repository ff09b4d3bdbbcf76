#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed layout against the floorplan targets
# =============================================================================
"""Holds a placed DEF and the layout settings to the floorplan targets."""

import argparse
import math
import pathlib
import re
import sys

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN",
                "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
METAL_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_TOP = {"mcon": "met1", "via": "met2", "via2": "met3", "via3": "met4", "via4": "met5"}
FLOW_BUFFER = re.compile(r"^(input|output|load_slew|max_cap|max_length|wire|rebuffer|split|fanout)\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    """The scalar and list values of 'set NAME VALUE' lines, without substitution."""
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def rotate(box, orient):
    """A pin shape, given about its origin, in the orientation of its placement."""
    x0, y0, x1, y1 = box
    corners = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
               "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
               "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
               "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)]}[orient]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if match and place:
            components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                               "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                               "orient": place.group(4)})

    pins = []
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        for port in re.split(r"\+\s+PORT", entry):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y = int(place.group(2)), int(place.group(3))
            for layer in re.finditer(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = rotate([int(v) for v in layer.groups()[1:]], place.group(4))
                pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1),
                             "use": use.group(1) if use else "SIGNAL",
                             "box": [(x + box[0]) / units, (y + box[1]) / units,
                                     (x + box[2]) / units, (y + box[3]) / units]})

    routes = []
    for kind in ("NETS", "SPECIALNETS"):
        for entry in section(text, kind).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            pieces = re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", entry)[1:]
            for piece in pieces:
                piece = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", " ", piece)
                piece = piece.split("+")[0]
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
                points, last = [], (None, None)
                for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                    last = (float(a) if a != "*" else last[0], float(b) if b != "*" else last[1])
                    points.append(last)
                if not points:
                    continue
                vias = re.findall(r"\)\s*([A-Za-z]\w*)", piece)
                half = width / 2 if kind == "SPECIALNETS" else 0
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                routes.append({"net": name.group(1), "kind": kind, "layer": layer, "vias": vias,
                               "box": [(min(xs) - half) / units, (min(ys) - half) / units,
                                       (max(xs) + half) / units, (max(ys) + half) / units]})
    return {"die": die, "components": components, "pins": pins, "routes": routes}


# =============================================================================
# Geometry
# =============================================================================

def port_pattern(pattern):
    """A Tcl port pattern such as vin_data[*] as a regular expression."""
    expression = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.compile(f"^{expression}$")


def inside(box, area):
    """True if the box reaches into the area, edges excluded."""
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def tcl_round(value):
    """Rounds half away from zero, as Tcl's round() does in the floorplan."""
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def macro_rows(settings, core_height, macro_height):
    """The top edges of the bottom, middle and top macro rows, as the floorplan derives them."""
    margin = float(settings["edge_margin"])
    grid = float(settings["macro_grid"])
    offset = float(settings["macro_top_offset"])
    share = float(settings["lower_channel_share"])
    bottom = offset + grid * math.ceil((margin + macro_height - offset) / grid - 1e-9)
    top = offset + grid * math.floor((core_height - margin - offset) / grid + 1e-9)
    channels = top - bottom - 2 * macro_height
    middle = bottom + grid * tcl_round((macro_height + share * channels) / grid)
    return bottom, middle, top


def macro_columns(settings, core_width, macro_width):
    """The left edges of the west, centre and east macro columns, as the floorplan derives them."""
    margin = float(settings["edge_margin"])
    site = float(settings["site_width"])
    share = float(settings["west_channel_share"])
    west = site * math.ceil(margin / site - 1e-9)
    east = site * math.floor((core_width - margin - macro_width) / site + 1e-9)
    centre = site * tcl_round((west + macro_width + share * (east - west - 2 * macro_width)) / site)
    return west, centre, east


# =============================================================================
# Checks
# =============================================================================

def check(design, settings, sizes, start=None):
    failures = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    keepout_size = float(settings["keepout_size"])
    keepout = [die[2] - keepout_size, die[3] - keepout_size, die[2], die[3]]
    sram_master = settings["sram_master"]
    macro_width, macro_height = sizes[sram_master]
    slots = settings["macro_slots"]
    slot_of = {slots[i + 1]: (slots[i], slots[i + 2]) for i in range(0, len(slots), 3)}

    # Starting utilization, from the placed cells where a final layout is checked
    cell_area = 0.0
    macro_area = 0.0
    if start is not None and start["die"] != design["die"]:
        failures.append(f"utilization: the die {design['die']} differs from the placed die {start['die']}")
    for component in (start or design)["components"]:
        master = component["master"]
        if master not in sizes:
            failures.append(f"utilization: no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master == sram_master:
            macro_area += area
        elif master != settings["tap_master"] and not FLOW_BUFFER.match(component["name"]):
            cell_area += area
    free_area = width * height - macro_area - keepout_size ** 2
    utilization = cell_area / free_area
    target = float(settings["start_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"starting utilization {utilization:.4f} (target {target}, tolerance {tolerance})")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization: {utilization:.4f} is off the start of {target}")

    # Keep-out
    for component in design["components"]:
        size = sizes.get(component["master"], (0, 0))
        box = [component["x"], component["y"], component["x"] + size[0], component["y"] + size[1]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            box = [component["x"], component["y"], component["x"] + size[1], component["y"] + size[0]]
        if inside(box, keepout):
            failures.append(f"keep-out: cell {component['name']} at ({component['x']:.2f}, {component['y']:.2f})")
    for pin in design["pins"]:
        if inside(pin["box"], keepout) or (pin["box"][0] >= keepout[0] and pin["box"][1] >= keepout[1]):
            failures.append(f"keep-out: pin {pin['name']} on {pin['layer']}")
    for route in design["routes"]:
        if inside(route["box"], keepout):
            failures.append(f"keep-out: {route['kind'].lower()} shape of {route['net']} on {route['layer']}")

    # Pin sides
    sides = {"west": settings["west_ports"], "east": settings["east_ports"],
             "south": settings["register_ports"] + settings["test_ports"]}
    expected = {}
    for side, patterns in sides.items():
        for pattern in patterns:
            expected[port_pattern(pattern)] = side
    tolerance_um = 0.01
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box[0] <= die[0] + tolerance_um:
            side = "west"
        elif box[2] >= die[2] - tolerance_um:
            side = "east"
        elif box[1] <= die[1] + tolerance_um:
            side = "south"
        elif box[3] >= die[3] - tolerance_um:
            side = "north"
        else:
            side = "inside"
        wanted = [want for expression, want in expected.items() if expression.match(pin["name"])]
        if not wanted:
            failures.append(f"pins: {pin['name']} has no side in the settings")
        elif side != wanted[0]:
            failures.append(f"pins: {pin['name']} is on the {side} side, not the {wanted[0]}")
        elif side == "east" and box[3] > keepout[1]:
            failures.append(f"pins: {pin['name']} is beside the keep-out")

    # Macro slots and orientations
    macros = [c for c in design["components"] if c["master"] == sram_master]
    if len(macros) != len(slot_of):
        failures.append(f"macros: {len(macros)} instances of {sram_master}, table has {len(slot_of)}")
    columns = sorted({round(m["x"], 2) for m in macros})
    rows = sorted({round(m["y"], 2) for m in macros})
    for macro in macros:
        wrapper = re.match(r"^(u_\w+)[./]u_macro$", macro["name"])
        if not wrapper or wrapper.group(1) not in slot_of:
            failures.append(f"macros: {macro['name']} is not in the table")
            continue
        slot, orientation = slot_of[wrapper.group(1)]
        if macro["orient"] != ORIENTATIONS[orientation]:
            failures.append(f"macros: {macro['name']} is {macro['orient']}, the table says {orientation}")
        if len(rows) == 3 and len(columns) == 3:
            place = "SMN"[rows.index(round(macro["y"], 2))] + "WCE"[columns.index(round(macro["x"], 2))]
            if place != slot:
                failures.append(f"macros: {macro['name']} stands in slot {place}, the table says {slot}")
    if len(rows) != 3 or len(columns) != 3:
        failures.append(f"macros: not a 3 x 3 grid ({len(rows)} rows, {len(columns)} columns)")

    # Channel widths
    if len(rows) == 3 and len(columns) == 3:
        bottom, middle, top = macro_rows(settings, height, macro_height)
        west, centre, east = macro_columns(settings, width, macro_width)
        derived = {"lower": middle - macro_height - bottom, "upper": top - macro_height - middle,
                   "west": centre - west - macro_width, "east": east - centre - macro_width}
        measured = {"lower": rows[1] - rows[0] - macro_height, "upper": rows[2] - rows[1] - macro_height,
                    "west": columns[1] - columns[0] - macro_width, "east": columns[2] - columns[1] - macro_width}
        for name in derived:
            print(f"{name} channel {measured[name]:.2f} um (derived {derived[name]:.2f})")
            if measured[name] < derived[name] - 0.005:
                failures.append(f"channels: {name} channel {measured[name]:.2f} um is below "
                                f"the derived {derived[name]:.2f} um")

    # Scan flip-flops
    plain = [c["name"] for c in design["components"] if PLAIN_FLOP.match(c["master"])]
    if plain:
        failures.append(f"scan: {len(plain)} plain flip-flops, such as {plain[0]}")

    # Routing layers
    top_layer = settings["max_routing_layer"]
    if top_layer != "met4":
        failures.append(f"layers: the settings route signals up to {top_layer}, not met4")
    highest = METAL_ORDER.index("met4")
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in METAL_ORDER \
                and METAL_ORDER.index(pin["layer"]) > highest:
            failures.append(f"layers: signal pin {pin['name']} on {pin['layer']}")
    for route in design["routes"]:
        if route["kind"] != "NETS":
            continue
        layers = [route["layer"]] + [VIA_TOP[v] for v in route["vias"] if v in VIA_TOP]
        for layer in layers:
            if layer in METAL_ORDER and METAL_ORDER.index(layer) > highest:
                failures.append(f"layers: signal {route['net']} routed on {layer}")
                break

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--start", type=pathlib.Path,
                        help="placed DEF whose cells give the starting utilization of a later layout")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    if settings.get("sram_master") not in sizes:
        sys.exit(f"check_floorplan: no LEF size for {settings.get('sram_master')}")
    design = read_def(args.def_file)
    if not design["components"] or not design["pins"]:
        sys.exit(f"check_floorplan: {args.def_file} has no placed components or pins")

    start = None
    if args.start:
        start = read_def(args.start)
        if not start["components"]:
            sys.exit(f"check_floorplan: {args.start} has no placed components")
    failures = check(design, settings, sizes, start)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(failures)} failures in {args.def_file}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
