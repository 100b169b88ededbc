#!/usr/bin/env python3
"""Scan chains read from a netlist, written in the format of the stitcher's chain list."""

import argparse
import re
import sys

from chain_polarity import read_netlist

DATA_PASS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
CLOCK_PASS = DATA_PASS + CLOCK_GATES
LOCKUPS = ("sg13g2_dllrq_", "sg13g2_dlhrq_")
OUTPUTS = {"X", "Y", "Q", "GCLK", "p2c", "L_LO", "L_HI"}
HEADER = "# chain in PORT out PORT flops N falling N lockups N"
BODY = "# chain position kind instance domain edge, or the cell of a lockup"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.cells, self.drivers = read_netlist(path, OUTPUTS)

    def data_source(self, net):
        """The cell that drives a data net past pass cells and lockups, its inversions and lockups."""
        inversions = 0
        lockups = []
        for _ in range(256):
            if net not in self.drivers:
                return None, inversions, lockups
            name, _pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(LOCKUPS):
                lockups.append(name)
                net = pins["D"]
            elif cell.startswith(DATA_PASS):
                inversions += cell.startswith("sg13g2_inv_")
                net = pins["A"]
            else:
                return name, inversions, lockups
        return None, inversions, lockups

    def clock_root(self, net):
        """The clock mux or pad at the root of a clock net, and the edge that reaches the pin.

        The clock gates pass the clock like buffers, and an odd number of inverters on the way
        makes a falling-edge flop.
        """
        inversions = 0
        for _ in range(256):
            if net not in self.drivers:
                return "undriven", "rise"
            name, _pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(CLOCK_PASS):
                inversions += cell.startswith("sg13g2_inv_")
                net = pins["CLK"] if "CLK" in pins else pins["A"]
            else:
                return name, "fall" if inversions % 2 else "rise"
        return "loop", "rise"

    def is_scan_flop(self, name):
        return name in self.cells and "SCD" in self.cells[name][1]


def read_chains(netlist):
    faults = []
    flops = [name for name, (_cell, pins) in netlist.cells.items() if "SCD" in pins]

    # scan data sources
    source = {}
    heads = {}
    followers = {}
    for flop in flops:
        driver, inversions, lockups = netlist.data_source(netlist.cells[flop][1]["SCD"])
        source[flop] = (driver, inversions, lockups)
        if netlist.is_scan_flop(driver):
            followers.setdefault(driver, []).append(flop)
        elif driver and netlist.cells[driver][0].startswith("sg13g2_IOPadIn"):
            heads[flop] = netlist.cells[driver][1]["pad"]

    # A chain ends on the register of an output pad that feeds no scan data pin (spi_miso, say,
    # comes from a flop inside a chain).
    output_register = {}
    for name, (cell, pins) in netlist.cells.items():
        if cell.startswith("sg13g2_IOPadOut"):
            driver, _inversions, _lockups = netlist.data_source(pins["c2p"])
            if netlist.is_scan_flop(driver) and driver not in followers:
                output_register[driver] = pins["pad"]

    # Each chain is followed from its head, past the lockup latches, to its output register.
    chains = []
    for head, scan_in in heads.items():
        members = [head]
        seen = {head}
        lockups = [[]]
        output = None
        while True:
            nexts = followers.get(members[-1], [])
            if len(nexts) > 1:
                faults.append(f"{members[-1]} feeds {len(nexts)} scan data pins: {', '.join(sorted(nexts)[:4])}")
            if not nexts:
                faults.append(f"the chain from {scan_in} ends at {members[-1]} without an output register")
                break
            following = sorted(nexts)[0]
            if following in output_register:
                output = following
                break
            if following in seen:
                faults.append(f"the chain from {scan_in} loops at {following}")
                break
            members.append(following)
            seen.add(following)
            lockups.append(source[following][2])
        if output:
            chains.append((output_register[output], scan_in, members, lockups, output))

    # chains numbered by their scan output pins (out_data[0] is chain 0)
    def pin_order(chain):
        match = re.match(r"(.*?)\[(\d+)\]$", chain[0])
        return (match.group(1), int(match.group(2))) if match else (chain[0], 0)

    chains.sort(key=pin_order)
    chained = {flop for chain in chains for flop in chain[2]}
    outside = [flop for flop in flops if flop not in chained and flop not in output_register]
    return chains, outside, source, faults


