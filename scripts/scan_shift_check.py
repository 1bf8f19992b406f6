#!/usr/bin/env python3
"""Shifts a random sequence through every scan chain of a netlist in Icarus and checks what leaves it."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNER_LIBS = "lib/NLDM/asap7sc7p5t_*_{vt}VT_TT_nldm_*.lib*"

# The kit's Liberty gives the clock gate no function, so it gets this model
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Taps and fill have no Liberty and no signal pins
PHYSICAL = r"^(TAPCELL|FILLER|DECAP)"

SHIFT_PORTS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1"}


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append({"in": fields[1], "out": fields[2], "length": int(fields[3])})
    return chains


def bit_index(name):
    match = re.match(r"^\w+\[(\d+)\]$", name)
    if not match:
        sys.exit(f"scan port {name} is not a bit of a bus")
    return int(match.group(1))


def netlist_ports(text, top):
    match = re.search(r"^module\s+" + top + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            msb = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
            ports[name] = (direction, msb)
    return ports


def cell_models(work, masters):
    libraries = []
    for vt in ("L", "R", "SL"):
        libraries += sorted(glob.glob(os.path.join(PLATFORM, CORNER_LIBS.format(vt=vt))))
    if not libraries:
        sys.exit(f"no Liberty found under {PLATFORM}")
    gates = sorted(name for name in masters if name.startswith("ICG"))
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    for gate in gates:
        script += f"delete {gate}\n"
    models = os.path.join(work, "cells.v")
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"yosys could not write the cell models:\n{run.stderr[-2000:]}")
    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    unmodelled = sorted(name for name in masters if name not in modelled and name not in gates)
    physical = [name for name in unmodelled if re.match(PHYSICAL, name)]
    if len(physical) != len(unmodelled):
        sys.exit(f"no model for {sorted(set(unmodelled) - set(physical))}")
    with open(models, "a") as handle:
        for gate in gates:
            handle.write(CLOCK_GATE.format(name=gate))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    return models


def testbench(work, top, ports, chains, cycles, seed, clocks):
    generator = random.Random(seed)
    width = ports["scan_in"][1]
    stimulus = [generator.getrandbits(width) for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.hex"), "w") as handle:
        handle.write("".join(f"{value:x}\n" for value in stimulus))

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk = 1'b0;", "  always #5 clk = ~clk;"]
    connections = []
    for name, (direction, msb) in sorted(ports.items()):
        if direction == "output":
            lines.append(f"  wire [{msb - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in clocks:
            connections.append(f".{name}(clk)")
        elif name == "scan_in":
            lines.append(f"  reg [{msb - 1}:0] scan_in;")
            connections.append(".scan_in(scan_in)")
        else:
            tie = SHIFT_PORTS.get(name, f"{msb}'b0")
            connections.append(f".{name}({tie})")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append('    $readmemh("stimulus.hex", stimulus);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      #1 $display(\"%0d %b\", cycle, scan_out);")
    lines.append("      @(negedge clk);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, stimulus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--top", default="dsu_slice")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks that the top places")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    ports = netlist_ports(text, args.top)
    chains = read_chains(args.chains)
    failures = []

    # Every scan flop of the netlist, and of each copy of a block, lies on one of the listed chains
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    for block in args.blocks:
        with open(block) as handle:
            block_text = handle.read()
        module = re.search(r"^module\s+(\w+)", block_text, re.M).group(1)
        copies = len(re.findall(r"^\s*" + module + r"\s+\S+\s*\(", text, re.M))
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", block_text, re.M))
        flops += copies * len(re.findall(r"^\s*SDFH\w+\s", block_text, re.M))
        print(f"{block}: {copies} copies of {module}")
    listed = sum(chain["length"] for chain in chains)
    if not chains or listed != flops or "scan_in" not in ports or "scan_out" not in ports:
        failures.append("chains")
    print(f"{len(chains)} chains listed with {listed} flops; the netlist has {flops} scan flops")

    models = cell_models(args.work, masters)
    longest = max((chain["length"] for chain in chains), default=0)
    cycles = longest + 200
    missing = [name for name in args.clocks if name not in ports]
    if missing:
        sys.exit(f"no clock port {', '.join(missing)} on {args.top}")
    bench, stimulus = testbench(args.work, args.top, ports, chains, cycles, args.seed, args.clocks)

    simulator = os.path.join(args.work, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", simulator, bench, models, args.netlist, *args.blocks, *args.models],
                           capture_output=True, text=True)
    if build.returncode != 0:
        sys.exit(f"iverilog failed:\n{build.stdout[-2000:]}{build.stderr[-2000:]}")
    run = subprocess.run(["vvp", "-n", os.path.basename(simulator)], cwd=args.work, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"vvp failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    samples = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            samples[int(fields[0])] = fields[1][::-1]
    if len(samples) != cycles:
        sys.exit(f"the simulation printed {len(samples)} of {cycles} cycles")

    # A bit entering at cycle t leaves a chain of L flops after the edge
    # t + L - 1, inverted once for each flop, since the scan flops have only QN
    for chain in chains:
        bit = bit_index(chain["in"])
        out = bit_index(chain["out"])
        length = chain["length"]
        checked = 0
        wrong = []
        for cycle in range(cycles - length + 1):
            expected = ((stimulus[cycle] >> bit) & 1) ^ (length & 1)
            seen = samples[cycle + length - 1][out]
            checked += 1
            if seen != str(expected):
                wrong.append(cycle)
        verdict = "pass" if not wrong else "FAIL"
        print(f"{verdict}  {chain['in']} to {chain['out']}: {length} flops, {checked - len(wrong)} of {checked} bits through"
              + (f", first wrong bit entered at cycle {wrong[0]}" if wrong else ""))
        if wrong:
            failures.append(chain["out"])

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
