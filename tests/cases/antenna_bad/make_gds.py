#!/usr/bin/env python3
"""Write the GDS of the antenna check's bad case: one sg13g2_inv_1 whose input pin
carries an 800 um Metal1 wire and no diode, a ratio of about 530 against the limit of
200 (the wire 0.16 um wide, 128 um2, over the pin's gate area of 0.2418 um2).

usage: make_gds.py STDCELL_GDS OUT
Runs under a Python that has the klayout module.
"""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_gds.py STDCELL_GDS OUT")
    layout = db.Layout()
    layout.read(sys.argv[1])
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("make_gds.py: no sg13g2_inv_1 in the library")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    um = 1.0 / layout.dbu
    # pin A on Metal1 spans (0.31, 1.52) to (0.625, 1.85); the wire leaves it westwards
    wire = db.Box(int(-800 * um), int(1.60 * um), int(0.40 * um), int(1.76 * um))
    top.shapes(layout.layer(*METAL1)).insert(wire)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(sys.argv[2], options)
    print(f"make_gds.py: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
