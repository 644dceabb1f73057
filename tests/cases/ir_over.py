#!/usr/bin/env python3
"""Copy of a sign-off report with the top's drop on one rail raised over its share."""
import json
import sys

source, rail, percent, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(source) as file:
    report = json.load(file)
items = report["checks"]["ir"]["items"]
edited = 0
for item in items:
    if item["name"] == f"drop/{rail}":
        rest = item["text"].split(" % ", 1)[1]
        item["text"] = f"{percent:.4f} % {rest}"
        item["status"] = "fail"
        edited += 1
if edited != 1:
    sys.exit(f"no drop on {rail} in {source}")
report["checks"]["ir"]["status"] = "fail"
with open(target, "w") as file:
    json.dump(report, file, indent=1)
