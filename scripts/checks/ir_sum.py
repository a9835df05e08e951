#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop summed over the top and the partition
# ============================================================================
#
# scripts/checks/ir_sum.py, from the project's root, with CHECK_PART_OUT and
# CHECK_TOP_OUT (each level's sign-off folder). Prints one line
# "CHECK ir_sum PASS|FAIL ..." and exits 1 on a fail.

import csv
import json
import os
import re
import statistics
import sys
import tomllib

NAME = "ir_sum"

# The specification's 3% per rail, shared out as 1.5% for the top up to the
# partition pins and 1.5% inside the partition.
TOP_SHARE = 1.5
PART_SHARE = 1.5

misses = []


def verdict(text):
    if misses:
        print(f"CHECK {NAME} FAIL {text}: {'; '.join(misses)}")
        sys.exit(1)
    print(f"CHECK {NAME} PASS {text}")
    sys.exit(0)


def limit():
    with open("signoff/ruyigi_ilv.limits.toml", "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


# ============================================================================
# Each level's run
# ============================================================================
# The ir check of a sign-off run gives one item drop/NET a rail, reading
# "P % (at most L), M mV at INSTANCE (X, Y)", and leaves the voltage of
# every instance in ir/NET.voltage.csv.

def drops(out):
    path = os.path.join(out, "report.json")
    if not os.path.isfile(path):
        misses.append(f"missing {path}")
        return None
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        misses.append(f"{path} has no ir check")
        return None
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at (\S+)", item.get("text", ""))
        if not match:
            misses.append(f"{path}: unparsed item {name}: {item.get('text', '')}")
            continue
        found[name[5:]] = {"pct": float(match[1]), "mv": float(match[2]), "at": match[3]}
    if not found:
        misses.append(f"{path}: the ir check gave no drop ({check.get('status')})")
        return None
    return found


# The top's drop at the partitions' supply pins: the worst instance row of
# the partitions in the top's voltage file, as a share of the supply that
# the item's percent and millivolts give.
def at_partitions(out, net, item):
    path = os.path.join(out, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path) or item["pct"] <= 0:
        return None
    supply = item["mv"] / 1000.0 / (item["pct"] / 100.0)
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream)]
    volts = [float(row["Voltage"]) for row in rows]
    # A supply net's sources hold it at its nominal voltage, so its highest
    # terminal is the nominal: the supply derived from the rounded mV and
    # percent of the item is 2 mV off, too coarse to subtract from.
    nominal = max(volts) if volts and statistics.median(volts) > supply / 2 else 0.0
    parts = [abs(float(row["Voltage"]) - nominal) for row in rows
             if re.match(r"^u_part\d$", row["Instance"].replace("\\", ""))]
    if not parts:
        return None
    return 100.0 * max(parts) / supply


# ============================================================================
# Sum
# ============================================================================

def main():
    total_limit = limit()
    top_out = os.environ["CHECK_TOP_OUT"]
    part = drops(os.environ["CHECK_PART_OUT"])
    top = drops(top_out)
    if part is None or top is None:
        verdict(f"limit={total_limit:g}%")

    figures = []
    for net in sorted(set(part) | set(top)):
        if net not in part or net not in top:
            misses.append(f"rail {net} is analysed at one level only")
            continue
        share = at_partitions(top_out, net, top[net])
        if share is None:
            share = top[net]["pct"]
            print(f"{net}: no partition row in {top_out}/ir/{net}.voltage.csv, "
                  f"the top's worst instance ({top[net]['at']}) counts")
        total = share + part[net]["pct"]
        print(f"{net}: top {share:.3f} % at the partitions (worst {top[net]['pct']:.3f} % at {top[net]['at']}), "
              f"partition {part[net]['pct']:.3f} %, sum {total:.3f} %")
        figures.append(f"{net}={share:.3f}+{part[net]['pct']:.3f}={total:.3f}%")
        if share > TOP_SHARE:
            misses.append(f"{net}: the top's {share:.3f} % at the partitions is over its {TOP_SHARE} %")
        if part[net]["pct"] > PART_SHARE:
            misses.append(f"{net}: the partition's {part[net]['pct']:.3f} % is over its {PART_SHARE} %")
        if total > total_limit:
            misses.append(f"{net}: the sum {total:.3f} % is over {total_limit:g} %")
    verdict(" ".join(figures) + f" limit={total_limit:g}% shares={TOP_SHARE}+{PART_SHARE}%")


if __name__ == "__main__":
    main()
