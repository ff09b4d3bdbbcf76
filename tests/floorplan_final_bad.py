# =============================================================================
# floorplan_final_bad.py : faulty copy of a final layout
# =============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--edits", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    edits = [line.split() for line in args.edits.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    text = args.def_file.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    placement = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
    components = [(m.start(), m) for m in placement.finditer(text)]
    changes = []
    for edit in edits:
        if edit[0] == "edge":
            rows = [m for _, m in components if m.group(3) == edit[1]]
            if not rows:
                sys.exit(f"floorplan_final_bad: no {edit[1]} in {args.def_file}")
            lowest = min(rows, key=lambda m: (int(m.group(5)), int(m.group(4))))
            changes.append((lowest, int(lowest.group(4)), -units * 136 // 100))
        elif edit[0] == "register":
            name = re.escape(edit[1]).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
            found = [m for _, m in components if re.match(name + r"\b", m.group(2).replace("\\", "")) or
                     m.group(2).replace("\\", "").startswith(edit[1])]
            if len(found) != 1:
                sys.exit(f"floorplan_final_bad: {len(found)} registers match {edit[1]}")
            match = found[0]
            changes.append((match, int(match.group(4)) + round(float(edit[2]) * units),
                            int(match.group(5)) + round(float(edit[3]) * units)))
    for match, x, y in sorted(changes, key=lambda change: -change[0].start()):
        text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(6)}" + text[match.end():]
        print(f"floorplan_final_bad: {match.group(2)} moved to ({x / units:.2f}, {y / units:.2f})")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "final.def").write_text(text)

    import klayout.db as db
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cells()[0]
    for edit in edits:
        if edit[0] == "gds":
            cell = layout.cell(edit[1])
            if cell is None:
                sys.exit(f"floorplan_final_bad: no cell {edit[1]} in {args.gds}")
            where = db.DTrans(float(edit[2]), float(edit[3]))
            top.insert(db.DCellInstArray(cell.cell_index(), where))
            print(f"floorplan_final_bad: {edit[1]} added to the GDS at ({edit[2]}, {edit[3]})")
    layout.write(str(args.out / "final.gds"))


if __name__ == "__main__":
    main()
