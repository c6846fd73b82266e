"""Copies the RTL with the scoreboard's wait for room in the trace queue taken out,
so that kernels are dispatched while the queue is full."""
import re
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"^(\s*assign trace_clear = ).*;$",
            r"\g<1>1'b1;",
            "trace_clear assignments", flags=re.M)
print("%s: trace_clear tied high" % path)
