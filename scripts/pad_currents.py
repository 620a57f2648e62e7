"""Supply pad currents against the DC current limits of the straps that join the pads to the core ring.

Run under openroad -python, with the top's database, the technology LEF and the static
IR analysis's current file of each core supply net.
"""

import argparse
import csv
import math
import os
import sys

import odb

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def leave(status):
    # openroad -python prints a traceback for SystemExit, so the exit is taken directly.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"pad_currents: {message}", file=sys.stderr)
    leave(1)


def current_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of every layer: mA per um of width, or per cut."""
    limits = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2].rstrip(";"))
    if not limits:
        fail(f"no DCCURRENTDENSITY in {tech_lef}")
    return limits


def read_segments(path):
    """Segments of the IR analysis: (layer, x0, y0, layer, x1, y1, amperes), in um."""
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [cell.strip() for cell in header] != CURRENT_HEADER:
            fail(f"{path}: unknown header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(CURRENT_HEADER):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                segment = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                           float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: unreadable line {row}")
            if not all(math.isfinite(value) for value in segment[1:3] + segment[4:]):
                fail(f"{path}:{number}: not a number")
            segments.append(segment)
    if not segments:
        fail(f"{path}: no segments")
    return segments


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def um_box(shape, dbu):
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def joining_straps(block, net_name, dbu, die):
    """Straps of the net that leave its core ring towards the pads, with their end vias."""
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    rings = []
    stripes = []
    vias = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            box = um_box(wire, dbu)
            if wire.isVia():
                via = wire.getBlockVia()
                if via is None:
                    continue
                params = via.getViaParams()
                cuts = params.getNumCutRows() * params.getNumCutCols()
                vias.append((box, params.getCutLayer().getName(), params.getTopLayer().getName(),
                             params.getBottomLayer().getName(), cuts))
            elif wire.getWireShapeType() == "RING":
                rings.append((box, wire.getTechLayer().getName()))
            elif wire.getWireShapeType() == "STRIPE":
                stripes.append((box, wire.getTechLayer().getName()))
    if not rings:
        fail(f"{net_name} has no core ring")
    outer = (min(r[0][0] for r in rings), min(r[0][1] for r in rings),
             max(r[0][2] for r in rings), max(r[0][3] for r in rings))
    straps = []
    for box, layer in stripes:
        if box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]:
            continue
        side = side_of(box, die)
        width = box[3] - box[1] if side in ("west", "east") else box[2] - box[0]
        ring_end = []
        pad_end = []
        for via_box, cut_layer, top_layer, bottom_layer, cuts in vias:
            if layer not in (top_layer, bottom_layer) or not overlaps(via_box, box):
                continue
            on_ring = any(overlaps(via_box, ring_box) for ring_box, _ in rings)
            (ring_end if on_ring else pad_end).append((cut_layer, cuts))
        # A strap drawn on the ring's own layer joins it without a cut, and then only
        # its metal limits it at that end.
        joined_in_metal = any(ring_layer == layer and overlaps(ring_box, box) for ring_box, ring_layer in rings)
        if not ring_end and not joined_in_metal:
            fail(f"{net_name} strap at {box} has no via onto the core ring")
        straps.append({"box": box, "layer": layer, "side": side, "width": width,
                       "ring_end": ring_end, "pad_end": pad_end})
    return straps


def strap_limit_ma(strap, limits):
    """The least of the strap's own limit and those of the cuts at either end."""
    parts = [strap["width"] * limits[strap["layer"]]]
    for end in ("ring_end", "pad_end"):
        if strap[end]:
            parts.append(sum(cuts * limits[layer] for layer, cuts in strap[end]))
    return min(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="current file of one supply net, in amperes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = {}
    for item in args.current:
        if "=" not in item:
            fail(f"--current {item}: NET=FILE expected")
        net_name, path = item.split("=", 1)
        files[net_name] = path
    missing = sorted(set(SUPPLY_PADS.values()) - set(files))
    if missing:
        fail(f"no current file for {' '.join(missing)}")

    limits = current_limits(args.tech_lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None:
        fail(f"cannot read {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = um_box(block.getDieArea(), dbu)

    # Supply pads and their bond pads
    pads = []
    for inst in block.getInsts():
        net_name = SUPPLY_PADS.get(inst.getMaster().getName())
        if net_name is None:
            continue
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            fail(f"{inst.getName()} has no bond pad")
        box = um_box(inst.getBBox(), dbu)
        side = side_of(box, die)
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        pads.append({"name": inst.getName(), "net": net_name, "side": side, "along": along,
                     "bond": um_box(bond.getBBox(), dbu), "straps": [], "current": 0.0})
    if not pads:
        fail("no core supply pads")

    rows = []
    failures = 0
    for net_name in sorted(files):
        segments = read_segments(files[net_name])
        net_pads = [pad for pad in pads if pad["net"] == net_name]
        if not net_pads:
            fail(f"no supply pad on {net_name}")

        # The pad's current enters from its bond pad, where the analysis feeds the net.
        for pad in net_pads:
            for segment in segments:
                first = inside(pad["bond"], segment[1], segment[2])
                second = inside(pad["bond"], segment[4], segment[5])
                if first != second:
                    pad["current"] += abs(segment[6])

        # Each strap is counted with the nearest supply pad of its net on its side.
        for strap in joining_straps(block, net_name, dbu, die):
            box = strap["box"]
            along = (box[1] + box[3]) / 2 if strap["side"] in ("west", "east") else (box[0] + box[2]) / 2
            same_side = [pad for pad in net_pads if pad["side"] == strap["side"]]
            if not same_side:
                continue
            nearest = min(same_side, key=lambda pad: abs(pad["along"] - along))
            flowing = [abs(s[6]) for s in segments
                       if s[0] == strap["layer"] and s[3] == strap["layer"]
                       and inside(box, s[1], s[2]) and inside(box, s[4], s[5])]
            strap["current"] = max(flowing) if flowing else 0.0
            nearest["straps"].append(strap)

        for pad in net_pads:
            limit = sum(strap_limit_ma(strap, limits) for strap in pad["straps"])
            current = pad["current"] * 1000.0
            ok = bool(pad["straps"]) and 0.0 < current <= limit
            worst = max(pad["straps"], key=lambda s: s["current"] * 1000.0 / strap_limit_ma(s, limits),
                        default=None)
            worst_ratio = worst["current"] * 1000.0 / strap_limit_ma(worst, limits) if worst else 0.0
            ok = ok and worst_ratio <= 1.0
            failures += 0 if ok else 1
            if not pad["straps"]:
                reason = "FAIL no strap to the core ring"
            elif current <= 0.0:
                reason = "FAIL no current from the pad"
            elif not ok:
                reason = "FAIL over the limit"
            else:
                reason = "pass"
            rows.append((pad["name"], net_name, pad["side"], current, limit, len(pad["straps"]),
                         100.0 * worst_ratio, reason))

    with open(args.out, "w") as out:
        out.write("# Supply pad currents from the static IR analysis against the DC limits of the straps\n")
        out.write("# to the core ring (DCCURRENTDENSITY of the technology LEF); the worst strap is given\n")
        out.write("# as a share of its own limit.\n")
        out.write(f"{'pad':22} {'net':4} {'side':6} {'current_mA':>11} {'limit_mA':>9} {'straps':>6} "
                  f"{'worst_strap_pct':>15} result\n")
        for row in rows:
            out.write(f"{row[0]:22} {row[1]:4} {row[2]:6} {row[3]:11.2f} {row[4]:9.1f} {row[5]:6d} "
                      f"{row[6]:15.1f} {row[7]}\n")
        out.write(f"failed {failures}\n")
    for row in rows:
        print(f"{row[0]:22} {row[1]:4} {row[3]:8.2f} mA of {row[4]:7.1f} mA, worst strap {row[6]:5.1f}% {row[7]}")
    print(f"pad_currents: {len(rows)} pads, {failures} failed")
    if failures:
        leave(1)


if __name__ == "__main__":
    main()
    leave(0)
