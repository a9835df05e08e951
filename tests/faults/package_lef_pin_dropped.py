#!/usr/bin/env python3
# ============================================================================
# package_lef_pin_dropped.py : block abstract without one decoder pin
# ============================================================================
# deliberate test bug: a copy of the hand-off package whose block LEF lacks
# the pin dec3_llr[5], with the list updated to match, so that only the
# comparison of pins and ports can see it. Caught by
#   make check-package CHECK_VIEWS=build/faults/package_lef_pin_dropped
#
# tests/faults/package_lef_pin_dropped.py, from the project's root, links
# every file of FAULT_IN (build/views) into FAULT_OUT and writes the two
# changed files there.

import csv
import hashlib
import os
import re
import sys

PIN = "dec3_llr[5]"

source = os.environ.get("FAULT_IN", "build/views")
target = os.environ.get("FAULT_OUT", "build/faults/package_lef_pin_dropped")
os.makedirs(target, exist_ok=True)

for name in os.listdir(source):
    path = os.path.join(source, name)
    link = os.path.join(target, name)
    if os.path.isfile(path) and name not in ("ruyigi_ilv.lef", "manifest.csv"):
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(path), link)

with open(os.path.join(source, "ruyigi_ilv.lef")) as stream:
    text = stream.read()
pattern = rf"^\s*PIN {re.escape(PIN)}\s*$.*?^\s*END {re.escape(PIN)}\s*\n"
text, count = re.subn(pattern, "", text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"no pin {PIN} in {source}/ruyigi_ilv.lef")
with open(os.path.join(target, "ruyigi_ilv.lef"), "w") as stream:
    stream.write(text)

with open(os.path.join(source, "manifest.csv")) as stream:
    lines = stream.readlines()
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
for row in rows:
    if row["file"] == "ruyigi_ilv.lef":
        row["sha256"] = hashlib.sha256(text.encode()).hexdigest()
        row["bytes"] = str(len(text.encode()))
with open(os.path.join(target, "manifest.csv"), "w") as stream:
    stream.writelines(comments)
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{target}: ruyigi_ilv.lef without {PIN}")
