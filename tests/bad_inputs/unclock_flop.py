#!/usr/bin/env python3
"""Bad input for the scan flush: a copy of a netlist whose first scan flop has its clock pin tied
low. The chains keep their structure, so only the shift simulation can see the fault."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"\bSDFH\w+\s+\S+\s*\(\s*\.CLK\(([^)]*)\)", text)
if not flop:
    sys.exit(f"{source}: no scan flop found")
start, end = flop.span(1)
open(target, "w").write(text[:start] + "1'b0" + text[end:])
print(f"{target}: clock pin of the scan flop at offset {flop.start()} tied low (was {flop.group(1)})")
