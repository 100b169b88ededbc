#!/usr/bin/env python3
"""Write doc/timing.rst from the flat timing reports of one run and its sign-off report."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")
AGREEMENT_PS = 5.0
# The crossings between clocks are bounded by set_max_delay without hold, so "path delay" has
# setup endpoints only.
MODES = {
    "func": {
        "setup": ["asynchronous", "core_clk", "lnk0_clk", "lnk1_clk", "lnk2_clk", "lnk3_clk",
                  "out_clk", "out_div_clk", "path_delay", "spi_sclk"],
        "hold": ["asynchronous", "core_clk", "lnk0_clk", "lnk1_clk", "lnk2_clk", "lnk3_clk",
                 "out_clk", "out_div_clk", "spi_sclk"],
        "ports": ["link0", "link1", "link2", "link3", "out_data", "spi_mosi", "spi_cs_n", "spi_miso"],
    },
    "shift": {
        "setup": ["core_clk"],
        "hold": ["core_clk"],
        "ports": ["scan_in", "scan_en", "scan_out"],
    },
}
PORT_NAMES = {
    "link0": "``lnk0_frame``, ``lnk0_data[4:0]``",
    "link1": "``lnk1_frame``, ``lnk1_data[4:0]``",
    "link2": "``lnk2_frame``, ``lnk2_data[4:0]``",
    "link3": "``lnk3_frame``, ``lnk3_data[4:0]``",
    "out_data": "``out_data[5:0]``",
    "spi_mosi": "``spi_mosi``",
    "spi_cs_n": "``spi_cs_n``",
    "spi_miso": "``spi_miso``",
    "scan_in": "``lnk0_data[4:0]``, ``lnk1_data[0]``",
    "scan_en": "``scan_en``",
    "scan_out": "``out_data[5:0]``",
}
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|\s+\(.*clocked by)")
CAPTURE = re.compile(r"clock reconvergence|library (setup|hold|recovery|removal) time|external delay")
CREDIT = re.compile(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism")
END_PIN = re.compile(r"[\^v] (\S+)( \(|$)")

# Where the launch and capture edges pass the shared clock path with opposite transitions, the
# router's timer credits only what the derates make of the early arrival there. Sign-off's timer
# credits the whole spread between the late and early arrival of the launch edge, which at the
# core clock also holds the clock pad's range of input capacitance. No setting of either timer
# changes this, so each such path that can be a worst figure is named here with its check, and is
# compared with sign-off's credit, read from sign-off's own report of the path.
OPPOSITE_EDGE_PATHS = {
    ("setup", "u_core.u_core_rst.synced$_DFF_PN0_/Q", "u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B"),
}


class InputError(Exception):
    pass


def read_report(path, mode, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    title = f"Flat timing of kumara_chip, mode {mode}, corner {corner} ({CORNERS[corner]})"
    if not lines or lines[0] != title:
        raise InputError(f"{path} does not begin with '{title}'")
    failed = [line for line in lines if line.startswith("FAIL")]
    if failed:
        raise InputError(f"{path}: {failed[0]}")

    # The path reports come last, each under its "Path:" line.
    report = {"groups": {}, "worst": {}, "ports": {}, "paths": {check: [] for check in CHECKS}, "texts": {}}
    path_title = None
    for line in lines:
        words = line.split()
        if line.startswith("Path: "):
            path_title = line[len("Path: "):]
            report["texts"][path_title] = []
        elif path_title is not None:
            report["texts"][path_title].append(line)
        elif words[:1] == ["unannotated"]:
            report["unannotated"] = int(words[1])
        elif words[:1] == ["group"] and words[1] in CHECKS:
            report["groups"][(words[1], words[2])] = {
                "endpoints": int(words[3]), "failing": int(words[4]), "wns": float(words[5]), "tns": float(words[6])}
        elif words[:1] == ["worst"] and words[1] in CHECKS:
            report["worst"][words[1]] = float(words[2])
        elif words[:1] == ["port"] and words[1] in CHECKS:
            report["ports"][(words[1], words[2])] = {
                "role": words[4], "external": float(words[5]), "slack": float(words[6]), "from": words[7], "to": words[9]}
        elif words[:1] == ["path"] and words[1] in CHECKS:
            report["paths"][words[1]].append({
                "slack": float(words[3]), "role": words[4], "group": words[5], "from": words[6], "to": words[8]})

    expected = MODES[mode]
    for check in CHECKS:
        for group in expected[check]:
            if (check, group) not in report["groups"]:
                raise InputError(f"{path} has no {check} figures for the path group {group}")
        for group in expected["ports"]:
            if (check, group) not in report["ports"]:
                raise InputError(f"{path} has no {check} path for the ports {group}")
        if check not in report["worst"] or not report["paths"][check]:
            raise InputError(f"{path} has no worst {check} slack or path")
        if f"worst {check}" not in report["texts"]:
            raise InputError(f"{path} has no report of the worst {check} path")
    if "unannotated" not in report:
        raise InputError(f"{path} does not count the nets without parasitics")
    return report


def credit_of(lines, where):
    """The common clock path credit of one path report, as it enters the required time."""
    for line in lines:
        match = CREDIT.match(line)
        if match:
            return float(match.group(1))
    raise InputError(f"{where} gives no clock reconvergence pessimism")


def signoff_credit_of(folder, mode, corner, check, start, end):
    """The common clock path credit of one path in sign-off's report of a mode, corner and check."""
    path = Path(folder) / "timing" / mode / CORNERS[corner] / ("setup.rpt" if check == "setup" else "hold.rpt")
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    start_name = start.rsplit("/", 1)[0] if "/" in start else start
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
        if not lines or lines[0].split()[0] != start_name or arrival is None:
            continue
        match = END_PIN.search(lines[arrival - 1])
        if match is None or match.group(1) != end:
            continue
        return credit_of(lines, f"{path} for {start} -> {end}")
    raise InputError(f"{path} has no path {start} -> {end}")


