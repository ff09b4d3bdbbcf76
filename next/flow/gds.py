#!/usr/bin/env python3
# =============================================================================
# gds.py : final DEF merged with the cells' and macros' GDS
# =============================================================================
"""Streams the routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import pathlib
import sys

import klayout.db as db

# Metal fill of the DEF, on the kit's fill datatype of each mask layer
FILL_LAYERS = {
    "li1.FILL": (56, 28),
    "met1.FILL": (36, 28),
    "met2.FILL": (41, 28),
    "met3.FILL": (34, 28),
    "met4.FILL": (51, 28),
    "met5.FILL": (59, 28),
}

# Drawing layers of the routing metals, whose pin shapes (datatype 16) are
# copied to datatype 20 so that a router above meets metal at every pin
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Absolute LEF paths, since the technology's own count from the DEF's folder
    lefdef.lef_files = [str(path.resolve()) for path in lefs]
    lefdef.read_lef_with_def = False
    # Blockages and regions are for the placer and router alone
    lefdef.produce_blockages = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layer_map = lefdef.layer_map
    entries = [layer_map.to_string()]
    entries += [f"{name} : {layer}/{datatype}" for name, (layer, datatype) in FILL_LAYERS.items()]
    lefdef.layer_map = db.LayerMap.from_string("\n".join(entries))
    options.lefdef_config = lefdef
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lyt", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--gds", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(str(args.def_file), reader_options(args.lyt, args.lef))
    top = layout.top_cell()

    # Cell layouts, each library in a layout of its own
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(str(path))
        libraries.append(library)

    # Every cell that the DEF places takes its layout from the libraries. The
    # router's vias are cells of the DEF itself.
    missing = []
    replaced = 0
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Pin shapes onto the drawing datatype
    pins = 0
    for layer in PIN_LAYERS.values():
        pin_index = layout.find_layer(layer, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pin_index).each():
            top.shapes(drawing_index).insert(shape)
            pins += 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"gds: {replaced} cells from {len(args.gds)} libraries, {pins} pin shapes copied, in {args.out}")


if __name__ == "__main__":
    main()
