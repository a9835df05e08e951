#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : changed fan-in cones between two synthesized netlists
# ============================================================================
"""cone_patch.py FROZEN.json PATCHED.json PATCH.tcl REPORT LIBERTY...

Both inputs are the flattened Yosys JSON of a synthesized top. Endpoints are
flip-flop D pins, clock-gate enables, the pins of hardened blocks and the top's
outputs. An endpoint is changed when it is new, or when its cone differs in
structure and also in function over random values of the cone's leaves (the
Liberty functions of the cells give the function). Synthesis restructures
logic of an edited module that did not change, and such cones stay as they
are. The patch holds every gate of each changed cone, any new register and
the rewiring of the endpoint, as Tcl lists that eco_readback.tcl reads. A
changed register input whose new function a released register input already
has is rewired to that input's net instead (a changed order of wires)."""

import gzip
import json
import random
import re
import sys

PATTERNS = 4096

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def is_gate(kind):
    return kind.startswith("ICG")


def base_name(path):
    return SUFFIX.sub("", path)


class Netlist:
    def __init__(self, file_name):
        module = json.load(open(file_name))["modules"]["ruyigi_ilv"]
        self.cells = {}
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind.startswith("$"):
                continue
            path = cell.get("attributes", {}).get("hdlname", name).split(" ")
            record = {"name": name, "type": kind, "path": "/".join(path),
                      "pins": cell["connections"], "dirs": cell["port_directions"]}
            self.cells[name] = record
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin, index)
        self.registers = {base_name(c["path"]): c for c in self.cells.values() if is_register(c["type"])}
        self.memo = {}

    def leaf(self, bit):
        if isinstance(bit, str):
            return f"const {bit}"
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port {source[1]}"
        cell = self.cells[source[1]]
        if is_register(cell["type"]):
            return f"register {base_name(cell['path'])} {source[2]}"
        if is_gate(cell["type"]) or cell["type"] == "ilv_part":
            return f"block {cell['path']} {source[2]} {source[3]}"
        return None

    def signature(self, bit):
        key = bit if not isinstance(bit, str) else "c" + bit
        if key in self.memo:
            return self.memo[key]
        leaf = self.leaf(bit)
        if leaf is not None:
            text = leaf
        else:
            _, name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            inputs = [f"{p}={self.signature(b[0])}" for p, b in sorted(cell["pins"].items())
                      if cell["dirs"][p] == "input"]
            text = f"{cell['type']}.{pin}(" + ",".join(inputs) + ")"
        self.memo[key] = text
        return text

    def endpoints(self):
        points = {}
        for cell in self.cells.values():
            kind = cell["type"]
            if is_register(kind):
                key = f"register {base_name(cell['path'])} D"
                points[key] = cell["pins"]["D"][0]
            elif is_gate(kind) or kind == "ilv_part":
                for pin, bits in cell["pins"].items():
                    if cell["dirs"][pin] != "input" or pin == "CLK" or pin == "clk":
                        continue
                    for index, bit in enumerate(bits):
                        points[f"block {cell['path']} {pin} {index}"] = bit
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                points[f"port {label}"] = bit
        return points

    def cone(self, bit, found):
        if isinstance(bit, str) or self.leaf(bit) is not None:
            return
        name = self.driver[bit][1]
        if name in found:
            return
        found.add(name)
        cell = self.cells[name]
        for pin, bits in cell["pins"].items():
            if cell["dirs"][pin] == "input":
                for b in bits:
                    self.cone(b, found)