def read_signoff(path):
    try:
        summary = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"cannot parse {path}: {error}")
    if "figures" not in summary or "checks" not in summary:
        raise InputError(f"{path} has no figures or checks")
    return summary


def ns(value):
    return f"{value:.3f}"


def literal(name):
    return f"``{name}``"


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


def excerpt(text):
    """Header, arrival, the capture clock at the endpoint, the check's terms and the slack."""
    kept = [line for line in text if HEADER.match(line)]
    arrival = next((index for index, line in enumerate(text) if "data arrival time" in line), None)
    required = next((index for index, line in enumerate(text) if "data required time" in line), None)
    if arrival is None or required is None:
        raise InputError("a path report has no arrival or required time")
    kept.append(text[arrival])
    capture = text[arrival + 1:required + 1]
    for index, line in enumerate(capture):
        if "clock uncertainty" in line and index > 0:
            kept.append(capture[index - 1])
        if "clock uncertainty" in line or CAPTURE.search(line) or "data required time" in line:
            kept.append(line)
    kept += [line for line in text if "slack (" in line]
    return ["::", ""] + ["   " + line.rstrip() for line in kept] + [""]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=92, break_on_hyphens=False, break_long_words=False) + [""]


def agreement(reports, figures, folder):
    """Table rows, largest difference (ps) and the credited paths, or an error on a larger one."""
    rows = []
    largest = 0.0
    credited = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            row = [mode, corner]
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise InputError(f"the sign-off report has no figure {key}")
                report = reports[(mode, corner)]
                flat = report["worst"][check]
                compared = flat
                note = ""
                worst = report["paths"][check][0]
                if (check, worst["from"], worst["to"]) in OPPOSITE_EDGE_PATHS:
                    flat_credit = credit_of(report["texts"][f"worst {check}"], f"the worst {check} of {mode} at {corner}")
                    signoff_credit = signoff_credit_of(folder, mode, corner, check, worst["from"], worst["to"])
                    sign = 1.0 if check == "setup" else -1.0
                    compared = flat + sign * (signoff_credit - flat_credit)
                    # With sign-off's credit, the next flat path can be the worst.
                    compared = min([compared] + [path["slack"] for path in report["paths"][check][1:]])
                    note = (f", given sign-off's credit of {abs(signoff_credit):.4f} ns for the common clock path of "
                            f"{worst['from']} -> {worst['to']} (here {abs(flat_credit):.3f} ns, so {compared:.4f} ns),")
                    print(f"{mode} {corner} {check}: {worst['from']} -> {worst['to']} has a common clock credit of "
                          f"{abs(flat_credit):.3f} ns here and {abs(signoff_credit):.4f} ns in sign-off, "
                          f"so {flat:.4f} ns compares as {compared:.4f} ns with sign-off's {figures[key]:.4f} ns")
                    credited.append({"mode": mode, "corner": corner, "check": check, "from": worst["from"],
                                     "to": worst["to"], "flat": flat, "flat_credit": abs(flat_credit),
                                     "signoff_credit": abs(signoff_credit), "compared": compared, "signoff": figures[key]})
                difference = abs(compared - figures[key]) * 1000.0
                if difference > AGREEMENT_PS:
                    raise InputError(f"the flat {check} slack of {mode} at {corner}{note} differs from sign-off's by "
                                     f"{difference:.1f} ps, more than {AGREEMENT_PS:.0f} ps")
                largest = max(largest, difference)
                row += [f"{flat:.4f}", f"{figures[key]:.4f}"]
            rows.append(row)
    return rows, largest, credited


