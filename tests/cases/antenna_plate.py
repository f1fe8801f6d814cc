"""Write the small layouts of the antenna check's cases.

Generator of test inputs: it writes antenna_plate.gds and antenna_plain.gds
into the folder it is given, and nothing of it is committed. Both hold one
sg13g2_inv_1, read at run time from the kit's standard-cell GDS. In
antenna_plate.gds the inverter's input A also touches a Metal1 plate of
about 790 um2 west of the cell, against a gate area of 0.24 um2, so the
input net's Metal1 ratio is far above the limit of 200 and no diffusion
protects it. antenna_plain.gds has the inverter alone.

Run with a Python that has the klayout module:
    $PYTHON_EXE tests/cases/antenna_plate.py OUT_DIR
"""

import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1 = (8, 0)
# Input A's Metal1 shape in the cell, in nm: x 310 to 625, y 1520 to 1850.
# The strip runs west from it between the supply rails (VSS ends at
# y 1210 and VDD starts at y 2235), and the plate lies west of the cell.
STRIP = db.Box(-600, 1520, 400, 1850)
PLATE = db.Box(-40000, -8000, -500, 12000)


def write_case(kit_gds, path, with_plate):
    layout = db.Layout()
    layout.read(kit_gds)
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"antenna_plate: no cell {CELL} in {kit_gds}")
    top = layout.create_cell("antenna_case")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    if with_plate:
        metal1 = layout.layer(*METAL1)
        top.shapes(metal1).insert(STRIP)
        top.shapes(metal1).insert(PLATE)
    # keep only the case's own hierarchy
    for cell_index in list(layout.top_cells()):
        if cell_index.cell_index() != top.cell_index():
            layout.prune_cell(cell_index.cell_index(), -1)
    layout.write(path)
    print(f"antenna_plate: wrote {path} ({'with' if with_plate else 'without'} the Metal1 plate)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_plate.py OUT_DIR")
    out_dir = sys.argv[1]
    kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                           "sg13g2_stdcell.gds")
    os.makedirs(out_dir, exist_ok=True)
    write_case(kit_gds, os.path.join(out_dir, "antenna_plate.gds"), True)
    write_case(kit_gds, os.path.join(out_dir, "antenna_plain.gds"), False)


if __name__ == "__main__":
    main()
