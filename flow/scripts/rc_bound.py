#!/usr/bin/env python3
# Usage: rc_bound.py DESIGN_DIR OUTPUT_DIR [--seconds S] [--reuse]
# Runs in the environment of a quarter stage (fbm_quarter_ENV, TECH_DIR, PLATFORM_DIR, THREADS).

import argparse
import heapq
import os
import re
import subprocess
import sys
import time

import numpy as np

MIN_SPAN = 100.0                     # um, half perimeter of the pins, as in the correlation check
TOLERANCE = 0.10
CHANGED_SPAN = 1.0                   # um, a net whose pins moved more than this is not judged

DUMP_TCL = r"""
source [file join $::env(FLOW_SCRIPTS) load.tcl]
source [file join $::env(FLOW_SCRIPTS) parasitics.tcl]

# GLOBAL-ROUTE LENGTHS
# Each layer in turn gets a unit capacitance and the others none, as in the global-length fit.
load_stage_corners grt
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set tech [[ord::get_db] getTech]
set layers {}
for {set level 1} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
}
set scene [sta::find_scene slow]
set nets {}
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    lappend nets $net
}
apply_layer_rc 0
estimate_parasitics -global_routing
foreach net $nets {
    set column(nominal,[get_full_name $net]) [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
}
set unit 1e-3
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? $unit : 0.0}]
    }
    estimate_parasitics -global_routing
    foreach net $nets {
        set column($layer,[get_full_name $net]) \
            [expr {[sta::capacitance_sta_ui [$net wire_capacitance $scene max]] / $unit}]
    }
}
set channel [open $::env(RC_BOUND_WIRES) w]
puts $channel "L [join $layers { }]"
foreach net $nets {
    set name [get_full_name $net]
    puts $channel "G $name $column(nominal,$name) [join [lmap layer $layers {format %.3f $column($layer,$name)}] { }]"
}

# ROUTED WIRES
set final_db [odb::dbDatabase_create]
odb::read_db $final_db [stage_path final]
set block [[$final_db getChip] getBlock]
puts $channel "U [$block getDbUnitsPerMicron] [[$block getDieArea] dx] [[$block getDieArea] dy]"
foreach layer $layers {
    set layer_object [[$final_db getTech] findLayer $layer]
    set grid [$block findTrackGrid $layer_object]
    puts $channel "T $layer [$layer_object getDirection] [$layer_object getPitch] [$layer_object getWidth]\
        [lindex [$grid getGridX] 0] [lindex [$grid getGridY] 0]"
}
set decoder [odb::dbWireDecoder]
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                puts $channel "P [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        continue
    }
    set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
    puts $channel "N $index [$net getName] $ndr [$net getSigType] [llength [$net getITerms]] [llength [$net getBTerms]]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set previous {}
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && $point ne $previous} {
                    puts $channel "S $index [[$decoder getLayer] getRoutingLevel] [join $previous { }] [join $point { }]"
                }
                set previous $point
            }
        }
    }
    incr index
}
close $channel
"""


def read_caps(path):
    figures = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            figures[fields[0]] = (float(fields[1]), float(fields[2]))
    return figures


def read_wires(path):
    global_route = {}
    nets = {}
    segments = []
    power = []
    tracks = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            kind = fields[0]
            if kind == "S":
                segments.append([int(value) for value in fields[1:]])
            elif kind == "G":
                global_route[fields[1]] = (float(fields[2]), np.array(fields[3:], float))
            elif kind == "N":
                # The database escapes bus brackets, the timer's names do not.
                nets[int(fields[1])] = (fields[2].replace("\\", ""), int(fields[3]), fields[4],
                                        int(fields[5]) + int(fields[6]) - 1)
            elif kind == "P":
                power.append([int(value) for value in fields[1:]])
            elif kind == "T":
                tracks[fields[1]] = (fields[2] == "HORIZONTAL", int(fields[3]), int(fields[4]),
                                     int(fields[5]), int(fields[6]))
            elif kind == "L":
                layers = fields[1:]
            elif kind == "U":
                micron, die_x, die_y = (int(value) for value in fields[1:])
    return dict(global_route=global_route, nets=nets, segments=np.array(segments), power=np.array(power),
                tracks=tracks, layers=layers, micron=micron, die=(die_x, die_y))


