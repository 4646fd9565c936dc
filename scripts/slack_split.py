#!/usr/bin/env python3
# Usage: slack_split.py ESTIMATE.json EXTRACTED.json OUT.txt
# Both inputs hold the timer's JSON reports from slack_split.tcl, one path per endpoint.

import json
import sys
from collections import defaultdict

NS = 1e9


def read_paths(path):
    decoder = json.JSONDecoder()
    with open(path) as handle:
        text = handle.read()
    paths = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        report, position = decoder.raw_decode(text, position)
        for check in report["checks"]:
            paths[check["endpoint"]] = check
    if not paths:
        raise SystemExit(f"{path}: no paths")
    return paths


def arcs(points):
    """Each step of a path as (kind, from pin, to pin, net, delay in ns)."""
    steps = []
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * NS
        if before["instance"] and before["instance"] == after["instance"]:
            steps.append(("cell", before["pin"], after["pin"], after.get("net", ""), delay))
        else:
            steps.append(("wire", before["pin"], after["pin"], after.get("net", ""), delay))
    return steps


def split(check):
    # An input port's path has no launch clock path, and its input delay counts as data.
    launch_points = check.get("source_clock_path", [])
    data_points = check["source_path"]
    capture_points = check["target_clock_path"]
    launch = (launch_points[-1]["arrival"] - launch_points[0]["arrival"]) * NS if launch_points else 0.0
    capture = (capture_points[-1]["arrival"] - capture_points[0]["arrival"]) * NS
    data = arcs(data_points)
    cells = sum(step[4] for step in data if step[0] == "cell")
    wires = sum(step[4] for step in data if step[0] == "wire")
    slack = check["slack"] * NS
    rest = slack - ((capture_points[-1]["arrival"] - check["data_arrival_time"]) * NS)
    return {
        "slack": slack, "launch": launch, "capture": capture, "cells": cells, "wires": wires, "rest": rest,
        "start": check["startpoint"], "data": data,
        "launch_arcs": arcs(launch_points), "capture_arcs": arcs(capture_points),
    }


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: slack_split.py ESTIMATE.json EXTRACTED.json OUT.txt")
    estimate = read_paths(sys.argv[1])
    extracted = read_paths(sys.argv[2])
    missing = sorted(set(estimate) ^ set(extracted))
    if missing:
        raise SystemExit(f"endpoints in one file only: {missing[:5]}")

    rows = []
    net_change = defaultdict(float)
    kind_change = defaultdict(float)
    for endpoint in estimate:
        before = split(estimate[endpoint])
        after = split(extracted[endpoint])
        change = {key: after[key] - before[key] for key in ("slack", "launch", "capture", "cells", "wires", "rest")}
        same = before["start"] == after["start"] and [s[2] for s in before["data"]] == [s[2] for s in after["data"]]
        rows.append((endpoint, before, after, change, same))
        if not same:
            continue
        for part in ("data", "launch_arcs", "capture_arcs"):
            for step_before, step_after in zip(before[part], after[part]):
                if step_before[2] != step_after[2]:
                    continue
                delta = step_after[4] - step_before[4]
                sign = -1.0 if part == "data" or part == "launch_arcs" else 1.0
                kind_change[(part, step_before[0])] += sign * delta
                net_change[(part, step_before[0], step_before[3] if step_before[0] == "wire" else step_before[2])] \
                    += sign * delta

    rows.sort(key=lambda row: -row[3]["slack"])
    with open(sys.argv[3], "w") as out:
        out.write("# Written by scripts/slack_split.py from the timer's reports of slack_split.tcl.\n")
        out.write("# Changes are extracted minus estimate in ns. Launch and capture are the clock arrivals at the\n")
        out.write("# registers; cells and wires are the data path; rest is setup time, uncertainty and pessimism removal.\n")
        header = f"{'endpoint':52} {'est':>7} {'ext':>7} {'d_slack':>7} {'d_launch':>8} {'d_capture':>9} " \
                 f"{'d_cells':>7} {'d_wires':>7} {'d_rest':>7} same_path"
        out.write(header + "\n")
        for endpoint, before, after, change, same in rows:
            out.write(f"{endpoint:52} {before['slack']:7.3f} {after['slack']:7.3f} {change['slack']:+7.3f} "
                      f"{change['launch']:+8.3f} {change['capture']:+9.3f} {change['cells']:+7.3f} "
                      f"{change['wires']:+7.3f} {change['rest']:+7.3f} {'yes' if same else 'no'}\n")
        count = len(rows)
        out.write("\nmean over endpoints\n")
        for key in ("slack", "launch", "capture", "cells", "wires", "rest"):
            out.write(f"  {key:8} {sum(row[3][key] for row in rows) / count:+.4f}\n")
        out.write("\nslack gained by part and kind, summed over endpoints with the same path (ns)\n")
        for key, value in sorted(kind_change.items(), key=lambda item: -abs(item[1])):
            out.write(f"  {key[0]:14} {key[1]:5} {value:+9.3f}\n")
        out.write("\nlargest contributions, summed over endpoints with the same path (ns)\n")
        for key, value in sorted(net_change.items(), key=lambda item: -abs(item[1]))[:40]:
            out.write(f"  {key[0]:14} {key[1]:5} {key[2]:60} {value:+8.3f}\n")
    print(f"wrote {sys.argv[3]}: {len(rows)} endpoints")


if __name__ == "__main__":
    main()
