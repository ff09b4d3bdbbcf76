#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed layout against the floorplan targets
# =============================================================================
"""Holds a placed DEF and the layout settings to the floorplan targets."""

import argparse
import fnmatch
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


def macro_rows(settings, die_height, macro_height):
    """The top edges of the bottom, middle and top macro rows, as the floorplan derives them."""
    margin = float(settings["edge_margin"])
    grid = float(settings["macro_grid"])
    offset = float(settings["macro_top_offset"])
    share = float(settings["lower_channel_share"])
    bottom = offset + grid * math.ceil((margin + macro_height - offset) / grid - 1e-9)
    top = offset + grid * math.floor((die_height - margin - offset) / grid + 1e-9)
    channels = top - bottom - 2 * macro_height
    middle = bottom + grid * tcl_round((macro_height + share * channels) / grid)
    return bottom, middle, top


def macro_columns(settings, die_width, macro_width):
    """The left edges of the west, centre and east macro columns, as the floorplan derives them."""
    margin = float(settings["edge_margin"])
    site = float(settings["site_width"])
    share = float(settings["west_channel_share"])
    west = site * math.ceil(margin / site - 1e-9)
    east = site * math.floor((die_width - margin - macro_width) / site + 1e-9)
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
    for name, value in (("width", width), ("height", height)):
        if abs(value - float(settings[f"die_{name}"])) > 0.005:
            failures.append(f"utilization: the die's {name} {value:.2f} um is not the outline's "
                            f"{settings[f'die_{name}']} um")
    core_area = (width - 2 * float(settings["core_inset_x"])) * (height - 2 * float(settings["core_inset_y"]))
    free_area = core_area - macro_area - keepout_size ** 2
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


# =============================================================================
# Edge registers
# =============================================================================

PASSING = re.compile(r"__(buf|bufbuf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_")
SEQUENTIAL = re.compile(r"__(e?s?df|s?edf|dl)")
SRAM_PINS = re.compile(r"^(csb0|web0|addr0|wmask0|dout0)")


def lef_pin_centres(paths, macro):
    """Centre of each pin's first shape in a macro's LEF, about its origin."""
    for path in paths:
        text = pathlib.Path(path).read_text()
        found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
        if not found:
            continue
        centres = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
            rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = (float(v) for v in rect.groups())
                centres[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        return centres
    return {}


def net_terminals(path):
    """The terminals of every net of a DEF, as (instance, pin) pairs."""
    text = path.read_text()
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|USE)", entry)[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


