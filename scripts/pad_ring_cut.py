#!/usr/bin/env python3
"""Cut the pad ring out of a top's GDS for the kit's DRC decks.

The cut holds four bands, one a side, from the die edge to a little inside the pad
cells' inner edge: the seal ring, the bond pads, the pad cells with their fillers and
corners, and the supply straps and signal wires that join the pads. Nothing is
clipped: every instance (cells and vias) and every shape of the top cell that reaches
into a band is taken whole, so that the cut makes no slivers, split vias or cut fill
shapes of its own. Shapes that reach past a band keep their full length, without their
neighbours there, which can hide a spacing fault beyond the band but makes none. With
--damage, a second TopVia2 cut
is laid half a micron beside one of a VDD pad's own cuts, which breaks the TopVia2 width
and spacing rules (TV2.a, TV2.b): the deck's run on such a cut must fail.

usage: pad_ring_cut.py GDS TOP OUT [--band UM] [--damage]
Runs under a Python that has the klayout module.
"""
import argparse
import sys

import klayout.db as db

TOPVIA2 = (133, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--band", type=float, default=325.0,
                        help="band depth from the die edge, um (pad cells end at 320)")
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pad_ring_cut.py: no cell {args.top} in {args.gds}")
    die = top.bbox()
    if die.empty():
        sys.exit(f"pad_ring_cut.py: cell {args.top} is empty")
    band = int(round(args.band / layout.dbu))
    if 2 * band >= min(die.width(), die.height()):
        sys.exit("pad_ring_cut.py: the band is deeper than half the die")

    boxes = {
        "south": db.Box(die.left, die.bottom, die.right, die.bottom + band),
        "north": db.Box(die.left, die.top - band, die.right, die.top),
        "west": db.Box(die.left, die.bottom + band, die.left + band, die.top - band),
        "east": db.Box(die.right - band, die.bottom + band, die.right, die.top - band),
    }
    ring = layout.create_cell("pad_ring")

    def in_band(bbox):
        return any(bbox.overlaps(box) for box in boxes.values())

    instances = 0
    for inst in top.each_inst():
        if in_band(inst.bbox()):
            ring.insert(inst.cell_inst)
            instances += 1
    shapes = 0
    for layer_index in layout.layer_indexes():
        source = top.shapes(layer_index)
        target = ring.shapes(layer_index)
        for shape in source.each():
            if in_band(shape.bbox()):
                target.insert(shape)
                shapes += 1

    pads = 0
    damaged = False
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith("sg13g2_IOPad"):
            continue
        pads += 1
        if args.damage and not damaged and name == "sg13g2_IOPadVdd":
            cuts = db.Region(inst.cell.begin_shapes_rec(layout.layer(*TOPVIA2)))
            if cuts.is_empty():
                sys.exit("pad_ring_cut.py: a VDD pad without TopVia2 cuts")
            cut = next(iter(cuts.each())).bbox().transformed(inst.trans)
            half = int(round(0.5 / layout.dbu))
            ring.shapes(layout.layer(*TOPVIA2)).insert(cut.moved(half, half))
            damaged = True
    if pads == 0:
        sys.exit(f"pad_ring_cut.py: no pad cells in {args.top}")
    if args.damage and not damaged:
        sys.exit("pad_ring_cut.py: no VDD pad to damage")

    options = db.SaveLayoutOptions()
    options.select_cell(ring.cell_index())
    layout.write(args.out, options)
    print(f"pad_ring_cut.py: {pads} pads, {instances} instances and {shapes} shapes "
          f"reach into bands of {args.band:.1f} um, "
          f"{'one damaged cut, ' if damaged else ''}wrote {args.out}")


if __name__ == "__main__":
    main()
