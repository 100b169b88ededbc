#!/usr/bin/env python3
"""Write doc/clock_report.rst from the clock reports of one run at the slow and fast corners."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "fast")
INSERTION_TARGET = 3.5
SKEW_TARGET = 0.6
NUMBER = r"(-?[0-9]+\.[0-9]+)"


class InputError(Exception):
    pass


def find(pattern, text, path, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise InputError(f"{path} has no {what}")
    return match


def section(lines, start, column, path):
    """The rows under the column header (first word 'column') after the line beginning 'start'."""
    heading = next((index for index, line in enumerate(lines) if line.startswith(start)), None)
    if heading is None:
        raise InputError(f"{path} has no section '{start}'")
    header = next((index for index in range(heading, len(lines)) if lines[index].split()[:1] == [column]), None)
    if header is None:
        raise InputError(f"{path} has no column header in section '{start}'")
    rows = []
    for line in lines[header + 1:]:
        if not line.strip():
            break
        rows.append(line.split())
    if not rows:
        raise InputError(f"{path} has an empty section '{start}'")
    return rows


def read_report(path, corner):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    lines = text.splitlines()
    title = find(rf"^Clock report of core_clk at the {corner} corner \((\S+)\)$", text, path, f"{corner} title")
    report = {"corner_name": title.group(1)}
    report["parasitics"] = find(r"^parasitics\s+extracted, (\S+)", text, path, "line of extracted parasitics").group(1)
    sinks = find(r"^sinks\s+(\d+) flip-flops and (\d+) SRAM clock pins \((\d+) latches left out\)", text, path,
                 "sink count")
    report["flops"], report["sram_pins"], report["latches"] = (int(value) for value in sinks.groups())
    report["pad"] = float(find(rf"^clock pad\s+{NUMBER} ns", text, path, "clock pad arrival").group(1))
    registers = find(rf"^registers\s+{NUMBER} to\s+{NUMBER} ns", text, path, "register arrivals")
    report["register_early"], report["register_late"] = float(registers.group(1)), float(registers.group(2))
    latest = find(rf"^latest sink\s+{NUMBER} ns at (\S+)", text, path, "latest sink")
    earliest = find(rf"^earliest sink\s+{NUMBER} ns at (\S+)", text, path, "earliest sink")
    report["latest"] = (float(latest.group(1)), latest.group(2))
    report["earliest"] = (float(earliest.group(1)), earliest.group(2))
    report["insertion"] = float(find(rf"^insertion delay\s+{NUMBER} ns", text, path, "insertion delay").group(1))
    skew = find(rf"^skew\s+{NUMBER} ns, from (\S+) \({NUMBER} ns\) to (\S+) \({NUMBER} ns\)", text, path, "skew")
    report["skew"] = float(skew.group(1))
    report["skew_ends"] = ((skew.group(2), float(skew.group(3))), (skew.group(4), float(skew.group(5))))

    report["trunk"] = []
    for row in section(lines, "Trunk buffers from the pad", "buffer", path):
        if len(row) != 7:
            raise InputError(f"{path}: unreadable trunk row {' '.join(row)}")
        report["trunk"].append(row)
    report["sram"] = {}
    for row in section(lines, "SRAM clock pins in ns.", "instance", path):
        if len(row) != 8:
            raise InputError(f"{path}: unreadable SRAM row {' '.join(row)}")
        instance, pin, arrival, slew, start, end, internal, total = row
        report["sram"][(instance, pin)] = {
            "arrival": float(arrival), "internal": float(internal.rstrip("*")), "sum": float(total),
            "outside": internal.endswith("*")}
    if len(report["sram"]) != report["sram_pins"]:
        raise InputError(f"{path} lists {len(report['sram'])} SRAM clock pins, not the {report['sram_pins']} it counts")

    report["gates"] = {}
    for row in section(lines, "Clock gates in ns:", "gate", path):
        if len(row) != 7:
            raise InputError(f"{path}: unreadable clock gate row {' '.join(row)}")
        gate, unit, at_gate, count, nested, first, last = row
        report["gates"][gate] = {
            "unit": unit, "at_gate": float(at_gate), "registers": int(count), "nested": int(nested),
            "first": None if first == "-" else float(first), "last": None if last == "-" else float(last)}

    report["verdicts"] = re.findall(r"^(PASS|FAIL) (.+)$", text, re.M)
    for item in ("insertion delay", "skew", "internal delays"):
        if not any(line.startswith(item) for _, line in report["verdicts"]):
            raise InputError(f"{path} has no verdict on the {item}")
    return report


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=92, break_on_hyphens=False, break_long_words=False) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def write(reports, commit, paths, target, title):
    slow, fast = reports["slow"], reports["fast"]
    if slow["sram"].keys() != fast["sram"].keys():
        raise InputError("the two corners list different SRAM clock pins")
    if [row[0] for row in slow["trunk"]] != [row[0] for row in fast["trunk"]]:
        raise InputError("the two corners list different trunk buffers")

    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"""
        This file is generated by ``scripts/clock_doc.py`` (``{target}``) from the clock
        reports of ``make clock-report`` (``{paths[0]}`` and ``{Path(paths[1]).name}``) in the
        sign-off run of commit {commit}. Change the generator or the run, not this file.""")
    lines += paragraph(f"""
        The core clock enters at the ``core_clk`` pad on the north edge, runs down the trunk
        column to the middle of the core and fans out from there to {slow['flops']:,} flip-flops and
        {len(slow['sram'])} SRAM clock pins. The report times the final routed layout with the
        parasitics of the layout flow's own extraction (``{slow['parasitics']}``). Arrivals are
        late arrivals with the 5% derate of the constraints and count from the ``core_clk``
        port. The insertion delay counts from the outside pin of the pad
        (``u_pad_core_clk/pad``) to the latest sink. The skew counts every SRAM clock pin at its
        arrival plus its internal delay, the middle of the window in which the macro samples the
        address and data pins of that clock, as the specification gives it in section Skew rule.
        The {slow['latches']} lockup latches of the scan chains that ``core_clk`` reaches are left
        out, because they work against the opposite clock edge.""")

    lines += ["", "Summary", "=======", ""]
    rows = [
        ["Insertion delay from the pad", f"{slow['insertion']:.3f}", f"{fast['insertion']:.3f}",
         f"at most {INSERTION_TARGET}"],
        ["Skew with internal delays", f"{slow['skew']:.3f}", f"{fast['skew']:.3f}", f"at most {SKEW_TARGET}"],
        ["Arrival at the clock pad", f"{slow['pad']:.3f}", f"{fast['pad']:.3f}", ""],
        ["Earliest register", f"{slow['register_early']:.3f}", f"{fast['register_early']:.3f}", ""],
        ["Latest register", f"{slow['register_late']:.3f}", f"{fast['register_late']:.3f}", ""],
        ["Earliest SRAM clock pin", f"{min(pin['arrival'] for pin in slow['sram'].values()):.3f}",
         f"{min(pin['arrival'] for pin in fast['sram'].values()):.3f}", ""],
        ["Latest SRAM clock pin plus internal delay", f"{max(pin['sum'] for pin in slow['sram'].values()):.3f}",
         f"{max(pin['sum'] for pin in fast['sram'].values()):.3f}", ""],
    ]
    lines += list_table("Core clock in ns", ["Figure", "Slow", "Fast", "Target"], rows, widths=[46, 18, 18, 18])
    for corner in CORNERS:
        (first, first_time), (last, last_time) = reports[corner]["skew_ends"]
        lines += paragraph(f"""
            At the {corner} corner ({reports[corner]['corner_name']}) the skew runs from
            ``{first}`` ({first_time:.3f} ns) to ``{last}`` ({last_time:.3f} ns).""")
    lines += ["The report's own verdicts:", "", "::", ""]
    for corner in CORNERS:
        lines += [f"   {verdict} {text}" for verdict, text in reports[corner]["verdicts"]]
    lines += [""]

    lines += ["", "Trunk", "=====", ""]
    lines += paragraph("""
        The trunk buffers are listed from the pad down, with their place, the routed and the
        straight length of the wire into each, and the arrival at each output.""")
    rows = []
    for slow_row, fast_row in zip(slow["trunk"], fast["trunk"]):
        buffer, x, y, routed, straight, _, slow_out = slow_row
        rows.append([f"``{buffer}``", x, y, routed, straight, slow_out, fast_row[6]])
    lines += list_table("Trunk buffers", ["Buffer", "x (um)", "y (um)", "Wire routed (um)", "Wire straight (um)",
                                          "Output, slow (ns)", "Output, fast (ns)"], rows)

    lines += ["", "SRAM clock pins", "===============", ""]
    lines += paragraph("""
        The table gives each macro clock pin's arrival, its internal delay as read from the
        macro's Liberty at the pin's own slews, and their sum, in ns. The sum is the time that enters the skew.
        The kit's fast SRAM view is characterized at -55 C, so the fast internal delays are
        estimates for the cells' -40 C.""")
    rows = []
    for instance, pin in sorted(slow["sram"]):
        cells = [f"``{instance}``", f"``{pin}``"]
        for corner in CORNERS:
            entry = reports[corner]["sram"][(instance, pin)]
            mark = " (outside the tables)" if entry["outside"] else ""
            cells += [f"{entry['arrival']:.3f}", f"{entry['internal']:.3f}{mark}", f"{entry['sum']:.3f}"]
        rows.append(cells)
    lines += list_table("SRAM clock pins", ["Macro", "Pin", "Arrival, slow", "Internal, slow", "Sum, slow",
                                            "Arrival, fast", "Internal, fast", "Sum, fast"], rows,
                        widths=[34, 8, 10, 10, 10, 10, 9, 9])
    lines += ["", "Clock gates", "===========", ""]
    if slow["gates"].keys() != fast["gates"].keys():
        raise InputError("the two corners list different clock gates")
    units = [gate for gate in slow["gates"] if gate.endswith("u_icg")]
    inferred = [gate for gate in slow["gates"] if not gate.endswith("u_icg")]
    inferred_text = (f"synthesis infers {len(inferred):,} more from the registers' own enables" if inferred
                     else "synthesis infers none")
    tables_text = ("The first table gives the unit gates, the second the inferred gates of each unit"
                   if inferred else "The table gives the unit gates")
    lines += paragraph(f"""
        The design has {len(units)} clock gates of its own, one for each unit that stops as a
        whole, and {inferred_text}. Each gate's branch runs from its output through buffers to
        its registers, and a gate behind another counts in its own branch. {tables_text}, with
        the arrival at the gates' clock pins and at the registers behind them, in ns. The clock
        report of each corner lists every gate on its own.""")
    rows = []
    for gate in sorted(units):
        entry, fast_entry = slow["gates"][gate], fast["gates"][gate]
        span = "-" if entry["first"] is None else f"{entry['first']:.3f} to {entry['last']:.3f}"
        rows.append([f"``{gate.replace(chr(92), '')}``", f"{entry['at_gate']:.3f}", f"{fast_entry['at_gate']:.3f}",
                     str(entry["registers"]), str(entry["nested"]), span])
    lines += list_table("Unit clock gates", ["Gate", "At gate, slow", "At gate, fast", "Registers", "Gates behind",
                                             "Registers, slow"], rows, widths=[34, 12, 12, 10, 10, 22])
    if inferred:
        groups = {}
        for gate in inferred:
            groups.setdefault(slow["gates"][gate]["unit"], []).append(gate)
        rows = []
        for unit in sorted(groups):
            gates = groups[unit]
            at_slow = [slow["gates"][gate]["at_gate"] for gate in gates]
            at_fast = [fast["gates"][gate]["at_gate"] for gate in gates]
            firsts = [slow["gates"][gate]["first"] for gate in gates if slow["gates"][gate]["first"] is not None]
            lasts = [slow["gates"][gate]["last"] for gate in gates if slow["gates"][gate]["last"] is not None]
            span = f"{min(firsts):.3f} to {max(lasts):.3f}" if firsts else "-"
            rows.append([f"``{unit}``", str(len(gates)), str(sum(slow["gates"][gate]["registers"] for gate in gates)),
                         f"{min(at_slow):.3f} to {max(at_slow):.3f}", f"{min(at_fast):.3f} to {max(at_fast):.3f}", span])
        lines += list_table("Inferred clock gates by unit", ["Unit", "Gates", "Registers", "At gates, slow",
                                                             "At gates, fast", "Registers, slow"], rows,
                            widths=[26, 8, 10, 18, 18, 20])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="make handoff-docs")
    parser.add_argument("--title", default="Kumara-SCC clock report")
    arguments = parser.parse_args()

    try:
        reports = {corner: read_report(path, corner) for corner, path in zip(CORNERS, arguments.reports)}
        text = write(reports, arguments.commit, arguments.reports, arguments.target, arguments.title)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    Path(arguments.out).write_text(text)
    print(f"wrote {arguments.out} from {' and '.join(arguments.reports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