# NEIGHBOURS
# Every layer is drawn on its track grid, one row a track, with the net index in each cell. A wire's adjacent
# sides are the tracks on either side of it that hold another signal net, averaged over its length in the
# preferred direction (0 to 2). Power and ground shapes count only in the second figure.
def neighbours(wires):
    segments = wires["segments"]
    power = wires["power"]
    micron = wires["micron"]
    net_count = max(wires["nets"]) + 1
    routed = np.zeros((net_count, len(wires["layers"])))
    preferred = np.zeros(net_count)
    signal_sides = np.zeros(net_count)
    metal_sides = np.zeros(net_count)
    area = np.zeros(len(wires["layers"]))
    for level, layer in enumerate(wires["layers"], start=1):
        horizontal, pitch, width, origin_x, origin_y = wires["tracks"][layer]
        on_layer = segments[segments[:, 1] == level] if len(segments) else segments
        if horizontal:
            along_axis, across_axis, origin, step = (2, 4), (3, 5), origin_y, pitch // 2
            rows = wires["die"][1] // pitch + 3
            columns = wires["die"][0] // step + 3
        else:
            along_axis, across_axis, origin, step = (3, 5), (2, 4), origin_x, pitch // 2
            rows = wires["die"][0] // pitch + 3
            columns = wires["die"][1] // step + 3
        grid = np.full((rows, columns), -1, np.int32)

        shapes = power[power[:, 0] == level] if len(power) else power
        for shape in shapes:
            box = shape[1:]
            area[level - 1] += (box[2] - box[0]) * (box[3] - box[1]) / micron**2
            along = (box[0], box[2]) if horizontal else (box[1], box[3])
            across = (box[1], box[3]) if horizontal else (box[0], box[2])
            first = max(int(np.ceil((across[0] - origin) / pitch)), 0)
            last = min(int(np.floor((across[1] - origin) / pitch)), rows - 1)
            if last >= first:
                grid[first:last + 1, max(along[0] // step, 0):along[1] // step + 1] = -2
        if not len(on_layer):
            continue

        along_low = np.minimum(on_layer[:, along_axis[0]], on_layer[:, along_axis[1]])
        along_high = np.maximum(on_layer[:, along_axis[0]], on_layer[:, along_axis[1]])
        across_low = np.minimum(on_layer[:, across_axis[0]], on_layer[:, across_axis[1]])
        across_high = np.maximum(on_layer[:, across_axis[0]], on_layer[:, across_axis[1]])
        length = ((along_high - along_low) + (across_high - across_low)) / micron
        np.add.at(routed[:, level - 1], on_layer[:, 0], length)
        area[level - 1] += length.sum() * width / micron
        row_low = np.rint((across_low - origin) / pitch).astype(int)
        row_high = np.rint((across_high - origin) / pitch).astype(int)
        column_low = np.rint(along_low / step).astype(int)
        column_high = np.rint(along_high / step).astype(int)
        for k in range(len(on_layer)):
            grid[row_low[k]:row_high[k] + 1, column_low[k]:column_high[k] + 1] = on_layer[k, 0]

        for k in np.where((across_low == across_high) & (along_high > along_low))[0]:
            net = on_layer[k, 0]
            row = row_low[k]
            cells = slice(column_low[k], column_high[k] + 1)
            preferred[net] += length[k]
            for side in (row - 1, row + 1):
                if 0 <= side < rows:
                    found = grid[side, cells]
                    signal_sides[net] += np.mean((found != net) & (found >= 0)) * length[k]
                    metal_sides[net] += np.mean((found != net) & (found != -1)) * length[k]
    safe = np.maximum(preferred, 1e-9)
    return routed, signal_sides / safe, metal_sides / safe, area


# BOUND
# The share within tolerance is a count over slabs 1 - tol <= B p <= 1 + tol in the space of per-layer
# values p, with B the lengths over the extracted capacitance. Branch and bound over boxes of p: a box can
# hold at most the nets whose slab meets it, which is exact for nonnegative lengths, so the largest such
# count left open when the search stops is a certified upper bound.
def satisfied(scaled, values):
    estimate = scaled @ values
    return int(np.sum((estimate >= 1 - TOLERANCE) & (estimate <= 1 + TOLERANCE)))


def best_on_axis(scaled, values, axis):
    rest = scaled @ values - scaled[:, axis] * values[axis]
    weight = scaled[:, axis]
    free = weight > 0
    fixed = int(np.sum(~free & (rest >= 1 - TOLERANCE) & (rest <= 1 + TOLERANCE)))
    low = np.maximum((1 - TOLERANCE - rest[free]) / weight[free], 0.0)
    high = (1 + TOLERANCE - rest[free]) / weight[free]
    keep = high >= low
    low, high = low[keep], high[keep]
    if not len(low):
        return values[axis], fixed
    events = np.concatenate([low, high])
    steps = np.concatenate([np.ones(len(low)), -np.ones(len(high))])
    order = np.lexsort((-steps, events))
    running = np.cumsum(steps[order])
    best = int(np.argmax(running))
    start = events[order][best]
    end = events[order][best + 1] if best + 1 < len(events) else start
    return 0.5 * (start + end), fixed + int(running[best])


def ascend(scaled, values):
    values = values.copy()
    count = satisfied(scaled, values)
    improved = True
    while improved:
        improved = False
        for axis in range(scaled.shape[1]):
            value, found = best_on_axis(scaled, values, axis)
            if found > count:
                values[axis], count, improved = value, found, True
    return values, count


def bound(scaled, start, seconds, node_limit=5_000_000, open_limit=600_000):
    began = time.time()
    size, dimension = scaled.shape
    best_values, best = ascend(scaled, np.asarray(start, float))
    top = np.array([(1 + TOLERANCE) / scaled[scaled[:, axis] > 0, axis].min() if np.any(scaled[:, axis] > 0)
                    else 0.0 for axis in range(dimension)])
    heap = [(-size, 0, np.zeros(dimension), top, np.arange(size, dtype=np.int32), 0)]
    serial = 1
    nodes = 0
    while heap:
        entry = heapq.heappop(heap)
        ceiling, _, low, high, active, certain = entry
        if -ceiling <= best:
            heap.append(entry)
            break
        if nodes >= node_limit or len(heap) >= open_limit or time.time() - began > seconds:
            heap.append(entry)
            break
        nodes += 1
        part = scaled[active]
        axis = int(np.argmax((part * (high - low)).sum(0)))
        middle = 0.5 * (low[axis] + high[axis])
        for half in (0, 1):
            new_low, new_high = low.copy(), high.copy()
            if half:
                new_low[axis] = middle
            else:
                new_high[axis] = middle
            least = part @ new_low
            most = part @ new_high
            meets = (least <= 1 + TOLERANCE) & (most >= 1 - TOLERANCE)
            inside = (least >= 1 - TOLERANCE) & (most <= 1 + TOLERANCE)
            sure = certain + int(np.sum(inside))
            still = active[meets & ~inside]
            ceiling = sure + len(still)
            if ceiling <= best:
                continue
            centre = 0.5 * (new_low + new_high)
            if satisfied(scaled, centre) > best:
                values, count = ascend(scaled, centre)
                if count > best:
                    best, best_values = count, values
            if ceiling > best:
                heapq.heappush(heap, (-ceiling, serial, new_low, new_high, still, sure))
                serial += 1
    upper = max([best] + [-entry[0] for entry in heap])
    return best, best_values, upper, nodes, time.time() - began


def spread(ratios):
    if not len(ratios):
        return "       -      -      -      -"
    within = 100.0 * np.mean(np.abs(ratios - 1) <= TOLERANCE)
    low, middle, high = np.percentile(ratios, [5, 50, 95])
    return f"{within:6.1f}% {low:6.3f} {middle:6.3f} {high:6.3f}"


def main():
    parser = argparse.ArgumentParser(description="Best share within 10% that a per-layer capacitance table can reach")
    parser.add_argument("design_dir")
    parser.add_argument("output_dir")
    parser.add_argument("--seconds", type=float, default=300.0, help="search time per bound")
    parser.add_argument("--reuse", action="store_true", help="read the wire table already in OUTPUT_DIR")
    arguments = parser.parse_args()
    os.makedirs(arguments.output_dir, exist_ok=True)
    wires_path = os.path.join(arguments.output_dir, "wires.txt")

    # WIRE TABLE
    if not (arguments.reuse and os.path.exists(wires_path)):
        script = os.path.join(arguments.output_dir, "wires.tcl")
        with open(script, "w") as channel:
            channel.write(DUMP_TCL)
        environment = dict(os.environ, DESIGN_DIR=arguments.design_dir, RC_BOUND_WIRES=wires_path,
                           FLOW_SCRIPTS=os.path.dirname(os.path.abspath(__file__)))
        threads = environment.get("THREADS", "4")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                        "-log", os.path.join(arguments.output_dir, "wires.log"), script],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
    wires = read_wires(wires_path)
    layers = wires["layers"]
    by_name = {figures[0]: index for index, figures in wires["nets"].items()}

    # JUDGED NETS
    # The same nets as the correlation check: over the span limit, with an estimate of the same name (or
    # without the _net that the final stage adds), and pins that stayed within a micron.
    estimated = read_caps(os.path.join(arguments.design_dir, "grt", "grt.caps"))
    extracted = read_caps(os.path.join(arguments.design_dir, "final", "final.caps"))
    judged = []
    for name, (capacitance, span) in extracted.items():
        if span <= MIN_SPAN or capacitance <= 0:
            continue
        estimate_name = name
        match = re.match(r"^(.+)_net$", name)
        if estimate_name not in estimated and match and match.group(1) in estimated:
            estimate_name = match.group(1)
        if estimate_name not in estimated or abs(estimated[estimate_name][1] - span) > CHANGED_SPAN:
            continue
        if estimate_name not in wires["global_route"] or name not in by_name:
            sys.exit(f"{name} is judged but missing from the wire table")
        judged.append((name, estimate_name))
    extraction = np.array([extracted[name][0] for name, _ in judged])
    span = np.array([extracted[name][1] for name, _ in judged])
    in_session = np.array([estimated[other][0] for _, other in judged])
    reloaded = np.array([wires["global_route"][other][0] for _, other in judged])
    global_length = np.array([wires["global_route"][other][1] for _, other in judged])
    index = np.array([by_name[name] for name, _ in judged])

    routed_all, signal_sides_all, metal_sides_all, area = neighbours(wires)
    routed = routed_all[index]
    signal_sides = signal_sides_all[index]
    metal_sides = metal_sides_all[index]
    clock_tree = np.array([wires["nets"][i][1] for i in index]) == 1
    clock_leaf = ~clock_tree & (np.array([wires["nets"][i][2] for i in index]) == "CLOCK")
    fanout = np.array([wires["nets"][i][3] for i in index])
    ratio = in_session / extraction

    # The stage's own estimate was made in its session, after antenna repair. A net whose stored guides give
    # another figure is scaled to the session's, keeping the stored guides' layer mix.
    moved = np.abs(reloaded / in_session - 1) > 0.005
    session_length = global_length * (in_session / np.maximum(reloaded, 1e-12))[:, None]

    # TABLE IN USE
    table = {}
    with open(os.path.join(os.environ["TECH_DIR"], "layer_rc.tcl")) as channel:
        for line in channel:
            match = re.match(r"^set_layer_rc -layer (\S+) .*-capacitance (\S+)", line)
            if match:
                table[match.group(1)] = float(match.group(2))
    in_use = np.array([table.get(layer, 0.0) for layer in layers])
    used = [i for i, layer in enumerate(layers) if routed[:, i].sum() > 0 or global_length[:, i].sum() > 0]

    lines = [f"Generated by flow/scripts/rc_bound.py from {arguments.design_dir}.", ""]
    lines.append(f"{len(judged)} nets over {MIN_SPAN:.0f} um judged, as in the correlation check, "
                 f"{int(clock_tree.sum())} of them clock tree nets (non-default rule).")
    lines.append(f"Layers with wire: {' '.join(layers[i] for i in used)}. "
                 f"Other layers carry no wire of these nets, so their values do not matter.")
    lines.append(f"Global route of {int(moved.sum())} nets differs by more than 0.5% between the stage's own "
                 f"estimate (grt.caps) and the guides stored in grt.odb.")
    lines.append("")

    # BEST TABLE
    cases = [("routed", routed), ("global, stored guides", global_length), ("global, stage estimate", session_length)]
    lines.append("BEST PER-LAYER TABLE (share within 10%, branch and bound)")
    lines.append(f"{'lengths':24} {'split':7} {'table in use':>13} {'reached':>9} {'upper bound':>12}  values pF/um "
                 + " ".join(layers[i] for i in used))
    for label, lengths in cases:
        for split in (False, True):
            groups = [np.ones(len(judged), bool)] if not split else [~clock_tree, clock_tree]
            reached = 0
            upper = 0
            current = 0
            tables = []
            for group in groups:
                scaled = lengths[group][:, used] / extraction[group][:, None]
                current += satisfied(scaled, in_use[used])
                best, values, ceiling, nodes, seconds = bound(scaled, in_use[used], arguments.seconds)
                reached += best
                upper += ceiling
                tables.append(" ".join(f"{value:.4E}" for value in values))
            share = lambda count: f"{100.0 * count / len(judged):.1f}%"
            lines.append(f"{label:24} {'yes' if split else 'no':7} {share(current):>13} {share(reached):>9} "
                         f"{share(upper):>12}  {' / clock '.join(tables)}")
    lines.append("")

    # CLASSES
    lines.append("CLASSES (estimate in grt.caps over extraction)")
    lines.append(f"{'class':34} {'nets':>5} {'within':>7} {'p5':>6} {'p50':>6} {'p95':>6} {'fF/um':>6}")
    per_micron = 1e3 * extraction / np.maximum(routed.sum(1), 1e-9)

    def row(label, mask):
        lines.append(f"{label:34} {int(mask.sum()):5d} {spread(ratio[mask])} "
                     f"{np.median(per_micron[mask]) if mask.any() else 0:6.3f}")

    row("all", np.ones(len(judged), bool))
    lines.append("adjacent sides, signal wires")
    for low, high in [(0, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.0), (1.0, 1.25), (1.25, 1.5), (1.5, 2.01)]:
        row(f"  {low:.2f} to {min(high, 2.0):.2f}", (signal_sides >= low) & (signal_sides < high))
    lines.append("adjacent sides, any metal")
    for low, high in [(0, 0.5), (0.5, 1.0), (1.0, 1.5), (1.5, 2.01)]:
        row(f"  {low:.2f} to {min(high, 2.0):.2f}", (metal_sides >= low) & (metal_sides < high))
    lines.append("span of the pins")
    for low, high in [(100, 150), (150, 250), (250, 400), (400, 700), (700, 1e9)]:
        row(f"  {low:.0f} to {high:.0f} um" if high < 1e9 else f"  over {low:.0f} um", (span > low) & (span <= high))
    lines.append("dominant layer (routed)")
    dominant = np.argmax(routed, axis=1)
    for i in used:
        row(f"  {layers[i]}", dominant == i)
    lines.append("net kind")
    row("  clock tree (non-default rule)", clock_tree)
    row("  clock, default rule", clock_leaf)
    row("  signal", ~clock_tree & ~clock_leaf)
    lines.append("fanout")
    for low, high in [(1, 1), (2, 3), (4, 7), (8, 10**6)]:
        row(f"  {low} to {high}" if high < 10**6 else f"  {low} and more", (fanout >= low) & (fanout <= high))
    lines.append("global-route over routed length")
    detour = global_length.sum(1) / np.maximum(routed.sum(1), 1e-9)
    for low, high in [(0, 0.9), (0.9, 1.1), (1.1, 1.3), (1.3, 1e9)]:
        row(f"  {low:.1f} to {high:.1f}" if high < 1e9 else f"  over {low:.1f}", (detour >= low) & (detour < high))
    lines.append("")

    # NEIGHBOUR TERM
    # A least-squares model with each net's routed length per layer and its length times adjacent sides shows
    # how much of the spread the neighbours carry. No per-layer table can hold the second term.
    columns = np.column_stack([routed[:, used], routed.sum(1) * signal_sides])
    weights = columns / extraction[:, None]
    solution = np.linalg.lstsq(weights, np.ones(len(judged)), rcond=None)[0]
    with_sides = columns @ solution / extraction
    correlation = np.corrcoef(np.log(per_micron[~clock_tree]), signal_sides[~clock_tree])[0, 1]
    lines.append(f"Correlation of log(extracted fF/um) with adjacent sides, signal nets: {correlation:.2f}")
    lines.append(f"Routed length per layer plus a term per adjacent side: {spread(with_sides)} "
                 f"(within, p5, p50, p95), {solution[-1]:.3E} pF/um per side")
    lines.append("")

    # DENSITY
    die_area = wires["die"][0] * wires["die"][1] / wires["micron"] ** 2
    lines.append("Routed metal density over the die, signal wires at drawn width and power shapes (cell and SRAM metal left out)")
    lines.append("  " + "  ".join(f"{layer} {100 * area[i] / die_area:.1f}%" for i, layer in enumerate(layers)))

    report = os.path.join(arguments.output_dir, "rc_bound.txt")
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {report}")


if __name__ == "__main__":
    main()
