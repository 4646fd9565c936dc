#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes.

Reads the base and the patched netlist as written by eco_registers.tcl (Yosys JSON). Registers whose input
cones differ in structure are simulated on random states in both netlists, and those whose inputs then
differ are the changed registers. Their cones, and those of the new registers, are written as Tcl data for
fbm_eco.tcl. A register taken as unchanged here is still compared by sign-off's equivalence check, which
proves the final netlist against the patched one.
"""

import argparse
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

# LIBERTY
# Flops, latches and clock gates end a cone, and the tie cells are constants.
def sequential_cells(liberty_path):
    sequential = set()
    cell = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                sequential.add(cell)
    return sequential


def cell_functions(liberty_path):
    functions = {}
    cell = None
    pin = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, json_path, sequential, top):
        module = json.load(open(json_path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sequential = sequential
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, pin, index)
        self.memo = {}

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in self.sequential:
            return "register"
        if cell_type.startswith("sg13g2_tie"):
            return "constant"
        if not cell_type.startswith("sg13g2_"):
            return "block"
        return "gate"

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return sorted((pin, bits) for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input")

    # A cone's signature names its leaves (registers, ports, block pins, constants) and hashes each gate
    # with its type, output pin and the signatures of its inputs.
    def signature(self, bit):
        if isinstance(bit, str):
            return "K" + bit
        if bit in self.memo:
            return self.memo[bit]
        driver = self.drivers.get(bit)
        if driver is None:
            result = "U"
        elif driver[0] == "port":
            result = f"P{driver[1]}[{driver[2]}]"
        else:
            kind = self.kind(driver[1])
            if kind in ("register", "block"):
                result = f"R{driver[1]}.{driver[2]}[{driver[3]}]"
            elif kind == "constant":
                result = "K1" if "tiehi" in self.cells[driver[1]]["type"] else "K0"
            else:
                inputs = [(pin, tuple(self.signature(b) for b in bits)) for pin, bits in self.inputs(driver[1])]
                text = repr((self.cells[driver[1]]["type"], driver[2], inputs))
                result = hashlib.sha1(text.encode()).hexdigest()[:20]
        self.memo[bit] = result
        return result

    def registers(self):
        return [name for name in self.cells if self.kind(name) == "register"]

    def register_signature(self, name):
        return (self.cells[name]["type"],
                [(pin, [self.signature(b) for b in bits]) for pin, bits in self.inputs(name)])


def candidates(base, new):
    base_registers = set(base.registers())
    return [name for name in new.registers()
            if name in base_registers and new.register_signature(name) != base.register_signature(name)]


# RANDOM SIMULATION
# Both netlists are evaluated on the same random values of every register output, port and block pin,
# 65,536 states at once as the bits of one integer.
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


class Simulation:
    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}

    def leaf(self, key, invert=False):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(PATTERNS)
        value = self.leaves[key]
        return value ^ MASK if invert else value

    def value(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                raise SystemExit(f"bit {top} has no driver")
            if driver[0] == "port":
                self.values[top] = self.leaf(("port", driver[1], driver[2]))
                stack.pop()
                continue
            name, pin, index = driver[1], driver[2], driver[3]
            kind = self.netlist.kind(name)
            cell_type = self.netlist.cells[name]["type"]
            if kind == "register":
                self.values[top] = self.leaf(("register", name), pin.endswith("_N"))
            elif kind == "block":
                self.values[top] = self.leaf(("block", name, pin, index))
            elif kind == "constant":
                self.values[top] = MASK if "tiehi" in cell_type else 0
            else:
                inputs = self.netlist.inputs(name)
                waiting = [bits[0] for _, bits in inputs if not isinstance(bits[0], str) and bits[0] not in self.values]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {input_pin: self.value(bits[0]) for input_pin, bits in inputs}
                self.values[top] = eval(self.functions[(cell_type, pin)], {}, scope) & MASK
            stack.pop()
        return self.values[bit]


def changed_registers(base, new, functions, listed):
    random.seed(1)
    leaves = {}
    base_simulation = Simulation(base, functions, leaves)
    new_simulation = Simulation(new, functions, leaves)
    changed = []
    for register in listed:
        for pin, bits in new.inputs(register):
            if pin == "CLK":
                continue
            old_bits = base.cells[register]["connections"][pin]
            if any(new_simulation.value(b) != base_simulation.value(o) for b, o in zip(bits, old_bits)):
                changed.append(register)
                break
    print(f"registers whose cones differ in structure: {len(listed)}, of which {len(changed)} differ in simulation "
          f"over {PATTERNS} random states")
    return changed


def tcl_word(text):
    return "{" + text + "}"


# CONES
# Every gate of the changed registers' cones is copied unless the base netlist has a gate of the same
# signature, whose output is then reused. Clock, reset and scan pins of new registers are not cones: the
# ECO takes them from an existing register with the same clock and reset.
def write_cones(base, new, changed, out_path, sources_note):
    base_gates = {}
    for name in base.cells:
        if base.kind(name) != "gate":
            continue
        for pin, bits in base.cells[name]["connections"].items():
            if base.cells[name]["port_directions"][pin] == "output":
                base_gates.setdefault(base.signature(bits[0]), (name, pin))

    base_registers = set(base.registers())
    new_registers = [name for name in new.registers() if name not in base_registers]
    missing = [name for name in base_registers if name not in new.cells]
    if missing:
        raise SystemExit(f"registers of the base netlist missing from the new one: {missing[:10]}")

    gates = {}
    sources = {}

    def signal(bit):
        return f"s{bit}" if not isinstance(bit, str) else f"k{bit}"

    def visit(bit):
        name = signal(bit)
        if name in sources or isinstance(bit, int) and bit in visited_bits:
            return name
        if isinstance(bit, str):
            sources[name] = ("constant", bit, "")
            return name
        driver = new.drivers.get(bit)
        if driver is None:
            raise SystemExit(f"bit {bit} of the new netlist has no driver")
        if driver[0] == "port":
            sources[name] = ("port", f"{driver[1]}[{driver[2]}]" if len(new.ports[driver[1]]["bits"]) > 1 else driver[1], "")
            return name
        cell_name, pin = driver[1], driver[2]
        kind = new.kind(cell_name)
        if kind == "register":
            sources[name] = ("new_register" if cell_name not in base.cells else "register", cell_name, pin)
            return name
        if kind == "block":
            width = len(new.cells[cell_name]["connections"][pin])
            sources[name] = ("block", cell_name, f"{pin}[{driver[3]}]" if width > 1 else pin)
            return name
        if kind == "constant":
            sources[name] = ("constant", "1" if "tiehi" in new.cells[cell_name]["type"] else "0", "")
            return name
        reused = base_gates.get(new.signature(bit))
        if reused is not None:
            sources[name] = ("gate", reused[0], reused[1])
            return name
        visited_bits.add(bit)
        connections = []
        for input_pin, bits in new.inputs(cell_name):
            connections += [input_pin, visit(bits[0])]
        for output_pin, bits in new.cells[cell_name]["connections"].items():
            if new.cells[cell_name]["port_directions"][output_pin] == "output":
                connections += [output_pin, signal(bits[0])]
        gates[cell_name] = (new.cells[cell_name]["type"], connections)
        return name

    visited_bits = set()
    data_inputs = []
    for register in changed + new_registers:
        if register in base_registers:
            for pin, bits in new.inputs(register):
                if pin != "D" and [new.signature(b) for b in bits] != [base.signature(b) for b in base.cells[register]["connections"][pin]]:
                    raise SystemExit(f"{register}: pin {pin} changes, and the ECO changes data pins only")
        data_inputs.append((register, "D", visit(new.cells[register]["connections"]["D"][0])))

    # A new register takes its clock and reset from an existing one with the same signatures.
    flops = []
    for register in new_registers:
        wanted = {pin: [new.signature(b) for b in bits] for pin, bits in new.inputs(register) if pin != "D"}
        like = None
        for other in sorted(base_registers):
            if new.cells[other]["type"] != new.cells[register]["type"]:
                continue
            if all([new.signature(b) for b in new.cells[other]["connections"][pin]] == signatures
                   for pin, signatures in wanted.items()):
                like = other
                if other.split(".")[0] == register.split(".")[0]:
                    break
        if like is None:
            raise SystemExit(f"no existing register has the clock and reset of {register}")
        output = [signal(bits[0]) for pin, bits in new.cells[register]["connections"].items()
                  if new.cells[register]["port_directions"][pin] == "output"]
        flops.append((register, new.cells[register]["type"], like, output[0]))

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/scripts/eco_cones.py from {sources_note}.\n")
        out.write("set eco_changed {\n")
        for register in changed:
            out.write(f"    {tcl_word(register)}\n")
        out.write("}\n\n# register master like_register output_signal\nset eco_flops {\n")
        for register, master, like, output in flops:
            out.write(f"    {{{tcl_word(register)} {master} {tcl_word(like)} {output}}}\n")
        out.write("}\n\n# gate master {pin signal ...}\nset eco_gates {\n")
        for name, (master, connections) in gates.items():
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\n# signal kind object pin\nset eco_sources {\n")
        for name, (kind, obj, pin) in sorted(sources.items()):
            out.write(f"    {{{name} {kind} {tcl_word(obj)} {tcl_word(pin)}}}\n")
        out.write("}\n\n# register pin signal\nset eco_data_inputs {\n")
        for register, pin, name in data_inputs:
            out.write(f"    {{{tcl_word(register)} {pin} {name}}}\n")
        out.write("}\n")
    print(f"changed registers {len(changed)}, new registers {len(flops)}, gates copied {len(gates)}, "
          f"sources {len(sources)} ({sum(1 for s in sources.values() if s[0] == 'gate')} reused gates)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="fbm")
    parser.add_argument("--changed", required=True, help="the changed registers, written one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sequential = sequential_cells(arguments.liberty)
    functions = cell_functions(arguments.liberty)
    base = Netlist(arguments.base, sequential, arguments.top)
    new = Netlist(arguments.new, sequential, arguments.top)
    changed = changed_registers(base, new, functions, candidates(base, new))
    with open(arguments.changed, "w") as out:
        out.write("".join(name + "\n" for name in changed))
    write_cones(base, new, changed, arguments.out, f"{arguments.base} and {arguments.new}")


if __name__ == "__main__":
    main()
