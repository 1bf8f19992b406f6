#!/usr/bin/env python3
"""The unit's scan chains: the top's own, and each slice chain traced through the top's netlist to its unit ports."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append({"in": fields[1], "out": fields[2], "length": int(fields[3]), "flops": []})
            elif fields and chains and not line.startswith("#"):
                chains[-1]["flops"].append(fields[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['in']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def read_netlist(path, block):
    """Drivers and loads of buffers and inverters, and the block's instances with their scan nets."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    drivers = {}
    loads = {}
    copies = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            target, source = name(assign.group(1)), name(assign.group(2))
            drivers[target] = ("assign", source)
            loads.setdefault(source, []).append(("assign", target))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        master, instance = match.group(1), name(match.group(2))
        pins = {pin: value for pin, value in PIN.findall(match.group(3))}
        if master == block:
            copies[instance] = {pin: [name(net) for net in pins[pin].strip("{} \n").split(",")]
                                for pin in ("scan_in", "scan_out") if pin in pins}
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins and "Y" in pins:
                kind = "inverter" if INVERTER.match(master) else "buffer"
                drivers[name(pins["Y"])] = (kind, name(pins["A"]))
                loads.setdefault(name(pins["A"]), []).append((kind, name(pins["Y"])))
    return drivers, loads, copies


def trace_back(net, drivers, ports):
    inversions = 0
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None, inversions
        seen.add(net)
        kind, net = drivers[net]
        inversions += kind == "inverter"
    return net, inversions


def trace_forward(net, loads, ports):
    """Ports that the net reaches through buffers and inverters alone."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append((current, inversions))
        for kind, target in loads.get(current, []):
            frontier.append((target, inversions + (kind == "inverter")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's chain list")
    parser.add_argument("--slice", required=True, help="the slice's chain list")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--block", default="dsu_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_chains = read_chains(args.top)
    slice_chains = read_chains(args.slice)
    drivers, loads, copies = read_netlist(args.netlist, args.block)
    if not copies:
        sys.exit(f"{args.netlist}: no instance of {args.block}")
    inputs = {f"scan_in[{bit}]" for bit in range(64)}
    outputs = {f"scan_out[{bit}]" for bit in range(64)}

    chains = []
    for instance in sorted(copies):
        nets = copies[instance]
        if len(nets.get("scan_in", [])) != len(slice_chains) or len(nets.get("scan_out", [])) != len(slice_chains):
            sys.exit(f"{instance}: {len(nets.get('scan_in', []))} scan inputs for {len(slice_chains)} chains")
        for chain in slice_chains:
            bit = int(re.match(r"scan_in\[(\d+)\]", chain["in"]).group(1))
            out_bit = int(re.match(r"scan_out\[(\d+)\]", chain["out"]).group(1))
            # Concatenations list the most significant bit first
            head, head_inversions = trace_back(nets["scan_in"][len(slice_chains) - 1 - bit], drivers, inputs)
            tails = trace_forward(nets["scan_out"][len(slice_chains) - 1 - out_bit], loads, outputs)
            if head is None or len(tails) != 1:
                sys.exit(f"{instance} {chain['in']}: reaches unit ports {head} and {[port for port, _ in tails]}")
            tail, tail_inversions = tails[0]
            if head_inversions + tail_inversions:
                sys.exit(f"{instance} {chain['in']}: {head_inversions + tail_inversions} inverters between the unit ports")
            chains.append({"in": head, "out": tail, "length": chain["length"],
                           "flops": [f"{instance}/{flop}" for flop in chain["flops"]]})
    chains.extend(top_chains)
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["in"]).group(1)))
    if len({chain["in"] for chain in chains}) != len(chains) or len({chain["out"] for chain in chains}) != len(chains):
        sys.exit("two chains share a unit port")

    with open(args.out, "w") as handle:
        handle.write(f"# dsu_top scan chains, written by scripts/unit_chains.py: {len(chains)} chains of "
                     f"{sum(chain['length'] for chain in chains)} flops; each chain line gives its input port, "
                     f"its output port and its length, then its flops from scan input to scan output\n")
        for chain in chains:
            handle.write(f"chain {chain['in']} {chain['out']} {chain['length']}\n")
            handle.writelines(f"  {flop}\n" for flop in chain["flops"])
    for chain in chains:
        print(f"{chain['in']:>13} -> {chain['out']:<13} {chain['length']:5d} flops, first {chain['flops'][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
