#!/usr/bin/env python3
# ============================================================================
# drop_scan_out.py : copy of a netlist without the scan_out port
# ============================================================================
"""The equivalence checker compares the netlist with an RTL whose scan outputs are
tied low, so both sides leave the port out. Usage: drop_scan_out.py IN OUT."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(";")
header = text[:header_end]
header, count = re.subn(r",\s*scan_out\b", "", header)
if count != 1:
    sys.exit(f"{source}: scan_out not found once in the port list")

body = text[header_end:]
body, declared = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body)
if declared != 1:
    sys.exit(f"{source}: no output declaration of scan_out")

with open(target, "w") as out:
    out.write(header + body)
