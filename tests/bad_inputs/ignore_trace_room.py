"""Copies the RTL with the scoreboard's trace_ready input taken as high in its dispatch test, as
sign-off's mutant 27 at the top (seed 2) does, so that a kernel may start while the output
buffer is full, as long as no record is waiting."""
import sys

from rtl_copy import edit

source, target = sys.argv[1:3]
path = edit(source, target, "tqr_scoreboard.sv",
            r"\(trace_ready && !trace_valid\)",
            "(!trace_valid)",
            "trace_clear terms")
print("%s: trace_ready ignored in trace_clear" % path)