def enable_faults(netlist, names, port):
    """Scan enable pins that do not take the scan enable pin itself, through buffers only."""
    faults = []
    for name in names:
        cell, pins = netlist.cells[name]
        if "SCE" not in pins:
            faults.append(f"{name} ({cell}) has no scan enable")
            continue
        driver, inversions, _lockups = netlist.data_source(pins["SCE"])
        driver_pins = netlist.cells[driver][1] if driver else {}
        if driver_pins.get("pad") != port or inversions % 2:
            faults.append(f"{name} takes its scan enable from {driver or 'no cell'} with {inversions} "
                          f"inversions, not from {port}")
    return faults


def chain_lines(netlist, chains):
    headers = []
    body = []
    for number, (scan_out, scan_in, members, lockups, output) in enumerate(chains):
        falling = 0
        for position, flop in enumerate(members):
            for lockup in lockups[position]:
                cell, pins = netlist.cells[lockup]
                domain, _edge = netlist.clock_root(pins["GATE_N"] if "GATE_N" in pins else pins["GATE"])
                body.append(f"{number} - lockup {lockup} {domain} {cell}")
            domain, edge = netlist.clock_root(netlist.cells[flop][1]["CLK"])
            falling += edge == "fall"
            body.append(f"{number} {position} flop {escaped(flop)} {domain} {edge}")
        domain, edge = netlist.clock_root(netlist.cells[output][1]["CLK"])
        body.append(f"{number} - output {escaped(output)} {domain} {edge}")
        lockup_count = sum(len(found) for found in lockups)
        headers.append(f"chain {number} in {scan_in} out {scan_out} flops {len(members)} "
                       f"falling {falling} lockups {lockup_count}")
    return [HEADER] + headers + [BODY] + body


def compare(lines, path):
    listed = [line.rstrip("\n") for line in open(path) if line.strip()]
    ours = set(lines)
    theirs = set(listed)
    missing = [line for line in listed if line not in ours]
    added = [line for line in lines if line not in theirs]
    for line in missing[:10]:
        print(f"only in {path}: {line}")
    for line in added[:10]:
        print(f"only in the netlist: {line}")
    if missing or added:
        return f"FAIL the chains of the netlist differ from {path} in {len(missing)} and {len(added)} lines"
    if listed != lines:
        return f"FAIL the chains of the netlist hold the lines of {path} in another order"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="where the chain list is written")
    parser.add_argument("--compare", help="a chain list that the netlist must match line for line")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, outside, source, faults = read_chains(netlist)

    # Every chain flop and every clock gate must take scan_en as it is, so that the shift opens
    # each gate whatever its functional enable holds.
    gates = [name for name, (cell, _pins) in netlist.cells.items() if cell.startswith(CLOCK_GATES)]
    members = [flop for chain in chains for flop in chain[2] + [chain[4]]]
    faults += enable_faults(netlist, gates + members, args.scan_enable)
    lines = chain_lines(netlist, chains)
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")

    flops = sum(len(chain[2]) for chain in chains)
    lockups = sum(len(found) for chain in chains for found in chain[3])
    print(f"chains of {args.netlist}: {len(chains)} chains, {flops} flops, {lockups} lockup latches, "
          f"{len(gates)} clock gates")
    kinds = {}
    for flop in outside:
        driver = source[flop][0]
        kind = netlist.cells[driver][0] if driver else "undriven"
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"scan flops outside the chains, scan data from {kind}: {count}")
    strays = [flop for flop in outside if netlist.is_scan_flop(source[flop][0])]
    for flop in strays[:10]:
        print(f"outside the chains but fed from a scan flop: {flop} from {source[flop][0]}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit(f"FAIL {len(faults)} scan faults in {args.netlist}")
    if not chains:
        sys.exit(f"FAIL no chain in {args.netlist}")
    if args.compare:
        difference = compare(lines, args.compare)
        if difference:
            sys.exit(difference)
        print(f"the chains are those of {args.compare}, line for line")


if __name__ == "__main__":
    main()
