#!/usr/bin/env python3
"""Write or check the list of removed cells in the ECO sign-off configuration.

The ECO stage logs every cell that it sweeps. The configuration's [frozen] except list must name
exactly those cells, so this script writes the list between its two marker lines, or with
--check fails when the committed list and the stage's log differ.
"""
import argparse
import re
import sys

BEGIN = "# removed cells: written by eco/frozen_except.py from the ECO stage's edit log"
END = "# end of removed cells"
CLOCK_BUFFER = re.compile(r"^clkbuf_")


def swept_cells(log_path):
    logic, clock = [], []
    with open(log_path) as log:
        for line in log:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "swept" and len(fields) >= 3:
                name = fields[1].replace("\\", "")
                (clock if CLOCK_BUFFER.match(fields[1]) else logic).append(name)
    if not logic and not clock:
        raise SystemExit(f"{log_path}: no swept cell in the log")
    return sorted(logic), sorted(clock)


def block(logic, clock):
    lines = [BEGIN, "except = ["]
    lines.append(f"    # clock buffers without load in the release layout ({len(clock)})")
    lines += [f'    "{name}",' for name in clock]
    lines.append(f"    # gates of the replaced cones that lost their last load ({len(logic)})")
    lines += [f'    "{name}",' for name in logic]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["]", END]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.config) as config:
        text = config.read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"{args.config}: the marker lines of the removed cells are missing")
    first, last = text.index(BEGIN), text.index(END)
    logic, clock = swept_cells(args.log)
    wanted = block(logic, clock)
    current = text[first:last + 1]

    if args.check:
        named = set(re.findall(r'"([^"]+)"', "\n".join(current)))
        swept = set(logic) | set(clock)
        missing, extra = sorted(swept - named), sorted(named - swept)
        if missing or extra or current != wanted:
            print(f"FAIL except list of {args.config}: {len(missing)} swept cells not named"
                  f"{' (first ' + missing[0] + ')' if missing else ''}, {len(extra)} named cells not swept"
                  f"{' (first ' + extra[0] + ')' if extra else ''}")
            return 1
        print(f"PASS except list of {args.config}: {len(clock)} clock buffers and {len(logic)} gates, as swept")
        return 0

    with open(args.config, "w") as config:
        config.write("\n".join(text[:first] + wanted + text[last + 1:]))
    print(f"wrote {len(clock)} clock buffers and {len(logic)} gates into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
