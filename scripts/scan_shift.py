#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin name to its attributes
        self.ff = None
        self.latch = None
        self.statetable = False

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction", "")

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def scan_pins(self):
        found = {}
        for pin, attributes in self.pins.items():
            kind = attributes.get("nextstate_type")
            if kind in ("scan_in", "scan_enable"):
                found[kind] = pin
        return found


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    stack = []
    cell = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("/*")[0]
            group = GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).replace('"', "").strip()
                stack.append((kind, argument))
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and "test_cell" not in [entry[0] for entry in stack]:
                    if kind in ("pin", "bus") and len(stack) == 3:
                        cell.pins.setdefault(argument, {})
                    elif kind == "ff":
                        cell.ff = {"state": argument}
                    elif kind == "latch":
                        cell.latch = {"state": argument}
                    elif kind == "statetable":
                        cell.statetable = True
                line = line[group.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and stack and "test_cell" not in [entry[0] for entry in stack]:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, argument = stack[-1]
                if kind in ("pin", "bus") and len(stack) == 3:
                    cell.pins[argument][key] = value
                elif kind == "ff":
                    cell.ff[key] = value
                elif kind == "latch":
                    cell.latch[key] = value
            for character in line:
                if character == "{" and not group:
                    stack.append(("", ""))
                elif character == "}":
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


# A Liberty function in Verilog, with ! and ' for not, * & and a blank for and, + | for or, and ^.
def liberty_to_verilog(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"cannot read function: {text}")
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    result = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function: {text}")
    return result


# NETLIST
class Instance:
    def __init__(self, master, name, pins, statement):
        self.master = master
        self.name = name
        self.pins = pins          # pin name to list of nets, most significant first
        self.statement = statement


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # port name to (direction, width)
        self.port_order = []
        self.instances = {}
        self.aliases = {}         # net to the net that drives it, from assign statements
        self.statements = []
        self.header = ""

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;:=\[\]]|\d+")


