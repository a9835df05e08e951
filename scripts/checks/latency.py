#!/usr/bin/env python3
# ============================================================================
# latency.py : demapper port to far partition input register
# ============================================================================
#
# scripts/checks/latency.py, from the project's root. Prints one line
# "CHECK latency PASS|FAIL ..." and exits 1 on a fail.

import collections
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

NAME = "latency"

# The specification's latency from the demapper port to the far partition's
# input register, in cycles. The edge that samples the port is cycle 1.
LIMIT = 5
FAR = ("u_part2", "u_part3")
NEAR = ("u_part0", "u_part1")
OUT = os.path.join("build", "checks", NAME)

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIB_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))

messages = []


def verdict(passed, text):
    for line in messages:
        print(line)
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True)
    with open(log) as stream:
        return result.returncode, stream.read()


# ============================================================================
# Simulation
# ============================================================================
# The RTL in the order of the design file (CHECK_DESIGN, design.json unless
# a patched copy is judged), the project's own cell models, and a
# bench that watches every partition's input register for a marker beat.

def simulate():
    with open(os.environ.get("CHECK_DESIGN", "design.json")) as stream:
        design = json.load(stream)
    cells = os.path.join(os.environ.get("CHECK_SRC", "."), "tb", "cells", "*.sv")
    sources = design["files"] + sorted(glob.glob(cells)) + ["scripts/checks/latency_tb.sv"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return None, f"missing {' '.join(missing)}"

    binary = os.path.join(OUT, "latency_tb.vvp")
    status, text = run(["iverilog", "-g2012", "-s", "latency_tb", "-o", binary] + sources,
                       os.path.join(OUT, "compile.log"))
    if status != 0:
        return None, f"iverilog failed (exit {status}, {OUT}/compile.log)"
    status, text = run(["vvp", "-n", binary], os.path.join(OUT, "sim.log"))
    if status != 0 or "DONE" not in text:
        return None, f"simulation failed (exit {status}, {OUT}/sim.log)"

    arrival = {}
    for name, cycles in re.findall(r"^ARRIVAL (u_part\d) (\S+)$", text, re.M):
        arrival[name] = int(cycles) if cycles.isdigit() else None
    if sorted(arrival) != sorted(FAR + NEAR):
        return None, f"unparsed simulation log {OUT}/sim.log"
    return arrival, ""


# ============================================================================
# Register stages in the synthesized netlists
# ============================================================================

def synth_netlist(config):
    with open(config, "rb") as stream:
        return tomllib.load(stream)["files"]["synth"]


def flat_json(name, top, netlists, blackboxes):
    libs = [os.path.join(LIB_DIR, f"asap7sc7p5t_{part}_{vt}_SS_nldm_{end}")
            for part, end in LIB_PARTS for vt in ("LVT", "SLVT", "RVT")]
    libs.append(os.path.join(LIB_DIR, "fakeram_256x64.lib"))
    missing = [path for path in libs + netlists + blackboxes if not os.path.isfile(path)]
    if missing:
        return None, f"missing {' '.join(missing)}"
    script = os.path.join(OUT, f"{name}.ys")
    target = os.path.join(OUT, f"{name}.json")
    with open(script, "w") as stream:
        for lib in libs:
            stream.write(f"read_liberty -lib {lib}\n")
        for path in blackboxes:
            stream.write(f"read_verilog -lib {path}\n")
        for path in netlists:
            stream.write(f"read_verilog {path}\n")
        stream.write(f"hierarchy -top {top}\nsetattr -mod -unset keep_hierarchy\nflatten\nwrite_json {target}\n")
    status, _ = run(["yosys", "-q", "-s", script], os.path.join(OUT, f"{name}.yosys.log"))
    if status != 0 or not os.path.isfile(target):
        return None, f"yosys failed on {name} (exit {status}, {OUT}/{name}.yosys.log)"
    with open(target) as stream:
        return json.load(stream)["modules"][top], ""


def is_register(kind):
    return kind.startswith(("DFF", "SDF")) or kind.startswith("fakeram")


def is_stop(kind):
    return kind.startswith(("ICG", "DHL", "DLL"))


# Fewest registers from the port's bits to every net (0-1 breadth first).
# Data enters a flip-flop at D only; a clock gate or latch ends the walk.
# Returns the distance of each net and the bits reached on block pins.
def stages(module, port):
    sinks = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        sinks.setdefault(bit, []).append((cell_name, pin, index))

    distance = {bit: 0 for bit in module["ports"][port]["bits"]}
    queue = collections.deque(distance)
    pins = {}
    while queue:
        net = queue.popleft()
        level = distance[net]
        for cell_name, pin, index in sinks.get(net, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind == "ilv_part":
                key = (cell_name, pin, index)
                pins[key] = min(pins.get(key, level), level)
                continue
            if is_stop(kind) or pin.lower() in ("clk", "clock"):
                continue
            if kind.startswith(("DFF", "SDF")) and pin != "D":
                continue
            step = 1 if is_register(kind) else 0
            for out_pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for bit in cell["connections"][out_pin]:
                    if isinstance(bit, int) and level + step < distance.get(bit, level + step + 1):
                        distance[bit] = level + step
                        if step:
                            queue.append(bit)
                        else:
                            queue.appendleft(bit)
    return distance, pins


def structural():
    missing = [path for path in ("signoff/ruyigi_ilv.toml", "signoff/ilv_part.toml") if not os.path.isfile(path)]
    if missing:
        return None, f"missing {' '.join(missing)}"
    top_netlist = synth_netlist("signoff/ruyigi_ilv.toml")
    part_netlist = synth_netlist("signoff/ilv_part.toml")

    top, error = flat_json("top", "ruyigi_ilv", [top_netlist], [part_netlist])
    if top is None:
        return None, error
    part, error = flat_json("part", "ilv_part", [part_netlist], [])
    if part is None:
        return None, error

    # Spine: registers from dm_llr to each partition's sp_llr pins
    _, pins = stages(top, "dm_llr")
    spine = {}
    for (cell, pin, _), level in pins.items():
        if pin == "sp_llr":
            spine.setdefault(cell, []).append(level)
    if sorted(spine) != sorted(FAR + NEAR) or any(len(levels) != 192 for levels in spine.values()):
        return None, "dm_llr does not reach all 192 sp_llr pins of every partition in the top netlist"

    # Partition: registers from sp_llr up to and including pt_in's in_llr
    distance, _ = stages(part, "sp_llr")
    inside = []
    for cell_name, cell in part["cells"].items():
        if re.search(r"(^|[./])u_in[./]in_llr\[\d+\]", cell_name) and cell["type"].startswith(("DFF", "SDF")):
            bit = cell["connections"]["D"][0]
            if bit not in distance:
                return None, f"{cell_name} is not reached from sp_llr in the partition netlist"
            inside.append(distance[bit] + 1)
    if len(inside) != 192:
        return None, f"found {len(inside)} in_llr registers of pt_in in the partition netlist, expected 192"

    found = {}
    for cell, levels in spine.items():
        found[cell] = (min(levels) + min(inside), max(levels) + max(inside))
    messages.append(f"netlist {top_netlist}: spine registers to sp_llr "
                    + ", ".join(f"{cell} {min(levels)}..{max(levels)}" for cell, levels in sorted(spine.items())))
    messages.append(f"netlist {part_netlist}: registers from sp_llr to pt_in in_llr {min(inside)}..{max(inside)}")
    return found, ""


# ============================================================================
# Verdict
# ============================================================================

def main():
    os.makedirs(OUT, exist_ok=True)

    arrival, error = simulate()
    if arrival is None:
        verdict(False, f"simulation: {error}")
    messages.append("simulation: " + ", ".join(f"{name} {arrival[name]}" for name in sorted(arrival)))
    lost = [name for name in FAR + NEAR if arrival[name] is None]
    if lost:
        verdict(False, f"the marker beat never reached the input register of {' '.join(lost)}")
    simulated = max(arrival[name] for name in FAR)

    found, error = structural()
    if found is None:
        verdict(False, f"far_cycles={simulated} (simulation), netlist: {error}")
    counted = max(found[name][1] for name in FAR)
    uneven = [name for name in FAR + NEAR if found[name][0] != found[name][1]]
    differ = [name for name in FAR + NEAR if found[name][1] != arrival[name]]

    figure = f"far_cycles={simulated} netlist_stages={counted} limit={LIMIT}"
    reasons = []
    if simulated > LIMIT or counted > LIMIT:
        reasons.append("over the specification's limit")
    if uneven:
        reasons.append(f"bits of {' '.join(uneven)} pass different numbers of registers")
    if differ:
        reasons.append(f"simulation and netlist disagree for {' '.join(differ)} (the netlist may be older than the RTL)")
    if reasons:
        verdict(False, f"{figure}: {'; '.join(reasons)}")
    verdict(True, figure)


if __name__ == "__main__":
    main()