def edge_registers(design, nets, sizes, settings, lef_paths):
    """Each port of the block and each port-0 input or output pin of an SRAM, with the
    registers found at it and their distances from it."""
    components = {c["name"]: c for c in design["components"]}
    pins = {}
    for pin in design["pins"]:
        box = pin["box"]
        pins.setdefault(pin["name"], ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    driver = {}
    loads = {}
    terminals_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            terminals_of.setdefault(instance, {})[pin] = net
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO") or pin.startswith("dout"):
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def master(instance):
        return components[instance]["master"]

    def output(instance):
        return [net for pin, net in terminals_of[instance].items() if pin in ("X", "Y")]

    def buffered(net, depth=0):
        found = [net]
        for instance, pin in loads.get(net, []):
            if PASSING.search(master(instance)) and depth < 50:
                for out in output(instance):
                    found += buffered(out, depth + 1)
        return found

    def after(net):
        found = []
        for reached in buffered(net):
            found += [instance for instance, pin in loads.get(reached, [])
                      if SEQUENTIAL.search(master(instance)) and pin == "D"]
        return found

    # A register behind at most two gates, as a hold multiplexer maps to
    def beyond(net, gates=2):
        found = after(net)
        if found or gates == 0:
            return found
        for reached in buffered(net):
            for instance, pin in loads.get(reached, []):
                kind = master(instance)
                if SEQUENTIAL.search(kind) or PASSING.search(kind) or kind == settings["sram_master"]:
                    continue
                for out in output(instance):
                    found += beyond(out, gates - 1)
        return found

    def back(net, depth=0):
        source = driver.get(net)
        if source is None:
            return []
        instance, pin = source
        if SEQUENTIAL.search(master(instance)):
            return [instance]
        if PASSING.search(master(instance)) and depth < 50:
            return back(terminals_of[instance].get("A", ""), depth + 1)
        return []

    def centre(instance):
        component = components[instance]
        width, height = sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    exempt = settings["edge_register_exempt"]
    found = []
    sram = settings["sram_master"]
    offsets = lef_pin_centres(lef_paths, sram)
    width, height = sizes[sram]
    for net, terminals in nets.items():
        for instance, pin in terminals:
            instance = instance.replace("\\", "")
            if instance == "PIN":
                if pin not in pins or any(fnmatch.fnmatchcase(pin, pattern) for pattern in exempt):
                    continue
                registers = back(net) if net in driver else beyond(net)
                found.append((pin, [(r, abs(centre(r)[0] - pins[pin][0]) + abs(centre(r)[1] - pins[pin][1]))
                                    for r in registers]))
            elif components.get(instance, {}).get("master") == sram and SRAM_PINS.match(pin):
                macro = components[instance]
                if pin not in offsets:
                    found.append((f"{instance}/{pin}", []))
                    continue
                local = rotate([offsets[pin][0], offsets[pin][1]] * 2, macro["orient"])
                shift = rotate([0, 0, width, height], macro["orient"])
                px = macro["x"] + local[0] - shift[0]
                py = macro["y"] + local[1] - shift[1]
                registers = beyond(net) if pin.startswith("dout") else back(net)
                found.append((f"{instance}/{pin}", [(r, abs(centre(r)[0] - px) + abs(centre(r)[1] - py))
                                                   for r in registers]))
    return found


def check_registers(design, nets, sizes, settings, lef_paths):
    """Every port and SRAM pin with its register, ports and capture registers within reach."""
    failures = []
    limits = {"port": float(settings["port_register_reach"]), "capture": float(settings["pin_register_reach"]),
              "SRAM input": None}
    worst = {kind: (0.0, "") for kind in limits}
    counts = {kind: 0 for kind in limits}
    for pin, registers in edge_registers(design, nets, sizes, settings, lef_paths):
        kind = "port" if "/" not in pin else ("capture" if "/dout0" in pin else "SRAM input")
        counts[kind] += 1
        if not registers:
            failures.append(f"registers: no register found at {pin}")
        elif kind != "port" and len(registers) != 1:
            failures.append(f"registers: {len(registers)} registers at {pin}")
        for register, distance in registers:
            if distance > worst[kind][0]:
                worst[kind] = (distance, f"{register} at {pin}")
            if limits[kind] is not None and distance > limits[kind]:
                failures.append(f"registers: {register} stands {distance:.1f} um from {pin}, "
                                f"over the {limits[kind]:.0f} um of a {kind} register")
    for kind, limit in limits.items():
        bound = f"limit {limit:.0f} um" if limit is not None else "no limit (floorplan document, section 6)"
        print(f"{kind} registers: {counts[kind]} pins, farthest {worst[kind][0]:.1f} um ({worst[kind][1]}), {bound}")
    if counts["capture"] + counts["SRAM input"] != 47 * 8:
        failures.append(f"registers: {counts['capture'] + counts['SRAM input']} SRAM pins read, "
                        "not the 47 port-0 pins of 8 macros")
    return failures


# =============================================================================
# Footprint
# =============================================================================

def tech_layers(path):
    """Routing layers' default widths and the fixed vias' rects, from a technology LEF, in nm."""
    text = pathlib.Path(path).read_text()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        rects, layer = [], None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                rects.append((layer, [round(float(v) * 1000) for v in found.groups()]))
        vias[match.group(1)] = rects
    return widths, vias


def def_vias(text, failures):
    """The DEF's own vias as layer rects about their origin, in database units."""
    vias = {}
    for entry in section(text, "VIAS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        rects = [(layer, [int(v) for v in box]) for layer, *box in re.findall(
            r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        if "VIARULE" in entry:
            def numbers(key, count):
                found = re.search(rf"\+\s*{key}" + r"\s+(-?\d+)" * count, entry)
                return [int(v) for v in found.groups()] if found else None
            cut = numbers("CUTSIZE", 2)
            space = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = numbers("ROWCOL", 2) or [1, 1]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if not (cut and space and enclosure and layers) or re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", entry):
                failures.append(f"footprint: via {name.group(1)} of the DEF is not read")
                continue
            width = rowcol[1] * cut[0] + (rowcol[1] - 1) * space[0]
            height = rowcol[0] * cut[1] + (rowcol[0] - 1) * space[1]
            rects.append((layers.group(1), [-width // 2 - enclosure[0], -height // 2 - enclosure[1],
                                            width // 2 + enclosure[0], height // 2 + enclosure[1]]))
            rects.append((layers.group(2), [-width // 2, -height // 2, width // 2, height // 2]))
            rects.append((layers.group(3), [-width // 2 - enclosure[2], -height // 2 - enclosure[3],
                                            width // 2 + enclosure[2], height // 2 + enclosure[3]]))
        if not rects:
            failures.append(f"footprint: via {name.group(1)} of the DEF has no shape that is read")
        vias[name.group(1)] = rects
    return vias


def def_footprint(path, tech_lef, sizes, failures):
    """Every shape of a DEF outside its die: cells' boxes, pins, wires, vias, blockages."""
    text = path.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    widths, vias = tech_layers(tech_lef)
    vias.update(def_vias(text, failures))
    outside = {}

    def judge(kind, what, box):
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            outside.setdefault(kind, []).append((what, [v / units for v in box]))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r"\s*(\w+)", entry, re.S)
        if not match:
            continue
        if match.group(2) not in sizes:
            failures.append(f"footprint: no LEF size for {match.group(2)}")
            continue
        width, height = (round(v * units) for v in sizes[match.group(2)])
        if match.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        judge("cell", match.group(1), [x, y, x + width, y + height])

    for pin in read_def(path)["pins"]:
        judge("pin", f"{pin['name']} on {pin['layer']}", [round(v * units) for v in pin["box"]])

    for kind in ("NETS", "SPECIALNETS"):
        for entry in section(text, kind).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", entry)[1:]:
                piece = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", " ", piece)
                piece = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PROPERTY)\b.*", " ", piece, flags=re.S)
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                width = int(words[1]) if kind == "SPECIALNETS" and len(words) > 1 and words[1].isdigit() \
                    else widths.get(layer)
                geometry = piece.split("RECT")
                points, last = [], (None, None)
                for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", geometry[0]):
                    last = (int(a) if a != "*" else last[0], int(b) if b != "*" else last[1])
                    points.append(last)
                if not points:
                    failures.append(f"footprint: a piece of {name.group(1)}'s wiring is not read: {piece.strip()[:60]}")
                    continue
                what = f"{name.group(1)} on {layer}"
                if len(geometry) > 1:
                    rect = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", geometry[1])
                    if not rect:
                        failures.append(f"footprint: a patch of {name.group(1)} is not read")
                        continue
                    x, y = points[0]
                    r = [int(v) for v in rect.groups()]
                    judge(kind.lower(), what, [x + r[0], y + r[1], x + r[2], y + r[3]])
                    continue
                if len(points) >= 2:
                    if width is None:
                        failures.append(f"footprint: no width for {name.group(1)}'s wire on {layer}")
                        continue
                    half = width // 2
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        # Regular wires reach half their width past each end,
                        # special wires end flush
                        end = half if kind == "NETS" else 0
                        if x0 == x1:
                            box = [x0 - half, min(y0, y1) - end, x0 + half, max(y0, y1) + end]
                        elif y0 == y1:
                            box = [min(x0, x1) - end, y0 - half, max(x0, x1) + end, y0 + half]
                        else:
                            failures.append(f"footprint: {name.group(1)} has a diagonal wire")
                            continue
                        judge(kind.lower(), what, box)
                via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", geometry[0].strip())
                if via:
                    if via.group(1) not in vias:
                        failures.append(f"footprint: no definition of via {via.group(1)}")
                        continue
                    x, y = points[-1]
                    for via_layer, r in vias[via.group(1)]:
                        judge(kind.lower(), f"{name.group(1)} via {via.group(1)} on {via_layer}",
                              [x + r[0], y + r[1], x + r[2], y + r[3]])

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          blockages.group(1) if blockages else ""):
        judge("blockage", "blockage", [int(v) for v in box])

    for kind, shapes in outside.items():
        what, box = shapes[0]
        failures.append(f"footprint: {len(shapes)} {kind} shapes of the DEF leave the die, such as {what} at "
                        + " ".join(f"{v:.3f}" for v in box))
    print(f"DEF: {sum(len(v) for v in outside.values())} shapes outside the die")
    return [v / units for v in die]


def gds_footprint(path, die, failures):
    """Shapes of the GDS's top cell outside the die, and the overhang of its instances."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        failures.append(f"footprint: the GDS has {len(tops)} top cells")
        return
    top = tops[0]
    box = db.DBox(*die).to_itype(layout.dbu)
    inside = db.Region(box)
    own = 0
    for index in layout.layer_indexes():
        shapes = db.Region(top.shapes(index))
        left = shapes - inside
        if not left.is_empty():
            own += left.count()
            failures.append(f"footprint: the GDS's top cell has {left.count()} shapes on "
                            f"{layout.get_info(index)} outside the die, within {left.bbox().to_dtype(layout.dbu)}")
    reach = {}
    cells = 0
    for instance in top.each_inst():
        bbox = instance.bbox()
        if box.contains(bbox.p1) and box.contains(bbox.p2):
            continue
        cells += 1
        for index in layout.layer_indexes():
            left = (db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)) - inside
            if left.is_empty():
                continue
            extent = left.bbox()
            distance = max(box.left - extent.left, box.bottom - extent.bottom,
                           extent.right - box.right, extent.top - box.top) * layout.dbu
            name = str(layout.get_info(index))
            reach[name] = max(reach.get(name, 0.0), distance)
    print(f"GDS: {own} shapes of the top cell outside the die, {cells} instances drawing past it")
    if cells:
        failures.append(f"footprint: {cells} instances of the GDS draw past the die, by layer (um): "
                        + ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(reach.items())))


def lef_footprint(path, failures):
    """Shapes of the abstract outside its SIZE, and supply pins below the top straps."""
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        failures.append(f"footprint: the abstract holds {len(macros)} macros")
        return
    body = macros[0][1]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    if not size or (origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0)):
        failures.append("footprint: the abstract has no SIZE or an origin off (0, 0)")
        return
    width, height = float(size.group(1)), float(size.group(2))
    outside = 0
    for rect in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body):
        x0, y0, x1, y1 = (float(v) for v in rect)
        if min(x0, x1) < 0 or min(y0, y1) < 0 or max(x0, x1) > width or max(y0, y1) > height:
            outside += 1
            if outside == 1:
                failures.append(f"footprint: the abstract has a rect at {x0} {y0} {x1} {y1} outside its SIZE")
    if re.search(r"\bPOLYGON\b", body):
        failures.append("footprint: the abstract has polygons, which this check does not read")
    if outside > 1:
        failures.append(f"footprint: {outside} rects of the abstract lie outside its SIZE")
    supply_layers = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            layers = set(re.findall(r"LAYER\s+(\S+)", pin.group(2)))
            supply_layers |= layers
            if layers != {"met5"}:
                failures.append(f"footprint: supply pin {pin.group(1)} of the abstract is on {sorted(layers)}, "
                                "not the met5 straps only")
    if not supply_layers:
        failures.append("footprint: the abstract has no supply pin")
    print(f"LEF: {outside} rects outside SIZE {width} x {height}, supply pins on {sorted(supply_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--start", type=pathlib.Path,
                        help="placed DEF whose cells give the starting utilization of a later layout")
    parser.add_argument("--footprint", action="store_true",
                        help="also fail on shapes outside the die in the DEF, the GDS and the abstract")
    parser.add_argument("--tech-lef", type=pathlib.Path, help="technology LEF, for wire widths and vias")
    parser.add_argument("--gds", type=pathlib.Path, help="the final GDS, with --footprint")
    parser.add_argument("--abstract", type=pathlib.Path, help="the LEF abstract, with --footprint")
    args = parser.parse_args()
    if args.footprint and not (args.tech_lef and args.gds and args.abstract):
        sys.exit("check_floorplan: --footprint needs --tech-lef, --gds and --abstract")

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
    failures += check_registers(design, net_terminals(args.def_file), sizes, settings, args.lef)
    if args.footprint:
        die = def_footprint(args.def_file, args.tech_lef, sizes, failures)
        gds_footprint(args.gds, die, failures)
        lef_footprint(args.abstract, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(failures)} failures in {args.def_file}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