def net_name(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [net_name(part) for part in TOKEN.findall(text[1:-1]) if part != ","]
    return [net_name(part) for part in TOKEN.findall(text) if part != ","]


PIN = re.compile(r"\.(\\\S+|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)


def read_netlist(path):
    modules = {}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        module.header = match.group(0)[:match.start(3) - match.start(0)]
        module.port_order = [name.strip() for name in match.group(2).split(",")]
        for statement in split_statements(match.group(3)):
            module.statements.append(statement)
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
                width = 1
                if declaration.group(2) is not None:
                    width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
                for name in declaration.group(4).split(","):
                    module.ports[name.strip()] = (keyword, width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(split_connection(left), split_connection(right)):
                    module.aliases[target] = source
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
                pins = {}
                for pin in PIN.finditer(instance.group(3)):
                    pins[pin.group(1)] = split_connection(pin.group(2))
                module.instances[instance.group(2)] = Instance(instance.group(1), instance.group(2), pins,
                                                               len(module.statements) - 1)
        modules[module.name] = module
    return modules


def split_statements(body):
    statements = []
    current = []
    for part in re.split(r"(;)", body):
        if part == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(part)
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return [statement for statement in statements if statement]


def write_netlist(modules, path):
    with open(path, "w") as handle:
        for module in modules.values():
            handle.write(module.header + "\n")
            for statement in module.statements:
                handle.write(" " + statement + " ;\n")
            handle.write("endmodule\n")


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}         # net to (instance, pin, bit) or ("port", name)
        self.loads = {}
        for name, (direction, width) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", bit, 0)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, 0))
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                direction = self.pin_direction(instance, pin)
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    if direction == "output":
                        self.drivers[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))

    def pin_direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise KeyError(f"no Liberty cell or model for {instance.master} ({instance.name})")
        return cell.direction(pin)

    def driver(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return self.drivers.get(net), net


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def port_cell(module):
    cell = Cell(module.name)
    for name, (direction, width) in module.ports.items():
        cell.pins[name] = {"direction": direction}
    return cell


def single_input_function(cell):
    outputs = cell.outputs()
    inputs = cell.inputs()
    if cell.ff or cell.latch or cell.statetable or len(outputs) != 1 or len(inputs) != 1:
        return None
    function = cell.pins[outputs[0]].get("function", "").replace(" ", "")
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


# CLOCK ROOTS
# A clock pin is followed back through buffers, inverters and clock gates to a port of its module.
def clock_root(connectivity, net):
    for _ in range(64):
        driver, net = connectivity.driver(net)
        if driver is None:
            return None
        instance, pin, bit = driver
        if instance == "port":
            return pin
        cell = connectivity.cells[instance.master]
        through = single_input_function(cell)
        if through:
            net = instance.pins[through[0]][0]
        elif cell.statetable and "CLK" in instance.pins:
            net = instance.pins["CLK"][0]
        else:
            return None
    return None


# CHAIN TRACE
# A chain is followed back from its scan output, one driver at a time, so that every net on it has exactly one
# candidate. Buffers and inverters pass, a scan flop continues at its scan data pin and a latch at D. The trace
# enters a quarter at its scan_out pin and leaves it at the matching scan_in pin.
class Element:
    def __init__(self, kind, path, domain):
        self.kind = kind          # flop or latch
        self.path = path
        self.domain = domain


def trace_chain(design, module_name, net, stop_port, prefix=""):
    module = design.modules[module_name]
    connectivity = design.connectivity(module_name)
    elements = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"{prefix}{net} closes a loop")
        seen.add(net)
        driver, net = connectivity.driver(net)
        if driver is None:
            fail(f"net {prefix}{net} has no driver")
        instance, pin, bit = driver
        if instance == "port":
            if pin != stop_port:
                fail(f"reached port {prefix}{pin} instead of {prefix}{stop_port}")
            elements.reverse()
            return elements, inversions, connectivity
        cell = design.cells[instance.master]
        path = prefix + instance.name.lstrip("\\")
        if instance.master in design.modules:
            if not pin.startswith("scan_out"):
                fail(f"{path} drives the chain from its pin {pin}")
            inner_out = pin if len(instance.pins[pin]) == 1 else f"{pin}[{bit}]"
            inner_in = inner_out.replace("scan_out", "scan_in")
            inner_elements, inner_inversions, inner_connectivity = trace_chain(
                design, instance.master, inner_out, inner_in, path + "/")
            for element in inner_elements:
                if element.domain and element.domain in instance.pins:
                    element.domain = clock_root(connectivity, instance.pins[element.domain][0])
            elements.extend(reversed(inner_elements))
            inversions += inner_inversions
            scan_in = instance.pins["scan_in"]
            index = int(re.search(r"\[(\d+)\]", inner_in).group(1)) if "[" in inner_in else 0
            net = scan_in[len(scan_in) - 1 - index]
            design.crossings.append((path, inner_out, len(inner_elements)))
            continue
        through = single_input_function(cell)
        if through:
            if through[2]:
                inversions += 1
            net = instance.pins[through[0]][0]
            continue
        if cell.ff:
            scan = cell.scan_pins()
            if "scan_in" not in scan:
                fail(f"{path} ({instance.master}) is a flop without a scan input")
            state = [name.strip() for name in cell.ff["state"].split(",")]
            function = cell.pins[pin].get("function", "")
            if function == state[-1] and len(state) > 1:
                inversions += 1
            elif function != state[0]:
                fail(f"{path}/{pin} is not a flop output")
            elements.append(Element("flop", path, clock_root(connectivity, instance.pins["CLK"][0])))
            if not instance.pins.get(scan["scan_in"]):
                fail(f"{path}/{scan['scan_in']} is not connected")
            net = instance.pins[scan["scan_in"]][0]
            continue
        if cell.latch:
            enable = re.findall(r"[A-Za-z_]\w*", cell.latch["enable"])[0]
            elements.append(Element("latch", path, clock_root(connectivity, instance.pins[enable][0])))
            net = instance.pins[cell.latch["data_in"]][0]
            continue
        fail(f"{path} ({instance.master}) drives the chain and is neither flop, latch, buffer nor inverter")


# CELL MODELS
# Models are written from the Liberty functions. The clock gate is modelled by hand, because its Liberty
# view is a state table.
CLOCK_GATE_MODEL = """module {name} (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def edge_of(expression):
    expression = expression.replace(" ", "")
    plain = re.fullmatch(r"[A-Za-z_]\w*", expression)
    inverted = re.fullmatch(r"(?:!([A-Za-z_]\w*)|([A-Za-z_]\w*)')", expression)
    if plain:
        return f"posedge {expression}"
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    raise ValueError(f"asynchronous pin expression {expression} is not a single pin")


def cell_model(cell, widths):
    ports = []
    for pin in cell.pins:
        direction = cell.direction(pin)
        if direction not in ("input", "output"):
            continue
        width = widths.get(pin, 1)
        ports.append(f"{direction} wire {'' if width == 1 else f'[{width - 1}:0] '}{pin}")
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if cell.statetable:
        if set(cell.pins) >= {"CLK", "GATE", "SCE", "GCLK"}:
            return CLOCK_GATE_MODEL.format(name=cell.name)
        raise ValueError(f"{cell.name} has a state table and no model")
    if cell.ff or cell.latch:
        group = cell.ff or cell.latch
        state = [name.strip() for name in group["state"].split(",")]
        lines.append(f"  reg {state[0]};")
        if len(state) > 1:
            lines.append(f"  wire {state[1]} = ~{state[0]};")
        clear = group.get("clear")
        preset = group.get("preset")
        if cell.ff:
            events = [f"posedge {group['clocked_on']}"]
            events += [edge_of(expression) for expression in (clear, preset) if expression]
            lines.append(f"  always @({' or '.join(events)})")
            body = f"{state[0]} <= {liberty_to_verilog(group['next_state'])};"
            assign = "<="
        else:
            lines.append("  always_latch")
            body = (f"if ({liberty_to_verilog(group['enable'])}) "
                    f"{state[0]} = {liberty_to_verilog(group['data_in'])};")
            assign = "="
        chain = []
        if clear:
            chain.append(f"if ({liberty_to_verilog(clear)}) {state[0]} {assign} 1'b0;")
        if preset:
            chain.append(f"if ({liberty_to_verilog(preset)}) {state[0]} {assign} 1'b1;")
        chain.append(body)
        lines.append("    " + "\n    else ".join(chain))
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function:
            lines.append(f"  assign {pin} = {liberty_to_verilog(function)};")
        else:
            lines.append(f"  assign {pin} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.modules = {}
        self.crossings = []
        self.connectivities = {}

    def add(self, modules):
        for module in modules.values():
            self.modules[module.name] = module
            self.cells[module.name] = port_cell(module)

    def connectivity(self, name):
        if name not in self.connectivities:
            self.connectivities[name] = Connectivity(self.modules[name], self.cells)
        return self.connectivities[name]


def pin_widths(design):
    widths = {}
    for module in design.modules.values():
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                widths.setdefault(instance.master, {})[pin] = max(
                    widths.get(instance.master, {}).get(pin, 1), len(nets))
    return widths


# EXPECTED LENGTHS
# The stitching stage reports every chain that it builds, so the lengths are read from its log, and the
# netlist trace and the simulation are both held to them.
def stitched_lengths(log_path):
    if not os.path.exists(log_path):
        fail(f"stitching log {log_path} not found")
    lengths = {}
    with open(log_path) as handle:
        for line in handle:
            plain = re.match(r"chain (\d+): (\d+) flops, scan_in", line)
            top = re.match(r"chain (\d+): (.+) flops, (\d+) lockup latch, into (\S+)/scan_in\[(\d+)\]", line)
            if plain:
                lengths[int(plain.group(1))] = {"flops": int(plain.group(2)), "latches": 0}
            elif top:
                flops = sum(int(part.split()[0]) for part in top.group(2).split("+"))
                lengths[int(top.group(1))] = {"flops": flops, "latches": int(top.group(3)),
                                              "quarter": top.group(4), "quarter_chain": int(top.group(5))}
    if not lengths:
        fail(f"no chain lines in {log_path}")
    return lengths


# RECORDED EDITS
# An edit names chain positions rather than instances, so that it still applies after the flow renames cells.
def apply_edits(design, top, chains, edit_path, output_path):
    module = design.modules[top]
    edits = []
    with open(edit_path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 4:
                edits.append(("swap", int(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "break" and len(words) == 3:
                edits.append(("break", int(words[1]), int(words[2])))
            else:
                fail(f"{edit_path}: cannot read edit: {line.strip()}")

    def scan_pin(chain, position):
        element = chains[chain][position - 1]
        instance = module.instances[path_to_instance(module, element.path)]
        pin = design.cells[instance.master].scan_pins().get("scan_in")
        if element.kind != "flop" or pin is None:
            fail(f"edit names chain {chain} position {position}, which is not a scan flop")
        return instance, pin

    for edit in edits:
        if edit[0] == "swap":
            first, first_pin = scan_pin(edit[1], edit[2])
            second, second_pin = scan_pin(edit[1], edit[3])
            first_net, second_net = first.pins[first_pin][0], second.pins[second_pin][0]
            replace_pin(module, first, first_pin, second_net)
            replace_pin(module, second, second_pin, first_net)
            print(f"edit: chain {edit[1]} flops {edit[2]} and {edit[3]} swap their scan inputs")
        else:
            instance, pin = scan_pin(edit[1], edit[2])
            replace_pin(module, instance, pin, "")
            print(f"edit: chain {edit[1]} flop {edit[2]} loses its scan input")
    write_netlist({top: module}, output_path)


def path_to_instance(module, path):
    for name in (path, "\\" + path):
        if name in module.instances:
            return name
    fail(f"instance {path} not found")


def replace_pin(module, instance, pin, net):
    statement = module.statements[instance.statement]
    connection = net + " " if net.startswith("\\") else net
    updated, count = re.subn(r"\." + pin + r"\s*\((?:[^()])*\)", lambda match: f".{pin}({connection})", statement)
    if count != 1:
        fail(f"pin {pin} of {instance.name} not found in its statement")
    module.statements[instance.statement] = updated
    instance.pins[pin] = [net] if net else []


# TESTBENCH
def write_testbench(path, module, chain_count, cycles, pattern_path, result_path, period):
    half = period // 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name in module.port_order:
        direction, width = module.ports[name]
        vector = "" if width == 1 else f"[{width - 1}:0] "
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  logic [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, result;",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
    ]
    for name in module.port_order:
        direction, width = module.ports[name]
        if direction != "input":
            continue
        value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "axi_rst_n": "1'b1"}.get(name, "'0")
        lines.append(f"    {name} = {value};")
    lines += [
        f"    $readmemb(\"{pattern_path}\", pattern);",
        f"    result = $fopen(\"{result_path}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = pattern[cycle];",
        f"      #{half // 2} $fwrite(result, \"%b\\n\", scan_out);",
        f"      #{half - half // 2};",
    ]
    clocks = [name for name in ("clk", "axi_clk") if name in module.ports]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += ["    end", "    $fclose(result);", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Verilator cannot build an instance that shares its name with a net, which the flow's tie cells do, so the
# simulation reads a copy in which those instances are renamed.
def simulation_copy(modules, path):
    for module in modules.values():
        nets = set()
        for statement in module.statements:
            if statement.startswith("wire"):
                nets.update(name.strip() for name in re.sub(r"^wire\s*(\[[^]]*\])?", "", statement).split(","))
        for instance in module.instances.values():
            if instance.name in nets:
                statement = module.statements[instance.statement]
                head = len(instance.master)
                module.statements[instance.statement] = (statement[:head] +
                    statement[head:].replace(instance.name, "cell_" + instance.name.lstrip("\\"), 1))
    write_netlist(modules, path)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    if completed.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        fail(f"{command[0]} exited with {completed.returncode}, see {log_path}\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--quarter-netlist")
    parser.add_argument("--quarter-stitch-log")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", type=int, default=40)
    parser.add_argument("--tail", type=int, default=512)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    cells = {}
    for path in arguments.liberty:
        if not os.path.exists(path):
            fail(f"Liberty file {path} not found")
        read_liberty(path, cells)
    for path in filter(None, [arguments.netlist, arguments.quarter_netlist]):
        if not os.path.exists(path):
            fail(f"netlist {path} not found")

    design = Design(cells)
    if arguments.quarter_netlist:
        design.add(read_netlist(arguments.quarter_netlist))
    design.add(read_netlist(arguments.netlist))
    if arguments.top not in design.modules:
        fail(f"module {arguments.top} not in {arguments.netlist}")
    module = design.modules[arguments.top]
    expected = stitched_lengths(arguments.stitch_log)
    quarter_expected = stitched_lengths(arguments.quarter_stitch_log) if arguments.quarter_stitch_log else None
    for entry in expected.values():
        if "quarter" in entry:
            if quarter_expected is None:
                fail("the top's chains run through a quarter, and no quarter stitching log was given")
            entry["flops"] += quarter_expected[entry["quarter_chain"]]["flops"]

    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        fail(f"{arguments.top} has no scan_in or scan_out port")
    chain_count = module.ports["scan_out"][1]
    if sorted(expected) != list(range(chain_count)):
        fail(f"stitching log lists chains {sorted(expected)}, the netlist has {chain_count}")

    # TRACE
    traced = {}
    polarity = {}
    problems = []
    for chain in range(chain_count):
        design.crossings = []
        stop = f"scan_in[{chain}]" if module.ports["scan_in"][1] > 1 else "scan_in"
        start = f"scan_out[{chain}]" if chain_count > 1 else "scan_out"
        try:
            elements, inversions, _ = trace_chain(design, arguments.top, start, stop)
        except CheckError as error:
            problems.append(f"chain {chain}: not found, {error}")
            continue
        traced[chain] = elements
        polarity[chain] = inversions % 2
        flops = sum(1 for element in elements if element.kind == "flop")
        latches = sum(1 for element in elements if element.kind == "latch")
        wanted = expected[chain]
        crossing = ""
        if design.crossings:
            path, pin, length = design.crossings[0]
            crossing = f", through {path}/{pin} ({length})"
            if "quarter" in wanted and not (path == wanted["quarter"] and
                                            pin == f"scan_out[{wanted['quarter_chain']}]"):
                problems.append(f"chain {chain}: runs through {path}/{pin}, the stitching log names "
                                f"{wanted['quarter']}/scan_out[{wanted['quarter_chain']}]")
        print(f"chain {chain}: {flops} flops, {latches} lockup latches, {inversions} inversions{crossing}")
        if flops != wanted["flops"] or latches != wanted["latches"]:
            problems.append(f"chain {chain}: {flops} flops and {latches} latches traced, "
                            f"{wanted['flops']} and {wanted['latches']} stitched")
        previous = None
        for element in elements:
            if element.domain is None:
                problems.append(f"chain {chain}: {element.path} has no clock from a port")
                break
            if element.kind == "latch":
                if previous is None or element.domain != previous.domain:
                    problems.append(f"chain {chain}: lockup latch {element.path} is not on the clock of the flop before it")
            elif previous is not None and element.domain != previous.domain and previous.kind != "latch":
                problems.append(f"chain {chain}: {previous.path} ({previous.domain}) feeds {element.path} "
                                f"({element.domain}) without a lockup latch")
            previous = element

    # FULL SCAN
    # Every scan flop of every module must lie on exactly one chain.
    on_chains = {}
    for chain, elements in traced.items():
        for element in elements:
            if element.path in on_chains:
                problems.append(f"{element.path} is on chains {on_chains[element.path]} and {chain}")
            on_chains[element.path] = chain
    all_flops = []

    def collect(module_name, prefix):
        for instance in design.modules[module_name].instances.values():
            if instance.master in design.modules:
                collect(instance.master, prefix + instance.name.lstrip("\\") + "/")
            elif design.cells[instance.master].ff:
                all_flops.append(prefix + instance.name.lstrip("\\"))

    try:
        collect(arguments.top, "")
    except KeyError as error:
        fail(str(error))
    missing = [path for path in all_flops if path not in on_chains]
    chained = sum(1 for elements in traced.values() for element in elements if element.kind == "flop")
    print(f"flops: {len(all_flops)} in the netlist, {chained} on chains")
    if missing and traced:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")

    if arguments.edit:
        edited = os.path.join(arguments.work, os.path.basename(arguments.netlist))
        if len(traced) != chain_count:
            fail("the recorded edit needs every chain of the clean netlist")
        apply_edits(design, arguments.top, traced, arguments.edit, edited)
        return edited

    # SIMULATION
    # Every chain shifts its own random pattern for its stitched length plus a tail, and its output must
    # repeat the input exactly that many cycles later, inverted where the chain holds an odd number of
    # inversions. A lockup latch passes its bit within the same cycle, so only flops add delay.
    longest = max(entry["flops"] for entry in expected.values())
    cycles = longest + arguments.tail
    generator = random.Random(1)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    pattern_path = os.path.join(arguments.work, "pattern.mem")
    result_path = os.path.join(arguments.work, "scan_out.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    widths = pin_widths(design)
    models_path = os.path.join(arguments.work, "cells.sv")
    with open(models_path, "w") as handle:
        for master in sorted(widths):
            if master in design.modules:
                continue
            handle.write(cell_model(design.cells[master], widths[master]) + "\n")
    testbench_path = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_testbench(testbench_path, module, chain_count, cycles, os.path.abspath(pattern_path),
                    os.path.abspath(result_path), arguments.period)

    sources = [models_path]
    for name in sorted(design.modules):
        copy = os.path.join(arguments.work, f"{name}_simulation.v")
        simulation_copy({name: design.modules[name]}, copy)
        sources.append(copy)
    sources.append(testbench_path)
    object_dir = os.path.join(arguments.work, "obj")
    run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "-Wno-UNOPTFLAT", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", str(arguments.jobs),
         "--Mdir", object_dir, "-o", "scan_shift_tb"] + sources,
        os.path.join(arguments.work, "verilator.log"), 3600)
    if os.path.exists(result_path):
        os.remove(result_path)
    run([os.path.join(object_dir, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        os.path.join(arguments.work, "simulation.log"), 1800)
    if not os.path.exists(result_path):
        fail(f"simulation wrote no {result_path}")
    with open(result_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(not re.fullmatch(r"[01]{%d}" % chain_count, line) for line in lines):
        fail(f"{result_path}: expected {cycles} lines of {chain_count} bits, unknown or missing values found")
    observed = [[int(line[chain_count - 1 - chain]) for line in lines] for chain in range(chain_count)]

    for chain in range(chain_count):
        length = expected[chain]["flops"]
        invert = polarity.get(chain, 0)
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[chain][cycle] != pattern[chain][cycle - length] ^ invert]
        checked = cycles - length
        if not wrong:
            print(f"chain {chain}: shift {length} cycles, {checked} bits compared, no difference")
            continue
        best = None
        for lag in range(0, cycles - 64):
            for flip in (0, 1):
                matches = sum(observed[chain][cycle] == pattern[chain][cycle - lag] ^ flip
                              for cycle in range(max(lag, length), cycles))
                total = cycles - max(lag, length)
                if total and matches == total:
                    best = (lag, flip)
                    break
            if best:
                break
        found = f"output follows the input after {best[0]} cycles{' inverted' if best[1] else ''}" if best \
            else "output follows the input at no delay"
        problems.append(f"chain {chain}: {len(wrong)} of {checked} bits differ, first at cycle {wrong[0]}, {found}")

    print(f"shift: {chain_count} chains, {cycles} cycles at {arguments.period} ns, "
          f"{time.time() - started:.0f} s")
    return problems


if __name__ == "__main__":
    try:
        outcome = main()
    except Exception as error:
        print(f"error: {error}")
        print("FAIL  scan shift")
        sys.exit(1)
    if isinstance(outcome, str):
        print(f"wrote {outcome}")
        sys.exit(0)
    for problem in outcome:
        print(f"FAIL  {problem}")
    if outcome:
        print(f"FAIL  scan shift: {len(outcome)} problems")
        sys.exit(1)
    print("PASS  scan shift")
