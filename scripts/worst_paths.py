#!/usr/bin/env python3
"""Worst path of each timing item of a sign-off run, from its report.json.

usage: worst_paths.py REPORT_JSON LEVEL RUN > runs/NN-LEVEL-worst-paths.txt
"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
report_file, level, run = sys.argv[1:]
report = json.load(open(report_file))
items = report["checks"]["slack"]["items"]
if not items:
    sys.exit("worst_paths: the slack check of %s has no items" % report_file)
print("Worst path of each timing item of %s, run %s, as the slack check of signoff run" % (level, run))
print("reported it (build/signoff/%s/report.json; full paths in timing/MODE/CORNER/setup.rpt" % level)
print("and hold.rpt). Written by scripts/worst_paths.py.")
for item in items:
    if item["name"].startswith("pending"):
        continue
    print("%-36s %-5s %s" % (item["name"], item["status"], item["text"]))
