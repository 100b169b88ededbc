#!/usr/bin/env python3
"""Copy of a netlist in which one calibration write register is cleared by the core reset."""

import re
import sys

source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def clear_net(name):
    match = re.search(r"\\?" + re.escape(name) + r"\S*\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no register {name} in {source}")
    return match, re.search(r"\.RESET_B\(\s*(.*?)\s*\)", match.group(1)).group(1)


_core_match, core_net = clear_net("u_core.u_regs.done")
match, net = clear_net(register)
body = match.group(1).replace(f".RESET_B({net}", f".RESET_B({core_net}", 1)
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"{register} cleared from {core_net} in place of {net}")
