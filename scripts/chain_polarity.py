#!/usr/bin/env python3
"""Each flop of a scan chain must take the previous flop's own value on its scan data pin.

A flush through a chain passes whenever the inversions along it come in pairs, so a flop that
holds the complement of its neighbour in a chain goes unseen there. This check follows every scan
data pin of the layout netlist back through buffers, inverters and lockup latches to the flop that
drives it, and fails unless that is the chain's previous flop with no inversion between them.
"""

import argparse
import re
import sys

PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dllrq_")
INVERTING_CELLS = ("sg13g2_inv_",)
OUTPUTS = {"X", "Y", "Q"}


def read_netlist(path, outputs=OUTPUTS):
    text = open(path).read()
    cells = {}
    drivers = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    return cells, drivers


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[0].isdigit() and fields[2] == "flop":
            chains.setdefault(int(fields[0]), []).append(fields[3].replace("\\", ""))
    return chains


def source_of(net, cells, drivers):
    """The flop that drives a net through pass cells, and the number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return None, inversions
        name, pin = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(INVERTING_CELLS):
            inversions += 1
            net = pins["A"]
        elif cell.startswith(PASS_CELLS):
            net = pins["D"] if cell.startswith("sg13g2_dllrq_") else pins["A"]
        else:
            return name, inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not chains:
        sys.exit(f"FAIL no chain in {args.chains}")
    faults = []
    hops = 0
    for chain, flops in sorted(chains.items()):
        for previous, flop in zip(flops, flops[1:]):
            if flop not in cells:
                faults.append(f"chain {chain}: {flop} is not in the netlist")
                continue
            source, inversions = source_of(cells[flop][1].get("SCD", ""), cells, drivers)
            hops += 1
            if source != previous or inversions % 2:
                faults.append(f"chain {chain}: {flop} takes {source} with {inversions} inversions, "
                              f"not {previous}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit(f"FAIL {len(faults)} of {hops} chain hops do not shift the previous flop's value")
    print(f"chain polarity: {hops} hops in {len(chains)} chains, each from the previous flop, none inverted")


if __name__ == "__main__":
    main()
