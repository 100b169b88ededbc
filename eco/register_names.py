#!/usr/bin/env python3
"""A copy of the ECO netlist whose flipped registers carry the names that synthesis of the patched
RTL gives them.

Synthesis names a register after its reset value (lane_enable[0]$_DFFE_PN0P_ once it resets to
0), while the ECO keeps the released instance and its name. The equivalence checker pairs
registers by name, so the copy that it proves takes the patched names. Only instance names change.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*sg13g2_\w+\s+)(\\\S+ |\S+)(\s*\()", re.M)


def register_names(text):
    return {match.group(2).strip() for match in INSTANCE.finditer(text) if "$_" in match.group(2)}


def base(name):
    return name.split("$_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    golden = register_names(open(args.golden).read())
    text = open(args.netlist).read()
    candidate = register_names(text)
    golden_by_base = {}
    for name in golden - candidate:
        golden_by_base.setdefault(base(name), []).append(name)
    renames = {}
    for name in sorted(candidate - golden):
        partners = golden_by_base.get(base(name), [])
        if len(partners) == 1:
            renames[name] = partners[0]
    if not renames:
        sys.exit("no register to rename: the netlists already agree, or nothing pairs")

    def rename(match):
        name = match.group(2).strip()
        if name in renames:
            return match.group(1) + renames[name] + " " + match.group(3)
        return match.group(0)

    open(args.out, "w").write(INSTANCE.sub(rename, text))
    for old, new in sorted(renames.items()):
        print(f"{old} -> {new}")


if __name__ == "__main__":
    main()