def write(reports, signoff, commit, folder, target, title):
    figures = signoff["figures"]
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"""
        This file is generated by ``scripts/timing_doc.py`` (``{target}``) from the
        flat timing of the routed chip in the sign-off run of commit {commit}. Change the
        generator or the run, not this file.""")
    lines += paragraph(f"""
        The whole chip is timed flat by the router's timer, in one session for each mode and
        corner (``scripts/flat_timing.tcl``). Each session reads the final routed database, the
        mode's constraints (``constraints/kumara_func.sdc`` or ``constraints/kumara_shift.sdc``)
        and the extraction that sign-off made and timed at that corner. It is set up as
        sign-off sets up its own timing: the platform's standard cell views, the kit's pad
        views, the SRAM views of the corner (the fast one at -55 C, the only fast view in the
        kit), propagated clocks, on-chip variation with the 5% derates of the constraints, and
        recovery, removal and clock-gating checks. The
        {reports[('func', 'slow')]['unannotated']} port nets have no wire and no entry in the
        extraction, so they are timed with the pad pins' own capacitance, as sign-off times
        them.""")
    lines += paragraph("""
        All figures are in ns. TNS is the sum of the negative slack over the endpoints of a
        group, so it is 0 where every endpoint meets its check.""")
    lines += ["", "Agreement with sign-off", "=======================", ""]

    rows, largest, credited = agreement(reports, figures, folder)
    slack_check = signoff["checks"].get("slack")
    if slack_check is None:
        raise InputError("the sign-off report has no slack check")
    passed = sum(1 for item in slack_check["items"] if item["status"] == "pass")
    lines += paragraph(f"""
        The worst slack of every mode, corner and check agrees with sign-off's own figure to
        within {largest:.1f} ps{", once the path named below gets sign-off's credit for its common clock path" if credited else ""}.
        The differences come from the two timers' delay calculation on a few nets. Sign-off's slack check gave {slack_check['status'].upper()} in that run, with
        {passed} of its {len(slack_check['items'])} items passed.""")
    for path in credited:
        lines += paragraph(f"""
            The {path['check']} figure of mode {path['mode']} at the {path['corner']} corner is compared
            with sign-off's credit for the common clock path. Its path ({literal(path['from'])} to
            {literal(path['to'])}) is launched and captured on opposite edges of the core clock. Where
            the two edges pass the shared clock path with opposite transitions, the router's timer
            credits only the share of the derates, here {path['flat_credit']:.3f} ns, while sign-off
            credits the whole spread between late and early arrival of the launch edge, here
            {path['signoff_credit']:.4f} ns, which also holds the clock pad's range of input
            capacitance. With sign-off's credit the flat slack of {path['flat']:.4f} ns becomes
            {path['compared']:.4f} ns, against sign-off's {path['signoff']:.4f} ns. No setting of
            either timer removes the difference, and the table gives the flat figure as read.""")
    lines += list_table("Worst slack, flat and in sign-off",
                        ["Mode", "Corner", "Setup, flat", "Setup, sign-off", "Hold, flat", "Hold, sign-off"], rows)

    for mode, expected in MODES.items():
        heading = f"Mode ``{mode}``"
        lines += ["", heading, "=" * len(heading), ""]
        for check in CHECKS:
            groups = sorted({group for (side, group) in reports[(mode, "slow")]["groups"] if side == check})
            rows = []
            for group in groups:
                entries = [reports[(mode, corner)]["groups"].get((check, group)) for corner in CORNERS]
                if None in entries:
                    raise InputError(f"the {check} group {group} of mode {mode} is missing at a corner")
                rows.append([literal(group), str(entries[0]["endpoints"])]
                            + [ns(entry["wns"]) for entry in entries] + [ns(entry["tns"]) for entry in entries])
            lines += list_table(f"{check.capitalize()} by path group, mode {mode}",
                                ["Group", "Endpoints"] + [f"WNS {corner}" for corner in CORNERS]
                                + [f"TNS {corner}" for corner in CORNERS], rows)

        rows = []
        for group in expected["ports"]:
            for check in CHECKS:
                slow = reports[(mode, "slow")]["ports"][(check, group)]
                row = [PORT_NAMES[group], slow["role"].replace("_", " "), ns(slow["external"])]
                row += [ns(reports[(mode, corner)]["ports"][(check, group)]["slack"]) for corner in CORNERS]
                row.append(f"{literal(slow['from'])} to {literal(slow['to'])}")
                rows.append(row)
        lines += paragraph("""
            The external delay is the input or output delay of the constraints that the path
            meets, as the timer read it. The path is the worst one at the slow corner.""")
        lines += list_table(f"Ports, mode {mode}",
                            ["Ports", "Check", "External delay", "Slack slow", "Slack typ", "Slack fast",
                             "Worst path at the slow corner"], rows, widths=[18, 10, 10, 8, 8, 8, 38])

        rows = []
        for corner in CORNERS:
            for check in CHECKS:
                path = reports[(mode, corner)]["paths"][check][0]
                rows.append([corner, path["role"].replace("_", " "), ns(path["slack"]), literal(path["group"]),
                             literal(path["from"]), literal(path["to"])])
        lines += list_table(f"Worst paths, mode {mode}", ["Corner", "Check", "Slack", "Group", "From", "To"],
                            rows, widths=[8, 10, 8, 12, 31, 31])
        lines += ["The worst setup path at the slow corner, in short:", ""]
        lines += excerpt(reports[(mode, "slow")]["texts"]["worst setup"])
        lines += ["The worst hold path at the fast corner, in short:", ""]
        lines += excerpt(reports[(mode, "fast")]["texts"]["worst hold"])

    lines += ["", "Not covered", "===========", ""]
    lines += paragraph("""
        The figures end at the pins. The package, the bond wires and the board traces are not
        in them, nor is crosstalk, which was not analysed. The output pads are timed into
        the 10 pF of the constraints within the range of their delay tables, which lies beyond
        their Liberty limits. The fast corner uses the SRAMs' view at -55 C for the cells'
        -40 C.""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="make handoff-docs")
    parser.add_argument("--title", default="Kumara-SCC flat timing")
    arguments = parser.parse_args()

    try:
        reports = {(mode, corner): read_report(Path(arguments.reports) / f"{mode}_{corner}.txt", mode, corner)
                   for mode in MODES for corner in CORNERS}
        text = write(reports, read_signoff(arguments.signoff), arguments.commit, Path(arguments.signoff).parent,
                     arguments.target, arguments.title)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    Path(arguments.out).write_text(text)
    print(f"wrote {arguments.out} from {arguments.reports}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
