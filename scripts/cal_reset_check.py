#!/usr/bin/env python3
"""Clears of the registers behind the calibration SRAMs' pins, read from a netlist."""

import argparse
import re
import sys

MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
# The lanes only read. Their request registers reach the address and enable pins, but no write.
READ_ONLY = re.compile(r"^u_core\.u_lane[0-3]\.")
CAL_RESET = "u_core.u_cal_rst.u_bypass"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLEARS = ("RESET_B", "SET_B")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
TIE_HIGH = ("1'b1", "1'h1")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(path):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "wire", "input", "output", "inout", "assign") or "." not in body:
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def bits(net):
    """The single nets of a connection, which may be a concatenation."""
    net = net.strip()
    if net.startswith("{") and net.endswith("}"):
        return [part.strip() for part in net[1:-1].split(",")]
    return [net]


class Cone:
    def __init__(self, cells, drivers):
        self.cells = cells
        self.drivers = drivers

    def flops_behind(self, net):
        """The flops whose outputs reach a net through combinational cells."""
        flops = set()
        seen = set()
        stack = bits(net)
        while stack:
            net = stack.pop()
            if net in seen or net in TIE_HIGH or net in ("1'b0", "1'h0"):
                continue
            seen.add(net)
            name = self.drivers.get(net)
            if name is None or name == CAL_RESET:
                continue
            cell, pins = self.cells[name]
            if "CLK" in pins and cell.startswith("sg13g2_") and not cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                flops.add(name)
                continue
            for pin, source in pins.items():
                if pin not in OUTPUTS:
                    stack.extend(bits(source))
        return flops

    def clear_source(self, net):
        """The cell at the root of a clear net past buffers and inverter pairs, or a constant."""
        inversions = 0
        for _ in range(64):
            if net in TIE_HIGH:
                return "tied high" if inversions % 2 == 0 else "tied low"
            name = self.drivers.get(net)
            if name is None:
                return f"undriven net {net}"
            cell, pins = self.cells[name]
            if cell.startswith("sg13g2_tiehi"):
                return "tied high" if inversions % 2 == 0 else "tied low"
            if cell.startswith(PASS_CELLS):
                inversions += cell.startswith("sg13g2_inv_")
                net = pins["A"]
                continue
            return name if inversions % 2 == 0 else f"{name} inverted"
        return "no root within 64 cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--depth", type=int, default=2,
                        help="register stages behind the pins' registers that are checked")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    cone = Cone(cells, drivers)
    macros = sorted(name for name, (cell, _pins) in cells.items() if cell == MACRO)
    if len(macros) != 2:
        print(f"FAIL {len(macros)} calibration SRAMs of {MACRO} in {args.netlist}, expected 2")
        return 1
    if CAL_RESET not in cells:
        print(f"FAIL no calibration reset {CAL_RESET} in {args.netlist}")
        return 1

    faults = []
    checked = 0
    for macro in macros:
        _cell, pins = cells[macro]
        drivers_of_pins = set()
        for pin, net in pins.items():
            if pin.startswith(MACRO_PINS):
                drivers_of_pins |= cone.flops_behind(net)
        if not drivers_of_pins:
            faults.append(f"{macro}: no register drives its pins")

        # the pins' registers, then the stages behind them, past the lanes' read requests
        stages = [drivers_of_pins]
        reached = set(drivers_of_pins)
        frontier = drivers_of_pins
        for _ in range(args.depth):
            behind = set()
            for flop in frontier:
                _flop_cell, flop_pins = cells[flop]
                behind |= cone.flops_behind(flop_pins.get("D", ""))
            frontier = {flop for flop in behind - reached if not READ_ONLY.match(flop)}
            reached |= frontier
            stages.append(frontier)

        for level, flops in enumerate(stages):
            for flop in sorted(flops):
                _flop_cell, flop_pins = cells[flop]
                for clear in CLEARS:
                    if clear in flop_pins:
                        root = cone.clear_source(flop_pins[clear])
                        if root not in ("tied high", CAL_RESET):
                            faults.append(f"{macro}: stage {level} register {flop} {clear} from {root}")
                checked += 1
        print(f"{macro}: {len(drivers_of_pins)} pin registers, "
              + ", ".join(f"stage {level} {len(flops)}" for level, flops in enumerate(stages[1:], 1)))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} registers of the calibration write cleared by another reset than {CAL_RESET}")
        return 1
    print(f"PASS {checked} registers behind the calibration SRAMs cleared only by {CAL_RESET} or tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
