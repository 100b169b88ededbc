#!/usr/bin/env python3
"""Copy of a netlist whose calibration write enable register of u_cal0 is cleared by the core reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def clear_net(name):
    match = re.search(r"\\?" + re.escape(name) + r"\S*\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no register {name} in {source}")
    return match, re.search(r"\.RESET_B\(\s*(.*?)\s*\)", match.group(1)).group(1)


core_match, core_net = clear_net("u_core.u_regs.done")
write_match, write_net = clear_net("u_core.u_cal0.ram_we")
body = write_match.group(1).replace(f".RESET_B({write_net}", f".RESET_B({core_net}", 1)
open(target, "w").write(text[:write_match.start(1)] + body + text[write_match.end(1):])
print(f"u_core.u_cal0.ram_we cleared from {core_net} in place of {write_net}")
