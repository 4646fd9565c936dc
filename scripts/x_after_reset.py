#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# A four-state model of the kit's clock gate, whose enable latch opens while CLK is low.
CLOCK_GATE_MODEL = """`timescale 1ns/1ps
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (CLK === 1'b0)
      enable = GATE | SCE;
    else if (CLK !== 1'b1)
      enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule
"""

HELD = {"test_mode": "1'b0", "scan_en": "1'b0"}
CLOCKS = ("clk", "axi_clk")
RESETS = ("rst_n", "axi_rst_n")


class CheckError(Exception):
    pass


def module_ports(paths, name):
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        match = re.search(r"\bmodule\s+" + name + r"\b(.*?)\bendmodule", text, re.S)
        if not match:
            continue
        ports = []
        for declaration in re.finditer(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?"
                                       r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)", match.group(1)):
            width = 1
            if declaration.group(2) is not None:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            ports.append((declaration.group(1), width, declaration.group(4)))
        return ports
    raise CheckError(f"module {name} not found in {' '.join(paths)}")


# TESTBENCH
# The core clock rises at 5 ns and every 10 ns after, and axi_clk rises with every other core edge. Both
# resets are high at time 0, so that their assertion at 1 ns is an edge, and each is released after its
# minimum length.
def write_testbench(path, top, ports, controls, core_cycles, axi_cycles, cycles, idle):
    names = {name for direction, width, name in ports}
    lines = ["`timescale 1ns/1ps", "module x_after_reset_tb;"]
    for direction, width, name in ports:
        vector = "" if width == 1 else f"[{width - 1}:0] "
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for direction, width, name in ports)});")
    lines += ["  integer edges = 0;", "  integer unknown = 0;", "", "  initial begin"]
    for direction, width, name in ports:
        if direction != "input":
            continue
        if name in CLOCKS:
            lines.append(f"    {name} = 1'b0;")
        elif name in RESETS:
            lines.append(f"    {name} = 1'b1;")
        else:
            value = HELD.get(name, f"{width}'b0" if idle and re.search(idle, name) else f"{width}'bx")
            lines.append(f"    {name} = {value};")
    lines.append("  end")
    if "clk" not in names or "rst_n" not in names:
        raise CheckError(f"{top} has no clk or rst_n port")
    lines.append("  initial #5 forever #5 clk = ~clk;")
    if "axi_clk" in names:
        lines.append("  initial #5 forever #10 axi_clk = ~axi_clk;")
    lines.append(f"  initial begin #1 rst_n = 1'b0; #{10 * core_cycles} rst_n = 1'b1; end")
    release = 1 + 10 * core_cycles
    if "axi_rst_n" in names:
        lines.append(f"  initial begin #1 axi_rst_n = 1'b0; #{20 * axi_cycles} axi_rst_n = 1'b1; end")
        release = max(release, 1 + 20 * axi_cycles)

    # Outputs are sampled 1 ns before every edge of the core clock, from the first edge after the last
    # release.
    checks = []
    for name in controls:
        if name not in names:
            raise CheckError(f"control output {name} is not a port of {top}")
        checks.append(f"      if (^{name} === 1'bx) begin unknown = unknown + 1; "
                      f"if (unknown <= 20) $display(\"UNKNOWN %0d ns {name} %b\", $time, {name}); end")
    first = release + (5 - release % 5) + 4
    lines += [
        "  initial begin",
        f"    #{first};",
        f"    repeat ({2 * cycles}) begin",
        *checks,
        "      edges = edges + 1;",
        "      #5;",
        "    end",
        f"    $display(\"CHECKED %0d edges %0d outputs %0d unknown release %0d\", edges, {len(controls)}, unknown, {release});",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if completed.returncode != 0:
        raise CheckError(f"{command[0]} exited with {completed.returncode}, see {log_path}\n{text[-2000:]}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", default=[])
    parser.add_argument("--design-json")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files left out, by name")
    parser.add_argument("--controls", nargs="+", required=True)
    parser.add_argument("--cells", action="store_true", help="read the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--idle", default="", help="inputs held at 0 instead of X, as a regular expression")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    os.makedirs(arguments.work, exist_ok=True)
    sources = []
    if arguments.design_json:
        with open(arguments.design_json) as handle:
            design = json.load(handle)
        sources += [path for path in design["files"] if os.path.basename(path) not in arguments.replace]
    sources += arguments.sources

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    if arguments.cells:
        cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
        models += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    for path in sources + models:
        if not os.path.exists(path):
            raise CheckError(f"{path} not found")

    gate_path = os.path.join(arguments.work, "sg13g2_slgcp_1.v")
    with open(gate_path, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    ports = module_ports(sources, arguments.top)
    testbench = os.path.join(arguments.work, "x_after_reset_tb.sv")
    write_testbench(testbench, arguments.top, ports, arguments.controls, 4, 4, arguments.cycles, arguments.idle)

    # The kit's cell file holds its own clock gate, so the four-state model above is used only with RTL.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", os.path.join(arguments.work, "x_after_reset.vvp"),
               "-s", "x_after_reset_tb"]
    command += [testbench] + sources + models + ([] if arguments.cells else [gate_path])
    run(command, os.path.join(arguments.work, "iverilog.log"), 1800)
    text = run(["vvp", "-n", os.path.join(arguments.work, "x_after_reset.vvp")],
               os.path.join(arguments.work, "vvp.log"), 1800)
    for line in text.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    summary = re.search(r"^CHECKED (\d+) edges (\d+) outputs (\d+) unknown release (\d+)", text, re.M)
    if not summary:
        raise CheckError("simulation ended without its summary line")
    edges, outputs, unknown, release = (int(value) for value in summary.groups())
    held = [name for direction, width, name in ports if direction == "input" and arguments.idle
            and re.search(arguments.idle, name) and name not in CLOCKS + RESETS]
    print(f"{arguments.top}: inputs held at 0: {' '.join(held) if held else 'none'}, test_mode and scan_en")
    print(f"{arguments.top}: {outputs} control outputs ({' '.join(arguments.controls)}), "
          f"{edges} clock edges from {release} ns, {unknown} unknown samples")
    if edges != 2 * arguments.cycles:
        raise CheckError(f"checked {edges} edges, expected {2 * arguments.cycles}")
    return unknown


if __name__ == "__main__":
    try:
        unknown = main()
    except Exception as error:
        print(f"error: {error}")
        print("FAIL  x after reset")
        sys.exit(1)
    if unknown:
        print(f"FAIL  x after reset: {unknown} unknown samples of control outputs")
        sys.exit(1)
    print("PASS  x after reset")
