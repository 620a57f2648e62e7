#!/usr/bin/env python3
"""Count the items of KLayout DRC result databases (lyrdb) and fail on any.

Every database named must exist and parse, and each must name at least one category,
so that a deck that did not run, or ran no rule, is a failure and never a pass. Each
category with items is printed with its count and the places of its first items, in um
(in the coordinates of the cell named after them, where that is not the top).

With --ratio-stand R, an item of an antenna category (Ant.*) that carries its ratio
stands when that ratio is at most R: it is listed as standing and does not fail the
check. The ratio read is the item's cumulative value up to the category's layer (for
Ant.b_Metal3, sum_m1_m3). An antenna item without that value fails.

With --noted RULE (a prefix, repeatable), the items of rules that start with it are
listed as noted and do not fail the check; the caller gives the reason.

usage: lyrdb_items.py [--ratio-stand R] [--noted RULE]... [--show N] LYRDB...
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def place(value_text):
    """The centre of the first shape in an item's value, or None."""
    numbers = [float(n) for n in NUMBER.findall(value_text.split(":", 1)[-1])]
    if len(numbers) < 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# The value that an antenna category is judged on: the cumulative ratio up to its layer
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def ratio_of(category, values):
    """An antenna item's ratio: its tagged cumulative value for the category's layer."""
    layer = category.split("_", 1)[-1]
    tag = CUMULATIVE.get(layer)
    if tag is None:
        return None
    for text in values:
        match = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text.strip())
        if match and match.group(1) == tag:
            return float(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--ratio-stand", type=float, default=None)
    parser.add_argument("--noted", action="append", default=[])
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    failing = 0
    standing = 0
    noted = 0
    for name in args.databases:
        try:
            root = ET.parse(name).getroot()
        except (OSError, ET.ParseError) as error:
            print(f"FAIL  {name}: cannot read: {error}")
            failing += 1
            continue
        categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
        if not categories:
            print(f"FAIL  {name}: no rule categories, so the deck ran no rule")
            failing += 1
            continue
        items = {}
        top = root.findtext("top-cell", "")
        for item in root.find("items") if root.find("items") is not None else []:
            category = item.findtext("category", "").strip("'")
            values = [v.text or "" for v in item.iter("value")]
            items.setdefault(category, []).append((item.findtext("cell", ""), values))
        print(f"{name}: {len(categories)} rule categories, "
              f"{sum(len(v) for v in items.values())} items")
        for category in sorted(items):
            entries = items[category]
            fails = []
            stands = []
            notes = []
            for cell, values in entries:
                if any(category.startswith(prefix) for prefix in args.noted):
                    notes.append((None, cell, values))
                elif args.ratio_stand is not None and category.startswith("Ant."):
                    ratio = ratio_of(category, values)
                    if ratio is not None and ratio <= args.ratio_stand:
                        stands.append((ratio, cell, values))
                        continue
                    fails.append((ratio, cell, values))
                elif category.startswith("Ant."):
                    fails.append((ratio_of(category, values), cell, values))
                else:
                    fails.append((None, cell, values))
            for label, group in (("FAIL ", fails), ("STAND", stands), ("NOTED", notes)):
                if not group:
                    continue
                shown = []
                for ratio, cell, values in group[:args.show]:
                    where = place(values[0]) if values else None
                    text = f"({where[0]:.3f}, {where[1]:.3f})" if where else "(no place)"
                    if cell and cell != top:
                        text += f" in {cell}"
                    if ratio is not None:
                        text += f" ratio {ratio:.1f}"
                    shown.append(text)
                more = f" and {len(group) - args.show} more" if len(group) > args.show else ""
                print(f"{label} {category}: {len(group)} items at {'; '.join(shown)}{more}")
            failing += len(fails)
            standing += len(stands)
            noted += len(notes)
    if noted:
        print(f"{noted} items noted under {', '.join(args.noted)}, not counted")
    if standing:
        print(f"{standing} antenna items stand at a ratio of at most {args.ratio_stand}")
    if failing:
        print(f"lyrdb_items.py: {failing} failing items or databases")
        sys.exit(1)
    print("lyrdb_items.py: no failing items")


if __name__ == "__main__":
    main()
