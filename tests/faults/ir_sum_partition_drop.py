#!/usr/bin/env python3
# ============================================================================
# ir_sum_partition_drop.py : partition drop over its share
# ============================================================================
# deliberate test bug: a copy of the partition's sign-off report in which
# every rail drops 2.0 %, over the partition's 1.5 % share of the
# specification's 3 %. Caught by
#   make check-ir_sum PART_OUT=build/faults/ir_sum_partition_drop/ilv_part
#
# tests/faults/ir_sum_partition_drop.py, from the project's root, copies
# FAULT_IN (build/signoff/ilv_part) into FAULT_OUT.

import json
import os
import re
import sys

DROP_PCT = 2.0

source = os.environ.get("FAULT_IN", "build/signoff/ilv_part")
target = os.environ.get("FAULT_OUT", "build/faults/ir_sum_partition_drop/ilv_part")

with open(os.path.join(source, "report.json")) as stream:
    report = json.load(stream)

# Each drop/NET item reads "P % (at most L), M mV at INSTANCE (X, Y)"
changed = 0
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    if not item.get("name", "").startswith("drop/"):
        continue
    match = re.match(r"^([0-9.eE+-]+) % (\(at most [^)]*\)), ([0-9.eE+-]+) mV(.*)$", item.get("text", ""))
    if not match:
        sys.exit(f"unparsed item {item['name']}: {item.get('text')}")
    if float(match[1]) <= 0:
        sys.exit(f"{item['name']} drops nothing, so the supply can't be told from it")
    supply_mv = float(match[3]) / (float(match[1]) / 100.0)
    item["text"] = f"{DROP_PCT:.3f} % {match[2]}, {supply_mv * DROP_PCT / 100.0:.3f} mV{match[4]}"
    print(f"{item['name']}: {match[1]} % made {DROP_PCT} %")
    changed += 1
if not changed:
    sys.exit(f"{source}/report.json has no drop item")

os.makedirs(target, exist_ok=True)
with open(os.path.join(target, "report.json"), "w") as stream:
    json.dump(report, stream, indent=1)
