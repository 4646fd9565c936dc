import sys

import odb
from openroad import Design, Tech

source_path, target_path, report_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
logger = design.getLogger()


# WIRE PATHS
def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def routed_nets(block):
    return [net for net in block.getNets() if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND")]


def paths_of(net):
    """The wire as the router wrote it, one list of steps for each path."""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return paths
        if opcode == odb.dbWireDecoder.PATH:
            paths.append([("path", decoder.getLayer().getName(), decoder.getWireType())])
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            paths[-1].append(("rule", rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1].append(("point",) + tuple(decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1].append(("point_ext",) + tuple(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1].append(("tech_via", decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            paths[-1].append(("via", decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder returns a patch only through reference arguments, so its offsets are read from the
            # wire's own data at the opcode.
            index = decoder.getJunctionId()
            if wire.getOpcode(index) & 31 != 14:
                raise RuntimeError(f"{net.getName()}: no patch at wire index {index}")
            paths[-1].append(("rect",) + tuple(wire.getData(index + offset) for offset in range(4)))
        else:
            raise RuntimeError(f"{net.getName()}: unexpected step {opcode} in a wire that is not ordered")


def write_paths(net, paths):
    block = net.getBlock()
    tech = block.getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for path in paths:
        _, layer_name, wire_type = path[0]
        layer = tech.findLayer(layer_name)
        steps = path[1:]
        if steps and steps[0][0] == "rule":
            _, rule_name, rule_layer = steps[0]
            rule = block.findNonDefaultRule(rule_name).getLayerRule(tech.findLayer(rule_layer))
            encoder.newPath(layer, wire_type, rule)
            steps = steps[1:]
        else:
            encoder.newPath(layer, wire_type)
        for step in steps:
            kind = step[0]
            if kind == "point":
                encoder.addPoint(step[1], step[2])
            elif kind == "point_ext":
                encoder.addPoint(step[1], step[2], step[3])
            elif kind == "tech_via":
                encoder.addTechVia(tech.findVia(step[1]))
            elif kind == "via":
                encoder.addVia(block.findVia(step[1]))
            elif kind == "rect":
                encoder.addRect(*step[1:])
            else:
                raise RuntimeError(f"{net.getName()}: cannot write step {kind}")
    encoder.end()


def moved(paths, index):
    return [paths[index]] + paths[:index] + paths[index + 1:]


def trees(net):
    """Number of separate trees in the ordered wire. A connected net has one."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        if opcode == odb.dbWireDecoder.PATH:
            count += 1


def split_nets(block):
    odb.orderWires(logger, block)
    return sorted(net.getName() for net in routed_nets(block) if trees(net) > 1)


# SPLIT NETS
# The extractor orders each wire into trees from the driver before it builds the RC network. Where several
# paths meet at one point, the result depends on the order in which the router wrote them, and a path can be
# left out of the driver's tree although its shapes touch it (LVS passes). Such a net then carries partial
# parasitics. Its paths are written again in another order, with every shape kept, until the extractor's
# ordering joins them.
database, block = load(source_path)
split = split_nets(block)
odb.dbDatabase.destroy(database)
print(f"nets left in several trees: {len(split)}")

database, block = load(source_path)
original = {name: paths_of(block.findNet(name)) for name in split}
odb.dbDatabase.destroy(database)

solved = {}
first = 1
while len(solved) < len(split):
    trial = [name for name in split if name not in solved and first < len(original[name])]
    if not trial:
        break
    database, block = load(source_path)
    for name in trial:
        write_paths(block.findNet(name), moved(original[name], first))
    still_split = split_nets(block)
    odb.dbDatabase.destroy(database)
    for name in trial:
        if name not in still_split:
            solved[name] = first
    first += 1

unsolved = [name for name in split if name not in solved]
if unsolved:
    raise SystemExit(f"ERROR: no path order joins {len(unsolved)} nets: {' '.join(unsolved[:20])}")

# REORDERED DATABASE
# The shapes of each rewritten wire are compared with the router's before the database is written.
database, block = load(source_path)
lines = []
for name, index in sorted(solved.items()):
    net = block.findNet(name)
    paths = moved(original[name], index)
    write_paths(net, paths)
    if sorted(paths_of(net)) != sorted(original[name]):
        raise SystemExit(f"ERROR: {name}: the rewritten wire differs from the routed one")
    lines.append(f"{name}: path {index} of {len(paths)} written first")
odb.write_db(database, target_path)
odb.dbDatabase.destroy(database)

database, block = load(target_path)
left = split_nets(block)
if left:
    raise SystemExit(f"ERROR: {len(left)} nets still in several trees after reordering: {' '.join(left[:20])}")
lines.append(f"nets in several trees: {len(split)} before, 0 after")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
