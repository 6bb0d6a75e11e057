# Deliberate test bug: edited copies of a top GDS for the mask change list
# Usage: python tests/faults/mask_edit.py TOP.gds --moved-cell OUT.gds --m2-wire OUT.gds

import argparse
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054
M2 = (20, 0)
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "VIA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--moved-cell", required=True, help="copy with one standard cell moved east by a site")
    parser.add_argument("--m2-wire", required=True, help="copy with one M2 wire of the top cell removed")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # Move the lowest, leftmost logic cell of the top by one site
    candidates = [inst for inst in top.each_inst()
                  if "ASAP7" in inst.cell.name and not inst.cell.name.startswith(SKIPPED)]
    if not candidates:
        print(f"fault: no standard cell placed in {top.name}")
        return 1
    moved = min(candidates, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    origin = moved.dtrans.disp
    step = db.Trans(round(SITE_WIDTH_UM / layout.dbu), 0)
    moved.transform(step)
    layout.write(arguments.moved_cell)
    print(f"fault: {moved.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved {SITE_WIDTH_UM} um east, "
          f"written to {arguments.moved_cell}")
    moved.transform(step.inverted())

    # Remove the lowest, leftmost M2 wire of the top cell
    # Signal wires are written as paths, supply wires as boxes.
    index = layout.find_layer(*M2)
    shapes = list(top.shapes(index).each(db.Shapes.SPaths))
    if not shapes:
        print(f"fault: no M2 shape in {top.name}")
        return 1
    wire = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    box = wire.dbbox()
    top.shapes(index).erase(wire)
    layout.write(arguments.m2_wire)
    print(f"fault: M2 wire ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um removed, "
          f"written to {arguments.m2_wire}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
