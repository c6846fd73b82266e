#!/usr/bin/env python3
"""Bad input for the timing checks: a copy of a SPEF with the capacitances of its nets scaled.

  scale_spef.py IN OUT FACTOR [PATTERN]

Without a pattern every net is scaled; with one, only the nets whose names match it."""
import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
pattern = re.compile(sys.argv[4]) if len(sys.argv) > 4 else None
names = {}
scaled = nets = 0
section = None      # NAME_MAP, or the part of a net: CONN, CAP, RES
chosen = False      # the current net is scaled
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        fields = line.split()
        head = fields[0] if fields else ""
        if head == "*NAME_MAP":
            section = "NAME_MAP"
        elif head == "*D_NET":
            nets += 1
            chosen = pattern is None or bool(pattern.search(names.get(fields[1], fields[1])))
            if chosen:
                scaled += 1
                fields[2] = "%g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
            section = None
        elif head in ("*CONN", "*CAP", "*RES"):
            section = head[1:]
        elif head == "*END":
            section = None
        elif section == "NAME_MAP" and len(fields) == 2 and head.startswith("*"):
            names[head] = fields[1]
        elif section == "CAP" and chosen and len(fields) in (3, 4) and head.isdigit():
            fields[-1] = "%g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
if not scaled:
    sys.exit(f"{source}: no net matched")
print(f"{target}: {scaled} of {nets} nets with capacitance times {factor:g}")
