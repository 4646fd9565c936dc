#!/usr/bin/env python3
"""Patch netlist of a functional ECO, as Tcl data for fbm_eco.tcl.

Reads the synthesized patch module (Yosys JSON) and the map that joins its ports to pins of the start
database's registers. Inputs become sources on the nets at those pins, outputs become new data inputs of
those registers, and the module's own flops become new registers named under the map's prefix.
"""

import argparse
import json
import re
import sys


def sequential_cells(liberty_path):
    sequential = set()
    cell = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r'\s*(ff|latch|statetable)\b', line):
                sequential.add(cell)
    return sequential


def bit_range(text):
    """'name[7:4]' gives ('name', [7, 6, 5, 4]); 'name' gives ('name', [None])."""
    match = re.fullmatch(r'([\w.]+)\[(\d+):(\d+)\]', text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return match.group(1), list(range(high, low + step, step))
    match = re.fullmatch(r'([\w.]+)\[(\d+)\]', text)
    if match:
        return match.group(1), [int(match.group(2))]
    if not re.fullmatch(r'[\w.]+', text):
        raise ValueError(f"cannot read '{text}'")
    return text, [None]


def read_map(path):
    joins = {}
    prefix = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'prefix' and len(words) == 2:
                prefix = words[1]
                continue
            if len(words) != 3:
                sys.exit(f"{path}:{number}: expected port, register and pin")
            port, port_bits = bit_range(words[0])
            register, register_bits = bit_range(words[1])
            if len(port_bits) != len(register_bits):
                sys.exit(f"{path}:{number}: {words[0]} and {words[1]} differ in width")
            for port_bit, register_bit in zip(port_bits, register_bits):
                name = register if register_bit is None else f"{register}[{register_bit}]"
                key = (port, port_bit)
                if key in joins:
                    sys.exit(f"{path}:{number}: {port} bit {port_bit} is joined twice")
                joins[key] = (name, words[2])
    if prefix is None:
        sys.exit(f"{path}: no prefix line")
    return joins, prefix


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True, help="Yosys JSON of the synthesized patch")
    parser.add_argument('--top', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sequential = sequential_cells(arguments.liberty)
    module = json.load(open(arguments.netlist))["modules"][arguments.top]
    joins, prefix = read_map(arguments.map)

    # PORTS
    # Every bit of a port that the patch reads or drives needs a join. Clock and reset only reach flops.
    sources = {}
    data_inputs = []
    port_of_bit = {}
    for port, entry in module["ports"].items():
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            key = (port, None if width == 1 else index)
            if entry["direction"] == "input":
                port_of_bit[bit] = key
            elif key not in joins:
                sys.exit(f"output {port}[{index}] has no join in {arguments.map}")
            else:
                register, pin = joins[key]
                if isinstance(bit, str):
                    sys.exit(f"output {port}[{index}] is a constant; the patch would drive {register}/{pin} with it")
                data_inputs.append((register, pin, f"s{bit}"))

    for register, pin in joins.values():
        if re.search(r'\$', register):
            sys.exit(f"{register}: name registers without the cell type")

    # CELLS
    # Gates are numbered in the order of their names in the patch netlist.
    gates = []
    flops = []
    used_bits = set()
    for name, cell in sorted(module["cells"].items()):
        master = cell["type"]
        connections = {pin: bits[0] for pin, bits in cell["connections"].items()}
        for pin, bit in connections.items():
            if cell["port_directions"][pin] == "input":
                used_bits.add(bit)
        if master in sequential:
            if port_of_bit.get(connections.get("CLK")) != ("clk", None):
                sys.exit(f"{name}: clock is not the patch's clk port")
            if "RESET_B" in connections and port_of_bit.get(connections["RESET_B"]) != ("rst_n", None):
                sys.exit(f"{name}: reset is not the patch's rst_n port")
            register = prefix + name
            flops.append((register, master, f"s{connections['Q']}"))
            data_inputs.append((register, "D", f"s{connections['D']}"))
            continue
        pins = []
        for pin, bit in sorted(connections.items()):
            pins += [pin, f"s{bit}" if not isinstance(bit, str) else f"c{bit}"]
        gates.append((f"patch_{len(gates)}", master, pins))

    # SOURCES
    like = joins.get(("clk", None), (None, None))[0]
    if like is None or joins.get(("rst_n", None), (None, None))[0] != like:
        sys.exit("clk and rst_n must join the same register, whose clock, reset and scan enable the new flops take")
    source_lines = []
    for bit in sorted(b for b in used_bits if not isinstance(b, str)):
        if bit not in port_of_bit:
            continue
        key = port_of_bit[bit]
        if key[0] in ("clk", "rst_n"):
            continue
        if key not in joins:
            sys.exit(f"input {key[0]} bit {key[1]} is read by the patch and has no join")
        register, pin = joins[key]
        source_lines.append((f"s{bit}", "register", register, pin))
    for bit in sorted(b for b in used_bits if isinstance(b, str)):
        if bit not in ("0", "1"):
            sys.exit(f"undriven bit '{bit}' in the patch")
        source_lines.append((f"c{bit}", "constant", bit, "{}"))

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/scripts/eco_patch.py from {arguments.netlist} and {arguments.map}.\n")
        out.write("set eco_changed {\n")
        new_registers = {flop[0] for flop in flops}
        for register in sorted({register for register, pin, signal in data_inputs} - new_registers):
            out.write(f"    {tcl_word(register)}\n")
        out.write("}\n\n# register master like_register output_signal\nset eco_flops {\n")
        for register, master, output in flops:
            out.write(f"    {{{tcl_word(register)} {master} {tcl_word(like)} {output}}}\n")
        out.write("}\n\n# gate master {pin signal ...}\nset eco_gates {\n")
        for name, master, pins in gates:
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n\n# signal kind object pin\nset eco_sources {\n")
        for signal, kind, obj, pin in source_lines:
            out.write(f"    {{{signal} {kind} {tcl_word(obj)} {pin}}}\n")
        out.write("}\n\n# register pin signal\nset eco_data_inputs {\n")
        for register, pin, signal in data_inputs:
            out.write(f"    {{{tcl_word(register)} {pin} {signal}}}\n")
        out.write("}\n")
    changed = len({register for register, pin, signal in data_inputs} - {flop[0] for flop in flops})
    print(f"patch: {len(gates)} gates, {len(flops)} new registers, {changed} changed registers, "
          f"{len(source_lines)} sources")


if __name__ == '__main__':
    main()