def read_functions(files):
    functions = {}
    for file_name in files:
        opener = gzip.open if file_name.endswith(".gz") else open
        cell = None
        pin = None
        for line in opener(file_name, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and pin:
                text = match.group(1)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return functions


class Simulator:
    """Bit-parallel values of a netlist's nets, leaves drawn by name."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}

    def leaf_value(self, name):
        if name not in self.leaves:
            self.leaves[name] = random.getrandbits(PATTERNS)
        return self.leaves[name]

    def value(self, bit):
        mask = (1 << PATTERNS) - 1
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        leaf = self.netlist.leaf(bit)
        if leaf is not None:
            result = self.leaf_value(leaf)
        else:
            _, name, pin, _ = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            if cell["type"].startswith("TIEHI"):
                result = mask
            elif cell["type"].startswith("TIELO"):
                result = 0
            else:
                text = self.functions[(cell["type"], pin)]
                scope = {p: self.value(b[0]) for p, b in cell["pins"].items() if cell["dirs"][p] == "input"}
                result = eval(text, {"__builtins__": {}}, scope) & mask
        self.values[bit] = result
        return result


def tcl_word(text):
    return "{" + text + "}"


def main():
    frozen_file, patched_file, patch_file, report_file = sys.argv[1:5]
    sys.setrecursionlimit(100000)
    random.seed(1)
    functions = read_functions(sys.argv[5:])
    frozen = Netlist(frozen_file)
    patched = Netlist(patched_file)
    leaves = {}
    frozen_values = Simulator(frozen, functions, leaves)
    patched_values = Simulator(patched, functions, leaves)

    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    removed = sorted(set(frozen_points) - set(patched_points))
    changed = []
    restructured = []
    for key, bit in sorted(patched_points.items()):
        if key not in frozen_points:
            changed.append(key)
        elif patched.signature(bit) != frozen.signature(frozen_points[key]):
            if patched_values.value(bit) != frozen_values.value(frozen_points[key]):
                changed.append(key)
            else:
                restructured.append(key)

    new_registers = sorted(set(patched.registers) - set(frozen.registers))
    lost_registers = sorted(set(frozen.registers) - set(patched.registers))

    # A changed register input whose new function a released register input
    # already has takes that input's net, so that a changed order of wires
    # costs no gates. Constants are left to the cones.
    frozen_inputs = {}
    for key, bit in frozen_points.items():
        if key.startswith("register "):
            frozen_inputs.setdefault(frozen_values.value(bit), []).append(key)
    mask = (1 << PATTERNS) - 1
    reused = {}
    for key in changed:
        if not key.startswith("register ") or key.split(" ")[1] in new_registers:
            continue
        value = patched_values.value(patched_points[key])
        if value not in (0, mask) and value in frozen_inputs:
            reused[key] = sorted(frozen_inputs[value])

    # Gates of the new cones
    gates = set()
    for key in changed:
        if key not in reused:
            patched.cone(patched_points[key], gates)

    def net_of(bit):
        if isinstance(bit, str):
            return f"const {bit}"
        source = patched.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port {source[1]}"
        cell = patched.cells[source[1]]
        if cell["name"] in gates or (is_register(cell["type"]) and base_name(cell["path"]) in new_registers):
            return f"new rb_net_{bit}"
        return patched.leaf(bit)

    lines = ["# Generated by flow/readback/cone_patch.py from the frozen and patched synthesis."]
    lines.append("set patch_cells {")
    for name in sorted(gates):
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["pins"].items()):
            pins.append(f"{{{pin} {tcl_word(net_of(bits[0]))}}}")
        lines.append(f"  {{{tcl_word(cell['path'])} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")

    lines.append("set patch_registers {")
    for key in new_registers:
        cell = patched.registers[key]
        pins = []
        for pin, bits in sorted(cell["pins"].items()):
            pins.append(f"{{{pin} {tcl_word(net_of(bits[0]))}}}")
        lines.append(f"  {{{tcl_word(key)} {tcl_word(cell['path'])} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")

    lines.append("set patch_endpoints {")
    for key in changed:
        if key.startswith("register ") and key.split(" ")[1] in new_registers:
            continue
        if key in reused:
            sources = " ".join(tcl_word(source) for source in reused[key])
            lines.append(f"  {{{tcl_word(key)} {{reuse {{{sources}}}}}}}")
            continue
        lines.append(f"  {{{tcl_word(key)} {tcl_word(net_of(patched_points[key]))}}}")
    lines.append("}")
    open(patch_file, "w").write("\n".join(lines) + "\n")

    with open(report_file, "w") as report:
        report.write(f"endpoints frozen {len(frozen_points)} patched {len(patched_points)}\n")
        report.write(f"endpoints changed {len(changed)}\n")
        for key in changed:
            report.write(f"changed {key}\n")
        report.write(f"endpoints reusing a released input's net {len(reused)}\n")
        for key, sources in reused.items():
            report.write(f"reused {key} from {len(sources)} inputs, the first {sources[0]}\n")
        report.write(f"endpoints restructured {len(restructured)} (same function over {PATTERNS} random values, kept)\n")
        for key in restructured:
            report.write(f"restructured {key}\n")
        for key in removed:
            report.write(f"removed {key}\n")
        report.write(f"registers new {len(new_registers)} lost {len(lost_registers)}\n")
        for key in new_registers:
            report.write(f"new_register {key}\n")
        for key in lost_registers:
            report.write(f"lost_register {key}\n")
        report.write(f"cells {len(gates) + len(new_registers)}\n")
        report.write("complete\n")


if __name__ == "__main__":
    main()
