"""Deliberate test bug, second step: deletes from a GDS's top cell the cell
instances listed in PLACES (name, cell, centre x and y in um, one a line, as
tests/faults/stripped_sram_diodes.tcl writes them), matching each by its cell
and by the centre of its outline within 0.5 um. Fails unless every listed
instance is found exactly once. The GDS is rewritten in place."""
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_gds_cells.py GDS PLACES")
    gds, places = sys.argv[1:]
    wanted = []
    with open(places) as file:
        for line in file:
            name, cell, x, y = line.split()
            wanted.append((name, cell, float(x), float(y)))
    if not wanted:
        sys.exit(f"{places} lists no instance")

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    by_cell = {}
    for inst in top.each_inst():
        by_cell.setdefault(inst.cell.name, []).append(inst)
    tolerance = 0.5
    doomed = []
    for name, cell, x, y in wanted:
        found = [inst for inst in by_cell.get(cell, [])
                 if abs(inst.dbbox().center().x - x) <= tolerance
                 and abs(inst.dbbox().center().y - y) <= tolerance]
        if len(found) != 1:
            sys.exit(f"{name} ({cell}) at {x:.3f} {y:.3f}: {len(found)} matches in {gds}")
        doomed.append(found[0])
    for inst in doomed:
        inst.delete()
    layout.write(gds + ".fault.gds")
    os.replace(gds + ".fault.gds", gds)
    print(f"{len(doomed)} instances deleted from {gds}")


if __name__ == "__main__":
    main()
