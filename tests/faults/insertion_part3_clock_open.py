#!/usr/bin/env python3
# ============================================================================
# insertion_part3_clock_open.py : clock pin of u_part3 left open
# ============================================================================
# deliberate test bug: a copy of the top's sign-off data in which the clk pin
# of u_part3 is left open in the final netlist, so its flip-flops and eight
# SRAMs get no clock. Caught by
#   make check-insertion TOP_OUT=build/faults/insertion_part3_clock_open/ruyigi_ilv
#
# tests/faults/insertion_part3_clock_open.py, from the project's root, copies
# FAULT_IN (build/signoff/ruyigi_ilv) into FAULT_OUT.

import os
import re
import sys

INSTANCE = "u_part3"
CORNERS = ("SS", "FF")

source = os.environ.get("FAULT_IN", "build/signoff/ruyigi_ilv")
target = os.environ.get("FAULT_OUT", "build/faults/insertion_part3_clock_open/ruyigi_ilv")

os.makedirs(os.path.join(target, "layout"), exist_ok=True)
os.makedirs(os.path.join(target, "parasitics"), exist_ok=True)

# Netlist: the instance's statement runs from its name to the first ");"
with open(os.path.join(source, "layout", "final.v")) as stream:
    text = stream.read()
statement = re.search(r"\bilv_part\s+\\?" + INSTANCE + r"\s*\((.*?)\);", text, re.S)
if not statement:
    sys.exit(f"no instance {INSTANCE} of ilv_part in {source}/layout/final.v")
body, count = re.subn(r"\.clk\s*\(\s*[^()]*?\s*\)", ".clk()", statement[1], count=1)
if not count:
    sys.exit(f"{INSTANCE} has no clk connection in {source}/layout/final.v")
with open(os.path.join(target, "layout", "final.v"), "w") as stream:
    stream.write(text[:statement.start(1)] + body + text[statement.end(1):])
print(f"{INSTANCE}/clk left open")

# Parasitics unchanged
for corner in CORNERS:
    link = os.path.join(target, "parasitics", f"{corner}.spef")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, "parasitics", f"{corner}.spef")), link)
